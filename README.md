# Gatineau-ATG

Gatineau-ATG is the address translation gateway between an on-die coherent fabric (west) and a scale-out
link layer (east), in ASAP7 at 1.0625 GHz (941 ps). It turns 80-bit local request headers into global ones
and rewrites the 40-bit response headers that come back, up to four of each per cycle, with a fixed latency
of 11 cycles for requests and 9 for responses. Eight identical translation banks (`atg_bank`, hardened once
and placed eight times) sit in two rows around a horizontal spine that holds the top level (`atg_top`): ingress
and remap at the west end, egress at the east end, crossbars along the spine, fill unit and AXI4-Lite control
in the middle. Each bank holds a 4-way, 256-set window table in two 256x128 SRAMs and a 128x64 reverse map.

![Placed top: eight banks, four R0 below the spine and four MX above it](doc/atg_top_placed.png)

The picture shows the placed top of run P9 (see `runs/runs.rst`).

**Status: not signed off.** Both levels are placed at 941 ps on their designed floorplans, and the bench
passes at both levels. The bank has its clock tree and global route; its detailed routing, the top's clock
tree and routing, GDS and the whole sign-off runs are not finished; what is open
is listed below.

## Targets and results

Placement figures come from the RTL of commit 88f3a19 with the flow of commit 0a9ef2c, bench figures from
commit 4da35ec or where stated, all on this repository's own flow.
Timing is the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps uncertainty, at placement with
placement parasitics and ideal clocks, so it is an estimate. The SRAM views are typical-only, with a 10%
derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | 941 ps | WNS +31.0 ps at placement; +4.5 ps at global route after repair | P8, R2 |
| Core clock, top | 941 ps | WNS -0.7 ps at placement (bank by its pre-tree abstract) | P9 |
| Hold, fast corner | no violation | bank +5.9 ps at global route; top not run | R2 |
| Translations per cycle, sustained | at least 3.96 | 4.000 | bench `workload` |
| Responses per cycle, sustained | at least 3.96 | 4.000 | bench `workload` |
| Request hit latency | at most 11, equal for every bank | 11 for every bank | bench `workload` |
| Response latency | at most 9, equal for every bank | 9 for every bank | bench `workload` |
| Translations per cycle, uniform random banks | reported | 2.694 | bench `random_banks` |
| Partition utilisation | 54% | 53.3% | P8 |
| Top outline | 1:1 to 1.3:1 | 386.7 x 373.3 um die, 1.036:1 | P9 |
| Channels between partitions | at most 12 um, plain | 12.0 um, no cells | P9 |
| SLVT share | at most 25% of cells | bank 20.8%, top 9.1% | P8, P9 |
| Cells | about 22,000 a bank, 18,000 at the top | 21,284 a bank, 32,089 at the top (placed) | P8, P9 |
| Static IR drop | at most 3% (0.75% bank, 2.25% top) | not run | - |
| Routing layers | bank M1-M6, top M1-M7, grid M8-M9 | set in the flow, routing not finished | - |
| Mutants, top draw | 85% overall, 70% in control | 96.7% and 80% | bench at commit 4da35ec |
| Mutants, bank draw | 85% overall, 70% in control | 86.7% and 95% | bench at commit 27a3d61 |
| Coverage | 90% of lines and branches | top 99.8% and 99.3% (4da35ec), bank 100% and 100% (27a3d61) | bench |

The top synthesises to 29,860 cells against the estimate of 18,000; see the record *Pending queue depth*.

## What is open

- Detailed routing of the bank (an earlier run at `PENDING_DEPTH` 16 ended with 4 end-of-line markers on M2),
  clock tree and routing of the top, GDS of both levels, and whole `signoff run` at both levels.
- The top's timing rests on a bank abstract taken before the bank's clock tree.
- Hold, IR drop, flat timing across both levels, and port-register skew across both levels are not run yet.

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS
signs the design off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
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
| `make bank-back-end`, `make top-back-end` | clock tree, routing, GDS (in progress) |
| `make signoff` | every level from the RTL to GDS, the sign-off command at each level, and the project's own checks |
| `make bench` | the bench in Verilator under `build/tb` |
| `make model` | the two Murphi models of the bank protocol (rumur) |
| `make checks` | scan flush of every chain, four-state outputs after reset, targets that sign-off does not measure |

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
