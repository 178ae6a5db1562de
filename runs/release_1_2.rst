Release 1.2: the repair layout declared, the completion turns in the top's bench, short core resets
===================================================================================================

Runs R32, T20, R33 and T21, probes P39 and P40, and the function checks at 5271fbd. The layout is the one built from
an empty build folder at commit 726a6e9 (R30, C18, G20, D15) and recorded by R31 (at 1bb29e8) and T19 (at
e6ef3af), record *Repair: local completion order, register writes around resets, clock-pin skew*. No
stage was built again for this release: every stage of both levels was skipped by the content of its
inputs at each commit below.

The release bars at 9c2c0ae (R32, T20)
--------------------------------------

``make release`` at 9c2c0ae, which changed only documents and a comment after the recorded runs, on the
same build (3,005 s; the bank 14.7 minutes, the top 35.3 minutes)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS atg_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS atg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars a bank mutant counts only where the top's bench catches it, with the mutant in
``u_bank_0``. R32 caught 27 of 30 and 14 of 20 in control, the bar itself. Its control survivors were 93
and the six that only the bank's own bench catches (21, 95, 101, 102, 104, 111).

The completion turns in the top's bench
---------------------------------------

Run ``credits`` gained a third part (commit 5271fbd). Three rounds hold 28 posted local completions in
bank 0 with the west credits withheld: 12 requests parked on the bank's negative window and 16 first
lookups of unmapped agents, one for every completion queue reservation. The first lookups come before the
negative fill, after the fill's entries have posted, or one a cycle from the fill's acceptance on, so that
both kinds wait in the same cycles. The credits then return on lane 0 alone, so the completions leave in
post order. The first two rounds must match the order exactly. In the third, each kind keeps its age
order, and a run of k completions of parked requests between two first lookups needs those two accepted
at least k - 3 cycles apart. The round fails if the kinds never took turns::

    run credits: queue first: 28 completions of bank 0 sent in 123 cycles, 0 runs of parked ones between first lookups
    run credits: entries first: 28 completions of bank 0 sent in 122 cycles, 0 runs of parked ones between first lookups
    run credits: turns: 28 completions of bank 0 sent in 123 cycles, 8 runs of parked ones between first lookups

Run on the sign-off command's mutated bank in the top's bench (``+signoff_mutant=N``, seeds 1 to 7), the
part fails on each of the four order mutants::

    95:  BENCH FAIL cycle 4227: local completion on lane 0 (agent 0 txn 00 status 0 opcode 00 attributes 000) matches no request owed one
    102: BENCH FAIL cycle 3671: local completion on lane 0 (agent 60 txn 00 status 2 opcode 02 attributes 8e0) matches no request owed one
    104: BENCH FAIL cycle 4716: turns: 12 completions of parked requests posted in a row ahead of request 2862 (lane 0, accepted 4462, ...), accepted 1 cycles after the first lookup posted before them
    111: the same line as 104

Mutant 95 leaves the last place of the post list at its power-up value; with every register started at
zero the round "queue first" fails on it instead (cycle 3715), so both stuck values are caught. Mutants
21 and 101 pass the part. Each changes a bank output only while its valid bit is low
(``req_out_lane`` in the first reset cycle, ``ecc_way`` between ECC events), and the top reads those
fields only with their valid bit.

Function checks at 5271fbd's tree (``signoff run --only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - Before (25cd2a4, R32, T20)
     - After (5271fbd)
   * - Bank, top's bench alone
     - 90% all, 70% control
     - 90% all, 90% control (27 of 30 and 18 of 20; not caught: 8, 21 and 22 of all, 93 and 101 in
       control). With the bank's own bench too: 93.3% and 95% (survivors 8, 22 and 93)
   * - Top
     - 96.7% all, 85% control
     - 96.7% all, 85% control (survivors 17, 93, 99, 107)

The bank's run took 346 s, the top's 707 s. ``credits`` takes 0.56 s and every run of ``make bench``
passes.

Short core resets (P39)
-----------------------

Beyond the power-on reset, the top's bench applies core resets of 20 cycles and, in the write test, of 4. Probe P39 ran the
second reset of run ``core_reset`` during traffic for 1, 2, 3, 4 and 20 cycles, in both values of
``test_mode``, at four offsets of the fall against traffic and ``cfg_clk``. The probe's copy of the bench
judged every reset statement of the interface specification (*Resets of one domain*) from the fall, since
the ports may run on for 4 cycles after it, so that a pulse shorter than that is judged fairly:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset (cycles)
     - ``test_mode`` 1
     - ``test_mode`` 0
   * - 1
     - fails (headers and west responses at +4 and +5, stale completions after the walk)
     - fails (``fill_rsp_ready`` at +5, headers at +6, west responses at +7, stale completions)
   * - 2
     - fails (stale completions after the walk)
     - fails (stale completions after the walk)
   * - 3, 4, 20
     - passes at every offset
     - passes at every offset

For example, ``test_mode`` 1 with 2 cycles, where the only request accepted after the walk came from agent
5::

    BENCH FAIL cycle 1619: local completion on lane 1 (agent 10 txn 0a status 1 opcode 03 attributes 01b) matches no request owed one

