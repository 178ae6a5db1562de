Runs
====

Every run that reached a stage or decided something, newest last. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) in ``func`` with 5% derates and 28 ps uncertainty. Placement rows use placement
parasitics and ideal clocks. A dash means the run did not reach the stage that gives the figure. Hold,
overflow and DRC are first measured after the clock tree and routing.

.. list-table::
   :header-rows: 1
   :widths: 9 9 15 9 9 9 8 9 8 15

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2, cells)
   * - P1
     - bank
     - placement
     - -62.6
     - n/r
     - \-
     - \-
     - \-
     - n/r
     - n/r
   * - P2
     - bank
     - placement
     - +65.6
     - 0
     - \-
     - \-
     - \-
     - 24,313
     - 3,873
   * - P3
     - top
     - placement
     - -80.1
     - n/r
     - \-
     - \-
     - \-
     - n/r
     - n/r
   * - P4
     - top
     - placement
     - -0.2
     - -0.2
     - \-
     - \-
     - \-
     - n/r
     - n/r
   * - P5
     - top
     - placement
     - -75.9
     - n/r
     - \-
     - \-
     - \-
     - n/r
     - n/r
   * - P6
     - bank
     - placement
     - +31.0
     - 0
     - \-
     - \-
     - \-
     - 21,284
     - 3,399
   * - P7
     - top
     - placement
     - -0.3
     - -0.3
     - \-
     - \-
     - \-
     - 31,880
     - 5,152
   * - R1
     - bank
     - detailed route
     - +16.3
     - 0
     - +10.0
     - 0
     - 4
     - n/r
     - n/r
   * - R2
     - bank
     - global route
     - +4.5
     - 0
     - +5.9
     - 0
     - \-
     - n/r
     - n/r
   * - P8
     - bank
     - placement
     - +31.0
     - 0
     - \-
     - \-
     - \-
     - 21,284
     - 3,399
   * - P9
     - top
     - placement
     - -0.7
     - -0.7
     - \-
     - \-
     - \-
     - 32,089
     - 5,213
   * - R3
     - bank
     - GDS, sign-off
     - +15.6
     - 0
     - +0.7
     - 0
     - 0
     - 21,970 (synthesis)
     - n/r
   * - P10
     - top
     - placement
     - -0.8
     - -2.3
     - \-
     - \-
     - \-
     - 31,618
     - 5,155
   * - C1
     - top
     - clock tree
     - -25.4
     - -332.8
     - +9.7
     - \-
     - \-
     - n/r
     - n/r
   * - G1
     - top
     - global route (stopped)
     - \-
     - \-
     - \-
     - 1,362
     - \-
     - n/r
     - n/r
   * - P11
     - top
     - placement
     - -1.0
     - -1.9
     - \-
     - \-
     - \-
     - 32,428
     - 5,223
   * - C2
     - top
     - clock tree
     - +2.4
     - 0
     - +9.8
     - \-
     - \-
     - n/r
     - n/r
   * - G2
     - top
     - global route (stopped)
     - \-
     - \-
     - \-
     - 2,366
     - \-
     - n/r
     - n/r
   * - R4
     - bank
     - GDS, sign-off
     - +13.9
     - 0
     - +4.4
     - 0
     - 0
     - 22,036 (synthesis)
     - 3,845
   * - R5
     - bank
     - sign-off PASS
     - +13.9
     - 0
     - +4.4
     - 0
     - 0
     - 22,033 (synthesis)
     - 3,845
   * - P12
     - top
     - placement
     - +0.4
     - 0
     - \-
     - \-
     - \-
     - 31,710
     - 5,163
   * - C3
     - top
     - clock tree
     - +1.7
     - 0
     - +9.9
     - \-
     - \-
     - n/r
     - n/r
   * - G3
     - top
     - global route
     - +4.0
     - 0
     - +6.3
     - 0
     - \-
     - n/r
     - n/r
   * - D1
     - top
     - detailed route (stopped)
     - \-
     - \-
     - \-
     - 0
     - 22,947
     - n/r
     - n/r
   * - T1
     - top
     - sign-off, global route
     - \-
     - \-
     - \-
     - 0
     - n/r
     - 29,370 (synthesis)
     - n/r
   * - F1
     - both
     - flat timing
     - -123.8
     - -1,643.9
     - +4.7
     - \-
     - \-
     - n/r
     - n/r
   * - R6
     - bank
     - sign-off PASS
     - +13.9
     - 0
     - +4.4
     - 0
     - 0
     - 22,033 (synthesis)
     - 3,845
   * - P13
     - top
     - placement
     - -1.4
     - -2.6
     - \-
     - \-
     - \-
     - 32,454
     - 5,225
   * - C4
     - top
     - clock tree
     - +0.1
     - 0
     - +9.8
     - \-
     - \-
     - n/r
     - n/r
   * - G4
     - top
     - global route
     - -18.4
     - -270.5
     - +9.9
     - 0
     - \-
     - n/r
     - n/r
   * - D2
     - top
     - detailed route (stopped)
     - \-
     - \-
     - \-
     - 0
     - 2,897 after iteration 2
     - n/r
     - n/r
   * - P14
     - top
     - placement
     - -2.1
     - -7.5
     - \-
     - \-
     - \-
     - 32,895
     - 5,278
   * - C5
     - top
     - clock tree
     - +2.1
     - 0
     - +9.9
     - \-
     - \-
     - n/r
     - n/r

   * - C6
     - top
     - clock tree
     - +2.1
     - 0
     - +9.9
     - \-
     - \-
     - n/r
     - n/r
   * - G6
     - top
     - global route
     - -75.2
     - -264.3
     - -18.3
     - 0
     - \-
     - n/r
     - 107,890
   * - D3
     - top
     - detailed route (lost)
     - \-
     - \-
     - \-
     - 0
     - n/r
     - n/r
     - n/r
   * - C8
     - top
     - clock tree
     - +2.1
     - 0
     - +9.9
     - \-
     - \-
     - n/r
     - n/r
   * - G7
     - top
     - global route
     - +6.6
     - 0
     - +8.7
     - 0
     - \-
     - n/r
     - 108,065
   * - D4
     - top
     - detailed route, 3 iterations
     - -62.2
     - -1,246.7
     - -6.1
     - \-
     - 2,045
     - n/r
     - n/r
   * - D5
     - top
     - detailed route, final
     - -62.2
     - -1,248.2
     - -5.9
     - \-
     - 0
     - n/r
     - n/r
   * - T2
     - top
     - sign-off FAIL
     - -59.3
     - n/r
     - -24.8
     - \-
     - 39,009
     - 42,914 (placed)
     - 6,194
   * - T3
     - top
     - sign-off FAIL
     - -59.4
     - n/r
     - -24.8
     - \-
     - n/r
     - n/r
     - n/r
   * - S1
     - bank
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22,134
     - 3,089
   * - S2
     - top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,338
     - 4,348
   * - S3
     - top
     - synthesis, hierarchy kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - 32,926
     - 4,711
   * - S4
     - bank
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22,137
     - 3,089
   * - S5
     - top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,292
     - 4,339
   * - R9
     - bank
     - sign-off PASS
     - +15.1
     - 0
     - +5.0
     - 0
     - 0
     - 22,134
     - 3,846
   * - P15
     - top
     - clock probe
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P16
     - top
     - clock probe
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P17
     - top
     - route probe
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - C9
     - top
     - clock tree
     - -2.4
     - -2.4
     - +9.7
     - \-
     - \-
     - n/r
     - n/r
   * - G8
     - top
     - global route, stopped
     - -7.7
     - -74.1
     - +2.2
     - 0
     - \-
     - n/r
     - n/r
   * - G9
     - top
     - global route, stopped
     - n/r
     - n/r
     - n/r
     - 0
     - \-
     - n/r
     - n/r
   * - G10
     - top
     - global route
     - +0.2
     - 0
     - +10.0
     - 0
     - \-
     - n/r
     - n/r
   * - D6
     - top
     - detailed route, final
     - -17.3
     - -306.2
     - +3.0
     - \-
     - 0
     - n/r
     - n/r
   * - T4
     - top
     - sign-off FAIL
     - -24.6
     - n/r
     - met
     - \-
     - 0
     - n/r
     - n/r
   * - F3
     - both
     - flat timing
     - -56.9
     - -3996.6
     - -2.2
     - \-
     - \-
     - \-
     - \-
   * - R10
     - bank
     - sign-off PASS
     - +15.1
     - 0
     - +5.0
     - 0
     - 0
     - 22,134
     - 3,846
   * - G11
     - top
     - global route
     - +0.2
     - 0
     - +5.9
     - 0
     - \-
     - n/r
     - n/r
   * - D7
     - top
     - detailed route, final
     - +0.4
     - 0
     - +1.5
     - \-
     - 15
     - n/r
     - n/r
   * - T5
     - top
     - sign-off FAIL
     - -2.3
     - -4.1
     - met
     - \-
     - 15
     - n/r
     - n/r
   * - C10
     - top
     - clock tree
     - -2.4
     - -2.4
     - +9.7
     - \-
     - \-
     - n/r
     - n/r
   * - G12
     - top
     - global route
     - +0.2
     - 0
     - +10.0
     - 0
     - \-
     - n/r
     - n/r
   * - F4
     - both
     - flat timing
     - -39.6
     - -457.4
     - +1.1
     - \-
     - \-
     - \-
     - \-
   * - G13
     - top
     - global route
     - +0.2
     - 0
     - +10.0
     - 0
     - \-
     - n/r
     - n/r
   * - D8
     - top
     - final (ECO)
     - +13.1
     - 0
     - -0.3
     - 0
     - 0
     - n/r
     - n/r
   * - T6
     - top
     - sign-off
     - +8.4
     - 0
     - -0.3
     - \-
     - 0
     - 29,284
     - 6,225.9
   * - F5
     - both
     - flat timing
     - -29.1
     - -2,234.2
     - +1.8
     - \-
     - \-
     - \-
     - \-
   * - D9
     - top
     - final (ECO)
     - +13.1
     - 0
     - +3.0
     - 0
     - 0
     - n/r
     - n/r
   * - T7
     - top
     - sign-off
     - +8.4
     - 0
     - +3.0
     - \-
     - 0
     - 29,284
     - 6,225.9
   * - T8
     - top
     - sign-off
     - +8.4
     - 0
     - +3.0
     - \-
     - 0
     - 29,284
     - 6,225.9
   * - F6
     - both
     - flat timing
     - +8.4
     - 0
     - +3.3
     - \-
     - \-
     - \-
     - \-
   * - R11
     - bank
     - sign-off PASS
     - +15.1
     - 0
     - +5.0
     - 0
     - 0
     - 22,134
     - 3,846
   * - C11
     - top
     - clock tree
     - -2.4
     - -2.4
     - +9.7
     - \-
     - \-
     - n/r
     - n/r
   * - P23
     - top
     - clock tree (probe)
     - n/r
     - n/r
     - n/r
     - \-
     - \-
     - n/r
     - n/r
   * - G14
     - top
     - global route
     - +0.2
     - 0
     - +10.0
     - 0
     - \-
     - n/r
     - n/r
   * - D10
     - top
     - final (ECO)
     - +11.2
     - 0
     - +3.3
     - 0
     - 0
     - n/r
     - n/r
   * - T9
     - top
     - sign-off PASS
     - +8.4
     - 0
     - +3.3
     - \-
     - 0
     - 29,284
     - 6,225.9
   * - F7
     - both
     - flat timing
     - +8.4
     - 0
     - +3.3
     - \-
     - \-
     - \-
     - \-
   * - R14
     - bank
     - sign-off PASS
     - +15.1
     - 0
     - +5.0
     - 0
     - 0
     - 22,134
     - 3,846
   * - T10
     - top
     - sign-off PASS
     - +8.4
     - 0
     - +3.3
     - \-
     - 0
     - 29,284
     - 6,225.9
   * - F8
     - both
     - flat timing
     - +8.4
     - 0
     - +3.3
     - \-
     - \-
     - \-
     - \-
   * - R15
     - bank
     - release PASS
     - +15.1
     - 0
     - +5.0
     - 0
     - 0
     - 22,134
     - 3,846
   * - T11
     - top
     - release PASS
     - +8.4
     - 0
     - +3.3
     - \-
     - 0
     - 29,284
     - 6,225.9

