Top clock tree and routing
==========================

Runs P10 to P14, C1 to C8, G1 to G7, D1 to D5, T1 to T3, F1 and F2: ``atg_top`` with the bank of run R4 (R5 and R6 give
the same views), from placement to the routed layout. Timing is the flow's own: setup at the slow corner and hold at the fast one, in ``func``.

Clock tree on the first spine (C1, C2)
--------------------------------------

The tree stage takes the banks' clock pins off the net and feeds them from a tree of their own: a root
buffer at their centre, one buffer for each side and one beside each pin. Delay buffers at the root of each
branch then bring the mean arrival of the top's ``core_clk`` registers, of its ``cfg_clk`` registers and of
the banks' flops (pin arrival plus the bank's own mean latency from its views) within one buffer (24 ps) of
each other at the slow corner. For P10 the stage's log read::

    cts: round 0, core_clk at 431.4 ps, 2 delay buffers
    cts: round 0, cfg_clk at 189.8 ps, 12 delay buffers
    cts: round 0, blocks at 482.9 ps, 0 delay buffers
    cts: round 1, core_clk at 485.0 ps, 0 delay buffers
    cts: round 1, cfg_clk at 482.7 ps, 0 delay buffers
    cts: round 1, blocks at 481.9 ps, 0 delay buffers

The 2:1 crossing between ``cfg_clk`` and ``core_clk`` is timed as synchronous, so its paths are in every
slack figure below.

Before repair C1 read -105.4 ps of setup at the slow corner, its worst endpoints the clock-gate enables of
the egress's release buffers, and -43.9 ps of hold at the fast corner. The tree builder balances the branches
behind the 124 clock gates coarsely against the free ones: the top's ``core_clk`` registers saw 261 to 549
ps of insertion (288 ps of skew), its ``cfg_clk`` registers 280 to 519 ps. After repair C1 read -25.4 ps
(TNS -332.8 ps) and +9.7 ps of fast hold.

Global route on the first spine (G1, G2)
----------------------------------------

The global route of C1 needed extra iterations to remove overflow and had not converged after 20 of 50
(about 35 minutes), so it was stopped. A global route of the same database with one extra iteration left::

    M2             1312213        293684           22.38%             4 /  0 / 700
    M3             1596552        274263           17.18%             0 /  1 /  4
    M4             1210063        361900           29.91%             4 /  0 / 477
    M6              751462        214913           28.60%             3 /  0 / 181
    Total          6763135       1268679           18.76%            11 /  1 / 1362

98% of it lay in 40 x 60 um of the spine, x 120 to 160 um and y 160 to 220 um. The spine's rows held 23.6%
cells, so P11 placed them at a density of 0.40 in place of 0.60. That made it worse: the same global route
of C2 left 2,366 overflow (M2 1,051, M4 1,066, M6 223), now over the spine's whole height at x 140 to 180
um, and the nets most often named there were the banks' own buses (``bank_req_out_data``,
``bank_req_in_offset``, ``bank_rsp_out_data``, ``bank_maint_frame``). The crossing in front of bank
columns 1 and 2 lacked horizontal tracks: up to 5 over a capacity of 22 to 24 in a global-route cell.

The specification's spine count had set 60 um for the full count of 1,597 wires at 73% of the M4 and M6
tracks. It left out the router's reserve of a quarter of each layer's tracks and M2's use by the spine's
own cells.

The 76 um spine (P12, C3, G3)
-----------------------------

P12 raised the spine to 76 um, about a fifth more tracks, and went back to a density of 0.60. The top core
became 383.6 x 386.9 um. Placement read +0.4 ps (31,710 cells, SLVT 9.5%).

C3 after repair::

    cts after repair
    slow: setup WNS 1.7 ps, TNS 0.0 ps; hold WNS 18.1 ps, TNS 0.0 ps
    fast: setup WNS 155.7 ps, TNS 0.0 ps; hold WNS 9.9 ps, TNS 0.0 ps
    core_clk mean register clock arrival at slow: 484.47651031697137 ps
    cfg_clk mean register clock arrival at slow: 493.73733185168675 ps

