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
  delivers it with its rising edges aligned to rising edges of ``core_clk`` at the gateway pins. The gateway
  times the 2:1 crossing as synchronous, so any skew between the two clock pins counts against its
  core-to-cfg paths and must be part of the chip's timing of the gateway.
* Either phase of the divider is accepted. A cfg phase register inside the gateway finds which core edges
  are cfg edges.
* In shift mode both clocks run at 5,000 ps (200 MHz).

The core clock tree starts at the centre of the spine and is balanced to the banks' internal flops, so
the block presents one insertion delay per clock.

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

Partition placements
--------------------

One abstract of ``atg_bank``, with all signal pins on its north edge, is placed eight times in four
columns with 12 um channels between them. The south row is placed R0 with the pin edge facing up to the
spine, and the north row MX so that the same edge faces down to it. The block outline is 385.8 x 389.3 um,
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
eight placements. The top is signed off with flat timing across both levels with extracted parasitics.

Power
-----

* The block's grid is on M8 (horizontal) and M9 (vertical), fed from bumps at a 50 um pitch for each rail.
* The banks route their grid on M1 to M6 and bring their power pins out on M6, where the top's M7 straps
  connect to them. The top routes signals up to M7, which also crosses the banks.
* The static IR-drop limit of 3% per rail is split into 0.75% inside a bank and 2.25% in the top grid and
  bumps.
* The SRAM macros are taken at 3 mW per 256 x 128 macro and 1.5 mW per 128 x 64 macro, 60 mW over the
  block. Logic power comes from the activity of the sustained bench run.

Hand-off views
--------------

``make`` builds these views under ``build/``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``atg_top`` with the eight placed banks.
   * - LEF
     - Abstracts of ``atg_top`` and ``atg_bank``.
   * - Liberty
     - Timing models of ``atg_top`` and ``atg_bank`` at the slow and fast corners.
   * - Verilog
     - Netlists of both levels with scan stitched.
   * - SPEF
     - Extracted parasitics of both levels.
   * - SDC
     - Constraints of both levels for the ``func`` and ``shift`` modes, with the bank port budgets.
