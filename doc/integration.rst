Gatineau-ATG integration notes
==============================

Gatineau-ATG sits between a fabric station of the on-die coherent fabric (west) and one scale-out link
port (east), with the page-table walker and the configuration bus on its north edge. It is hardened as one
block, ``atg_top``, that contains eight placements of one partition, ``atg_bank``. These notes cover what the
chip around it must provide. Port formats, timing and behaviour are in the *Gatineau-ATG interface
specification*.

Clocks
------

* ``core_clk`` runs at 941 ps (1.0625 GHz). All ports except AXI are timed to it.
* ``cfg_clk`` runs at 1,882 ps. The chip's clock controller divides it by 2 from the core clock source and
  delivers it with its rising edges aligned to rising edges of ``core_clk`` at the gateway pins, within
  50 ps either way (see below).
* Either phase of the divider is accepted. A cfg phase register inside the gateway finds which core edges
  are cfg edges.
* In shift mode both clocks run at 5,000 ps (200 MHz).

Inside the block the alignment is kept by the trees. The core tree starts at the clock pin, runs up the
central channel to the spine and is balanced to the banks' internal flops, so the block presents one
insertion delay per clock. The cfg tree serves only the control block with the AXI slave, and is matched to the core tree. Both
clock pins are on the south edge at the central channel (Pins by edge).

.. list-table:: Mean register clock arrival behind ``core_clk`` (views of D15's layout, release 1.2)
   :header-rows: 1

   * - Corner
     - Arrival (ps)
   * - fast
     - 304.5
   * - typical
     - 369.9
   * - slow
     - 484.7

The banks' clock pins are fed by a tree of their own (a root, one buffer for each side and one beside each
pin). In release 1.0 the ECO moves its root and sides to SLVT so that the banks' port registers and the
top's lie within the specification's 47 ps of their common mean at the slow corner (33 ps on D10); the
fast corner reads 48 ps. The flow at the head of this repository matches the feed by the bank's
port-register latency instead, without an ECO step. Release 1.2's layout D15 reads 47 ps slow and 15 ps
fast (record *Repair: local completion order, register writes around resets, clock-pin skew*), and the
head's layout D16 37 ps and 16 ps (targets script). The views of D16 were not written (``make handoff``
was not run on it); its sign-off (T24) reads the top's mean register clock arrival at 313.5 ps fast,
381.5 ps typical and 502.2 ps slow, against T19's 311.0, 378.7 and 498.1 ps on D15.

The gateway times the 2:1 crossing as synchronous, and its handoffs (the cfg phase copy, the event and
reset holds, the write strobes and the register reads) are single-cycle at the shared edge, so skew between
the two clock pins counts fully against them. The block's Liberty view has no arcs for these paths, so the
chip cannot time them from the hand-off. The functional constraints add 50 ps to the uncertainty between
the two clocks in both directions, for setup and for hold, and sign-off checks every crossing path with it.
The chip must therefore keep the skew between ``core_clk`` and ``cfg_clk`` at the pins within 50 ps either
way, at every corner. The layout tolerates more, by the least slack of the checks that each direction
shortens (flat timing, run F15 on release 1.2's layout; it was not derived for the head's layout D16):

.. list-table:: Skew between the clock pins that the layout D15 tolerates
   :header-rows: 1
   :widths: 12 44 44

   * - Corner
     - ``cfg_clk`` later than ``core_clk``
     - ``core_clk`` later than ``cfg_clk``
   * - slow
     - 90.5 ps (setup from ``cfg_clk`` into ``u_control.single_count[2]``)
     - 131.2 ps (hold from ``cfg_clk`` into ``inject_bit_a[4]``)
   * - fast
     - 65.5 ps (hold from ``core_clk`` into ``u_control.status_error``)
     - 53.4 ps (hold from ``cfg_clk`` into ``inject_bit_a[4]``)

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted at any time. Each enters a two-flop
synchroniser in its own domain, so its clock must run while it is low, and it must stay low for at least
four cycles of that clock. They may be released in either order.

A core reset must also reset the port state of the link layer and of the fabric station, that is their
credit counters and their outstanding transfers. After a core reset the gateway's tag free lists and
credit counters start again, so a response or credit from before the reset would be taken for a new one.
The walker drops its outstanding miss requests at the same time.

The sequence after ``core_rst_n`` rises:

#. The synchronised reset is released two core cycles later.
#. The credit counters of the gateway count from zero. The link layer and the fabric station return
   their initial credits as pulses, one per cycle per lane, from the earliest cycle given in the
   interface specification (Credits).
