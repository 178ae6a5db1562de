# Gatineau-ATG

Gatineau-ATG is the address translation gateway between an on-die coherent fabric (west) and a scale-out
link layer (east), in ASAP7 at 1.0625 GHz (941 ps). It turns 80-bit local request headers into global ones
and rewrites the 40-bit response headers that come back, up to four of each per cycle, with a fixed latency
of 11 cycles for requests and 9 for responses. Eight identical translation banks (`atg_bank`, hardened once
and placed eight times) sit in two rows around a horizontal spine that holds the top level (`atg_top`): ingress
and remap at the west end, egress at the east end, crossbars along the spine, fill unit and AXI4-Lite control
in the middle. Each bank holds a 4-way, 256-set window table in two 256x128 SRAMs and a 128x64 reverse map.

![Top: eight banks, four R0 below the 76 um spine and four MX above it, routed, with the power grid](doc/atg_top_routed.png)

The picture shows the routed top of run D16 (see `runs/runs.rst`), drawn by `flow/image.tcl` from its
final-stage database (`make top-image-routed`).

**Status: release 1.2, commit 0f94958, is the last declared release. The head passes the sign-off
command at both levels but not the project's flat timing, and is not released.** The head adds the repair of the invalidate's done event at a cfg reset's release (commit
1c894e6; design review, row 36). The bank's RTL is unchanged, so its layout is that of release 1.2, kept
stage by stage by the content of its inputs. The top was laid out again (C19, G21, D16) with two stages
after the threshold ECO: a repeater and hold-buffer ECO and a second pass of the swaps. On that layout the
bank gives `SIGNOFF PASS atg_bank` (R37: setup +18.5 ps, hold +5.0 ps, 12,789 um2) and the top `SIGNOFF PASS
atg_top` (T24: setup +5.8 ps, hold +0.4 ps, 256.1 mW). Both runs were recorded at commit 6570d6f. Flat timing (F16) fails: hold at the fast corner in `func` by up
to 2.8 ps on ingress input registers (TNS -13.8 ps), and two output hold budgets of `ecc_double` at the slow corner
(see *What is open*). The scan flush, the
four-state check and all 23 targets pass. `make gates` passed on its netlists (L21 to L24). `make release`
and `make handoff` were not run on this layout, so the release bars were not judged and the hand-off of
release 1.2 does not describe this top. Release 1.0 (commit ff7328a) came before release 1.2; release 1.1
was never declared (records *Release 1.0* and *Release 1.1*).

The record *Repair: the done event at a cfg reset's release, the top laid out again* gives the repair, its
test and the layout's runs, including the two sign-off runs that failed on hold (T22, T23). The record
*Release 1.2* gives release 1.2's runs and the probes of short resets (P39, P40). The integration notes'
budget and placement tables are from F16, their power and IR-drop tables from R37 and T24, and their
tables of clock arrival and clock-pin skew tolerance from release 1.2's D15.

**RTL freeze.** The RTL was frozen at commit 88f3a19, as the specification's section *RTL freeze* states.
From here on a change to `rtl/` needs a reason from a report, a review or a failing test, named in its
commit. Six changes have been made since: the AXI readies in test mode (flat timing, run F1), the lane
queue's read pointer, which served only an assertion (commit c056547, with a proof), in commit 5604176
the order of a bank's local completions, write strobes dropped in a core reset and STATUS busy held to the
walk's done event (bench runs one_bank, completion_order, core_reset and cfg_reset, which fail on the RTL
before it), and in commit 1c894e6 the core events that wait for a cfg edge taken out of the cfg reset
(the part ``status_at_cfg_release`` of bench run cfg_reset, which fails on the RTL before it). The plan's
section *RTL freeze* lists them.

## Targets and results

