# Gatineau-ATG

Gatineau-ATG is the address translation gateway between an on-die coherent fabric (west) and a scale-out
link layer (east), in ASAP7 at 1.0625 GHz (941 ps). It turns 80-bit local request headers into global ones
and rewrites the 40-bit response headers that come back, up to four of each per cycle, with a fixed latency
of 11 cycles for requests and 9 for responses. Eight identical translation banks (`atg_bank`, hardened once
and placed eight times) sit in two rows around a horizontal spine that holds the top level (`atg_top`): ingress
and remap at the west end, egress at the east end, crossbars along the spine, fill unit and AXI4-Lite control
in the middle. Each bank holds a 4-way, 256-set window table in two 256x128 SRAMs and a 128x64 reverse map.

![Top: eight banks, four R0 below the 76 um spine and four MX above it, with the power grid](doc/atg_top_g3.png)

The picture shows the top of run G3 (see `runs/runs.rst`): placed, with its clock tree, global route and
fill, not routed in detail. It was drawn by `flow/image.tcl` from that run's final-stage database.

**Status: the bank is signed off; the top is not.** `signoff run signoff/atg_bank.toml` passes all 27
checks (run R5, recorded in `runs/signoff.csv`). The top has its clock tree and a global route with no
overflow (run G3), but its detailed route had not converged when this pass ended (22,947 violations after
the first of its iterations, run D1). The top's whole sign-off run therefore judged the globally routed
layout (run T1); what it failed is in `signoff/pending`, and what is open is listed below.

**RTL freeze.** The RTL is frozen at commit 88f3a19, as the specification's section *RTL freeze* states.
From here on a change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit.
One change has been made since, for a report: the AXI readies in test mode (flat timing, run F1; the
specification's section *RTL freeze* lists it).

## Targets and results

Figures come from the RTL of commit 88f3a19 with the flow as committed here, on this repository's own flow
and the sign-off command; each row names its run (`runs/runs.rst`). Timing is setup at the slow corner (SS,
0.63 V, 100 C) and hold at the fast corner (FF), with 5% derates and 28 ps setup uncertainty. The SRAM
views are typical-only, with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | 941 ps | setup slack +13.9 ps, signed off | R5 |
| Hold, bank | no violation | +4.4 ps, signed off | R5 |
| Core clock, top | 941 ps | +4.0 ps at global route after repair; not judged by sign-off (no detailed route) | G3 |
| Hold, top | no violation | +6.3 ps at global route after repair | G3 |
| Flat timing, both levels | no violation | func slow -123.8 ps (bank 4 and 7 inputs), fast hold +4.7 ps; shift slow -467.0 ps (AXI ready outputs); the top on global-route parasitics | F1 |
| Translations per cycle, sustained | at least 3.96 | 4.000 | bench `workload` |
| Responses per cycle, sustained | at least 3.96 | 4.000 | bench `workload` |
| Request hit latency | at most 11, equal for every bank | 11 for every bank | bench `workload` |
| Response latency | at most 9, equal for every bank | 9 for every bank | bench `workload` |
| Translations per cycle, uniform random banks | reported | 2.694 | bench `random_banks` |
| Partition utilisation | 54% | 53.4% at placement | R4 |
| Top outline | 1:1 to 1.3:1 | 385.8 x 389.3 um die, 1.009:1 | P12 |
| Channels between partitions | at most 12 um, plain | 12.02 um, no cells (a miss of 0.02 um) | P12 |
| SLVT share | at most 25% of cells | bank 18.2%, top 8.5%, gateway 16.6% | R5, G3 |
| Cells | about 22,000 a bank, 18,000 at the top | 22,033 a bank and 29,370 at the top at synthesis | R5, P12 |
| Static IR drop | at most 3% (0.75% bank, 2.25% top) | bank 0.58% on each rail; top not judged (no extraction) | R5, T1 |
| Skew at port registers | at most 47 ps | bank 13.2 ps; top not judged (no extraction) | R5, T1 |
| Routing layers | bank M1-M6, top M1-M7, grid M8-M9 | bank routed clean on M1-M6; top globally routed on M2-M7 | R5, G3 |
| Mutants, top draw | 85% overall, 70% in control | 96.7% and 80% (29 of 30, 16 of 20) | T1 |
| Mutants, bank draw | 85% overall, 70% in control | passed in R5 (survivors 8, 20, 23, 29 and 99) | R5 |
| Coverage | 90% of lines and branches | passed at both levels | R5, T1 |

## What is open

- The top's detailed route (run D1): 22,947 violations after its first iteration (66 minutes at 12
  threads), mostly end-of-line keep-out and spacing on M2 and M3; it had not converged when the pass ended.
  Without it the top has no extraction, so its timing, clocks, electrical rules, IR drop, power, routing,
  LVS and DRC have not been judged by the sign-off command (`signoff/pending`).
- The top's whole run T1 (SIGNOFF FAIL, 12 checks passed, among them gatesim, mutants, coverage and levels)
  judged an earlier netlist and GDS for three faults that are fixed since and not yet judged again: port
  names that the Verilog took from inner nets (structure, equiv, rtl), mirrored banks misplaced in the GDS
  (lvs, drc), and a shift-mode reset entry (crossings).
- Flat timing (run F1) misses setup by 123.8 ps on spine crossings into banks 4 and 7, on the top's
  global-route parasitics, and by 467.0 ps in shift on the AXI ready outputs; eight bank nets driven by tie
  cells carry no parasitics in the bank's extraction.
- The top's clock tree spreads its own registers over 272 to 632 ps (360 ps of skew) at global route.
- The targets script's port-register skew across both levels (649 ps) rests on a bank clock-pin arrival of
  842.7 ps that is the same for all eight banks and far from the clock-tree stage's own matching; the figure
  is not trusted until that is explained.
- The channels between bank columns are 12.02 um wide against at most 12 um.
- The top synthesises to 29,370 cells against the estimate of 18,000; see the record *Pending queue depth*.

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS
signs the design off), OpenROAD with OpenSTA (and the `sta` binary for flat timing), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and rumur
for the protocol models (`make model`, outside CI).

## Test command

    make test

This is what CI runs (`.ci/run`): the reference model's tests, the bench, coverage and mutants at both levels
through `signoff run --only lock,design,bench,coverage,mutants`, the bank's flow through global placement with its constraint,
macro, supply and floorplan checks, the top's synthesis, and `signoff run --early` at both levels. It prints
`N passed, M failed`.

## Building

| Command | Result |
|---|---|
| `make place` | both levels synthesised, scanned, floorplanned and placed; bank views; top picture |
| `make bank-back-end`, `make top-back-end` | clock tree, routing, fill, extraction, GDS and (bank) the routed views |
| `make handoff` | the top's GDS, LEF, Liberty at each corner, both levels' netlists and SPEF, and the constraints, under `build/handoff` |
| `make signoff` | every level from the RTL to GDS, the sign-off command at each level, and the project's own checks |
| `make bench` | the bench in Verilator under `build/tb` |
| `make model` | the two Murphi models of the bank protocol (rumur) |
| `make checks` | scan flush of every chain, four-state outputs after reset, targets that sign-off does not measure, flat timing across both levels |

Each flow stage saves its database under `build/flow_bank` or `build/flow_top` and runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench, port models, macro and cell models for simulation |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | generated bench inputs (from `model/gen_cases.py`) and small fault inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD and Yosys stage scripts and their make rules |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