#. Each bank writes its whole table invalid (256 cycles).
#. ``west_req_ready``, ``east_rsp_ready`` and ``fill_rsp_ready`` rise, and the AXI readies follow within two
   cfg cycles. The interface specification (Resets of one domain) gives the bound.

A cfg reset alone affects only the AXI slave. The AXI master must drop any transfer in flight at the same
time, because the gateway abandons it without a response.

What each reset alone does at every port is tabled in the interface specification (Resets of one domain).
A request or an AXI access offered in the first cycle after either reset waits for its ready and is then
handled like any other. The testbench checks this with a reset of one domain in the middle of traffic
(runs ``core_reset`` and ``cfg_reset``), which pass on the RTL (the bench check of the sign-off runs) and
on the final netlists of both levels (L23 and L24, D16's top and R30's bank).

Credits
-------

The gateway counts ``east_req`` credits granted by the link layer and ``west_rsp`` credits granted by the
fabric station, with 6-bit counters per lane that reset to zero, so a receiver must not grant more than 63
credits per lane. The interface specification (Credits) gives the number of credits that keeps a lane at
one transfer per cycle, which grows with the receiver's delay in returning a credit.

Link and walker rules
---------------------

* The link holds the payload of a deferred header under its tag, sends it with the later replayed header
  and drops it at a rejected header with the held flag. It answers each translated or replayed header
  once, and nothing else.
* 128 tags per bank sustain one lookup per bank per cycle while the link's round trip, from a header on
  ``east_req`` to its response accepted on ``east_rsp``, stays under 116 cycles. Beyond that, and with many
  misses outstanding, requests are answered with retry.
* The walker answers every miss request with one fill, found or not. Once an INVALIDATE write has been
  answered, the walker must offer only fills that reflect the change behind it.

Scan
----

Scan is full scan with mux-D flops, shifted at 5,000 ps with ``scan_en`` high and ``test_mode`` high.
``test_mode`` bypasses the reset synchronisers so that the resets are held from the pins, and ``scan_en``
opens the clock gates so that gated flops shift. Each chain is in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - ``scan_in`` / ``scan_out`` bits
     - Domain
     - Chain
   * - ``4*b + c``
     - core
     - Chain ``c`` (0 to 3) of bank ``u_bank_b`` (``b`` 0 to 7)
   * - 32 to 38
     - core
     - Top core chains 0 to 6
   * - 39
     - cfg
     - Top cfg chain

The scan ports are on the south edge at the central channel, beside ``scan_en``, ``test_mode``, the clocks
and the resets. Chain lengths come from the stitched netlists.

Pins by edge
------------

Every signal pin is on the block's edge, at the spine's mouths or at the ends of the central channel. The
counts below are read from the abstract of T3's layout.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 10 34

   * - Edge
     - Ports
     - Layer
     - Pins
     - Position
   * - west
     - ``west_req_valid``, ``west_req_ready``, ``west_req_data``
     - M4
     - 328
     - y 171.1 to 218.2 um, within the spine
   * - west
     - ``west_rsp_valid``, ``west_rsp_data``, ``west_rsp_credit``
     - M6
     - 168
     - y 175.9 to 213.6 um
   * - east
     - ``east_req_valid``, ``east_req_data``, ``east_req_credit``
     - M4
     - 328
     - y 171.1 to 218.2 um, within the spine
   * - east
     - ``east_rsp_valid``, ``east_rsp_ready``, ``east_rsp_data``
     - M6
     - 168
     - y 175.9 to 213.6 um
   * - north
     - ``fill_*``
     - M5
     - 94
     - x 185.5 to 199.8 um, at the central channel
   * - north
     - ``axi_*``
     - M7
     - 106
     - x 184.7 to 201.2 um
   * - south
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M5
     - 86
     - x 186.1 to 199.3 um, at the central channel

That is 1,278 signal pins. The place of each pin is given in the abstract (LEF) of the hand-off.

Partition placements
--------------------

One abstract of ``atg_bank``, with all signal pins on its north edge, is placed eight times in four
columns with 12 um channels between them. The south row is placed R0 with the pin edge facing up to the
spine, and the north row MX so that the same edge faces down to it. The block outline is 387.6 x 389.3 um,
derived in the *Gatineau-ATG design plan* (Top outline).

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Instance
     - Orientation
     - Column (west to east)
     - Row
   * - ``u_bank_0``
     - R0
     - 0
     - south
   * - ``u_bank_1``
     - R0
     - 1
     - south
   * - ``u_bank_2``
     - R0
     - 2
     - south
   * - ``u_bank_3``
     - R0
     - 3
     - south
   * - ``u_bank_4``
     - MX
     - 0
     - north
   * - ``u_bank_5``
     - MX
     - 1
     - north
   * - ``u_bank_6``
     - MX
     - 2
     - north
   * - ``u_bank_7``
     - MX
     - 3
     - north

