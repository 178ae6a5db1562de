Repair: the done event at a cfg reset's release, the top laid out again
=======================================================================

Runs R34, C19, G21, D16, R35, T22, R36, T23, R37, T24, F16 and L21 to L24, and the function checks at
1c894e6. The bank's RTL is unchanged, so every stage of the bank was kept from the repair layout (R30) by
the content of its inputs, and the top was laid out again from its synthesis.

The fault and the repair
------------------------

Probe P40 (record *Release 1.2*) found that STATUS lost the done event of an invalidate walk that ended as
the cfg side left a cfg reset: in ``test_mode`` 0 a walk ending 0 or 2 core cycles after ``cfg_rst_n``
rose left STATUS at busy 0, done 0, at every reset length (design review, row 36). In ``atg_control`` the
cfg reset stops the cfg phase toggle, so while the synchronised cfg reset is low, and in the first core
cycle after it, every core cycle reads as the second half of a cfg cycle; ``done_hold`` then cleared one
core cycle after the walk's end, while STATUS was still held in reset or before the first cfg edge out of
it.

Commit 1c894e6 adds ``cfg_live``, the core copy of the synchronised cfg reset, and clears ``done_hold`` and
``reset_hold`` only where ``second_half`` and ``cfg_live`` are both high: a core cycle that ends at a cfg
edge and whose cfg cycle began out of reset, which is an edge that the cfg side takes. The toggle keeps its
reset, so every register of the crossing starts known. A trial on a scratch copy had left the toggle
without reset instead; the project's four-state check (``scripts/xprop.sh``) passes on both forms (731
cycles, no unknown control output), so it does not tell them apart. The change adds one register to the
top.

Run ``cfg_reset`` gained the part ``status_at_cfg_release``. A reference walk, with the fill port idle,
gives the walk's end at the ports, the cycle in which ``fill_rsp_ready`` rises again (4,363 core cycles
after BVALID). Fourteen more walks each get a cfg reset of 4 cfg cycles, the shortest that the
specification allows, whose pin rises from 10 core cycles before that end to 3 after it, one core cycle
apart, so that the release meets the end on both phases of ``cfg_clk``. STATUS is read 40 and 440 core
cycles after each walk's end. A walk that was running when the pin rose must read 00000005; one that ended
while the pin was low must read busy 0 and error 0, with done printed, since the specification does not
say whether such a walk sets done. On the RTL of 0f94958 the part fails at the first offset that the fault
reaches::

    BENCH FAIL cycle 87239: cfg_rst_n rose 5 core cycles before the walk's end (4363 after BVALID): STATUS reads 00000001 and then 00000001, expected 00000005

With the change every offset reads 00000005, also the four at which the walk ended while the pin was low,
and all 12 runs of the bench pass (``cfg_reset`` 13.3 s). A probe copy of the bench (P40's) passed all ten
of its cases on the changed RTL: cfg resets of 1, 2, 3, 4 and 10 cfg cycles in both values of
``test_mode``, with no failure.

The layout
----------

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a copy of the repair layout's build, with the RTL of 1c894e6:

- Every bank stage was skipped by the content of its inputs. R34 gave ``SIGNOFF PASS atg_bank`` on the
  kept layout, with R31's figures.
- The top was synthesised again (29,414 cells by sign-off's count, 20 more than T19's) and placed, and its tree C19 read
  setup -36.7 ps after its repair (C18: -24.8 ps), with hold +15.9 ps slow and +9.6 ps fast. Global route
  G21 read -22.8 ps after its repair (G20: -22.5 ps). D16 routed with no violation in 28.3 minutes.
- The threshold ECO took setup from -27.4 ps (TNS -196.6 ps) to -27.4 ps on one endpoint and fast hold
  from -3.0 to +0.7 ps, with 293 swaps. The endpoint left was ``u_control.event_double[3]``: the buffer
  beside ``u_bank_3``'s ``ecc_double`` pin, at the bank's north edge, drove 183 um of wire to the control
  block's register alone, 85.5 ps of wire with a slew of 259 ps at the register, which took 77.8 ps of
  setup time. D15 had a repeater (``wire24329``) on that wire, which D16's repairs did not place. Swaps
  keep every wire and could do no more. The invocation was stopped in the top's GDS stage.
- Commit d6985ea adds the top's stage ``eco_wire`` after the swaps (plan, *Repair of the cfg reset's done
  event*). A second invocation at d6985ea kept every stage up to the ECO, and ``eco_wire`` listed that one wire, put a
  BUFx12f at its middle and routed the two nets again with no violation (24.5 minutes at 14 threads).
  The same stage run by hand before, on the same database, read setup +5.8 ps and hold +0.3 ps in its
  own extraction, ``event_double[3]`` at +7.0 ps. R35 gave ``SIGNOFF PASS atg_bank`` again.