n/r: not recorded by that run.

- P1 and P2: ``PENDING_DEPTH`` 16, bank outline 85.5 x 153.9 um at 53.3% utilisation. P2 gave the reset port
  its own budget (record *Bank reset budget*).
- P3 to P5: top with eight placed bank abstracts, four R0 and four MX. P4 added port buffer pockets at the
  ends of the central channel. Its figure was wrong, because the bank views left out 290 ps of clock net on
  every bank output. P5 is the same placement timed with corrected views (record *Top placement: north
  pins and bank views*).
- P6 and P7: ``PENDING_DEPTH`` 12 (record *Pending queue depth*), RTL at commit a9256b9, scan pins static in
  ``func``. Bank core 82.5 x 148.5 um at 53.3%, top core 384.5 x 371.0 um. P7 leaves 24 slew violations on
  wires through the central channel (worst 549 ps against 320 ps).

- R1: the bank of P2 (``PENDING_DEPTH`` 16) through the clock tree, global route and detailed route. Timing
  is from global route after repair (slow setup, fast hold); the detailed route ended with 4 markers, all
  end-of-line spacing on M2 between two nets. Its timing after detailed routing was not reported.
- R2: the bank of P6 through global route, with 0 overflow. Setup was -23.9 ps before repair at global route
  and +4.5 ps after it; hold +19.4 ps at the slow corner and +5.9 ps at the fast one. The register file's
  clock pin arrives 337 ps after the source against 133 ps for the earliest flop.

