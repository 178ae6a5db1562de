Repair: local completion order, register writes around resets, clock-pin skew
==============================================================================

Bench runs on the RTL before and after commit 5604176, the function checks of the sign-off command at
both levels, a first layout of the repaired design at commit a0558fe (R29, C17, G19), cut off when its
machine was shut down, and the layout of commit 726a6e9 (R30, C18, G20, D15), signed off twice: T17 in
the run that built it and R31, T18 and F15 in a second invocation at 1bb29e8 that kept every stage.

Causes and fixes
----------------

A bank sent a completion token to its completion queue whenever the queue held a posted completion, and
posted a pending entry's completion only in a cycle with no queued one to post. Among pending entries it
posted and served the lowest entry number. A parked request that a negative fill ended therefore waited
as long as first lookups of its bank kept being rejected. In the top's bench a request parked on bank 3
while all four lanes offered unmapped requests to that bank every cycle, and 2,000 cycles after its
negative fill its completion had not left, while 1,869 newer completions of the bank had::

    one_bank  BENCH FAIL cycle 4061: request 642 (lane 1, accepted 1846, agent 50, txn 0a, opcode 11,
    window 71d08d6 bank 3 set 109): no local completion 2000 cycles after the negative fill taken in 2061,
    while 1869 completions of bank 3 for requests accepted after the fill left

The bank now posts one completion a cycle, queue and pending entries in turns when both wait, pending
entries oldest request first, and serves tokens in the order of the posts. ``atg_bank_tags`` keeps a
28-place list of the source of each post not yet served (16 queue places and 12 entries), and
``atg_bank_pending`` a 12-place list of its posted entries. The same request now gets its completion 24
cycles after the fill, with 3 newer completions ahead of it. The interface specification (*Bank partition
ports*) states the order, and the plan (*Completion queue*) derives its bounds: posted within 32 cycles,
at most 27 completions ahead, at the default ``PENDING_DEPTH`` of 12 (later written for every depth). Each bank gained 80 flops and about 250 cells at synthesis (22,384 in R30).

A register write taken at the first cfg edge of a core reset acted after the release. The port closes at
the first cfg edge that samples the synchronised core reset low, so with a reset of four core cycles a
write was still taken at that edge, and its strobe reached the core two cfg edges later, after the
release. REMAP and ECC_INJECT kept the written value and an invalidate walked after the reset
(``core_reset: BENCH FAIL cycle 3491: REMAP[11] written with offer 0 after the core reset: register 12c
reads 800002c8``). A strobe that reaches the core while the reset's event is still held is now dropped.

After a cfg reset had cleared the pending bit of a running invalidate, STATUS could read busy 0 with done 0
for one read at the walk's end (``cfg_reset: BENCH FAIL cycle 31965: invalidate 6: STATUS reads 00000001
4366 cycles after BVALID``), since the core's busy fell at the edge at which its done event rose and done
was set at the next cfg edge. Busy now includes that event.

Each of the three top-level checks is the second part of an existing run (``one_bank``, ``core_reset``,
``cfg_reset``), since the sign-off command allows twelve runs. The bank's own bench has a run
``completion_order`` that checks the order of every post and token at the bank's ports, with both order
lists full. All four fail on the RTL before 5604176 and pass after it.

The 2:1 crossing between ``core_clk`` and ``cfg_clk`` is timed as synchronous. The functional constraints
now add 50 ps to the uncertainty between the two clocks in both directions (78 ps for setup and 58 ps for
hold), so the layout and sign-off hold the crossing to 50 ps of skew between the clock pins either way, and
flat timing reports the worst slack across the crossing each way.

Mutants
-------

The function checks (``signoff run --only lock,design,bench,coverage,mutants``) at 726a6e9 left five
control survivors in the top's draw. Two of them, at places 11 and 20 of the bank's post list
(``u_bank_3`` and ``u_bank_1``), need more than 11 and 20 completions waiting at one bank, which only the
bank's own bench reached. Run ``credits`` now withholds the west credits until the gateway has spent
them, has every bank post 24 completions (12 parked requests ended by negative fills, then 12 of unmapped
agents) and checks the order in which they leave once the credits return. On a copy of the RTL with either
mutant in its one bank it fails::

    credits  BENCH FAIL cycle 3183: request 1949 (lane 3, accepted 2834, agent 8, txn 15, opcode 01,
    window 71d08d6 bank 3 set 109): no local completion 4 cycles after one that its bank posted later
    credits  BENCH FAIL cycle 3254: local completion on lane 3 (agent 0 txn 00 status 0 opcode 00
    attributes 000) matches no request owed one

