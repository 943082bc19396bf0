Top, third placement and routing on lane-route-6
=================================================

The whole sign-off of the second routed top (top-signoff-5) failed macros and lvs because the
top had been placed and routed on the abstract of lane-route-3, and the lane is now
lane-route-6 (``runs/lane_guard.rst``). Flat timing of both levels (flat-route-4) missed hold
at FF by 11.1 ps, since the top's tree had been balanced to lane-route-3's insertion delay.
The top was therefore taken again from its floorplan, on lane-route-6's abstract and timing
views, through placement, the clock tree, global and detailed routing, the ECO stage and
sign-off. Its synthesized netlist is unchanged.

Global route, four tries
------------------------

All four ran on the same placement (``3_place`` of top-grt-8). The first three are not kept.

- First try, the tree step of top-route-2 unchanged: no overflow, the flow's setup -3.57 ps
  (one endpoint, the enable of a staging-queue clock gate), hold +10.0 ps. The port-skew step
  left ``u_shuffle/result[116]`` 66.2 ps after the registers' mean arrival on placement
  parasitics, against 58.8 ps allowed: every register leaf within 30 um of it came 57 to 66 ps
  after the mean.
- Second try, with hold repaired 15 ps over (``HOLD_SLACK_MARGIN``, from 10) and the port-skew
  step reaching 60 um for registers more than 40 ps from the mean: the register moved to a
  leaf 57.6 um away and read +53.9 ps on placement parasitics. A second port-skew pass after
  global routing (below) stopped the stage with EST-0104 (inconsistent parasitics state).
- Third try, with a buffer added at the far cluster of each long upper clock net: the
  south-east leaves came only 8 ps earlier, and on global-route parasitics the register read
  +60.1 ps.
- Kept (top-grt-8), with the upper drivers moved to their clusters (below): no overflow, the
  flow's setup +0.29 ps at SS, hold +14.94 ps at FF, farthest port register 28.8 ps from the
  mean on global-route parasitics (``g_thread[1].u_issue_buffer.entry[12]``, behind a clock
  gate, early), 28,050 cells after the tree and repair, 1,913 hold buffers in all.

What the tree step does now
---------------------------

The tree builder keeps its upper buffers near the die's middle row. On this placement,
``clknet_4_5__leaf_clk_regs`` ran from its driver at (121.0, 128.4) to nine leaf buffers within
47 um of (157.3, 33.8), 131 um away, and ``clknet_4_7__leaf_clk_regs`` from (65.9, 129.5) to nine
within 46 um of (156.6, 96.8): the far end of each wire carried the whole cluster's load.

- ``clock_driver_moves.tcl``: an upper net of ``clk``'s register tree whose leaf buffers lie more
  than 80 um from its driver, in a box of at most that half-perimeter, has the driver moved to
  the buffers' centroid. Three nets qualified on top-grt-8 (``clknet_3_5_0``, ``clknet_4_7``,
  ``clknet_4_5``). ``u_shuffle/result[116]`` then read +41.3 ps on placement parasitics on its own
  leaf, from +66.2.
- ``port_register_skew.tcl`` moves early port registers as well as late ones, and runs twice:
  after the tree on placement parasitics (48 registers moved on top-grt-8), and after global
  routing on the global routes' parasitics, with the moved clock pins routed again and timing
  repaired (``post_global_route.tcl``; 23 moved, 139 hold buffers). On top-route-2's global
  routes this estimate read ``u_completion.complete_tag[2]`` at +54.9 ps, where sign-off of the
  routed top read +58.3 ps and the placement estimate +24.7 ps; the placement estimate alone had
  not seen that register.
- The global-route estimate does not clear the estimator's marks on nets whose pins were
  connected anew, and the repair after it stopped with EST-0104. A placement estimate clears
  them and the global-route estimate follows it.

Detailed routing (top-route-3)
------------------------------

