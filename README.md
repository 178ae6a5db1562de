# Gatineau-ATG

Gatineau-ATG is the address translation gateway between an on-die coherent fabric (west) and a scale-out
link layer (east), in ASAP7 at 1.0625 GHz (941 ps). It turns 80-bit local request headers into global ones
and rewrites the 40-bit response headers that come back, up to four of each per cycle, with a fixed latency
of 11 cycles for requests and 9 for responses. Eight identical translation banks (`atg_bank`, hardened once
and placed eight times) sit in two rows around a horizontal spine that holds the top level (`atg_top`): ingress
and remap at the west end, egress at the east end, crossbars along the spine, fill unit and AXI4-Lite control
in the middle. Each bank holds a 4-way, 256-set window table in two 256x128 SRAMs and a 128x64 reverse map.

![Top: eight banks, four R0 below the 76 um spine and four MX above it, routed, with the power grid](doc/atg_top_routed.png)

The picture shows the routed top of run D5 (see `runs/runs.rst`), drawn by `flow/image.tcl` from its
final-stage database.

**Status: the bank is signed off; the top is routed but not signed off.** `signoff run
signoff/atg_bank.toml` passes all its checks (runs R5 to R8, recorded in `runs/signoff.csv`). The top
routes with no violation (run D5). Its latest whole sign-off run (T3) passes 22 checks, DRC and routing among them, and fails on port-path timing and
port-register skew, slew at the channel buffers, eight shorts through the banks' tie-driven outputs and
static IR drop with the banks' own power counted. What fails is in `signoff/pending`, and what is open is
listed below.

**RTL freeze.** The RTL is frozen at commit 88f3a19, as the specification's section *RTL freeze* states.
From here on a change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit.
One change has been made since, for a report: the AXI readies in test mode (flat timing, run F1; the
specification's section *RTL freeze* lists it).

## Targets and results

Figures come from the RTL of commit 88f3a19 (bank) and d85bba6 (top) with the flow as committed here, on this repository's own flow
and the sign-off command; each row names its run (`runs/runs.rst`). Timing is setup at the slow corner (SS,
0.63 V, 100 C) and hold at the fast corner (FF), with 5% derates and 28 ps setup uncertainty. The SRAM
views are typical-only, with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | 941 ps | setup slack +13.9 ps, signed off | R5 |
| Hold, bank | no violation | +4.4 ps, signed off | R5 |
| Core clock, top | 941 ps | setup slack -59.4 ps on port paths into the fill unit (48 endpoints) | T3 |
| Hold, top | no violation | -24.8 ps at the slow corner, -6.0 ps at the fast one (`scan_in[35]` into `u_control.event_set[47]`) | T3 |
| Flat timing, both levels | no violation | func slow -56.2 ps, fast hold -5.9 ps; shift slow hold -20.7 ps; the top on its extraction | F2 |
| Translations per cycle, sustained | at least 3.96 | 4.000 | bench `workload` |
| Responses per cycle, sustained | at least 3.96 | 4.000 | bench `workload` |
| Request hit latency | at most 11, equal for every bank | 11 for every bank | bench `workload` |
| Response latency | at most 9, equal for every bank | 9 for every bank | bench `workload` |
| Translations per cycle, uniform random banks | reported | 2.694 | bench `random_banks` |
| Partition utilisation | 54% | 53.4% at placement | R4 |
| Top outline | 1:1 to 1.3:1 | 385.8 x 389.3 um die, 1.009:1 | P13 |
| Channels between partitions | at most 12 um, plain | 11.98 um, no cells | D5 |
| SLVT share | at most 25% of cells | bank 18.2%, top 7.8%, 16.4% over the gateway | R5, D5 |
| Cells | about 22,000 a bank, 18,000 at the top | 22,033 a bank at synthesis; 42,914 placed at the top after routing, as sign-off counts them | R5, T2 |
| Static IR drop | at most 3% (0.75% bank, 2.25% top) | bank 0.58% on each rail; top 2.74% (VDD) and 2.78% (VSS) with each bank at 29.3 mW, worst inside `u_bank_0` | R5, T3 |
| Skew at port registers | at most 47 ps | bank 13.2 ps; top 64.0 ps (50 of 1,330 port registers over); 72 ps across both levels | R5, T3 |
| Routing layers | bank M1-M6, top M1-M7, grid M8-M9 | both routed with no router violation on their layers | R5, D5 |
| Mutants, top draw | 85% overall, 70% in control | 100% and 80% (30 of 30, 16 of 20; the four survivors change no defined output) | *Bench bring-up* |
| Mutants, bank draw | 85% overall, 70% in control | 28 of 30 and 19 of 20 (survivors 8, 20 and 99) | *Bench bring-up* |
| Coverage | 90% of lines and branches | passed at both levels (top 99.8% of lines, 99.3% of branches) | R5, T2 |

## What is open

- Port registers of the top miss the 47 ps skew limit (64.0 ps, 50 of 1,330, runs T2 and T3), and with them the
  port budgets: setup -59.4 ps from `fill_req_ready` into `u_fill_unit.u_request_fifo`, whose registers are
  clocked 75 ps before the mean, and hold -24.8 ps from `scan_in[35]` into a register clocked 111 ps after
  it. The tree stage balances the mean arrival of each register group, not the port registers among
  themselves; the fix belongs in that stage and reruns the top from the tree on.
- 62 pins of the top break the 320 ps slew limit (worst 428 ps at `channel_mouth9115326`), at the ends of
  wires across the spine into the channel buffers (run T2).
- LVS finds eight shorts, one in each bank, between `bank_req_out_data` bits 59, 60 and 61: the bank drives
  those constant outputs from one tie net. Synthesis maps constants with `hilomap -singleton`, so one TIELO
  cell (`_37878_`) drives all three ports. The cure is a tie cell for each output port, which changes both
  levels' netlists and needs the bank and the top built and signed off again.
- Static IR drop at the top is 2.74% against 2.25% once every bank counts with the 29.3 mW of its own run
  (T3; T2's 0.88% left the banks' power out). The eight worst points are the banks, each read at one node at
  its centre; the top's own cells see at most 1.44%. How the command spreads a bank's current over its M6
  supply pins has not been read, and the feed points have not been revisited.
- The ECO stage had dropped the router's patch wires by writing its database after extraction (T2: 24,266
  Min_Area markers on M2 and most of the deck's markers). It now makes its swaps on the routed database,
  and T3's routing and GDS checks pass.
- The ECO's threshold swaps found no cell left to swap on the worst port paths, which are SLVT already.
- Eight tie-driven bank nets have no parasitics in the bank's extraction, so every flat-timing line fails on
  them (run F2).
- The bank's mutant draw left survivors 8, 20, 23, 29 and 99 (R5 to R7). The bench now kills 23 and 29.
  8, 20 and 99 change no output of the top, as the record *Bench bring-up* explains. 20 changes an idle
  bank output that the plan's section *Resets* holds at zero, which only a bank-level bench would see, and
  the bank's `ecc_double`, `ecc_set` and `ecc_way` also hold their last event while `ecc_valid` is low.
- The top has 32,895 cells after placement (P14) against the estimate of 18,000; see the record *Pending queue
  depth*.
- In each lane queue the one-hot read pointer seems to serve only the assertion that the head met its
  slot, since the due-slot match alone picks the head (found while a surviving mutant was examined, not
  confirmed). If so it is logic that serves no function.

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