The top's ``core_clk`` registers saw 261 to 563 ps of insertion (302 ps of skew), its ``cfg_clk`` registers
282 to 530 ps.

G3 converged after 10 extra iterations with no overflow on any layer. Before repair it read -147.1 ps of
setup and -47.8 ps of fast hold (918 endpoints); after repair::

    global route after repair
    slow: setup WNS 4.0 ps, TNS 0.0 ps; hold WNS 19.2 ps, TNS 0.0 ps
    fast: setup WNS 132.7 ps, TNS 0.0 ps; hold WNS 6.3 ps, TNS 0.0 ps

with ``core_clk`` insertion at 272 to 632 ps (360 ps of skew). The whole global-route stage took 32
minutes.

C3 and G3 were built against the bank views of R3. The bank of R4 differs from it by 1.3 ps in the flow's
mean register latency at the slow corner (249.8 against 251.1 ps), and the tree was not built again for
it: the sign-off run times the top against R4's views.

Detailed route (D1)
-------------------

G3's database was routed at 12 threads. The first iteration took 66 minutes (7 h 14 min of CPU, peak
15.8 GB) and ended with::

    [INFO DRT-0199]   Number of violations = 22947.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1438      0    348      0    186      0     24      0     10      0      2
    Metal Spacing      178    626      0   1563      0    618      0    151      0     74      0     12
    Short                0   2277    112    674      8    510     27    106     20    196      7      4
    eolKeepOut           0   6702      0   1167      0    944      0    130      0     39      0      6

The bank's first iteration had ended with 7,791 and converged to none in 90 minutes at 4 threads. The
top's second iteration had reached 50% with 15,038 violations after 49 minutes when the kernel stopped the
router for want of memory (17.2 GB resident), with two sign-off runs beside it on the 47 GB machine; one of
them was started by mistake through ``make -n signoff``, whose recipe make runs even with ``-n`` because it
calls ``$(MAKE)``. No routed top exists. Where the violations lie was not mapped.

Whole sign-off run on the globally routed top (T1)
--------------------------------------------------

So that every check of the command runs once on the top, the final stage was run on G3's database (fill,
names, netlist; no extraction, since nothing is routed in detail) and streamed to GDS, and
``signoff run signoff/atg_top.toml`` was run whole on it (at 3 jobs, 2 hours, not recorded). It ended::

    SIGNOFF FAIL atg_top (not signed off): 12 passed; failed: equiv, rtl, structure, crossings, routing,
    power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

It passed lock, size, design, grid, placement, macros, bench (16 of 16), coverage, gatesim (24 of 24),
mutants (29 of 30 caught over all modules, 16 of 20 in control logic), levels (the bank's run R5) and
goals. Parasitics, slack, clocks, electrical, sdc, constrained, corners, exceptions, power and IR drop
could not run, since extraction found no routed net; routing found 42,172 of 42,295 signal nets open. The
DRC deck ran on 305 of the die's 1,521 windows and failed front-end rules inside the south row, where the
misplaced mirrored banks (below) overlapped it. Each miss has its row in ``signoff/pending``.

During that run three faults of the flow came to light and were fixed; the run judged the layout from
before the fixes:

- The channel stage moves a north or south port onto a new net beside its pin and left the port's name on
  the inner net. The Verilog netlist then joined the port to the inner net: the scan inputs of chains 32 to
  39 had two drivers and their port buffers none, and eleven AXI outputs bypassed their buffers (structure,
  equiv and rtl failed on them). The final stage now swaps the two nets' names; the top's scan flush then
  passed through all 40 chains on a netlist written that way.
- The GDS writer read the bank's LEF by a path relative to the DEF's folder, found none, and put each
  mirrored bank a block's height away from its place (lvs: ``u_bank_4`` to ``u_bank_7`` not at their
  places). It now reads LEF files by full path; a GDS streamed again put all eight banks at their places.
- The shift-mode entry for the reset bypass named ``cfg_rst_n``, which the shift constraints time as a
  synchronous input (crossings). It now names ``core_rst_n`` alone.

