Bench bring-up
==============

The twelve runs of the top-level bench, through ``signoff run signoff/atg_top.toml --only bench``.

First run: all twelve failed at the first AXI access::

    fail run/test=workload: BENCH FAIL cycle 8284: axi: no read data for 000 in 4000 cfg cycles

The AXI master sampled and drove on the same ``cfg_clk`` edge, so under Verilator the design sometimes saw
the master's new values at that edge. The master became a clocked engine whose pins change only on edges.

Second run: every run failed on header fields::

    fail run/test=one_bank: ... rejected header with fields set: opcode 04 kind 3 requester 000 tag 100 ...
    fail run/test=workload: ... request 187 (lane 2, accepted 1080, ...): rejected at its first lookup

The request crossbar wrote the bank number into the tag field of every header, also into rejected headers
without the held flag, whose tag field the interface specification fixes at zero. The crossbar now leaves
those at zero. The second failure was the warm-up: one miss a cycle fills a bank's pending queue before its
first fill returns, and the specification answers a miss with a full queue with a retry. The bench marked
every warm-up request as one that must be deferred, and now sends retried warm-up requests again.

After these fixes all twelve runs pass at both levels (commit 88f3a19 and later), in about 100 s of build and
run time. The sustained workload prints::

    FIGURE translations_per_cycle 4.000
    FIGURE responses_per_cycle 4.000
    FIGURE hit_latency_min 11
    FIGURE hit_latency_max 11
    FIGURE response_latency_min 9
    FIGURE response_latency_max 9

and the random-bank run 2.694 translations a cycle.

The first mutant run caught 23 of 30 mutants over all modules (76.7%, the bar is 85%) and 9 of 20 in control
logic (45%, the bar is 70%) in the top's draw, and 21 of 30 (70%) over all modules in the bank's. The
survivors lay in the pseudo-LRU state and its update, the victim and free-way choice, SEC-DED classification,
the ECC log fields, tag reuse at high tag numbers and the hazard compare with an older lookup in stage 4.

The bench gained a pseudo-LRU sweep of every set from reset with the victims the specification's encoding
predicts, a cycle through all 128 tags with held rejections in both release orders, an ECC sweep over parity,
check, valid and data bits with exact log fields, zero ECC counters in runs without injection, and a limit of
one miss request per window while a fill is owed (commit 27a3d61). The figures after are those of commit
27a3d61, but for the top's draw over all modules, which is from commit 4da35ec.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - top, all modules
     - 23 of 30 (76.7%)
     - 29 of 30 (96.7%)
   * - top, control logic
     - 9 of 20 (45%)
     - 16 of 20 (80%)
   * - bank, all modules
     - 21 of 30 (70%)
     - 26 of 30 (86.7%)
   * - bank, control logic
     - 14 of 20 (70%)
     - 19 of 20 (95%)

Coverage with the sharper bench: top 99.8% of lines and 99.3% of branches, bank 100% of both.

A further check (commit 4da35ec) holds every replay of a parked request against the older parked requests of
its window, which caught the stage-5 record of waiting behind a pending entry. The top's draw then caught 29
of 30 over all modules. Top survivors left: the miss arbiter's pick when only one bank asks (the order on
``fill_req`` is free in the specification), and four that change no output (the invalidate node reloaded
during a walk, a spare tag slot's index while it is invalid, a lane queue pointer bit whose superset still
picks the one due item, and ``rresp`` while ``rvalid`` is low).

After the AXI readies' change, a top draw (``--only mutants``, not recorded) caught 29 of 30 over all
modules and 16 of 20 in control logic again, with the same survivors. The specification's section
*Fill path* puts miss requests on ``fill_req`` in round-robin order over the banks, so the races run now
checks that order (commit 6399fad): after a lone miss in bank B, misses in banks B+1, B+2, B+5 and B+6,
taken in one cycle on lanes in reverse bank order, must leave in that rotation. With the pick's bit 2 held
at 0 it failed::

    miss requests after a lone one of bank 4 left for banks 1 2 5 6, expected 5 6 1 2

and the top draw then caught 30 of 30 over all modules and 16 of 20 in control logic. The four control
survivors (92, 95, 107, 108) change no output that the specification or AXI4-Lite defines:

- 92, the invalidate node reloaded every cycle: it is read for the new entry in phase 1, where it still holds
  the operation's node, and for the node match in phase 2, where only walk operations with one node occur.
- 95, a spare tag slot's index written while the slot is invalid: every later use follows a write of the
  same index or is gated by ``tag_available``.
