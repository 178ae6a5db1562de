Release 1.0: the rebuild from an empty build, the banks' clock feed and the release runs
========================================================================================

Runs R11, R12, C11, P23, G14, D10, T9, F7, R14, T10, F8, R15, T11 and L9 to L12: both levels built again
from the committed files into an empty build folder, the port registers of both levels brought within the
specification's skew by an ECO step on the banks' clock feed, and the sign-off command's recorded and
release runs at both levels.

The rebuild
-----------

The build folder started empty on a new machine. ``make -j3 signoff SIGNOFF_FLAGS="--release --record"``
was started first, at commit fb700d0; the sign-off command refused the bank's run at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so that run was stopped while the top's tree was being built, the make target was split (commit a8f1402:
``make signoff SIGNOFF_FLAGS=--record`` for the recorded runs, ``make release`` for the release bars after
them), and ``make -j3 signoff SIGNOFF_FLAGS=--record`` was started again at a8f1402. Stages are kept by the
content of their inputs, so every stage that had ended was skipped and the top's tree was built again from
the start. No input of any stage changed between the two commits.

The bank's detailed route took 23.6 minutes at 8 threads and left no violation, its final stage read
``setup WNS 9.6 ps`` (slow) and ``hold WNS 5.5 ps`` (fast), and its views give a mean register clock
arrival of 196.1 ps (slow) and 121.3 ps (fast). R11, the recorded sign-off run of that make target
(``signoff run signoff/atg_bank.toml -j 6 --record``), passed with the figures of R10::

    SIGNOFF PASS atg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +15.1 ps, hold +5.0 ps, 29.3 mW, 22,134 cells at synthesis; the recorded figures were the same as
those already in ``runs/signoff.csv``. R12, the first command of ``make release`` run by hand beside the top's
global route (``signoff run signoff/atg_bank.toml -j 6 --release --out build/signoff/release_atg_bank``),
compared them with the record and passed::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS atg_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's tree and the port registers of both levels (C11, P23)
----------------------------------------------------------------

C11, the top's tree, gave the figures of C10 (``cts after repair``: setup -2.4 ps, hold +16.7 ps slow,
+9.7 ps fast), and its clock matching ended with::

    cts: round 1, core_clk at 473.1 ps, 0 delay buffers
    cts: round 1, cfg_clk at 484.7 ps, 0 delay buffers
    cts: round 1, blocks at 492.2 ps, 0 delay buffers

The matching gives the banks' registers the top's mean arrival, counting each bank pin's arrival plus the
mean register latency of the bank's views (196.1 ps). Two things then part the port registers of the two
levels, which the project's targets script reads across both levels:

- the matching adds 24 ps delay buffers to the branch behind the latest until none lies a whole buffer
  behind, so the top's ``core_clk`` stayed 19.1 ps behind the banks;
- the bank's 334 port registers see the clock 22.4 ps after the bank's mean: ``scripts/port_clock.tcl`` on
  the bank's final database and extraction read 209.0 to 226.6 ps, mean 218.5 ps.

The common mean of the port registers of both levels is nearly the banks' mean (2,672 bank port registers
against the top's 147), so the top's earliest port registers set the figure. On C11 with the platform's
wire estimate the targets script's method reads 36.7 ps (top port registers 494.4 to 517.4 ps, banks' 522.5
to 541.3 ps); D9, routed and extracted, read 60 ps, since the extraction put the top's port registers about
30 ps earlier (465 to 488 ps) and the bank pins only a few picoseconds earlier.

P23 took copies of C11's database with some of the banks' feed buffers (all ``BUFx12_ASAP7_75t_L``) moved
to SLVT, which keeps their outline and pins, and read the port registers again:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Feed buffers in SLVT
     - Bank pins (ps, slow)
     - Banks' port registers
     - Worst from the common mean
   * - none (C11)
     - 313.6 to 314.7
     - 522.5 to 541.3
     - 36.7
   * - the eight leaves
     - 304.0 to 305.1
     - 513.0 to 531.7
     - 27.6
   * - the root
     - 297.1 to 298.2
     - 506.0 to 524.8
     - 21.0
   * - the root and both sides (the trunk)
     - 285.4 to 286.5
     - 494.3 to 513.0
     - 13.2
   * - all eleven
     - 276.0 to 277.1
     - 485.0 to 503.7
     - 22.0

Brought to D9's routed figure, the root alone (16.5 ps) would leave about 44 ps against 47, and the whole
feed (37.5 ps) would take most of the setup slack into the banks (at least +40.0 ps in F6). The trunk
(28.3 ps) should leave about 35 ps and +12 ps of flat setup into the banks, and the ECO's setup passes
repair a path that falls under their 10 ps margin. Commit 942a2ad put this step at the head of the ECO
stage; it changes only ``flow/eco.tcl``, an input of the ECO stage alone, and was made while the top was
being globally routed, so the running make target's ECO stage and all after it ran on it.