Three causes were read from per-cycle traces and the RTL:

- The bank lookup's stage 4 and 5 kind bits (``s4_lookup``, ``s5_lookup`` and their replay, negative and
  maintenance copies) are not reset, yet set ``s6_lookup``, the completion queue push and the tag take
  without the valid bit. A bank reset of fewer than 3 cycles leaves a stale rejected lookup in them, which
  pushes a completion that the bank posts during the walk and sends once the ports open.
- The banks are reset one cycle after the spine. After a 1-cycle reset the spine is already running when
  the banks' last outputs from before their reset arrive, and passes them on.
- ``all_ready`` in ``atg_control`` reads the banks' ``init_done`` before their delayed reset, so it is high
  for one cycle after a 1-cycle reset, and ``fill_rsp_ready`` and the AXI readies open for it.

A scratch copy of the RTL with those bits reset and the spine held in reset one cycle longer passed every
case. The RTL was not changed, since that needs a new layout. The interface specification now requires a
core reset of at least 4 core cycles (and a cfg reset of at least 4 cfg cycles, as the integration notes
already did), and the plan's *Resets* section states the exception. Design review row 35.

Short cfg resets (P40)
----------------------

Probe P40 ran the cfg reset of run ``cfg_reset`` for 1, 2, 3, 4 and 10 cfg cycles in both values of
``test_mode``, with core traffic running, the fall placed at each of 34 points across a REMAP write, a
REMAP write whose address was taken but not its data, and a STATUS read, and 16 invalidate walks placed to
end from 6 core cycles before the pin's rise to 9 after it. Its copy of the bench judged the *Cfg reset
alone* column from the fall.

- The AXI ports meet every statement at every length and offset: the readies close by +2 and open again 3
  cfg cycles after the rise (1 in ``test_mode`` 1), no response comes from +4 on, a transfer in flight is
  abandoned without a response, and the first access after the reset is taken and answered.
- STATUS breaks "Busy follows a walk that is still running, and done is set when it ends" in ``test_mode``
  0 at every length, 4 included. A walk that ends 0 or 2 core cycles after the rise leaves STATUS at busy
  0, done 0 (3 or 4 of the 16 walk ends fail at each length)::

      BENCH FAIL cycle 50551: walk ended 2 core cycles after cfg_rst_n rose, STATUS reads 00000001, expected 00000005

  In ``atg_control`` the cfg phase toggle is reset by the cfg reset, so in the first core cycle after the
  last reset edge ``done_hold`` sees no first half and clears after one core cycle, and ``done_hold`` also
  clears on cfg edges at which the STATUS registers are still held in reset. The done event of a walk
  ending on either edge is lost. A scratch copy with the phase toggle unreset and ``done_hold`` kept while
  the cfg side is in reset passed every case. The RTL was not changed. Walks that end while the pin is
  low also leave done at 0, which the specification does not decide.
- Run ``cfg_reset`` holds the pin for 12 and 10 core cycles (6 and 5 cfg cycles), and places its resets
  about 4,300 cycles before each walk ends, so it never reaches the release window.

The release bars at 0f94958 (R33, T21)
--------------------------------------

``make release`` at 0f94958, with the bench of 5271fbd and the specification's reset length, on the same
build (3,038 s; the bank 14.1 minutes, the top 36.4 minutes)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS atg_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS atg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are those of R31 and T19 (bank setup +18.5 ps, hold +5.0 ps, 29.5 mW; top setup +3.9 ps, hold
+2.6 ps, 255.8 mW). R33 caught 27 of the bank draw's 30 mutants and 18 of 20 in control through the top's
bench, with survivors 8, 21 and 22 and, in control, 93 and 101. T21's survivors are those of T20 (17, and
93, 99 and 107 in control). This is release 1.2.

Hand-off
--------

``make handoff`` at 9c2c0ae on the same build (272 s): every stage skipped, 26 files with their checksums,
and every view read back. The bank's view stage had last run before the view script's change in 1aaeea1,
so a first ``make handoff`` began to write the bank's views again, and was stopped during them, since the
top's stages read those views and the top's sign-off was running on that build. The views of the slow
corner, and then all three from ``make bank-views``, came out byte for byte those that the top was built
with, and every top stage's inputs were found unchanged, so ``make handoff`` was started again and ran no
layout stage. The read-back's netlist timing equals sign-off's (top SS func setup
+3.9 ps; bank +18.5 ps).

What failed or went unchecked
-----------------------------

- P40 cut no INVALIDATE or ECC_INJECT write, read back neither ECC_LOG nor the counters, and placed
  every walk end on a cfg edge. AXI writes during a core reset of 1 or 2 cycles were not run, and
  whether a tag is lost after a 1-cycle reset (a tag take seen with ``s6_valid`` low) was not checked at
  the ports.
- Both probes ran on the RTL only, with no gate-level run and one stimulus seed.
- The order part of ``credits`` was run against the mutants one at a time on the command's mutated netlist;
  the counts above are the command's own.