The bank ports are registered inside the bank, so one set of port budgets and one timing model hold in all
eight placements. The top is also timed flat across both levels on extracted parasitics.

The bank's timing model needs care at the top. Its setup and hold values at the inputs are single numbers,
and as the timer writes them they leave out the bank's 5% derates and the slew at the pin. ``flow/views.tcl``
therefore takes setup at 60 ps of input slew, gives every data input a ``max_transition`` of 60 ps, and
lengthens each input's setup and hold to what its derated paths need (record *Bank views, clock feed and
crossings*). The top must hold every bank input pin to 60 ps of slew for the model to stand; T10 read the
worst bank pin at 57.1 ps (``u_bank_7/maint_op[1]``).

Power
-----

The block's grid is on M8 (horizontal) and M9 (vertical). The banks route their grid on M1 to M6 and bring
their power pins out on M6 straps, where the top's M7 straps connect to them. The top routes signals up to
M7, which also crosses the banks.

Bumps
~~~~~

Each rail has its own square array of bumps at a 50 um pitch, with the VSS array offset from the VDD array
by half a pitch in x and in y. Each bump has a 16 um pad and lands on the nearest M9 strap of its rail,
which it feeds at three points under the pad, 6 um apart.

.. list-table::
   :header-rows: 1

   * - Rail
     - First bump (x, y)
     - Array
     - Bumps
     - Feed points
   * - VDD
     - 25, 25 um
     - 8 x 8
     - 64
     - 192
   * - VSS
     - 50, 50 um
     - 7 x 7
     - 49
     - 147

The feed points are written from the routed top by ``flow/bumps.tcl`` and are the sources of T24's IR-drop
analysis. They model bumps with ideal supplies, and the package is not part of the analysis.

Power figures
~~~~~~~~~~~~~

Power is the sign-off command's, at the typical corner in ``func``, with the activity of the sustained
workload run (``workload``) in zero-delay simulation, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - Power (mW)
     - Run
     - Note
   * - One bank
     - 29.5
     - R37
     - of which 19.3 mW in the SRAM and register file models
   * - Eight banks
     - 236.1
     - T24
     - each bank at the figure of its own run
   * - Top level's own cells
     - 20.0
     - T24
     - the block's total less the eight banks
   * - Block
     - 256.1
     - T24
     -

IR drop
~~~~~~~

The 3% static IR-drop limit per rail is split between the levels, because the drops add from the bump to a
bank cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - Bank
     - 0.75%
     - 0.59%
     - 0.59%
     - R37
   * - Top, bumps to bank pins
     - 2.25%
     - 1.64%
     - 1.50%
     - T24

The top's worst point is a bank, read at one node (11.5 mV on VDD and 10.5 mV on VSS at ``u_bank_0``, T24).
The bank's own worst point is its register file (4.11 mV and 4.12 mV, R37). The sum stays within 3%.

Partition budgets
-----------------

One set of constraints serves all eight bank instances. The bank is closed against the budgets of the
interface specification (Bank port timing), which are the worst that the eight placements of run F13 needed
at both corners, with the plan's margins (5 ps on inputs, 15 ps on output maximums, 75 ps on the scan ports'
maximums, 40 ps on output minimums; the plan's *Port budgets*). Its views carry those budgets, so the top's
own sign-off holds every placement to them. ``make check-flat`` times both levels flat on their sign-off
extractions, derives for each bank pin group the worst arrival (inputs) and required time (outputs) over
the eight placements at the slow and fast corners, relative to the bank's mean register clock arrival, and
fails if any placement needs more than the budget. Pin slacks are read without the credit for the clock
path that launch and capture share, and every time then takes the credit of the clock path common to the
top and all banks. ``make doc-tables`` writes the tables below from that run (F16, on the head's layout D16 at
6570d6f, whose banks were closed at these budgets). The column "Bank closed at" gives the budgets, and each
margin is the budget less what a placement needs. F16 misses two budgets: ``ecc_double``'s output hold at
the slow corner, by 10.6 ps at ``u_bank_1`` and by 12.7 ps at ``u_bank_6``, whose capturing registers in
the control block lie about 6 um from the banks' edges on D16. Every other budget is kept, the least setup
margin +10.1 ps (``ecc_double`` at ``u_bank_3``, ``func``, slow). Release 1.2's F15 kept every budget (least
margins +10.9 ps setup and +16.5 ps hold).

