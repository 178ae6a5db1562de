Gatineau-ATG design plan
========================

Gatineau-ATG is the address translation gateway between the on-die coherent fabric to the west and the
scale-out link layer to the east. It turns 80-bit local request headers into global headers and rewrites
the 40-bit response headers that come back, up to four of each per cycle at 1.0625 GHz (941 ps) in ASAP7.
Payloads wait in a fixed delay line in the fabric, so the gateway puts a request header on the east pins
11 cycles after accepting it and a response header on the west pins 9 cycles after accepting it, whichever
bank serves it. Eight identical translation banks (``atg_bank``, instances ``u_bank_0`` to ``u_bank_7``)
each hold a 4-way, 256-set table of 2 MB windows in two SRAM macros. They sit in two rows of four on either
side of a horizontal spine that holds the whole top level (``atg_top``): the ingress at the west end, the
egress at the east end, the crossbars along the spine, and the fill unit and control block in the middle.

What is seen at the ports and registers, and the outcome wherever requests meet, is fixed in the
*Gatineau-ATG interface specification*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Place
     - Job
   * - ``atg_ingress``
     - spine, west end
     - Bank hash on the input path, four in-order lane queues, slot calendars, ready rule, dispatch
       registers, replay tokens, maintenance booking, west response release buffers, east request credit
       counters, completion queue reservations.
   * - ``atg_remap_table``
     - spine, west end
     - 64 local agents to 10-bit global requesters in flops, four read ports, written over AXI.
   * - ``atg_request_crossbar``
     - spine, each column
     - Four forward lane buses with a 4:1 select per bank, the maintenance bus, and four return lane
       buses merged by AND-OR.
   * - ``atg_response_crossbar``
     - spine, each column
     - The same for responses.
   * - ``atg_egress``
     - spine, east end
     - East request release buffers, four lane queues on ``east_rsp``, response calendars and ready rule,
       completion tokens, west response credit counters.
   * - ``atg_fill_unit``
     - spine, middle
     - Miss requests of the eight banks to ``fill_req``, fills from ``fill_rsp`` into a 4-entry FIFO and on
       to the ingress as maintenance ops, ECC injection, the invalidate walk.
   * - ``atg_control``
     - spine, middle
     - AXI4-Lite slave on ``cfg_clk``, registers, ECC log and counters, the 2:1 crossing.
   * - ``atg_bank``
     - partition
     - Lookup pipeline, pending queue, fills and invalidates, tags and reverse map, completion queue,
       post-reset walk.

Pipelines
---------

Cycle 0 is the cycle in which a transfer is accepted (valid and ready both high). A transfer that waits
``w`` cycles (0 to 3) in its lane queue shifts the later bank stages by ``w``. The release buffer at the
far end takes that up again, so the pin cycle does not depend on the wait.

.. list-table:: Request pipeline
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Place
     - Work
   * - 0
     - west end
     - Bank hash on the input path, west input register, acceptance counted for the next ready.
   * - 1
     - west end
     - Slot chosen, remap read, dispatch register (loaded at the end of cycle ``1 + w``).
   * - 2
     - spine
     - Crossing to the bank input register.
   * - 3
     - bank
     - Hazard check, SRAM read issues to both macros.
   * - 4
     - bank
     - SRAM data, SEC-DED correction of four ways.
   * - 5
     - bank
     - 4-way compare, permission check, pseudo-LRU update.
   * - 6
     - bank
     - Header build, tag allocation, reverse-map write, bank output register.
   * - 7
     - spine
     - Crossing to the east release buffer.
   * - 8 to 10
     - east end
     - Held in the release buffer, east output register loaded at the end of cycle 10.
   * - 11
     - pins
     - Header on ``east_req_*``.

.. list-table:: Response pipeline
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Place
     - Work
   * - 0
     - east end
     - East input register, bank taken from global tag bits [9:7].
   * - 1
     - east end
     - Slot chosen, dispatch register (end of cycle ``1 + w``).
   * - 2
     - spine
     - Crossing to the bank input register.
   * - 3
     - bank
     - Reverse-map read.
   * - 4
     - bank
     - Header rewrite, tag freed, bank output register.
   * - 5
     - spine
     - Crossing to the west release buffer.
   * - 6 to 8
     - west end
     - Held in the release buffer, west output register loaded at the end of cycle 8.
   * - 9
     - pins
     - Header on ``west_rsp_*``.

An accepted request leaves east on its lane in cycle 11, and an accepted response leaves west on its lane
in cycle 9, whatever the outcome. A request that waited three cycles reaches the east end in
cycle 10, which is the cycle in which the output register loads, so the release buffer passes such an
arrival straight to the output register. The same holds for a response in cycle 8. There is therefore no
spare cycle in this numbering. A second register stage on a spine crossing would cost one cycle of the wait
bound.

A transfer is held in the release buffer for at most three cycles (8 to 10 for a request that did not
wait), and a lane accepts at most one transfer per cycle, so three entries per lane are enough. An entry is
chosen by its release cycle modulo 3, and an arrival due in the current cycle bypasses the entries. An
assertion in each release buffer fires when a transfer arrives after its release cycle.

Lanes and crossbars
-------------------

Each of the four request lanes and four response lanes has an in-order queue at its receiving end. A lane
dispatches at most one item per cycle, whether a request, a replay token or a completion token. Because
the bank pipeline has a fixed depth, each lane bus then has a single driver in each cycle, both on the way
to the banks and on the way back.

* Forward: four request lane buses run from the ingress along the spine. At each column the request
  crossbar picks, for each of the two banks there, the lane whose dispatch names that bank (4:1 select).
  When no lane names the bank, the maintenance bus may drive its input instead.
* Return: each bank drives its output onto the return bus of the lane named in it. The crossbar merges the
  eight bank outputs by AND-OR and inserts the bank number into global tag bits [61:59].
* The response crossbar does the same for responses, east to the banks and back west.

Each bank takes at most one lookup slot and one response slot per cycle.

Slot calendar and ready rule
----------------------------

The ingress keeps for each bank a calendar of the next eight dispatch cycles. A request accepted in cycle
``t`` on lane ``L`` for bank ``b`` is booked in the earliest cycle ``s`` in which ``b`` is free, with
``max(t + 1, last_L + 1) <= s <= t + 4``, where ``last_L`` is the lane's previous dispatch. It dispatches in
``s``, so it waits ``s - t - 1`` cycles. A slot is the cycle in which the item loads its dispatch register.
The hash is on the input path so that the bank is known in the acceptance cycle and a request can dispatch
in ``t + 1``.

Ready is a register. In cycle ``t - 1``, after the requests of that cycle are booked, the ingress computes
for each lane ``L``:

* ``E_L = max(t + 1, last_L + 1)``, the lane's earliest dispatch,
* ``m_L``, the smallest number of free slots in ``[E_L, t + 4]`` over all eight banks, with maintenance
  reservations counted as taken,
* ``c``, the smallest completion queue credit count over all banks.

The lanes are ranked in a rotating priority order. The lane of rank ``k`` (1 to 4) is ready in cycle ``t``
when ``m_L >= k``, ``c >= k``, it holds an east request credit, no replay bubble is placed on it, all banks
have finished their post-reset walk and no reset is active.

The wait bound of 3 cycles follows from the ranks. In cycle ``t`` the ready lanes book in rank order. The
lane of rank ``k`` meets at most ``k - 1`` bookings made before it in that cycle, and each of them takes at
most one slot of any one bank. Its bank had at least ``k`` free slots in ``[E_L, t + 4]``, so at least one
remains and the request dispatches by ``t + 4``. Maintenance ops booked in cycle ``t`` land beyond ``t + 4``,
and those booked earlier were already counted as taken. When each cycle's four requests go to four
different banks, each request finds its bank free in ``t + 1``, nothing waits, and all four lanes stay
ready.

The scheduler splits the booking in two to keep the path from the input pins short. A request accepted
in cycle ``t`` lands in slot ``t + 1`` when its lane may dispatch then, the bank's slot ``t + 1`` is free and
no lane ranked above it has a request for that bank. This is decided from the pins and registered. Every
other request is pending, and in cycle ``t + 1`` a chain places the pending requests in the rank order of
cycle ``t``, each on the earliest free slot in ``[t + 2, t + 4]`` that its lane allows. Landing and chain
together give the greedy rank-order booking above.

