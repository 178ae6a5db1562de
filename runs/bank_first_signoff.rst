Bank: first routed layout and first whole sign-off run
======================================================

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