- 107, a lane queue read pointer bit held at 1: held entries are due in distinct slots within three
  cycles, so at most one is due in a cycle and the wider pointer picks the same entry. The one-hot pointer
  then seems to serve only the assertion that the head met its slot; that is listed as a possible
  redundancy in the README.
- 108, ``rresp`` reloaded while ``rvalid`` is low: the read address changes only on a handshake, which is
  blocked while a read is held. The AXI master now also holds BREADY and RREADY low in 40% of the ecc
  run's cycles and checks that a response stays valid and unchanged until taken (commit 31c27de); it was
  seen failing on copies of the slave that drop BVALID or RVALID early.

Bank survivors 8, 20, 23, 29 and 99
-----------------------------------

The bank's draw (``signoff run signoff/atg_bank.toml --only bench,mutants``) passed its bars with five
survivors. Two of them change what the top puts on its ports and now fail a run. The other three change
bank ports only in cycles that the top never reads.

23 inverts ``overall`` in the correction of codeword bit 52 of way 3, so a single error at that bit is
flagged but not corrected. The ecc run now flips each of the 64 codeword bits in turn (interface
specification, *Window entry*). Each bit gets an empty set, whose four ways are filled one after another
with the bit flipped. Every fill's row read reports the error in the way before it and writes that way back
corrected, and a negative fill of the set does the same for way 3. All four windows must then translate to
their own node and frame, with ECC_SINGLE_COUNT at exactly 4 and ECC_LOG naming way 0 with overflow. With
the mutant on::

    BENCH FAIL cycle 30929: request 240 (lane 3, accepted 30918, agent 32, txn 08, opcode 0e, window 5001fbb bank 4 set 245): deferred, expected a hit that leaves translated

29 inverts bit 4 of the next ``behind`` vector of pending entry 3 at every write-back, not only for a
negative outcome. A request redeferred while parked behind an older request of its window in entry 4
therefore loses that dependency and is replayed again at once. Port traces showed it only in the thrash
run, where it changed the order of later replays but broke no checked rule. The races run now parks a held window behind one to eight requests of
other windows, one more in each bank. The newest of those is filled so that a younger request of the held
window can take the pending entry it leaves, and then a fill of another window of the set replays both. The
older one is deferred again, and the younger one must wait behind it until its own window is filled
(*Where requests meet*, *One window on one lane*). The existing turn check caught it::

    BENCH FAIL cycle 15205: request 1225 (lane 0, accepted 15105, agent 1, txn 17, opcode 38, window 606f605 bank 3 set 216): replay header in 15201 while the older request 1224 of its window stayed parked, with no replay since 15176, and this one had parked in 15189

The other three change no top-level output. We also traced every port handshake of all twelve runs with
each of them on, using the draw's mutated build of the bench as it stood before these changes, and the
traces matched the unmutated run line for line.

- 8, the chip enable of the table macro for ways 0 and 1 held at 1. Writes still need ``we_in``, which is
  high only in the initialisation walk and the maintenance write slot, and both already enable the macro.
  The extra reads only refresh ``rd_out`` before cycles in which stage 4 holds no probe and no maintenance
  read. The error flags are masked there, the compare result reaches a header, the pseudo-LRU or a pending
  entry only for a probe, and the fill unit takes the row words only in its phase 2, right after its own
  read. The cost is read power, which is not an output.
- 20, the reset of ``req_out_lane`` lost (the draw names the net by its alias ``u_plru.rst_n``, but the mux
  is that of ``req_out_lane``). The register then takes ``s6_lane & s6_valid`` during reset, which differs
  from 0 only in the first reset cycle, if a header was in stage 6, and then with ``req_out_valid`` low.
  The request crossbar uses a bank's lane only together with its valid.
- 99, ``ecc_way`` loaded in every cycle instead of only on an event. In a cycle with ``ecc_valid`` high both
  versions hold the way of that event. The control block counts and logs only banks whose ``ecc_valid`` is
  high.

20 does break the design plan's rule that an idle output reads zero (*Resets*), but at the bank's port
only, and a top-level bench cannot see it. A bank-level bench would be needed. Note that the unmutated
bank does not meet that rule for ``ecc_double``, ``ecc_set`` and ``ecc_way`` either, because they hold the
last event while ``ecc_valid`` is low, so such a check would have to leave them out or the RTL would have
to change. Neither was done here.

.. list-table:: Bank draw, default seed
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - bank, all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - bank, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)

Survivors left are 8 and 20 over all modules and 99 in control logic. The twelve runs together went from
13.7 s to 17.8 s of simulation in the draw's bench check. The ecc run now takes 34,325 cycles, so its
watchdog was raised to 60,000. Both levels' ``--only bench`` checks pass. Gate-level runs with the longer
ecc run were not repeated.

A bench of the bank's own
-------------------------