- P8 and P9: the constraints of commit af30bdb (scan pins at a token 100 ps in ``func``), built in a build
  folder of their own. P9 drives every wire through the central channel with a strong buffer at each end
  and keeps the pockets and channels free of other cells: no slew or capacitance violation is left (record
  *Top placement: north pins and bank views*).

- R3: the bank of P8 (RTL of commit 88f3a19, flow of commit 817b606) through the clock tree, routing, GDS
  and the first whole sign-off run, which failed gatesim, rtl, structure, electrical and record (record
  *Bank: routed layouts and whole sign-off runs*). WNS and hold are the sign-off command's
  (slow setup, fast hold); the router left no marker.
- P10: the top on the bank of the synthesis that keeps register arrays' names (22,036 bank cells, bank
  outline 84.456 x 150.66 um), placement density 0.60.
- C1: the clock tree of P10, at placement parasitics after repair. Hold is the fast corner's. The top's
  core_clk registers see 261 to 549 ps of insertion (288 ps skew), cfg_clk's 280 to 519 ps; the banks' flops
  are matched to 482 ps mean at the slow corner (record *Top clock tree and routing*).
- G1: global route of C1, stopped after 20 of its 50 extra iterations without converging. A global route of
  the same database (clock nets without their non-default rule, one extra iteration) left 1,362 overflow:
  M2 700, M4 477, M6 181 and M3 4, so nearly all on the horizontal layers, and 98% of it in 40 x 60 um of
  the spine, x 120 to 160 um and y 160 to 220 um, where the remap table's row clocks and read multiplexers
  run. The spine's rows hold 23.6% cells.
- P11: P10 at placement density 0.40.
- C2: the clock tree of P11, at placement parasitics after repair; hold is the fast corner's. core_clk's
  registers see 260 to 545 ps of insertion.
- G2: global route of C2, stopped at its 13th extra iteration. The same one-iteration global route as for
  G1 left 2,366 overflow (M2 1,051, M4 1,066, M6 223, M3 15, M5 11), nearly all at x 140 to 180 um and spread
  over the spine's whole height; the nets most often named there are the banks' own buses
  (``bank_req_out_data``, ``bank_req_in_offset``, ``bank_rsp_out_data``, ``bank_maint_frame``). Spreading the
  cells had made the crossing in front of bank columns 1 and 2 worse: the spine lacked horizontal tracks
  there, about a fifth at the worst global-route cells (up to 5 over a capacity of 22 to 24).
- R4: the bank from the synthesis that keeps register arrays' names, routed with no violation in 90
  minutes at 4 threads; its whole sign-off run failed parasitics, power and IR drop on the bracketed names
  of the scan outputs' buffers. R5: the same route with those names fixed in the final stage, the first
  SIGNOFF PASS of ``atg_bank`` (record *Bank: routed layouts and whole sign-off runs*).
- P12: the top with a 76 um spine at density 0.60, core 383.6 x 386.9 um. C3 and G3: its clock tree and
  global route, with no overflow (record *Top clock tree and routing*).
- D1: detailed route of G3 at 12 threads; DRC is the router's count after its first iteration. It was
  stopped for want of memory halfway through the second (15,038 violations), so no routed top exists.
- T1: the whole sign-off run of the top on G3's database with fill and names (no extraction possible); its
  verdict and misses are in *Top clock tree and routing* and ``signoff/pending``.
- F1: flat timing of both levels in sta, the banks on R5's extraction and the top on G3's global-route
  parasitics; setup at the slow corner, hold at the fast one, ``func``. In ``shift`` setup missed by
  467.0 ps on the AXI ready outputs.
- R6: the bank's whole sign-off run again on the flow of this pass, whose scripts changed only in lines for
  the top; the bank's stages gave databases identical to R5's byte for byte and the run gave R5's figures.
- P13: the top placed at density 0.45 with a free site beside each cell in legalisation, after D1 stalled in
  cell clusters of 60 to 97% in the spine; the bank columns on the M5 track pitch (channels 11.976 um); the
  RTL with the AXI readies' test-mode change. C4 and G4: its clock tree and global route, with M2 at 0.5,
  M3 at 0.35 and the layers above at 0.15 of their tracks left free (record *Top clock tree and routing*).
- D2: detailed route of G4 at 14 threads; DRC is the router's count after iteration 2 (it had 16,841
  after iteration 0). It was stopped at 80% of iteration 3 (1,203), after 3 hours 50 minutes.
