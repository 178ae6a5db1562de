Bank reset budget
=================

Runs P1 and P2, ``atg_bank`` at placement, ``PENDING_DEPTH`` 16.

The first placed bank missed setup by 62.6 ps. Every failing endpoint was a synchronous reset: the paths ran
from ``core_rst_n`` into the reset pins of the pseudo-LRU flops and the pending queue entries. The port then
carried the same 600 ps outside budget as the data ports, which left about 310 ps for a net that fans out to
every flop of the bank.

The top registers the core reset once per bank, in the bank's own column, so the wire from that register to
the bank's pin is short. ``core_rst_n`` got its own budget of 200 ps outside the bank, which leaves the
bank's reset tree 713 ps. The data ports keep the spine's share.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset budget outside
     - WNS (ps)
     - Worst endpoint
   * - P1
     - 600 ps
     - -62.6
     - pseudo-LRU and pending-queue resets
   * - P2
     - 200 ps
     - +65.6
     - ``req_out_data`` output flops to their pins

Later the data budget rose to 700 ps, when the placed top needed 698 ps to reach the farthest bank's inputs.
The reset budget stayed at 200 ps. The old report lines were not kept. The current placement report
(run P6) reads::

    stage place of atg_bank at the slow corner, placement parasitics
    core 82.512 x 148.500 um, 12253.0 um2
    utilisation 53.3% (cells, taps and macros over the core)
    setup WNS 31.0 ps, TNS 0.0 ps

Hold and the fast corner were not run at placement.
