# Gatineau-ATG

Gatineau-ATG is the address translation gateway between an on-die coherent fabric (west) and a scale-out
link layer (east), in ASAP7 at 1.0625 GHz (941 ps). It turns 80-bit local request headers into global ones
and rewrites the 40-bit response headers that come back, up to four of each per cycle, with a fixed latency
of 11 cycles for requests and 9 for responses. Eight identical translation banks (`atg_bank`, hardened once
and placed eight times) sit in two rows around a horizontal spine that holds the top level (`atg_top`): ingress
and remap at the west end, egress at the east end, crossbars along the spine, fill unit and AXI4-Lite control
in the middle. Each bank holds a 4-way, 256-set window table in two 256x128 SRAMs and a 128x64 reverse map.

![Top: eight banks, four R0 below the 76 um spine and four MX above it, routed, with the power grid](doc/atg_top_routed.png)

The picture shows the routed top of run D10, release 1.0 (see `runs/runs.rst`), drawn by `flow/image.tcl`
from its final-stage database; it is byte for byte the picture of D9, since D10's ECO changed only
threshold flavours.

**Status: release 1.0, commit ff7328a, is the signed-off design. Release 1.1 is not declared.** Release 1.0
was built from an empty build folder by `make -j3 signoff SIGNOFF_FLAGS=--record` and gave
`SIGNOFF PASS atg_bank` (R14) and `SIGNOFF PASS atg_top` (T10) on the layout D10, with flat timing (F8),
the scan flush, the four-state check and the targets passing, and `make release` passed (R15, T11). Its
commit builds as before. The targets script now reads the port registers of both levels at both corners,
and D10 reads 48 ps at the fast corner against 47 ps (33 ps at the slow one).

