Top clock tree and routing
==========================

Runs P10 to P12, C1 to C3, G1 to G3 and D1: ``atg_top`` with the bank of run R4, from placement to the
routed layout. Timing is the flow's own: setup at the slow corner and hold at the fast one, in ``func``.

Clock tree on the first spine (C1, C2)
--------------------------------------

The tree stage takes the banks' clock pins off the net and feeds them from a tree of their own: a root
buffer at their centre, one buffer for each side and one beside each pin. Delay buffers at the root of each
branch then bring the mean arrival of the top's ``core_clk`` registers, of its ``cfg_clk`` registers and of
the banks' flops (pin arrival plus the bank's own mean latency from its views) within one buffer (24 ps) of
each other at the slow corner. For P10 the stage's log read::

    cts: round 0, core_clk at 431.4 ps, 2 delay buffers
    cts: round 0, cfg_clk at 189.8 ps, 12 delay buffers
    cts: round 0, blocks at 482.9 ps, 0 delay buffers
    cts: round 1, core_clk at 485.0 ps, 0 delay buffers
    cts: round 1, cfg_clk at 482.7 ps, 0 delay buffers
    cts: round 1, blocks at 481.9 ps, 0 delay buffers

The 2:1 crossing between ``cfg_clk`` and ``core_clk`` is timed as synchronous, so its paths are in every
slack figure below.

Before repair C1 read -105.4 ps of setup at the slow corner, its worst endpoints the clock-gate enables of
the egress's release buffers, and -43.9 ps of hold at the fast corner. The tree builder balances the branches
behind the 124 clock gates coarsely against the free ones: the top's ``core_clk`` registers saw 261 to 549
ps of insertion (288 ps of skew), its ``cfg_clk`` registers 280 to 519 ps. After repair C1 read -25.4 ps
(TNS -332.8 ps) and +9.7 ps of fast hold.

Global route on the first spine (G1, G2)
----------------------------------------

The global route of C1 needed extra iterations to remove overflow and had not converged after 20 of 50
(about 35 minutes), so it was stopped. A global route of the same database with one extra iteration left::

    M2             1312213        293684           22.38%             4 /  0 / 700
    M3             1596552        274263           17.18%             0 /  1 /  4
    M4             1210063        361900           29.91%             4 /  0 / 477
    M6              751462        214913           28.60%             3 /  0 / 181
    Total          6763135       1268679           18.76%            11 /  1 / 1362

98% of it lay in 40 x 60 um of the spine, x 120 to 160 um and y 160 to 220 um. The spine's rows held 23.6%
cells, so P11 placed them at a density of 0.40 in place of 0.60. That made it worse: the same global route
of C2 left 2,366 overflow (M2 1,051, M4 1,066, M6 223), now over the spine's whole height at x 140 to 180
um, and the nets most often named there were the banks' own buses (``bank_req_out_data``,
``bank_req_in_offset``, ``bank_rsp_out_data``, ``bank_maint_frame``). The crossing in front of bank
columns 1 and 2 lacked horizontal tracks: up to 5 over a capacity of 22 to 24 in a global-route cell.

The specification's spine count had set 60 um for the full count of 1,597 wires at 73% of the M4 and M6
tracks. It left out the router's reserve of a quarter of each layer's tracks and M2's use by the spine's
own cells.

The 76 um spine (P12, C3, G3)
-----------------------------

P12 raised the spine to 76 um, about a fifth more tracks, and went back to a density of 0.60. The top core
became 383.6 x 386.9 um. Placement read +0.4 ps (31,710 cells, SLVT 9.5%).

C3 after repair::

    cts after repair
    slow: setup WNS 1.7 ps, TNS 0.0 ps; hold WNS 18.1 ps, TNS 0.0 ps
    fast: setup WNS 155.7 ps, TNS 0.0 ps; hold WNS 9.9 ps, TNS 0.0 ps
    core_clk mean register clock arrival at slow: 484.47651031697137 ps
    cfg_clk mean register clock arrival at slow: 493.73733185168675 ps

The top's ``core_clk`` registers saw 261 to 563 ps of insertion (302 ps of skew), its ``cfg_clk`` registers
282 to 530 ps.

G3 converged after 10 extra iterations with no overflow on any layer. Before repair it read -147.1 ps of
setup and -47.8 ps of fast hold (918 endpoints); after repair::

    global route after repair
    slow: setup WNS 4.0 ps, TNS 0.0 ps; hold WNS 19.2 ps, TNS 0.0 ps
    fast: setup WNS 132.7 ps, TNS 0.0 ps; hold WNS 6.3 ps, TNS 0.0 ps

with ``core_clk`` insertion at 272 to 632 ps (360 ps of skew). The whole global-route stage took 32
minutes.

C3 and G3 were built against the bank views of R3. The bank of R4 differs from it by 1.3 ps in the flow's
mean register latency at the slow corner (249.8 against 251.1 ps), and the tree was not built again for
it: the sign-off run times the top against R4's views.