- P14 and C5: the top placed again with a slew limit of 320 ps on every pin in its constraints (441 more
  buffers, no slew violation at placement), and its clock tree.
- G5: the global route of C5, stopped with the pass at the 41st of 50 extra iterations to remove overflow.
- C6 and G6: the clock tree of P14 again and its global route with the nets below clock gates on the default
  rule, no overflow after 12 extra iterations. G6's area column is the design area with the macros. D3, its
  detailed route at 14 threads bounded at two iterations, was lost with the machine before its first
  iteration's count (record *Top clock tree and routing*).
- On the machine that replaced it, the stages were rebuilt from committed files: P14 gave the same setup
  figure (-2.1 ps, TNS -7.5 ps) and the bank's final stage the figures that it gave before (setup +5.9 ps at the slow
  corner, hold +4.4 ps at the fast one, on the flow's own extraction).
- R7: the bank's whole sign-off run on that rebuilt bank (not recorded with ``--record``): SIGNOFF PASS,
  28 checks passed, setup +13.9 ps and hold +4.4 ps as in R5 and R6, mutant survivors 8, 20, 23, 29 and 99
  as before. C7, the top's clock tree rebuilt there, gave C6's figures (setup +2.1 ps, fast hold +9.9 ps);
  its global route was still running when this pass ended.
- On a third machine the bank was rebuilt from committed files with the figures above (final stage setup
  +5.9 ps slow, hold +4.4 ps fast), so R7's verdict stands for it. C8 is the top's clock tree on it, with
  C6's figures. A probe of the global route stage in a scratch folder found the setup lost after the
  repair in the last incremental route. G7, the global route with the stage's two new steps (scan inputs
  under the hold margin buffered, a last threshold-swap repair), ends with no overflow, setup +6.6 ps and
  fast hold +8.7 ps (record *Top clock tree and routing*).
- D4: G7 routed in detail with the bound of three iterations (2,045 violations left, 38 minutes), then the
  ECO and the final stage; timing is the final stage's on the flow's extraction, hold at the fast corner.
  D5: the same route without the bound, no violation after seven iterations in 41 minutes, and the top's
  first routed layout. Both miss setup on port paths into the fill unit's request queue, whose registers
  are clocked 75 ps before the mean that the port budgets count from (record *Top clock tree and routing*).
- R8: the bank's whole sign-off run on the third machine's rebuild (not recorded with ``--record``):
  SIGNOFF PASS, 28 checks passed, setup +13.9 ps and hold +4.4 ps, mutant survivors 8, 20 and 99, as in R7.
  The top's ``levels`` check reads this run.
- T2: the top's whole sign-off run on D5, recorded in ``runs/signoff.csv``. Hold is the worst over the
  corners (slow, -24.8 ps); DRC is the deck's count on 305 of 1,521 windows, most of it from the router's
  patch wires, which the ECO stage had lost. F2: flat timing of both levels on T2's extraction (func slow
  setup -56.2 ps, fast hold -5.9 ps). Both in the record *Top clock tree and routing*.
- T3: the top's whole sign-off run again after the ECO stage was changed to keep the router's patch wires,
  and after R8: 22 checks passed, DRC clean on the deck's 305 windows, routing and the GDS check pass; IR
  drop fails at 2.74% now that the banks' own power counts
  (record *Top clock tree and routing*).
- S1 and S2: the flow's synthesis of the bank and of the top on the RTL of commit d85bba6, with one tie
  cell for every constant bit, in a scratch folder, for *Sizing* in the design plan. S3: the top
  synthesised the same way with its hierarchy kept and counted unit by unit, by ``scripts/unit_sizes.tcl``.
  Its units add up to 3,588 cells more than S2, since each is optimised on its own.
- S4 and S5: the flow's own synthesis of the bank and of the top at commit c056547 (one tie cell for every
  constant bit, lane queues without the read pointer), the first stages of the rebuild for the runs that
  follow.
- R9: ``signoff run signoff/atg_bank.toml`` on the bank rebuilt from S4, whole: SIGNOFF PASS, 29 checks
  (setup +15.1 ps, hold +5.0 ps, port skew 14.5 ps, IR drop 0.60%, 29 of 30 mutants with the bank's own
  bench, die 12,711 um2, 29.3 mW). Not written to ``runs/signoff.csv``, which still holds R8's figures.
- P15 to P17, G8 and G9: probes of the top's clock and channel wires and of the global route stage, in the
  record *Closure of the top*. C9: the top's tree on S5's netlist with R9's views.
- G10 and D6: the top's global route with a last full route of every net, and its detailed route (no
  violation after six iterations, 53.2 minutes at 14 threads), ECO (300 threshold swaps) and final stage.
- T4: ``signoff run signoff/atg_top.toml --record`` on D6 and R9, whole: SIGNOFF FAIL, 24 passed, DRC,
  LVS, routing, IR drop (1.61% and 1.49%) and port-register skew among them; open setup (-24.6 ps, 36
  endpoints) and slew (36 pins); three stale pending rows failed (record *Closure of the top*).
- F3: ``make check-flat`` on T4's and R9's sign-off outputs: func slow setup -56.9 ps, func fast hold -2.2 ps,
  shift slow pass, shift fast hold -2.2 ps; the bank table has every bank's boundary slack. Scan flush passed
  on 4 bank and 40 top chains of the final netlists; four-state check passed; targets 22 of 23 (port
  registers across both levels, 109 ps).
- L1 to L4: the testbench on the final netlists of both levels, written from T3's top database and R8's
  bank database (``make gates``; cells at zero delay from the kit's typical Liberty, registers and
  memories from random values, seed 1). L1, ``workload``: hit latency 11 and response latency 9 in every
  bank, 4.000 translations and 4.000 responses per cycle. L2, ``random_banks``: 2.694 translations per
  cycle. L3, ``core_reset``, and L4, ``cfg_reset``: BENCH PASS. Seeds 2 and 3 and an all-ones start gave
  the same. A copy of the bank netlist with the buffer of ``req_out_lane[0]`` made an inverter failed L1
  (``make gates-fault``).