- T22, the top's sign-off of that layout, passed setup and failed ``slack`` on hold at the fast corner
  in both modes::

      fail hold/func/FF: -0.000917 ns (at least 0), west_req_data[312] to remap_read_agent[22]$_DFF_P_/D; 2 of 14480 endpoints miss, by 0.000938 ns in all

  The path runs from the port through two BUFx2 that the threshold ECO's hold swaps had already taken to
  RVT, the slowest flavour, and the flow's extraction read it at +0.3 ps. T22 was stopped after that
  check. Commit 0ff43fa lets ``eco_wire`` also put a BUFx2 in RVT beside each endpoint under 2.5 ps of
  hold slack at the fast corner whose setup slack is at least 30 ps (sign-off had read 1.2 ps less than
  the flow).
- A third invocation at 0ff43fa kept every stage up to the ECO. ``eco_wire`` listed the wire and 9 hold
  endpoints (``remap_read_agent[19]`` and ``[22]`` and seven ingress input registers, 0.7 to 2.5 ps),
  and routed the changed nets with no violation (24.0 minutes). R36 gave ``SIGNOFF PASS atg_bank``. T23
  failed ``slack`` on hold at the fast corner on another endpoint::

      fail hold/func/FF: -1.9e-05 ns (at least 0), west_req_data[117] to u_ingress.g_input[1].data[22]$_DFF_P_/D; 1 of 14480 endpoints miss, by 1.9e-05 ns in all

  The stage's list had read that endpoint at +2.7 ps before its routing: the detailed router reroutes
  neighbouring wires round the new cells. The path still had two cells in LVT (the register and an input
  buffer). T23 was stopped after that check. Commit 20c0b88 adds the stage ``eco_after``, which runs the
  threshold ECO's two scripts unchanged on the repeater ECO's database, in a folder of its own beside the
  top's, so that its swaps see the routing as it now is.
- A fourth invocation at 20c0b88 was stopped in its top's final stage: its second threshold pass, at the
  ECO's 2 ps hold margin, read that endpoint at +2.26 ps and left it, so its sign-off would have failed as
  T23 did. Commit 6570d6f lets ``ECO_HOLD_MARGIN`` set the threshold ECO's hold margin, which stays 2 ps
  for the bank and the top's first pass (the bank's ECO, run again in a scratch folder, wrote a
  byte-identical database), and ``eco_after`` sets 4 ps.