Flat timing (F1)
----------------

``scripts/flat_timing.tcl`` timed the top's netlist of T1 with all eight banks (the bank's final netlist of
R5) in sta, the banks' parasitics from the command's extraction of R5 under each instance and the top's
from its global route (``estimate_parasitics -global_routing``, since the top had no extraction)::

    FLAT func slow: setup WNS -123.8 ps, TNS -1643.9 ps; hold WNS 12.0 ps, TNS 0.0 ps; 96684 endpoints; FAIL
    FLAT func fast: setup WNS 112.2 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps; 96684 endpoints; FAIL
    FLAT shift slow: setup WNS -467.0 ps, TNS -1377.6 ps; hold WNS 12.0 ps, TNS 0.0 ps; 96685 endpoints; FAIL
    FLAT shift fast: setup WNS -359.4 ps, TNS -1057.1 ps; hold WNS 4.7 ps, TNS 0.0 ps; 96685 endpoints; FAIL

Every line also failed on eight drivers without parasitics, one in each bank: the tie cell that drives
``req_out_data[59]``, whose net has no wire in the bank's extraction.

The worst functional paths end at bank input registers of banks 4 and 7 (``u_tags.s3_user``,
``u_lookup.s3_opcode``, ``u_lookup.s3_offset``): the spine crossing to the far banks of the north row does
not fit in the budget split that the two levels were closed to, on these parasitics. In shift, the worst
paths are the AXI ready outputs (``axi_wready``, ``axi_arready``, ``axi_awready``) against the 2.5 ns
output budget; the port budgets count from the mean register arrival, and with the banks' flops counted the
mean lies elsewhere than in the top's own timing. Hold met at both corners, the least margin 4.7 ps at the
fast corner.

Targets
-------

