Release 1.1: budgets from the placements and the banks' clock matched at its cause
==================================================================================

Runs R16 to R19, P24 to P28, C12 (development), the release run at commit 29d8423 (R20, C13, G15,
D11, T12, F9), R21 (stopped), the second release run at commit 5f79a7e (R22, C14, G16, D12, T13, F10),
probes P29 to P33 with R23 and R24 (stopped), the third release run at commit 973438a (R25, C15, G17,
D13, T14, F11) with the release bars (R26, T15), the bench on its netlists (L13 to L16) and its hand-off,
then F12, F13, probes P34 to P36 with R27 (stopped twice), and the fourth release run at commit 0669463
(R28, C16, G18, D14, T16, F14). Release 1.1 is not declared. The first release run stopped in the top's
ECO stage and its bank failed one sign-off check. In the second the bank passed and the top failed slack
and slew. In the third both levels passed sign-off and every check but one passed: the budget check of
flat timing found eight budgets short. In the fourth every setup budget was kept, but the top failed two
slew checks, and the targets and the budget check failed on late port registers of the top.
Release 1.0 (ff7328a) closed the bank at the interface specification's flat 700 ps while F8 showed the
top spending more, and matched the banks' clock by their mean register latency, which an ECO step on the
feed then made up for.

Budgets from the eight placements
---------------------------------