The ready rule for cycle ``t + 1`` is computed in cycle ``t`` from the calendar after that cycle's chain and
a short test on the pins. In a clean cycle every acceptance lands in ``t + 1`` and the rule is exact. In any
other cycle each acceptance is counted as taking a slot of every bank in ``[t + 2, t + 4]``, and each
accepting lane as ending its window at ``t + 4``. The rule then never makes a lane ready that the exact
rule would not, so the wait bound of 3 holds. Both outcomes are registered beside the clean test, and the
ready output selects between them. The price is throughput when banks collide. Random banks give fewer
translations per cycle than an exact rule would, as measured under Verification.

The egress runs the same calendar and rule for reverse-map read slots, with west response credits in place
of east request credits and without the completion queue term.

Scheduling priorities
---------------------

* A booked request keeps the slot it was given at acceptance.
* Replay tokens come next. A bank pulses ``replay_post`` for each pending entry that becomes ready, and the
  ingress counts the posts per bank and serves the banks in round-robin order. A token takes the lane of
  rank 1 in a cycle in which the rule makes that lane ready (so it has an east credit and a slot for any
  bank). The lane is held not ready for that cycle (the bubble) and the token is booked as its item. It
  dispatches with kind replay, the bank issues its oldest posted entry in that slot, and
  the resulting header leaves east on the token's lane at bubble cycle plus 11.
* Completion tokens work the same way at the egress. A bank pulses ``complete_post`` for each local
  completion that is ready. The egress bubbles one ``east_rsp`` lane, spends a west response credit, and
  dispatches a completion token. The bank sends the completion in its response slot, and it leaves west at
  bubble cycle plus 9.
* Maintenance ops (fills, negative fills, invalidates) are booked by the ingress from requests of the fill
  unit, one start per cycle over all banks, at most one op per bank at a time. An op booked in cycle ``t``
  reserves its read slot ``t + 6`` and its write slot ``t + 9``, both beyond every lane window, so it cannot
  compete with a booked request. The next op for the same bank is booked only after the bank has raised
  ``maint_busy`` for the previous one and dropped it again, so a bank starts at most one op every 16
  cycles.
* The fill unit takes miss requests from the eight banks in round-robin order.

Bank
----

Hazards
~~~~~~~

A lookup issues in cycle 3, the cycle its set address goes to the SRAMs. In that cycle its set is
compared with every valid pending entry, with the older lookups still in stages 4 to 6, and with any fill
or invalidate of the bank that is in flight. The match vector travels with the lookup to stage 5, where
the windows decide.

* A hit completes (translated) unless an older matching pending entry holds its window, or an older lookup
  of its window still in the pipeline has missed or parked.
* An older lookup of the same window that hit does not park it.
* A lookup parks (deferred) behind the older entries, in age order, when it matches an older pending entry
  of its window, an older in-pipeline lookup of its window that missed or parked, or issues while a fill or
  invalidate of its set is in flight.

A miss in a set therefore does not hold up hits to other windows of that set.

Misses, fills and replays
~~~~~~~~~~~~~~~~~~~~~~~~~

A miss parks in the pending queue and sends a miss request (tag and set) unless an older entry already has
one outstanding for the same window. Each entry keeps one bit for that.