``scripts/check_targets.py`` on the same databases failed 2 of 23 rows: the channel width is 12.02 um
against at most 12 um, since the columns are snapped to the placement grid, and the port-register skew
across both levels read 649 ps from a mean of 983 ps. That figure rests on a bank clock-pin arrival of
842.7 ps, the same for all eight banks, while the clock-tree stage matched the banks' flops at 482 ps mean
(pin arrival plus the bank's own latency); it is not trusted until that is explained. All other rows
passed, among them the outline (1.009:1), the SLVT share (16.6% over the gateway) and the bench figures.

Second pass: spread cells and layer reserves (P13, C4, G4)
----------------------------------------------------------

D1's violations sat mostly on M2 and M3 (13,249 and 5,108 of 22,947), where the cells' pins are, while M7
carried 1% of its tracks. A count of cell area in 5 um bins of G3's database showed the cause in the
placement: the spine's cells averaged about a fifth of its area but sat in clusters, 400 bins at 40 to 97%
and 455 almost empty, with up to 139 cells in 25 um2.

P13 placed the top at a density of 0.45 in place of 0.60, and every legalisation (placement, tree, global
route) keeps one free site on each side of a cell. Global routing now leaves half of M2's tracks and 35% of
M3's free, and 15% above, in place of 25% on every layer. The bank columns moved onto the M5 track pitch
from the west (channels 11.976 um), and the RTL carried the AXI readies' change below.

.. list-table::
   :header-rows: 1

   * - Stage
     - G3 (density 0.60)
     - G4 (density 0.45, padding)
   * - Placement setup WNS
     - +0.4 ps (P12)
     - -1.4 ps (P13)
   * - Clock tree setup / fast hold
     - +1.7 / +9.9 ps (C3)
     - +0.1 / +9.8 ps (C4)
   * - Global route overflow
     - 0 after 10 extra iterations
     - 0 at the first pass
   * - M2 demand at global route
     - 351,716
     - 262,384
   * - Global route setup / fast hold after repair
     - +4.0 / +6.3 ps
     - -18.4 / +9.9 ps
   * - Global route stage
     - 32 minutes
     - 15 minutes

G4's worst setup paths end in the fill unit's request queue (``u_fill_unit.u_request_fifo.data[1][*]``,
-18.4 ps, TNS -270.5 ps). The route went ahead: the bank's setup had come out 7.1 ps better after extraction than at
global route (-1.2 to +5.9 ps), and a new ECO stage after the route repairs setup by threshold swaps.

What F1 showed, read again
--------------------------

The shift miss of F1 is a path from pin to pin. In test mode the cfg reset synchroniser passes
``cfg_rst_n`` straight through, and the AXI readies were gated by that reset::

    Startpoint: cfg_rst_n (input port clocked by cfg_clk)
    Endpoint: axi_wready (output port clocked by cfg_clk)
              2500.0 3033.9 v input external delay
    ...
              -2500.0 3005.9   output external delay
                     -467.0   slack (VIOLATED)

Shift mode gives every port half of the 5,000 ps period on each side, so no such path can meet it. The
readies now take the reset only outside test mode (the specification's section *RTL freeze*); in
functional mode nothing changed, and the top bench passed 16 of 16.

The functional miss of F1 (-123.8 ps into ``u_bank_4/u_tags.s3_user[1]``) starts at a BUFx3 that drives
52.5 fF across the spine. Its far end reaches the bank pin with a slew of 859 ps, where the bank's first
hold buffer then takes 149 ps. The bank's timing views carry no slew limit on their pins, so neither the
top's repair nor the sign-off command at the top sees a limit there, and the views' setup and hold checks
are single values that do not depend on the input slew (``maint_perm[2]``: hold 113.9 ps rising). On G4's database with placement parasitics and a limit of 320 ps (the cells' own) on
every pin, the worst bank pins read 651 ps (``u_bank_0/maint_perm[2]``) and most of the slowest are the
maintenance bus (``maint_frame``, ``maint_perm``, ``maint_op``). The fix is a slew limit on the bank pins in
the top's constraints, which rebuilds the top from placement, so it was left to the next pass. The ECO stage
cannot add buffers: it changes nothing that needs a wire.

Second detailed route (D2)
--------------------------

G4's database was routed at 14 threads with the machine to itself (peak 18.3 GB). The router's count after
each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - D1 (G3)
     - D2 (G4)
     - D2 time
   * - 0
     - 22,947
     - 16,841
     - 47 minutes
   * - 1
     - 15,038 at half, then stopped
     - 3,918
     - 74 minutes
   * - 2
     - \-
     - 2,897
     - 55 minutes
   * - 3
     - \-
     - 1,203 at 80%
     - over 48 minutes

After the first iteration M2 held 9,035 of D2's 16,841 violations (4,905 end-of-line keep-out), against
13,249 of 22,947 in D1; after iteration 2, 1,195 of 2,897 remained there. The bank had gone from 7,791 to 977 in its second
iteration and converged in its eighth; the top falls by far less in each, and the later iterations spend
most of their time on a few slow workers (iteration 3 reached 80% after 48 minutes). It had not
converged after 3 hours 50 minutes and could not have finished in this pass, so it was stopped at 80% of
iteration 3 to give the machine to the top's placement with the slew limit below; no routed top exists. Where the slow
regions lie is not known: the router wrote no marker report before its fifth iteration. It now writes one
after every iteration.

Slew limit at the bank pins (P14, C5)
-------------------------------------

With a slew limit of 320 ps on every pin in the top's constraints, placement added 441 buffers (32,895
cells, 5,278 um2) and left no slew, capacitance or fanout violation at the slow corner. Setup at placement
read -2.1 ps (P14), and after the clock tree +2.1 ps with fast hold at +9.9 ps (C5). Its global route (G5)
needed extra iterations to remove overflow, which G4 had not, and was still at the 41st of 50 after 35
minutes, at low priority beside other jobs, when this pass ended; its overflow was not reported before
then. D2 is the route of the database from before the limit.

Clock branches behind clock gates (G5, G6)
------------------------------------------

