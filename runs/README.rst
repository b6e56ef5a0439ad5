Runs
====

Each row is one run of the flow or of the bench that decided something. WNS,
TNS and hold are at the slow corner with 5% OCV and 30 ps setup uncertainty,
from placement parasitics with ideal clocks up to placement, and with the
clock tree built and global-route parasitics after it. Hold after the tree
is at the fast corner. DRC is the detailed router's marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - L1
     - merge_lane
     - global placement
     - -265.3
     - -65,173
     - -8.5
     - not routed
     - not routed
     - 50,514
     - :doc:`lane_datapath_pipeline`
   * - L2
     - merge_lane
     - placement
     - -5.4
     - -102
     - -6.5
     - not routed
     - not routed
     - 43,063 synthesized
     - :doc:`lane_datapath_pipeline`
   * - L3
     - merge_lane
     - placement, four core chains
     - -7.4
     - -92
     - -8.1
     - not routed
     - not routed
     - 50,180
     - :doc:`lane_scan_chains`
   * - T1
     - merge_engine
     - global placement
     - -1,077.7
     - -1,058,458
     - -6.1
     - not routed
     - not routed
     - see record
     - :doc:`top_first_placement`
   * - B1
     - merge_engine
     - bench on RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_ctu_cycles`
   * - L4
     - merge_lane
     - placement, fill write stages
     - -6.4
     - -62.0
     - -8.8
     - not routed
     - not routed
     - 56,813
     - :doc:`bench_ctu_cycles`
   * - L5
     - merge_lane
     - global route, L3 netlist
     - +0.01
     - 0
     - +10.0 (resizer)
     - 0
     - not routed
     - 56,100
     - :doc:`lane_clock_route`
   * - L6
     - merge_lane
     - clock tree and repair
     - +0.6
     - 0
     - +5.4 (fast)
     - not routed
     - not routed
     - 66,823
     - :doc:`lane_clock_route`
   * - L7
     - merge_lane
     - global route and repair
     - -5.8
     - -17.1
     - +8.2 (fast)
     - 0
     - not routed
     - 67,275
     - :doc:`lane_clock_route`
   * - L8
     - merge_lane
     - detailed route
     - see record
     - see record
     - see record
     - 0
     - 0 markers
     - 67,275
     - :doc:`lane_clock_route`
   * - T2
     - merge_engine
     - placement, port releases
     - -32.5
     - -3,188.8
     - -6.1
     - not routed
     - not routed
     - 87,094
     - :doc:`top_port_release`
   * - T3
     - merge_engine
     - placement, fill changes
     - -432.9
     - -248,131
     - -6.1
     - not routed
     - not routed
     - 78,384
     - :doc:`top_port_release`
   * - T4
     - merge_engine
     - placement, smaller loop
     - -343.7
     - -210,424
     - -6.1
     - not routed
     - not routed
     - 77,580
     - :doc:`top_port_release`
   * - T5
     - merge_engine
     - placement, registered arbiter and loop
     - -74.5
     - -187.6
     - -6.0
     - not routed
     - not routed
     - 81,221
     - :doc:`top_port_release`
   * - B2
     - merge_engine
     - bench on RTL
     -
     -
     -
     -
     -
     -
     - :doc:`bench_ctu_cycles`
   * - B3
     - merge_engine
     - bench on RTL
     -
     -
     -
     -
     -
     -
     - :doc:`bench_ctu_cycles`
   * - S1
     - merge_engine
     - synthesis, candidate loop
     -
     -
     -
     -
     -
     - 52,774
     - :doc:`top_cells`
   * - S2
     - merge_engine
     - synthesis, arbiter
     -
     -
     -
     -
     -
     - 50,548
     - :doc:`top_cells`
   * - M1 to M5
     - merge_engine
     - mutants
     -
     -
     -
     -
     -
     -
     - :doc:`bench_mutants`
   * - L9
     - merge_lane
     - detailed route and whole sign-off
     - +17.2
     - 0
     - +4.4 (fast)
     - 0
     - 0 markers
     - 69,822
     - :doc:`lane_signoff`
   * - T6
     - merge_engine
     - placement, lane scan pins at the spine
     - -38.2
     - -157.3
     - +15.9
     - not routed
     - not routed
     - 81,504
     - :doc:`top_scan_pins`
   * - T7
     - merge_engine
     - clock tree, hold repair only
     - -247.4
     - -62,605
     - -35.7 (fast)
     - not routed
     - not routed
     - 93,663
     - :doc:`top_clock_tree`
   * - L10
     - merge_lane
     - detailed route, tie splitting and 16-flop clusters
     - +0.4
     - 0
     - +6.0 (fast)
     - 0
     - 0 markers
     - 69,627
     - :doc:`lane_signoff`
   * - T8
     - merge_engine
     - global route of T7, stopped in the router's NDR loop
     - 
     - 
     - 
     - 9,269 after 3 passes (probe)
     - not routed
     - 93,663
     - :doc:`top_global_route`
   * - T9
     - merge_engine
     - clock tree from the PLL pin with the balancer, 66 um spine, no hold repair
     - -168.4
     - -19,489
     - -107.7 (fast)
     - see record
     - see record
     - 82,881
     - :doc:`top_clock_tree`
   * - T9 route
     - merge_engine
     - detailed route, final and GDS, no setup or hold repair
     - -308.4
     - -72,012
     - -139.0 (fast)
     - 0
     - 0 markers
     - 82,971
     - :doc:`top_route`
   * - T10
     - merge_engine
     - placement, RTL with the history write change, trial of the balance steps
     - -30.1
     - -60.5
     - +35.9
     - not routed
     - not routed
     - 80,377
     - :doc:`top_second_pass`
   * - T11
     - merge_engine
     - placement, register arrays and lane copies kept apart in synthesis
     - -38.8
     - -194.7
     - +31.6
     - not routed
     - not routed
     - 81,681
     - :doc:`top_second_pass`
   * - T11 tree
     - merge_engine
     - clock tree, gate and lane balance, setup repair on 20% of endpoints, hold repair to a 5% share
     - -46.3
     - -604
     - -28.5 (fast)
     - not routed
     - not routed
     - 87,605
     - :doc:`top_second_pass`
   * - T11q
     - merge_engine
     - copy of T11's tree without repair, global route
     - -179.5 (after the tree)
     - -16,248
     - -62.3 (fast)
     - 2,602, stopped (GRT-0116)
     - not routed
     - 83,414
     - :doc:`top_second_pass`
   * - L11
     - merge_lane
     - global route again from L10's tree, repair margins and leaf sizing
     - +15.2
     - 0
     - +7.8 (fast)
     - 0
     - 0 markers
     - 69,661
     - :doc:`lane_signoff`
   * - S3
     - merge_engine
     - synthesis trial, not taken
     - -73.2 placed
     -
     -
     -
     -
     - 46,302 logic
     - :doc:`top_cells`
   * - T12b
     - merge_engine
     - placement trial on the placed lane's views, spine 88.1 um, density 0.60
     - -22.5
     - -57.3
     - +35.5
     - not routed
     - not routed
     - 82,309
     - :doc:`top_spine`
   * - T12d
     - merge_engine
     - placement trial on the placed lane's views, spine 88.1 um, density 0.45
     - -13.1
     - -24.6
     - +36.5
     - not routed
     - not routed
     - 83,544
     - :doc:`top_spine`
   * - T12g
     - merge_engine
     - placement trial on the placed lane's views, spine 94.3 um, density 0.45
     - -42.0
     - -105.0
     - +35.5
     - not routed
     - not routed
     - 83,910
     - :doc:`top_spine`
   * - T12e
     - merge_engine
     - placement trial on the placed lane's views, spine 100.2 um, density 0.50
     - -37.2
     - -93.3
     - +35.6
     - not routed
     - not routed
     - 83,734
     - :doc:`top_spine`
   * - T12f
     - merge_engine
     - placement trial on the placed lane's views, spine 100.2 um, density 0.45
     - -30.1
     - -77.8
     - +36.6
     - not routed
     - not routed
     - 84,193
     - :doc:`top_spine`
   * - T12
     - merge_engine
     - placement by make, spine 100.2 um, density 0.45, routed lane views of L11
     - -14.3
     - -19.1
     - +36.2
     - not routed
     - not routed
     - 84,205
     - :doc:`top_spine`
   * - T12 tree
     - merge_engine
     - clock tree and balance, repair left out by a make fault
     - -291.6 (after the tree)
     - -33,534
     - -68.6 (fast)
     - not routed
     - not routed
     - 85,983
     - :doc:`top_spine`
   * - T12 repair
     - merge_engine
     - setup repair on T12's tree, stopped after 67 minutes at -196.6 ps
     - -196.6
     - -40,533
     - not reached
     - not routed
     - not routed
     - not written
     - :doc:`top_spine`
   * - T12b tree
     - merge_engine
     - tree and balance on trial T12b, no repair
     - -230.9 (after the tree)
     - -47,169
     - -86.2 (fast)
     - not routed
     - not routed
     - trial
     - :doc:`top_spine`
   * - T12d tree
     - merge_engine
     - tree and balance on trial T12d, no repair
     - -294.8 (after the tree)
     - -95,752
     - -66.2 (fast)
     - not routed
     - not routed
     - trial
     - :doc:`top_spine`
   * - T12g tree
     - merge_engine
     - tree and balance on trial T12g, no repair
     - -258.4 (after the tree)
     - -14,801
     - -64.5 (fast)
     - not routed
     - not routed
     - trial
     - :doc:`top_spine`
   * - T12e tree
     - merge_engine
     - tree and balance on trial T12e, no repair
     - -184.8 (after the tree)
     - -22,418
     - -99.5 (fast)
     - not routed
     - not routed
     - trial
     - :doc:`top_spine`
   * - T12q
     - merge_engine
     - T12's unrepaired tree routed to GDS, final step with extracted parasitics
     - -226.2
     - -43,893
     - -74.3 (fast)
     - 0
     - 0 markers
     - 85,999
     - :doc:`top_spine`
   * - T12q sign-off
     - merge_engine
     - whole sign-off of T12q, every check in both modes: SIGNOFF OPEN, 24 checks pass, drc and lvs among them; size, ir (VSS 9.92% at the PLL), slack, clocks (port skew) and electrical (clock mux slew) open
     - -226.2
     - -43,990
     - -74.3 (fast), -101.3 (shift, slow)
     - 0
     - drc passes
     - 67,984 placed (sign-off's count)
     - :doc:`top_spine`
   * - T13a
     - merge_engine
     - trial on T12q's placement: top gates over 16 registers split into 717 copies, tree without repair
     - -487.8 (after the tree)
     - 
     - -88.2 (fast)
     - not routed
     - not routed
     - trial
     - :doc:`top_gates`
   * - T13
     - merge_engine
     - gate enables from registers beside the gates (RTL change), after the tree with setup (20% of TNS) and hold repair (5% share); global route before its repair -85.4 ps (310 endpoints), -45.7 ps fast hold; stopped in detailed route when its machine was replaced
     - -56.9 (after the tree)
     - -345
     - -30.7 (fast, 800 failing)
     - not recorded
     - not routed
     - 89,523
     - :doc:`top_gates`
   * - T13q
     - merge_engine
     - T13's tree with hold repair only; global route -174.3 ps (1,226), -52.0 ps fast hold; stopped in detailed route with T13
     - -144.0 (after the tree)
     - 
     - -30.7 (fast)
     - 0
     - not routed
     - 
     - :doc:`top_gates`
   * - E1
     - merge_lane
     - trial of the routed-database ECO stage on the routed lane, hold margin 25 ps: 2,090 hold buffers, every signal net routed again
     - +3.6 (from +15.2)
     - 0
     - +13.0 (fast, from +7.8)
     - 0
     - 0 markers
     - 73,359
     - :doc:`top_gates`
   * - T14p
     - merge_engine
     - trial: the flow with the PLL ground strap and the core release guide, through placement on the placed lane's views
     - -20.1
     - -41.7
     - +35.6
     - not routed
     - not routed
     - 83,476
     - :doc:`top_gates`
   * - T14
     - merge_engine
     - built by make with the PLL ground strap, the core release guide and an 8% hold share: placement
     - -70.3
     - -129
     - +35.2
     - not routed
     - not routed
     - 83,498
     - :doc:`top_gates`
   * - T14 tree
     - merge_engine
     - T14 after the tree with setup (20% of TNS) and hold repair (6,229 hold buffers, within the 8% share); worst setup ref_fill_ready, worst hold the north fill data inputs
     - -56.9 (after the tree)
     - -342
     - -22.1 (fast, 133 failing; slow hold -20.9, 43)
     - not routed
     - not routed
     - 91,488
     - :doc:`top_gates`
   * - T14 global route
     - merge_engine
     - T14's global route, no repair there (the flow's setting for the top); overflow removed in extra iterations, 10.64% of the derated resources used
     - -79.0
     - -6,368
     - -49.9 (fast, 423 failing; slow hold -62.3, 126)
     - 0
     - not routed
     - 91,513
     - :doc:`top_gates`
   * - T14 routed
     - merge_engine
     - T14 routed (0 markers) and finished, extracted parasitics; sign-off of size, slack, clocks, electrical, ir: setup -66.3 ps, port skew 101.1 ps, mux line buffer slew 0.647 ns, VSS 9.23% at the PLL
     - -68.1
     - -6,614
     - -74.0 (fast, 466 failing; slow hold -100.3, 166)
     - 0
     - 0
     - 91,513
     - :doc:`top_gates`
   * - T14v
     - merge_engine
     - T14's final database with the ground column's M9 straps over the PLL made VSS pins (a one-off script running the new grid lines); sign-off ir only: VDD 0.586%, VSS 0.850%, VDDA 0.414%
     - as T14 routed
     - as T14 routed
     - as T14 routed
     - 0
     - 0
     - 91,513
     - :doc:`top_gates`
   * - T15 placed
     - merge_engine
     - placement with the port registers moved into their regions at the pins (RTL change after the freeze), scan chains stitched by clock gate
     - -15.0
     - -23.6
     - +20.4
     - not routed
     - not routed
     - 83,004
     - :doc:`top_trunk`
   * - T15 tree 1
     - merge_engine
     - clock trunk split at the middle column, groups balanced to the lanes, gated branches levelled to each group's median; before repair; not kept
     - -250.8
     - -45,815
     - not measured
     - not routed
     - not routed
     - not counted
     - :doc:`top_trunk`
   * - T15 tree 2
     - merge_engine
     - as tree 1 with every leaf levelled to its group's 90th percentile register (2,265 buffers); before repair; top registers 700.3 to 883.4 ps, taps within 4.8 ps
     - -190.8
     - -18,716
     - -104.8 (fast, 299 failing)
     - not routed
     - not routed
     - not counted
     - :doc:`top_trunk`
   * - T15c
     - merge_engine
     - tree 2 with each clock gate cloned for every 24 registers and the channel groups fed from the split; before repair; not kept
     - -260.0
     - not measured
     - not measured
     - not routed
     - not routed
     - not counted
     - :doc:`top_trunk`
   * - T15 tree
     - merge_engine
     - T15 after the tree (tree 2) with setup repair at a 5% share in the func mode and hold repair in both modes at both corners (1,061 hold buffers, RSZ-0064); worst setup the request valid's copy from ref_req_ready
     - -71.1 (after the tree)
     - -1,176
     - -64.8 (fast, 134 failing; slow hold -19.3, 75; shift fast hold -61.0, 1)
     - not routed
     - not routed
     - 88,221
     - :doc:`top_trunk`
   * - T14e
     - merge_engine
     - the ECO stage on T14's routed database, setup repair without buffering (after two stops on RSZ-0074); stopped in setup repair for the session's end, not routed
     - -40.4 (during repair)
     - -2,576 (endpoint TNS)
     - not repaired
     - 0
     - not rerouted
     - 91,513
     - :doc:`top_gates`
   * - T15 global route
     - merge_engine
     - T15's global route, before its repair there (the repair was running at the session's end); overflow removed in extra iterations, 10.68% of the derated resources used
     - -100.8
     - -6,860
     - -66.1 (fast, 136 failing; slow hold -30.2, 94)
     - 0
     - not routed
     - 88,221
     - :doc:`top_trunk`
   * - T16 placed
     - merge_engine
     - placement from an empty folder with the port copies and their gates in the port regions and the ground straps over the PLL as VSS pins
     - +0.4
     - 0.0
     - +15.0
     - not routed
     - not routed
     - 83,040
     - :doc:`top_closure`
   * - T16 first tree
     - merge_engine
     - levelling to the lanes' register arrival with leaves pulled up the local trees; a mixed leaf padded twice (registers at up to 997.8 ps) and pulled-up leaves on an ICGx1 output (1,168 ps); before repair; not kept
     - -226.4
     - -40,008
     - -111.4 (fast, 443 failing)
     - not routed
     - not routed
     - not counted
     - :doc:`top_closure`
   * - T16c tree
     - merge_engine
     - mixed leaves and registers on group roots padded at the registers' pins, pull-up onto the builder's buffers only; top registers 783.3 to 875.8 ps; before repair
     - -226.4
     - -23,914
     - -84.2 (fast, 390 failing)
     - not routed
     - not routed
     - not counted
     - :doc:`top_closure`
   * - T16c after the tree
     - merge_engine
     - setup repair at a 20% share in the func mode, hold repair in both modes at both corners (1,341 hold buffers, 2,876 s); T16d, the same at 5%, followed it and was stopped
     - -69.6
     - -8,508
     - -84.2 (fast, 136 failing; shift fast hold -100.7, 3)
     - not routed
     - not routed
     - 88,738
     - :doc:`top_closure`
   * - T16c global route
     - merge_engine
     - global route of T16c, before its repair there; no overflow, 10.63% of the derated resources used, 9 minutes
     - -110.2
     - -29,145
     - -93.5 (fast, 173 failing)
     - 0
     - not routed
     - 88,738
     - :doc:`top_closure`
   * - T16f
     - merge_engine
     - T16c's tree through global route without repair, detailed route (0 violations, 39 minutes at 8 threads) and finish; sign-off of size, structure, crossings, placement, grid, macros, power, ir (at the bumps: VDD 1.054%, VSS 1.235%, VDDA 0.414%), slack and electrical (15 slew pins)
     - -122.2 (sign-off, func SS)
     - -17,184
     - -112.0 (sign-off, func FF; shift FF -117.0)
     - 0
     - 0
     - 88,757
     - :doc:`top_closure`
   * - T16f clocks
     - merge_engine
     - sign-off of clocks, sdc, constrained and exceptions on T16f: port skew 1 of 422 over at FF (58.8 ps), 24 clock pins over 60 ps of slew at TT (119 ps); sdc, constrained and exceptions pass
     - -122.2 (sign-off, func SS)
     - -17,184
     - -112.0 (sign-off, func FF)
     - 0
     - 0
     - 88,757
     - :doc:`top_closure`
   * - T16f PLL pins
     - merge_engine
     - flat timing of T16f with L11, every pin of u_pll in both modes at both corners (12 minutes)
     - -122.2 (func slow)
     - -17,264
     - -112.0 (func fast)
     - 0
     - 0
     - 462,075 flat
     - :doc:`top_pll_pins`
   * - T16g, first run
     - merge_engine
     - ECO on T16f's routed database: three feed repeaters, 15 leaf splits, repair_design, setup repair with SLVT, 275 hold buffers, all nets routed again; changed nets timed with no wire; killed by the out-of-memory killer in the router's third pass (3,487 violations after two)
     - -60.4 (before routing, optimistic)
     - -1,448
     - -15.2 (fast, 136 failing)
     - 0
     - killed
     - not counted
     - :doc:`top_eco`
   * - T16g, second run
     - merge_engine
     - the same with changed nets on placement estimates, but clock nets at the platform's 51 ohm/um and feeds measured after the first repeater; stopped before repair
     - -120.9 (before repair)
     - -18,926
     - -157.2 (fast, 245 failing)
     - not routed
     - not routed
     - not counted
     - :doc:`top_eco`
   * - T16g
     - merge_engine
     - third ECO run on T16f's routed database: changed nets on placement estimates with clock nets as M5, three feed repeaters, 15 leaf splits, repair_design (31 buffers), setup repair with LVT and SLVT allowed, 511 hold buffers, every net routed again from a new global route (0 markers) and the finish; flow figures, no sign-off
     - -101.7 (flow, extracted)
     - -5,260
     - -39.8 (fast, 129 failing)
     - 0
     - 0
     - 89,430
     - :doc:`top_eco`
   * - Release run, lane
     - merge_lane
     - make signoff from a clean checkout (d4c0168): the lane to its views in 81 minutes, then its whole sign-off beside the top's build (SIGNOFF PASS, 28 checks)
     - +7.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - as L11
     - :doc:`release`
   * - Release run, top after the tree
     - merge_engine
     - the same run's top through its tree and repair, bounded at 800 iterations (2,416 s); its global route read -111.5 ps before repair
     - -76.8
     - -9,966
     - -84.2 (fast, 136 failing)
     - not routed
     - not routed
     - 88,738
     - :doc:`release`
   * - T16g signed off
     - merge_engine
     - T16g timed by the sign-off command with the two-cycle paths of the candidate loop (377abda's SDC), each group with its own --out; size, equiv, structure, rtl, crossings, placement, grid, macros, routing, power (211.1 mW), ir, corners, parasitics, sdc, constrained, exceptions and lvs pass; clocks open on one port register's skew; electrical open on 2 slew pins
     - -70.7 (sign-off, func SS)
     - -3,685
     - -39.7 (sign-off, shift FF; func FF -34.8)
     - 0
     - 0
     - 89,430
     - :doc:`top_multicycle`
   * - T16g flat
     - merge_engine
     - flat timing of T16g with L11 (377abda's SDC)
     - -70.7 (func slow)
     - -3,722
     - -34.8 (func fast)
     - 0
     - 0
     - 462,748 flat
     - :doc:`top_multicycle`
   * - T17 after the tree
     - merge_engine
     - T16's placement, the tree with the north and south core groups on branches of their own from the split point, c35af3e's two-cycle paths, repair bounded at 800 iterations (3,110 s, 1,724 hold buffers)
     - -50.1
     - -5,029
     - -55.5 (fast, 135 failing; shift fast -54.5)
     - not routed
     - not routed
     - 89,214
     - :doc:`top_north_clock`
   * - T18 tree
     - merge_engine
     - trial: T16's placement with the north port registers apart from the channel's other registers on a 305 um branch from the split; tree only, no repair; port registers within a few ps of T17's, the whole tree 29 ps later; not kept
     - not repaired
     - not repaired
     - -92.8 (fast, before repair)
     - not routed
     - not routed
     - not counted
     - :doc:`top_north_clock`
   * - T17 global route
     - merge_engine
     - T17's global route with setup repair bounded at 150 iterations (TOP_SETUP_ITERATIONS=150 on the command line) and 224 hold buffers, then detailed route
     - -51.1
     - -5,532
     - -29.4 (fast, 134 failing)
     - 0
     - 0
     - 89,477
     - :doc:`top_north_clock`
   * - T17r
     - merge_engine
     - T17's routed database finished without the ECO, timed by the sign-off command (slack, electrical)
     - -56.2 (sign-off, func SS)
     - -2,001
     - -33.1 (sign-off, func FF; shift FF -38.0)
     - 0
     - 0
     - 89,477
     - :doc:`top_north_clock`
   * - Second release run, lane
     - merge_lane
     - make signoff from a clean checkout of 6a30773 (8df361f pulled in before the top began): the lane to its views in 5,332 s of steps, then its whole sign-off (SIGNOFF PASS, 28 checks)
     - +7.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - as L11
     - :doc:`release`
   * - Second release run, top after the tree
     - merge_engine
     - the same run's top from synthesis (placed at +0.2 ps), its tree and setup repair bounded at 800 iterations; hold repair running when recorded
     - -89.1 (before hold repair)
     - -10,138
     - -92.4 (fast, before hold repair)
     - not routed
     - not routed
     - not counted
     - :doc:`release`
   * - T17 with its ECO, signed off
     - merge_engine
     - T17's ECO (every net routed again from a new global route), finished; sign-off groups (55d7aa9): slack, electrical (2 slew pins) and clocks (5 port registers, 8 clock pins at TT) open; size, equiv, rtl, structure, crossings, corners, parasitics, sdc, constrained, exceptions, placement, lvs, drc (562 of 2,808 windows), gatesim pass
     - -54.9 (sign-off, func SS)
     - -1,090
     - -58.1 (sign-off, shift FF; func FF -53.2)
     - 0
     - 0
     - 89,605
     - :doc:`top_north_clock`
   * - T17i
     - merge_engine
     - the ECO on T17's routed database with the global route of every unchanged net kept (c88f97d): 3,288 nets changed, 69,244 kept, routed again in detail; finish
     - -25.6
     - -320
     - -31.5 (fast, 136 failing)
     - 0
     - 0
     - 89,605
     - :doc:`top_eco`
   * - Release 1.0, top
     - merge_engine
     - make signoff's top from synthesis at 6a30773, resumed at 334fe9d and c88f97d (global route bounded at 150 iterations, the ECO that keeps unchanged nets' global route), finish and sign-off at e322021
     - -71.1 (sign-off, func SS)
     - -2,352
     - -83.3 (sign-off, shift FF; func FF -78.4)
     - 0
     - 0
     - 89,070
     - :doc:`release`
   * - Release 1.0, lane
     - merge_lane
     - the same run's lane (as L11), whole sign-off and a run with --release: SIGNOFF PASS both times
     - +7.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - as L11
     - :doc:`release`
   * - B1
     - merge_engine, merge_lane
     - bench: the picture, reach, wide and tall cases and the PLL pin test, on the RTL before and after the tile drop and the wider fields
     -
     -
     -
     -
     -
     - lane 50,059 synthesized
     - :doc:`picture_tiles`
   * - L12
     - merge_lane
     - make from the mended RTL to views; whole sign-off fails electrical (60 pins over the slew limit on one 91-load net) and goals (die 29,849 um2)
     - +9.9
     - 0
     - +1.3 (fast)
     - 0
     - 0
     - 69,701
     - :doc:`picture_tiles`
   * - L13
     - merge_lane
     - make with the outline held at 29,700 um2 and the lane ECO (slew, setup and hold on the extracted wires, every net routed again); whole sign-off passes 28 checks and fails clocks (3 clock pins over 60 ps at TT)
     - -0.9 (flow); +1.2 (sign-off)
     - -1.2
     - +8.9 (fast)
     - 0
     - 0
     - 68,560
     - :doc:`picture_tiles`
   * - L14
     - merge_lane
     - L13's routed database through the lane ECO with the clock leaf split, finish, views; whole sign-off: SIGNOFF PASS, 29 checks
     - +0.4 (flow); +2.8 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 68,567
     - :doc:`picture_tiles`
   * - T19
     - merge_engine
     - make signoff's top from the mended RTL with L14's views (8 threads), through the ECO, finish, GDS and views; whole sign-off not ended at this record: 15 groups pass, slack open (-30.6 ps setup, -52.3 ps fast hold), electrical fails (9 slew pins), size open
     - -0.9 (placement); -47.0 (tree); -63.1 (global route); -63.3 (routed, extracted); -30.6 (finish)
     - -615.8 (finish)
     - -62.8 (fast, finish)
     - 0
     - 0
     - 90,273
     - :doc:`picture_tiles`
   * - B2
     - merge_engine
     - bench: test=testmode with the stricter PLL pin monitor and the 1.0 GHz step, on the RTL before and after the dividers' mend (3 errors before; 17 of 17 runs pass after)
     -
     -
     -
     -
     -
     -
     - :doc:`picture_tiles`
   * - L15
     - merge_lane
     - make from an empty build/ with 61038e5's lane (the RTL, flow and constraints of main), to views; whole sign-off at 43eaf59: SIGNOFF PASS, 29 checks, with L14's figures
     - +0.4 (flow); +2.8 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 68,567
     - :doc:`picture_tiles`
   * - T20
     - merge_engine
     - make's top of 43eaf59 (the dividers' mend) with L15's views (8 threads), through the ECO, finish, GDS and views; whole sign-off: SIGNOFF FAIL, 25 checks pass, slack open (-36.0 ps setup, -27.6 ps fast hold), electrical open (3 slew pins), size and record open, clocks failed only on its stale pending row
     - +0.9 (placement); -52.9 (tree); -60.3 (global route); -63.6 (routed, extracted); -36.0 (finish)
     - -461.7 (finish)
     - -46.7 (fast, finish)
     - 0
     - 0
     - 89,676
     - :doc:`picture_tiles`
   * - L16
     - merge_lane
     - make from an empty build/ with the slew stage ``5_4_drv`` (no pin over, nothing changed) and the GDS stream's split of joined wires; the first finish carried the extraction's rewritten wires and failed the sign-off's routing check, and was built again from its ECO database with the stage mended; whole sign-off: 22 groups passed and none failed by this record, rtl, gatesim, mutants, drc and ir still running
     - +0.4 (flow)
     - 0
     - +6.9 (fast, flow)
     - 0
     - 0
     - 68,567
     - :doc:`eco_slew`
   * - T21
     - merge_engine
     - make's top with L16's views (8 threads) and the slew stage; placement and tree with T20's figures (-52.9 ps func slow setup, -80.6 ps fast hold after the tree's repair); in global route at this record
     - +0.9 (placement)
     - 0
     - +15.7 (placement)
     - not routed
     - not routed
     - 83,128
     - :doc:`eco_slew`
   * - M7
     - merge_engine, merge_lane
     - bench: a core reset while the second CTU's header is held, at the end of the resets run, and the four-state step with one header after the power-up, on main and on a copy without the reset of ``header_valid`` (both fail there; both pass on main); function groups at both levels pass, mutants 27 of 30 at each
     -
     -
     -
     -
     -
     -
     - :doc:`bench_mutants`

Hold at placement is on port inputs with a zero minimum delay, before the
clock tree and hold repair.