Figures come from the head's layout (the bank of R30, the top D16), signed off by R37 and T24 at commit
6570d6f and timed flat by F16, and from the bench and the function checks at 1c894e6, on this repository's
own flow and the sign-off command; each row names its run (`runs/runs.rst`). Release 1.0's figures are in the
record *Release 1.0*. Timing is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF), with 5% derates and 28 ps setup uncertainty. The SRAM views are typical-only, with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | 941 ps | setup slack +18.5 ps, signed off | R37 |
| Hold, bank | no violation | +5.0 ps, signed off | R37 |
| Core clock, top | 941 ps | setup slack +5.8 ps, signed off (`u_bank_3/cq_credit` into `u_ingress.cq_credit_q[3]`) | T24 |
| Hold, top | no violation | +0.4 ps, signed off (`west_req_data[120]` into `u_ingress.g_input[1].data[25]`) | T24 |
| Flat timing, both levels | no violation | **fails**: func slow setup +10.8 ps and hold +7.0 ps, func fast hold -2.8 ps (TNS -13.8 ps, ingress input registers fed from `west_req_data`; the worst ten -2.8 to -0.4 ps); shift passes; least setup into a bank +56.1 ps, out of one +97.7 ps; `ecc_double`'s output hold budget missed by 10.6 ps at `u_bank_1` and 12.7 ps at `u_bank_6` (slow), every other budget kept; every bank instance on its own extraction | F16 |
| Clock-pin skew between `core_clk` and `cfg_clk` | 50 ps either way (interface specification, clock table) | held in the top's functional constraints and signed off; what D16 tolerates beyond 50 ps was not derived (release 1.2's D15 tolerated 53.4 ps with `core_clk` late and 65.5 ps with `cfg_clk` late at the fast corner, F15) | T24 |
| Translations per cycle, sustained | at least 3.96 | 4.000 on RTL and on D16's netlists | bench `workload`, L21, T24 |
| Responses per cycle, sustained | at least 3.96 | 4.000 on RTL and on D16's netlists | bench `workload`, L21, T24 |
| Request hit latency | at most 11, equal for every bank | 11 for every bank, RTL and netlists | bench `workload`, L21, R37, T24 |
| Response latency | at most 9, equal for every bank | 9 for every bank, RTL and netlists | bench `workload`, L21, R37, T24 |
| Translations per cycle, uniform random banks | reported | 2.694 on RTL and netlists | bench `random_banks`, L22 |
| Partition utilisation | 54% | 54.0% at placement (targets script) | the checks of R37 and T24 |
| Bank outline | at most 12,800 um2 (the sign-off goal) | 84.888 x 150.660 um (12,789 um2) | R37 |
| Top outline | 1:1 to 1.3:1 | 387.552 x 389.320 um die (150,882 um2), 1.005:1 | T24 |
| Channels between partitions | at most 12 um, plain | 11.98 um (targets script) | the checks of R37 and T24 |
| SLVT share | at most 25% of cells | bank 17.7%, top 9.4%, 16.2% over the gateway | targets script on D16 |
| Cells | planned 22,137 a bank and 29,292 at the top (the plan's *Sizing*; first estimates 22,000 and 18,000) | 22,384 a bank and 29,414 at the top at synthesis (the completion order added about 250 a bank) | R37, T24 |
| Static IR drop | at most 3% (0.75% bank, 2.25% top) | bank 0.59%; top 1.64% (VDD, 11.5 mV) and 1.50% (VSS, 10.5 mV) with each bank at 29.5 mW | R37, T24 |
| Skew at port registers | at most 47 ps | bank 13.3 ps; top 35.9 ps (slow, worst corner); across both levels 37 ps from their common mean at the slow corner and 16 ps at the fast one (targets script) | R37, T24, D16 |
| Routing layers | bank M1-M6, top M1-M7, grid M8-M9 | on their layers; both clean | R37, T24 |
| Mutants, top draw | 85% overall, 70% in control | 96.7% and 85% (29 of 30, 17 of 20, with 1 more of each proved equivalent by the command); survivors 17 (reset value of a lane queue phase bit, proved equivalent by P22), 93, 99 and 107, each equivalent at the ports by reasoning (record *Repair: local completion order, register writes around resets, clock-pin skew*) | function checks at 1c894e6, T24 |
| Mutants, bank draw | 85% overall, 70% in control | 90% and 90% with the top's bench alone, which is what binds at a release (27 of 30, 18 of 20; 21 and 101 change a field only while its valid bit is low); 93.3% and 95% with the bank's own bench added (28 of 30, 19 of 20, 2 more of each proved equivalent by the command); survivors 8, 22 and 93, each equivalent by reasoning | function checks at 1c894e6, R37 |
| Coverage | 90% of lines and branches | passed at both levels (bank 100% and 100%, top 99.9% of lines and 99.3% of branches) | R37, T24 |

## What is open

- A core reset shorter than 3 core cycles breaks the reset statements of the interface specification in
  both values of `test_mode` (probe P39): stale local completions leave west after the walk, and after a
  1-cycle reset the banks' last headers and responses leave and `fill_rsp_ready` rises during the walk.
  The specification requires at least 4 core cycles. An RTL fix (reset the bank lookup's stage 4 and 5
  kind bits, hold the spine in reset one cycle longer) passed every case on a scratch copy. It is not
  made: the specification's minimum keeps the design within its reset statements, and the new layout of
  the top carries the repair of the cfg reset's done event alone (design review, rows 35 and 36;
  record *Release 1.2*).