A global route of C5's tree with one extra iteration showed where G5's overflow lay: horizontal tracks at
x 144 to 153 um and y 210 to 231 um, beside the remap table (``u_remap_table``, x 127 to 168 um and y 176 to
230 um) and just south of bank 5's pin edge. In its extra iterations the global router kept disabling the
non-default rule of the remap rows' clock nets one at a time. Of the 261 nets with the tree builder's rule,
248 lie below clock gates (their names carry a hierarchy dot) and 13 form the trunk. With the rule taken
off all of them, a probe on the same tree left 24 overflowed tracks after 3 iterations.

The global route stage now gives the nets below the clock gates of the top the default width and spacing
and keeps the rule on the trunk only (commit 21181c2). It prints::

    groute: 248 nets below clock gates take the default rule

C6 is C5 built again on the same placement, with the same figures. G6, its global route, removed all
overflow in 12 extra iterations (5 minutes of a 33-minute stage):

.. list-table::
   :header-rows: 1

   * - G6
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Fast hold (ps)
   * - before repair
     - -77.8
     - n/r
     - -33.7
   * - after repair
     - -75.2
     - -264.3
     - -18.3

The setup repair had reached +8.2 ps in its own table; the loss came after it, in the hold repair and the
last legalisation and incremental route. Four endpoints fail setup (``u_ingress.g_lane[3].u_queue.entry``
bits 239, 145 and 51, and ``lane_req_requester[35]``) and one fails hold at the fast corner
(``maint_bus_tag[15]``, through a signal-integrity term). No antenna violation was reported, and the cell
area was 107,890 um2 (73%).

D3, the detailed route of G6 at 14 threads with two iterations, was under way when the machine it ran on
was shut down. Its database, the logs and reports of C6 and G6, and the build folder were lost with it; the
figures above were read from G6's reports before then, and the stages were rebuilt from committed files on
the machine that replaced it.

Setup lost in the last incremental route (probe, G7)
----------------------------------------------------

To find where G6 lost its setup after the repair, the top's tree and global route were run once more in a
scratch folder while the bank was being routed. The bank's views there came from its global-route database on placement
parasitics, so its mean register latency read 207.1 ps in place of the routed bank's 250 ps; the figures
below are that probe's and stand for no layout. The global route stage printed its slack after each step:

.. list-table::
   :header-rows: 1

   * - Probe, after
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Fast hold (ps)
   * - global route
     - -55.9
     - -2,496.8
     - -9.0
   * - setup repair
     - +4.7
     - 0
     - -9.0
   * - hold repair
     - +4.9
     - 0
     - -0.5
   * - legalisation and incremental route
     - -35.2
     - -92.3
     - -0.5

Legalisation moved few cells (365 um in all, at most 6.4 um), but the incremental route sent the nets of
the moved cells round the crowded remap table. On the worst path (``remap_read_agent[18]`` to
``lane_req_requester[35]``) the NAND2 ``_33575_`` moved one row, and its output net grew from 9.5 to 21.6 fF,
its slew from 151 to 341 ps::

     6    9.5  151.3   87.3  893.4 ^ _33575_/Y (NAND2x1_ASAP7_75t_R)     after the setup repair
     6   21.6  341.1  160.5  957.1 ^ _33575_/Y (NAND2x1_ASAP7_75t_R)     after the incremental route

A threshold-swap repair on the routed database brought setup back to +4.2 ps in 17 seconds without
changing an outline, while a second full repair round with its own incremental route ended at +5.6 ps. The
hold repair stopped at -0.5 ps (RSZ-0064) on scan inputs whose drivers also feed the remap table's
setup-critical logic (``u_remap_table.g_row[35].requester_q[3]`` to ``u_control.event_set[41]``, SI).

The top's global route now ends in ``flow/global_route_top.tcl`` (commit 3c5ff19), which runs the common
stage and then gives every scan input still under the hold margin a buffer of its own (BUFx2 in RVT),
legalises and routes incrementally once more, and repairs setup by threshold swaps alone. ``insert_buffer``
crashed in the placer's legality check until ``detailed_placement`` had run in the session. On the probe
the whole stage ended with::

    groute: 4 scan inputs buffered for hold
    slow: setup WNS 4.2 ps, TNS 0.0 ps; hold WNS 22.3 ps, TNS 0.0 ps
    fast: setup WNS 146.2 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

