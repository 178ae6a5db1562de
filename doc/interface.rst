Gatineau-ATG interface specification
====================================

The gateway ``atg_top`` has four request lanes and four response lanes on each side. On the west side the
fabric station presents local requests (``west_req``) and takes rewritten responses (``west_rsp``). On the
east side the link layer takes global requests (``east_req``) and presents responses (``east_rsp``). The
page-table walker is on the fill port, and software reaches the registers over AXI4-Lite. All ports
except AXI are synchronous to ``core_clk``. AXI is synchronous to ``cfg_clk``.

Lane ``i`` of a 4-lane port uses bit ``i`` of its valid, ready and credit vectors and bits
``[80*i+79 : 80*i]`` of an 80-bit data vector or ``[40*i+39 : 40*i]`` of a 40-bit one. Bit 0 is the least
significant bit of a field.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Use
   * - ``core_clk``
     - 941 ps (1.0625 GHz) in functional mode, 5,000 ps in shift mode.
   * - ``cfg_clk``
     - 1,882 ps in functional mode, rising edges aligned with rising edges of ``core_clk``, with at most
       50 ps of skew between the two clock pins either way. 5,000 ps in shift mode.
   * - ``core_rst_n``
     - Active low, may be asserted at any time, and must then stay low for at least 4 ``core_clk`` cycles.
       Synchronised at the top (two ``core_clk`` edges).
   * - ``cfg_rst_n``
     - Active low, may be asserted at any time, and must then stay low for at least 4 ``cfg_clk`` cycles.
       Synchronised at the top (two ``cfg_clk`` edges).
   * - ``test_mode``
     - 1 bypasses both reset synchronisers. 0 in functional use.
   * - ``scan_en``
     - 1 shifts the scan chains and opens the clock gates. 0 in functional use.

The modes are ``func`` and ``shift``. Both clocks must run while their reset is asserted.

Top-level ports
---------------

West side
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``west_req_valid``
     - in
     - 4
     - A request is presented on the lane.
   * - ``west_req_ready``
     - out
     - 4
     - Registered. The lane accepts a request in this cycle.
   * - ``west_req_data``
     - in
     - 320
     - Four west requests.
   * - ``west_rsp_valid``
     - out
     - 4
     - A response header is on the lane.
   * - ``west_rsp_data``
     - out
     - 160
     - Four west responses.
   * - ``west_rsp_credit``
     - in
     - 4
     - A one-cycle pulse returns one response credit for the lane.

East side
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``east_req_valid``
     - out
     - 4
     - A global request header is on the lane.
   * - ``east_req_data``
     - out
     - 320
     - Four east requests.
   * - ``east_req_credit``
     - in
     - 4
     - A one-cycle pulse returns one request credit for the lane.
   * - ``east_rsp_valid``
     - in
     - 4
     - A response is presented on the lane.
   * - ``east_rsp_ready``
     - out
     - 4
     - Registered. The lane accepts a response in this cycle.
   * - ``east_rsp_data``
     - in
     - 160
     - Four east responses.

Fill port
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_req_valid``
     - out
     - 1
     - A miss request for a window.
   * - ``fill_req_ready``
     - in
     - 1
     - The walker takes the request in this cycle.
   * - ``fill_req_window``
     - out
     - 27
     - Window number ``w``.
   * - ``fill_rsp_valid``
     - in
     - 1
     - A fill from the walker.
   * - ``fill_rsp_ready``
     - out
     - 1
     - Registered. The gateway takes the fill in this cycle.
   * - ``fill_rsp_window``
     - in
     - 27
     - Window number ``w``.
   * - ``fill_rsp_found``
     - in
     - 1
     - 1 when the window is mapped, 0 for a negative fill (window unmapped).
   * - ``fill_rsp_node``
     - in
     - 10
     - Global node of the window.
   * - ``fill_rsp_frame``
     - in
     - 21
     - Global frame of the window.
   * - ``fill_rsp_perm``
     - in
     - 4
     - Permissions: [0] read, [1] write, [2] atomic, [3] reserved (stored as given).

Node, frame and permissions are ignored when ``fill_rsp_found`` is 0.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave is AXI4-Lite without protection signals: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The register map is given below.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_in``
     - in
     - 40
     - Bit ``4*b + c`` is chain ``c`` (0 to 3) of bank ``b`` (0 to 7). Bits 38 to 32 are the top's core
       chains, bit 39 the top's cfg chain.
   * - ``scan_out``
     - out
     - 40
     - Same numbering.