- Flat timing (F16) fails on the head's layout. In `func` at the fast corner ingress input registers fed
  from `west_req_data` miss hold by up to 2.8 ps (TNS -13.8 ps; the report's worst ten run from -2.8 to
  -0.4 ps); the top's own sign-off read the worst
  of them, `u_ingress.g_input[1].data[25]`, at +0.4 ps. At the slow corner `ecc_double`'s output hold
  budget is missed at `u_bank_1` (-10.6 ps) and `u_bank_6` (-12.7 ps): on D16 their
  `u_control.event_double` registers were placed about 6 um from the banks' edges, and the top's sign-off
  cannot see this,
  since the slow view's raised clock-to-output hides hold out of the banks (design review, row 20). The
  flow's hold margins are read in its own extraction, which read these paths 2 to 3 ps better than flat
  timing; the flow has no step that reads flat timing. Not mended: a further layout pass did not fit in
  the time of this change.
- The top's hold at the fast corner signs off at +0.4 ps (T24), on the ingress input registers, where
  sign-off read up to 2.3 ps less than the flow's own extraction; the flow's last hold pass keeps 4 ps
  in its own extraction. The port registers of both levels lie 37 ps from their common mean at the slow
  corner on D16, within 47 ps. The banks' clock is matched on the tree's placement estimate, and nothing
  after the tree corrects it; release 1.2's layout D15 read the limit itself, 47 ps.
- The slow view's raised clock-to-output arcs hide hold at the slow corner out of the banks from the top's
  own sign-off; flat timing and the output hold budgets cover it (design review, row 20).
- The bank's constraints state budgets published from F13, the flat check on release 1.1's third run with
  every delay taking the credit for the clock path common to the top and all banks. F16 keeps every
  budget but two on them (above).
- The bank is closed at 6 fF on its outputs. On T14's routed top (probe P34) no bank output drives more:
  at most 5.25 fF behind the pin buffers and 5.07 fF on the 250 outputs without one. D15 and D16 were not
  probed.
- The skew that release 1.2's layout tolerated between the two clock pins is the constraints' 50 ps plus
  F15's least slack each way; it was not derived for D16. It was not timed at those skews.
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
`N passed, M failed`. From a clean clone of commit 6570d6f with an empty HOME it took 921 s (15 min 21 s), 7 passed, with the end of a flat timing run and a layout picture beside its first minutes. The top's mutants set that time (919 s); run `cfg_reset` grew by the part `status_at_cfg_release`.

## Building

| Command | Result |
|---|---|
| `make place` | both levels synthesised, scanned, floorplanned and placed; bank views; top picture |
| `make bank-back-end`, `make top-back-end` | clock tree, routing, the threshold ECO and (top) the repeater ECO, fill, extraction, GDS and (bank) the routed views |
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
