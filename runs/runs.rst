Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps, SS)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synthesis, LVT and RVT
     - lane
     - synthesis
     - −24 (ideal)
     - −152
     - not timed
     - n/a
     - n/a
     - 3,495.9 um2, 9,296 cells
     - *Lane synthesis at full size*
   * - synthesis, LVT, RVT and SLVT, 10% synthesis derate
     - lane
     - synthesis
     - +4 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 3,456.0 um2, 8,961 cells
     - *Lane synthesis at full size*
   * - placement, growth 1.10
     - lane
     - detailed placement
     - +28.8
     - 0
     - +28.5 (ideal clocks)
     - 0
     - not run
     - 53.1% of 7,043.7 um2
     - *Lane placement at full size*
   * - placement, growth 1.15
     - lane
     - detailed placement
     - +29.8
     - 0
     - +28.5 (ideal clocks)
     - 0
     - not run
     - 52.0% of 7,198 um2
     - *Lane placement at full size*
   * - CI through global placement
     - lane
     - global placement
     - +26.9
     - 0
     - +15.6 (ideal clocks)
     - 0
     - not run
     - 51.5% of 7,198 um2
     - *Lane checks through global placement*
   * - top synthesis trial
     - top
     - synthesis
     - +2 (estimate), −283 (ideal)
     - −129,538 (ideal)
     - not timed
     - n/a
     - n/a
     - 29,704 um2, 36,393 cells
     - *Top synthesis trial*
   * - floorplan at 52%, lane 104.8 x 70.5 um
     - top
     - floorplan, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 351.6 x 176.0 um, 0.4 um short
     - *Top floorplan*
   * - bounds column at the lanes, 51%
     - top
     - detailed placement
     - −793.3 (core clock)
     - −34,682,989 (scan-enable paths)
     - not read
     - 19, 0 in the channel
     - not run
     - 52.6% of core less lanes
     - *Top floorplan*
   * - ring column at the lanes, 51%
     - top
     - detailed placement
     - −364.5 (core clock)
     - −34,264,232 (scan-enable paths)
     - not read
     - 19, 0 in the channel
     - not run
     - 52.7% of core less lanes
     - *Top floorplan*
   * - lane at TESTERS 8, 52%, logic in the channel
     - top
     - detailed placement
     - −443.1 (core clock)
     - not kept
     - not read
     - 45, all in the channel
     - not run
     - 53.8% of core less lanes
     - *Top placement at full size*
   * - channel blockage and loop margin
     - top
     - detailed placement
     - −434.4 (core clock)
     - −34,234,504 (scan-enable paths)
     - −1.6 (ideal clocks)
     - 0
     - not run
     - 53.3% of 32,367 um2
     - *Top placement at full size*
   * - the same, trial SDC without the pclk delay on scan controls
     - top
     - detailed placement
     - −90.7, −7.2 from registers
     - −23,664, −28.5 functional
     - +26.9 (ideal clocks)
     - 0
     - not run
     - 53.4% of 32,367 um2
     - *Top placement at full size*
   * - own checks: four-state run, scan shift, SLVT share
     - lane
     - global placement and routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SLVT 18.4% of 17,934 cells (routed)
     - *Own checks: four-state run, scan shift and SLVT share*
   * - own checks: four-state run, scan shift, SLVT share
     - top
     - global and detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SLVT 21.1% of 47,207 cells (detailed placement)
     - *Own checks: four-state run, scan shift and SLVT share*
   * - bounded scan controls, growth 1.15
     - top
     - detailed placement
     - +46.7
     - 0
     - +27.3 (ideal clocks)
     - 0
     - not run
     - 53.1% of 32,367 um2
     - *Top placement with bounded scan controls*
   * - bounded scan controls, growth 1.30, lanes on the site grid
     - top
     - detailed placement
     - +43.0
     - 0
     - +26.9 (ideal clocks)
     - 0
     - not run
     - 50.1% of 34,337 um2
     - *Top placement with bounded scan controls*
   * - routed to GDS, first sign-off (RTL in change)
     - lane
     - GDS, views, sign-off
     - +35.2
     - 0
     - +7.3 (FF)
     - 0
     - 0 beyond stock
     - 53.3% of 8,992 um2
     - *Lane clock tree, routing and first sign-off*
   * - the same on the committed RTL, hold margin 10 ps
     - lane
     - GDS, views, sign-off
     - +39.5
     - 0
     - +9.9 (FF)
     - 0
     - 0 beyond stock
     - 53.6% of 8,944 um2
     - *Lane clock tree, routing and first sign-off*
   * - hold margin 15 ps, recorded (kept)
     - lane
     - GDS, views, sign-off (OPEN)
     - +34.9
     - 0
     - +12.8 (FF)
     - 0
     - 0 beyond stock
     - 52.9% of 8,944 um2
     - *Lane clock tree, routing and first sign-off*
   * - first whole sign-off, SRAM clocks on their own tree, no ECO
     - top
     - GDS, sign-off (FAIL)
     - +25.4
     - 0
     - +12.6 (FF)
     - 1 track, closed by the router
     - 0 beyond stock
     - 51.7% of 34,337 um2
     - *Top clock tree, routing and first sign-off*
   * - SRAM clocks on their own tree, ECO of the reset bypasses, SRAM clock buffers (kept)
     - top
     - GDS, sign-off
     - +41.0
     - 0
     - +9.7 (FF)
     - 1 track, closed by the router
     - 0 beyond stock
     - 52.2% of 34,337 um2
     - *Top clock tree, routing and first sign-off*
   * - idle standard-cell power, typical corner
     - top with four lanes
     - routed, sign-off netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 1.208 mW, 2.98% of the workload's 40.560 mW
     - *Idle standard-cell power*
   * - reset bypass in the RTL, port nets held from the port buffers, no ECO edit
     - lane, then top
     - GDS, sign-off
     - lane +34.9, top +33.9
     - 0
     - lane +12.8, top +12.3 (FF)
     - 1 track, closed by the router
     - 0 beyond stock
     - top 52.2% of 34,337 um2
     - *Both levels on the frozen RTL*
   * - hold repair with delay cells, 5 ps margin, SRAM pins at the SDC's uncertainty, three SRAM types clocked a level early
     - lane, then top
     - GDS, sign-off
     - lane +30.6, top +95.2
     - 0
     - lane +6.8, top +7.2 (FF)
     - 0 (top 18.2% of tracks used)
     - 0 beyond stock
     - top 50.9%, lane 52.0%
     - *Hold buffers at both levels*
   * - make signoff in a fresh clone, commit 5031e72
     - lane, top, own checks, flat timing
     - GDS, sign-off
     - lane +30.6, top +95.2, flat +30.3
     - 0
     - lane +6.8, top +7.2, flat +6.9 (FF)
     - 0
     - 0 beyond stock
     - top 50.9%, lane 52.0%
     - *Base revision signed off from a fresh clone*
   * - functional ECO on the routed base top, commit 146f3cb
     - top (ECO revision)
     - GDS, sign-off
     - +46.8 (flat +30.3)
     - 0
     - +3.5 (FF), flat +5.6
     - 0 router violations
     - 0 beyond stock
     - top 51.1%, 683 cells added
     - *ECO revision: list loop closure and cell budget*
   * - functional ECO, repeatable build, commit 51f460b
     - top (ECO revision)
     - GDS, sign-off with --record
     - +62.4 (flow report +49.7)
     - 0
     - +3.7 (FF; flow report +2.1)
     - 0 router violations
     - 0 beyond stock
     - top 51.1%, 661 cells added
     - *ECO revision: list loop closure and cell budget*
   * - release 1.0: make signoff in a fresh clone, commit 51f460b; --release at 38ea8ad
     - lane, top, ECO top, own checks, flat timing
     - GDS, sign-off, hand-off views
     - lane +30.6, top +95.2, ECO +62.4, flat +30.3
     - 0
     - lane +6.8, top +7.2, ECO +3.7 (FF)
     - 0 router violations
     - 0 beyond stock
     - top 50.9%, ECO 51.1%, lane 52.0%; ECO 661 cells added
     - *Release 1.0*
   * - base revision 1.1 (kept ring write, tag selects and ring release), commit 5f7ce1c
     - top
     - GDS, sign-off with --record
     - +34.2 (flow report +29.4; loop +121.9)
     - 0
     - +7.3 (FF; flow report +7.4)
     - 0 router violations
     - 0 beyond stock
     - top 51.2%, 52,312 placed cells
     - *Base revision 1.1*
   * - functional ECO on base revision 1.1 (attempt 4), commit 6833de3
     - top (ECO revision)
     - GDS, sign-off with --record
     - +13.2 (flow report +6.2; loop +122.0)
     - 0
     - +7.3 (FF; flow report +7.4)
     - 0 router violations
     - 0 beyond stock
     - top 51.3%, 145 cells added
     - *ECO revision: list loop closure and cell budget*
   * - release 1.1: make signoff in a fresh clone, --release and make handoff in a second, commit 46fc511
     - lane, top, ECO top, own checks, flat timing
     - GDS, sign-off, hand-off views
     - lane +30.6, top +34.2, ECO +13.2, flat +30.3 (ECO flat +12.4)
     - 0
     - lane +6.8, top +7.3, ECO +7.3 (FF), flat +6.9
     - 0 router violations
     - 0 beyond stock
     - top 51.2%, ECO 51.3%, lane 52.0%; ECO 145 cells added
     - *Release 1.1*
   * - census of release 1.1's base top (make top-census), database of the clone of 46fc511
     - top
     - analysis of the routed layout
     - +34.2 (sign-off)
     - 0
     - +7.3 (FF)
     - n/a
     - n/a
     - 7,504 timing-repair, 5,626 hold, 1,127 design-rule buffers
     - *Top area recovery*
   * - area recovery, fixes 1 to 4 (placement, hold padding, scan order, last repair), commit 0851d4f
     - top
     - GDS, sign-off
     - +27.0 (flow report +10.0; loop +155.2)
     - 0
     - +3.2 (FF; flow report +5.2)
     - 0 router violations
     - 0 beyond stock
     - top 50.1%, 45,794 placed cells, 2,350 hold buffers
     - *Top area recovery*
   * - attempts not taken: long nets on M4 to M7; clock gates by their sinks; clock gate copies; the lane with the same stages
     - top, lane
     - repair stage; routed; routed; routed
     - gates by sinks +51.7 before the last repair; copies −30.5 before it
     - 0
     - 
     - gates by sinks 8 M6 shorts
     - not run
     - design-rule buffers 5,205 against 5,249; hold 1,643 and 2,095 against 2,350; lane 16,330 against 16,390
     - *Top area recovery*
   * - base revision 1.2 (fixes 1 to 5, hold recovery), commit 2b5b9dd
     - top
     - GDS, sign-off with --record
     - +83.2 (flow report +78.7; loop +155.4)
     - 0
     - +2.7 (FF; flow report +5.0)
     - 0 router violations
     - 0 beyond stock
     - top 50.1%, 45,097 placed cells, 1,653 hold buffers
     - *Top area recovery*
   * - functional ECO on base revision 1.2, with hold mended after routing, commit b05fe2c
     - top (ECO revision)
     - GDS, sign-off with --record
     - +35.5 (flow report +27.3; loop +154.2)
     - 0
     - +2.7 (FF; flow report +5.2)
     - 0 router violations
     - 0 beyond stock
     - top 50.0%, 156 cells added, 0 moved
     - *ECO revision: list loop closure and cell budget*
   * - release 1.2: make signoff in a fresh clone, --release and make handoff in a second, commit f5f94d2
     - lane, top, ECO top, own checks, flat timing
     - GDS, sign-off, hand-off views
     - lane +30.6, top +83.2, ECO +35.5, flat +30.3
     - 0
     - lane +6.8, top +2.7, ECO +2.7 (FF), flat +2.7 (ECO +2.6)
     - 0 router violations
     - 0 beyond stock
     - top 50.1%, ECO 50.0%, lane 52.0%; top 45,097 placed cells; ECO 156 cells added
     - *Release 1.2*
   * - spare cells, lane: 11 groups of 15
     - lane
     - GDS and views; sign-off timing, logic and placement groups
     - +31.1 (sign-off +36.0)
     - 0
     - +7.8 (FF; sign-off +7.8)
     - 0 router violations
     - not run
     - lane 52.2%, 16,534 placed cells (165 spares)
     - *Spare cells in both levels*
   * - spare cells, top: 33 groups, on the lane with spares
     - top
     - last repair stage
     - +20.6 (loop +103.0)
     - 0
     - +4.7 (FF)
     - 0 router violations
     - not run
     - top 50.5%, 47,493 placed cells (495 spares), over 47,000
     - *Spare cells in both levels*
   * - top without its spares on the lane with spares (A); top with spares on release 1.2's lane (B)
     - top
     - last repair stage
     - A +18.1, B +40.7 (loop A +85.8, B +132.4)
     - 0
     - A +5.1, B +5.2 (FF)
     - 0 router violations
     - not run
     - A 47,148, B 45,340 placed cells (510 spares)
     - *Spare cells in both levels*
   * - spare cells, top on the branch merged with 79798e8: 32 groups
     - top
     - last repair stage
     - +24.5 (loop +102.5)
     - 0
     - +5.2 (FF)
     - 0 router violations
     - not run
     - 44,509 placed cells (480 spares)
     - *Spare cells in both levels*
   * - functional ECO on the top with spares; on B's top; on B's top without spares (C); on the merged top
     - top (ECO revision)
     - fill
     - −127.2; −20.4; −20.3; −50.5
     - −418.4; −27.4; −27.3; −126.1
     - +4.6; +5.1; +5.2; +4.1 (FF)
     - 0; 11; 9; 0 router violations
     - not run
     - 84, 137, 138 and 106 cells added, 0 moved, no spare changed
     - *Spare cells in both levels*
   * - SRAMs clocked by their writers, OpenROAD extraction, on release 1.2's netlist (commit ``3abe0bd``)
     - top
     - last repair, sign-off ``slack``
     - +46.3 (sign-off)
     - 0
     - +5.2 (FF, sign-off and flow)
     - 0
     - not run
     - 44,330 placed cells, 915 hold buffers
     - *Base revision 1.3*
   * - base with spares on the new lane views, before the loader margin
     - top
     - last repair
     - −4.6 (flow, ``ld_tvalid`` to ``u_loader.ld_tready_q``)
     - −4.6
     - +5.1 (FF)
     - 0
     - not run
     - 45,176 placed cells (495 spares)
     - *Base revision 1.3*
   * - base with the loader margin; ECO on it
     - top; top (ECO revision)
     - sign-off; fill
     - +24.6 (sign-off, SIGNOFF PASS); −50.5 (flow)
     - 0; −126.1
     - +5.2; +4.1 (FF)
     - 0
     - sign-off ``drc`` passed
     - 44,928 placed cells (480 spares), 775 hold buffers; 106 cells added
     - *Base revision 1.3*
   * - base revision 1.3 (commit ``41f92db``), record run
     - lane; top
     - sign-off
     - +36.0; +38.4
     - 0
     - +7.8; +5.1 (FF)
     - 0
     - sign-off ``drc`` passed
     - lane 2,528.3 um2, 16,534 placed; top 7,317.1 um2, 45,288 placed (525 spares)
     - *Base revision 1.3*
   * - ECO revision 1.3, record run
     - top (ECO revision)
     - sign-off
     - +15.2
     - 0
     - +4.8 (FF)
     - 0
     - sign-off ``drc`` passed
     - 7,323.9 um2; 84 cells added, 0 moved, 11 removed
     - *ECO revision: list loop closure and cell budget*
   * - metal revision 1.3, record run
     - top (metal revision)
     - sign-off
     - +15.2 (sign-off)
     - 0
     - +4.9 (FF)
     - 0
     - sign-off ``drc`` passed
     - no cell changed, 7 spares used, 22 nets rerouted (sign-off and own count)
     - *Metal revision*
   * - base 1.3 without the ``ld_tready_q`` margin (H1); without the ``ring_release_q`` margin (H2)
     - top
     - global route
     - H1 +33.9, H2 −118.0 at ``u_loader.ld_tready_q`` (flow, tree stage, its 80 ps margin counted)
     - not read
     - H1 +5.4, H2 +5.5 (FF)
     - not read
     - not run
     - tree stage hold buffers H1 906, H2 848 (base 1.3: 1,435)
     - *Base revision 1.3*
   * - release 1.3: make signoff in a fresh clone, --release and make handoff in a second, commit ea4e0a8
     - lane, top, ECO top, metal top, own checks, flat timing
     - GDS, sign-off, hand-off views
     - lane +36.0, top +38.4, ECO +15.2, metal +15.2; flat +35.7, ECO and metal +14.4
     - 0
     - lane +7.8, top +5.1, ECO +4.8, metal +4.9 (FF); flat +5.2, ECO +4.8, metal +4.9
     - 0 router violations
     - sign-off ``drc`` passed
     - top 45,288 placed cells (525 spares); ECO 84 cells added; metal no cell changed, 22 nets rerouted
     - *Release 1.3*
   * - release 1.3 timed at 909 ps on its sign-off netlists and wires (make grade-measure)
     - lane, top, ECO top
     - sign-off outputs, no layout change
     - lane −55.3, top −55.3, ECO −76.6
     - lane −3,329.0, top −14,707.9, ECO −14,948.2
     - no violation (FF)
     - n/a
     - n/a
     - ECO's cost 131.7 ps at ring_release_q, 174.9 ps at kept_q
     - *Speed grade 1.1 GHz*
   * - 1.1 GHz grade, attempts A0 to E5 (flow, final report)
     - top
     - last repair stage
     - A0 +49.2, A2 −41.8, E1 −31.6, E2 −40.6, E3 +15.5, E4 +81.2, E5 +45.4
     - 0 in A0, E3 to E5
     - +5.1 to +5.3 (FF)
     - not read
     - not read
     - E3 49,263 placed cells, E4 46,124, E5 46,978
     - *Speed grade 1.1 GHz*
   * - 1.1 GHz grade, lane and top with --record, commit 890f6fa layouts
     - lane, top, own checks, flat timing
     - GDS, sign-off
     - lane +32.7, top +73.4; flat +30.3
     - 0
     - lane +7.4, top +5.9; flat +2.0 (FF)
     - 0 router violations
     - sign-off ``drc`` passed
     - top 46,124 placed cells (510 spares), SLVT 9.9%; lane 17,845, 15.5%
     - *Speed grade 1.1 GHz*
   * - 1.1 GHz ECO revision with --record, commit c16f36b layouts
     - ECO top, own checks, flat timing
     - GDS, sign-off
     - top +18.4; flat +17.8
     - 0
     - top +5.9; flat +1.5 (FF)
     - 0 router violations
     - sign-off ``drc`` passed
     - 146 cells added, 0 moved, 34 removed; SLVT 10.0%
     - *Speed grade 1.1 GHz*
   * - make signoff from a fresh clone of 79a7f1c, both grades, flat and loop verdicts
     - lane, top, ECO and metal tops of both grades
     - GDS, sign-off, own checks
     - flat +35.7 (1.0 GHz), +30.3 (1.1 GHz); loop +123.1, +162.4
     - 0
     - flat +5.2, +2.0 (FF)
     - 0 router violations
     - sign-off ``drc`` passed
     - seven SIGNOFF PASS, 180 min 41 s
     - *Flat timing and list loop of the base revisions*
   * - release 1.4, signoff run --release in a second fresh clone, both grades
     - lane, top, ECO and metal tops of both grades
     - GDS, sign-off, hand-off views
     - lane +36.0, top +38.4, ECO and metal +15.2; 1.1 GHz lane +32.7, top +73.4, ECO +18.4
     - 0
     - +7.8, +5.1, +4.8, +4.9; +7.4, +5.9, +5.9 (FF)
     - 0 router violations
     - sign-off ``drc`` passed
     - seven SIGNOFF PASS with ``release`` true, 88 min 6 s in two queues
     - *Release 1.4*