A fill or invalidate reads the row in its read slot ``s`` and writes it in ``s + 3``. It is in flight from
``s + 1`` to ``s + 5``. A lookup of its set issued then is deferred, and one issued from ``s + 6`` on sees the
new row. Its replay scan of the set runs in ``s + 6``, so a lookup that read the old row and parked late is
still replayed. After a fill's write, the entries of its set become ready and are replayed in age order. A
replay that misses keeps its entry and its age, and sends a new miss request under the same rule (none
while its own earlier one or an older request's for the window is unanswered), so an eviction cannot
strand it. An entry parked behind others becomes ready when no older entry of its set and
window is left and no fill of its set is in flight.

Replays issue in the bank in age order, but the east slot of a replay is that of its token, and tokens on
different lanes wait for the bank for different times. Two replays of one bank can therefore leave east up
to 3 cycles out of age order when their tokens sit on different lanes (seen in the bench runs cfg_reset and
core_reset, one cycle apart). The order of replayed headers across lanes is free, and the link must not
rely on it.

A fill reads all four ways, reuses the way that holds the same window, else the lowest invalid way, else the
pseudo-LRU victim. The macros have no write mask. A fill, negative fill or invalidate writes all four ways of
its set back, corrected, and a way with a double error, other than the one the fill writes, is written back
invalid.

A negative fill (window unmapped) ends every entry parked on its window. Each gets a replay-like east slot
carrying a rejected header with the held flag and its tag, so the link drops the payload it holds, and a
local completion with status 3 sent from the entry. The full scan of the set then runs for the other
entries. A replay that finds a permission fault ends the same way with status 2.

Retries and the pending queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first lookup that needs a tag when none is free, or that must park when the pending queue is full, is
rejected and answered with a retry completion. The pending queue has ``PENDING_DEPTH`` entries (12 by
default, 8 to 20 allowed), kept in age order.

Tags and reverse map
~~~~~~~~~~~~~~~~~~~~

Each bank has 128 tags on a free list. A translated or deferred request takes one in stage 6 and writes its
local agent, transaction, opcode and attributes into the reverse map (a 128 x 64 1R1W macro). A deferred
request keeps its tag through its replays. The tag is freed by the response in its stage 4, or after a
rejection of a deferred request once both its rejected header and its completion have been sent.

A tag released in the stage 6 of its rejected header (held flag set) goes back on the free list a cycle
later, so a new header under that tag reaches stage 6 at least four cycles after the rejected one. The
rejected header leaves east at most 5 cycles after its stage 6, and a new header leaves at least 2 cycles
after its stage 6, so the link sees the drop before any new use of the tag. The least gap seen in the bench
runs is 7 cycles.

Completion queue
~~~~~~~~~~~~~~~~

Local completions of first lookups (unmapped agent, permission fault, retry) wait in a 16-entry completion
queue per bank until a completion token sends them. Entries that were parked send their later completion
from their pending entry and need no queue entry. The ingress holds a reservation counter per bank,
reset to 16. Acceptance of a request for bank ``b`` takes one. The bank pulses ``cq_credit`` to return it
when the request resolves without a queue entry (translated or deferred), or when its queued completion
has been sent. The queue cannot overflow, because each entry holds one of the 16 reservations.

The queue and the pending entries post their completions one a cycle, taking turns when both have one
waiting, and a completion token sends the completion posted first. A list of 16 + ``PENDING_DEPTH``
places (28 at the default depth of 12), one bit per post (queue or pending entry), keeps that order, and the
pending queue keeps its posted entries in a list of ``PENDING_DEPTH`` places of its own.

The bounds follow from the turns. A queued completion waits behind at most 15 unposted queue completions
(16 places), and each of those posts, and its own, may follow a pending entry's post: it is posted within
16 + 16 = 32 cycles of being ready. A pending entry's completion waits behind at most ``PENDING_DEPTH`` - 1
older entries' posts, and each of those, and its own, may follow a queue post: it is posted within
2 x ``PENDING_DEPTH`` cycles, as when one negative fill ends every entry of one window while first lookups
keep being rejected. So a ready completion is posted within max(32, 2 x ``PENDING_DEPTH``) cycles: 32 at
depths 8 to 16, 40 at 20. A posted completion not yet sent holds a queue place or a pending entry, and the
completion itself holds one of the 16 + ``PENDING_DEPTH``, so when it is posted at most 15 +
``PENDING_DEPTH`` others stand ahead of it; tokens send in post order, so each of them goes first (27 at
12, 35 at 20).

Pseudo-LRU
~~~~~~~~~~

Each set has a 3-bit tree in flops (768 flops per bank). A lookup or replay that finds its window marks
that way as used. Fills do not change the tree.

SEC-DED
~~~~~~~

Each 64-bit entry carries seven check bits over its 57 data bits in an extended Hamming code. The all-zero
word is a valid codeword and reads as an invalid entry. A single-bit error is corrected in use and logged, and a
double error makes that way invalid for the lookup and is logged. Each lookup or maintenance read reports
at most one event, the worst of its four ways. A lookup does not write the corrected word back. The next
fill or invalidate of the row does.

Post-reset walk
~~~~~~~~~~~~~~~

After a core reset each bank writes zero into every row of both macros (256 cycles) and then raises
``init_done``. No port accepts a transfer before all eight banks are done.

Flow control
------------

Credits
~~~~~~~

East request lanes and west response lanes are credited by their receivers. The counters are 6 bits wide,
reset to zero, and filled by the receivers' initial credit pulses.

The east request credits are counted in the ingress, next to the ready logic that spends them, although
the credit pulses arrive at the east edge. The egress registers ``east_req_credit`` at the east edge and
sends it across the spine registered. The ingress spends one credit at each acceptance and at each replay
bubble. This is safe because spending and checking happen in one place, and each spent credit becomes a
transfer 11 cycles later. A returned credit reaches the counter two registers late, which can only make
the count lower than the link's free space, not higher.

The cost is a longer loop. A credit spent in cycle 0 is used on the pins in cycle 11. If the link returns it
``d`` cycles later, it reaches the counter at the end of cycle ``12 + d`` and can be spent again in cycle
``14 + d``. A lane therefore runs at one transfer per cycle when the link grants at least ``14 + d`` credits.
The west response credits mirror this. They are registered at the west edge and counted in the egress,
and a fabric station that returns a credit ``d`` cycles after the transfer needs to grant ``12 + d``.

Tag loop
~~~~~~~~

A tag taken in cycle 6 is held while the header goes to the pins (cycle 11), for the link's round trip
``R`` (header on ``east_req`` to its response accepted on ``east_rsp``), through the response pipeline to the
free in stage 4 with up to 3 cycles of wait, and for one more cycle before the free list hands it out
again.

.. code-block:: text

   hold = (11 - 6) + R + (4 + 3) + 1 = R + 13 cycles

At one allocation per cycle a bank needs ``R + 13`` tags, so 128 tags sustain one lookup per cycle while
``R + 13 <= 128``, that is ``R <= 115``, a round trip under 116 cycles. Deferred requests hold their tags
through the miss, fill and replay as well, so misses lower that bound. Past it, lookups are rejected with
retry.

Completion queue depth
~~~~~~~~~~~~~~~~~~~~~~

A request that needs no queue entry returns its reservation through the stage 6 output register, the spine
crossing, the register at the west end and the counter update. For a request that dispatched in cycle
``s`` the reservation can be spent again in cycle ``s + 9``. The reservations out at any time then belong to
requests with dispatch slots in ``[t - 8, t + 4]``, at most 13 for one bank, since a bank takes one slot
per cycle. The 16 entries leave 3 for queued completions. A bank whose future slots hold ``u`` bookings has
at most ``9 + u`` reservations out, so its count stays at ``7 - u`` or more while its free slots number
``4 - u`` at most. The completion queue term therefore blocks a lane before the calendar does only when
more than three completions are queued.

Maintenance
-----------

Fill path
~~~~~~~~~

Miss requests go out on ``fill_req`` in round-robin order over the banks. The window number is rebuilt from
the tag and the index (``w[10:0] = index ^ fold(tag)``). Fills from the walker enter a 4-entry FIFO whose
registered ready is "not full", are hashed to their bank and set, and are handed to the ingress as
maintenance ops. The fill unit attaches the pending ECC injection setting to the next fill that writes an
entry, once.

The FIFO is shared by the eight banks and hands fills over in order, so a fill waits for every fill ahead of
it, whatever their banks. Its ready is registered and admits a fill in cycle ``a`` only when the FIFO held
at most three at the end of ``a - 1``. The worst case is three fills ahead, all for the new fill's bank,
whose previous op was booked in ``a - 1``:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycle
   * - Previous op of the bank booked
     - ``a - 1``
   * - The three fills ahead booked, one op per bank every 16 cycles
     - ``a + 15``, ``a + 31``, ``a + 47``
   * - The fill booked
     - ``a + 63``
   * - Its write slot, 9 cycles after booking
     - ``a + 72``
   * - Row written in the bank, after the spine crossing and the bank's input register
     - ``a + 74``

Fills for other banks ahead in the FIFO hold it up no longer. Each booking comes at most 16 cycles after the
one before it, because the bank it waits for was last booked no later than that one, and the maintenance
queue's limit of four ops in any five cycles delays a booking by far less. A fill is therefore written into
its row within ``N = 74`` cycles of its acceptance. With an empty FIFO and an idle bank it is booked in
``a + 1`` from the FIFO's head register and written in ``a + 12``. A request accepted in ``a + 74`` or later
is looked up in ``a + 77`` or later, after the fill's in-flight period, so it sees the new row.

Nothing else enters the bound. ``fill_rsp_ready`` is low while an invalidate walk runs, and a walk starts
only once the FIFO is empty and every bank is idle, so no fill waits for one. Lookups never write the table,
so there are no ECC write-backs to wait for. A core reset drops the fill with the rest of the FIFO.

Invalidate by node
~~~~~~~~~~~~~~~~~~

An AXI write of the node starts the walk. The fill port closes first (``fill_rsp_ready`` low), and the walk
waits until every accepted fill has been written (FIFO empty, no fill op outstanding). It then runs all 256
sets of each bank as invalidate ops, one per bank at a time, banks in parallel. Each op clears the ways
that hold the node and writes the other ways back corrected. When all banks have finished, the fill port
reopens and STATUS reports done. The walker must offer, from the start on, only fills that already reflect
the invalidate.

Clocking, resets and test
-------------------------

Clocks
~~~~~~

``core_clk`` (941 ps) enters on the south edge at the central channel and reaches the spine through it. The
banks' clock pins hang on a feed of their own, with a buffer beside each pin. The feed branches off the
top's tree behind the tree's first buffer in the spine's rows, so the wire across the channel (about 155 um,
where no row holds a repeater) is common to the banks and the top's registers: an error in its estimate
moves both alike, and the timer's common path pessimism removal takes the derate off it on every path
between them. In T13 the feed had a channel wire of its own from the port's buffer in the south pocket;
sign-off's extraction read twice T12's capacitance on it (47.5 fF), 407 ps of slew at the feed's root, and
the port registers of the two levels ended up to 96 ps from their common mean. The tree balances the top's
registers at the bank pins against the bank's port registers, whose arrival is the bank pin's arrival plus
the mean latency of the bank's port registers. The bank's view stage writes that latency for each corner
(203.8 ps slow and 128.6 ps fast on R14's layout, against 196.1 ps and 121.3 ps for all of the bank's
registers, as the constraints' clock-arrival helper reads them; the targets script reads late derated
arrivals, 218.5 ps for the same registers, and reads both levels that way). The tree first adds 24 ps delay buffers at the root of each branch that is behind the latest at
the slow corner. The banks' feed is mostly wire and gains less at the fast corner than the top's tree, so
the two cannot match at both corners at once. The top's tree is therefore paired with the banks, and
``cfg_clk`` with the top's tree, and the branch of a pair that is earlier over both corners together gets one
more buffer at its root. That buffer is tried in nine sizes and flavours, from a BUFx16f in SLVT to a BUFx2
in LVT, and the one that leaves the smallest difference at the worse corner is kept, or none. The port
registers of both levels must lie within 47 ps of their common mean at both corners, and the tree aims at
30 ps so that routing and the ECO's setup passes keep margin. The ECO holds no clock step. Flat timing confirms the balance.