- R10: ``signoff run signoff/atg_bank.toml --record`` on R9's layout with the bank bench that checks the held
  miss and ECC fields: SIGNOFF PASS, 28 passed, mutants 29 of 30 and 19 of 20 in control (survivor 8).
- P18 to P21: the top's own timing of F3's worst path into ``u_bank_7``, the bank's slow view written three
  more times (without derates, with larger uncertainty, with a 60 ps input slew), the targets script on D6
  with the bank read as its views are, and T4's extraction of the ``fill_req_ready`` crossing (record *Bank
  views, clock feed and crossings*).
- G11 and D7: the top from C9's tree, with the least-slack crossings and the banks' clock feed at twice the
  width and spacing and a design repair after the last full route. The detailed route took 156 minutes at 14
  threads and left 15 ``Rect Only`` markers on M5 on two of those nets. ECO: 148 threshold swaps. Targets
  23 of 23 on D7 (port registers across both levels within 41 ps).
- T5: ``signoff run signoff/atg_top.toml --record`` on D7 and R10, whole: SIGNOFF FAIL, 25 passed (hold,
  port-register skew 42.5 ps, LVS, IR drop 1.61% and 1.49%, power 253.5 mW among them); open setup (-2.3 ps,
  4 endpoints) and slew (14 pins, 342 ps); failed routing (15 ``Rect Only`` markers) and DRC (47 width
  markers), all on the nets with twice the default width.
- F4: ``make check-flat`` on T5's and R10's sign-off outputs: func slow setup -39.6 ps (into ``u_bank_7``),
  func fast hold +1.1 ps, shift passes at both corners. Scan flush passed on 4 bank and 40 top chains of D7's
  and R9's netlists; four-state check passed.
- C10 and G12: in a build of their own, the top's tree on the bank views with the 60 ps slew limit and the
  derated input checks, and its global route with the spacing-only rule. Not routed in detail.
- G13 and D8: the top from C10's tree (built in a folder of its own and copied in, its input hash unchanged)
  on the bank views with derated input checks, global route with the 10% slew margin, detailed route with the
  spacing-only rule (49.8 minutes at 14 threads, 0 violations), ECO of 476 threshold swaps to a 10 ps setup
  margin. The final stage read setup +13.1 ps, one hold miss of -0.3 ps into ``u_bank_3/core_rst_n`` and 11
  pins over the slew limit on one net (record *Top on the derated bank views*).
- T6: ``signoff run signoff/atg_top.toml -j 12 --record`` on D8 and R10: SIGNOFF FAIL, 25 passed; setup
  +8.4 ps; open hold (-0.3 ps, one endpoint) and slew (10 pins on one net, 358 ps); routing and DRC failed
  only on their pending rows, with no marker left.
- F5: ``make check-flat`` on T6's and R10's extractions with the top's constraints read flat: func slow setup
  -29.1 ps inside the top from its input ports, since the clock-arrival helper's mean then takes in the banks'
  registers; every bank boundary passed; hold and shift pass. Targets 22 of 23 (port registers across both
  levels 60 ps from the mean). Bench on D8's and R9's netlists passed, with the same figures as L5 and L6.
- D9: D8's routed database through the ECO with its new slew and hold steps (50 drivers one flavour faster,
  ``bank_reset_n[3]`` one flavour slower): final setup +13.1 ps, hold +3.0 ps, no pin over the slew limit.
- T7: the sign-off command on D9 and R10, whole, with the pending rows of T6: SIGNOFF FAIL, 25 passed; every
  check that failed did so only on a pending row under which nothing failed any more (slack, electrical,
  routing, DRC). Setup +8.4 ps, hold +3.0 ps, no slew pin over, port-register skew 34.1 ps, IR drop 1.61% and
  1.49%, power 253.6 mW.
- T8: the same run with the pending list empty. ``signoff run signoff/atg_top.toml -j 11 --record``: SIGNOFF PASS, 29
  passed (setup +8.4 ps, hold +3.0 ps; mutants 29 of 30 and 17 of 20, survivor 17 in the whole draw).
- F6: ``make check-flat`` on T7's and R10's extractions with the top's constraints resolved against its own
  layout. Func slow setup +8.4 ps, func fast hold +3.3 ps, shift passes at both corners;
  least setup into a bank +40.0 ps. Scan flush and the four-state check passed on D9's and R9's netlists; targets 22 of 23 on D9
  (port registers across both levels 60 ps from the mean).
- ``make handoff`` on D9 with T7's extraction (the same layout as T8's) and R10's: 26 files with their
  checksums; every view loads. Read with its SS extraction and its resolved constraints, the top's netlist
  gives setup +8.4 ps and the bank's +15.1 ps, the figures of T8 and R10.
- L5 to L8: ``make gates`` on D9's top and R9's bank netlists: L5 (``workload``) hit latency 11 and response
  latency 9 in every bank, 4.000 translations and 4.000 responses per cycle; L6 (``random_banks``) 2.694
  translations per cycle; L7 (``core_reset``) and L8 (``cfg_reset``) BENCH PASS. The planted fault of
  ``make gates-fault`` was not run again on these netlists (last seen failing at L1).
- P22: SymbiYosys (``abc pdr``) proves the lane queue with its phase register reset to 2, top mutant 17,
  equal at its outputs to the queue itself under the scheduler contract (206 s); the copy with its output
  register reset to ones fails, as it must (record *Bench bring-up*).
- R11 and R12: the bank rebuilt from an empty build folder on a new machine (commit a8f1402), its recorded
  sign-off run (``signoff run signoff/atg_bank.toml -j 6 --record``, SIGNOFF PASS, 28 passed) and a run with
  ``--release`` (SIGNOFF PASS, 29 passed, the record compared); the figures of R10.
- C11 and G14: the top's tree and global route of the rebuild, with the figures of C10 and G13.
- P23: copies of C11's database with parts of the banks' clock feed moved to SLVT, read by the targets
  script's method for the port registers of both levels (36.7 ps on C11; 13.2 ps with the feed's trunk).