G14, the global route, gave G13's figures (after repair: setup +0.2 ps, hold +20.1 ps slow and +10.0 ps
fast), in 17.7 minutes.

Detailed route, ECO and final stage (D10)
-----------------------------------------

The detailed route took 28.2 minutes at 14 threads and ended with no violation (D8 on the previous machine:
49.8 minutes). The ECO stage, with the feed step at its head::

    routed, extracted, before the ECO
    slow: setup WNS -34.3 ps, TNS -558.5 ps; hold WNS 16.8 ps, TNS 0.0 ps
    fast: setup WNS 152.2 ps, TNS 0.0 ps; hold WNS -0.3 ps, TNS -0.3 ps
    eco: bank feed trunk in SLVT, bank clock pins from 291.2 to 264.6 ps at slow, 203.4 to 193.9 ps at fast; setup WNS -16.1 ps
    eco: pass 1, 326 cells on failing paths, 236 swapped, setup WNS 10.4 ps
    eco: pass 2, 0 cells on failing paths, 0 swapped, setup WNS 10.4 ps
    eco: slew pass 1, 101 pins over 288.0 ps on 51 drivers, 48 swapped
    eco: slew pass 2, 28 pins over 288.0 ps on 22 drivers, 1 swapped
    eco: slew pass 3, 21 pins over 288.0 ps on 21 drivers, 0 swapped
    eco: hold pass 1, 0 swaps tried, 0 kept: ; hold WNS 3.3 ps, setup WNS 10.4 ps
    eco: 287 cells swapped on the routed database

The feed step moved the bank pins 26.6 ps earlier at the slow corner (9.5 ps at the fast one), and the
worst setup slack went from -34.3 ps to -16.1 ps, since paths out of the banks gained more than paths into
them lost. The setup passes needed 236 swaps against D9's 476. The 21 pins left over 90% of the slew limit
have drivers that are near a hold miss or already in SLVT; none is over the limit itself (sign-off below).
The final stage read setup +11.2 ps and hold +3.3 ps on its own extraction (D9: +13.1 ps and +3.0 ps).

The port registers of both levels, with ``scripts/port_clock.tcl`` on D10's final database and extraction
and the bank's as above (the targets script's method): the top's 147 port registers at 464.9 to 488.4 ps,
the bank pins at 278.1 to 284.3 ps (D9: 306 to 313 ps), the banks' port registers at 487.0 to 510.9 ps,
the common mean 498.3 ps, and the worst 33.4 ps from it against 47 ps (D9: 60 ps).

Sign-off and checks (T9, F7, R14, T10, F8)
------------------------------------------

Commit c1a7412 runs flat timing after both sign-off runs (a8f1402 started every check beside the top's
sign-off, and flat timing reads that run's extraction). The second invocation was stopped once its bump
step had ended, before its sign-off steps began, and a third was started at c1a7412; the stop also ended
the top's GDS stage, which the third ran again (1.5 minutes). T9, the top's recorded sign-off run in it::

    PASS  slack: setup/func/SS 0.008426 ns (at least 0), fill_req_ready to fill_req_window[15]$_DFFE_PP_/D
                 hold/func/FF 0.003333 ns (at least 0), u_control.event_way[14]$_DFF_P_/QN to u_ingress.g_maint[1].data[11]$_DFF_P_/SI
    PASS  electrical: slew/func/SS 0 pins over; worst u_bank_7/maint_op[1] 0.05707 ns (at most 0.06)
    PASS  clocks: port_skew/func/SS/core_clk 0.034066 ns (at most 0.04705), 0 of 1326 port registers over
    PASS  ir: drop/VDD 1.6146 % (at most 2.25), drop/VSS 1.4933 % (at most 2.25)
    PASS  power: total 253.6 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS atg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup and the port-register skew of the top alone are T8's; hold moved from +3.0 ps (into
``u_bank_7/core_rst_n``, which the earlier bank clock now helps) to +3.3 ps on a scan path inside the top.
Mutants: 29 of 30 and 17 of 20 in control (two more proved equivalent), the survivors of T8.

F7, flat timing on T9's and the bank's extractions::

    FLAT func slow: setup WNS 8.4 ps, TNS 0.0 ps; hold WNS 16.8 ps, TNS 0.0 ps; 96625 endpoints; pass
    FLAT func fast: setup WNS 155.5 ps, TNS 0.0 ps; hold WNS 3.3 ps, TNS 0.0 ps; 96625 endpoints; pass
    FLAT shift slow: setup WNS 1584.4 ps, TNS 0.0 ps; hold WNS 21.5 ps, TNS 0.0 ps; 96627 endpoints; pass
    FLAT shift fast: setup WNS 1957.9 ps, TNS 0.0 ps; hold WNS 7.5 ps, TNS 0.0 ps; 96627 endpoints; pass

