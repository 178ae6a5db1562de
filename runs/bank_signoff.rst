Bank: routed layouts and whole sign-off runs
============================================

Run R3: ``atg_bank`` at ``PENDING_DEPTH`` 12 from the placement of run P8 through the clock tree, global and
detailed routing, fill, extraction, GDS and the routed views, then ``signoff run signoff/atg_bank.toml``
whole (no ``--only``). The layout is that of the flow at commit 817b606; the RTL is that of commit 88f3a19.

The flow's own report after extraction read::

    final, extracted parasitics
    slow: setup WNS 8.4 ps, TNS 0.0 ps; hold WNS 17.0 ps, TNS 0.0 ps
    fast: setup WNS 110.0 ps, TNS 0.0 ps; hold WNS 5.4 ps, TNS 0.0 ps
    core_clk mean register clock arrival at slow: 251.07447058929574 ps
    core_clk mean register clock arrival at fast: 140.76610121768326 ps

Detailed routing took 84 minutes at 4 threads and ended with no marker.

Verdict
-------

The command's last line was::

    SIGNOFF FAIL atg_bank (not signed off): 23 passed; failed: gatesim, rtl, structure, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures: setup slack +15.6 ps, hold slack +0.7 ps, 20,022 timed endpoints, 21,970 synthesised cells,
power 29.3 mW, static drop 0.59% (ir passed), lvs, drc, routing, parasitics, slack, corners, crossings,
grid, placement, sdc, clocks, equiv, macros, coverage, bench, power and mutants passed.

The five failures
-----------------

``gatesim``, 0 of 24 items. Every gate-level run stopped at once::

    [0] %Error: atg_slot_buffer.sv:90: Assertion failed in atg_tb.dut.u_ingress.g_lane[1].u_release:
    slot buffer: item written over a held entry

The gate-level runs start every register at a random value (three seeds and all ones). The reset
synchronisers then release the top for the first cycles before the bench's reset has reached them, and the
design's assertions judged that power-up state. The bench now switches the design's assertions off until the
first reset of both domains has been held for 20 cycles (commit 6355c51). With that bench, the bank's
synthesised netlist passed workload, random_banks, faults, races, core_reset and cfg_reset from random
starts, run by hand from the command's own build.

``rtl``, 5 of 6 items::

    fail registers: 336 of 4610 registers' next states differ from the RTL: u_pending.behind[1][0], ...
    note: 128 registers of the RTL have no partner: u_pending.status[11][1], ...
    note: 128 registers of the final netlist have no partner: entry_completion_agent[0], ...

Synthesis had turned each register array of the pending queue (``behind``, ``state``, ``status``,
``completion``) into one wide word, so its flops were named ``u_pending.behind[0][0]`` to
``u_pending.behind[0][143]``, while the command reads the RTL with one word per entry
(``u_pending.behind[1][0]``). The flops were matched to the wrong partners. The gate-level runs above show
the netlist behaves as the RTL does. Synthesis now maps register arrays to flops word by word before it can
widen them, and the flops keep the RTL's names (``u_pending.behind[10][0]``); the bank then synthesises to
22,036 cells.

``structure``, 5 of 6 items::

    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output":
    req_out_data[59], req_out_data[60], req_out_data[61]

These are the bank field of the global tag, zero in every bank and filled in by the request crossbar. They
are now listed with that reason.

``electrical``, 12 of 13 items::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1],
    scan_out[2], scan_out[3]

Scan stitching joined each chain's last flop to its output after the ports had been buffered. The clock
tree stage now gives every output port that logic drives a buffer of its own beside the pin.

``record``: ``runs/signoff.csv`` had no row for ``atg_bank``; the next whole run is made with ``--record``.

The fixes for ``structure``, ``electrical`` and ``rtl`` need a new layout, which is run R4.

Run R4
------

``atg_bank`` from the synthesis that keeps the register arrays' names (22,036 cells, outline 84.456 x 150.66
um) through placement, the clock tree, global route (no overflow) and detailed route, which took 90 minutes
at 4 threads and ended with no violation. The flow's report after extraction::

    final, extracted parasitics
    slow: setup WNS 5.9 ps, TNS 0.0 ps; hold WNS 9.8 ps, TNS 0.0 ps
    fast: setup WNS 109.2 ps, TNS 0.0 ps; hold WNS 4.4 ps, TNS 0.0 ps
    core_clk mean register clock arrival at slow: 249.75455173221007 ps

The whole sign-off run (with ``--record``) ended::

    SIGNOFF FAIL atg_bank (not signed off): 24 passed; failed: power, ir, parasitics

gatesim now passed 24 of 24 runs, rtl 7 of 7 (270 of 14,798 compare points rest on 20,000 random cycles,
the ECC rows among them), and structure and electrical passed. The three failures had one cause::

    fail SS: 8 of 26212 loaded nets have no or partial parasitics (unrouted or open?): _01007_, _01271_,
    _01441_, _04432_, output_net_scan_out[3] and 3 more
    error run: the parasitics do not fit the layout (instance output_scan_out\[2\]:A not found)

The buffers that the clock-tree stage gives the scan outputs, and their nets, had taken their port's name
(``output_scan_out[2]``), which a Verilog reader takes for a bit of a bus, so the four output nets and the
four nets into the buffers could not be matched with the extracted parasitics. The final stage now turns
those brackets into underscores. Figures of R4 from the command: setup slack +13.9 ps, hold slack +4.4 ps,
20,022 timed endpoints, wire length 160,585 um.

Run R5
------

The layout of R4, with the final stage run again so that the port buffers' names lose their brackets.
Extraction gives the same timing as R4. The whole sign-off run (with ``--record``, at 4 jobs) ended::

    SIGNOFF PASS atg_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup slack +13.9 ps, hold slack +4.4 ps, 20,022 timed endpoints, 22,033 synthesised cells
(20,155 logic cells of the 44,000 planned for the partition's check), core 12,221 um2, cell area 3,845 um2,
wire length 160,585 um, power 29.3 mW. Static drop 0.58% on VDD and 0.58% on VSS (limit 0.75%), worst at the
register file. Skew at the port registers 13.2 ps at the slow corner (limit 47.05 ps, 2,035 port
registers), clock slew at most 38.1 ps. gatesim passed 24 of 24 runs; the mutant draw left survivors 8, 20,
23, 29 (all modules) and 99 (control) and passed. The rtl comparison is not a full proof: 270 of 14,798
compare points (the ECC rows among them) rest on 20,000 random cycles. The DRC deck ran on 36 of the die's
144 windows, and 12,128 markers in 13 rules that stock blocks break too were not judged.

The run wrote its figures into ``runs/signoff.csv``.