``scripts/bank_budgets.py`` (run by ``make check-flat``) now derives every pin group's worst delay over the
eight placements at both corners in both modes, and compares each placement with the budget that the
bank's constraints state. Run on F8's reports, the derived table is committed as
``runs/flat_f8_budgets.csv``, and ``scripts/publish_budgets.py`` turns it into the constraints' port budgets
and the interface specification's table. The margins were set from the bank runs below (plan, *Port
budgets*):

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Run
     - Budgets
     - Result
   * - R16
     - 15 ps on every side, inputs and outputs never below 700 ps
     - final stage setup +1.6 ps; hold -9.1 ps at the fast corner on ``ecc_set[1]``, which
       ``repair_timing`` could not mend (RSZ-0064), with ``ecc_way`` left +10.9 ps of setup
   * - R17
     - outputs without the 700 ps floor, 40 ps on output minimums
     - global route setup -8.8 ps at ``u_lookup.s3_offset[19]`` (stopped)
   * - R18
     - as R17, 5 ps on input minimums
     - tree stage setup -16.8 ps at ``u_lookup.s3_opcode[4]``, behind four hold buffers (stopped)
   * - R19
     - as R18, 5 ps on input maximums (the release's budgets)
     - tree stage -9.2 ps, global route +4.8 ps, then as R20 below

R19's inputs have the content of the release commit, and its stages gave R20's figures, so it served as
a preview of the release run's bank. The failing path of R18 shows why inputs take the least margin: the
port register's clock comes 39 ps before the constraints' reference register at the slow corner, the hold
repair at the fast corner put four BUFx2 in RVT on the pin's path, and at the slow corner those take
136 ps of a cycle whose input budget had grown by 16 ps.

The views carry the budgets (``flow/views.tcl``): every input's setup and hold checks are lengthened by
the bank's slack at its budget, and every clock-to-output arc of the slow view is raised by the setup
slack divided by the top's 1.05 derate. On R14's layout this lengthened 692 check values at each corner
and raised 336 output tables at the slow one.

The banks' clock (P24, C12)
---------------------------

The view stage writes the mean clock latency of the bank's port registers per corner, and the top's tree
matches each bank pin by it against the top's 147 registers at the bank pins. P24 built the top's tree on
release 1.0's placement with R14's views (port registers 203.8 ps slow, 128.6 ps fast, against 196.1 ps
and 121.3 ps for all of the bank's registers). Its coarse rounds left the top's tree 3.1 ps behind the
banks at the slow corner and 21.1 ps ahead at the fast one; the fine step kept a BUFx16f in SLVT on
the top's root, which left 11.4 ps at the worse corner. The targets script's method on P24's database
then read the port registers of both levels 25.6 ps from their common mean at the slow corner and
17.0 ps at the fast one. C12, the same tree on R16's views with a first pairing rule that always
delayed the branch behind at the slow corner, put its fine buffer on the banks' feed and made the fast
corner worse (18.4 ps); the rule now delays the branch that is earlier over both corners together.

On release 1.0's own layouts the same method reads C11 (the tree) at 36.7 ps slow and 41.6 ps fast, and
D10 (routed, with the ECO's feed step) at 33.4 ps slow and 48.0 ps fast. From C11 to D10 routing moved the
top's registers at the bank pins 28 ps earlier at the slow corner (14 ps at the fast one), the bank pins
about 6.5 ps earlier once the feed step's 26.6 ps is taken out (1.6 ps later at the fast one). The
targets script now reads both corners, and D10 fails it at the fast one.

P25 ran the new ECO stage on release 1.0's routed database to try it: 476 setup swaps as in D9, SLVT share
7.92% before and 8.32% after, and 29.20 mW before and 29.30 mW after at the timer's default activity.

The release run
---------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` was started at 04:58 on an empty build folder at commit
29d8423. It ended at 06:47 with exit status 2, 1 h 49 min in, when the top's ECO stage stopped::

    eco: pass 1, 378 cells on failing paths, 333 swapped, setup WNS -619.1 ps
    eco: pass 2, 0 cells on failing paths, 0 swapped, setup WNS -619.1 ps
    Error: eco.tcl, 184 eco: no pin or port u_bank_6/maint_frame[9] of the slew report

Two faults of the ECO stage showed there, neither of them seen on release 1.0's views (P25):

- The slew pass looks a reported pin up with its brackets escaped, and OpenSTA matches a block's bus pin
  only unescaped. Commit 3f80292 tries the plain name as well.
- After the setup swaps the timer reported a worst slack of -619.1 ps with no path behind it, and its next
  pass found no failing path. Resumed at 3f80292 in the same build folder, the stage then failed with
  signal 11 inside a path's expansion in the hold pass, which swapped cells while it still held the
  timer's path objects. Commit b5792b8 reads the constraints again at the head of every pass and reads
  all hold paths before any swap. On the run's routed top the stage then ended: 333 setup swaps, 34 slew
  swaps, 6 hold swaps, SLVT 8.13% of the top's cells before and 8.56% after, 30.00 mW before and after at
  the timer's default activity.

``make -j3 signoff SIGNOFF_FLAGS=--record`` was then run twice more in the same build folder, at 3f80292 and
at b5792b8. Every stage before the ECO was skipped, its inputs unchanged, and the last invocation ran the
ECO, the final stage, the GDS, the views and every sign-off step. These are the figures below. They are not
from one run on an empty folder, so release 1.1 could not be declared on them even had every check passed.

.. list-table:: Release run at 29d8423, ECO and later stages at b5792b8
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Result
   * - R20 (bank)
     - ``SIGNOFF FAIL atg_bank``, 27 passed, failed ``electrical``: 14 pins (slow) and 19 pins (fast) over
       the 320 ps slew limit behind one BUFx10 with 110 loads, worst 332 ps at ``_28104_/B``. Setup
       +4.9 ps, hold +4.1 ps, 29.35 mW, IR drop 0.60%. The final stage read setup -3.8 ps.
   * - C13 (tree)
     - 18.6 min. Top registers at the bank pins 505.8 ps, the banks' port registers 493.8 ps at the slow
       corner, 314.7 ps and 327.2 ps at the fast one. The targets script's method right after the tree:
       23.3 ps slow and 17.7 ps fast from the common mean. After repair setup -8.9 ps, hold +9.8 ps fast.
   * - G15
     - setup -5.9 ps at ``u_control.event_set[4]``, behind a bank's raised ``ecc_set`` arc; 17.2 min.
   * - D11
     - route 36.4 min, no violation; ECO before setup -19.0 ps, after +4.0 ps; final +4.0 ps setup,
       +3.2 ps hold.
   * - T12 (top)
     - ``SIGNOFF FAIL atg_top``, 27 passed, failed ``clocks`` (one of 6,486 register clock pins at
       81.7 ps against 60 ps at the typical corner, ``u_fill_unit.u_fill_fifo.data[1][42]``, on a leaf
       net of the tree with seven loads) and ``levels`` (the bank's FAIL). Setup +4.0 ps, hold +2.1 ps,
       no slew pin over, 254.0 mW, IR drop 1.62%.
   * - F9 (flat)
     - passes in both modes at both corners (func slow setup +14.2 ps, fast hold +3.0 ps). The budgets fail:
       output minimums at the slow corner on ``complete_post`` (-15.0 ps at ``u_bank_3``),
       ``init_done`` (-12.4 ps), ``ecc_valid`` (-9.1 ps), ``cq_credit`` and ``ecc_set`` (about -1 ps),
       and in shift ``scan_in`` setup by 1.0 ps.
   * - Checks
     - scan flush and four-state passed; targets 23 of 23, the port registers of both levels 42 ps slow
       and 11 ps fast from their common mean; SLVT 18.4% bank, 9.1% top, 16.8% over the gateway.

The output minimums moved by more than their 40 ps margin: the tree put the banks' port registers earlier
against the top's capture registers at the slow corner than the estimate in the plan, and the views do
not hold output hold. The next step is to take the budgets from F9, which has the new clock, rather than
widen the margin again.

The bank's slew miss was not seen in any earlier bank run. Global route had read that net under 288 ps,
and the ECO's slew pass could not mend it since its driver is already the fastest flavour that keeps the
wires. Commit after b5792b8 gives the bank an ECO stage like the top's and makes its global-route repair
aim 30% under the slew limit. P27 took R20's tree database through those steps: ``electrical`` and
``slack`` then passed (setup +14.8 ps, hold +4.2 ps); the other checks were not run on it.

Second release run
------------------

The next round republished the budgets from F9 (``runs/flat_f9_budgets.csv``), whose clock is the matched
one, with the same margins, and gave the tree a step that moves a register more than 40 um from its leaf
buffer onto the nearest leaf of the same clock within 40 um (plan, *Clocks*). On T12's tree that step moved
two registers, one of them the 85.6 um sink of the clock-slew miss. P28, the top's tree stage from
T12's placement on R20's views with the step, matched as C13 did (12.0 ps and 12.5 ps between the top's
registers at the bank pins and the banks' port registers, slow and fast) and ended at -8.9 ps of setup.

R21, the bank of ``make -j3 signoff SIGNOFF_FLAGS=--record`` on an empty folder at ac9526c, failed the
sign-off command's ``sdc`` check: the new budgets gave ``ecc_set`` 137 ps and ``ecc_way`` 148 ps outside,
below the 150 ps that the bank's sign-off configuration states as the least share of a functional output.
The run was stopped. ``scripts/publish_budgets.py`` now reads the plan's shares from that configuration, so
the two cannot disagree again, and both groups are at 150 ps.

``make -j3 signoff SIGNOFF_FLAGS=--record`` was then run once, on an empty build folder at commit 5f79a7e,
from 10:41 to about 14:00 with exit status 2. It ran through without a stop; the figures below are all from
it.

.. list-table:: Release run at 5f79a7e
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Result
   * - R22 (bank)
     - ``SIGNOFF PASS atg_bank``, 28 passed. Setup +12.3 ps, hold +4.2 ps, 29.29 mW, 22,134 cells at
       synthesis. The slew fix of 28b3330 held: ``electrical`` passed. Route 30.2 min.
   * - C14 (tree)
     - 19.7 min. No register lay more than 40 um from its leaf buffer on ``core_clk``; four ``cfg_clk``
       registers (43 to 57 um) had no leaf within reach. After matching, the top's registers at the bank
       pins 504.7 ps against the banks' port registers 492.5 ps at the slow corner, 314.3 ps against
       326.5 ps at the fast one. After repair setup -24.8 ps at ``u_control.event_valid[0]``, hold +9.9 ps.
   * - G16
     - setup -49.9 ps at ``u_control.event_way[0]``, from ``u_bank_0/ecc_way[0]``; 17.0 min.
   * - D12
     - route 26.5 min, no violation. ECO before setup -138.0 ps and hold -60.3 ps at the fast corner;
       2,957 swaps over seven setup passes, two slew passes and the hold passes left setup at -138.0 ps;
       SLVT 8.11% before and 10.75% after, 32.20 mW and 32.30 mW at the timer's default activity.
   * - T13 (top)
     - ``SIGNOFF FAIL atg_top``, 27 passed, failed ``slack`` and ``electrical``. Setup -138.0 ps at the
       slow corner (``u_bank_4/ecc_set[1]`` to ``u_control.event_set[33]``, 217 endpoints), hold -53.3 ps
       at the fast one (``bank_reset_n[0]`` to ``u_bank_0/core_rst_n``, 140 endpoints); 49 pins over the
       320 ps slew limit at the slow corner, worst ``blockclk_root/A`` at 407.3 ps (the input of the
       banks' clock feed), then the scan-enable pins of the remap table's clock gates at up to 392 ps.
       The clock-slew check passed at the typical corner. 253.59 mW.
   * - F10 (flat)
     - ``func`` and ``shift`` pass setup (func slow +11.3 ps) and fail hold at the fast corner by 28.3 ps
       (into ``u_bank_4``). The budget check fails on 241 margins, input hold and output setup on most
       pin groups (worst ``scan_out`` setup -128.3 ps, ``core_rst_n`` hold -62.2 ps at the fast corner).
   * - Checks
     - scan flush and four-state passed; targets 22 of 23: the port registers of both levels 93 ps slow
       and 96 ps fast from their common mean, against 47 ps.

Every failure of T13 and F10 points the same way: on the routed layout the banks are clocked far later
than on the tree's estimate. Setup fails on paths out of the banks, hold on paths into them, and the port
registers of the two levels are 93 ps apart where the tree left them 12 ps apart. The feed's first net,
from the clock port's buffer to ``blockclk_root``, reads 407.3 ps of slew at sign-off; on G16's database
with the placement estimate it read 187.0 ps, with 61.4 ps of wire delay. That net is the cause to take up
first. It is one wire of about 210 um without a repeater, from the port's buffer at the south edge
(y = 1.1 um) to ``blockclk_root`` at the blocks' centre (y = 194.1 um), and it also feeds the top's own
tree. T12's final database has the same net between the same two buffers at the same places, and T12 had
no pin over the slew limit, so the routed wire of this net differs between the two runs. In the sign-off
extractions it has about the same resistance in both (4,198 ohm in T12, 4,174 ohm in T13, summed over its
segments) and twice the capacitance in T13 (47.5 fF against 23.4 fF); which layers and neighbours it took
was not read. Nothing after the tree repairs a clock net's slew, and the ECO cannot help there,
since it changes threshold flavours only.

A second weakness showed on G16's database, read with the placement estimate: the top drives up to
23.2 fF on a bank output (``ecc_double``; median 10.7 fF, 1,063 of 1,408 bank output pins above 6 fF),
while the bank is closed and its budget slack is taken at the 6 fF of its constraints. The views then add
the difference to the top's side: ``u_bank_0/ecc_way[0]`` left the bank with 148.7 ps of slew into
18.5 fF, and the capture register's setup time rose to 41.9 ps. The output load in the bank's
constraints and sign-off configuration should come from the placements, as the budgets do.

Third release run
-----------------

We read T13's routed database and G16's before changing anything. Four faults came out of it, and each
got a fix in the flow.

- The banks' feed crossed the central channel on a wire of its own, driven by the clock port's buffer in
  the south pocket, while the top's tree crossed beside it behind two repair buffers with the tree
  builder's spacing rule. The feed now branches off the top's tree behind the tree's first buffer in the
  core rows (``wire15485`` at the channel's mouth), so the channel's wire is common to both, and the clock
  ports' nets take the ``crossing_2s`` rule. The tree stage stops if no chain of single buffers leads into
  the core rows. Its first probe (P29) showed why: the tree builder's wire repair leaves its buffers in the
  channel until legalisation, and the search fell back to the port's net without a word. A buffer now
  counts by its nearest row (P31).
- A branch's delay buffers stood at the first of its roots. They now stand beside the driver of the
  branch's net, since the top's branch now begins at a net whose loads lie 60 um apart (design review,
  row 26).
- The scan enable tree is held at 0 by case analysis in the functional constraints, which hid it from
  every repair after the tree stage. Its nets alone are now repaired once more at global route, on the
  first route's estimate and at a 30% slew margin, with every other net held. On P32 and P33 no pin was
  over the slew limit at global route, against 35 on G16.
- The bank is closed at 6 fF on its outputs, and the top drove up to 23 fF on them. On P32, with the
  feed fixed, the ECC event paths still missed setup by 57.5 ps at global route: ``u_bank_0/ecc_set[6]``
  drove 19.3 fF at 155 ps of slew, the view's clock-to-output arc grew with that load beyond the budget,
  and the capture register's setup time rose to 44.7 ps. The top's tree stage now puts a BUFx4 beside
  every bank output whose net spans more than 20 um (1,158 of 1,408), and keeps the stub from the
  repairs. P33 then read -16.9 ps after the tree's repair and -36.9 ps at the end of global route.

P32 and P33 built the top's tree and global route from T13's placement on R22's views. Both matched the
port registers to -0.3 ps at the slow corner and 12.5 ps at the fast one right after the tree, against
12.2 ps at both in C14. The review of the changed plan gave rows 26 to 31 of the design review.

``make -j3 signoff SIGNOFF_FLAGS=--record`` was then run once, on an empty build folder in a clean clone
of commit 973438a, from 16:18 to 18:48 (8,997 s), with exit status 2. Its last lines were::

    signoff: atg_bank exit status 0
    signoff: atg_top exit status 0
    signoff: checks exit status 0
    signoff: flat exit status 2
    make: *** [signoff/signoff.mk:22: signoff] Error 1

.. list-table:: Release run at 973438a
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Result
   * - R25 (bank)
     - ``SIGNOFF PASS atg_bank``, 27 passed. Setup +12.3 ps, hold +4.2 ps, 29.29 mW, the figures of R22.
       The clone had no locked limits beside it when the bank's sign-off started, so ``lock`` read
       "not applicable"; they were in place for T14 and for the release bars, where it passed.
   * - C15 (tree)
     - 19.6 min. 1,158 bank outputs buffered. The feed branches from ``net15485`` behind ``wire15485``.
       After matching the top's registers at the bank pins 532.9 ps against the banks' port registers
       532.6 ps at the slow corner, 327.8 ps against 340.3 ps at the fast one. After repair setup
       -16.9 ps at ``u_control.event_valid[3]``, hold +9.9 ps. The figures are those of P33.
   * - G17
     - setup -36.9 ps at ``u_control.event_valid[3]`` (from ``u_bank_3/ecc_valid``, a 20.7 fF wire
       behind a BUFx12f and an RVT capture register with 42.6 ps of setup time), three endpoints; no pin
       over the slew limit; 15.9 min.
   * - D13
     - route 28.6 min, no violation. ECO before setup -42.8 ps and hold -7.0 ps at the fast corner; 458
       swaps over three setup passes, two slew passes and three hold passes left setup +10.0 ps and hold
       +1.3 ps; SLVT 8.07% before and 8.43% after, 32.20 mW and 32.30 mW at the timer's default activity.
   * - T14 (top)
     - ``SIGNOFF PASS atg_top``, 29 passed. Setup +10.0 ps (``u_bank_7/rsp_out_data[21]`` to
       ``west_rsp_data[21]``), hold +1.3 ps at the fast corner, no pin over the slew limit (worst a bank
       input at 58.4 ps against its 60 ps), port registers of the top 31.9 ps from their mean at the slow
       corner, clock slew 56.0 ps at the typical corner, 254.2 mW, IR drop 1.61% (VDD) and 1.49% (VSS).
   * - F11 (flat)
     - ``func`` slow setup +11.2 ps, fast hold +1.3 ps; ``shift`` passes. The budget check fails eight
       margins: input setup of ``req_in_agent`` (-5.7 ps, ``u_bank_3``), ``req_in_attr`` (-6.1 ps,
       ``u_bank_2``; -2.2 ps, ``u_bank_7``), ``req_in_requester_valid`` (-3.8 ps, ``u_bank_2``),
       ``rsp_in_index`` (-5.7 ps) and ``rsp_in_valid`` (-3.2 ps, both ``u_bank_4``), all at the slow
       corner, and ``scan_out`` setup at ``u_bank_7`` (-47.6 ps in ``func``, -55.4 ps in ``shift``).
   * - Checks
     - scan flush and four-state passed; targets 23 of 23, the port registers of both levels 24 ps slow
       and 12 ps fast from their common mean.

``make release`` then ran the release bars on the same build: R26 ``SIGNOFF PASS atg_bank`` with 29
checks, ``lock`` and ``record`` among them, and T15 ``SIGNOFF PASS atg_top`` with 30
checks. ``make release`` ended with exit status 0. ``make gates`` on D13's netlists and
R25's bank (L13 to L16) gave hit latency 11 and response latency 9 in every bank, 4.000 translations and
responses per cycle, 2.694 with random banks, and ``core_reset`` and ``cfg_reset`` passed. ``make handoff`` wrote its 26 files with checksums, and the read-back loaded every view (each
netlist with its extraction and resolved constraints at each corner and mode).

The routed top of D13, drawn by ``flow/image.tcl`` from its final-stage database (``make
top-image-routed``), is ``runs/atg_top_routed_d13.png``. It looks as D10's does, since the changes of this
round add cells only in the spine's rows.

The budget misses are small on the inputs and large on one output. The input budgets are F9's with 5 ps
of margin, and the tree of this run puts the banks' port registers against the top's registers in another
place than F9's tree did (C13 left them 12.0 ps and 12.5 ps apart, C15 -0.3 ps and 12.5 ps), so six input
groups moved past their margin at the slow corner. ``scan_out`` of ``u_bank_7`` now passes through one of
the new buffers beside the pin; in ``shift`` flat timing still leaves 1,520 ps of setup slack, so the miss
is one of the budget alone. The budgets were not republished from F11 in this round, since that changes
the bank's constraints and needs a new run of both levels.

Fourth release run
------------------

The budget misses of F11 were read path by path before the budgets were published again.

- On the worst path into ``u_bank_2/req_in_attr[8]`` the top met its views with 10.3 ps, while F11 read the
  budget 6.1 ps short. The views' check and the bank's budget agree within 1.6 ps; the rest is the
  14.9 ps of credit for the clock path that the top's launch and the bank's capture share, from the clock
  port to ``wire15485``. The top's sign-off takes it, and F11 took it for no input.
- Outputs had taken it from each pin's own slack, which can carry another path's credit. The load of
  ``u_bank_3/miss_set[7]`` read 372.9 ps of slack, where the worst path through it had 332.1 ps, so F11
  read ``miss_set`` 40 ps early and ``maint_busy`` 30 ps early. A first correction from the pins' slacks
  (F12) published budgets on that error, and the top's timing on T14's layout with the resulting view
  read -26.7 ps behind ``u_bank_3/miss_set[7]`` (P35), against a margin of +15.9 ps in F12.
- ``make check-flat`` now reads the bank pins with the credit switched off and gives every time the credit
  of the clock path common to the top and all banks (14.9 ps slow, 9.3 ps fast). A path between two banks
  shares more of the tree, so it is never credited too much. F13, the check again on F11's databases,
  keeps every input budget. The budgets were published from F13.

A fresh review of the buffers beside the bank outputs and of the credit found three faults (design
review rows 32 to 34), and each got a fix:

- The slow view raised each output arc by the bank's slack at 6 fF evenly over its load table, and the
  pin buffers load most outputs with about 1 fF, where the view read ``rsp_out_data[21]`` 15.7 ps earlier
  than at 6 fF. A top that met the views could then pass an output budget. Below the closed load a raised
  arc now keeps its value there.
- The scan ports' budgets are not carried by the views, and ``scan_out`` moved 70.4 ps from F9 to F11
  with the pin buffers. Their maximums take 75 ps of margin.
- The views and flat timing read the bank's register latency up to 2.5 ps apart either way, so a carried
  input check is held 3 ps inside its budget.

On T14's layout with R25's bank and views written for F13's budgets, the top read -2.5 ps of setup (P36),
against +10.0 ps on T14's own views. P34 read every bank output's load on T14: at most 5.25 fF, below the
6 fF that the bank is closed at. The release run of b8746a1 was stopped in the bank's route for the review,
and that of 7ee2f4f for P35 (R27).

``make -j3 signoff SIGNOFF_FLAGS=--record`` was then run once, on an empty build folder in a clean clone
of commit 0669463, from 22:13 to 00:54 (9,648 s), with exit status 2. Its last lines were::

    signoff: atg_bank exit status 0
    signoff: atg_top exit status 1
    signoff: checks exit status 2
    signoff: flat exit status 2
    make: *** [signoff/signoff.mk:22: signoff] Error 1

.. list-table:: Release run at 0669463
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Result
   * - R28 (bank)
     - ``SIGNOFF PASS atg_bank``, 28 passed, ``lock`` among them. Setup +15.4 ps, hold +5.7 ps, 29.30 mW,
       IR drop 0.60%. The slow view's 338 raised output tables keep their 6 fF value below it.
   * - C16 (tree)
     - 19.6 min. 1,168 bank outputs buffered. The feed branches from ``net15450`` behind ``wire15450``.
       After matching the top's registers at the bank pins 505.2 ps against the banks' port registers
       496.8 ps at the slow corner, 308.9 ps against 321.0 ps at the fast one. After repair setup
       -37.4 ps at ``u_ingress.cq_credit_q[3]`` (from the banks' ``cq_credit``), hold +9.9 ps.
   * - G18
     - setup +0.1 ps and hold +9.3 ps at the end of global route; 19.2 min.
   * - D14
     - route 30.5 min, no violation. ECO before setup -37.7 ps and hold -0.2 ps at the fast corner; 827
       swaps over two setup passes, two slew passes and three hold passes left setup +6.0 ps and hold
       +2.8 ps. SLVT 8.01% before and 8.78% after, 32.50 mW and 32.70 mW at the timer's default activity.
       The slew passes left 43 pins over their 288 ps mark. The ECO holds no clock step.
   * - T16 (top)
     - ``SIGNOFF FAIL atg_top``, 27 passed, failed ``electrical`` and ``clocks``. Setup +6.0 ps, hold
       +2.8 ps at the fast corner, 254.3 mW, IR drop 1.62%. Ten pins over the 320 ps slew limit, all
       loads of one net (an OR4x1 in SLVT driving 24.5 fF of wire, worst ``place11481/A`` at 336.9 ps).
       Clock slew 63.1 ps at the typical corner on ten registers of one leaf of a lane queue's gated
       clock, against 60 ps.
   * - F14 (flat)
     - ``func`` slow setup +7.9 ps, fast hold +2.8 ps; ``shift`` passes. Every setup budget is kept, the
       least by +16.0 ps (``rsp_in_index``). Three output hold budgets miss at ``u_bank_5`` at the slow
       corner: ``ecc_set`` by 5.0 ps (``func``) and 5.1 ps (``shift``), ``ecc_way`` by 2.2 and 3.3 ps,
       ``replay_post`` by 1.6 and 2.7 ps.
   * - Checks
     - scan flush and four-state passed; targets 22 of 23: the port registers of both levels 79 ps slow
       and 38 ps fast from their common mean.

The budget fixes held on the setup side: no input or output setup budget was missed, where F11 had
missed eight. The scan ports moved again against F13 (``scan_in`` from 516 to 548 ps, ``scan_out`` from
454 to 381 ps in ``func``) and kept their budgets by 43.2 ps at the least. The misses moved elsewhere. The top's view of the bank outputs is now up to 16 ps later,
and the top's repairs at the tree, global route and ECO made up for it (-37.4 ps after the tree, +6.0 ps
after the ECO), but the layout came out with three faults that T14 did not have:

- One data net breaks the slew limit. Its driver is an OR4x1 already in SLVT, and the ECO's slew pass
  only swaps threshold flavours, so it could not mend it. A size step in that pass, or a wider slew
  margin in the global route's repair, is the fix to try.
- One leaf of a gated clock in the ingress lane queues reads 63.1 ps of slew at the typical corner. The
  tree stage's far-sink step moves registers of the ungated trees only.
- 52 of the top's port registers, the ECC event capture in ``u_control``, ``miss_ready`` and the bank
  maintenance outputs, read up to 590 ps at the slow corner, against a mean of 512 ps. Their clock passes
  ``clkbuf_3_3_1`` and ``clkbuf_5_14_0`` of the top's tree, which drive 25.7 fF and 28.3 fF on the routed
  layout. On T14 the nets of ``clkbuf_3_3_0`` and ``clkbuf_3_3_1`` carried 5.5 fF and 10.1 fF of wire,
  on T16 14.8 fF and 22.3 fF, and ``clkbuf_5_14_0`` (23.6 fF) is a buffer that T14's tree did not have:
  the tree builder laid this branch out differently on the new placement, with long wires that its
  estimate at C16 did not show (the top's registers at the bank pins read at most 513.0 ps there). The
  same late capture explains the three output hold misses at ``u_bank_5``. Why the branch came out so
  was not traced further.

This was the fourth release run, so the run was not followed by ``make release``, ``make gates`` or
``make handoff``, and release 1.1 is not declared. The four misses stand in ``signoff/pending`` with their
figures.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Figure
     - Release 1.0 (R14, T10, F8, D10)
     - First run (R20, T12, F9, D11)
     - Second run (R22, T13, F10, D12)
     - Third run (R25, T14, F11, D13)
     - Fourth run (R28, T16, F14, D14)
   * - Bank setup and hold
     - +15.1 ps, +5.0 ps
     - +4.9 ps, +4.1 ps
     - +12.3 ps, +4.2 ps
     - +12.3 ps, +4.2 ps
     - +15.4 ps, +5.7 ps
   * - Top setup and hold
     - +8.4 ps, +3.3 ps
     - +4.0 ps, +2.1 ps
     - -138.0 ps, -53.3 ps
     - +10.0 ps, +1.3 ps
     - +6.0 ps, +2.8 ps (sign-off failed on data and clock slew)
   * - Flat, func slow setup and fast hold
     - +8.4 ps, +3.3 ps
     - +14.2 ps, +3.0 ps
     - +11.3 ps, -28.3 ps
     - +11.2 ps, +1.3 ps
     - +7.9 ps, +2.8 ps
   * - Flat, least setup into and out of a bank (func, slow)
     - +41.7 ps, +22.0 ps
     - +38.3 ps, +68.1 ps
     - +120.7 ps, +13.9 ps
     - +49.1 ps, +62.8 ps
     - +49.0 ps, +104.0 ps
   * - Worst budget margin
     - not compared (bank closed at 700 ps)
     - -15.0 ps (output minimum, ``complete_post``)
     - -128.3 ps (``scan_out`` setup), 241 margins below zero
     - -55.4 ps (``scan_out`` setup, ``shift``), 8 margins below zero, the worst input -6.1 ps
     - -5.1 ps (output hold, ``ecc_set``, ``shift``), 6 margins below zero, every setup budget kept
   * - Port registers across both levels
     - 33 ps slow, 48 ps fast
     - 42 ps slow, 11 ps fast
     - 93 ps slow, 96 ps fast
     - 24 ps slow, 12 ps fast
     - 79 ps slow, 38 ps fast
   * - SLVT share, bank, top, gateway
     - 18.2%, 8.7%, 16.6%
     - 18.4%, 9.1%, 16.8%
     - 18.0%, 11.4%, 16.9%
     - 18.0%, 8.9%, 16.5%
     - 18.1%, 9.3%, 16.6%
   * - Power, top
     - 253.6 mW
     - 254.0 mW
     - 253.6 mW
     - 254.2 mW
     - 254.3 mW
   * - IR drop, top
     - 1.61%
     - 1.62%
     - 1.61%
     - 1.61%
     - 1.62%
   * - ECO clock step
     - feed trunk to SLVT
     - none
     - none
     - none
     - none

What failed or went unchecked
-----------------------------

- Release 1.1 is not declared. The first release run did not finish in one invocation, and both levels
  failed one sign-off check each (bank slew, one top clock pin's slew at the typical corner). The second
  ran through in one invocation: the bank passed sign-off, the top failed ``slack`` and ``electrical``,
  flat timing failed hold, the budget check failed 241 margins and the targets failed the port registers.
  The third passed sign-off at both levels and every project check but the budget check, which failed
  eight margins. The fourth kept every setup budget and failed the top's ``electrical`` and ``clocks``,
  the port-register target (79 ps) and three output hold budgets (up to 5.1 ps). These four stand in
  ``signoff/pending`` with their figures and causes, and release 1.0 stays the signed-off design.
- The three faults of T16 were read only as far as the table above says. Why the tree builder laid out
  the branch behind ``clkbuf_3_3_1`` with long wires was not traced, and none of the fixes named there
  has been tried.
- ``make release``, ``make gates`` and ``make handoff`` were not run on the fourth run's build, since it
  can declare no release. The figures of L13 to L16 and the hand-off are the third run's.
- The common-path step of ``make check-flat`` stops with a failure when it finds no clock path common to
  the top and the banks, but that branch was not seen to fail on a planted input. The check as a whole
  is seen to fail on its planted faults (``make check-flat-fault``).
- F13 and F14 give every delay the credit of the trunk that the top's ``core_clk`` registers and the
  banks share. A path from or to ``cfg_clk`` would be credited too much. On T16's layout no timed path
  of ``cfg_clk`` passes a bank pin (probe P37), but the script does not check this itself.
- R25's ``lock`` check read "not applicable", since the clean clone had no locked limits beside it when
  the bank's sign-off started. T14, the release bars and R28 compared them and passed.
- The far-sink step of the tree moved three registers in C16 and none in C14 or C15. It does not cover
  gated trees, where T16's clock slew miss lies.
