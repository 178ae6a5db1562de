Top placement: north pins and bank views
========================================

Runs P3 to P5, P7 and P9, ``atg_top`` with eight placed bank abstracts.

P3 missed setup by 80.1 ps. The worst paths ran from the north pins (fill and AXI) down the central channel
to the spine. The channel is plain, so about 150 um of wire had no buffer, and 160 ps went in that wire
alone. P4 added a pocket of rows 40 um wide at each end of the central channel, outside the bank rows, and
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

P7 still had 24 slew violations on wires through the central channel, for example::

    output951/A    320.00  554.76 -234.76 (VIOLATED)
    output957/A    320.00  549.50 -229.50 (VIOLATED)

The placement caused them. Nothing could buffer a channel crossing, the spine's driver of a crossing often
sat far from the channel (``place12394``, a BUFx3 at x = 311 um, drove ``output957`` at x = 196 um through one
wire of 115 by 157 um), the input port buffers were BUFx2, and the placer had put 220 logic cells into the
north pocket and 27 into the south one. Cells legalised into a pocket made their nets cross the channel
twice.

Run P9 drives each of the 273 crossings with a BUFx12f at its own end (the port buffer in the pocket for an
input, a new buffer at the spine's edge for an output) and a second strong buffer at the other end, and
keeps those nets from later repairs. Cells the placer left in the pockets or channels are moved to the
spine's edge, and a sizing-only repair runs after legalisation. The worst channel net, 161 um long, then
has a slew of 198 ps against the limit of 320 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew violations (worst)
     - WNS / TNS (ps)
   * - P7 inputs with the constraints of af30bdb
     - 22 (554.76 ps)
     - +0.1 / 0.0
   * - strong buffers at both ends only
     - 4 (360.36 ps)
     - -44.3 / -279.4
   * - and cells moved out of pockets and channels
     - 0
     - -18.6 / -50.8
   * - P9, and sizing after legalisation
     - 0
     - -0.7 / -0.7

The remaining -0.7 ps path lies in the spine, from ``u_egress.u_scheduler.chain_lane[2]`` to
``token_dirty_q[0]``. The channel nets keep their do-not-touch marks through the clock tree and routing, so
hold repair cannot buffer them. The top's timing still rests on a bank abstract taken before the bank's
clock tree, so it is an estimate.
