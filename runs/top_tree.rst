Top clock tree, second routing
==============================

The whole sign-off of the first routed top (top-signoff-4) left the check clocks open on two
pins of the top's register tree, and flat timing of both levels (flat-route-3) missed hold at
FF on five paths out of a lane. None of them could be reached without new cells, so the top was
taken again from its placed database (``3_place`` of top-route-1, unchanged) through the clock
tree, global and detailed routing, with three changes in the tree step (``post_cts.tcl``,
``hang_clock_pins.tcl``, ``port_register_skew.tcl``):

- The staging queue's two banks get their clock through a buffer of their own, a twin of the
  nearest register leaf's driver, fed from that driver's input net (``FGU_CLOCK_HANG`` mode
  ``leaf_buffer``). On top-route-1 each bank's clock pins sat on a register leaf, and the
  high bank's 30 um of wire on ``clkbuf_leaf_57_clk_regs`` gave ``u_divide/result[2]``
  60.07 ps of clock slew at TT, against 60.
- Port registers more than 25 ps after the mean clock arrival at the registers move to a
  register leaf within 30 um whose arrival is nearest that mean (``FGU_PORT_SKEW_*``). Arrival
  and mean are measured as sign-off measures them, by ``/opt/signoff/sdc.tcl``, at the slow
  corner on placement parasitics. Registers behind a clock gate are left where they are. On
  top-route-1, ``u_completion.complete_error`` was clocked 89.6 ps after the mean at SS,
  against 58.8 ps allowed; on the tree's placement parasitics it read 41.7 ps, so the target is
  set well inside the limit.
- During hold repair after the tree, the lanes' arcs are taken 10% early
  (``FGU_BLOCK_HOLD_DERATE``) in place of the SDC's 5%, and set back afterwards. Flat timing
  read hold on the lanes' outputs about 10 ps worse than the lane's Liberty view did.

Trial with smaller leaves (top-grt-6, not kept)
-----------------------------------------------

The first trial also set the tree builder's leaves to at most 16 registers within 20 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), in place of its own choice of 20 within 50.
It reached global route with no overflow, but four registers were left alone on the tree's
upper nets (``u_shuffle/source[81]`` on ``clknet_4_13__leaf_clk_regs``, a net of 105 um that
feeds six leaf buffers), with 132 to 281 ps of clock slew at SS on placement parasitics, and
the east band's registers came 57 ps after the mean. Its detailed routing was stopped in the
first pass, and the leaf settings were dropped.

Kept run (top-grt-7)
--------------------

With the tree builder's own leaves, the tree is that of top-route-1. The tree step
reported:

- banks: ``u_staging_queue/u_high`` behind a BUFx24 beside ``clkbuf_leaf_57_clk_regs``, and
  ``u_low`` beside ``clkbuf_leaf_43_clk_regs``;
- port skew: 1,586 port registers on ``clk`` (the count that sign-off gives), 21 moved, among
  them ``u_completion.complete_error`` from ``clknet_leaf_63_clk_regs`` (485.3 ps) to
  ``clknet_leaf_60_clk_regs`` (431.0 ps), with the mean at 440.2 ps; 19 port registers behind
  the issue buffers' clock gates lie 25 to 28 ps after the mean and stay;
- hold repair: 1,255 buffers at the tree step, 869 more at global route.

On the tree's database, the highest clock slew at a register pin at SS is 37.8 ps on placement
parasitics (58.1 ps on top-route-1's tree). Global route: no overflow, the flow's setup
+0.43 ps at SS and hold +9.7 ps at FF, 32,697 standard-cell instances with taps (32,481 on
top-grt-4).

Detailed routing, ECO and sign-off
----------------------------------

Detailed routing of top-grt-7 (top-route-2) took 2 hours 35 minutes on ten threads, against
3 hours 28 minutes on eight for top-route-1, and ended with no router or antenna violation
after seven passes (12,963 violations after the first). On its extracted parasitics the ECO
stage read setup -5.24 ps at SS and hold -14.28 ps at FF before any swap. Its swaps (52 on
lane-route-3's views, top-eco-15; 55 on lane-route-6's, top-eco-16) left +5.65 ps of setup and
+0.07 ps of hold: the hold path from ``u_completion.tag[17]`` to ``u_completion.store_tag[5]``,
all inside the top, keeps four endpoints under the stage's 8 ps margin that no flavour swap
reaches.

A sign-off run of top-eco-15 with clocks and slack alone (top-clocks-1) passed both: port skew
58.35 ps at SS against 58.8 (``u_completion.complete_tag[2]``, a neighbour of the moved
registers, which the tree step read 25 ps or less after the mean), clock slew 41.7 ps at TT
against 60.

The whole sign-off of top-eco-16 with lane-route-6 (top-signoff-5, recorded) passed 27
checks, among them clocks, gatesim (24 of 24, with the lane's assertions held until reset),
slack (setup +2.1 ps at SS, hold +0.07 ps at FF), ir (1.31% VDD, 1.24% VSS), drc (98 of 486
windows), routing, equivalence, levels, bench, coverage and mutants. It failed two:

- macros, ``lef/fgu_lane``: the top was placed and routed on lane-route-3's abstract. The
  abstract of lane-route-6 has the same size and pins, but its obstructions on M1 to M5 and the
  threshold-voltage layers span y 0.469 to 58.064 um, against 1.057 to 58.253 um.
- lvs, shorts: ``net3140`` (``place3141`` to ``u_staging_queue/complete_late_flags[4]``) runs
  into ``u_lane0`` where the earlier abstract left room and lane-route-6 has metal.

Both need the top placed and routed again on the new abstract. The verdict is SIGNOFF FAIL,
because the two rows went into ``signoff/pending`` after the run.

With the rows listed, a run of macros and lvs alone (top-pending-1) reads both as open.

Flat timing (flat-route-4)
--------------------------

``make flat-timing`` on the netlists and parasitics of top-signoff-5 and lane-signoff-6:

- setup passes flat in every mode and corner (+24.6 ps at SS in ``func``);
- hold misses flat at FF by 11.1 ps in both modes (81 endpoints, TNS -290.3 ps), worst on
  ``store_ready`` into ``u_store_buffer/read_select[1]``, and out of the lanes by 5.3 ps
  (``u_lane3`` ``operand_a[24]`` into ``u_store_buffer``); at SS by 0.8 ps on one input path
  (``issue_opcode[0]``);
- the top alone, with the lanes as their views, passes (+0.1 ps hold at FF).

The top's tree was balanced to the insertion delay of lane-route-3's slow view (264.4 ps); that
of lane-route-6 is 253.1 ps, so in flat timing the lanes launch 11 ps earlier and the port
budgets, which count from the mean arrival of all registers, move with them. Lane-to-top hold
at SS, +30.6 ps flat, shows what the 10% lane derate in hold repair bought; flat-route-3 had
-2.5 ps on those paths at FF. The next top tree balances to lane-route-6's views.