- A fifth invocation at 6570d6f ran the bank's ECO again, which wrote the same database, so every later
  bank stage was kept; the top's first ECO likewise, so ``eco_wire`` was kept. ``eco_after`` made 54 hold
  swaps (setup +5.8 ps and hold +2.3 ps in the flow's extraction, 4.7 minutes). R37 gave ``SIGNOFF PASS
  atg_bank``.

T24 gave ``SIGNOFF PASS atg_top`` (29 checks; 4,159 s for the whole invocation)::

    SIGNOFF PASS atg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS atg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

T24 reads setup +5.8 ps (``u_bank_3/cq_credit`` into ``u_ingress.cq_credit_q[3]``, slow), hold +0.4 ps
(``west_req_data[120]`` into ``u_ingress.g_input[1].data[25]``, fast), 256.1 mW, IR drop 1.64% on VDD and
1.50% on VSS, 29,414 cells at synthesis, the top's port registers 35.9 ps from their mean at the slow
corner; R37's figures are R31's. The project's checks passed: the scan flush of all 4 and 40 chains, the
four-state check (731 cycles, no unknown control output) and all 23 targets, with the port registers of
both levels 37 ps from their common mean at the slow corner and 16 ps at the fast one (D15: 47 and 15),
SLVT 9.4% at the top and 16.2% over the gateway.

Flat timing (F16) fails::

    FLAT func slow: setup WNS 10.8 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps; 97986 endpoints; pass
    FLAT func fast: setup WNS 169.5 ps, TNS 0.0 ps; hold WNS -2.8 ps, TNS -13.8 ps; 97986 endpoints; FAIL (hold slack -2.8 ps)
    FLAT shift slow: setup WNS 1514.4 ps, TNS 0.0 ps; hold WNS 8.5 ps, TNS 0.0 ps; 97987 endpoints; pass
    FLAT shift fast: setup WNS 1898.5 ps, TNS 0.0 ps; hold WNS 5.0 ps, TNS 0.0 ps; 97987 endpoints; pass
    BUDGETS func: FAIL (2 below the published budgets: ecc_double hold at u_bank_1 slow: -10.6 ps; ecc_double hold at u_bank_6 slow: -12.7 ps)

The hold misses are the ingress input registers fed from ``west_req_data`` that the ECO passes worked on:
flat timing reads ``u_ingress.g_input[1].data[25]`` at -2.8 ps where T24 read +0.4 ps and the flow's own
extraction +2.3 ps, and the report's worst ten run from -2.8 to -0.4 ps. The two budget misses are
``ecc_double``'s output hold at the slow corner: on D16 the registers that capture it in the control block,
``u_control.event_double[1]`` and ``[6]``, were placed about 6 um from those banks' edges, and the top's
own sign-off cannot see hold out of the banks at the slow corner (design review, row 20). No further layout
pass was run: one more pass of ``eco_wire``, ``eco_after`` and the top's sign-off takes about 85 minutes,
which did not fit in the time of this change. The flow has no step that reads flat timing.

``make doc-tables RUN=F16`` wrote the integration notes' budget, margin and placement tables, and
``make top-image-routed`` the README's picture of D16.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` at 1c894e6 (the top's in 867 s at 5 threads,
the bank's in 350 s): every check passes. The draws are those of 5271fbd: the top 96.7% and 85% (survivors
17, and 93, 99 and 107 in control), the bank 90% and 90% with the top's bench alone and 93.3% and 95%
with its own bench too (survivors 8, 22 and 93). Coverage at the top 99.9% of lines and 99.3% of branches.

Gate-level runs
---------------

``make gates`` on the final netlists of D16 and the bank (620 s): L21 ``workload``, L22 ``random_banks``,
L23 ``core_reset`` and L24 ``cfg_reset`` pass, hit latency 11 and response latency 9 in every bank, 4.000
translations and responses per cycle, 2.694 with random banks. L24 includes the new part, with every
offset reading 00000005 as on the RTL.

``make handoff`` and ``make release`` were not run on this layout.

What failed or went unchecked
-----------------------------

- The walk always ends on the same phase of ``cfg_clk`` in the new part, since the walk's length from
  BVALID is fixed; the release is placed on both phases. The part runs in ``test_mode`` 0 only (P40 ran
  both values on the same RTL).
- Flat timing fails on this layout (above), so the layout is not signed off in full; ``make release`` and
  ``make handoff`` were not run on it, and the skew between the clock pins that D16 tolerates was not
  derived.
- The first invocation's top stages were judged at the ECO's report and the stage's path report and
  stopped there; its top sign-off did not run. T22 and T23 were stopped after their ``slack`` check.
- The repair is judged by simulation only (the bench, P40's probe copy, the gate-level runs); no formal
  check of the crossing was run.
