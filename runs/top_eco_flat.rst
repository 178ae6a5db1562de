Top on the derated bank views: routing, ECO and flat budgets
============================================================

Runs G13, D8, T6, F5, D9, T7, T8 and F6: the top routed in detail on the bank views that carry derated input
checks and a 60 ps pin slew limit, with the spacing-only rule on the crossings and the banks' clock feed,
and what its ECO and the flat check were changed to. Timing is the flow's own unless a sign-off or flat run
is named.

Clock tree and global route (C10, G13)
--------------------------------------

The tree C10 was built in a build folder of its own on the committed flow and copied in; the stage's input
hash matched, so it was not built again. G13 is the global route of the committed flow (the 10% slew margin
on the last design repair included). Its congestion report shows no overflow on any layer. The stage's own
lines::

    global route before repair
    slow: setup WNS -37.4 ps, TNS -2183.2 ps; hold WNS 10.9 ps, TNS 0.0 ps
    global route, full again
    slow: setup WNS -43.7 ps, TNS -1336.8 ps; hold WNS 20.1 ps, TNS 0.0 ps
    [INFO RSZ-0034] Found 21 slew violations.
    global route after repair
    slow: setup WNS 0.2 ps, TNS 0.0 ps; hold WNS 20.1 ps, TNS 0.0 ps
    fast: setup WNS 179.0 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

Detailed route and the first ECO (D8, T6)
-----------------------------------------

The detailed route took 49.8 minutes at 14 threads and ended with 0 violations and 0 antenna violations
(D7, with twice the width on the same nets: 156 minutes and 15 ``Rect Only`` markers). The ECO swapped 476
cells on paths under its 10 ps margin: setup went from -34.3 ps (TNS -558.5 ps) after extraction to +10.4 ps,
and the final stage read +13.1 ps. The final stage also read a hold miss of -0.3 ps at the fast corner and
11 pins over the 320 ps slew limit, all on one net::

    u_bank_3/core_rst_n (atg_bank)        310.18  309.86   -0.32 (VIOLATED)
    _34570_/A2                            320.00  358.38  -38.38 (VIOLATED)

    Net _14491_   Wire capacitance: 35.43   Number of loads: 9
     _34187_/Y output (NAND2x2_ASAP7_75t_R)

The net's driver is the largest NAND2 of the kit, in RVT, with 9 loads; global route had laid the net
shorter, and its repair saw no pin over. The hold path runs from ``bank_reset_n[3]`` (an LVT scan flop)
through one RVT inverter into the bank's reset pin, whose hold check the new views lengthen to the bank's
derated need (92.2 ps at the fast corner).

T6, ``signoff run signoff/atg_top.toml -j 12 --record`` on D8, read the same two misses and nothing else
that the design fails:

    fail hold/func/FF: -0.000315 ns (at least 0), bank_reset_n[3]$_DFF_P_/QN to u_bank_3/core_rst_n
    fail slew/func/SS: 10 pins over; worst _34570_/A2 0.3584 ns (at most 0.32)

Setup passed at +8.4 ps, and the routing and DRC checks failed only on their pending rows, which no marker
fell under any more: the spacing-only rule routed clean. T6's verdict was SIGNOFF FAIL with 25 checks passed.

The ECO's slew and hold steps (D9)
----------------------------------

Both misses sit on cells whose flavour can change without new wires, so the ECO stage (``flow/eco.tcl``) now
does two more things after its setup passes:

- The driver of each net with a pin over 90% of the slew limit moves one flavour faster (RVT to LVT, LVT to
  SLVT), unless it is near a hold miss. The margin covers sign-off's extraction, which had read up to 22 ps
  more slew than the final stage (T5).
- Cells on a path within 2 ps of a hold miss move one flavour slower, the nearest to the endpoint first, and
  a swap is undone where a pin of the cell would then have less setup slack than the ECO's 10 ps margin. The
  launching register counts; the clock tree does not.

The first version of the hold step stopped at the path's start, which is the register's output pin, so it
tried only the inverter (already RVT) and changed nothing. The stage's lines on D9::

    eco: slew pass 1, 98 pins over 288.0 ps on 51 drivers, 49 swapped
    eco: slew pass 2, 28 pins over 288.0 ps on 22 drivers, 1 swapped
    eco: slew pass 3, 21 pins over 288.0 ps on 21 drivers, 0 swapped
    eco: hold pass 1, 1 swaps tried, 1 kept: bank_reset_n[3]$_DFF_P_ (SDFHx1_ASAP7_75t_L to
      SDFHx1_ASAP7_75t_R, for u_bank_3/core_rst_n); hold WNS 3.0 ps, setup WNS 10.4 ps
    eco: 526 cells swapped on the routed database

