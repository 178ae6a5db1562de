Gatineau-ATG design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Rows 1 to 12 are the faults found then. Rows 13 to 18 were found
when the revised plan was reviewed again. The faults below are fixed in the design as the plan and the
interface specification now describe it.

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