- D10: the detailed route of G14 (28.2 minutes at 14 threads, no violation) and the ECO with the feed step
  (the bank pins 26.6 ps earlier at slow; 236 setup and 49 slew swaps): final setup +11.2 ps, hold +3.3 ps;
  the port registers of both levels 33.4 ps from their common mean.
- T9 and F7: the first ``make -j3 signoff SIGNOFF_FLAGS=--record`` to reach the end (commit c1a7412): the
  top's sign-off run passed (29 passed; setup +8.4 ps, hold +3.3 ps), flat timing passed, and the checks
  step failed on the targets script, which had run while the bench was still being built (no bench figures
  in its log) and read the port registers of both levels at 33 ps.
- R14, T10 and F8: ``make -j3 signoff SIGNOFF_FLAGS=--record`` at commit ff7328a, release 1.0, on the
  stages built by the runs above (every stage skipped, its inputs unchanged): SIGNOFF PASS at both levels,
  the checks (scan flush, four-state, all 23 targets) and flat timing passed.
- R15 and T11: ``make release`` at ff7328a, the sign-off command with ``--release`` at both levels, each
  comparing its figures with the record: SIGNOFF PASS at both levels.
- L9 to L12: ``make gates`` on D10's netlists (the top's and the rebuilt bank's): hit latency 11 and response
  latency 9 in every bank, 4.000 translations and responses per cycle, 2.694 with random banks,
  ``core_reset`` and ``cfg_reset`` BENCH PASS; ``make gates-fault`` failed the planted inverter at cycle
  901, as it must.

- R16 to R19, P24 to P27, C12 and the release run of 29d8423 (R20, C13, G15, D11, T12, F9): budgets from
  the placements and the banks' clock matched by port-register latency. R20 ``SIGNOFF FAIL atg_bank``
  (slew, setup +4.9 ps, hold +4.1 ps), T12 ``SIGNOFF FAIL atg_top`` (one clock pin's slew at the typical
  corner, and the bank's verdict; setup +4.0 ps, hold +2.1 ps), F9 passes with output hold budgets up to
  15.0 ps short; record *Release 1.1*.
- P28: the top's tree stage with the far-sink step, from T12's placement on R20's views: two registers
  moved, matching as in C13, setup -8.9 ps after repair.
- R21: the bank of ``make -j3 signoff SIGNOFF_FLAGS=--record`` at ac9526c (budgets from F9), which failed
  the sign-off command's ``sdc`` check on ``ecc_set`` and ``ecc_way`` (below the configuration's 150 ps);
  the run was stopped.
- R22, C14, G16, D12, T13 and F10: ``make -j3 signoff SIGNOFF_FLAGS=--record`` at 5f79a7e on an empty
  build folder, in one invocation. R22 ``SIGNOFF PASS atg_bank`` (setup +12.3 ps, hold +4.2 ps); T13
  ``SIGNOFF FAIL atg_top`` (setup -138.0 ps, hold -53.3 ps, 49 pins over the slew limit, worst the banks'
  clock feed root input at 407.3 ps); F10 fails hold by 28.3 ps and 241 budget margins; targets 22 of 23
  (port registers 93 ps slow, 96 ps fast); record *Release 1.1*.
- P29: the top's tree stage of bbe36a4 (the feed branching off the top's tree in the core rows) on T13's
  placement and R22's views. The search for the branch point found no buffer in the core rows, since the
  tree builder's wire repair leaves its buffers in the channel until legalisation, and the feed fell back
  to the port's net without a stop. R23, the bank of ``make -j3 signoff SIGNOFF_FLAGS=--record`` at
  bbe36a4, was stopped in its route.
- P30: the same at f31db31 (nearest row, stop when no chain is found): the stage stopped on a method that
  ``dbBox`` lacks. R24, the bank of the release run at f31db31, was stopped in its route.
- P31: the tree stage of c3ebdb6 on T13's placement up to the feed: the feed branches from ``net15485``
  behind ``wire15485``, the tree builder's repair buffer at the channel's mouth.
- P32: the tree stage and global route of c3ebdb6 on T13's placement and R22's views. After matching the
  top's registers at the bank pins and the banks' port registers were -0.3 ps apart at the slow corner and
  12.5 ps at the fast one; setup -32.1 ps after the tree's repair and -57.5 ps at global route
  (``u_bank_0/ecc_set[6]`` into ``u_control.event_set[6]``, the bank pin driving 19.3 fF at 155 ps); no
  pin over the slew limit at global route.
- P33: the same at 973438a (a buffer beside every bank output whose net spans more than 20 um): matching
  as P32, setup -16.9 ps after the tree's repair, -36.9 ps at the end of global route
  (``u_bank_3/ecc_valid`` into ``u_control.event_valid[3]``), no pin over the slew limit; record
  *Release 1.1*.
- R25, C15, G17, D13, T14 and F11: ``make -j3 signoff SIGNOFF_FLAGS=--record`` at 973438a on an empty
  build folder in a clean clone, in one invocation (8,997 s, exit status 2). R25 ``SIGNOFF PASS
  atg_bank`` (setup +12.3 ps, hold +4.2 ps); T14 ``SIGNOFF PASS atg_top`` (setup +10.0 ps, hold
  +1.3 ps, 254.2 mW); F11 passes both modes at both corners and fails eight budget margins (worst
  ``scan_out`` setup -55.4 ps in ``shift``, inputs down to -6.1 ps); targets 23 of 23 (port registers
  24 ps slow, 12 ps fast); record *Release 1.1*.
- R26 and T15: ``make release`` on that build, the sign-off command with ``--release`` at both levels.
  R26 ``SIGNOFF PASS atg_bank`` (29 checks), T15 ``SIGNOFF PASS atg_top`` (30 checks).
- L13 to L16: ``make gates`` on D13's netlists and R25's bank: hit latency 11 and response latency 9 in
  every bank, 4.000 translations and responses per cycle, 2.694 with random banks, ``core_reset`` and
  ``cfg_reset`` BENCH PASS.