The 21 pins left over 288 ps are under the limit itself; their drivers are already SLVT or near a hold miss.
The final stage then read setup +13.1 ps, hold +3.0 ps and no pin over the slew limit.

Sign-off of D9 (T7, T8)
-----------------------

T7 ran the sign-off command on D9 with T6's pending rows still listed. Every check that failed did so only
because nothing failed under its pending row any more (slack, electrical, routing, DRC)::

    PASS  slack: setup/func/SS 0.008425 ns, fill_req_ready to fill_req_window[15]$_DFFE_PP_/D
                 hold/func/FF 0.002965 ns, bank_reset_n[7]$_DFF_P_/QN to u_bank_7/core_rst_n
    PASS  electrical: slew/func/SS 0 pins over; worst u_bank_7/maint_op[1] 0.05707 ns (at most 0.06)
    PASS  clocks: port_skew/func/SS/core_clk 0.034066 ns (at most 0.04705)
    PASS  ir: drop/VDD 1.6146 %, drop/VSS 1.4933 % (at most 2.25)

The rows were removed, and T8 ran the same command again, whole, with ``--record``: ``SIGNOFF PASS atg_top: 29 passed``,
with the same figures as T7 (setup +8.4 ps, hold +3.0 ps, power 253.6 mW). Its mutant draw caught 29 of 30
and 17 of 20 in control (two more proved equivalent); mutant 17, the reset value of bit 1 of
``u_ingress.g_lane[3].u_queue.phase``, survives and has no better test yet.

Flat timing and the top's port budgets (F5, F6)
-----------------------------------------------

F5, ``make check-flat`` on T6's and R10's extractions, was the first flat run on the new bank views. Every
bank boundary passed (setup into the banks at least +40.0 ps, out of them +24.3 ps, hold in +1.8 ps), so
the views' derated checks now hold in all eight placements. Func slow setup still missed, by -29.1 ps
(TNS -2,234 ps), on paths inside the top from its own input ports::

    Startpoint: fill_req_ready (input port clocked by core_clk)
                   519.7  519.7   clock network delay (propagated)
                   470.0  989.7 v input external delay
                   413.6 1354.6   clock network delay (propagated)     (capture)
                           -29.1   slack (VIOLATED)

The port budgets of the top's constraints count from the register nearest the mean clock arrival, which the
sign-off command's helper finds among the registers it sees. At the top's own sign-off those are the top's
registers (mean 450.6 ps at the slow corner, D9's final stage); read flat, the helper's mean takes in the
banks' registers too, and the reference register sat at 519.7 ps. Every budget of the top moved by about
70 ps, which is not the contract that the top was signed off against. ``make check-flat`` now writes the
top's constraints back with every budget resolved against the top's own routed layout
(``scripts/resolve_sdc.tcl``, the same writer that the hand-off uses) and times flat against those, after
checking that the sign-off extraction comes from the same layout.

F6, ``make check-flat`` on T7's and R10's extractions (the same layout as T8's) with the resolved
constraints::

    FLAT func slow: setup WNS 8.4 ps, TNS 0.0 ps; hold WNS 16.8 ps, TNS 0.0 ps; 96625 endpoints; pass
    FLAT func fast: setup WNS 155.5 ps, TNS 0.0 ps; hold WNS 3.3 ps, TNS 0.0 ps; 96625 endpoints; pass
    FLAT shift slow: setup WNS 1584.4 ps, TNS 0.0 ps; hold WNS 21.5 ps, TNS 0.0 ps; 96627 endpoints; pass
    FLAT shift fast: setup WNS 1957.9 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps; 96627 endpoints; pass

Flat setup equals the top's own (+8.4 ps on the same ``fill_req_ready`` path), and the least slack at a bank
boundary is +40.0 ps into ``u_bank_0`` and +24.3 ps out of ``u_bank_4`` (slow), and +5.2 ps of hold into
``u_bank_7`` (fast). The planted fault of ``make check-flat-fault`` (core_clk at 700 ps, on a copy of the project's
constraints) still fails as it must on T7's extraction (setup -824.0 ps), and ``make check-flat`` pointed at
an older sign-off folder stops with "extracted from another layout" before it times anything.

Port-register clock across both levels
--------------------------------------

The targets script reads the top's port registers at 465 to 488 ps (slow corner, D8) and the banks' at 515
to 539 ps: their clock pins see 306 to 313 ps and the bank adds 209 to 227 ps. The worst is 60 ps from the
common mean against the limit of 47 ps (D7: 41 ps). Each level alone passes (the top's sign-off port skew
and the bank's 14.5 ps), and the flat run has no miss at the banks' boundaries, but the banks' clock feed
now arrives about 55 ps later than the top's port registers. The cause was not diagnosed in this round: the
tree of C10 is the first built on the new views, and its feed was not compared stage by stage with D7's. A
fix needs a new tree and a new route.