``tb/atg_bank_tb.sv`` drives one bank through its ports alone and runs as the bank's extra bench in
sign-off (``[[extra_bench]]``, which counts for the bench and mutant checks but not at a release) and in
``make bench``. Its test ``reset_in_flight`` keeps a stream of lookups on lane 3 in every stage of the
pipeline and resets the bank in the middle of it, with one header in stage 6 at the reset edge, which the
run itself checks. Written from the plan's *Resets* and the bank pin timing, it requires:

- every output except ``scan_out`` reads zero after any reset edge,
- request and response fields read zero while their valid is low,
- each lookup gives one header five cycles after it reaches the pins, on its own lane with its own wait,
- ``init_done`` never falls without a reset.

With mutant 20 applied by hand the run fails::

    outputs not zero after a reset edge: request 0 3 0 ...

at cycle 499, and in the draw, whose registers start from random values, at cycle 1. The bank draw with
the bench caught 29 of 30 over all modules (96.7%) and 19 of 20 in control logic (95%), in a private run
with four threads. ``--only design,mutants`` passed design (14 of 14). An assertion on the banks' ports
placed in the top's bench also killed 20, but the design check failed it for reaching inside the design
(170 places), so it was not kept.

8 is equivalent. Besides the reasons above, after a reset ``init_active`` enables the macro in every cycle
for 256 cycles, so the mutant changes nothing there either. All eight banks' outputs were traced in every
cycle of the twelve top runs with and without the enable tied, and the traces were identical. The enable
(``init_active | write_slot | issue_probe | issue_maint``) only saves read power. Sign-off's equivalence
proof cannot show this because it cuts the macro out.

99 is a real difference. The mutant shows zero on ``ecc_way`` while ``ecc_valid`` is low, which is what the
plan's *Resets* asks of an idle output, and the RTL holds the last event's way instead. ``ecc_double``,
``ecc_set``, ``miss_tag`` and ``miss_set`` hold their last values in the same way. A test written from the
plan would fail the unmutated design, so none was added. The choice is for the RTL: either these outputs are
zeroed while idle, as the plan asks, or the plan names them as exceptions. Until then 99 stays a survivor
and the bank's bench checks those fields only after a reset edge.

The plan's *Resets* and the interface specification (*Bank partition ports*) have since named these five
fields as the exception: they read zero after reset and then hold the last miss request or ECC event. The
unmutated RTL meets that, and 99 stays a survivor of the top's bench alone, which cannot see it because the
top reads these fields only together with their valid bit.

Top mutant 17: the lane queue's phase reset
-------------------------------------------

Mutant 17 of the top draw (T7, T8) inverts bit 1 of the reset value of
``u_ingress.g_lane[3].u_queue.phase``, so that lane's phase register starts at 2 instead of 0 after a reset.
It survives every top bench run, and no test can kill it: it is equivalent. The phase is a free-running count
of cycles modulo 4 that only the queue itself reads. A pending item stores ``phase + in_wait`` as its slot,
and a held item leaves when its stored slot equals ``phase``. Every comparison is between two values that
both carry the same offset, so a different start changes no slot's distance from the present cycle, and
``held``, ``write_pointer``, ``out_valid`` and ``out_data`` reset as before. The phase is no port of the
queue, and its only readers are the slot it stores and the due comparison.

P22 proves it. ``tests/formal/phase_reset.sby`` (task ``pdr``, ``abc pdr``) compares the queue with a copy of
itself whose phase resets to ``2'b10``, fed by a lane that keeps the scheduler contract (the same miter
and contract as the proof that the queue lost its read pointer without a change at its outputs, in the
plan's *Changes after the freeze*; the scheduler keeping that contract is the proof ``lane_contract``).
``make check-lane-queue`` runs it beside the other three proofs::

    SBY 21:08:15 [phase_reset_pdr] summary: Elapsed clock time [H:MM:SS (secs)]: 0:03:26 (206)
    SBY 21:08:15 [phase_reset_pdr] DONE (PASS, rc=0)

and ``make check-lane-queue-fault`` plants a fourth fault, the same copy with ``out_data`` reset to all
ones, which must fail, and does, on the output comparison::

    SBY 21:08:15 [phase_reset_pdr] summary:   failed assertion lane_queue_equiv._witness_.check_310 at lane_queue_equiv.sv:97.18-97.78 step 1
    SBY 21:08:15 [phase_reset_pdr] DONE (FAIL, rc=2)

The proof covers the reset value 2, which is the mutant; it was not run for 1 or 3. Mutant 17 stays a
survivor in the sign-off command's count (17 of 20 in control), since the draw and the design are not
changed to remove it.
