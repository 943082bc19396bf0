Runs
====

Every run that decided something. Setup and hold slack are at the slow and fast corners in
``func``. Placed figures come from ideal clocks, so hold is listed from the clock tree on.
Figures of the top rest on lane views written from the placed lane, and the banks' figures rest
on their typical-only Liberty, so they are estimates. Cells count standard cells without taps
and fill. The area adds the standard cells and the level's own SRAM macros (four banks in a lane,
the two staging-queue macros at the top), not the lanes. The first runs were
made on the working tree from which the named commit was taken ("tree"). The lane's placed
runs predate the last edit of the pixel unit in that commit, which the lane's next run picks up.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area with own banks (um2)
     - Record
   * - lane-place-1
     - fgu_lane
     - 4fd01d1 (tree)
     - placement, LVT, RVT and SLVT
     - +210.8
     - 0
     - not run
     - not run
     - not run
     - 16,410
     - 3,151
     - :doc:`lane_place`
   * - lane-place-2
     - fgu_lane
     - 4fd01d1 (tree)
     - placement, LVT and RVT
     - +169.3
     - 0
     - not run
     - not run
     - not run
     - 15,980
     - 3,123
     - :doc:`lane_place`
   * - lane-cts-1
     - fgu_lane
     - 4fd01d1 (tree)
     - clock tree
     - +124.8
     - 0
     - repaired at 20 ps margin
     - not run
     - not run
     - 19,565
     - 3,418
     - :doc:`lane_place`
   * - top-place-1
     - fgu
     - 4fd01d1 (tree)
     - placement
     - -14.4
     - -330.5
     - not run
     - not run
     - not run
     - 20,982
     - not recorded
     - :doc:`top_place`
   * - top-place-3
     - fgu
     - 4fd01d1 (tree)
     - placement
     - +13.0
     - 0
     - -23.8 (fast, ideal clocks)
     - not run
     - not run
     - 21,153
     - 3,758
     - :doc:`top_place`
   * - top-ir-floorplan
     - fgu
     - 4fd01d1 (tree)
     - floorplan grid
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_ir_floorplan`
   * - bench-1
     - both
     - 073fa3a
     - RTL testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_latency`
   * - lane-grt-1
     - fgu_lane
     - b78204f (tree)
     - global route, banks on the register tree
     - not reached
     - 
     - -89.8 before repair, 2,172 hold buffers
     - 609
     - not run
     - 
     - 
     - :doc:`lane_route`
   * - lane-grt-3
     - fgu_lane
     - b78204f (tree)
     - global route, banks clocked from the root
     - +46.0
     - 0
     - +10.0
     - 0
     - not run
     - 
     - 
     - :doc:`lane_route`
   * - lane-route-1
     - fgu_lane
     - b78204f (tree)
     - GDS, then one whole sign-off run
     - +60.8
     - 0
     - +5.3
     - 0
     - 0 (router)
     - 17,625
     - 3,294
     - :doc:`lane_route`
   * - top-place-4
     - fgu
     - b78204f (tree)
     - placement, wider east band, channels blocked
     - +115.5
     - 0
     - not run
     - not run
     - not run
     - 19,755
     - 3,583
     - 
   * - top-cts-1
     - fgu
     - b78204f (tree)
     - clock tree
     - -515.2
     - -64,782.9
     - not recorded
     - not run
     - not run
     - 
     - 
     - open: the top's tree is being balanced against the lanes' insertion delay
   * - lane-signoff-1
     - fgu_lane
     - b78204f (tree)
     - whole sign-off run, recorded in ``runs/signoff.csv``
     - +60.8
     - 0
     - +5.4
     - 0
     - 0 (deck)
     - 16,197 synthesized
     - 2,358 cells
     - :doc:`lane_route`; open: ``ir``, ``electrical``
   * - lane-route-2
     - fgu_lane
     - 87eebb3 (tree)
     - GDS: feed points on the straps, ``scan_out`` buffered
     - +61.4 (global route)
     - 0
     - +10.0 (flow)
     - 0
     - 0 (router)
     - 17,622
     - 3,332
     - :doc:`lane_route`
   * - lane-signoff-2
     - fgu_lane
     - 87eebb3 (tree)
     - whole sign-off run of lane-route-2, recorded
     - +67.4
     - 0
     - +6.5
     - 0
     - 0 (deck)
     - 17,622 placed
     - 2,356 cells
     - :doc:`lane_route`; open: ``electrical`` (two pins 0.1 and 0.9 ps over the slew limit)
   * - top-grt-1
     - fgu
     - 87eebb3 (tree)
     - global route, west band 26 um, density 0.60
     - +7.3 after the tree
     - not recorded
     - +10.0 (flow) after 5,500 hold buffers
     - not converged (north end of the west band)
     - not run
     - 28,195
     - not recorded
     - :doc:`top_route`
   * - top-grt-2
     - fgu
     - 87eebb3 (tree)
     - global route, west band 30 um, density 0.60
     - -26.1
     - -1,133
     - -180.5 (flow, fast)
     - 0 at first, not converged after repair
     - not run
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - top-grt-3
     - fgu
     - 87eebb3 (tree)
     - global route, density 0.45
     - -7.2
     - -57.6
     - +10.0 (flow) after 6,538 hold buffers
     - 0
     - not run
     - 30,528
     - not recorded
     - :doc:`top_route`
   * - bench-2
     - both
     - 87eebb3
     - RTL testbench with the review tests, all twelve runs failing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_review_cases`
   * - bench-3
     - both
     - tree after 87eebb3
     - RTL testbench with the review tests, all twelve runs passing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_review_cases`, :doc:`load_rule_assertion`
   * - lane-route-3
     - fgu_lane
     - ec5f8b1 (tree)
     - GDS, rebuilt from synthesis with 10% slew and load margins
     - +58.8 (global route), +75.6 (flow, final)
     - 0
     - +10.1 (flow)
     - 0
     - 0 (router)
     - 17,619
     - 3,292
     - :doc:`lane_route`
   * - lane-signoff-3
     - fgu_lane
     - ec5f8b1 (tree)
     - whole sign-off run of lane-route-3
     - +75.6
     - 0
     - +6.1
     - 0
     - 0 (deck)
     - 17,619
     - 3,292
     - :doc:`lane_route`; failed ``gatesim`` (assertions before reset), ``electrical`` (stale pending row)
   * - lane-signoff-4
     - fgu_lane
     - ec5f8b1 (tree)
     - whole sign-off run of lane-route-3, recorded: SIGNOFF PASS
     - +75.6
     - 0
     - +6.1
     - 0
     - 0 (deck)
     - 17,619
     - 3,292
     - :doc:`lane_route`
   * - top-shake-1
     - fgu
     - 87eebb3 (tree)
     - placement on views of the placed lane; clock tree stopped at the block balance
     - +31.3
     - 0
     - not run
     - not run
     - not run
     - 19,976
     - 3,620
     - :doc:`top_shake`
   * - top-shake-2
     - fgu
     - 87eebb3 (tree)
     - clock tree and global route of top-shake-1's placement on views of the routed lane, HB cells for hold; detailed route stopped in its second pass
     - +7.8 (global route)
     - 0
     - +10.0 (flow) after 3,215 HB4xp67 and 315 BUFx2
     - 0
     - 12,069 after the router's first pass
     - 24,916
     - 4,294
     - :doc:`top_shake`
   * - top-shake-3
     - fgu
     - ec5f8b1 (tree)
     - clock tree and balance only, on the placement of the main work folder, to test the balance's turn on overshoot
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_shake`
   * - top-place-5
     - fgu
     - dc230bf (tree)
     - placement on the routed lane's views, frozen RTL
     - +34.8
     - 0
     - not run
     - not run
     - not run
     - 21,853
     - 3,972
     - :doc:`rtl_freeze`
   * - top-grt-4
     - fgu
     - dc230bf (tree)
     - global route after the tree, HB delay cells free for hold repair
     - +0.02
     - 0
     - +8.6 (flow) after 2,541 hold insertions
     - 0
     - not run
     - 28,189
     - 4,792
     - :doc:`rtl_freeze`
   * - top-grt-5
     - fgu
     - 53b74e3 (tree)
     - global route of top-grt-4's tree with M2 to M5 held back; first detailed pass stopped at 80%
     - +0.27
     - 0
     - +8.7 (flow)
     - 0
     - 6,232 (router, first pass at 80%)
     - not recorded
     - not recorded
     - :doc:`top_route`
   * - top-route-1
     - fgu
     - dc230bf (tree)
     - detailed routing of top-grt-4, flow's final report
     - -14.0
     - -131.6
     - -2.0 (flow)
     - 0
     - 0 (router, after 7 passes), 0 antenna
     - 28,189
     - 4,792
     - :doc:`top_route`
   * - top-diag-1
     - fgu
     - 0ae1d59
     - sign-off of top-route-1 without the RTL checks and drc; the netlist does not compile (11 net names)
     - -5.3 (sign-off)
     - -7.4 (sign-off)
     - -5.8 (sign-off)
     - not run
     - drc alone (top-drc-1): passed, 98 of 486 windows
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - top-eco-1
     - fgu
     - 0ae1d59 (tree)
     - repair on extracted parasitics and reroute of 72 nets; stopped in the first detailed pass
     - not reached
     - not reached
     - not reached
     - 0
     - 515,705 (router, first pass at 30%)
     - not recorded
     - not recorded
     - :doc:`top_eco`
   * - top-eco-9
     - fgu
     - 6dd1959 (tree)
     - metal-neutral ECO of top-route-1 (names, 71 flavour swaps), flow's final report and GDS
     - +5.53
     - 0
     - +2.12 (flow), +3.53 (per-corner SPEF)
     - 0
     - 0 (router of top-route-1)
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - top-eco-10
     - fgu
     - 6dd1959 (tree)
     - trial: slow clock drivers passed to the buffer ahead; not kept
     - not reached
     - not reached
     - not reached
     - 0
     - 0 (router of top-route-1)
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - top-signoff-1
     - fgu
     - 6dd1959 (tree)
     - whole sign-off of top-eco-9, both modes; SIGNOFF FAIL (gatesim, structure), clocks open
     - +14.5 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - pass (98 of 486 windows)
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - flat-route-1
     - fgu with four fgu_lane
     - 6dd1959 (tree)
     - ``make flat-timing`` on top-signoff-1 and lane-signoff-4; fast hold missed
     - +12.3 (flat, SS)
     - 0
     - -3.5 (flat, FF, 8 endpoints, TNS -14.6)
     - not run
     - not run
     - not recorded
     - not recorded
     - :doc:`top_eco`
   * - gatesim-probe-1
     - fgu
     - 6dd1959 (tree with the lane checks held until reset, not committed)
     - ``--only gatesim`` on top-eco-9
     - not run
     - not run
     - not run
     - not run
     - not run
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - top-signoff-2
     - fgu
     - 6dd1959 (tree)
     - whole sign-off of top-eco-9 with the pending list; stopped in drc when top-eco-11 replaced it
     - +14.5 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - not reached
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - top-eco-11
     - fgu
     - 75c26dc
     - metal-neutral ECO of top-route-1 at 8 ps of hold margin (99 flavour swaps), final report and GDS
     - +5.53
     - 0
     - +5.65 (flow), +8.15 (per-corner SPEF)
     - 0
     - 0 (router of top-route-1)
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - top-signoff-3
     - fgu
     - 75c26dc (tree)
     - whole sign-off of top-eco-11, both modes; SIGNOFF OPEN (clocks, gatesim)
     - +14.5 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - pass (98 of 486 windows)
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - flat-route-2
     - fgu with four fgu_lane
     - 75c26dc (tree)
     - ``make flat-timing`` on top-signoff-3 and lane-signoff-4; fast hold missed as in flat-route-1
     - +12.3 (flat, SS)
     - 0
     - -3.5 (flat, FF, 8 endpoints, TNS -14.6)
     - not run
     - not run
     - not recorded
     - not recorded
     - :doc:`top_eco`
   * - top-eco-12
     - fgu
     - b3730b1
     - metal-neutral ECO with the project's SDC sourced again (70 flavour swaps), final report and GDS
     - +5.94 (stage), -5.42 (flow's report on the saved SDC)
     - 0
     - +8.01 (stage)
     - 0
     - 0 (router of top-route-1)
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - top-signoff-4
     - fgu
     - b3730b1 (tree)
     - whole sign-off of top-eco-12, both modes; SIGNOFF OPEN (clocks, gatesim)
     - +6.1 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - pass (98 of 486 windows)
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - flat-route-3
     - fgu with four fgu_lane
     - b3730b1 (tree)
     - ``make flat-timing`` on top-signoff-4 and lane-signoff-4; fast hold missed on five lane-to-top paths
     - +3.3 (flat, SS)
     - 0
     - -2.5 (flat, FF, 5 endpoints, TNS -6.9)
     - not run
     - not run
     - not recorded
     - not recorded
     - :doc:`top_eco`
   * - top-eco-14
     - fgu
     - dbea660 (tree with 15 ps of hold on lane-launched paths, not kept)
     - trial: block hold margin in the ECO stage; no swap beyond top-eco-12
     - +5.94 (stage)
     - 0
     - +8.01 (stage)
     - 0
     - 0 (router of top-route-1)
     - 28,189
     - 4,792
     - :doc:`top_eco`
   * - lane-route-4
     - fgu_lane
     - ced99e6 (tree, outline from utilization)
     - GDS with the assertion guards; die 117.522 um by 58.606 um, over the frozen outline; not kept
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - not recorded
     - :doc:`lane_guard`
   * - lane-route-5
     - fgu_lane
     - ced99e6 (tree, hold margin 10 ps)
     - GDS on the frozen outline
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - not recorded
     - :doc:`lane_guard`
   * - lane-signoff-5
     - fgu_lane
     - ced99e6 (tree, hold margin 10 ps)
     - sign-off of lane-route-5, stopped after slack
     - not recorded
     - 0
     - -0.1 (FF, fill_dst[4])
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`lane_guard`
   * - lane-route-6
     - fgu_lane
     - ced99e6
     - GDS on the frozen outline, hold repair at 15 ps
     - +109.1 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0 (router)
     - 18,103
     - 3,331
     - :doc:`lane_guard`
   * - lane-signoff-6
     - fgu_lane
     - ced99e6
     - whole sign-off run of lane-route-6, recorded: SIGNOFF PASS
     - +109.1
     - 0
     - +3.6
     - 0
     - pass (deck)
     - 18,103
     - 3,331
     - :doc:`lane_guard`
   * - mutants-3
     - fgu
     - ced99e6
     - ``make mutants`` with the lane's assertion guards (-j 3)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 30 of 30 mutants, 17 of 20 in control, coverage 100% lines and branches
   * - top-grt-6
     - fgu
     - 934e7cc (tree with leaves of 16 registers within 20 um, not kept)
     - clock tree and global route on top-route-1's placement; four registers alone on upper tree nets (132 to 281 ps of clock slew at SS on placement parasitics); detailed routing stopped in its first pass
     - +0.24 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`top_tree`
   * - top-grt-7
     - fgu
     - 934e7cc
     - clock tree (banks on own leaf buffers, 21 port registers moved, 10% lane derate in hold repair) and global route on top-route-1's placement
     - +0.43 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`top_tree`
   * - top-route-2
     - fgu
     - 934e7cc
     - detailed routing of top-grt-7 (2 h 35 min on ten threads) and fill
     - -5.24 (ECO stage, extracted, before swaps)
     - not recorded
     - -14.28 (ECO stage, extracted, before swaps)
     - 0
     - 0 (router, after 7 passes), 0 antenna
     - 28,405
     - 4,828
     - :doc:`top_tree`
   * - top-eco-15
     - fgu
     - 934e7cc (tree)
     - metal-neutral ECO of top-route-2 on lane-route-3's views (52 flavour swaps), final report and GDS
     - +5.65 (stage)
     - 0
     - +0.07 (stage)
     - 0
     - 0 (router of top-route-2)
     - 28,405
     - 4,828
     - :doc:`top_tree`
   * - top-clocks-1
     - fgu
     - 934e7cc (tree)
     - ``signoff --only clocks,slack`` on top-eco-15
     - +2.1 (sign-off)
     - 0
     - +0.07 (sign-off)
     - not run
     - not run
     - 28,405
     - 4,828
     - :doc:`top_tree`; clocks pass (port skew 58.35 ps against 58.8, clock slew 41.7 ps)
   * - top-eco-16
     - fgu
     - ced99e6
     - metal-neutral ECO of top-route-2 on lane-route-6's views (55 flavour swaps), final report and GDS
     - +5.65 (stage)
     - 0
     - +0.07 (stage)
     - 0
     - 0 (router of top-route-2)
     - 28,405
     - 4,828
     - :doc:`top_tree`
   * - top-signoff-5
     - fgu
     - ced99e6 (tree)
     - whole sign-off of top-eco-16, both modes, recorded; SIGNOFF FAIL (macros, lvs: top routed on the earlier lane abstract)
     - +2.1 (sign-off)
     - 0
     - +0.07 (sign-off)
     - 0
     - pass (98 of 486 windows)
     - 28,405
     - 4,828
     - :doc:`top_tree`
   * - flat-route-4
     - fgu with four fgu_lane
     - ced99e6 (tree)
     - ``make flat-timing`` on top-signoff-5 and lane-signoff-6; hold missed at FF (81 endpoints) and SS (1)
     - +24.6 (flat, SS)
     - 0
     - -11.1 (flat, FF, TNS -290.3)
     - not run
     - not run
     - not recorded
     - not recorded
     - :doc:`top_tree`
   * - top-pending-1
     - fgu
     - ced99e6 (tree with the two pending rows)
     - ``signoff --only macros,lvs`` on top-eco-16: both open under their rows, SIGNOFF PARTIAL
     - not run
     - not run
     - not run
     - not run
     - not run
     - 28,405
     - 4,828
     - :doc:`top_tree`
   * - top-grt-8
     - fgu
     - f459b79
     - floorplan to global route on lane-route-6's abstract and views; three upper clock drivers moved to their leaf clusters, port registers moved after the tree (48) and after global route (23), hold repaired 15 ps over; three earlier tries on the same placement not kept
     - +0.29 (flow)
     - 0
     - +14.94 (flow)
     - 0
     - not run
     - 28,050 (with buffers, before fill)
     - not recorded
     - :doc:`top_third`
   * - top-route-3
     - fgu
     - f459b79
     - detailed routing of top-grt-8 on ten threads, 3 h 24 min; 9 violations on M2 and M3 beside the supply rails from the fifth to the sixth pass, 0 after the seventh
     - not run
     - not run
     - not run
     - 0
     - 0 (router), 0 antenna
     - not recorded
     - not recorded
     - :doc:`top_third`
   * - top-eco-17
     - fgu
     - f459b79
     - ECO stage on top-route-3 (``make flow-top-eco``): 4 flavour swaps for data slew at SS, none for timing
     - +15.16 (extracted, SS)
     - 0
     - +8.68 (extracted, FF)
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`top_third`
   * - top-signoff-6
     - fgu
     - f459b79 (tree)
     - whole sign-off of top-eco-17, both modes, recorded; SIGNOFF FAIL (electrical: ``u_pick/_1861_/Y`` 346.9 ps of slew at SS against 320); macros and lvs pass
     - +14.5 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - pass (98 of 486 windows)
     - 28,050
     - 4,802
     - :doc:`top_third`
   * - top-eco-18
     - fgu
     - f459b79 (tree, ECO slew swaps repeated)
     - ECO stage on top-route-3 again: second slew round took ``u_pick/_1861_`` to SLVT, third found none over at SS; 5 flavour swaps
     - +15.16 (extracted, SS)
     - 0
     - +8.68 (extracted, FF)
     - 0
     - not run
     - 28,050
     - not recorded
     - :doc:`top_third`
   * - flat-route-5
     - fgu with four fgu_lane
     - f459b79 (tree)
     - ``make flat-timing`` on top-signoff-6 and lane-signoff-6; hold missed at FF in both modes on one endpoint (``scan_in[17]`` into an SI pin)
     - +32.4 (flat, SS)
     - 0
     - -3.6 (flat, FF, TNS -3.6)
     - not run
     - not run
     - not recorded
     - not recorded
     - :doc:`top_third`
   * - top-electrical-1
     - fgu
     - f459b79 (tree, ECO slew swaps repeated)
     - ``signoff run --only electrical`` on top-eco-18: 13 of 13 items pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - 28,050
     - not recorded
     - :doc:`top_third`
   * - top-signoff-7
     - fgu
     - 5363e45 (tree)
     - whole sign-off of top-eco-18, both modes, recorded; SIGNOFF PASS, 29 checks
     - +14.5 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - pass (98 of 486 windows)
     - 28,050
     - 4,802
     - :doc:`top_third`
   * - top-drt-first-1
     - fgu
     - d164e97 (tree)
     - first detailed-routing pass on top-grt-8's global routes again, eight threads beside other runs: 12,982 violations in 77 min, as in top-route-3
     - not run
     - not run
     - not run
     - 0
     - 12,982 after the first pass
     - 28,050
     - not recorded
     - :doc:`top_fourth`
   * - top-drt-first-2
     - fgu
     - d164e97 (tree)
     - top-grt-8's placement routed globally with M2 and M3 adjusted by 0.6 and 0.5, M4 to M7 by 0.15; first detailed pass stopped at nine tenths (6,376 violations against 8,239)
     - not run
     - not run
     - not run
     - 0
     - not read (stopped)
     - 28,050
     - not recorded
     - :doc:`top_fourth`
   * - lane-route-7
     - fgu_lane
     - a452aaa (tree)
     - synthesis to GDS with the pins spread, the scan order by clock leaf and hold repair at 20 ps; detailed routing 1 h 10 min on six threads, 0 violations
     - +76.8 (sign-off)
     - 0
     - +16.3 (sign-off)
     - 0
     - 0
     - 18,664
     - not recorded
     - :doc:`top_fourth`
   * - lane-signoff-7
     - fgu_lane
     - a452aaa (tree)
     - whole sign-off of lane-route-7, not recorded: 28 checks pass, record fails (setup slack and wire length moved over 2% from the recorded run)
     - +76.8 (sign-off)
     - 0
     - +16.3 (sign-off)
     - 0
     - pass (36 of 72 windows)
     - 18,664
     - not recorded
     - :doc:`top_fourth`
   * - top-grt-9
     - fgu
     - a452aaa (tree)
     - floorplan to global route on lane-route-7's abstract, bands' M5 straps 5.76 um apart, scan order by leaf, tree balanced to the lanes' mean, M2 and M3 adjusted by 0.6 and 0.5
     - +1.67
     - not recorded
     - +14.75
     - 0
     - not run
     - 24,747
     - 4,486
     - :doc:`top_fourth`
   * - top-route-4
     - fgu
     - a452aaa (tree)
     - detailed routing of top-grt-9 on eight threads, violations written after each pass: 13,650 after the first (46 min), 1,384 after the second (65 min), a third of them in the queue's tag registers; later passes not read here
     - not run
     - not run
     - not run
     - 0
     - 1,384 after the second pass
     - 24,747
     - 4,486
     - :doc:`top_fourth`
   * - top-tree-trial-1
     - fgu
     - a452aaa (tree)
     - top-grt-9's placement with a tree of BUFx4 to BUFx12 branches and leaves (root BUFx24): 1,156 clock cells, the tag registers' bins still at 82% to 90%; not kept
     - +0.56 (after the tree's repair)
     - not recorded
     - +0.75 (after the tree's repair)
     - not run
     - not run
     - 24,675 after the tree
     - not recorded
     - :doc:`top_fourth`
   * - clean-1 (lane)
     - fgu_lane
     - 24395af
     - ``make signoff`` from a clean clone: lane placed, routed, views written and signed off in 1 h 48 min; SIGNOFF PASS in both modes, recorded
     - +76.8
     - 0
     - +16.3
     - 0
     - 0
     - 18,664
     - 3,375
     - :doc:`clean_signoff`
   * - clean-1 (top)
     - fgu
     - 24395af
     - same run: top placed, tree, global routing, then detailed routing on twelve threads (10,255, 1,310, 908 and 60 violations after passes of 45, 70, 51 and 40 min); the run was stopped in the fifth pass, so the top was not signed off
     - -0.41 (global route)
     - not recorded
     - +15.00 (global route)
     - 0
     - 60 after the fourth pass
     - 24,959 (global route)
     - not recorded
     - :doc:`clean_signoff`
   * - top-dens-1
     - fgu
     - 24395af (tree)
     - clean-1's floorplan placed at PLACE_DENSITY 0.38, tree and global routing; the tag subtrees still meet at one spot (bin 99.2%); not kept
     - +0.15 (global route)
     - not recorded
     - +14.84 (global route)
     - 0
     - not run
     - 25,411 (global route)
     - not recorded
     - :doc:`top_tag_tree`
   * - top-tagtree-1
     - fgu
     - 24395af (tree)
     - clean-1's placement, each tag gate's subtree cut to one BUFx8 after the tree: highest bin 77.1%, tag clock slew 103.4 ps at SS; not kept
     - +1.08 (global route)
     - not recorded
     - +15.00 (global route)
     - 0
     - not run
     - 24,816 (global route)
     - not recorded
     - :doc:`top_tag_tree`
   * - top-tagtree-2
     - fgu
     - 24395af (tree)
     - as top-tagtree-1 with the roots kept at BUFx24: two bins at 94% and 97%, tag clock slew 103.2 ps at SS; not kept
     - +0.06 (global route)
     - not recorded
     - +15.01 (global route)
     - 0
     - not run
     - not recorded
     - not recorded
     - :doc:`top_tag_tree`
   * - b0-route-3
     - fgu_lane
     - 0ab69f4 (tree)
     - ECO two applied to clean-1's routed lane (1,631 cells added, 955 removed, none moved), equiv and rtl pass; the first detailed pass left 11,038 violations and routing was stopped
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 11,038 after the first pass
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - handoff-1
     - fgu_lane
     - 0ab69f4 (tree)
     - ``make handoff-A0-fgu_lane`` on clean-1's routed lane: views equal the flow's, both SDCs pass the own check
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18,664
     - 3,375
     - :doc:`clean_signoff`
   * - top-tagspread-1
     - fgu
     - 24395af (tree)
     - clean-1's placement, the tag gates' 192 subtree buffers spread over the tag array after the tree: no bin over 80%, tag clock slew 46.3 ps at SS on the global-route estimate; candidate for the next run
     - +0.51 (global route)
     - not recorded
     - +15.01 (global route)
     - 0
     - not run
     - 24,807 (global route)
     - not recorded
     - :doc:`top_tag_tree`
   * - top-tagspread-drt-1
     - fgu
     - 3536175 (tree)
     - first detailed pass of top-tagspread-1 on eight threads beside other runs: 58 min 29 s, stopped after it
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 10,913 after the first pass
     - 24,807
     - not recorded
     - :doc:`top_tag_tree`
   * - b0-route-4
     - fgu_lane
     - 3536175 (tree)
     - ECO two on clean-1's routed lane, every signal net routed again: global route 164,943 um, no overflow; stopped in the second detailed pass
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 11,957 after the first pass
     - 20,738
     - not recorded
     - :doc:`eco_layout`
   * - b0-route-5
     - fgu_lane
     - 3536175 (tree)
     - as b0-route-4, new cells placed by clique-weighted neighbours: global route 141,969 um; stalled at one FMA square, stopped after the tenth pass
     - +97.2 (patch stage)
     - not recorded
     - +11.3 (patch stage)
     - 0
     - 214 after the tenth pass
     - 20,738
     - not recorded
     - :doc:`eco_layout`
   * - b0-route-6
     - fgu_lane
     - 7ecec90 (tree)
     - as b0-route-5, new cells spread to 5 um bins under 70%: global route 148,573 um; one M2 short left from the 22nd pass, stopped after the 27th
     - +77.2 (patch stage)
     - not recorded
     - +11.3 (patch stage)
     - 0
     - 1 after the 27th pass
     - 20,738
     - not recorded
     - :doc:`eco_layout`
   * - clean-2 (lane)
     - fgu_lane
     - 2b9f194
     - ``make signoff`` from a clean clone: SIGNOFF PASS, recorded; lane half 1 h 49 min
     - +76.8
     - 0
     - +16.3
     - 0
     - 0
     - 18,664
     - 3,375
     - :doc:`clean_signoff`
   * - clean-2 (top)
     - fgu
     - 2b9f194
     - ``make signoff`` from a clean clone: top routed clean in 2 h 23 min on twelve threads; SIGNOFF FAIL on electrical (four pins at 323 to 329 ps of slew at SS), 28 checks passed, recorded; flat timing passes
     - +11.0
     - 0
     - +3.4
     - 0
     - 0
     - 24,880
     - 4,024
     - :doc:`clean_signoff`
   * - top-bcast-1
     - fgu
     - eee4811 (tree)
     - clean-2's tree database, global route with drivers into more than one lane sized to x4: 90 resized, 0.6 um largest move
     - -5.96 (global route)
     - not recorded
     - +15.00 (global route)
     - 0
     - not run
     - 24,882
     - not recorded
     - :doc:`clean_signoff`
   * - b0-route-7
     - fgu_lane
     - 32309e2 (tree)
     - as b0-route-6, old nets whose pins the patch changed left free in repair (10 buffers in 5 nets); global route 148,801 um; detailed routing beside clean-3 at the lowest priority, the same FMA square left
     - +3.0 (patch stage)
     - not recorded
     - +16.3 (patch stage)
     - 0
     - 21 after the 32nd pass, stopped
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - b0-route-8
     - fgu_lane
     - 32309e2 (tree)
     - as b0-route-7, new cells spread to 5 um bins under 60%: 1,416 cells moved 16,450 um; global route 165,533 um
     - +1.2 (patch stage)
     - not recorded
     - +16.3 (patch stage)
     - 0
     - 374 after the fifth pass, stopped
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - a1-route-1
     - fgu
     - 32309e2 (tree)
     - ECO one on clean-2's routed top: patch stage, then routing with the unchanged nets' wires kept; first detailed pass at 70% after 76 min with 5,194 violations and 14.6 GB, stopped
     - +0.2 (patch stage)
     - not recorded
     - +3.4 (patch stage)
     - 0
     - 5,194 at 70% of the first pass
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - handoff-2
     - fgu_lane, fgu
     - 32309e2 (tree)
     - ``make handoff-A0-fgu`` on clean-2's routed lane and top (the latter failing sign-off on electrical): every view written, both levels' SDCs pass the own check, 9 min on two threads
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 24,880
     - not recorded
     - :doc:`clean_signoff`
   * - clean-3 (lane)
     - fgu_lane
     - 32309e2
     - ``REVISIONS=0 make signoff`` from a clean clone: SIGNOFF PASS, recorded; netlist byte for byte clean-2's
     - +76.8
     - 0
     - +16.3
     - 0
     - 0
     - 18,664
     - 3,375
     - :doc:`clean_signoff`
   * - clean-3 (top)
     - fgu
     - 32309e2
     - the same run: 90 broadcast drivers sized to x4 at global route; detailed routing 11,083, 1,267, 824, 53, 15, 13, 13 violations after passes 1 to 7, still in the eighth at 05:40; no verdict when recorded
     - -5.96 (global route)
     - not recorded
     - +15.00 (global route)
     - 0
     - 13 after the seventh pass
     - not recorded
     - not recorded
     - :doc:`clean_signoff`
   * - top-route-resumed (clean-3)
     - fgu
     - 32309e2
     - clean-3's top resumed in its build after a session boundary: detailed routing again from the kept global route, twelve threads, 3 h 48 min, 0 violations; fill, ECO stage, ``signoff run signoff/fgu.toml``: SIGNOFF PASS (29 checks), recorded; scan-top, targets-top and flat timing PASS
     - +14.4
     - 0
     - +2.1
     - 0
     - 0
     - not recorded
     - 4,027 (cells)
     - :doc:`clean_signoff`
   * - b0-route-9
     - fgu_lane
     - 50c0cb9 (tree)
     - ECO two on clean-1's routed lane with functional reuse: 574 gates copied, 583 cells added, 211 removed, 0 moved; detailed routing 0 violations in 1 h 33 min on three threads; GDS; ``signoff run signoff/fgu_lane_b0.toml``: SIGNOFF FAIL (slack, electrical); scan shift PASS
     - -11.3 (flow's final report)
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - clean-4 (lane)
     - fgu_lane
     - 4282120
     - ``REVISIONS=0 make signoff SIGNOFF_FLAGS=--record`` from a clean clone, uninterrupted: SIGNOFF PASS (28 checks), scan and targets PASS; the same netlist and figures as clean-3
     - +76.8
     - 0
     - +16.3
     - 0
     - 0
     - 18,664
     - 2,438 (cells)
     - :doc:`clean_signoff`
   * - clean-4 (top)
     - fgu
     - 4282120
     - the same run: detailed routing 1 h 32 min on twelve threads (the same eight passes as clean-3), ECO stage, SIGNOFF PASS (29 checks), scan, targets and flat timing PASS; whole run 2 h 41 min, every step passed
     - +14.4
     - 0
     - +2.1
     - 0
     - 0
     - 24,882
     - 4,027 (cells)
     - :doc:`clean_signoff`
   * - b0-route-10, b0-signoff-11
     - fgu_lane
     - 5dded08
     - ECO two on clean-4's lane with 25 ps of setup margin in repair, then the lane's metal-neutral ECO stage (variant ``b0_eco``, four swaps, SLVT read in); 0 old cells moved; ``signoff run signoff/fgu_lane_b0.toml --record``: SIGNOFF PASS (29 checks); scan shift PASS
     - +5.7
     - 0
     - +13.6
     - 0
     - 0
     - 20,434 (instances, fillers aside)
     - 2,481 (cells)
     - :doc:`eco_layout`
   * - handoff-3
     - fgu_lane, fgu
     - 5dded08
     - ``make handoff-A0-fgu`` and ``make handoff-B0-fgu_lane`` on clean-4's and b0-route-10's databases: every view written, SDC check PASS on each level and mode
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not recorded
     - not recorded
     - ``doc/integration.rst``
   * - a1-route-2, a1-signoff-1
     - fgu
     - 5dded08
     - ECO one on clean-4's top: 1,108 gates copied, 1,115 cells added, 842 removed, 5 moved; every signal net routed again to 0 violations on twelve threads; ECO stage; ``signoff run signoff/fgu_a1.toml``: SIGNOFF FAIL (slack, electrical, frozen, levels, record), 26 passed
     - -6.0 after the stage without the clock-gate swap (+5.2 with it)
     - not recorded
     - -0.58
     - 0
     - 0
     - not recorded
     - 4,068 (cells)
     - :doc:`eco_layout`
   * - b0-top-signoff-1
     - fgu
     - 5dded08
     - the B0 top (A1's first database with the B0 lane's views): SIGNOFF FAIL (slack, electrical, macros, frozen, goals, record), 25 passed
     - +5.2
     - not recorded
     - -0.58
     - 0
     - 0
     - not recorded
     - 4,068 (cells)
     - :doc:`eco_layout`
   * - a1-fix-1
     - fgu
     - 27592d9
     - metal ECO on A1 (a hold cell, two buffers, incremental route): 591 and 537 violations after the first two detailed passes, spacing of clock wires to rails on M1 and M2; stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 537 after the second pass
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - drt-probe-1
     - fgu
     - 67a2c2a
     - the detailed router on A1's final database, unchanged, reloaded: 535 violations after the first pass; stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 535 after the first pass
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - a1-fix-2
     - fgu
     - 06878c4
     - metal ECO on A1 (a hold cell, two buffers) with every signal net routed again, then the ECO stage (a1_final): 0 violations after seven passes, 62 min on twelve threads
     - +1.9
     - 0
     - +8.1
     - 0
     - 0
     - 25,216
     - 4,068 (cells)
     - :doc:`eco_layout`
   * - a1-signoff-2
     - fgu
     - 06878c4
     - ``signoff run signoff/fgu_a1.toml --record``: SIGNOFF PASS, 30 checks
     - +0.9
     - 0
     - +8.1
     - 0
     - 0
     - 25,216
     - 4,068 (cells)
     - :doc:`eco_layout`
   * - b0-top-2
     - fgu
     - 1df98cc
     - the A1 top (a1_final) timed and merged with the B0 lane's views; 0 instances moved against A1
     - +1.9
     - 0
     - +8.1
     - 0
     - 0
     - 25,216
     - 4,068 (cells)
     - :doc:`eco_layout`
   * - b0-top-signoff-2
     - fgu
     - 1df98cc
     - ``signoff run signoff/fgu_b0.toml --record``: SIGNOFF OPEN, 28 passed, frozen and the moved goal open (tool)
     - +0.9
     - 0
     - +8.1
     - 0
     - 0
     - 25,216
     - 4,068 (cells)
     - :doc:`eco_layout`
   * - handoff-4
     - both
     - 11dc4bc
     - ``make handoff HANDOFF_REVISIONS=B0``: B0's lane and top views, 6 min 22 s on two threads; SDC check PASS on both modes of each level
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not recorded
     - not recorded
     - ``doc/integration.rst``
   * - release-1
     - all
     - 11dc4bc
     - ``signoff run --release`` on each configuration: fgu_lane, fgu, fgu_a1, fgu_lane_b0 SIGNOFF PASS; fgu_b0 SIGNOFF FAIL on frozen and its goal (tool rows)
     - as recorded
     - as recorded
     - as recorded
     - 0
     - 0
     - as recorded
     - as recorded
     - :doc:`release`
   * - targets-a1-1, targets-b0-1
     - both
     - 11dc4bc
     - the level targets on A1's top, B0's lane and B0's top: PASS
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 25,216 (top), 19,049 (B0 lane)
     - not recorded
     - :doc:`eco_layout`
   * - flat-a1-1
     - both
     - 11dc4bc
     - flat timing of A1 (A1 top, A0 lanes): FAIL, setup -8.1 ps at SS in func on a clock-gate enable
     - -8.1
     - -8.1
     - +8.1
     - not measured
     - not measured
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - flat-b0-1
     - both
     - 11dc4bc
     - flat timing of B0 (A1 top, B0 lanes): FAIL, setup -10.1 ps at SS in func on the same enable
     - -10.1
     - -10.1
     - +8.1
     - not measured
     - not measured
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - a1-fix-3
     - fgu
     - 6fc78de
     - metal ECO on A1 with a 20 ps setup margin for pins over 100 ps of slew (four cells), every net routed again, then the ECO stage: 0 violations after five passes, 55 min on twelve threads
     - +5.5
     - 0
     - +8.8
     - 0
     - 0
     - 25,217
     - 4,068 (cells)
     - :doc:`eco_layout`
   * - a1-signoff-3
     - fgu
     - 6fc78de
     - ``signoff run signoff/fgu_a1.toml --record``: SIGNOFF FAIL, 29 passed, electrical failed on one scan input at 320.3 ps against 320
     - +5.5
     - 0
     - +9.5
     - 0
     - 0
     - 25,217
     - 4,068 (cells)
     - :doc:`eco_layout`
   * - flat-a1-2
     - both
     - 6fc78de
     - flat timing of A1 (a1-signoff-3, A0 lanes): PASS
     - +5.5
     - 0
     - +9.4
     - not measured
     - not measured
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - a1-fix-4
     - fgu
     - c69ce77
     - metal ECO on A1 with a 30 ps setup margin for pins over 60 ps of slew and a 290 ps bound for nets driven at SL (16 cells), every net routed again, then the ECO stage: 0 violations after seven passes, 69 min on twelve threads
     - +6.2
     - 0
     - +10.8
     - 0
     - 0
     - 25,229
     - 4,070 (cells)
     - :doc:`eco_layout`
   * - a1-signoff-4
     - fgu
     - c69ce77
     - ``signoff run signoff/fgu_a1.toml --record``: SIGNOFF PASS, 30 checks; scan shift and targets pass
     - +6.2
     - 0
     - +10.8
     - 0
     - 0
     - 25,229
     - 4,070 (cells)
     - :doc:`eco_layout`
   * - flat-a1-3
     - both
     - c69ce77
     - flat timing of A1 (a1-signoff-4, A0 lanes): PASS
     - +6.2
     - 0
     - +10.8
     - not measured
     - not measured
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - b0-top-3
     - fgu
     - c69ce77
     - a1-fix-4's top timed and merged with the B0 lane's views; 0 of 29,527 instances moved against A1
     - +6.2
     - 0
     - +10.8
     - 0
     - 0
     - 25,229
     - 4,070 (cells)
     - :doc:`eco_layout`
   * - b0-top-signoff-3
     - fgu
     - c69ce77
     - ``signoff run signoff/fgu_b0.toml --record``: SIGNOFF OPEN, 28 passed, frozen and the moved goal open (tool); scan shift and targets pass
     - +6.2
     - 0
     - +10.8
     - 0
     - 0
     - 25,229
     - 4,070 (cells)
     - :doc:`eco_layout`
   * - flat-b0-2
     - both
     - c69ce77
     - flat timing of B0 (b0-top-signoff-3, B0 lanes of b0-signoff-11): PASS
     - +6.2
     - 0
     - +10.8
     - not measured
     - not measured
     - not recorded
     - not recorded
     - :doc:`eco_layout`
   * - handoff-5
     - both
     - c69ce77
     - ``make handoff HANDOFF_REVISIONS=B0``: B0's lane and top views, the top from b0-top-3, 7 min 30 s on two threads; SDC check PASS on both modes of each level
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not recorded
     - not recorded
     - ``doc/integration.rst``
   * - clean-5
     - all
     - 06878c4
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: base and B0 lane SIGNOFF PASS, figures equal to the records; stopped during A1's fix routing
     - +14.4 (top)
     - 0
     - +2.1 (top)
     - 0
     - 0
     - as clean-4
     - as clean-4
     - :doc:`clean_signoff`
   * - clean-6
     - all
     - 6fc78de, resumed at c69ce77 and 5e46d95
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: base SIGNOFF PASS at both levels, databases equal to clean-5's, flat timing passes; revisions' part still to run
     - +14.4 (top)
     - 0
     - +2.1 (top)
     - 0
     - 0
     - as clean-4
     - as clean-4
     - :doc:`clean_signoff`
   * - release-2
     - fgu
     - 1f27aa0
     - ``signoff run --release`` on fgu_a1 (SIGNOFF PASS, 31 checks) and fgu_b0 (SIGNOFF FAIL on frozen and its goal, tool rows)
     - +6.2
     - 0
     - +10.8
     - 0
     - 0
     - 25,229
     - 4,070 (cells)
     - :doc:`release`
   * - rtl-repair-1
     - fgu
     - 704d867
     - bench with the four new tests: FAIL on the RTL of cfbb620 (four runs, in A0, A1 and B0), PASS 16 of 16 on 704d867 in A0, A1 and B0
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`rtl_repair`
   * - clean-7 (first part)
     - all
     - 704d867
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: lane SIGNOFF PASS (28 checks, as clean-4); top SIGNOFF FAIL on die area (44,732 um2), clock slew at TT (62.2 ps) and port skew (59.2 ps), flat setup -8.2 ps; B0 lane SIGNOFF PASS; revisions stopped
     - +8.5 (top)
     - 0
     - +8.2 (top)
     - 0
     - 0
     - 24,605 (top)
     - 4,054.8 (top cells)
     - :doc:`clean_signoff`
   * - rtl-repair-2
     - fgu
     - 605d137
     - bench with the new test ``release_order``: FAIL on the RTL of ae6568c in A0, A1 and B0, PASS 16 of 16 on 605d137 in A0, A1 and B0
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`rtl_repair`
   * - top-taggate-1
     - fgu
     - 080deef (tree)
     - clock tree on clean-8's placement with the tag gates at ICGx1 to ICGx4 (R, L, SL), own probe; ICGx2 kept; then global route with ICGx2
     - +3.4 (global route)
     - not read
     - +15.0 (global route)
     - 0
     - not run
     - not read
     - not read
     - :doc:`clean_signoff`
   * - clean-8
     - all
     - ae6568c, carried on at 080deef and 669c0d4
     - ``make signoff SIGNOFF_FLAGS=--record REVISIONS=0`` from a clean clone, carried on by hand: lane SIGNOFF PASS (28 checks), B0 lane SIGNOFF PASS (29 checks); top SIGNOFF FAIL on one data pin's slew (327.1 ps), then after the metal fix on clock slew at TT (69.3 ps); ECO one's routing stopped for memory
     - +23.1 (top, fixed)
     - 0
     - +8.1 (top, fixed)
     - 0
     - 0
     - 25,706 (top)
     - 4,151.0 (top cells)
     - :doc:`clean_signoff`
   * - clean-9
     - all but A1 and B0 tops
     - ba3f449, carried on at 0528e5a and a143482
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, carried on by hand: lane and B0 lane SIGNOFF PASS; top SIGNOFF PASS (34 checks), scan, targets, flat timing and hand-off pass; double-width clock nets stopped in detailed routing; ECO one not run
     - +22.0 (top)
     - 0
     - +8.8 (top)
     - 0
     - 0
     - 25,378 (top)
     - 4,138.9 (top cells)
     - :doc:`clean_signoff`
   * - clean-10
     - all
     - 784348f; ECO one again from its routing at bc2f606
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: lane, B0 lane and A0 top SIGNOFF PASS as clean-9, A0 hand-off written; A1 and B0 tops of 784348f SIGNOFF FAIL on ``port_buffers`` alone (three input ports into ECO one's gates unbuffered); at bc2f606 A1 top SIGNOFF PASS, B0 top SIGNOFF OPEN on its two ``tool:`` rows, B0 hand-off written
     - +22.0 (top A0), +20.4 (A1 and B0, bc2f606)
     - 0
     - +8.8 (top A0), +7.2 (A1 and B0, bc2f606)
     - 0
     - 0
     - 25,378 (A0), 25,794 (A1, bc2f606)
     - 4,138.9 (A0 cells), 4,182.3 (A1 cells, bc2f606)
     - :doc:`clean_signoff`