.. include:: tables/bank_budgets.rst

.. include:: tables/bank_margins.rst

Eight placements
----------------

The worst slack into and out of each bank instance, from the flat run on extracted parasitics (F16;
release 1.2's F15 is in the record *Repair: local completion order, register writes around resets,
clock-pin skew*, release 1.0's F8 in the record *Release 1.0*). F16 fails ``func`` at the fast corner on
hold into ingress input registers of the top (up to -2.8 ps, TNS -13.8 ps; README *What is open*), and passes
``shift`` at both corners and ``func`` at the slow one. At the banks' boundaries in ``func`` the least
setup slack into a bank is +56.1 ps (``u_bank_4``, slow), out of one +97.7 ps (``u_bank_2``, slow), and
the least hold slack into one +64.4 ps (``u_bank_6``, fast) and out of one +33.9 ps (``u_bank_6``,
fast).

.. include:: tables/eight_placements.rst

Latency and throughput
----------------------

The figures come from the testbench run on the final netlists of both levels (``make gates``, D16's top and
R30's bank), with every cell at zero delay. Latency is counted in core cycles from acceptance on the input port to the transfer on
the output port.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Run
   * - Hit latency, west request to east header, least and greatest over the eight banks
     - 11 and 11 in each bank
     - L21
   * - Response latency, east response to west response, least and greatest over the eight banks
     - 9 and 9 in each bank
     - L21
   * - Translations per cycle, four different banks each cycle
     - 4.000
     - L21
   * - Responses per cycle, four different banks each cycle
     - 4.000
     - L21
   * - Translations per cycle, uniformly random banks
     - 2.694
     - L22

Estimates
---------

The following figures are estimates and must be treated as such in chip sign-off:

* The SRAM and register file macros have typical-corner views only. Their timing serves the slow and the
  fast corners with a 10% derate (late 1.10, early 0.90, and their checks made 10% longer), against 5% for
  everything else.
* Their power comes from those typical views and the macro power stated for the analysis (3 mW per
  256 x 128 macro and 1.5 mW per 128 x 64 macro), so the banks' power and every IR-drop figure above are
  estimates.
* Power leaves out glitches, because its activity comes from a zero-delay run.
* The latency and throughput figures are cycle counts of a zero-delay simulation. Timing at speed rests on
  static timing (README, T24 and F16; F16 fails hold by up to 2.8 ps).

Hand-off views
--------------

``make handoff`` collects these views under ``build/handoff`` with a list of their checksums
(``MANIFEST.sha256``) and reads each one back (``build/handoff/readback``). None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``atg_top`` with the eight placed banks.
   * - LEF
     - Abstracts of ``atg_top`` and of ``atg_bank``.
   * - Liberty
     - Timing models of both levels at the slow, typical and fast corners, each written in a session of its
       own with one corner loaded, from the constraints without a driving cell.
   * - Verilog
     - Netlists of both levels with scan stitched. The bank's netlist serves every ``u_bank_*`` instance.
   * - SPEF
     - The sign-off command's extraction of both levels, one file per corner (SS, TT, FF). The command
       extracts once, so the three files of a level hold the same parasitics.
   * - SDC
     - Constraints of both levels for ``func`` and ``shift`` as the project writes them
       (``LEVEL.MODE.sdc``; their port budgets source the sign-off command's clock-arrival helper), and the
       same constraints written back by the timer with every budget resolved against the routed layout at
       the slow corner (``LEVEL.MODE.resolved.sdc``). The resolved files source nothing; they name one
       register's clock pin as each budget's reference, so they serve with the netlist, not with the
       abstract, whose Liberty carries the block's clock latency itself.

The read-back loads each LEF into a fresh database, each Liberty at its corner under a harness with the
level's ports in both modes, and each netlist with its SS extraction and its resolved constraints in both
modes. A resolved file that still sources a file fails it. The Liberty read-back times each model with
the level's own constraints, whose port budgets are written against the mean clock arrival at the level's
registers, and a timing model holds no registers. Its slacks therefore show that the model links and
times, and are not the level's margins (the top's fast model reads -93.9 ps of hold there, where the top's
sign-off reads +2.6 ps).
