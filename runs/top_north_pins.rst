Top placement: north pins and bank views
========================================

Runs P3 to P5 and P7, ``atg_top`` with eight placed bank abstracts.

P3 missed setup by 80.1 ps. The worst paths ran from the north pins (fill and AXI) down the central channel
to the spine. The channel is plain, so about 150 um of wire had no buffer, and 160 ps went in that wire
alone. We added a pocket of rows 40 um wide at each end of the central channel, outside the bank rows, and
moved each north and south port buffer beside its pin. P4 then read -0.2 ps.

That figure was wrong. The bank's Liberty views were written before the bank had a clock tree, and OpenSTA
took the unbuffered clock net's 290 ps out of every bank output arc. Timed with views whose clock path is
written as zero, the same placement read -75.9 ps (P5). Its worst paths were the banks' scan outputs in
``func``, which then carried an outside budget meant for functional ports. The scan pins are static in
``func``, so they now carry a token 100 ps outside. P7, with the bank at ``PENDING_DEPTH`` 12, reads::

    stage place of atg_top at the slow corner, placement parasitics
    core 384.480 x 370.980 um, 142634.4 um2
    cells 31880 (5152.3 um2), of which flops 6510 and buffers 5113
    utilisation 75.2% (cells, taps and macros over the core)
    setup WNS -0.3 ps, TNS -0.3 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
   * - P3
     - none
     - -80.1
   * - P4
     - port buffer pockets
     - -0.2 (views hid 290 ps)
   * - P5
     - corrected bank views
     - -75.9
   * - P7
     - scan pins static in ``func``, bank at depth 12
     - -0.3

Open: 24 slew violations on wires through the central channel (bank ``scan_out`` to the south pins, some
AXI and fill nets), worst 549 ps against a limit of 320 ps. A second ``repair_design`` with legalisation cut
them to 8 but took WNS to -465 ps, so it was not kept. The top's timing rests on a bank abstract taken before
the bank's clock tree, so it is an estimate until the routed bank's views are in. P7 predates the token
100 ps budget that the scan pins now carry in ``func``.