G7 is that stage on the replacement machine's C8 (C6 built again, with C6's figures: setup +2.1 ps, fast
hold +9.9 ps). Up to the end of the common stage it repeated G6 exactly (-75.2 ps, TNS -264.3 ps, over the same
four endpoints); the new steps then buffered 14 scan inputs and the threshold swaps mended the rest:

.. list-table::
   :header-rows: 1

   * - G7, after
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Fast hold (ps)
   * - global route
     - -77.8
     - -6,883.8
     - -33.7
   * - the common stage (as G6)
     - -75.2
     - -264.3
     - -18.3
   * - scan-input buffers and threshold swaps
     - +6.6
     - 0
     - +8.7

Hold stays 1.3 ps inside the 10 ps margin at the fast corner, with no violation. The stage took 33.6 minutes.

Detailed route bounded at three iterations (D4)
-----------------------------------------------

G7's database was routed at 14 threads with the bound that the make rule sets (``-droute_end_iter 2``,
which ends after iteration 2). On this machine the iterations took a quarter of D2's time:

.. list-table::
   :header-rows: 1

   * - Iteration
     - D2 (G4)
     - D4 (G7)
     - D4 time
   * - 0
     - 16,841
     - 14,681
     - 12 minutes
   * - 1
     - 3,918
     - 2,594
     - 15 minutes
   * - 2
     - 2,897
     - 2,045
     - 9 minutes

The 2,045 markers left are 1,071 end-of-line keep-out, 278 metal spacing, 243 end-of-line spacing, 185
shorts, 157 rechecks and 111 cut spacing or cut shorts; 1,155 lie on M2, 359 on M3 and 339 on M4. Counted in
40 um squares, 1,484 of them lie in x 80 to 160 um and y 160 to 240 um, the remap table and the spine west
of it. The stage took 38 minutes and peaked at 17.3 GB.

Extraction and the ECO (D4)
---------------------------

``repair_timing -sequence vt_swap`` crashed on the routed top at its first swap, in the global router's
database callback::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

A plain ``swapMaster`` in a session of its own did not crash, and clearing the nets' guides first did not
help. The ECO stage now swaps by its own loop (commit f1ffffc): each pass moves every RVT or LVT cell on a failing
setup path one flavour faster and times again. On D4 it swapped 234 cells in four passes::

    eco: pass 1, 279 cells on failing paths, 187 swapped, setup WNS -62.1 ps
    eco: pass 2, 124 cells on failing paths, 45 swapped, setup WNS -62.2 ps
    eco: pass 3, 105 cells on failing paths, 2 swapped, setup WNS -62.2 ps
    eco: pass 4, 103 cells on failing paths, 0 swapped, setup WNS -62.2 ps

.. list-table::
   :header-rows: 1

   * - D4, flow's extraction
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Slow hold (ps)
     - Fast hold (ps)
   * - before the ECO
     - -62.2
     - -2,604.6
     - -16.9
     - -1.2
   * - after the ECO (final stage)
     - -62.2
     - -1,246.7
     - -16.9
     - -6.1

The worst paths are port paths, and their cause is the clock, not the wire. The input
``fill_req_ready`` reaches ``u_fill_unit.u_request_fifo.data[1][22]`` through cells that are all SLVT
already, and the register's clock arrives at 412.6 ps, while the port's budget counts from the registers'
mean arrival (487.7 ps with the extraction loaded before the constraints, 490.2 ps without)::

                      487.7  487.7   clock network delay (propagated)
                      470.0  957.7 v input external delay
     1   36.6    9.7   19.0  ...  v wire10258/Y (BUFx12f_ASAP7_75t_SL)
     2    6.8   32.1  189.2  ...  v channel_mouth9715332/Y (BUFx12f_ASAP7_75t_SL)
                      412.6 1353.6   clock network delay (propagated)
                             -59.7   slack (VIOLATED)

