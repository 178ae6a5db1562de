Bench bring-up
==============

The twelve runs of the top-level bench, through ``signoff run signoff/atg_top.toml --only bench``.

First run: all twelve failed at the first AXI access::

    fail run/test=workload: BENCH FAIL cycle 8284: axi: no read data for 000 in 4000 cfg cycles

The AXI master sampled and drove on the same ``cfg_clk`` edge, so under Verilator the design sometimes saw
the master's new values at that edge. The master became a clocked engine whose pins change only on edges.

Second run: every run failed on header fields::

    fail run/test=one_bank: ... rejected header with fields set: opcode 04 kind 3 requester 000 tag 100 ...
    fail run/test=workload: ... request 187 (lane 2, accepted 1080, ...): rejected at its first lookup

The request crossbar wrote the bank number into the tag field of every header, also into rejected headers
without the held flag, whose tag field the interface specification fixes at zero. The crossbar now leaves
those at zero. The second failure was the warm-up: one miss a cycle fills a bank's pending queue before its
first fill returns, and the specification answers a miss with a full queue with a retry. The bench marked
every warm-up request as one that must be deferred, and now sends retried warm-up requests again.

After these fixes all twelve runs pass at both levels (commit 88f3a19 and later), in about 100 s of build and
run time. The sustained workload prints::

    FIGURE translations_per_cycle 4.000
    FIGURE responses_per_cycle 4.000
    FIGURE hit_latency_min 11
    FIGURE hit_latency_max 11
    FIGURE response_latency_min 9
    FIGURE response_latency_max 9

and the random-bank run 2.694 translations a cycle.

The first mutant run caught 23 of 30 mutants over all modules (76.7%, the bar is 85%) and 9 of 20 in control
logic (45%, the bar is 70%). The survivors lie in the pseudo-LRU state, the ECC log fields, the tag prefetch,
a lane queue pointer and the AXI read response. They are listed in the sign-off pending list until the bench
catches them.