At the banks' boundaries (F6 in brackets): setup into a bank at least +41.7 ps (+40.0), out of one +22.0 ps
(+24.3), hold into one +11.8 ps (+5.2) and out of one +30.6 ps (+39.4). The setup passes of the ECO had
repaired the paths into the banks that the earlier bank clock shortened, so the least setup into a bank
did not fall.

The checks step of that invocation failed. Under ``make -j3`` its sub-make ran the checks side by side, and
the targets script read the bench's log before ``bench-workload`` had written it::

    port register clock skew                    both      33 ps from the mean      <= 47 ps               pass
    translations_per_cycle                      bench     not run                  >= 3.96                FAIL     no FIGURE translations_per_cycle in build/tb/workload.log
    check_targets: FAIL (4 of 23 rows failed)

Commit ff7328a runs the checks one after another (``.NOTPARALLEL``), and ``make -j3 signoff
SIGNOFF_FLAGS=--record`` was started a fourth time at that commit, on the built stages.

The deciding run and the release bars (R14, T10, F8, R15, T11)
--------------------------------------------------------------

The fourth invocation, ``make -j3 signoff SIGNOFF_FLAGS=--record`` at ff7328a, skipped every stage, since
no stage's inputs had changed, and ran both sign-off runs, the checks and flat timing in 41 minutes. Its
last lines::

    signoff: atg_bank exit status 0
    signoff: atg_top exit status 0
    signoff: checks exit status 0
    signoff: flat exit status 0

R14 (``SIGNOFF PASS atg_bank: 28 passed``) and T10 (``SIGNOFF PASS atg_top: 29 passed``) gave the figures
of R11 and T9, and F8 the tables of F7, line for line. The checks: the scan flush of the bank's 4 and the
top's 40 chains (``SCAN SIMULATION PASS`` at each level), the four-state check (``XPROP 0 unknown control
outputs``), the bench's workload run and the targets script, ``check_targets: PASS (0 of 23 rows failed)``,
with the port registers of both levels 33 ps from their common mean. ``make doc-tables RUN=F8`` wrote the
integration notes' tables from F8.

``make release`` at ff7328a then ran the sign-off command with ``--release`` at both levels, each in a
folder of its own (``build/signoff/release_atg_bank`` and ``release_atg_top``), comparing its figures with
the record that R14 and T10 had written. R15, the bank::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS atg_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the bank's mutants count with the top's bench alone, through which the bank is
tested, and not with the bank's own bench (an extra bench): 93.3% of all (survivors 8 and 20) and 95% in
control (survivor 99), against 85% and 70%. R14, with the bank's own bench, caught 29 of 30 and 20 of 20
(survivor 8). T11, the top::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS atg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the figures of T10 (setup +8.4 ps, hold +3.3 ps, 253.6 mW) and the top's mutants as in T10: 29 of 30
and 17 of 20 in control, survivors 17 (proved equivalent by P22), 92, 95 and 107. The bank run took about 14
minutes and the top run about 39, beside ``make handoff`` and a CI run.

Bench on the final netlists (L9 to L12)
---------------------------------------

``make gates`` wrote the netlists of D10's top and the rebuilt bank from their final databases and ran the
four bench runs on them (cells at zero delay from the kit's typical Liberty, seed 1)::

    workload      translations_per_cycle           4.000
    workload      responses_per_cycle              4.000
    workload      hit_latency_min                  11
    workload      hit_latency_max                  11
    workload      response_latency_min             9
    workload      response_latency_max             9
    random_banks  random_translations_per_cycle    2.694

``workload``, ``random_banks``, ``core_reset`` and ``cfg_reset``: BENCH PASS. ``make gates-fault``, with the
buffer of the bank's ``req_out_lane[0]`` made an inverter, failed as it must::

    BENCH FAIL cycle 901: request 0 (lane 0, accepted 890, agent 39, txn 56, opcode 08, window 7f8e2b3 bank 0 set 182): no east transfer 11 cycles after acceptance
    gates fault: found, as it must be

Hand-off
--------

``make handoff`` on D10 with T10's and R14's extractions: 26 files with their checksums under
``build/handoff``, and every view loads::

    READBACK netlist atg_top SS func: atg_top.v with atg_top.SS.spef and atg_top.func.resolved.sdc, 672 inputs, worst setup 8.4 ps, worst hold 16.8 ps
    READBACK netlist atg_bank SS func: atg_bank.v with atg_bank.SS.spef and atg_bank.func.resolved.sdc, 175 inputs, worst setup 15.1 ps, worst hold 14.0 ps
    READBACK: every view loads

The top's netlist with its resolved constraints reads the setup slack of T10 and the bank's that of R14.