The top's registers are sparse between the blocks, and the tree builder's clusters can reach far there: in
T12 one register lay 85 um from its leaf buffer and saw 81.7 ps of clock slew at the typical corner, against
the specification's 60 ps. Right after the tree, a register more than 40 um from its leaf buffer goes onto
the nearest leaf buffer of the same clock's ungated tree, where one lies within 40 um. On T12's tree this
moved two registers, and left three ``cfg_clk`` registers (44 to 56 um) that have no leaf within reach and
passed the slew check. The move comes before the matching, which measures the tree with it. ``cfg_clk`` (1,882 ps) is divided by 2 outside the gateway
and delivered with its rising edges aligned to ``core_clk``. It serves only ``atg_control``, its tree is
matched to the core tree, and the 2:1 crossing is timed as synchronous. A core event is held in a core
register until a cfg edge has taken it, using a cfg phase register read in the core domain, and a cfg write
strobe acts once in the core domain. The cfg reset stops the phase register, so the core domain also
copies the synchronised cfg reset, and an event is cleared only in a core cycle that ends at a cfg edge and
whose cfg cycle began out of reset: the cfg side takes every event, also one that comes during a cfg reset
or in the cfg cycle of its release (design review, row 36). In shift mode both clocks run at 5,000 ps.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` may be asserted at any time. Each passes through one ``atg_reset_sync`` (two
flops) in its own domain, and the flops reset synchronously from that output, because the ASAP7 scan flops
have no asynchronous reset. The synchroniser neither stretches nor filters, so the internal reset is as
long as the pulse at the pin. Each bank gets its ``core_rst_n`` through one more top register, placed at the
bank's column, so the banks are reset one cycle after the spine. ``test_mode`` bypasses both synchronisers.

Control state and every output are reset, and an idle output reads zero. The bank's miss request fields
(``miss_tag``, ``miss_set``) and ECC event fields (``ecc_double``, ``ecc_set``, ``ecc_way``) are the exception.
They read zero after reset and then hold the last miss request or ECC event while ``miss_valid`` or
``ecc_valid`` is low. They are read only together with their valid bit, and zeroing them while idle would
take one more gate per bit that serves no function. Registers that only carry data
beside a valid bit are not reset: pipeline data, the pending-entry and completion-queue data behind their
clock gates, and maintenance data in the bank, and the input register, lane queue, release buffer and
maintenance queue data in the top. They are used only under a valid bit that is reset, with one
exception: the bank lookup's stage 4 and 5 kind bits (``s4_lookup``, ``s4_replay``, ``s4_negative``,
``s4_maint`` and their stage 5 copies) are not reset, yet qualify stage 6, the completion queue push and
the tag take without the valid bit.

A core reset must therefore last at least 4 core cycles (interface specification, *Clocks, resets and
modes*). Three cycles flush the stage 4 and 5 kind bits. After one or two, a stale rejected lookup pushes
a completion that leaves west after the walk, and after one the spine, already out of reset, passes on
the banks' last outputs and reads their ``init_done`` from before their reset, which lets
``fill_rsp_ready`` rise for a cycle during the walk. Resetting those kind bits and holding the spine in
reset one cycle longer would remove the limit. The RTL has not been changed for it: the specification's
minimum keeps the design within its reset statements, and the layout of the
cfg reset's repair carries that repair alone (design review, row 36).

A reset of one domain alone:

* Core: all in-flight state is dropped, the banks run the post-reset walk, and all ports stay not ready
  until it ends, AXI included. The link layer and the fabric station reset their port state together with
  the core, because tags and credits restart. An invalidate cut short ends with STATUS error.
* Cfg: the AXI transfer in flight is abandoned without a response. The remap table, ECC log, counters and
  injection setting live in the core domain and are kept.

Clock gating
~~~~~~~~~~~~

Wide register groups with an enable (input registers, lane queue and release buffer entries, the
maintenance queue, remap rows, pending queue and completion queue entries) are clocked through
``atg_clock_gate``, a wrapper of the kit's integrated clock gate. Its test enable is ``scan_en``, so gated
flops shift too.

Scan
~~~~

Full scan with mux-D flops, every flop of both levels swapped for a scan flop. Each bank has four chains in
the core domain, each on a separate top-level scan port. The top has seven core chains and one cfg chain.
``scan_out`` is tied low in the RTL and the chains are stitched by the flow. ``test_mode`` makes the resets
controllable from the pins.

The functional constraints hold ``scan_en`` at 0 by case analysis, which hides its tree from the repairs.
The tree stage repairs it with the case taken off, and the top's global route repairs its nets alone once
more on the routed estimate, at a 30% slew margin with every other net held: on T13 that tree read 347 ps
at global route and up to 409 ps at sign-off on the remap table's scan enable pins, against 320 ps.

Floorplan
---------

Bank outline
~~~~~~~~~~~~

The target is 54% utilisation, counting standard cells, taps and macros over the core at placement with
scan in. The flow sizes the core from the synthesised netlist once its flops are swapped for scan flops,
less 1.6% of the cells' area, since placement repair takes out more synthesis buffers than it adds
(3,445.8 um2 of cells fell to 3,390.9 um2 at placement for the netlist at RTL freeze, which left that core
at 53.4%), at a height of 1.8 times the width, rounded up to four sites across and to row pairs (0.54 um) in height,
with a 1.08 um margin around it. The outline therefore moves a little with each synthesis, and the top is
rebuilt from it. For the netlist of R30:

.. code-block:: text

   fakeram_256x128      16.72 x 84.0 = 1,404.5 um2, two per bank = 2,809.0 um2
   fakeregfile_128x64    8.36 x 33.6 =   280.9 um2
   macros                             = 3,089.9 um2
   cells with scan flops              = 3,538.7 um2
   less 1.6%                          = 3,482.1 um2
   taps (estimate)                    ~    58.7 um2
   total                              ~ 6,631 um2
   core at 54%                        ~ 6,631 / 0.54 = 12,279 um2
   core as built    82.728 x 148.500  = 12,285 um2
   outline          84.888 x 150.660 um (12,789 um2)

At placement the cells take 3,495.8 um2 after repair and the taps 44.9 um2, which puts the core at 54.0%.

The bank is tall and narrow so that the top comes out near square. The 84 um SRAMs do not fit across the
82.7 um core, so they stand upright in the south corners, flush with the core edge so that no short row is
left beside them. Ways 0-1 are placed MY on the west side and ways 2-3 R0 on the east side, so both pin
edges face the 49.1 um of logic between them. The reverse-map register file stands at the east edge beside
the response pins, its pins facing west, with its top 10.9 um below the north core edge to leave room for
the port registers.

All signal pins are on M5 on the north edge. The bank has 351 pins (175 inputs, 176 outputs). At every
third track (0.144 um) they take 60.0 um of the 84.5 um edge. Every bank input goes into a flop before any
logic and every output comes from a flop, so one set of port budgets holds in all eight placements.

Spine
~~~~~

The spine height follows from its horizontal wiring. Every signal below is counted as if it ran the full
length of the spine.

.. list-table::
   :header-rows: 1
   :widths: 60 14 12 14

   * - Group
     - Per unit
     - Units
     - Wires
   * - Forward request lane buses (valid, kind 2, bank 3, wait 2, 88 request bits)
     - 96
     - 4
     - 384
   * - Maintenance bus (valid, bank 3, op 2, set 8, tag 16, node 10, frame 21, perm 4, injection 14)
     - 79
     - 1
     - 79
   * - Request return lane buses (valid, wait 2, header 80)
     - 83
     - 4
     - 332
   * - Response forward lane buses (valid, kind, bank 3, wait 2, index 7, status 2, user 6)
     - 22
     - 4
     - 88
   * - Response return lane buses (valid, wait 2, header 40)
     - 43
     - 4
     - 172
   * - Bank sideband (five pulses and status bits, miss request 26, ECC event 12)
     - 43
     - 8
     - 344
   * - Bank scan chains in and out
     - 8
     - 8
     - 64
   * - Maintenance requests and idle bits, fill unit to ingress
     - 88
     - 1
     - 88
   * - Remap write port (18) and read port (17), control to remap table
     - 35
     - 1
     - 35
   * - Credit returns across the spine
     - 8
     - 1
     - 8
   * - Core reset, ``all_ready`` and ``scan_en``
     - 3
     - 1
     - 3
   * - Total
     -
     -
     - 1,597

Horizontal top-level wiring uses M4 (pitch 0.048 um, 20.8 tracks/um) and M6 (pitch 0.064 um, 15.6
tracks/um), 36.5 tracks/um together. The aim was to keep the full count within 70% of those tracks, which
leaves room for the spine's cells, their pin access and the power straps.

.. code-block:: text

   height at 70%   >= 1,597 / (0.70 x 36.46) = 62.6 um
   first built        60 um, 2,187 tracks, full count at 73%
   as built           76 um, 2,770 tracks, full count at 58%

A real cut through the spine carries fewer wires, since bank sideband ends at its column and the
maintenance requests and remap ports run only from the middle to the west end. The worst cut, beside the
middle, holds about 1,300 to 1,400 wires, depending on which side of it the fill unit and control block are
placed.

At 60 um the top's global route did not converge (runs G1 and G2 in the run table). Its overflow lay on the
horizontal layers across the spine's whole height in front of bank columns 1 and 2, up to 5 over a
capacity of 22 to 24 in one global-route cell. The count above leaves out two things: the router keeps a
quarter of every layer's tracks in reserve, and M2 carries the spine cells' own wiring. The spine was
raised to 76 um, about a fifth more tracks, which puts the worst cut at 47% to 51% of M4 and M6.

Top outline
~~~~~~~~~~~

.. code-block:: text

   width  = 2 x 6 + 4 x 84.888 + 3 x 12 = 387.552 um   (6 um edge margins, 4 columns, 12 um channels)
   height = 2 x 6 + 2 x 150.660 + 76   = 389.320 um   (6 um edge margins, two bank rows, the spine)
   aspect = 389.320 / 387.552          = 1.005         (limit 1.0 to 1.3)
   core   = 385.344 x 386.910 um                        (1.08 um margin, snapped to sites and rows)

Bank ``b`` stands in column ``b`` mod 4 from the west. The south row (``u_bank_0`` to ``u_bank_3``) is placed
R0 with its pin edge up against the spine. The north row (``u_bank_4`` to ``u_bank_7``) is placed MX, which
turns the same pin edge down to the spine, so one abstract serves all eight placements. The longest
crossing, from a bank in the west column to the east end or from the west end to the east column, is
about 340 um along the spine plus up to 76 um across it.

Rows remain only in the spine and in a 40 um-wide pocket of the edge margin at each end of the central
channel. The pockets hold the buffers of the north and south pins, which then drive the channel's wires
themselves, and the channels and the rest of the margins stay plain.

West ports are pinned at the west mouth of the spine and east ports at its east mouth. The 328 pins of
each side's 80-bit lanes are on M4 and the 168 pins of its 40-bit lanes on M6, within the spine's height.
Fill pins (M5) and AXI pins (M7) are on the north edge, and the scan, test, clock and reset pins (M5) on the
south edge, all centred on the central channel, through which they reach the spine.

Layers and power
~~~~~~~~~~~~~~~~

The bank routes signals on M2 to M6. Its grid has rails on M1 and M2 and straps on M5 and M6, the M5 straps
take the macros' M4 supplies down, and its supply pins are the M6 straps. The top routes signals on M2 to
M7, and M7 may cross the banks. The top grid has rails on M1 and M2 and straps on M5 and M6 in the spine,
M7 straps that cross the banks and pick up their M6 supply pins, and an M8 and M9 mesh fed from bumps at a
50 um pitch per rail.

The 3% static IR limit per rail is shared between the levels because the drops add from the bump to a
bank cell.

.. code-block:: text

   bank  0.75%  (4.7 mV at 0.63 V)
   top   2.25% (14.2 mV at 0.63 V)
   sum   3.00%

The bank gets the small share because its grid is fed over its whole area from M6 pins and the current
spreads less than 150 um. The top carries all eight banks from the bumps through M9 and M8 and the via
stacks down to M6. The macro power that feeds the analysis is 3 mW per 256 x 128 macro and 1.5 mW per
128 x 64 macro, 7.5 mW per bank and 60 mW over the gateway.

Latency budget per stage
------------------------

Each stage is one 941 ps cycle, less 28 ps of setup uncertainty. The table lists the tight path of each
stage. SRAM figures come from the kit's typical-only macro models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Cycle
     - Tight path
     - Budget
   * - 0 request
     - ``west_req`` pins, hash (two XOR levels to the bank bits), landing test and the pins' part of the
       next ready
     - 941 - 376 - 28 = 537 ps
   * - 1
     - Chain placement of up to four pending requests in rank order, remap read (64:1 over flops),
       dispatch register
     - 913 ps
   * - 2, 7
     - Spine crossing, register to register, up to about 400 um
     - The bank port budget, outside and inside the bank
   * - 3
     - Set compare against the pending queue, three in-pipeline lookups and the in-flight op, SRAM
       address
     - 913 ps less 50 ps SRAM setup
   * - 4
     - SRAM data 218 ps after the clock, SEC-DED syndrome and correction of four ways
     - about 670 ps after the SRAM
   * - 5
     - 16-bit tag compare of four ways, permission check, pseudo-LRU
     - 913 ps
   * - 6
     - Header mux, tag free-list pick, reverse-map write setup
     - 913 ps
   * - 10
     - Release buffer or straight arrival into the east output register
     - 913 ps
   * - 11
     - East output register to ``east_req`` pins
     - 941 - 423 - 28 = 490 ps
   * - 0 response
     - ``east_rsp`` pins, tag bank bits, landing test and the pins' part of the next ready
     - 941 - 423 - 28 = 490 ps
   * - 9
     - West output register to ``west_rsp`` pins
     - 941 - 376 - 28 = 537 ps

Cycle 0 on the response side is the tightest top path, because the next ready must settle 490 ps after
the pins. This is why the input path decides only whether each acceptance lands in the next slot, and
the rest of the booking waits for the chain in cycle 1.

The bank port budgets are given in the *Gatineau-ATG interface specification* (Bank port timing). The
share outside the bank was set from the placed top, which needed 698 ps to reach the inputs of the
farthest bank. The bank's reset register stands at its column in the top, so the reset needs little time
outside and leaves the rest of the cycle to the tree that fans it out to every flop.

Port budgets
~~~~~~~~~~~~

The share outside the bank set a floor for each input. Release 1.0 closed the bank at 700 ps on every
data port, while the flat run F8 showed the top spending more on a few groups (``req_in_offset`` at
711 ps, ``req_out_lane`` at 769 ps, ``core_rst_n`` at 225 ps) and capturing some outputs late, with minimum
delays down to -56 ps on ``ecc_set``. The bank is now closed against budgets taken from the placements.

- ``make check-flat`` derives each pin group's worst delay over the eight placements at both corners, in
  both modes, relative to the bank's mean register latency in the flat run. ``scripts/publish_budgets.py``
  adds the margin to a flat run's figures and writes them into the bank's constraints and into the
  interface specification, which state them once each. The first budgets came from F8, the next from F9,
  the first flat run on release 1.1's matched clock, and the present ones from F13, the check again on
  F11's databases (the feed that branches off the top's tree, and the buffers at the bank outputs).
- Every delay takes the credit for the clock path that the top and all banks share, from the clock port
  to ``wire15485`` (14.9 ps slow, 9.3 ps fast on F11's database), as the top's sign-off on the views takes
  a path's credit. F11 took it for no input, and for outputs took each pin's own slack, whose credit can
  be another path's: the load of ``u_bank_3/miss_set[7]`` read 372.9 ps where its worst path had 332.1 ps.
  So F11 read six input budgets short by 2.2 to 6.1 ps where the top met the views with 10 ps and more
  (``u_bank_2/req_in_attr[8]``: +10.3 ps on the views, -6.1 ps in F11), and read ``miss_set`` and
  ``maint_busy`` 40 and 30 ps early. F12 took the credit from the pins' own slacks and published
  budgets that the run which followed was stopped on. F13 reads the pins without the credit and adds the
  common one. A path between two banks shares more of the tree, so it is never credited too much.
- Inputs keep the plan's share as a floor. Functional outputs keep only 150 ps, because the ECC event
  outputs must be held until the top's late capture at the slow corner. The bank's sign-off configuration
  states these shares, and ``scripts/publish_budgets.py`` reads them from it. At a 700 ps budget the hold delay that this
  takes at the fast corner left ``ecc_way`` without setup slack (dev run of the bank, +10.9 ps before the
  delay was added). The shift budgets keep half the cycle on every port.
- One figure serves both corners, so the bank meets each minimum at the fast corner too, where the
  placements need less (``ecc_set`` -15.4 ps fast against -55.4 ps slow in F8).
- The bank's views carry the budgets, not the bank's own paths. Each input's setup and hold checks are
  lengthened by the slack that the bank leaves at its budget, and each clock-to-output arc of the slow view
  is raised by its setup slack. A top that meets the views therefore keeps every setup budget and every
  input hold budget, and its sign-off checks that. The fast view's outputs are left as the bank is,
  because a later output there would hide hold misses at the top.
- A raised arc meets its budget at the 6 fF that the bank is closed at, and below that load it keeps its
  value there. The top's buffers beside the bank outputs load most of them with about 1 fF, where R25's
  slow view read ``rsp_out_data[21]`` 15.7 ps earlier than at 6 fF, so a top that met the views could
  take that much beyond an output budget.
- A carried input check is held 3 ps inside its budget, since the views and flat timing read the bank's
  register latency apart by up to 2.5 ps either way: 2.5 ps tighter on R14 against F8, and 1.6 ps looser
  on R25 against F13 (the top's slack on the views +10.3 ps into ``u_bank_2/req_in_attr[8]``, F13's
  margin there +8.7 ps).
- The bank is closed at 6 fF on every output, and the views' arcs grow with the load beyond that. The
  top's wires from a bank output reach 23 fF (median 10.7 fF on G16's database), so the top's tree stage
  puts a BUFx4 beside every bank output whose net spans more than 20 um (1,158 of the 1,408 on T13's
  placement) and keeps the stub between them from the repairs. Without it ``u_bank_0/ecc_set[6]`` drove
  19.3 fF at 155 ps of slew on the probe of c3ebdb6 (P32), and the ECC event paths into ``u_control``
  missed setup by 57.5 ps at global route.
- The raised slow arcs hide hold at the slow corner out of the banks from the top's own sign-off. Flat
  timing checks it on both netlists (F8: +37.0 ps at the least, ``u_bank_2``), and so does the output
  hold budget, which ``make check-flat`` compares at both corners.
- ``make check-flat`` fails when any placement falls below a published budget at either corner.

The margins are 5 ps on inputs, 15 ps on output maximums, 75 ps on the scan ports' maximums and 40 ps
on output minimums. The views refer to
the same register as the bank's constraints, whose late derated arrival was 209.6 ps at the slow corner on
R14's layout. Flat timing counts the bank's mean flat latency, 207.1 ps late and 181.8 ps early in F8, so
those views held inputs about 2.5 ps tighter than flat timing. The top
derates the views' arcs as its own cells, so an output arc is raised by its slack divided by the 1.05
derate. The top's routing and clock change between runs, but its sign-off on the views keeps setup and
input hold to the budgets, so for those the margin only covers what the views do not see. Inputs take the
least, because every ps costs the bank on its port registers. Their paths carry hold delay, since a port
register whose clock comes late against the constraints' reference register must hold its data longer,
and the same delay then counts against setup. With 15 ps on input maximums the bank's tree stage missed
setup by 16.8 ps at ``u_lookup.s3_opcode[4]``, behind four hold buffers (dev run R18).

Output hold is not held by the views, and its figures move with the banks' clock against the top's
registers. Between F6 and F8 the ECC outputs moved by the 26.6 ps of the ECO's feed step at the slow corner
and by less than 2 ps beside it. Release 1.1's tree moves the banks' port registers against the top's by
about 15 ps at the slow corner and 17 ps at the fast one, earlier than on D10. This was estimated from the
tree on R14's views (probe P24) and the drift from C11 to D10. The 40 ps covers that move and the 15 ps of
the other sides, and costs the bank only delay on a few status outputs, whose maximums are far from their
budgets. F9, the first run on the matched tree, missed output minimums by up to 15.0 ps at the slow corner
(``complete_post``): the tree put the banks' port registers earlier against the top's capture registers than
P24 had estimated. The budgets were therefore published again from F9 with the same margins, rather than
with a wider output margin, since F9's clock is the one that the tree now builds; the 40 ps then covers the
run-to-run movement of routing and the ECO only. On F9 this moves output minimums out by up to 67 ps
(``replay_post`` -117 ps, ``ecc_set`` -138 ps) and shift ``scan_in`` to 2,935 ps. F11, the first run
with a buffer beside each bank output, needed ``scan_out`` at 469 ps in ``func`` and 2,877 ps in ``shift``
(``u_bank_7``), 48 and 55 ps beyond F9's budgets, since the views do not carry the scan ports' budgets; the
budgets from F13 take 529 and 2,937 ps (F13 reads them 15 ps earlier than F11, with the credit). The views carry no budget of the scan ports, so nothing holds
the top to them, and their maximums take 75 ps, the largest move of a scan port between two release runs
(``scan_out`` in ``shift``, 70.4 ps from F9 to F11). A scan path inside the bank is a wire and a flop, so
this costs the bank nothing that binds. OCV needs no margin of its own, since the
flat run already applies the derates and the top's early-late spread at each bank pin, less the credit
for the clock path that launch and capture share.

Verification
------------

A reference model in Python follows the gateway in acceptance order without pipeline timing and writes
the generated test inputs. The self-checking top-level testbench, written from the interface
specification, has the twelve bench runs below. Every run checks each header and response at its exact
cycle against a scoreboard, checks that no header takes a tag still in use, and ends with a credit audit
in which the gateway must spend every credit it was granted. A floorplan check in CI holds the placed
design to the outline, utilisation, pin sides, macro orientation, chains and routing layers.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bench run
     - Traffic and checks
   * - workload
     - Each cycle four requests to four different banks, uniform over the banks, warm table, responses
       flowing. Reports translations and responses per cycle and the minimum and maximum hit and response
       latency.
   * - random_banks
     - Banks drawn at random. Reports the translation rate.
   * - one_bank
     - Four lanes on one bank, so waits of 0 to 3 cycles, replays and local completions all meet there.
       Then a parked request ended by a negative fill while all four lanes offer unmapped requests to its
       bank every cycle. Its completion must leave within 2,000 cycles of the fill, behind at most 40
       completions of requests accepted after the fill.
   * - cold
     - Cold table with a link that grants two credits a lane, misses, permission faults on replay and
       unmapped agents on every lane right after reset, then traffic with negative fills.
   * - thrash
     - Five windows thrashing one set, a stream on two lanes to a window being filled, back-to-back hits
       to one window and four hits to it in one cycle.
   * - faults
     - Permission faults, unmapped agents, negative fills, retries for lack of tags and for a full pending
       queue while the fabric withholds west credits, faults while responses stream to the same bank.
   * - races
     - Several lanes missing on one window in one cycle with duplicate fills, a miss mixed with hits to the
       other windows of its set, invalidate by node and remap writes during traffic, an invalidate against
       an accepted fill.
   * - ecc
     - Single and double errors injected, lookups on both core phases, log and counters, invalidates back
       to back, one invalidate write walking once.
   * - credits
     - Credit starvation on east request and west response lanes. Then, with the west credits withheld and
       spent, every bank holds 24 posted local completions (12 of parked requests ended by negative fills,
       then 12 of unmapped agents). Once the credits return, no completion may leave west more than three
       cycles after one that its bank posted later. Then bank 0 holds 28 (12 parked, 16 unmapped) three
       times, with the unmapped requests posted first, last, and one a cycle from the negative fill on.
       With the credits back on one lane they must leave in post order, with no longer run of parked
       requests' completions between two unmapped ones than the turns allow.
   * - core_reset
     - Core reset alone in mid-traffic, cutting an invalidate short, with the port models reset too, and
       an access in the first cycle the ports open again. The reset is applied with ``test_mode``
       bypassing the synchronisers. Then a write to REMAP, ECC_INJECT or INVALIDATE offered into a core
       reset of four cycles, at five offsets one cfg cycle apart. A write taken during the reset leaves the
       register at 0 after it and the invalidate with no walk or cut short. A later write acts as usual.
   * - cfg_reset
     - Cfg reset alone in mid-AXI transfer, and an AXI access in the first cycle after it. Then a cfg reset
       during each of 12 invalidate walks, with STATUS read back to back across the walk's end from 12
       starting cycles in turn. Busy must not read 0 before done reads 1.
   * - collisions
     - Replay bubbles against delayed requests on one lane and local completions against delayed
       responses, on one bank.

All twelve runs pass in the sign-off bench, both at the top and with the bank tested in place. The bank
also has a bench of its own at its ports, with two runs: reset_in_flight (idle outputs after a reset in
mid-traffic) and completion_order (the order of local completions under the rule in the interface
specification's *Bank partition ports*, with queued and entry completions waiting together). The
measured figures:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Figure
     - Measured
     - Run
   * - Translations per cycle
     - 4.000
     - workload
   * - Responses per cycle
     - 4.000
     - workload
   * - Hit latency, every bank
     - 11 cycles
     - workload
   * - Response latency, every bank
     - 9 cycles
     - workload
   * - Translations per cycle, random banks
     - 2.694
     - random_banks

The random-bank rate is below the rate estimated for in-order lanes in the *Gatineau-ATG design review*
(fault 7), because the ready rule is conservative in any cycle that is not clean.

Model checking
~~~~~~~~~~~~~~

The bank's miss, fill and replay protocol and its hazard pipeline are model-checked in Murphi with
rumur. ``make model`` runs both models with two verifier threads and fails a model that runs past five
minutes.

* The protocol model follows one set at message level: three windows sharing two ways, two nodes, two
  pending entries and a 2-entry fill FIFO, with the walker, page-table changes and invalidate by node.
* The pipeline model follows one set cycle by cycle from the issue stage through stages 4 to 6 into the
  pending queue, with a maintenance op's read and write slots and its replay scan, on two windows, one
  way and one node.

Both check that a window holds at most one way, that the table holds only current mappings or ones whose
invalidate has not finished, that tokens match posts, that a window never has two miss requests out,
that no request of a window completes ahead of an older one, and that every parked request completes
once traffic stops.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Model
     - States
     - Result
   * - protocol
     - 4,949,004
     - no error, 124 s
   * - pipeline
     - 1,542,812
     - no error, 57 s

Faults planted in the models were each found: parking a lookup only behind a maintenance op and not
behind an older entry of its window, a replay that misses without sending its own miss request, a
parked entry that never becomes ready, no compare with older lookups in the pipeline that missed or
parked, and an invalidate that starts before the accepted fills are written. Two faults planted in the
pipeline model went unnoticed: a lookup that does not park while an op of its set is in flight, and a
replay scan that starts two cycles early. The models do not settle those two rules.

The models leave out tags, completion queue credits, permissions, ECC, the post-reset walk, responses,
unmapped agents, other sets and banks, the exact pseudo-LRU victim (any way may be replaced) and
full-size queues. In the pipeline model a rejected header takes no slot. These rest on the bench.

Sizing
------

The figures come from the flow's synthesis at the slow corner (runs S4 and S5 in the run table). Cells are
standard cells, without the macros.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 12 12 10

   * - Level
     - Cells
     - Cell area
     - Flops
     - Clock gates
     - Macros
   * - ``atg_bank``, ``PENDING_DEPTH`` 12
     - 22,137
     - 3,089 um2
     - 4,743
     - 28
     - 3
   * - ``atg_top`` without the banks
     - 29,292
     - 4,339 um2
     - 6,486
     - 124
     - 0
   * - Gateway
     - 206,388
     - 29,051 um2
     - 44,430
     - 348
     - 24

The default ``PENDING_DEPTH`` is the allowed depth that brings the bank nearest its estimate of 22,000
cells. The sweep that chose it, made on the RTL of that time, gave these bank cell counts at other depths:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``PENDING_DEPTH``
     - 8
     - 16
     - 20
   * - Bank cells
     - 19,193
     - 24,607
     - 28,286

Top units
~~~~~~~~~

The top was synthesised once more with its hierarchy kept (run S6, on the RTL as it stands now), so that
every unit is counted with its submodules. ``scripts/unit_sizes.tcl`` made that run with the flow's own
synthesis steps and wrote the figures below. Each unit is then optimised on its own, so the units add up
to 34,447 cells against 29,284 in the flat netlist (its 29,292 cells less the eight banks). Of the 5,163
cells of difference, 2,792 are inverters and buffers. Among them are 408 buffers on the request crossbar's
maintenance bus, which is fanned out to the eight banks port to port and is plain wire in the flat netlist.
The flat netlist also has 50 fewer flops (6,486 against 6,536). Which flops it removed across unit
boundaries was not traced.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 8 52

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - What sets the size
   * - ``atg_ingress``
     - 12,589
     - 3,239
     - 32
     - Each of the four lane queues holds three 94-bit items and an output register (391 flops, 1,297
       cells). Each west response release buffer holds three 40-bit entries and the output
       register (167 flops, 497 cells). The slot scheduler takes 2,317 cells and 204 flops. The rest is the
       four 77-bit input registers, the bank hash, the four-entry maintenance queue of 78-bit ops and the
       completion queue counters of the eight banks (803 flops, 3,088 cells).
   * - ``atg_egress``
     - 7,593
     - 1,973
     - 28
     - Four east request release buffers of three 80-bit entries and the output register (327 flops, 941
       cells each), four lane queues of three 21-bit items (99 flops, 333 cells each) and its own slot
       scheduler (2,338 cells, 204 flops).
   * - ``atg_remap_table``
     - 4,378
     - 704
     - 64
     - 64 rows of an 11-bit word (10-bit requester and valid) with a clock gate each, and five AND-OR
       reads of all 64 rows (four lanes and the AXI probe).
   * - ``atg_request_crossbar``
     - 4,124
     - 0
     - 0
     - A 4:1 select of the 92-bit lane fields and lane number for each of the eight banks, and the 80-bit
       return of every bank merged by AND-OR onto four lanes. 408 of its cells are the maintenance bus
       buffers named above.
   * - ``atg_fill_unit``
     - 2,916
     - 358
     - 0
     - The 4-entry fill FIFO of 63 bits (1,763 cells) and the 2-entry request FIFO of 27 bits (404 cells),
       and the round-robin pick of eight miss requests. Both FIFOs shift on pop and have no clock gate, so
       every bit chooses between the pushed word, the next entry and itself.
   * - ``atg_response_crossbar``
     - 1,553
     - 0
     - 0
     - The same for responses, with 18-bit lane fields and 40-bit returns.
   * - ``atg_control``
     - 1,252
     - 250
     - 0
     - AXI4-Lite registers, the ECC log, two 16-bit event counters and the 2:1 crossing.
   * - ``atg_top`` itself, two ``atg_reset_sync``
     - 42
     - 12
     - 0
     - The eight bank reset registers, the two reset synchronisers, and a tie cell and buffer for each of
       the eight top scan outputs, which the flow stitches later.

The lane queues, release buffers and slot schedulers of the ingress and egress take 16,927 of the
34,447 cells, close to the whole first estimate of 18,000 for the top. We plan the top at the
29,292 cells of its flat synthesis, which is what the function needs, and the gateway at 206,388
cells with eight banks of 22,137. These replace the first estimates of 18,000 and 194,000. Nothing was
added to the RTL or taken out of it to reach either figure.

RTL freeze
----------

The RTL was frozen at commit 88f3a19. The first full pass through
clock trees, routing and the sign-off command's gate-level runs called for no change to it: the
gate-level runs failed on the bench's assertion arming and the comparison with the RTL on the flop names
that synthesis chose, and both were fixed outside the RTL. From the freeze on, a change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its commit names that reason.

Changes after the freeze:

- ``atg_control``: in test mode the AXI readies no longer take the cfg reset straight from its pin. Flat
  timing across both levels (run F1) read shift-mode setup at -467.0 ps on ``cfg_rst_n`` to ``axi_wready``:
  the reset synchroniser's test bypass made a path from pin to pin, and shift mode's port budgets give each
  side half of the 5,000 ps period. In functional mode the readies are as before; in test mode the port
  closes one cfg edge into a reset.
- ``atg_lane_queue``: the one-hot read pointer is gone (commit c056547). A reading of the queue, made while a
  surviving mutant was examined, found that it fed only the assertion that the head met its slot. Slots rise
  along a lane and each is at most three cycles ahead, so the held entries have distinct slots modulo 4 and
  at most one of them is due, the oldest. A SymbiYosys proof (``make check-lane-queue``) shows the queue
  without the pointer equal at its outputs to the last one with it, under the slot scheduler's contract,
  and the scheduler keeping that contract. The queue now asserts that at most one held entry is due. Each of
  the eight queues lost three flops.
- ``atg_bank_tags`` and ``atg_bank_pending``: local completions are posted in turns and sent in the order of
  their posts. A completion token took the completion queue whenever it held a posted completion, and
  pending entries posted and served the lowest entry number, so a parked request's completion waited
  while first lookups kept being rejected (over 2,000 cycles in bench run one_bank). The runs one_bank
  and completion_order fail on the earlier RTL. Each bank gained 80 flops (about 250 cells at
  synthesis, 22,384 in R30).
- ``atg_control``: a write strobe that reaches the core while the core reset's event is still held is
  dropped. A write taken at the first cfg edge of a core reset acted after the release, so REMAP and
  ECC_INJECT kept the written value and an invalidate walked (bench run core_reset).
- ``atg_control``: STATUS reads busy while the walk's done event waits for the cfg edge. After a cfg reset had
  cleared the pending bit, one read could see busy 0 with done 0 (bench run cfg_reset).
- ``atg_control``: a core event (the walk's done event and the core reset's event) is cleared only at a cfg
  edge that the cfg side takes out of its reset. The cfg reset stops the cfg phase toggle, so the core side
  read every core cycle as a second half during the reset and in the first core cycle after it, and a walk
  that ended as the cfg side left its reset never set done (bench run cfg_reset, part
  ``status_at_cfg_release``, which fails on the RTL before it when ``cfg_rst_n`` rises 5 core cycles before
  the walk's end).

Release 1.0
-----------

Release 1.0 is commit ff7328a. Both levels were built from an empty build folder on a new machine by
``make -j3 signoff SIGNOFF_FLAGS=--record``, which was started four times while the sign-off target was
corrected (record *Release 1.0*); every stage ran on inputs whose content is that of ff7328a, and the last
invocation, at ff7328a, kept every stage and gave ``SIGNOFF PASS`` at ``atg_bank`` and ``atg_top`` with the
project's own checks passing (scan flush, four-state outputs, all 23 targets and flat timing). ``make
release`` then gave the release bars' ``SIGNOFF PASS`` at both levels. The runs are R14, T10 and F8, and
R15 and T11 for the release bars; their figures are in the README and the record *Release 1.0*. No
sign-off item is open at that commit.

Release 1.1
-----------

Release 1.1 is not declared, and release 1.0 stays the signed-off design. Its run from an empty build folder
at commit 29d8423 stopped in the top's ECO stage and was completed in the same folder after two fixes of
that stage. The bank failed on slew behind one high-fanout buffer, the top on one clock pin's slew at the
typical corner, and flat timing found output hold budgets up to 15 ps short at the slow corner (record
*Release 1.1*). The port registers of both levels lay 42 ps and 11 ps from their common mean, against
release 1.0's 33 ps and 48 ps.

The second release run, at commit 5f79a7e in one invocation from an empty folder, took the budgets from F9
and included the bank's ECO stage, its global-route slew margin and the tree's far-sink step. The bank
passed sign-off (R22). The top failed setup by 138.0 ps out of the banks, hold by 53.3 ps into them and
slew on 49 pins, the worst the first net of the banks' clock feed at 407.3 ps (T13), and flat timing and
the budgets failed with it (F10). That net was one long wire from the clock port's buffer to the feed's root,
and no step after the tree repaired its slew.

The third release run, at commit 973438a in one invocation from an empty folder, branched the feed off the
top's tree in the spine, repaired the scan enable tree at global route and put a buffer beside every bank
output with a long net. Both levels passed sign-off (R25, and T14 with setup +10.0 ps and hold +1.3 ps),
and so did the scan flush, the four-state check, all 23 targets (port registers of both levels 24 ps slow
and 12 ps fast from their common mean) and flat timing (F11). The budget check failed eight margins, six
input setup budgets by 2.2 to 6.1 ps and ``scan_out`` setup at ``u_bank_7`` by up to 55.4 ps, so release
1.1 is not declared after its third run.

Before the fourth run, flat timing's budget derivation was corrected to give every delay the credit of
the clock path common to the top and the banks (F13 on F11's databases), the budgets were published from
F13, and the views were held at the bank's closed load (section *Port budgets*). The fourth release run,
at commit 0669463 in one invocation from an empty folder, kept every setup budget (F14, least margin
+16.0 ps) and passed the bank's sign-off (R28). The top failed two slew checks (T16: one data net over the
320 ps limit, one gated clock leaf at 63.1 ps against 60 ps at the typical corner), 52 of its port
registers came out late behind one branch of its tree (port registers of both levels 79 ps from their
common mean), and three output hold budgets at ``u_bank_5`` missed by up to 5.1 ps. Release 1.1 is not
declared.

Repair layout
-------------

The three RTL changes of commit 5604176 and the crossing's 50 ps of clock-pin skew in the top's functional
constraints were laid out once, at commit 726a6e9 in one invocation from an empty folder, after the bank's
core sizing had been corrected for the larger netlist (section *Bank outline*; the first try, R29, missed
the 12,800 um2 outline goal by 100 um2). The bank passed sign-off (R30, R31). The top's layout D15
passed every check of its sign-off (T18 failed only the check of its levels, since both sign-off runs had
started together, and T19 ran alone on the same build: ``SIGNOFF PASS``, setup +3.9 ps, hold +2.6 ps). Flat timing (F15) kept every budget,
the project's checks passed, and the port registers of both levels lay 47 ps from their common mean at
the slow corner and 15 ps at the fast one, against 47 ps. The pending list is empty. The layout is
declared as release 1.2.

Release 1.2
-----------

Release 1.2 is commit 0f94958, on the repair layout's build with every stage kept. ``make release`` gave
the release bars' ``SIGNOFF PASS`` at both levels at 9c2c0ae (R32, T20) and again at 0f94958 (R33, T21),
which adds the third part of the bench's run ``credits`` and the specification's minimum reset length.
The bank's control mutants at the release bars rose from 14 to 18 of 20 with that part. A core reset must
last at least 4 core cycles (section *Resets*, probe P39). The runs are in the record *Release 1.2*.

Repair of the cfg reset's done event
------------------------------------

The repair of the cfg reset's done event (commit 1c894e6, section *Clocks*) changes ``atg_control`` alone,
so the bank's layout is kept by the content of its inputs and the top is laid out again from its
synthesis. The top's flow gains a stage after the threshold ECO, ``eco_wire`` (``flow/eco_wire.tcl``):
threshold swaps keep every wire and cannot mend a path whose time goes into one long wire, so in an
extracted session of the ECO's database the stage lists each wire longer than 100 um on a path that
still fails setup, and in a second session it puts a BUFx12f repeater at the middle of each, legalises
the repeaters alone and routes the changed nets again on the kept routing. With nothing listed it passes
the database unchanged. The same two sessions put a BUFx2 in RVT beside each endpoint under 2.5 ps of hold
slack at the fast corner whose setup slack is at least 30 ps. Its routing moves neighbouring wires, so a
further stage, ``eco_after``, runs the threshold ECO's scripts once more on its result. On the layout D16
``eco_wire`` split one wire, the 183 um from ``u_bank_3``'s ``ecc_double`` buffer to
``u_control.event_double[3]``, and buffered 9 hold endpoints. Both levels passed the sign-off command
(R37, T24), and the project's checks passed, but flat timing (F16) misses hold at the fast corner into
ingress input registers by up to 2.8 ps and two output hold budgets of ``ecc_double`` at the slow corner,
so the layout is not declared as a release. The runs are in the record *Repair: the done event at a cfg
reset's release, the top laid out again*.