Formats
-------

Address and bank hash
~~~~~~~~~~~~~~~~~~~~~

A local address has 48 bits. The window number is ``w = address[47:21]`` and the offset is
``address[20:0]`` (2 MB windows).

.. code-block:: text

   tag   = w[26:11]                              16 bits
   fold  = tag[10:0] ^ {6'b0, tag[15:11]}        11 bits
   index = w[10:0] ^ fold                        11 bits
   bank  = index[2:0]
   set   = index[10:3]
   w[10:0] = index ^ fold                        (inverse)

West request (80 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [79:74]
     - opcode
     - [5:3] operation (0 read, 1 write, 2 atomic, 3 to 7 other), [2:0] log2 of the size.
   * - [73:68]
     - agent
     - Local agent, 0 to 63.
   * - [67:60]
     - transaction
     - Local transaction number.
   * - [59:12]
     - address
     - Local address (48 bits).
   * - [11:0]
     - attributes
     - Fabric attributes, kept in the reverse map and returned with the response.

East request (80 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [79:74]
     - opcode
     - The request's opcode.
   * - [73:72]
     - kind
     - 0 translated, 1 deferred, 2 replayed, 3 rejected.
   * - [71:62]
     - requester
     - Global requester from the remap table, 0 when the agent is unmapped.
   * - [61:52]
     - global tag
     - [61:59] bank, [58:52] tag index in that bank.
   * - [51:42]
     - node
     - Global node.
   * - [41:0]
     - global address
     - [41:21] frame, [20:0] offset.

.. list-table:: Fields by kind
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Fields
   * - translated
     - All fields valid.
   * - replayed
     - All fields valid. The link sends the payload it holds under the tag.
   * - deferred
     - Opcode, kind, requester, tag and offset valid. Node and frame are 0. The link holds the payload
       under the tag until a replayed or rejected header for that tag.
   * - rejected
     - Opcode, kind and requester valid. Node, frame and offset bits [20:1] are 0. Address bit 0 is the
       held flag. With held 1 the tag field names a payload that the link holds and must now drop. With
       held 0 the tag field is 0 and the link drops the payload of this slot.

East response (40 bits)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [39:30]
     - global tag
     - [39:37] bank, [36:30] tag index.
   * - [29:28]
     - status
     - Passed to the west response.
   * - [27:22]
     - opcode
     - Ignored. The west opcode comes from the reverse map.
   * - [21:16]
     - user
     - Passed to the west response.
   * - [15:0]
     - reserved
     - Ignored.

West response (40 bits)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - From a link response / from a local completion
   * - [39:34]
     - agent
     - Reverse map / the request
   * - [33:26]
     - transaction
     - Reverse map / the request
   * - [25:24]
     - status
     - East response / the gateway
   * - [23:18]
     - opcode
     - Reverse map / the request
   * - [17:6]
     - attributes
     - Reverse map / the request
   * - [5:0]
     - user
     - East response / 0

.. list-table:: Status
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Meaning
   * - 0
     - okay
   * - 1
     - retry (no free tag, or the pending queue is full)
   * - 2
     - fault (permission fault or unmapped agent)
   * - 3
     - unmapped window (negative fill)

Permissions
~~~~~~~~~~~

A read needs perm[0], a write perm[1] and an atomic perm[2]. Operations 3 to 7 are checked as reads.

Window entry (64 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [63]
     - valid
     -
   * - [62:47]
     - tag
     - ``w[26:11]``
   * - [46:37]
     - node
     -
   * - [36:16]
     - frame
     -
   * - [15:12]
     - perm
     - As ``fill_rsp_perm``.
   * - [11:7]
     - reserved
     - 0
   * - [6:0]
     - check
     - SEC-DED over bits [63:7].

The code is an extended Hamming (64,57) code. Data bit ``i`` (codeword bit ``7 + i``, ``i`` = 0 to 56)
takes Hamming position ``p(i)``, the ``i``-th number in 3 to 63 that is not a power of two (3, 5, 6, 7, 9,
...). Check bit ``j`` (codeword bit ``j``, ``j`` = 0 to 5) is the XOR of the data bits whose position has bit
``j`` set. Codeword bit 6 makes the parity of all 64 bits even. No bit is inverted, so the all-zero word is a
valid codeword and an invalid entry.

A nonzero syndrome with odd overall parity is a single error at the codeword bit of that position, and a
zero syndrome with odd parity is a single error in bit 6. A nonzero syndrome with even parity is a double
error.

Reverse-map entry (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

[63:58] agent, [57:50] transaction, [49:44] opcode, [43:32] attributes, [31:0] zero.

Pseudo-LRU
~~~~~~~~~~

Each set has three bits, each pointing at the half to evict next. Bit 0 picks the pair (0 for ways 0 and
1), bit 1 the way within ways 0 and 1 (0 for way 0), bit 2 the way within ways 2 and 3 (0 for way 2). A use
of a way sets every bit on its path to point away from it. The reset state is 0, which evicts way 0.

A lookup or replay that finds its window uses that way, whatever its outcome. Fills do not change the
bits. A fill writes the way that holds its window, else the lowest-numbered invalid way, else the way the
bits point at.

Transfers
---------

Handshakes
~~~~~~~~~~

* ``west_req`` and ``east_rsp`` use valid and ready. A transfer takes place in a cycle in which both are high.
  Ready is registered and does not depend on valid. A sender may change or withdraw a request that has not
  been accepted.
* ``east_req`` and ``west_rsp`` use valid and credits. The gateway sends a header only when it holds a credit
  for that lane and does not stall a header. Each credit pulse returns one credit.
* ``fill_req`` and ``fill_rsp`` use valid and ready. The gateway keeps ``fill_req_valid`` and the window stable
  until the walker takes it. ``fill_rsp_ready`` is registered and is high when the 4-entry fill FIFO has
  room and the port is open. The walker may change or withdraw a fill that has not been accepted.

Fixed latency
~~~~~~~~~~~~~

* A request accepted on ``west_req`` lane ``i`` in cycle ``t`` produces one header on ``east_req`` lane ``i`` in
  cycle ``t + 11``, whatever its outcome.
* A response accepted on ``east_rsp`` lane ``i`` in cycle ``t`` produces one response on ``west_rsp`` lane ``i``
  in cycle ``t + 9``.
* A replay (replayed header, a deferred header repeated by a replay that missed, or a rejected header with
  held 1) takes a cycle ``b`` in which ``west_req_ready[i]`` is low on some lane ``i``, and leaves on
  ``east_req`` lane ``i`` in cycle ``b + 11``. The lane and cycle are chosen by the gateway.
* A local completion takes a cycle ``b`` in which ``east_rsp_ready[i]`` is low on some lane ``i``, and leaves
  on ``west_rsp`` lane ``i`` in cycle ``b + 9``. The lane and cycle are chosen by the gateway.

No other headers appear on ``east_req`` or ``west_rsp``. When each cycle's four requests go to four
different banks and credits do not run out, all four request lanes and all four response lanes stay ready,
and the gateway translates four requests and rewrites four responses per cycle. The specification's limit
for that case is 3.96 of each per cycle in the sustained workload, with a hit latency of 11 and a response
latency of 9 cycles for all banks.

Ready falls on a lane when an accepted transfer could wait more than 3 cycles for its bank, when the lane
has no output credit, when a replay or completion takes the lane for a cycle, when a bank's completion
queue could overflow, and while the gateway is in reset or initialising.

Credits
~~~~~~~

The gateway's credit counters for ``east_req`` and ``west_rsp`` reset to zero. After a core reset each
receiver returns its initial credits as pulses, at most one per cycle per lane, starting no earlier than 4
core cycles after ``core_rst_n`` rises. A receiver grants at most 63 credits per lane. One credit is spent
per accepted transfer and per replay or completion.

A lane runs at one transfer per cycle when its receiver grants at least ``14 + d`` credits on
``east_req`` or ``12 + d`` on ``west_rsp``, where ``d`` is the number of cycles from a header on the pins to
the receiver's credit pulse for it.

Port timing
~~~~~~~~~~~

Input and output delays are measured from the rising edge of the port's clock. The setup uncertainty is
28 ps and the hold uncertainty 8 ps. The budget is the part of the cycle left inside the gateway.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Budget inside
     - Load, driver
   * - ``west_*``
     - core, 941 ps
     - 376 ps
     - 376 ps
     - 537 ps
     - 4 fF, BUFx2
   * - ``east_*``
     - core, 941 ps
     - 423 ps
     - 423 ps
     - 490 ps
     - 10 fF, BUFx2
   * - ``fill_*``
     - core, 941 ps
     - 470 ps
     - 470 ps
     - 443 ps
     - 6 fF, BUFx2
   * - ``axi_*``
     - cfg, 1,882 ps
     - 941 ps
     - 941 ps
     - 913 ps
     - 6 fF, BUFx2
   * - all ports in shift mode
     - 5,000 ps
     - 2,500 ps
     - 2,500 ps
     - 2,472 ps
     - 6 fF, BUFx2

The minimum input and output delays are 0. In functional mode ``scan_en``, ``test_mode`` and the scan ports
are static. They get a token delay of 100 ps outside (on ``cfg_clk`` for chain 39, on ``core_clk`` for the
rest), which keeps their wires short without letting a chain's far end bind the functional clock. Each
reset reaches the first flop of its synchroniser within one core cycle of the pin.

Requests
--------

First lookup
~~~~~~~~~~~~

The bank checks these cases in order. "Parked" means that an older request of the same window is still
waiting in the bank, or that a fill or invalidate of the set is in flight. A parked request is treated as
a miss even when its window is in the table. A rejected request no longer parks later requests of its
window, though its entry stays until its rejected header and its completion have been sent.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Case
     - East header
     - Completion
     - Tag
   * - Agent unmapped (remap entry not valid)
     - rejected, held 0, requester 0
     - status 2
     - none
   * - Hit, permission fault
     - rejected, held 0
     - status 2
     - none
   * - Hit, no free tag
     - rejected, held 0
     - status 1
     - none
   * - Hit
     - translated
     - none (link responds)
     - taken
   * - Miss or parked, no free tag
     - rejected, held 0
     - status 1
     - none
   * - Miss or parked, pending queue full
     - rejected, held 0
     - status 1
     - none
   * - Miss or parked
     - deferred
     - none yet
     - taken, kept until the end

A deferred request that misses and does not park sends a miss request for its window unless it or an older waiting
request of the same bank already has one outstanding for that window. A parked request sends none until a
replay of it misses.

Deferred requests
~~~~~~~~~~~~~~~~~

A deferred request is replayed after a fill of its set, in the order in which the bank first looked its
requests up. Each replay produces one header under the request's tag.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Replay finds
     - East header
     - Completion
     - Tag
   * - Hit, permitted
     - replayed
     - none (link responds)
     - kept until the response
   * - Hit, permission fault
     - rejected, held 1, the tag
     - status 2
     - freed
   * - Miss (window evicted or not yet filled)
     - deferred again
     - none
     - kept, new miss request under the rule above
   * - Negative fill for its window
     - rejected, held 1, the tag
     - status 3
     - freed

For one tag the link therefore sees one deferred header, possibly more deferred headers, and then
one replayed or held rejected header. A fill of a set replays every waiting request of that set, not only
those of the filled window.

Responses and local completions
-------------------------------

The link answers each translated or replayed header with one response carrying its global tag. The
gateway reads the reverse-map entry of that tag, rewrites the header as in the west response table and
frees the tag. A response for a tag that is not in use (not yet given, already answered, deferred and not
yet replayed, or released by a rejection) has no defined result.

A local completion carries the agent, transaction, opcode and attributes of its request, the status from
the tables above and user 0. The testbench matches local completions to requests by agent and
transaction.

Misses and fills
----------------

Each miss request carries a window that a waiting request needs. The walker must answer every miss
request with one fill for the same window, found or not, in any order and after any delay. A fill for a
window that nobody waits for is written into the table like any other. A fill for a window already in the
table overwrites that way.

A fill accepted outside an invalidate is written into its row within 74 core cycles of its acceptance. A
request accepted 74 or more cycles after the fill sees the new row.

A negative fill writes no entry. A fill, negative fill or invalidate writes all four ways of its set back,
corrected, and a way with a double error, other than the one the fill writes, is written back invalid.

A request racing a negative fill of its window is either ended by it or deferred again and asked for again.
Which happens is free.

ECC_INJECT is applied to the first fill with ``fill_rsp_found = 1`` that leaves the fill FIFO for its bank
after the core cycle in which the write's ``axi_bvalid`` rises, which can be a fill accepted before the
write. A found fill leaving earlier may or may not take it. Mode 1 flips bit A and mode 2 flips bits A and B
of the 64-bit codeword written for that window. With bit A equal to bit B, mode 2 leaves the word unchanged.
The setting then returns to mode 0. Negative fills and invalidates leave it in place.

Register map
------------

The registers are on ``cfg_clk``. Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - STATUS
     - read only
     - [0] initialisation done (all banks), [1] invalidate busy, [2] invalidate done, [3] invalidate
       error
   * - 0x004
     - INVALIDATE
     - write only
     - [9:0] node
   * - 0x008
     - ECC_INJECT
     - read, write
     - [1:0] mode (0 off, 1 single, 2 double, 3 reserved), [13:8] bit A, [21:16] bit B
   * - 0x010
     - ECC_LOG
     - read, write clears
     - [0] valid, [1] double, [2] overflow, [5:3] bank, [13:6] set, [15:14] way
   * - 0x014
     - ECC_SINGLE_COUNT
     - read, write clears
     - [15:0] single-error events, saturating
   * - 0x018
     - ECC_DOUBLE_COUNT
     - read, write clears
     - [15:0] double-error events, saturating
   * - 0x100 + 4a
     - REMAP[a], a = 0 to 63
     - read, write
     - [9:0] global requester, [31] valid

Access rules
~~~~~~~~~~~~

* Bits not listed read 0 and are ignored on write. The registers reset to 0.
* An address not in the table, including any address with bits [1:0] not 0, gives SLVERR with read data
  0, and a write to it has no effect. A write to STATUS and a read of INVALIDATE also give SLVERR.
* A write with ``wstrb`` 0 to a writable register, INVALIDATE while busy included, has no effect and gives
  OKAY. Any other ``wstrb`` writes the whole register.
* The slave holds one write and one read. It takes the write address and data in either order or
  together, answers after both, and takes no further write until BVALID has been accepted. It takes no
  further read until RVALID has been accepted. A read and a write of one register at the same time
  return either the old or the new value.
* A read of a core-domain register returns its value in some core cycle between the read's acceptance
  and RVALID.

Register behaviour
~~~~~~~~~~~~~~~~~~

* REMAP: a write takes effect for requests accepted after the core cycle in which ``axi_bvalid``
  rises. A request accepted earlier may see either value.
* INVALIDATE: a write when no invalidate is busy starts one for that node and gives OKAY. From the write's
  BVALID on, STATUS reads busy 1, done 0 and error 0 until the walk ends, then busy 0 and done 1. A write
  with a nonzero ``wstrb`` while busy gives SLVERR and has no effect.
* ECC_INJECT: mode 3 must not be written. Reads return the setting, with mode 0 once a fill has taken it.
* ECC_LOG: the first event after a clear is logged with valid 1. Of several events in one cycle, a double
  error is logged ahead of single errors, then the lowest bank, and overflow is set. An event while valid
  is 1 sets overflow and changes nothing else. A write clears the log, and an event in the cycle of the
  clear is logged after it.
* Counters: every event of every bank counts, several per cycle if several banks report. A write clears
  the counter, and events in the cycle of the clear count after it.

An event is one lookup, replay or maintenance read of a row that finds an error. It reports the worst way
of the row (a double error before a single error, then the lowest way). A lookup does not correct the
stored row, so repeated lookups of one row report the error again until a fill, negative fill or invalidate
of the row writes it back.

Invalidate by node
~~~~~~~~~~~~~~~~~~

When an invalidate starts, ``fill_rsp_ready`` falls and stays low until the invalidate ends. Fills accepted
before it fell are written first. Then each entry in the banks whose node matches is made invalid, and
the other entries of each row are written back corrected. A request accepted after STATUS reads done
translates to that node only through a fill accepted after the start. The walker must offer, from the
start on, only fills that already reflect the change behind the invalidate.

Resets of one domain
--------------------

A reset of one domain leaves the other domain's ports running. Cycles below are counted in the reset's
own clock from its pin, with ``test_mode`` at 0. They hold for a core reset of at least 4 core cycles. A
shorter one is not supported: after a pulse of 1 or 2 cycles, stale headers, responses and local
completions can leave, and ``fill_rsp_ready`` can rise during the initialisation walk.

.. list-table:: Ports under a reset of one domain
   :header-rows: 1
   :widths: 26 40 34

   * - Ports
     - Core reset alone
     - Cfg reset alone
   * - ``west_req_ready``, ``east_rsp_ready``, ``fill_rsp_ready``
     - Low from at most 4 core cycles after ``core_rst_n`` falls until the initialisation walk ends, at
       most 300 core cycles after ``core_rst_n`` rises.
     - Not affected.
   * - ``west_req_valid``, ``west_req_data``, ``east_rsp_valid``, ``east_rsp_data``, ``fill_rsp_valid``
       and the fill fields
     - Not taken while the readies are low. A request or response offered in the first cycle after the
       walk is taken like any other.
     - Not affected.
   * - ``east_req_valid``, ``west_rsp_valid``, ``fill_req_valid``
     - Low from at most 4 core cycles after ``core_rst_n`` falls. After the release they stay low until
       a transfer accepted after the walk brings a header, completion or miss request.
     - Not affected.
   * - ``east_req_data``, ``west_rsp_data``, ``fill_req_window``
     - Valid only together with their valid bit.
     - Not affected.
   * - ``east_req_credit``, ``west_rsp_credit``
     - The counters restart at zero. The receiver returns its initial credits no earlier than 4 core
       cycles after ``core_rst_n`` rises (Credits).
     - Not affected.
   * - ``fill_req_ready``
     - Has no effect while ``fill_req_valid`` is low. The walker drops its outstanding miss requests.
     - Not affected.
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - Low as for the core readies, and for up to two cfg cycles more.
     - Low from at most 4 cfg cycles after ``cfg_rst_n`` falls until at most 4 cfg cycles after it rises.
   * - ``axi_bvalid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - A transfer in flight is completed with its response.
     - Low from at most 4 cfg cycles after ``cfg_rst_n`` falls. A transfer in flight is abandoned, and no
       response is given for it.
   * - AXI inputs
     - An access waiting for a ready is accepted once the readies rise. The first access after the
       reset is handled like any other.
     - As for a core reset. The master must drop its transfer in flight when ``cfg_rst_n`` falls.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - No function outside shift mode.
     - No function outside shift mode.

With ``test_mode`` at 1 both synchronisers are bypassed and each reset acts from its pin.

.. list-table:: State under a reset of one domain
   :header-rows: 1
   :widths: 26 40 34

   * - Item
     - Core reset alone
     - Cfg reset alone
   * - AXI write in flight
     - May or may not take effect before the reset clears the register.
     - May or may not take effect.
   * - Headers in flight, tags, waiting requests, miss requests, credits
     - Dropped. Credit counters restart at zero.
     - Not affected.
   * - Table, remap, ECC log and counters, ECC_INJECT
     - Cleared (table by the walk).
     - Kept.
   * - STATUS [3:1]
     - An invalidate cut short reads busy 0, done 1, error 1. Otherwise done and error are kept.
     - Done and error cleared. Busy follows a walk that is still running, and done is set when it ends.

The link layer and the fabric station reset their port state (credits and outstanding transfers)
together with ``core_rst_n``, and the walker drops its outstanding miss requests. An invalidate written
just before a core reset ends either with no walk (done 0, error 0) or cut short (done 1, error 1).

Where requests meet
-------------------

One window on one lane
~~~~~~~~~~~~~~~~~~~~~~

Requests of one lane for one bank reach it in acceptance order. For requests of one window the bank's result
is that of a table looked up in that order: once a request of the window waits, later ones wait behind it
and are replayed after it. Each header leaves at its fixed cycle.

One window across lanes
~~~~~~~~~~~~~~~~~~~~~~~

Requests on different lanes accepted within 3 cycles of each other may reach their bank in either order.
Requests accepted 4 or more cycles apart reach it in acceptance order. The outcomes follow the bank's
order as on one lane, so two requests of a missing window may both be deferred with either one replayed
first. The headers still leave at their fixed cycles. A replayed header leaves in the slot of its replay
token, so replayed headers of one bank on different lanes may leave up to 3 cycles out of the order in which
the bank replayed them.

One bank from several lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to four requests for one bank may be accepted in one cycle. They are looked up in up to four cycles,
and each still leaves at its acceptance cycle plus 11.

Lookup against a fill of its set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup that reads the row before a fill's read sees the old row. A lookup that reaches the bank while
the fill is in flight is deferred, even for another window of the set, and replayed after the fill. A
lookup after that sees the new row. A request racing a fill can therefore be translated with the old entry,
translated with the new one, or deferred and replayed. Which of these happens is free.

Fill against fill and fills against invalidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Maintenance ops of one bank run one at a time in the order the fill FIFO hands them over. Two fills for
one window leave the later one in the table. Fills and invalidates do not overlap, as described under
Invalidate by node.

Invalidate against lookup
~~~~~~~~~~~~~~~~~~~~~~~~~

A request accepted while an invalidate walk runs may be translated with the old entry if its lookup comes
before the walk reaches its set, and is deferred if it reaches the bank while that set's op is in flight.

Remap write against request
~~~~~~~~~~~~~~~~~~~~~~~~~~~

As given under Register behaviour.

AXI access against a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

As given in the reset table. An access waiting for a ready (valid high, not yet accepted) is accepted
once the readies rise, and the first access after either reset is handled like any other.

A response against its own tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag is in use from the header that takes it until its response or its held rejection. The reverse map is
read before the tag is freed, so a response is always rewritten with the entry of the request that holds the tag. A tag
released by a held rejection is not handed out again until that rejected header has left, so the link
does not see a new use of the tag before the drop.

Tag choice
~~~~~~~~~~

The bank chooses the tag index from its free tags. The order is free. The testbench checks only that a
header does not take a tag that is still in use.

Replays and completions against delayed transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay or completion takes a lane cycle in which that lane accepts nothing, so it does not share an output
cycle with a request or response of that lane, whatever the waits inside the gateway.

Bank partition ports
--------------------

``atg_bank`` is instantiated eight times with the same ports and no parameter other than
``PENDING_DEPTH``. It does not know its number. It drives global tag bits [61:59] of ``req_out_data``
as 0, and the top inserts the bank number. All its ports are synchronous to ``core_clk``.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 32 10 58

   * - Port
     - Width
     - Meaning
   * - ``core_clk``
     - 1
     -
   * - ``core_rst_n``
     - 1
     - Synchronous active-low reset from a top register.
   * - ``scan_en``
     - 1
     - Scan shift and clock-gate test enable.
   * - ``scan_in``
     - 4
     - Chains 0 to 3.
   * - ``req_in_valid``
     - 1
     - A lookup, replay token or maintenance op issues in the next cycle.
   * - ``req_in_kind``
     - 2
     - 0 lookup, 1 replay token, 2 maintenance.
   * - ``req_in_lane``, ``req_in_wait``
     - 2, 2
     - Lane, and wait spent in the lane queue, returned on ``req_out_lane`` and ``req_out_wait``.
   * - ``req_in_opcode``, ``req_in_agent``, ``req_in_txn``, ``req_in_attr``
     - 6, 6, 8, 12
     - Fields of the west request.
   * - ``req_in_requester``, ``req_in_requester_valid``
     - 10, 1
     - Remap result. Valid 0 when the agent is unmapped.
   * - ``req_in_tag``, ``req_in_set``
     - 16, 8
     - Window tag ``w[26:11]`` and set ``index[10:3]``, also for maintenance ops.
   * - ``req_in_offset``
     - 21
     - Address offset.
   * - ``maint_op``
     - 2
     - With kind 2: 0 fill, 1 negative fill, 2 invalidate node.
   * - ``maint_node``, ``maint_frame``, ``maint_perm``
     - 10, 21, 4
     - Fill data. ``maint_node`` is also the node to invalidate.
   * - ``maint_inject_mode``, ``maint_inject_bit_a``, ``maint_inject_bit_b``
     - 2, 6, 6
     - Injection for a fill.
   * - ``rsp_in_valid``
     - 1
     - A response or completion token.
   * - ``rsp_in_kind``
     - 1
     - 0 response, 1 completion token.
   * - ``rsp_in_lane``, ``rsp_in_wait``
     - 2, 2
     - Returned on ``rsp_out_lane`` and ``rsp_out_wait``.
   * - ``rsp_in_index``
     - 7
     - Tag index.
   * - ``rsp_in_status``, ``rsp_in_user``
     - 2, 6
     - From the east response.
   * - ``miss_ready``
     - 1
     - The top takes the miss request.

.. list-table:: Outputs
   :header-rows: 1
   :widths: 32 10 58

   * - Port
     - Width
     - Meaning
   * - ``scan_out``
     - 4
     - Chains 0 to 3, tied low in the RTL and stitched by the flow.
   * - ``req_out_valid``, ``req_out_lane``, ``req_out_wait``, ``req_out_data``
     - 1, 2, 2, 80
     - East header in the east request format.
   * - ``rsp_out_valid``, ``rsp_out_lane``, ``rsp_out_wait``, ``rsp_out_data``
     - 1, 2, 2, 40
     - West response.
   * - ``replay_post``
     - 1
     - Pulse: one more replay is ready.
   * - ``complete_post``
     - 1
     - Pulse: one more local completion is ready.
   * - ``cq_credit``
     - 1
     - Pulse: one completion queue reservation comes back.
   * - ``miss_valid``, ``miss_tag``, ``miss_set``
     - 1, 16, 8
     - Miss request. Tag and set hold the last request while ``miss_valid`` is low (zero after reset).
   * - ``ecc_valid``, ``ecc_double``, ``ecc_set``, ``ecc_way``
     - 1, 1, 8, 2
     - One ECC event, at most one per cycle. Double, set and way hold the last event while ``ecc_valid`` is
       low (zero after reset).
   * - ``init_done``
     - 1
     - The post-reset walk has finished. Stays high until the next reset.
   * - ``maint_busy``
     - 1
     - A maintenance op is between its read slot and the end of its in-flight period.

Bank port timing
~~~~~~~~~~~~~~~~

Every bank input goes into a flop before any logic, and every output comes straight from a flop, apart
from clock, reset and scan. One set of budgets therefore serves all eight placements. Delays are measured
from the mean clock arrival at the bank's flops. The top keeps its share of each cycle for the spine
crossing, and the bank keeps the rest, less the 28 ps of setup uncertainty.

The plan gave the top 700 ps of each functional cycle on every data port, 200 ps on ``core_rst_n``, a
token 100 ps on the scan ports, which are static in ``func``, and 2,500 ps of the 5,000 ps shift cycle.
Each pin group's budget is the worst that the eight placements of the flat run F13 needed at the slow and
fast corners, with a margin of 5 ps on inputs, 15 ps on output maximums, 75 ps on the scan ports' maximums and
40 ps on output minimums. An
input or shift budget is never less than the plan's share, a functional output's never less than 150 ps,
and no minimum is above zero. One figure serves
both corners. The plan derives the margins (section *Port budgets*). These are the figures that the
bank's constraints state and that its flow and sign-off close against.

.. include:: tables/bank_port_budgets.rst

The bank's reset has no register at its pin and fans out to every flop. Its top register stands at the
bank's column, so it needs little time outside.

With acceptance in cycle 0 and a wait of ``w`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Cycle at the pins
     - Note
   * - ``req_in_*``, ``maint_*``
     - ``2 + w``
     - Lookup issues in ``3 + w``. A maintenance op is presented in the cycle before its read slot.
   * - ``req_out_*``
     - ``7 + w``
     -
   * - ``rsp_in_*``
     - ``2 + w``
     - Reverse-map read in ``3 + w``.
   * - ``rsp_out_*``
     - ``5 + w``
     -

A replay token brings no request fields. The bank issues its oldest posted entry in its slot. A completion
token brings no response fields, and the bank sends the local completion that it posted first of those not
yet sent. Each post pulse stands for one token.

The bank posts at most one local completion a cycle. Completions of first lookups are posted in the order
of their lookups, and those of pending entries oldest request first. When both kinds wait, they are posted
in turn. The first lookups go first, unless the previous post was theirs while a pending entry's completion
was already waiting. A ready completion is therefore posted within max(32, 2 x ``PENDING_DEPTH``) cycles,
and when it is posted at most 15 + ``PENDING_DEPTH`` posted completions of its bank wait ahead of it, every
one of which is sent before it (32 cycles and 27 completions at the default ``PENDING_DEPTH`` of 12; 40
cycles and 35 completions at 20).

A miss request is taken in a cycle in which ``miss_valid`` and ``miss_ready`` are both high at the pins.
The bank sees ``miss_ready`` through its input register, so its miss outputs may still show the taken
request for two more cycles, and the top must not take a request from the same bank again in those two
cycles.