At 25cd2a4 the same checks gave:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Draw
     - 726a6e9
     - 25cd2a4
   * - Top, all
     - 96.7% (29 of 30), survivor 17
     - 96.7% (29 of 30), survivor 17
   * - Top, control
     - 75% (15 of 20), survivors 93, 95, 99, 104, 107
     - 85% (17 of 20), survivors 93, 99, 107
   * - Bank, all (both benches; top bench alone)
     - 93.3% (28 of 30); 90%
     - 93.3% (28 of 30); 90%
   * - Bank, control (both benches; top bench alone)
     - 95% (19 of 20); 70%
     - 95% (19 of 20); 70%

The top's survivors change nothing at the gateway's ports, as far as the RTL was read:

- 93 loads ``op_node`` of ``u_bank_2``'s fill unit every cycle. It differs only when the maintenance node
  changes in the cycle after an invalidate operation starts at the bank. The walk offers only invalidates
  of one node, the fill port stays closed from its start to its end, and the first fill after it comes at
  least 13 cycles after its last operation, so that never happens. All twelve runs pass with it, while
  its ``op_node`` moved 95 times in ``races``.
- 99 writes ``spare_index[1]`` of ``u_bank_2``'s tag list when a tag is taken and refilled in the same
  cycle with one spare, a place whose valid bit is then low. A place is read only while its bit is high.
- 107 ties the reset value of ``u_bank_5``'s entry status to 0, which is the value that it already has
  (``STATUS_OKAY``).
- 17 is the lane queue's phase bit, proved equivalent at the queue's outputs (P22).