The hold misses are the same in reverse: ``scan_in[35]`` into ``u_control.event_set[47]/SI`` counts from
a mean of 435.7 ps, and the register is clocked at 547.1 ps (-16.9 ps at the slow corner, -23.8 ps with
the extraction read first). With extracted wires the top's ``core_clk`` registers moved from a mean of
490.2 ps at the tree to 455.0 ps, and registers on port paths spread round it by more than the 47 ps that
sign-off allows. The tree stage balances the means of the register groups, not the port registers among
themselves; that is the next change at the tree, and it reruns the top from the tree on.

Detailed route to the end (D5)
------------------------------

The same database routed again without the bound, in a scratch checkout of the same commit at the same 14
threads, gave D4's counts for the first three iterations and then collapsed in the fourth::

    [INFO DRT-0199]   Number of violations = 14681.
    [INFO DRT-0199]   Number of violations = 2594.
    [INFO DRT-0199]   Number of violations = 2045.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:53:22, elapsed time = 00:40:35, memory = 12041.22 (MB), peak = 16918.32 (MB)

The bound had stopped the router one iteration short, so the make rule no longer sets it (commit
d7b2da2), and D5's database and stamp were taken into the build folder as the rule's own result. The ECO
swapped 234 cells as on D4, and the final stage read, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - D5
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Slow hold (ps)
     - Fast hold (ps)
   * - before the ECO
     - -62.1
     - -2,604.9
     - -16.7
     - -1.1
   * - final stage
     - -62.2
     - -1,248.2
     - -16.7
     - -5.9

The worst paths are D4's port paths. The ECO's swaps also sped up short paths: fast hold fell from -1.1 to
-5.9 ps (``fill_req_valid`` into ``u_fill_unit.u_request_fifo.data[1][21]``), since the loop does not
check the hold slack of the cells that it swaps.

Whole sign-off run on the routed top (T2)
-----------------------------------------

``signoff run signoff/atg_top.toml -j 13 --record`` judged D5's layout (44 minutes). It ended::

    SIGNOFF FAIL atg_top (not signed off): 15 passed; failed: power, ir, corners, parasitics, sdc,
    constrained, exceptions, levels, record; open: routing, drc, lvs, slack, clocks, electrical