Detailed routing of top-grt-8 ran on ten threads and took 3 hours 24 minutes, against 2 hours
35 minutes for top-route-2. Its violations fell from 12,982 after the first pass (36 minutes)
to 2,238, 1,836 (55 and 49 minutes), 75 (29 minutes), 10 and 9, stayed at 9 through the sixth
pass, and reached 0 in the seventh, a stubborn-tile pass of 20 minutes. The nine, from the
router's report after the fifth pass:

- three end-of-line keep-outs on M2 at (17.2, 114.6), net ``divide_result[113]`` at the pins of
  ``u_divide/result[112]``;
- three M3 spacings to the supply rails: ``net4243`` to VSS at (16.6, 183.6), ``net6817`` to VSS
  at (5.1, 175.5), ``u_divide/_2668_`` to VDD at (8.1, 159.0);
- three M3 shorts of ``u_shuffle/_04775_`` to VSS at (163.5, 162.0 to 163.1).

All lay in the west and east bands beside the supply straps, none on a clock net.

ECO stage (top-eco-17)
----------------------

On top-route-3's extracted parasitics the ECO stage read setup +15.16 ps at SS and hold
+8.68 ps at FF before any swap (top-route-2: -5.24 ps and -14.28 ps). It swapped the flavour
of four drivers over their slew limit at SS (``u_pick/_1861_``, ``place3284``, ``place2997``,
``place2978``) and needed no swap for timing; slack was unchanged after them.

Sign-off (top-signoff-6)
------------------------

The whole sign-off of top-eco-17 with lane-route-6 (top-signoff-6, recorded in
``runs/signoff.csv``, 27 minutes on twelve jobs) passed 28 checks and failed one:

- macros and lvs pass: the top is now placed and routed on the abstract that sign-off reads;
- clocks: port skew 31.7 ps at SS against 58.8 (``u_completion.complete_tag[2]``, 442.3 ps
  against a mean of 410.6 ps), clock slew 57.9 ps at TT against 60
  (``u_staging_queue/complete_late_tag[3]``, one of the registers moved 56 um to an earlier leaf
  after global route);
- slack: setup +14.5 ps at SS (``load_data[85]`` into the high bank's write data), hold +8.7 ps
  at FF (``u_pick/pick_opcode[1]`` to ``u_completion.divide[1]``), in both modes;
- ir 1.31% VDD and 1.24% VSS, power 169.4 mW at TT, drc on 98 of 486 windows, gatesim 24 of 24,
  routing, equivalence, levels, bench, coverage and mutants;
- electrical fails: ``u_pick/_1861_/Y`` drives 346.9 ps of slew at SS against Liberty's 320, in
  both modes. The ECO stage had found it over its limit and swapped it one flavour faster
  (INVx2, R to L), then not measured it again.

The ECO stage now repeats its slew swaps, one flavour at a time, until no driver is over or none
has a faster flavour. Run again on top-route-3 (top-eco-18), its second round took
``u_pick/_1861_`` to SLVT and its third found no driver over at SS; setup and hold were
unchanged (+15.16 ps, +8.68 ps).

A run of the electrical check alone on top-eco-18 (top-electrical-1, ``signoff run --only
electrical`` into its own folder) passed 13 of 13 items.

Flat timing (flat-route-5)
--------------------------

``make flat-timing`` on top-signoff-6 and lane-signoff-6 timed both netlists with their
extracted parasitics, each lane copy by its path. At SS it passed in both modes (``func`` setup +32.4 ps,
hold +12.2 ps); at FF it missed hold by 3.6 ps in both modes on one endpoint, ``scan_in[17]`` into the SI pin
of ``g_thread[0].u_issue_buffer.entry[23]``, where the top timed alone with the lane views read
+8.7 ps as its worst hold. Hold on paths into the lanes kept 60.8 ps at FF and on paths out of
them 19.6 ps; on the second routing (flat-route-4) these had missed by up to 11.1 ps.

The whole sign-off of top-eco-18 with lane-route-6 (top-signoff-7, recorded, 31 minutes on
twelve jobs) gives SIGNOFF PASS with 29 checks, electrical among them.