The bank draw's control mutants caught only by the bank's own bench are four of the order logic (the post
list's write and the queue and entry turns), which need a completion of each kind waiting in the same
cycle, and one of ``ecc_way`` between events. Its survivors are 8 (an SRAM enable held high), 22 (the
pending queue's head valid held high, read only when the post list names an entry) and 93 (the reset
value of an entry's status, written whenever its completion is set).

Layout
------

R29 at a0558fe failed one goal at sign-off, the bank's outline::

    SIGNOFF FAIL atg_bank: 27 passed, failed goals: die_area_um2 12900 (at most 12800)

The floorplan sized the core at 54% of the synthesised cells with scan flops, 250 more than at RTL freeze,
and came to 83.160 x 149.040 um. At RTL freeze the same sizing had left the core at 53.4% at placement,
since placement repair takes out more synthesis buffers than it adds (3,445.8 um2 fell to 3,390.9 um2).
The flow now sizes the core from the cells less that 1.6% (``placement_growth``), and R30 came to
82.728 x 148.500 um, 12,789 um2, at 54.0% at placement. C17 and G19 of the same run reached the top's
hold repair at global route before the machine was shut down.

R30 at 726a6e9 passed sign-off, and the top was built on its views. The tree (C18) fed the banks' clock
pins from ``net15751`` and matched them::

    cts: before matching at slow, top registers at the block pins 443.6 ps (433.6 to 465.8), blocks' port registers 507.6 ps, difference 64.0 ps
    cts: after matching at slow, top registers at the block pins 516.1 ps (506.1 to 538.2), blocks' port registers 503.2 ps, difference -12.8 ps
    cts: after matching at fast, top registers at the block pins 320.1 ps (313.5 to 332.9), blocks' port registers 327.3 ps, difference 7.1 ps

Global route ended at -22.5 ps, detailed route at zero violations, and the ECO took setup from -40.5 to
+3.9 ps and hold from -8.2 to +2.6 ps with 511 threshold swaps::

    eco: slew pass 1, 57 pins over 288.0 ps on 34 drivers, 31 swapped
    eco: after the swaps, SLVT 4304 of 46683 cells (9.22%), total power 32.60 mW

T17, the top's sign-off in the same run, failed two checks only on the rows that the pending list kept for
T16's misses, which this layout no longer has::

    FAIL  electrical   13 of 14 items passed, 642 s
            fail pending/*: nothing fails under the pending row atg_top:electrical: remove the row
    FAIL  clocks       16 of 17 items passed, 1147 s
            fail pending/*: nothing fails under the pending row atg_top:clocks: remove the row

It was stopped in ``drc`` once both had shown. The checks of the same run passed, the targets with the
port registers of both levels at 47 ps from their common mean at the slow corner, exactly the limit, and
15 ps at the fast one. With the rows removed (1bb29e8), a second invocation of the sign-off target kept
every layout stage, and R31 passed as R30 had. T18 failed one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail atg_bank: no run of its own has judged this GDS; see 'signoff help levels'

With every layout stage kept, both sign-off runs had started at the same moment, so the bank's run did not
yet stand when the top's began, and T18's power left the banks out (19.7 mW). Every other check of T18
passed (setup +3.9 ps, hold +2.6 ps, ``drc`` 0 violations on 305 windows). The sign-off target now starts
the top's run after the bank's (e6ef3af), and T19 ran the top's sign-off alone on the same build.
T19 passed::

    SIGNOFF PASS atg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +3.9 ps (``u_bank_4/ecc_double`` into ``u_control.event_double[4]``), hold +2.6 ps, 255.8 mW
and 1.64% of IR drop.

Flat timing (F15, on R31's and T18's extractions) passes both modes at both corners, and every placement
keeps every budget, the least by +10.9 ps of setup (``ecc_valid`` out of ``u_bank_3``) and +16.5 ps of hold
(``ecc_set`` out of ``u_bank_2``). Across the clock crossing, where the constraints hold 50 ps of pin skew::

    func.slow.rpt: crossing cfg_clk to core_clk: setup slack 40.5 ps at u_control.single_count[2]$_SDFF_PN0_/D
    func.fast.rpt: crossing core_clk to cfg_clk: hold slack 15.5 ps at u_control.status_error$_SDFFE_PP0P_/D
    func.fast.rpt: crossing cfg_clk to core_clk: hold slack 3.4 ps at inject_bit_a[4]$_SDFFE_PN0P_/D

so the layout tolerates 65.5 ps with ``cfg_clk`` late and 53.4 ps with ``core_clk`` late at the fast
corner, the integration notes' *Clocks* table.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1, fourth run (R28, T16, F14, D14)
     - Repair (R31, T19, F15, D15)
   * - Bank setup and hold
     - +15.4 ps, +5.7 ps
     - +18.5 ps, +5.0 ps
   * - Bank outline
     - 84.672 x 150.120 um
     - 84.888 x 150.660 um (12,789 um2)
   * - Bank cells at synthesis
     - 22,137
     - 22,384
   * - Top setup and hold
     - +6.0 ps, +2.8 ps (sign-off failed on data and clock slew)
     - +3.9 ps, +2.6 ps
   * - Flat, func slow setup and fast hold
     - +7.9 ps, +2.8 ps
     - +16.0 ps, +2.6 ps
   * - Flat, least setup into and out of a bank (func, slow)
     - +49.0 ps, +104.0 ps
     - +58.3 ps, +71.6 ps
   * - Worst budget margin
     - -5.1 ps (output hold, ``ecc_set``), every setup budget kept
     - +10.9 ps (setup, ``ecc_valid``), every budget kept
   * - Port registers across both levels
     - 79 ps slow, 38 ps fast
     - 47 ps slow, 15 ps fast
   * - SLVT share, bank, top, gateway
     - 18.1%, 9.3%, 16.6%
     - 17.7%, 9.8%, 16.3%
   * - Power, top
     - 254.3 mW
     - 255.8 mW
   * - IR drop, top
     - 1.62%
     - 1.64%

What failed or went unchecked
-----------------------------

- R29 failed the bank's outline goal, and its top stages were cut off with the machine. T17 failed on the
  two stale pending rows and was stopped in ``drc``; T18 failed ``levels`` on the order of the two runs.
  The figures above are R31's, T19's and F15's.
- The port registers of both levels lie at 47 ps from their common mean at the slow corner, the limit
  itself, with no margin.
- ``make release`` was not run on this build, so no release is declared on it. ``make gates`` passed
  (L17 to L20). The hand-off stopped in the top's view stage, which asked the top's constraints for the
  bank's single output load; with that read only where the views carry budgets, the three top views and
  ``scripts/handoff.sh`` ran on the same build (26 files, every view read back).
- The top's mutants 93, 99 and 107 and the bank's 8, 22 and 93 stand as equivalent by reading the RTL,
  not by a proof.
- The skew figures of the integration notes add the flat slacks to the 50 ps in the constraints, and were
  not timed at those skews.
