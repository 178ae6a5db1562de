# Gatineau-ATG

Gatineau-ATG is the address translation gateway between an on-die coherent fabric (west) and a scale-out
link layer (east), in ASAP7 at 1.0625 GHz (941 ps). It turns 80-bit local request headers into global ones
and rewrites the 40-bit response headers that come back, up to four of each per cycle, with a fixed latency
of 11 cycles for requests and 9 for responses. Eight identical translation banks (`atg_bank`, hardened once
and placed eight times) sit in two rows around a horizontal spine that holds the top level (`atg_top`): ingress
and remap at the west end, egress at the east end, crossbars along the spine, fill unit and AXI4-Lite control
in the middle. Each bank holds a 4-way, 256-set window table in two 256x128 SRAMs and a 128x64 reverse map.

![Top: eight banks, four R0 below the 76 um spine and four MX above it, routed, with the power grid](doc/atg_top_routed.png)

The picture shows the routed top of run D15 (see `runs/runs.rst`), drawn by `flow/image.tcl` from its
final-stage database (`make top-image-routed`).

**Status: release 1.2, commit 0f94958, is the last declared release.** It is the repair of the local
completion order, of register writes and STATUS around resets and of the clock crossing's pin skew
(commit 5604176 and the constraints of 86e6ee0), laid out once from an empty build folder at commit 726a6e9
(R30, C18, G20, D15). On that layout the bank gives `SIGNOFF PASS atg_bank` (R31: setup +18.5 ps, hold
+5.0 ps, 12,789 um2) and the top `SIGNOFF PASS atg_top` (T19: setup +3.9 ps, hold +2.6 ps, 255.8 mW), both
recorded. Flat timing (F15) passes both modes at both corners and keeps every bank budget, and the scan
flush, the four-state check and all 23 targets pass. `make gates` passed on its netlists (L17 to L20), and
the hand-off was written from it and read back. `make release` passed at 0f94958 (R33, T21) on the same
build, every stage kept, with the top's bench of commit 5271fbd, whose third part of run `credits` brings
the bank's control mutants at the release bars from 70% to 90%. Release 1.0 (commit ff7328a) was the one
before; release 1.1 was never declared (records *Release 1.0* and *Release 1.1*).

The record *Repair: local completion order, register writes around resets, clock-pin skew* gives the
layout's runs, including the first layout's failure on the bank's outline and the two sign-off runs that
failed on the pending list and on the order of the runs, and the record *Release 1.2* the release runs, the
bench's new part and the probe of short core resets (P39). The integration notes' timing tables are from F15, and their power and IR-drop tables from R31 and T19.

**RTL freeze.** The RTL was frozen at commit 88f3a19, as the specification's section *RTL freeze* states.
From here on a change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit. Five changes have been made since: the AXI readies in test mode (flat timing, run F1), the lane
queue's read pointer, which served only an assertion (commit c056547, with a proof), and in commit 5604176
the order of a bank's local completions, write strobes dropped in a core reset and STATUS busy held to the
walk's done event (bench runs one_bank, completion_order, core_reset and cfg_reset, which fail on the RTL
before it). The plan's section *RTL freeze* lists them.

## Targets and results