Release 1.1 (bank budgets from the eight placements, carried in the bank's views, and the banks' clock
matched by their port registers' latency) is not declared. Its fourth release run, one invocation of
`make -j3 signoff SIGNOFF_FLAGS=--record` on an empty build folder at commit 0669463, gave
`SIGNOFF PASS atg_bank` (R28: setup +15.4 ps, hold +5.7 ps) and `SIGNOFF FAIL atg_top` (T16 on the layout
D14: setup +6.0 ps, hold +2.8 ps, 254.3 mW, but ten pins of one net over the slew limit and one gated clock
leaf at 63.1 ps of clock slew at the typical corner). Flat timing (F14) passes both modes at both corners
and keeps every setup budget, which the third run's F11 had missed eight times; it misses three output hold
budgets at `u_bank_5` by up to 5.1 ps. The targets fail on the port registers of both levels, 79 ps from
their common mean at the slow corner, because 52 of the top's port registers came out late behind one branch
of its tree. The four misses stand in `signoff/pending`, and the README keeps release 1.0 as the signed-off
design. The record *Release 1.1* gives the four runs, their causes and the fixes between them. The tables in
the integration notes are from F14.

**RTL freeze.** The RTL is frozen at commit 88f3a19, as the specification's section *RTL freeze* states.
From here on a change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit. Two changes have been made since: the AXI readies in test mode (flat timing, run F1), and the lane
queue's read pointer, which served only an assertion (commit c056547, with a proof); the specification's
section *RTL freeze* lists both.

## Targets and results

Figures come from release 1.0 at commit ff7328a: the bank's layout rebuilt from an empty build (its
sign-off runs R14 and R15), the top's runs C11, G14, D10, T10, T11 and F8, and the bench on D10's netlists
(L9 to L12), on this repository's own flow and the sign-off command; each row names its run
(`runs/runs.rst`). Timing is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF), with 5% derates and 28 ps setup uncertainty. The SRAM views are typical-only, with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | 941 ps | setup slack +15.1 ps, signed off | R14, R15 |
| Hold, bank | no violation | +5.0 ps, signed off | R14, R15 |
| Core clock, top | 941 ps | setup slack +8.4 ps, signed off (`fill_req_ready` into `fill_req_window[15]`) | T10, T11 |
| Hold, top | no violation | +3.3 ps, signed off (`u_control.event_way[14]` into a scan input of `u_ingress.g_maint[1].data[11]`) | T10, T11 |
| Flat timing, both levels | no violation | func slow setup +8.4 ps, fast hold +3.3 ps; shift passes; least setup into a bank +41.7 ps, out of one +22.0 ps; every bank instance on its own extraction | F8 |
| Translations per cycle, sustained | at least 3.96 | 4.000 on RTL and on D10's netlists | bench `workload`, L9, T10 |
| Responses per cycle, sustained | at least 3.96 | 4.000 on RTL and netlists | bench `workload`, L9, T10 |
| Request hit latency | at most 11, equal for every bank | 11 for every bank, RTL and netlists | bench `workload`, L9, R14 |
| Response latency | at most 9, equal for every bank | 9 for every bank, RTL and netlists | bench `workload`, L9, R14 |
| Translations per cycle, uniform random banks | reported | 2.694 on RTL and netlists | bench `random_banks`, L10 |
| Partition utilisation | 54% | 53.5% at placement (targets script) | F8's checks |
| Top outline | 1:1 to 1.3:1 | 386.688 x 388.240 um die (150,128 um2), 1.004:1 | T10 |
| Channels between partitions | at most 12 um, plain | 12.00 um, no cells | D10 |
| SLVT share | at most 25% of cells | bank 18.2%, top 8.7%, 16.6% over the gateway | D10 |
| Cells | planned 22,137 a bank and 29,292 at the top (the plan's *Sizing*; first estimates 22,000 and 18,000) | 22,137 a bank and 29,292 at the top at synthesis | S4, S5 |
| Static IR drop | at most 3% (0.75% bank, 2.25% top) | bank 0.60%; top 1.61% (VDD, 11.3 mV) and 1.49% (VSS, 10.5 mV) with each bank at 29.3 mW | R14, T10 |
| Skew at port registers | at most 47 ps | bank 14.5 ps; top 34.1 ps (slow, worst corner); across both levels 33 ps from their common mean at the slow corner and 48 ps at the fast one, which misses (targets script, which read only the slow corner at release 1.0) | R14, T10, D10 |
| Routing layers | bank M1-M6, top M1-M7, grid M8-M9 | on their layers; both clean | R14, T10 |
| Mutants, top draw | 85% overall, 70% in control | 96.7% and 85% (29 of 30, 17 of 20 with 2 more proved equivalent); survivors 17 (reset value of a lane queue phase bit, proved equivalent by P22), 92, 95 and 107 | T10, *Bench bring-up* |
| Mutants, bank draw | 85% overall, 70% in control | 29 of 30 and 20 of 20 with the bank's own bench added (survivor 8, equivalent); 93.3% and 95% with the top's bench alone, which is what binds at a release (survivors 8, 20 and 99) | R14, R15, *Bench bring-up* |
| Coverage | 90% of lines and branches | passed at both levels (bank 100% and 100%, top 99.8% of lines and 99.3% of branches) | R14, T10 |

## What is open

- Release 1.0's layout D10 reads the port registers of both levels 48 ps from their common mean at the
  fast corner, against 47 ps. The targets script read only the slow corner then (33 ps); it now reads both.
- The banks' clock is matched on the tree's placement estimate, and nothing after the tree corrects it.
  On release 1.1's fourth run the tree left the port registers -8.4 ps apart at the slow corner and
  12.1 ps at the fast one (C16), and the routed layout read 79 ps and 38 ps from their common mean (D14),
  with 52 of the top's port registers late behind the branch `clkbuf_3_3_1`, `clkbuf_5_14_0`; the cause
  was not traced further. The third run's layout D13 read 24 ps and 12 ps.
- T16 fails `electrical` on one OR4x1 net (already SLVT, so the ECO's flavour swaps cannot mend it) and
  `clocks` on one leaf of a lane queue's gated clock, which the tree's far-sink step does not cover.
  F14 misses three output hold budgets at `u_bank_5` by up to 5.1 ps, behind the same late port
  registers. Each stands in `signoff/pending` with its cause.
- The slow view's raised clock-to-output arcs hide hold at the slow corner out of the banks from the top's
  own sign-off; flat timing and the output hold budgets cover it (design review, row 20).
- The bank's constraints state budgets published from F13, the flat check again on F11's databases with
  every delay taking the credit for the clock path common to the top and all banks. F14 keeps every setup
  budget on them.
- The bank is closed at 6 fF on its outputs. On T14's routed top (probe P34) no bank output drives more:
  at most 5.25 fF behind the pin buffers and 5.07 fF on the 250 outputs without one.
- `make release`, `make handoff` and `make gates` ran on the third run's build (record *Release 1.1*) and
  not on the fourth's; they count for no release, since release 1.1 is not declared.
- The hand-off's three SPEF corners are one extraction (the command extracts once). Its resolved SDCs name
  one register's clock pin as each budget's reference, so they serve with the netlists, not with the
  abstract.
- Bank mutants 20 and 99 are caught only by the bank's own bench, which the release bars do not count.
  Both change a bank output only while its valid bit is low (20 `req_out_lane` in the first reset cycle,
  99 `ecc_way` between ECC events), and the top reads those fields only together with their valid bit,
  so no top-level port shows either. The unmutated `miss_tag`, `miss_set`, `ecc_double`, `ecc_set`
  and `ecc_way` hold the last miss request or event while their valid bit is low, which the plan's
  *Resets* and the interface specification (*Bank partition ports*) name as the exception to an idle
  output reading zero.
- Top mutants 92, 95 and 107 survive and change no output that the specification or AXI4-Lite defines
  (*Bench bring-up*); mutant 17 is proved equivalent at the lane queue's outputs (P22) and stays a
  survivor in the command's count.

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS
signs the design off), OpenROAD with OpenSTA (and the `sta` binary for flat timing), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, rumur
for the protocol models (`make model`, outside CI), and SymbiYosys with its `abc pdr` and `smtbmc` engines for
the lane queue proofs (`make check-lane-queue`, outside CI).

## Test command

    make test

This is what CI runs (`.ci/run`): the reference model's tests, the bench, coverage and mutants at both levels
through `signoff run --only lock,design,bench,coverage,mutants`, the bank's flow through global placement with its constraint,
macro, supply and floorplan checks, the top's synthesis, and `signoff run --early` at both levels. The steps run
in three lanes side by side within 15 cores, and the run prints each step's verdict and time and
`N passed, M failed`. From a clean clone of commit 1921390 with an empty HOME it took 621 s (10 min 21 s), 7 passed, beside no other job. The top's mutants set that time.

## Building

| Command | Result |
|---|---|
| `make place` | both levels synthesised, scanned, floorplanned and placed; bank views; top picture |
| `make bank-back-end`, `make top-back-end` | clock tree, routing, fill, extraction, GDS and (bank) the routed views |
| `make handoff` | the top's GDS, LEF and Liberty at each corner, the bank's abstract (LEF, Liberty at each corner), both levels' netlists, the sign-off extraction of both levels at each corner and both levels' SDC for each mode as written and resolved against the layout, with checksums and a read-back of every view (each netlist with its extraction and resolved SDC), under `build/handoff` |
| `make signoff` | every level from the RTL to GDS, the sign-off command at each level, and the project's own checks; run it as `make -j3 signoff SIGNOFF_FLAGS=--record` to run the bank's sign-off beside the top's back end and record the figures |
| `make release` | after a recorded `make signoff`: the sign-off command with `--release` at both levels, which compares the figures with the record, in `build/signoff/release_*` |
| `make bench` | the top's bench and the bank's own bench in Verilator under `build/tb` |
| `make gates` | the bench on the final netlists of both levels, with latency and throughput for each bank |
| `make check-lane-queue` | the lane queue proofs (and `check-lane-queue-fault`, four planted faults that must fail) |
| `make model` | the two Murphi models of the bank protocol (rumur) |
| `make doc-tables RUN=...` | the integration notes' tables of bank budgets, margins and the eight placements, from the last flat run |
| `make checks` | scan flush of every chain, four-state outputs after reset, targets that sign-off does not measure, flat timing across both levels |

Each flow stage saves its database under `build/flow_bank` or `build/flow_top` and runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench, the bank's own bench, port models, macro and cell models for simulation |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | generated bench inputs (from `model/gen_cases.py`) and small fault inputs |
| `tests/formal/` | lane queue proofs (SymbiYosys) |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD and Yosys stage scripts and their make rules |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
