Gatineau-ATG design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Rows 1 to 12 are the faults found then. Rows 13 to 18 were found
when the revised plan was reviewed again. Rows 19 to 25 were found when the plan of release 1.1 (the
banks' clock matched by their port registers, budgets from the placements carried in the bank's views)
was reviewed by a reviewer new to the design, with the requirements and the changed plan. Rows 26 to 31
were found in the same way when the banks' feed was moved to branch off the top's tree in the spine and the
scan enable tree was given a repair of its own at global route (release 1.1's third run). Rows 32 to 34
were found in the same way in the buffers beside the bank outputs and the budgets' common-path credit,
ahead of release 1.1's fourth run. Rows 35 and 36 were found by probes of short core and cfg resets (P39, P40)
on the repair's RTL. The faults
below are fixed in the design as the plan and the interface specification now describe it, or are listed
as open in the README where the fix is partial or not made.

Bench runs and the two Murphi models (the pipeline model and the protocol model) are described in the
*Gatineau-ATG design plan* (Verification). Every bench run checks the exact cycle of every transfer and
ends with a credit audit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four lanes accept hits for one bank in one cycle. Served one per cycle, they leave after 9, 10, 11
       and 12 cycles, so three miss their payloads and one exceeds 11. Responses fail the same way against
       9.
     - serious
     - Bank hash on the input path, registered ready from the slot calendar bounding the wait to 3
       cycles, release buffers holding each request until cycle 11 and each response until cycle 9.
     - Bench runs one_bank (four lanes on one bank) and thrash (four hits to one window in one cycle),
       latency spread in workload, release buffer assertion.
   * - 2
     - A lane with 8 link credits meets 8 misses or faults after reset. Each takes a credit and sends
       nothing, so no credit returns and the lane stops.
     - serious
     - Each accepted request yields one east header (translated, deferred or rejected), and each replay
       takes a separate slot and credit.
     - Bench run cold (two credits a lane, misses, faults and unmapped agents right after reset) and the
       credit audit.
   * - 3
     - A request parked behind a replay after the scan began is never replayed. A request parked behind
       another window's miss finds its own window evicted by that fill and no miss request is sent. The
       pending queue fills and the bank stops.
     - serious
     - Parked entries become ready when no older entry of their set and window is left and no fill is in
       flight. A replay that misses sends a new miss request. A negative fill runs the full scan.
     - Bench run thrash, the pipeline model and the protocol model.
   * - 4
     - With the bank taken from the top index bits, an aligned 512 MB block maps to one bank and four
       agents streaming in one buffer get one translation per cycle.
     - serious
     - Bank from index bits [2:0], set from [10:3].
     - Reference model tests (consecutive windows rotate over all banks), bench run random_banks.
   * - 5
     - A miss in a set parks every later hit to that set, whatever its window. The pending queue fills with
       hits and all lanes block for the length of the fill.
     - serious
     - Set compare in the issue cycle, match vector carried to the compare stage, where only a match on
       the same window parks a hit.
     - Bench run races (a miss mixed with hits to other windows of its set, hits leaving at cycle 11).
   * - 6
     - An older lookup of window X in stage 5 or 6 has not parked yet, so a younger hit to X that checks
       only parked entries leaves first.
     - serious
     - The issue-cycle compare also covers older lookups still in the pipeline.
     - Bench run thrash (a stream on two lanes to a window being filled), the pipeline model.
   * - 7
     - With in-order lanes and one lookup per bank per cycle, random banks give about 3.27 translations
       per cycle. 128 tags sustain one lookup per cycle only while the link round trip stays under about
       116 cycles.
     - serious
     - Four per cycle is stated for traffic spread across banks (four different banks each cycle). The
       random-bank rate is measured and reported. The tag bound is derived in the plan.
     - Bench run workload (translation and response rates), bench run random_banks (its rate).
   * - 8
     - After a core reset alone in mid-traffic the free list restarts full, a new request takes a tag
       whose old response is still in the link, and that response is rewritten to the wrong agent.
       Credit counters restart full while the receivers still hold transfers.
     - serious
     - The link layer and fabric station reset their port state with the core. Counters restart at zero.
       An invalidate cut short ends with an error status.
     - Bench run core_reset.
   * - 9
     - A one-cycle double-error flag on an odd core edge is never seen by the cfg side. A two-cycle cfg
       strobe starts an invalidate twice.
     - serious
     - Core events are held until a cfg edge takes them, using a cfg phase register. A cfg strobe acts
       once in the core domain.
     - Bench run ecc (errors on both core phases, one invalidate write walking once).
   * - 10
     - Bank pins on the long edge give a 612 x 220 um top (2.8:1) or 800 wires in a 12 um channel.
     - minor
     - Pins on the bank's 80 um north edge facing the spine.
     - Floorplan check in CI (pin sides).
   * - 11
     - ``east_req_credit`` at 423 ps plus about 350 um of wire and a counter needs 880 to 975 ps of 941.
     - minor
     - Credit inputs are registered at the edge where they arrive and the loop counts the extra cycle.
     - Placed timing of the credit paths at the slow corner.
   * - 12
     - The response scheduler grants a bank a reverse-map read and a local completion in one cycle, and
       the bank must drive two results.
     - minor
     - A local completion takes the bank's response slot.
     - Bench run faults (faults while responses stream to the same bank).
   * - 13
     - A replay for one bank and a request for another that waited in the same lane reach that lane's
       return bus in the same cycle, and one of them is lost.
     - serious
     - Lane queues in order with one dispatch per lane per cycle, and tokens held in the lane queue like
       requests.
     - Bench runs collisions (one bank) and races (all banks) place replay bubbles right behind requests
       of the same lane. A bubble behind a request for another bank that waited is not yet targeted.
   * - 14
     - Two hits to one window issue in consecutive cycles. The younger parks because the older is still
       in the pipeline, so a stream of hits to one window turns into deferrals.
     - serious
     - Only an older lookup of the window that missed or parked parks a hit.
     - Bench run thrash (back-to-back hits to one window).
   * - 15
     - Credit counters at the far end of the spine from the ready logic: ready is raised on a count that
       is a cycle old, a spent credit is used again and the link overflows.
     - serious
     - ``east_req`` credits counted in the ingress and ``west_rsp`` credits in the egress, next to the ready
       logic. The returns are registered and sent across the spine.
     - Bench run credits, placed timing of the credit paths.
   * - 16
     - A bank rejects several requests with retry while the west lanes are busy. The completions have no
       tag and no reverse-map entry, so nothing holds them until a west slot frees.
     - serious
     - A 16-entry completion queue per bank, with a reservation taken at acceptance and returned when
       the request needs no entry or its completion has been sent.
     - Bench run faults (retries with the fabric withholding west credits).
   * - 17
     - A deferred request ends with a negative fill. Its tag is freed without a word to the link, a new
       request takes the tag, and the link releases the old payload under the new header.
     - serious
     - A rejected header with the held flag and the tag goes east, and the tag is freed after it.
     - Bench run faults (a negative fill of three parked requests, then traffic that reuses their
       tags).
   * - 18
     - A fill for node 5 is accepted just before an invalidate of node 5 starts. The walk passes its set,
       then the fill is written, and node 5 is back in the table when STATUS reports done.
     - serious
     - The fill port closes and accepted fills are written before the walk. The port reopens after it.
     - Bench run races (an invalidate against an accepted fill).
   * - 19
     - The budgets count from the banks' clock. The new tree brings the banks' port registers level with
       the top's, about 22 ps earlier against them than on D10, where F8 was taken, so input maximums move
       out and output minimums down by that much, beyond a 15 ps margin.
     - serious
     - Setup budgets and input hold are carried in the bank's views, so the top's own sign-off holds every
       placement to them whatever the clock does. Output minimums, which the views do not hold, take a
       40 ps margin. ``make check-flat`` fails on any placement below a budget.
     - Flat timing of release 1.1 (F9) against the published budgets, and the budget fault of ``make
       check-flat-fault``.
   * - 20
     - The slow view's raised clock-to-output arcs serve hold analysis too, so the top's sign-off cannot
       fail on a hold miss at the slow corner out of a bank, where F8 finds the worst output hold for
       seven groups. One minimum for both corners also makes the bank meet a slow-corner figure at the
       fast corner.
     - serious
     - Flat timing times hold at both corners on both netlists, and ``make check-flat`` compares every
       output minimum at both corners. The bank meets the single figure at the fast corner with delay on
       the status outputs, whose maximums leave room. An unraised view for hold was not written.
     - Flat timing of release 1.1 (F9), hold out of each bank at the slow corner.
   * - 21
     - The tree matches on placement estimates, and routing moved the top's registers about 28 ps and the
       banks' pins about 6 ps earlier on the last build (C11 to D10), with no clock step left after the
       tree to correct it.
     - serious
     - The targets script reads the port registers of both levels on the final layout at both corners and
       fails above 47 ps. The tree's own figure right after matching is recorded against it. No
       calibration or routed trim was added.
     - Targets script on release 1.1's final layout, and the record *Release 1.1* (tree against routed).
   * - 22
     - The port registers across both levels are read only at the slow corner, while the limit holds at
       both. D10 reads 48 ps at the fast corner.
     - moderate
     - The targets script reads both corners, each level with its own view of the other.
     - Targets script on release 1.1's final layout, and on D10 (48 ps fast, fails).
   * - 23
     - The margin is asserted, not derived for each side, and the top derates the views' raised arcs once
       more, so outputs are held tighter than their budgets.
     - moderate
     - Margins differ by side (15 ps, 5 ps on input minimums, 40 ps on output minimums) and the plan's
       *Port budgets* derives each. An output arc is raised by its slack divided by the top's derate.
     - Flat timing of release 1.1 (F9), least margin of each group at each corner.
   * - 24
     - ``cfg_clk`` is matched to the mean of all top registers, and a fine step on ``core_clk`` can leave it
       behind, at the 2:1 crossing.
     - moderate
     - The fine steps run in pairs, the top's tree against the banks first and ``cfg_clk`` against the
       top's tree after it. The crossing is timed as synchronous at both corners by the sign-off command.
     - Top sign-off of release 1.1, setup and hold at both corners.
   * - 25
     - The views carry no shift budgets and skip the scan ports, so shift is held only by flat timing.
     - minor
     - Shift keeps half of its 5,000 ps cycle on every port, far from what the placements need, and
       ``make check-flat`` compares every shift budget at both corners.
     - Flat timing of release 1.1 (F9) in shift mode.
   * - 26
     - With the feed branching off the top's tree in the spine, the top's branch begins at a net whose
       loads lie far apart, and a delay buffer placed at the first of them drives the others through a
       long wire, so one half of the top's registers lands after the other.
     - serious
     - A branch's delay buffers are placed beside the driver of its net, so the wires to its roots stay
       as the tree builder laid them.
     - Tree stage C15 (placement of ``clkdelay_core_clk_*``, port registers after matching), and the
       targets script on release 1.1's final layout.
   * - 27
     - The budgets come from F9, whose clock had its feed at the port's buffer. Moving the branch point
       moves the banks against the top by different amounts at the two corners, and the output minimum
       margin (40 ps) was derived for routing and the ECO only.
     - moderate
     - None in this run. ``make check-flat`` compares every budget with the eight placements at both
       corners in both modes. F11 found eight budgets short, which stay open until they are published
       again from F11.
     - Flat timing F11, budget check (fails, eight margins).
   * - 28
     - The clock port nets keep no spacing rule, so the channel wire that is now common to the banks and
       the top's registers can still take the coupling that doubled T13's, and ``cfg_clk`` shares no path
       with ``core_clk`` at its 2:1 crossing.
     - moderate
     - The clock ports' nets take the same ``crossing_2s`` rule as the feed. The tree's own crossing
       already has the tree builder's rule.
     - Top sign-off T14 (slew, setup and hold at both corners, the ``cfg_clk`` crossing among them), and
       flat timing F11.
   * - 29
     - The search for the branch point could fail quietly and leave the feed at the port's buffer, as in
       T13, with a missing log line as the only sign. It did on its first probe, since the tree builder's
       wire repair leaves buffers in the channel until legalisation.
     - moderate
     - A buffer counts by its nearest row, and the tree stage stops when no chain of single buffers leads
       into the core rows.
     - Tree stage C15 names the branch net.
   * - 30
     - The fine step for ``cfg_clk`` could put a buffer on the top's tree when ``cfg_clk`` is the later one,
       which would undo the top's match with the banks.
     - minor
     - A clock later than the top's tree gets no fine step after the top's tree has been matched to the
       banks. The step is logged.
     - Tree stage C15 log.
   * - 31
     - The scan enable repair at global route moves cells in the crowded remap table, and the incremental
       route after it reroutes their neighbours, clock leaves among them.
     - minor
     - The repair runs on the first route's estimate, before the last full route, which lays every net
       again.
     - Global route G17 and top sign-off T14 (slew on the remap table's scan enable pins, port registers).
   * - 32
     - The slow view raises each output arc by the bank's slack at 6 fF, evenly over the load table. The
       buffers beside the bank outputs load most of them with about 1 fF, where R25's view read
       ``rsp_out_data[21]`` 15.7 ps earlier than at 6 fF, so a top that meets the views could take that
       much beyond the output budget and fail flat timing's budget check.
     - major
     - Below the closed load a raised arc keeps its value there, so the views never read an output
       earlier than its budget.
     - Probes P35 and P36 (the view stage on R25's layout, the top's timing on T14's); flat run F14.
   * - 33
     - The scan ports' 20 ps margin was taken from shift ``scan_in``'s move of 6.5 ps from F9 to F11,
       while ``scan_out`` moved 62.6 ps in ``func`` and 70.4 ps in ``shift`` over the same runs. The
       views do not carry the scan budgets, so nothing holds the top to them, and the same move again
       misses them by 42 to 50 ps.
     - major
     - The scan ports' maximums take 75 ps, the largest move of a scan port between release runs. A scan
       path inside the bank is a wire and a flop, so the bank keeps room.
     - Flat run F14 (scan budgets in both modes).
   * - 34
     - The input margin assumes that the views hold inputs 2.5 ps tighter than flat timing (R14 against
       F8). On R25 against F13 they are 1.6 ps looser (``u_bank_2/req_in_attr[8]``: +10.3 ps on the views,
       +8.7 ps margin), and the margin lies inside the published budget, which the views hold to exactly.
     - minor
     - A carried input check is held 3 ps inside its budget.
     - Flat run F14 (input margins).
   * - 35
     - The plan let ``core_rst_n`` be asserted for any length and said that unreset registers are used
       only under a valid bit that is reset. The bank lookup's stage 4 and 5 kind bits are not reset and
       qualify stage 6 on their own, and the banks are reset a cycle after the spine. After a core reset
       of 1 or 2 cycles, stale local completions leave west after the walk, and after 1 cycle the banks'
       last headers and responses leave and ``fill_rsp_ready`` rises during the walk.
     - major
     - The interface specification requires a core reset of at least 4 core cycles (3 pass). The RTL is
       unchanged, and the limit is listed as open in the README.
     - Probe P39 (run ``core_reset`` with the second reset during traffic, 1 to 20 cycles long, both
       values of ``test_mode``).
   * - 36
     - The walk's done event crosses to the cfg side through ``done_hold``, which waits for the cfg edge by
       the cfg phase toggle. The toggle is reset by the cfg reset, and ``done_hold`` clears on cfg edges at
       which STATUS is still held in reset, so a walk that ends as the cfg side leaves its reset never
       sets done, and STATUS reads busy 0, done 0.
     - major
     - Fixed in ``atg_control``: the done event and the core reset's event are cleared only at a cfg edge
       that the cfg side takes out of its reset, found by a core copy of the synchronised cfg reset
       (plan, *Clocks*).
     - Probe P40 (run ``cfg_reset`` with 16 walks ending around the release, cfg resets of 1 to 10 cfg
       cycles, both values of ``test_mode``); bench run ``cfg_reset``, part ``status_at_cfg_release``
       (the pin rising from 10 core cycles before the walk's end to 3 after it).