Figures come from the repair's layout at commit 726a6e9 (R30, C18, G20, D15), signed off by R31 and
T19 and timed flat by F15, and from the bench and the function checks at 5271fbd, on this repository's own
flow and the sign-off command; each row names its run (`runs/runs.rst`). Release 1.0's figures are in the
record *Release 1.0*. Timing is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF), with 5% derates and 28 ps setup uncertainty. The SRAM views are typical-only, with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | 941 ps | setup slack +18.5 ps, signed off | R31 |
| Hold, bank | no violation | +5.0 ps, signed off | R31 |
| Core clock, top | 941 ps | setup slack +3.9 ps, signed off (`u_bank_4/ecc_double` into `u_control.event_double[4]`) | T19 |
| Hold, top | no violation | +2.6 ps, signed off (`u_ingress.u_scheduler.cal[6][4]` into a scan input of `u_remap_table.g_row[53].requester_q[7]`) | T19 |
| Flat timing, both levels | no violation | func slow setup +16.0 ps, fast hold +2.6 ps; shift passes; least setup into a bank +58.3 ps, out of one +71.6 ps; every bank budget kept, the least by +10.9 ps; every bank instance on its own extraction | F15 |
| Clock-pin skew between `core_clk` and `cfg_clk` | 50 ps either way (interface specification, clock table) | held in the top's functional constraints and signed off; the layout tolerates 53.4 ps with `core_clk` late and 65.5 ps with `cfg_clk` late at the fast corner | T19, F15 |
| Translations per cycle, sustained | at least 3.96 | 4.000 on RTL and on D15's netlists | bench `workload`, L17, T19 |
| Responses per cycle, sustained | at least 3.96 | 4.000 on RTL and on D15's netlists | bench `workload`, L17, T19 |
| Request hit latency | at most 11, equal for every bank | 11 for every bank, RTL and netlists | bench `workload`, L17, R31, T19 |
| Response latency | at most 9, equal for every bank | 9 for every bank, RTL and netlists | bench `workload`, L17, R31, T19 |
| Translations per cycle, uniform random banks | reported | 2.694 on RTL and netlists | bench `random_banks`, L18 |
| Partition utilisation | 54% | 54.0% at placement (targets script) | R30's checks |
| Bank outline | at most 12,800 um2 (the sign-off goal) | 84.888 x 150.660 um (12,789 um2) | R31 |
| Top outline | 1:1 to 1.3:1 | 387.552 x 389.320 um die (150,882 um2), 1.005:1 | T19 |
| Channels between partitions | at most 12 um, plain | 11.98 um (targets script) | R30's checks |
| SLVT share | at most 25% of cells | bank 17.7%, top 9.8%, 16.3% over the gateway | targets script on D15 |
| Cells | planned 22,137 a bank and 29,292 at the top (the plan's *Sizing*; first estimates 22,000 and 18,000) | 22,384 a bank and 29,394 at the top at synthesis (the completion order added about 250 a bank) | R31, T19 |
| Static IR drop | at most 3% (0.75% bank, 2.25% top) | bank 0.59%; top 1.64% (VDD, 11.5 mV) and 1.50% (VSS, 10.5 mV) with each bank at 29.5 mW | R31, T19 |
| Skew at port registers | at most 47 ps | bank 13.3 ps; top 32.0 ps (slow, worst corner); across both levels 47 ps from their common mean at the slow corner, the limit itself, and 15 ps at the fast one (targets script) | R31, T19, D15 |
| Routing layers | bank M1-M6, top M1-M7, grid M8-M9 | on their layers; both clean | R31, T19 |
| Mutants, top draw | 85% overall, 70% in control | 96.7% and 85% (29 of 30, 17 of 20, with 1 more of each proved equivalent by the command); survivors 17 (reset value of a lane queue phase bit, proved equivalent by P22), 93, 99 and 107, each equivalent at the ports by reasoning (record *Repair: local completion order, register writes around resets, clock-pin skew*) | function checks at 5271fbd, T21 |
| Mutants, bank draw | 85% overall, 70% in control | 90% and 90% with the top's bench alone, which is what binds at a release (27 of 30, 18 of 20; 21 and 101 change a field only while its valid bit is low); 93.3% and 95% with the bank's own bench added (28 of 30, 19 of 20, 2 more of each proved equivalent by the command); survivors 8, 22 and 93, each equivalent by reasoning | function checks at 5271fbd, R33 |
| Coverage | 90% of lines and branches | passed at both levels (bank 100% and 100%, top 99.9% of lines and 99.3% of branches) | R31, T19 |

## What is open

- A core reset shorter than 3 core cycles breaks the reset statements of the interface specification in
  both values of `test_mode` (probe P39): stale local completions leave west after the walk, and after a
  1-cycle reset the banks' last headers and responses leave and `fill_rsp_ready` rises during the walk.
  The specification requires at least 4 core cycles. An RTL fix (reset the bank lookup's stage 4 and 5
  kind bits, hold the spine in reset one cycle longer) passed every case on a scratch copy. It is not
  made, since it needs a new layout (design review, row 35; record *Release 1.2*).
- In functional mode, an invalidate walk that ends 0 or 2 core cycles after `cfg_rst_n` rises loses its
  done event, and STATUS then reads busy 0, done 0, whatever the cfg reset's length (probe P40). The
  specification says that done is set when such a walk ends. The AXI ports meet the specification for cfg
  resets of 1 to 10 cfg cycles. An RTL fix in `atg_control` (the cfg phase toggle left unreset, the done
  event held while the cfg side is in reset) passed every case on a scratch copy, and is not made, since
  it needs a new layout (design review, row 36). Run `cfg_reset` does not reach that window.
- The port registers of both levels lie 47 ps from their common mean at the slow corner on D15, the limit
  itself, with no margin. The banks' clock is matched on the tree's placement estimate, and nothing after
  the tree corrects it: C18 left them -12.8 ps apart at the slow corner, and release 1.1's fourth run read
  79 ps on its routed layout behind one branch of its tree, a cause that was not traced.
- The slow view's raised clock-to-output arcs hide hold at the slow corner out of the banks from the top's
  own sign-off; flat timing and the output hold budgets cover it (design review, row 20).
- The bank's constraints state budgets published from F13, the flat check on release 1.1's third run with
  every delay taking the credit for the clock path common to the top and all banks. F15 keeps every
  budget on them.
- The bank is closed at 6 fF on its outputs. On T14's routed top (probe P34) no bank output drives more:
  at most 5.25 fF behind the pin buffers and 5.07 fF on the 250 outputs without one. D15 was not probed.
- The skew that the layout tolerates between the two clock pins is the constraints' 50 ps plus F15's least
  slack each way. It was not timed at those skews.
- The hand-off's three SPEF corners are one extraction (the command extracts once). Its resolved SDCs name
  one register's clock pin as each budget's reference, so they serve with the netlists, not with the
  abstract.
- Mutants 21 and 101 of the bank's draw are caught only by the bank's own bench, which the release bars
  do not count. Mutant 21 (`req_out_lane` in the first reset cycle) and 101 (`ecc_way` between ECC
  events) change a bank output only while its valid bit is low, and the top reads those fields only
  together with their valid bit. The unmutated `miss_tag`, `miss_set`, `ecc_double`, `ecc_set` and
  `ecc_way` hold the last miss request or event while their valid bit is low, which the plan's *Resets*
  and the interface specification (*Bank partition ports*) name as the exception to an idle output
  reading zero.
- The top's survivors 93, 99 and 107 and the bank's 8, 22 and 93 change no output that the
  specification defines, by a reading of the RTL and not by a proof (record *Repair: local completion
  order, register writes around resets, clock-pin skew*); the top's mutant 17 is proved equivalent at the
  lane queue's outputs (P22). All stay survivors in the command's count.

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
`N passed, M failed`. From a clean clone of commit 8e8178e with an empty HOME it took 766 s (12 min 46 s), 7 passed, beside no other job. The top's mutants set that time (764 s).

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