Seven of the failures are pending rows that T1 had needed and that nothing fails under any more: power
(18.8 mW), IR drop (0.88% of the supply, against the top's 2.25%), corners, parasitics, constraints,
exceptions and the record, which this run wrote first. ``levels`` failed because no run of the bank's own
on this machine had judged its GDS. The misses, each now a pending row:

.. list-table::
   :header-rows: 1

   * - Check
     - T2
     - Cause
   * - slack
     - setup -59.3 ps (43 endpoints), hold -24.8 ps slow, -6.0 ps fast
     - port-register clock arrival (below)
   * - clocks
     - port skew 64.0 ps against 47.05 ps, 50 of 1,330 port registers
     - the tree balances group means only
   * - electrical
     - 62 pins over 320 ps, worst 428 ps
     - wires across the spine into the channel buffers
   * - lvs
     - 8 shorts, 6 shapes missing from the GDS
     - one tie net for three bank outputs; GDS shapes not read yet
   * - routing, drc
     - Min_Area on M2 24,266; V1.M2.EN.2 35,811
     - patch wires lost in the ECO (below)

The routing check's note named the cause of most of its and the deck's markers::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage writes its database before extraction, but the ECO stage wrote ``eco.odb`` after its own.
The ECO now lists its swaps, and a second session makes them on the routed database and writes
``eco.odb`` from that.

The eight shorts join ``bank_req_out_data`` bits 59, 60 and 61 of each bank. The bank drives those three
constant outputs from one tie cell, so its abstract has three pins on one net and the top's three nets meet
inside every bank. The cure is a tie cell for each output in the bank, which needs the bank routed and
signed off again.

On the rebuilt layout the loop printed a setup WNS of -640.3 ps after its second pass and -59.2 ps after
the third, in both runs of the changed stage (not with the constraints read before extraction); the final figures agree with sign-off's, but the transient reading
has not been explained. Two smaller changes went into the ECO with that fix. Its swaps now skip cells on a path within 10 ps of a
hold miss, since on D5 they had taken fast hold from -1.1 to -5.9 ps. It also reads the constraints after
extraction, so that the port budgets count from the extracted clock arrival, as in sign-off.

Flat timing (F2)
----------------

``make check-flat`` timed both final netlists in sta with the command's extraction of T2 under the top and
of the bank (a ``--only parasitics`` run of the bank) under each instance::

    FLAT func slow: setup WNS -56.2 ps, TNS -1786.2 ps; hold WNS -23.8 ps, TNS -23.8 ps; 96711 endpoints; FAIL
    FLAT func fast: setup WNS 76.5 ps, TNS 0.0 ps; hold WNS -5.9 ps, TNS -24.4 ps; 96711 endpoints; FAIL
    FLAT shift slow: setup WNS 1569.2 ps, TNS 0.0 ps; hold WNS -20.7 ps, TNS -20.7 ps; 96713 endpoints; FAIL
    FLAT shift fast: setup WNS 1901.3 ps, TNS 0.0 ps; hold WNS -5.9 ps, TNS -24.4 ps; 96713 endpoints; FAIL

The worst paths are T2's port paths; F1's miss into banks 4 and 7 (-123.8 ps, behind an 859 ps slew) is
gone with the pin slew limit. Every line also fails on the eight tie-driven bank nets without parasitics.

Targets
-------

``scripts/check_targets.py`` on D5 and the bank passed 22 of 23 rows (SLVT 7.8% of the top's cells and
16.4% over the gateway, outline 1.009:1, channels 11.98 um, the bench figures). It failed the port-register
skew across both levels: 72 ps from the mean (port registers at 471 to 598 ps, mean 543 ps).

Whole sign-off run with the patch wires kept (T3)
-------------------------------------------------

The ECO stage was run again with its swaps made on the routed database (178 cells), followed by the final
stage, the GDS and the views, and ``signoff run signoff/atg_top.toml -j 10 --record`` judged the result
after the bank's own run R8. Routing now passes, the GDS check finds no shape of the database missing (T2
had missed six on M2, so they too came with the patches), and LVS is down to the eight shorts through the
banks' tie net. Timing is T2's within 0.1 ps: setup -59.4 ps on 48 endpoints, hold -24.8 ps slow and
-6.0 ps fast, the fast-corner misses down from 9 to 6 endpoints with the ECO's hold guard.

IR drop fails in T3 where it passed in T2::

    FAIL  ir           0 of 2 items passed, 1235 s
            fail drop/VDD: 2.7426 % (at most 2.25), 19.2 mV at u_bank_0 (48.228, 80.877)
            fail drop/VSS: 2.782 % (at most 2.25), 19.5 mV at u_bank_0 (48.228, 80.493)

T2 ran before the bank had a run of its own on this machine, so the banks drew only what their views state,
which is nothing. With R8 in place every bank counts with the 29.3 mW of its own run, and the worst drop
lies inside ``u_bank_0``. T2's 0.88% is therefore not a figure of the top; T3's 2.74% is, and it has its
pending row. In its voltage map each bank appears once, as one M1 node at its centre (19.2 mV at
``u_bank_0``, 11.9 mV at ``u_bank_7``), while the worst of the top's own cells reads 10.1 mV (1.44%, the
core clock's port buffer). The bank's abstract carries 29 M6 straps for each supply; whether the command
spreads a bank's current over them or sinks it at that one node has not been read. The grid's share between
the levels and the bumps' feed points have not been revisited yet.

T3 ended::

    SIGNOFF FAIL atg_top (not signed off): 22 passed; failed: routing, ir, drc; open: lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing and DRC failed only on their pending rows from T2, which nothing fails under any more: the deck
found no judged marker on the 305 of 1,521 windows that it ran (the other windows were not run), and the
levels check passed on R8. The rows are removed; the misses left are IR drop, LVS, slack, clocks and
electrical.