- ``make handoff`` on the same build: 26 files with checksums, every view read back.
- F12: ``make check-flat`` with the flat timing script of df0b9b1 (an input's arrival less the credit
  for the clock path common to launch and capture) on R25's and T14's sign-off extractions, against the
  budgets from F9 that R25 was closed at: the same slacks as F11, every input budget kept (least margin
  +4.6 ps, ``scan_in``), ``scan_out`` setup at ``u_bank_7`` still -47.6 ps and -55.4 ps. The bank's
  budgets were published from it. Its outputs' times came from each pin's own slack, whose common-path
  credit can be another path's (``u_bank_3/miss_set[7]``: 372.9 ps at the pin, 332.1 ps on its worst
  path), so ``miss_set`` and ``maint_busy`` read 40 and 30 ps early.
- P34: OpenSTA on T14's routed top with R25's slow view and the top's slow extraction, each bank output's
  net: the 1,158 buffered stubs load the bank with at most 5.25 fF (``u_bank_4/ecc_double``, median
  1.1 fF), the 250 unbuffered nets with at most 5.07 fF (``u_bank_3/miss_tag[12]``, median 2.1 fF), so no
  bank output drives more than the 6 fF at which the bank is closed.
- R27: the bank of ``make -j3 signoff SIGNOFF_FLAGS=--record`` at b8746a1 (budgets from F12), stopped in
  its route after a review of the budgets in the views; and again at 7ee2f4f (views held at the closed
  load), stopped in its route when probe P35 (the view stage of 7ee2f4f on R25's layout, and the top's
  timing on T14's layout with that slow view) read -26.7 ps at ``fill_req_window[10]`` behind
  ``u_bank_3/miss_set[7]``, against F12's +15.9 ps margin there.
- F13: ``make check-flat`` with the flat timing script of 0669463 (pin slacks read without the credit,
  every time taking the credit of the clock path common to the top and all banks, to ``wire15485``:
  14.9 ps slow, 9.3 ps fast) on the same extractions, against F12's budgets: the same slacks as F11,
  inputs as F12, ``miss_set`` at 430 ps and ``maint_busy`` at 226 ps (F12: 390 and 196 ps), ``scan_in``
  and ``scan_out`` 15 ps earlier than F12. The bank's budgets were published from it.
- P36: the same as P35 with the budgets from F13: -2.5 ps at ``u_ingress.cq_credit_q[6]``, four
  endpoints below zero (T14 on its own views: +10.0 ps).
- R28, C16, G18, D14, T16 and F14: ``make -j3 signoff SIGNOFF_FLAGS=--record`` at 0669463 (budgets from
  F13, views held at the closed load) on an empty build folder in a clean clone, in one invocation
  (9,648 s, exit status 2). R28 ``SIGNOFF PASS atg_bank`` (setup +15.4 ps, hold +5.7 ps); C16 matched the
  port registers to -8.4 ps slow and 12.1 ps fast and read -37.4 ps after its repair; G18 +0.1 ps; D14's
  ECO took setup from -37.7 to +6.0 ps and hold from -0.2 to +2.8 ps (827 swaps); T16 ``SIGNOFF FAIL
  atg_top`` on ``electrical`` (10 pins of one net over the slew limit, 336.9 ps) and ``clocks`` (clock
  slew 63.1 ps at the typical corner on one gated leaf), setup +6.0 ps, hold +2.8 ps, 254.3 mW; F14
  passes both modes, keeps every setup budget and misses three output hold budgets at ``u_bank_5`` by up
  to 5.1 ps; targets 22 of 23 (port registers 79 ps slow, 38 ps fast); record *Release 1.1*.
- P37: OpenSTA on T16's routed top with R28's slow view: no timed path from ``cfg_clk`` through a bank
  input, and none through a bank output to ``cfg_clk``.
- P38: OpenSTA on T14's and T16's routed tops, the branch of the top's tree behind ``clkbuf_1_0_1``:
  ``clkbuf_3_3_0`` and ``clkbuf_3_3_1`` drive 5.5 fF and 10.1 fF of wire on T14, 14.8 fF and 22.3 fF on
  T16, where ``clkbuf_5_14_0`` (not in T14's tree) drives 23.6 fF.

- R29, C17 and G19: ``make -j3 signoff SIGNOFF_FLAGS=--record`` at a0558fe (the repaired RTL, the
  crossing held to 50 ps of clock-pin skew) on an empty build folder in a clean clone. R29 ``SIGNOFF FAIL
  atg_bank`` on one goal (``die_area_um2 12900 (at most 12800)``; setup +13.9 ps, hold +6.1 ps); C17 after
  its repair -32.3 ps; G19 -7.5 ps after its setup repair. The machine was shut down during G19's hold
  repair.
- R30, C18, G20, D15 and T17: ``make -j3 signoff SIGNOFF_FLAGS=--record`` at 726a6e9 (the bank's core
  sized from its cells less 1.6%) on an empty build folder in a clean clone. R30 ``SIGNOFF PASS atg_bank``
  (setup +18.5 ps, hold +5.0 ps, 12,789 um2); C18 matched the port registers to -12.8 ps slow and 7.1 ps
  fast and read -24.8 ps after its repair; G20 -22.5 ps; D15 routed with no violation, and its ECO took
  setup from -40.5 to +3.9 ps and hold from -8.2 to +2.6 ps (511 swaps). T17 failed ``electrical`` and
  ``clocks`` only on their pending rows ("nothing fails under the pending row"), and was stopped in
  ``drc``. The scan flush, the four-state check and all 23 targets passed (port registers 47 ps slow,
  15 ps fast).
- R31, T18 and F15: ``make -j3 signoff SIGNOFF_FLAGS=--record`` at 1bb29e8 (those rows removed) on the
  same build, every layout stage kept (3,027 s). R31 ``SIGNOFF PASS atg_bank`` as R30; T18 ``SIGNOFF FAIL
  atg_top`` on ``levels`` alone ("no run of its own has judged this GDS"), since both sign-off runs
  started together (setup +3.9 ps, hold +2.6 ps); F15 passes both modes at both corners and keeps every
  budget (least margins +10.9 ps setup, +16.5 ps hold); the checks passed again.
- T19: ``signoff run signoff/atg_top.toml -j 8 --record`` at e6ef3af on the same build, after R31.
  T19 ``SIGNOFF PASS atg_top`` (29 checks; setup +3.9 ps, hold +2.6 ps, 255.8 mW, IR drop 1.64%;
  2,747 s).
- L17 to L20: ``make gates`` at e6ef3af on D15's netlists and R30's bank: hit latency 11 and response
  latency 9 in every bank, 4.000 translations and responses per cycle, 2.694 with random banks,
  ``core_reset`` and ``cfg_reset`` BENCH PASS (619 s).
- ``make handoff`` on the same build stopped in ``views_slow`` of the top ("no output load in
  constraints/atg_top.func.sdc"); with the fix of the view stage, its three top views and
  ``scripts/handoff.sh`` gave 26 files with checksums, every view read back.
- Function checks (``signoff run --only lock,design,bench,coverage,mutants``) at 726a6e9 and at 25cd2a4,
  both levels: every check passes; the top's control draw rose from 75% to 85% with the second part of
  run ``credits``; record *Repair: local completion order, register writes around resets, clock-pin
  skew*.
- R32 and T20: ``make release`` at 9c2c0ae on the same build (3,005 s): ``SIGNOFF PASS`` at both levels,
  every recorded figure matched (22 and 25 items); the bank's mutants at the release bars 90% and 70% in
  control.
- ``make handoff`` at 9c2c0ae on the same build: every stage skipped, the bank's views rewritten byte for
  byte, 26 files, every view read back (272 s).
- Function checks at 5271fbd (the third part of run ``credits``): the bank's control draw with the top's
  bench alone rose from 70% to 90%; the top's draw is unchanged at 96.7% and 85%.
- P39: run ``core_reset`` with its second reset during traffic for 1 to 20 cycles, both values of
  ``test_mode``, on a probe copy of the bench: resets of 1 and 2 cycles break the specification's reset
  statements (stale local completions after the walk), 3 cycles and more pass.
- P40: run ``cfg_reset`` with cfg resets of 1 to 10 cfg cycles, both values of ``test_mode``, on a probe
  copy of the bench: the AXI ports pass every case; in ``test_mode`` 0 an invalidate walk that ends 0 or 2
  core cycles after ``cfg_rst_n`` rises leaves STATUS at busy 0, done 0, at every length.
- R33 and T21: ``make release`` at 0f94958 on the same build (3,038 s): ``SIGNOFF PASS`` at both
  levels, every recorded figure matched; the bank's mutants at the release bars 90% and 90% in control.
  Release 1.2.
- Function checks at 1c894e6 (the repair of the done event at a cfg reset's release, with the part
  ``status_at_cfg_release`` of run ``cfg_reset``): every check passes at both levels, both draws as at
  5271fbd.
- R34, C19, G21 and D16: ``make -j3 signoff SIGNOFF_FLAGS=--record`` with the RTL of 1c894e6 on a copy of
  the repair layout's build. Every bank stage kept; R34 ``SIGNOFF PASS atg_bank`` as R31. The top from its
  synthesis: C19 -36.7 ps after its repair, G21 -22.8 ps, D16 routed with no violation; the threshold ECO
  left -27.4 ps on ``u_control.event_double[3]`` (one wire of 183 um). Stopped in the top's GDS stage.
- R35 and T22: the same at d6985ea, with the repeater ECO stage ``eco_wire``; R35 passes; T22 failed hold
  by 0.9 ps (``remap_read_agent[22]``, fast), setup passing. Stopped after ``slack``.
- R36 and T23: the same at 0ff43fa, ``eco_wire`` also buffering 9 hold endpoints; R36 passes; T23 failed
  hold by 0.02 ps on an endpoint that the stage's routing had moved (``u_ingress.g_input[1].data[22]``).
  Stopped after ``slack``.
- R37, T24 and F16: the same at 6570d6f, with the second threshold pass ``eco_after`` at a 4 ps hold
  margin (54 swaps; the bank's ECO and the top's first ECO ran again and wrote the same databases).
  R37 ``SIGNOFF PASS atg_bank`` as R31; T24 ``SIGNOFF PASS atg_top`` (setup +5.8 ps, hold +0.4 ps,
  256.1 mW, IR drop 1.64%); the scan flush, the four-state check and all 23 targets pass (port registers
  37 ps slow, 16 ps fast); F16 fails func fast hold by up to 2.8 ps (TNS -13.8 ps, ingress input
  registers) and two output hold budgets of ``ecc_double`` at the slow corner (-10.6 and -12.7 ps);
  4,159 s.
- L21 to L24: ``make gates`` on D16's netlists and R30's bank: hit latency 11 and response latency 9 in
  every bank, 4.000 translations and responses per cycle, 2.694 with random banks, ``core_reset`` and
  ``cfg_reset`` BENCH PASS (620 s).

Bench runs are in the record *Bench bring-up*.

Records
-------

- *Bank reset budget* (P1, P2)
- *Top placement: north pins and bank views* (P3 to P5, P7)
- *Pending queue depth* (synthesis)
- *Bench bring-up* (bench and mutants, P22)
- *Bank: routed layouts and whole sign-off runs* (R3 to R5; R6 in the list above)
- *Top clock tree and routing* (P10 to P14, C1 to C8, G1 to G7, D1 to D5, T1 to T3, F1, F2)
- *Bank views, clock feed and crossings* (P18 to P21, G11, D7, T5, C10, G12, F4)
- *Top on the derated bank views* (G13, D8, T6, F5, D9, T7, T8, F6)
- *Release 1.0* (R11, R12, C11, P23, G14, D10, T9, F7, R14, T10, F8, R15, T11, L9 to L12)
- *Release 1.1* (R16 to R28, P24 to P38, C12 to C16, G15 to G18, D11 to D14, T12 to T16, F9 to F14,
  L13 to L16; not declared)
- *Repair: local completion order, register writes around resets, clock-pin skew* (R29 to R31, C17,
  C18, G19, G20, D15, T17 to T19, F15)
- *Release 1.2* (R32, T20, P39, P40, R33, T21)
- *Repair: the done event at a cfg reset's release, the top laid out again* (R34 to R37, C19, G21, D16, T22 to T24, F16, L21 to L24)
