ECO layout of revisions B0 and A1
=================================

Each revision is a scripted stage on the routed database of its level, run in a flow variant
of its own (``b0`` for the lane, ``a1`` for the top). ``make eco-two-layout`` and ``make
eco-one-layout`` start from the A0 databases that ``make signoff`` builds and end with the
variant's ``6_final.odb`` and ``6_final.gds``. The stage finds everything it changes by query,
so you can run it again on any later A0 database.

How the stage works
-------------------

The changed RTL is synthesized with the base's settings (``make eco-two-synth``,
``eco-one-synth``), and that netlist is the revision's ``files.synth``. The rest runs as
follows:

1. ``eco/scripts/eco_patch.py`` reads the patched netlist, the base's synthesized netlist and
   the routed database's netlist (``6_final.v``). It simulates the patched and the routed
   netlist on 16,384 patterns from the same register outputs and ports, matching registers by
   name without the cell type that Yosys appends (``$_SDFF_PP0_``). An endpoint (a register's
   D pin, a clock gate's enable or a macro input) needs new logic when its patterns differ, or
   when its cone reaches a new register or an input that the base leaves unread. Registers
   that reach no output are left out, as the base's own flow drops them.
2. For each such endpoint the script copies the fan-in cone from the patched netlist, gate by
   gate, until it meets a register output, a port, or a net of the routed database with the
   same structure down to registers and ports as a net of the base's netlist. It writes the
   copy as a list of cells, nets and connections (``eco_patch.txt``).
3. ``eco/scripts/eco_apply.tcl`` applies the list to the routed database, reconnects the
   endpoints and removes every gate that then drives nothing. New registers become the SDFH
   of their drive and threshold voltage, as ``scan_swap.tcl`` does in the base.
4. Each new cell is placed at the mean of the pins that it connects to, each pin weighted by
   1 / (pins of its net - 1), spread so that old and new cells fill at most 70% of any 5 um
   bin, and the rows are legalized with every old cell ``LOCKED`` and set back to
   ``PLACED`` afterwards.
5. Each new register goes on the nearest register leaf of the clock tree that has fewer
   sinks than the tree's largest leaf and whose slowest clock pin is under
   ``ECO_CLOCK_SLEW`` (50 ps at SS) on the base's extraction. No clock buffer is added. It
   then joins the scan chain after a scan flop of its own leaf, or the nearest one, through
   that flop's QN net, and the chain report (``scan_chains.txt``) is written again with each
   flop's polarity.
6. The design is timed on the base's extraction, less the nets whose pins changed, and on
   placement estimates for the rest. Repair fixes slew, then setup and hold, with the old
   nets marked do-not-touch, so that only nets of the patch are buffered. Only a cell that
   repair resized may move in the second legalization.
7. ``eco/scripts/eco_route.tcl`` removes the wires of every signal net and routes them all
   again, globally and in detail, with the level's own arguments, on the held placement and
   tree; it repairs antennas with another detailed routing while diodes are added, and fills
   the rows. The flow's final report and GDS merge then run on the variant (``make
   do-6_report do-gds``); for the top, the top's own ECO stage runs on it first, as the
   variant ``a1_eco``. Routing only the changed nets among the kept wires did not converge
   (b0-route-1 to b0-route-3, below).
8. ``eco/scripts/moved_instances.py`` counts the start's instances that moved, against 2%
   of them, and lists the removed and added ones.

``eco_patch.py --check`` simulates the patched netlist against the patched database's
netlist (``6_0_patched.v``) and fails on any endpoint that differs. It runs between steps 6
and 7. It is a quick screen and no proof, which sign-off's equiv check gives.

You run a revision's whole stage with ``make eco-two-layout`` or ``make eco-one-layout``. The
stage writes its own logs (``6_0_eco_patch.log``, ``6_0_eco_route.log``) beside the flow's, and
these reports: ``eco_removed.txt`` (every removed cell), ``eco_nets.txt`` (every net routed
again), ``scan_chains.txt`` (the chains with the new flops), ``eco_congestion.rpt``.

Trials on placed databases
--------------------------

The copy and placement were tried first on the placed A0 databases of the clean run that was
building at the time (lane ``3_place`` and ``4_cts``, top ``3_place``), each copied into a
variant of its own. On ``3_place`` there is no clock tree, so the new flops went on its one
leaf, the root, and repair was left out. On ``4_cts`` the tree and repair were as on a routed
database.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Cone boundary
     - Cells added
     - Cells removed
     - Old cells moved
     - equiv in sign-off
   * - b0-place-1
     - lane ``3_place``
     - equal patterns
     - 1,170
     - 622
     - 0
     - not run
   * - b0-cts-1
     - lane ``4_cts``
     - equal patterns
     - 1,175
     - 619
     - 6 (resized by repair)
     - FAIL, 23 registers
   * - b0-cts-2
     - lane ``4_cts``
     - equal structure
     - 1,631
     - 955
     - 1 (resized by repair)
     - PASS
   * - a1-place-1
     - top ``3_place``
     - equal patterns
     - 1,185
     - 927
     - 0
     - not run
   * - a1-place-2
     - top ``3_place``
     - equal structure
     - 1,705
     - 1,592
     - 0
     - PASS

The first form of ``eco_patch.py`` stopped a cone at any net of the routed database whose
simulated patterns equalled those of the patched net. On b0-cts-1 sign-off's equiv check
(``--only equiv,frozen``, on a configuration of the trial under ``build/``) then found::

    FAIL  equiv        5 of 6 items passed, 46 s
            fail registers: 23 of 1688 registers' next states differ from the synthesised
            netlist: u_fma.out_result[21], u_fma.out_result[23], u_fma.out_result[9],
            u_fma.x1_base[0], u_fma.x1_base[1] and 18 more

while the script's own simulation of the same database passed. Random patterns almost never
make a 23-bit fraction all zero, so two nets that differ only behind such a term look equal.
The boundary is now a net with the same structure as a net of the base's netlist, down to
registers and ports, which is exact. The copy grew from 1,166 to 1,622 gates on the lane, and
b0-cts-2 passed equiv in 106 s. a1-place-2 passed equiv on the top in 55 s. In both, frozen
passed pins and outline and failed ``clock_tree`` on the new flops alone::

    fail clock_tree: 8 changes: picked_flush$_DFF_P_ (added), u_fma.x1_flush$_DFFE_PP_ (added), ...

On b0-cts-2 repair took setup from -170.7 ps to +9.3 ps at SS on placement estimates (the
copied X1 logic comes unsized from synthesis). Hold stayed at -2.1 ps on
``u_fma/x3_magnitude[33]``, an A0 path that missed by the same amount on that database before
the patch, since the clock tree stage's hold repair had not run yet.

ECO two on the routed lane
--------------------------

Run b0-route-3 took the routed A0 lane of the clean ``make signoff`` run on commit 24395af
(lane-signoff of that run: SIGNOFF PASS, setup +76.8 ps at SS, hold +16.3 ps at FF), copied
into ``build/flow/fgu_lane/results/asap7/fgu_lane/base``, and ran the steps of ``make
eco-two-layout`` on it. The patched lane synthesized to 16,732 cells in 1 min 32 s, against
16,242 for A0.

The patch changes 217 endpoints and adds the eight registers that the revision's
specification lists::

    eco_patch: 217 endpoints with new next-state logic, 8 new registers
    eco_patch: 12627 structural keys of the base found in the routed database
    eco_patch: 1622 gates copied, 609 nets of the routed database reused
    ECO: 1631 cells added, 8 of them registers, 217 pins reconnected
    ECO: 955 dead cells removed

The endpoints are those of the FMA that the flush reaches: ``x1_addend`` (23 bits),
``x1_base`` (8), ``x1_shift`` (7), the five classification registers of X1, ``x2_propagate``
(75) and ``x2_generate`` (73) behind the merge's cleared product, and ``out_result`` (24) and
``out_flags`` (2) behind the rounding stage. Each new flop went on a register leaf 1.9 um to
12.7 um from its driver, at 12 to 23 sinks and 21.5 ps to 23.6 ps of slew at SS, and joined
chain 0, 1 or 2 beside a flop of its own leaf.

Timing before routing, on the base's extraction less the 1,812 changed nets and on placement
estimates for the rest:

.. list-table::
   :header-rows: 1

   * - Point in the patch stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - A0, before the patch
     - +76.8
     - +16.3
   * - After the patch, before repair
     - +106.4
     - -25.0
   * - After repair (4 slew buffers, 2 cells resized, 7 hold buffers)
     - +30.8
     - +11.3

The first figure after the patch reads better than A0 only because repair's own estimate
then replaced that of some extracted nets. Hold repair kept 20 ps of margin where it could
and left ``u_fma/x2_base[7]`` at +11.2 ps. Of the 20,049 A0 instances (fillers aside), none
moved, 955 were removed and one was resized, and 1,642 were added (``moved_instances.py`` on
``6_0_patched.odb``). ``eco_patch.py --check`` on the patched database passed on every
endpoint. The patch stage took 301 s on four threads.

Routing
^^^^^^^

Routing did not finish. Three forms of the global route were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Global routing of the changed nets
     - Result
   * - b0-route-1
     - ``global_route -start_incremental`` before the patch, ``-end_incremental`` after it,
       swept nets destroyed at once
     - openroad stopped with signal 11 in ``grt::GlobalRouter::updateDirtyRoutes``
   * - b0-route-2
     - the same, swept nets destroyed only after ``-end_incremental``
     - still in ``-end_incremental`` after 14 minutes on one thread; stopped
   * - b0-route-3
     - a whole ``global_route`` in the routing stage, the 17,055 routed nets made special
       while it ran, congestion allowed
     - 448 s, ending with ``GRT-0115`` (congestion); detailed routing followed

A whole global route without the routed nets held routed every net again on top of the
base's wires, which the router counts against the tracks (M2 had 128,198 tracks against
212,807 in A0's global route), ran 50 extra iterations against the overflow and stopped
with ``GRT-0116`` (congestion) after about 8 minutes. Held as
special nets, the 2,600 nets without wires still overflowed (397 in total, 75,015 um of
wire).

Detailed routing of b0-route-3 took 5 min 10 s for pin access and 23 min 10 s for its first
pass on four threads, and ended that pass with 11,038 violations, against 5,823 after the
first pass of A0's whole routing (11 min on six threads)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    370      0    198      0
    Metal Spacing       30    311      0    522      0    179      0     74
    Short                0   1561     80   1283     12    821     15     72
    eolKeepOut           0   1566      0    883      0   1002      0     84

The second pass reached 10% in 4 minutes with no fewer violations, and the run was stopped
there to leave time for the checks below. The new cells sit among routed A0 wires that the
router keeps, in the FMA, the densest part of the lane, and the copied cones reach their
1,622 gates from registers across it.

Checks on the patched lane
^^^^^^^^^^^^^^^^^^^^^^^^^^

With routing unfinished, sign-off ran the checks that need no wiring on the patched and
placed database (``6_0_patched.odb``), through a copy of ``signoff/fgu_lane_b0.toml`` under
``build/eco/layout/`` that names it (run b0-patched-signoff, ``--only equiv,rtl,frozen -j 3``)::

    FAIL  frozen       2 of 3 items passed, 121 s
            fail clock_tree: 8 changes: picked_flush$_DFF_P_ (added), u_fma.x1_flush$_DFFE_PP_
            (added), u_fma.x1_product_flush$_DFFE_PP_ (added), u_fma.x2_flush$_DFF_P_ (added),
            u_fma.x3_flush$_DFF_P_ (added) and 3 more
    PASS  rtl          7 of 7 items passed, 186 s
            note: not a full proof: 53 of 5887 compare points rest on 20000 random cycles
    PASS  equiv        6 of 6 items passed, 192 s

The project's scan shift simulation (``tests/scan/scan_shift.py fgu_lane --odb`` on the
patched database, with its own ``scan_chains.txt``) passed. The written chain report matched
the netlist, and every chain shifted::

    scan: build/flow/fgu_lane/reports/asap7/fgu_lane/b0/scan_chains.txt: 4 chains compared, 0 differences
    scan: chain 0: length 423, 463 cycles compared, ok
    scan: chain 1: length 422, 464 cycles compared, ok
    scan: chain 2: length 423, 463 cycles compared, ok
    scan: chain 3: length 420, 466 cycles compared, ok

equiv and rtl pass: the patched lane is the B0 RTL. frozen keeps the pins and the outline, and
its clock tree differs by the eight new flops alone, which the revision allows. slack and
routing were not run, because they need the routed lane.

ECO two routed: every signal net again (b0-route-4, b0-route-5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Routing only the changed nets among the kept wires was given up after b0-route-3. The
routing stage (``eco/scripts/eco_route.tcl``) now removes the wires of every signal net and
routes them all again, globally and in detail, with the lane's own arguments, on the
patched placement and clock tree, which stay as the patch stage left them. The clock
tree's cells, the pins and the outline do not change, and no old cell moves.

b0-route-4 ran that stage on b0-route-3's patched database. Global routing needed 12 extra
iterations (A0's needed 5) and ended with no overflow, but at 164,943 um of wire against
127,563 um for A0, and the first detailed pass left 11,957 violations. The patched lane's
half-perimeter wire was 109,655 um against 87,704 um for A0 (``hpwl`` of each net's cell
centres). The old nets that grew most kept their pin count and went from 1 um to about
40 um: each new cell had been placed at the plain mean of all the pins that it reaches, so
a cell on the flush line (118 loads over the FMA) went to the FMA's middle, away from the
rest of its cone. The run was stopped in its second pass.

The placement now weights each pin by 1 / (pins of its net - 1), as a clique model does
(``eco/scripts/eco_apply.tcl``). b0-route-5 ran the patch stage again with it (1,631 cells
added, 955 removed, no old cell moved; 242 s on four threads; ``eco_patch.py --check``
passed on every endpoint) and then the routing stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (clean-1)
     - b0-route-4
     - b0-route-5
   * - Half-perimeter wire after the patch (um)
     - 87,704
     - 109,655
     - 97,300
   * - Global route wire (um), extra iterations, overflow
     - 127,563, 5, 0
     - 164,943, 12, 0
     - 141,969, 9, 0
   * - Violations after the first detailed pass
     - 5,823
     - 11,957
     - 7,223
   * - Wire after the first pass (um)
     - 97,983
     - 129,824
     - 109,447
   * - Violations after passes 2 to 7
     - 1,132, 729, 43, 29, 22, 14
     - stopped
     - 2,060, 1,947, 481, 302, 248, 240

Timing after the patch stage's repair, on the base's extraction less the 1,814 changed nets
and on placement estimates for them: setup +97.2 ps at SS, hold +11.3 ps at FF (before
repair: +106.4 ps and -24.2 ps).

b0-route-5's detailed routing stalled: after the seventh pass 240 violations were left, and
the 248 in the report after its sixth pass all lay in one 10 um square of the FMA (x 80 to 90 um,
y 20 to 30 um), where 328 new cells had taken the placed area from 57% to 75%. Each later
pass took about five minutes on what was in effect one thread and removed a few. It was
stopped after its tenth pass (214 violations).

b0-route-6 added a spreading step before legalization (``eco_apply.tcl``): each new cell
goes to the nearest 5 um bin in which old and new cells stay within 70% of the area
(``ECO_SPREAD_BIN``, ``ECO_SPREAD_DENSITY``). It moved 952 of the 1,631 new cells, 6,034 um
in all; the half-perimeter wire rose to 103,015 um, and the square's use fell from 75% to
67%. Setup after repair read +77.2 ps and hold +11.3 ps. Global routing: 148,573 um, 6
extra iterations, no overflow.

.. list-table::
   :header-rows: 1

   * - Passes
     - 1 to 7
     - 8 to 14
     - 15 to 21
     - 22 to 27
   * - Violations after each
     - 8,288, 2,569, 2,442, 738, 548, 455, 380
     - 323, 249, 177, 144, 111, 102, 76
     - 49, 49, 15, 9, 3, 3, 1
     - 1, 1, 1, 1, 1, 1

The report after the sixth pass still put 366 of its 455 violations in the same square. The nets
there show why the spread did not clear it: the copied cones include the X2 alignment
logic, whose gates now read the X1 registers directly, and those are old nets. Repair in the
patch stage marks every old net do-not-touch, so they were never buffered:
``u_fma/x1_shift[6]``'s output went from 4 to 54 pins (34 of them in the square),
``x1_shift[5]``'s from 3 to 42, and ``x1_subtract``'s net has 74. The square holds 2,119
pins of 820 nets, against 1,685 pins of 591 nets in A0. Since every net is now routed
again, the next step is to let repair buffer the old nets whose pins changed, and to
copy less: the patched netlist's alignment logic differs from the base's in structure only.
The passes went on at three to four minutes each, in effect on one thread, and from the
22nd pass one M2 short stayed. The run was stopped after its 27th pass, about 2 h 25 min
into detailed routing, to land this record; B0 has no routed lane yet.

b0-route-7 ran the patch stage again with one change (``eco_apply.tcl``, 2026-12-22): the
old nets whose pins the patch changed are no longer held in repair, so that repair may
buffer them like new nets; 17,156 old nets stayed held and 3,446 new or changed nets were
free. ``repair_design`` found 10 slew violations and put 10 buffers into 5 nets, and
setup repair took the worst endpoint (``u_fma/x1_base[5]``) from -60.7 ps to +3.0 ps by
six threshold-voltage swaps; hold repair put in 11 buffers (+16.3 ps). That did not reach
the cause: ``repair_design`` buffers a net only for slew, capacitance or fanout limits,
and the 54 loads of ``x1_shift[6]`` break none of them, so the net was left as it was.
Global routing gave 148,801 um with no overflow, and detailed routing, on four threads
at the lowest priority beside clean-3's top, went as b0-route-6 did:

.. list-table::
   :header-rows: 1

   * - Passes
     - 1 to 6
     - 7 to 12
     - 13 to 18
     - 19 to 25
     - 26 to 32
   * - Violations after each
     - 8,642, 2,436, 2,310, 649, 483, 436
     - 356, 284, 284, 282, 255, 244
     - 147, 147, 144, 125, 114, 1,006
     - 323, 209, 164, 101, 62, 62, 38
     - 38, 32, 32, 23, 21, 21, 21

After the sixth pass 390 of the 436 violations lay in the same square of the FMA (x 80 to
90 um, y 20 to 30 um), which holds 258 new cells and 68% of its area in cells (57% in A0),
and after the 31st pass all 21 did. The run was stopped after its 32nd pass, about 3 h 50
min into detailed routing, most of it spent in one worker at a time.

b0-route-8 took the spread further, to 5 um bins under 60% (``ECO_SPREAD_DENSITY=0.60``),
in a build of its own on clean-2's lane, which is byte for byte clean-1's: 1,416 of the
1,631 new cells moved, 16,450 um in all, setup after repair read +1.2 ps and hold +16.3 ps,
and global routing took 165,533 um (148,801 at 70%) with no overflow. Its first passes left
9,127, 3,052, 2,645, 769 and 374 violations, no better than at 70%, and it was stopped
after the fifth pass to free the machine for clean-3's sign-off. Spreading moves the copied
cones away from the registers that they read and adds wire without removing the square's
demand. The cause lies in what is copied: the patched netlist's X2 alignment logic is new in
structure though not in function, and a patch that reused the base's nets where they are
equal in function, not only in structure, would leave it out.

ECO one on the top
------------------

The routed A0 top of the clean run was not due before about 16:30 UTC, so ECO one ran only on
the top's placed database (a1-place-2, above) and on its database after the clock tree
(a1-cts-1, ``4_cts``), each copied into a variant of its own. The patched top synthesized
with the A0 lane's views as the base top was. The patch changes 217 endpoints and adds the
seven registers of the revision's specification, ``urgent`` and ``give_ways[5:0]``::

    eco_patch: 217 endpoints with new next-state logic, 7 new registers
    eco_patch: 1698 gates copied, 782 nets of the routed database reused

The endpoints are the pick register and its clock gate's enable, the issue buffers' heads,
ages and clock-gate enables, ``issue_ready`` and its parking state, the staging queue's claim
pointer, head and claim line, the write-slot table, the injection marks, and the registers
that these feed in the same cycle (``u_thread_state.modes``, ``u_divide_control.active``,
``u_counters/conflicts_step``). On a1-place-2 sign-off's equiv check passed in 55 s, and
frozen failed ``clock_tree`` on the seven new flops alone.

On a1-cts-1 the patch added 1,705 cells and removed 1,611, and each new flop went on a
register leaf of the built tree (127 leaves, at most 22 sinks). On placement estimates:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - A0 ``4_cts``, before the patch
     - -67.1
     -
     - -71.0
   * - After the patch, before repair
     - -532.2
     - -30,206
     - -71.0
   * - After repair (149 cells resized, 35 of them old; 25 buffers; 20 hold buffers)
     - -30.7
     - -47.6
     - -71.0

A0's own figures on this database are those before the flow's repair at global route, so
hold is not judged here. Setup repair left four endpoints::

    u_staging_queue/g_tags[35].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1330.01 1360.73  -30.72 (VIOLATED)
    u_staging_queue/head_bank[0]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)  1631.18 1642.79  -11.61 (VIOLATED)
    u_staging_queue/g_tags[43].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1373.27 1380.07   -6.80 (VIOLATED)
    u_staging_queue/g_tags[23].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1376.83 1378.95   -2.12 (VIOLATED)

The three tag clock gates are A0 paths from ``load_valid`` (590 ps of input delay) through
A0 cells, which the patch did not change. ``head_bank[0]`` is loaded by the claim, so it is
on the one-cycle pick and conflict check that the revision's specification says must be
timed on the routed A1 top, and at this stage it misses by 11.6 ps. Its path starts at
``head_bank[1]``, runs through 17 cells of the patch in ``u_pick`` and the queue's claim, and
holds a ``HB4xp67`` (117.9 ps) that the stage's own hold repair put in. The capturing
register is clocked 84 ps before the launching one::

     56.7 1232.8 ^ u_pick/eco_a1_cell31/Y (AND3x1_ASAP7_75t_R)
     47.2 1467.4 v u_staging_queue/eco_a1_cell1459/Y (AND5x1_ASAP7_75t_L)
    117.9 1585.3 v hold6146/Y (HB4xp67_ASAP7_75t_R)
      0.1 1642.8 ^ u_staging_queue/head_bank[0]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)

Four old cells moved in legalization, all of them resized by repair, against 2% of 26,154
(the goal allows 523).

ECO one on the routed top (a1-route-1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first routed top, clean-2's after its ECO stage (``eco/6_final.odb``), was copied into a
build of its own, and ECO one's steps ran on it one by one (2026-12-22). The patch matched
the trials on the placed top: 217 endpoints reconnected, seven new registers, 1,698 gates
copied, 1,705 cells added and 1,615 removed. Each new register went on a register leaf
of the built tree (``clknet_leaf_23_clk_regs`` and ``clknet_leaf_24_clk_regs``, 17.5 and
20.3 ps, 4 to 6 um from their drivers) and into scan chain 16. On the routed base's
extraction, less the 2,785 changed nets, and on placement estimates for those:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Routed A0 top, before the patch
     - +2.0
     - +3.4
   * - After the patch, before repair
     - +2.0
     - -41.1
   * - After repair, changed old nets free (b0-route-7's rule)
     - +0.2
     - +3.4

Nine old cells were resized and one moved, of 24,886 (the goal allows 497).
``eco_patch.py --check`` passed on every endpoint. With the old nets all held (the rule
before b0-route-7) hold repair stopped at -8.0 ps.

The routing stage then tried keeping the wires of every net whose pins the patch left as
they were (``ECO_ROUTE_KEEP = 1``), since routing the whole top again takes as long as the
base's routing. ``eco_guides.tcl`` took the kept wires off in a session of its own, routed
the whole top globally (382,728 um, no overflow, 522 s on three threads, most of it pin
access) and wrote the guides of the 2,920 nets without wires (47,262 guides);
``eco_route.tcl`` gave those nets these guides in the patched database, where 22,826 nets
kept their wires, and ran the detailed router. Its first pass, on three threads at the
lowest priority beside clean-3's top, stood at 70% of the die after 76 minutes with 5,194
violations and had grown to 14.6 GB, and was stopped so that the machine's memory held
clean-3's routing (20.6 GB). Routing among the kept wires was thus neither quicker nor
cleaner than routing the whole top, whose first pass leaves about 11,000 violations that
the next three passes clear, and ``make eco-one-layout`` routes every net again
(``ECO_ONE_ROUTE_KEEP = 0``). A1 has no routed top yet.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - b0-route-3 (routed lane)
     - a1-cts-1 (top after its tree)
     - a1-place-2 (placed top)
   * - Endpoints reconnected
     - 217
     - 217
     - 217
   * - New registers
     - 8
     - 7
     - 7
   * - Gates copied
     - 1,622
     - 1,698
     - 1,698
   * - Cells added (with ties, input buffer, repair)
     - 1,642
     - 1,750
     - 1,705
   * - Cells removed
     - 955
     - 1,611
     - 1,592
   * - Old cells moved
     - 0 of 20,049
     - 4 of 26,154
     - 0 of 26,154
   * - Old nets routed again
     - 857, and 955 left without pins and removed
     - not routed
     - not routed
   * - Setup WNS before, after (ps)
     - +76.8, +30.8 (placement estimates for changed nets)
     - -67.1, -30.7
     - not timed
   * - Hold WNS before, after (ps)
     - +16.3, +11.3
     - -71.0, -71.0
     - not timed
   * - Synthesis of the changed RTL
     - 1 min 32 s
     - 1 min 46 s
     - 1 min 46 s
   * - eco_patch.py
     - 23 s
     - 30 s
     - 30 s
   * - Patch, placement and repair
     - 301 s, four threads
     - 412 s, one thread
     - 112 s
   * - Global routing
     - 448 s
     - not run
     - not run
   * - Detailed routing
     - pin access 310 s, first pass 1,390 s, stopped
     - not run
     - not run

Four-state simulation of the revisions
--------------------------------------

``make eco-fourstate-a1`` and ``make eco-fourstate-b0`` run the base's four-state bench on
each revision's RTL (the files that its patches change, taken from the patched copy). Both
passed on 7ecec90's tree: 153 cycles checked, 1,672 control and 47 data samples, no unknown
control output after reset.

What failed and what was not run
--------------------------------

- The routed B0 lane is not finished: b0-route-7 still had 21 violations, all in one square of the FMA, after its
  32nd pass, and b0-route-8 (a wider spread) 374 after its fifth, when both were stopped. The variant has no ``6_final.odb`` or
  GDS, and its final report, moved-instance count on the routed lane, views, scan shift and
  ``signoff run signoff/fgu_lane_b0.toml`` were not run. The stage's steps ran one by one
  (patch, check, routing) in b0-route-4 to b0-route-8; ``make eco-two-layout`` has not run
  end to end in its present form.
- The routing stage routes every signal net again instead of only the changed ones: the
  incremental global routing crashed or ran on without end (b0-route-1, b0-route-2), a
  global route around the base's kept wires ended in congestion (b0-route-3), and detailed
  routing among the kept wires on guides from a whole global route was slower and dirtier
  than the base's (a1-route-1).
- ECO one's patch stage ran on clean-2's routed top (a1-route-1), whose base is not the
  netlist freeze; its routing was stopped, so A1 has no routed top, and ``make
  eco-one-layout`` has not run end to end.
- frozen fails ``clock_tree`` on the new flops, which the revision allows and the
  configuration must list under ``except``. The removed cells, which ``placement`` counts,
  are listed in each variant's ``eco_removed.txt``.
- ``make eco-two-views`` and ``make eco-b0-layout``, which write the B0 lane's views and
  time and merge the B0 top on them, have not been run.
- ``moved_instances.py`` was seen to fail on a bad input: the lane's global placement
  against its detailed placement (``3_3_place_gp.odb`` against ``3_5_place_dp.odb``) moved
  16,083 of 17,470 instances, 92.06% against 2.0%, and it printed FAIL and exited 1.
  ``eco_patch.py --check`` was seen to fail on the unpatched ``4_cts`` lane, where it printed
  the eight missing registers and FAIL.

b0-route-9: functional reuse
----------------------------

``eco_patch.py`` now reuses routed nets proven equal in function (ABC fraig on one miter,
with a control pair that must stay unproven) and rebuilds nets that one new source reaches
from their two proven cofactors. ECO two on the lane (clean-1's routed lane): 574 gates
copied (1,622 before), 583 cells added, 211 removed, 0 old cells moved; ``--check`` PASS.
Global route 137,439 um, no overflow; detailed routing on three threads 6,480, 1,378,
1,137, 36, 7, 7, 0 violations (1 h 33 min). GDS written. The flow's final report read
setup -11.3 ps (copied OR3x1 driving 11 loads in ``u_fma``) and one data slew of 331.7 ps
against 320; ``signoff run signoff/fgu_lane_b0.toml`` gave SIGNOFF FAIL; the lane's
scan shift with the new flops passed. A timing ECO on the B0 lane (the Vt-swap stage of
the top) is the next step; not run.

b0-route-10: the lane's ECO stage, B0 lane SIGNOFF PASS
--------------------------------------------------------

``make eco-two-layout FLOW_CORES=3`` on clean-4's routed A0 lane (the same netlist, byte for
byte, as clean-1 to clean-3), in 51 min 35 s on this machine. Two changes from b0-route-9:

- The patched netlist's repair keeps 25 ps of setup margin (``ECO_SETUP_MARGIN``), since
  b0-route-9's routed lane read 21.7 ps worse than its repair's estimate. Repair changed
  the threshold voltage of two cells and buffered three nets for slew and eight for hold;
  its estimate read setup +29.8 ps and hold +16.3 ps. The footprint-neutral swaps left
  the routing as b0-route-9's: global route 137,439 um with no overflow, detailed routing
  6,480, 1,378, 1,137, 36, 7, 7, 0 violations (40 min on three threads).
- The routed lane then goes through the top's metal-neutral ECO stage as the variant
  ``b0_eco`` (``make flow-lane-eco``), with the SLVT library read in. On its extraction it
  read setup -4.08 ps at SS and hold +13.60 ps at FF; it swapped the two data drivers over
  their slew limit (``u_write_port/fill_stored[33]`` SDFHx1 L to SL, ``u_fma/_2794_`` INVx8
  R to L) and two cells on the worst setup paths (R to L), and left setup +5.72 ps and hold
  +13.60 ps. No wire changed.

``moved_instances.py``: 20,049 instances at the start, 20,434 at the end (fillers aside),
0 moved (0.00% against 2.0%), 211 removed, 596 added, 8 resized: PASS.

``signoff run signoff/fgu_lane_b0.toml -j 3`` gave 29 checks passed, among them slack
(36 of 36: setup +5.7 ps, hold +13.6 ps), electrical, frozen, equiv, rtl and drc, and failed
only on record, since ``runs/signoff.csv`` had no row for ``fgu_lane_b0``. The whole run
again with ``--record`` (b0-signoff-11, ``-j 4``, 9 min 28 s) wrote its 18 figures to
``runs/signoff.csv`` and gave::

    SIGNOFF PASS fgu_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So the B0 lane is signed off, from commit 5dded08's flow on clean-4's A0 lane. ``make eco-scan-lane-b0`` passed through every chain
with the eight new flops in. Figures: 16,728 synthesized cells, 2,481.2 um2 of cells,
105,590 um of wire, 36.7 mW on the workload.

a1-route-2: ECO one on clean-4's top
------------------------------------

``make eco-one-layout FLOW_CORES=12`` (5dded08's scripts) on clean-4's routed A0 top after its ECO
stage, in a build of its own: 1,108 gates copied (536 nets proven equal to routed nets, 139 as
inverses; 23 of 605 cofactor nets), 1,115 cells added (7 registers on existing clock leaves
and in the existing chains), 842 removed, 5 old cells moved (0.02% against 2.0%, PASS). Repair
resized 81 cells and added 13 slew and 12 hold buffers; its estimate read setup +4.0 ps and hold
+2.1 ps. Global route 380,547 um with no overflow; detailed routing of every signal net on
twelve threads 11,455, 1,494, 1,033, 45, 9, 2, 2, 0 violations. The top's ECO stage then read
setup -6.00 ps at SS and hold -0.58 ps at FF on its extraction.

a1-signoff-1 (``signoff run signoff/fgu_a1.toml -j 10``) gave SIGNOFF FAIL, 26 checks passed,
equiv, rtl, drc, lvs and the moved goal among them, and these failed:

- slack: hold -0.58 ps at FF in both modes on the scan hop ``u_shuffle/source[115]`` to
  ``u_shuffle/result[85]/SI``, both registers at R already, 61 ps of clock skew between leaves
  ``clkbuf_leaf_112`` and ``clkbuf_leaf_109``;
- electrical: three pins over 320 ps of slew at SS (worst ``u_shuffle/place3586/A``, 330.2 ps),
  on the net of ``u_shuffle/source[245]``, already SL;
- frozen: the ECO stage had swapped the clock gate ``u_store_buffer/g_entry[1].u_gate.u_cell``
  from R to L for setup, and the revision keeps the start's clock tree;
- levels: the lane's sign-off run was not in that build (clean-4's ``fgu_lane.full`` was then
  copied in);
- record: no row for ``fgu_a1`` yet.

Fixes: the ECO stage no longer swaps clock drivers or clock gates at a revision
(``FGU_ECO_KEEP_CLOCK_TREE = 1``); without that swap, setup reads -6.0 ps at SS on
``store_ready`` into the same clock gate's enable, whose last NOR2x1 (SL) drives 15.7 fF at
171 ps of slew. What no flavour reaches goes to ``eco-one-fix`` (``eco/scripts/eco_fix.tcl``):
a hold cell before each register pin under 2 ps of hold at FF, a BUFx4f after the driver of
each net over its slew limit and of each net into a setup miss at SS, placed with every old
cell held, and an incremental route of the changed nets. On a1-route-2 it added
``eco_fix_hold0`` (HB1xp67) before ``u_shuffle/result[85]/SI`` and buffers after
``u_shuffle/source[245]`` and ``u_store_buffer/_3215_``; three nets lost their wires.

The B0 top (``make eco-b0-layout``) on the first A1 database, with the B0 lane's views, failed
sign-off (b0-top-signoff-1) on the same slack and electrical misses, on macros (the B0 lane's
abstract obstructed the SLVT implant layers, which the A0 abstract that the top was laid out
with does not; the B0 lane's views now keep the A0 abstract's layers), and on frozen and the
moved goal: the tool refuses a start equal to the final layout, and B0's top is A1's top
unchanged (``signoff/pending``).

a1-fix-1 (``make eco-one-fix FLOW_CORES=12``, 20:04 to 20:28 UTC) placed the three cells legally
and routed the three changed nets' guides incrementally in 28 s, but the detailed router, run
on the whole loaded top, reported 591 violations after its first pass (9 min 47 s) and 537
after its second (10 min 23 s): 536 metal spacing and one short, 313 on M2 and 222 on M1,
nearly all between the rails (VSS 218, VDD 197) and clock nets with the tree's double-spacing
rule (``clknet_0_*``, ``aclk_delayed*``), away from the three new cells. Those wires are A1's
routed ones, which sign-off's DRC passed in a1-signoff-1 (3 of 3), so the router reads the
database differently once reloaded. drt-probe-1 ran the detailed router on A1's final
database as it stands, with no cell or wire changed (fillers removed, 193 nets with
non-default rules, 84 rules in the block): 535 violations after its first pass. So the
violations come from reloading a routed top and routing it again, not from the fix's three
cells; their cause is not found. The run was stopped at the
session's limit, so A1 and B0 tops are not signed off. Next: read the loaded database's
non-default rules against the routed run's, or carry the fix's cells into ECO one's own
routing stage (``eco_route.tcl``), where the whole top routes clean in about 70 minutes.

a1-fix-2: the fix's cells in a full route, A1 SIGNOFF PASS
----------------------------------------------------------

``eco-one-fix`` now places its cells as before and then routes every signal net again with
ECO one's routing stage (``eco_route.tcl``, ``ECO_FIX_ROUTE = full``), after which the top's
ECO stage runs once more with the clock tree kept, as the variant ``a1_final``. The
incremental way stays as ``ECO_FIX_ROUTE = incremental`` and is not used.

a1-fix-2 (``make eco-one-fix FLOW_CORES=12`` at 06878c4, 21:06 to 22:24 UTC, beside clean-5's
placement and clock tree) started from A1's ``a1_eco`` database and its extraction. The fix
stage found the same three objects as a1-fix-1 and added ``eco_fix_hold0`` (HB1xp67, R) before
``u_shuffle/result[85]/SI``, ``eco_fix_slew0`` (BUFx4f, SL) after ``u_shuffle/source[245]`` and
``eco_fix_slew1`` after ``u_store_buffer/_3215_`` on the clock gate's enable, placed with every
old cell locked, in 25 s. (Its log line counted the added cells before the fillers were taken
out and read -242,445; 06878c4 counts the new names.) The routing stage took the wires off
25,944 signal nets, routed globally in 61 s and in detail in 62 min on twelve threads: seven
passes with 11,654, 1,495, 1,002, 15, 3, 3 and 0 violations (11.4, 17.7, 13.7, 8.7, 4.9, 0 and
3.6 min), peak 22.5 GB; 0 antenna violations. The ECO stage then read setup +1.87 ps at SS
and hold +8.07 ps at FF before any change, put two flops of ``u_shuffle`` from L to SL for
slew and two cells faster for setup, and left setup +1.87 ps, hold +8.07 ps, with three clock
drivers over its own 48 ps aim left alone since the tree is kept. Moved instances against A0's
top: 5 of 29,180 (0.02%), the same five as a1-route-2.

a1-signoff-2 (``signoff run signoff/fgu_a1.toml -j 4 --record``, 30 min beside clean-5's top
routing): SIGNOFF PASS, 30 checks passed (antenna, rebuilt, faults not applicable; record
written, 18 figures in ``runs/signoff.csv``). Setup +0.9 ps at SS, hold +8.1 ps at FF, clock
slew 48.8 ps, port skew 52.8 ps, IR drop 1.31%, 169.9 mW, 25,216 cells placed, wire
322,524 um, 0 router violations. frozen: pins, outline and clock tree unchanged (seven new
flops on existing leaves under ``except``), 1,176 cells added, 842 removed, 46 resized, 5 moved,
19,149 nets rerouted; equiv: 4,831 of 4,831 registers and 220 of 220 outputs proved against
the resynthesized patched netlist; rtl 7 of 7; goal moved_instances_pct 0.0198 (at most 2).
The scan shift through every chain of ``a1_final`` passed (``make eco-scan-a1``, 41 s), with the
hold cell in its chain. Setup's 0.9 ps is thin: the aim of some room at a revision is missed,
and the endpoint is listed in the README.

b0-top-2: the B0 top on A1's final database
-------------------------------------------

b0-top-2 (``make eco-b0-layout FLOW_CORES=2``, 22:31 to 22:36 UTC) wrote the B0 lane's views
again and timed and merged A1's final top (``a1_final``) with them. The project's count of
moved instances (``moved_instances.py``, now part of ``eco-b0-layout``) read 0 of 29,514 moved
against A1's top. The scan shift through every chain of the B0 top passed (``make
eco-scan-b0``, 37 s).

b0-top-signoff-2 (``signoff run signoff/fgu_b0.toml -j 6 --record``, signoff 1.6d, 22 min
beside clean-5's top routing): SIGNOFF OPEN, 28 checks passed and two open, both on the
pending list with a ``tool:`` reason: frozen again refused the run ("frozen.start is the final
layout itself"), since B0's top database is A1's byte for byte, and the goal on moved
instances has no figure without it. Macros passed this time (11 of 11): the B0 lane's abstract
keeps the A0 abstract's obstruction layers. Setup +0.9 ps at SS and hold +8.1 ps at FF, the
same endpoints as A1; clock slew 48.8 ps, port skew 52.8 ps, IR drop 1.32%, 170.5 mW; equiv
4,831 of 4,831 registers; levels read the B0 lane's SIGNOFF PASS (b0-signoff-11). 17 figures
written to ``runs/signoff.csv``.

Targets and flat timing of the revisions
----------------------------------------

``make signoff`` ran the targets and flat timing on the base only. ``eco-targets-a1``,
``eco-targets-b0``, ``eco-flat-a1`` and ``eco-flat-b0`` now run the same scripts on each
revision, and ``flow/signoff.sh`` runs them after each revision's scan shift. They were run
once by hand on the main build at 11dc4bc (A1's sign-off from a1-signoff-2, the B0 lane's from
b0-signoff-11, the B0 top's from b0-top-signoff-2).

targets-a1-1 and targets-b0-1 passed: the B0 lane at 53.1% utilization with 19,049 cells and
one SLVT cell (0.01%), supplies up to M5; both tops with 25,216 cells, 18.2% SLVT (at most
32%), channels of 8.02 um between the lanes (at most 12), supplies on M8 and M9.

flat-a1-1 (8 min 36 s) and flat-b0-1 (9 min 23 s) failed on one path each, at SS in func:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, flat
     - Setup, top alone
     - Sign-off
     - Hold at FF, flat
   * - flat-a1-1 (A1 top, A0 lanes)
     - -8.1 ps
     - -2.0 ps
     - +0.9 ps
     - +8.1 ps
   * - flat-b0-1 (A1 top, B0 lanes)
     - -10.1 ps
     - -2.0 ps
     - +0.9 ps
     - +8.1 ps

The path is the one that a1-signoff-2 named, from ``store_ready`` into the enable of
``u_store_buffer/g_entry[4].u_gate.u_cell``::

   590.0 1020.3 v input external delay
    83.3 1263.9 ^ u_store_buffer/_3218_/Y (NOR2x1_ASAP7_75t_SL)   14.2 fF, 156.9 ps slew
    11.1 1275.0 ^ u_store_buffer/g_entry[4].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   216.2 1392.6   clock network delay (propagated)
   -90.8 1266.9   library setup time
          -8.1   slack (VIOLATED)

It is entry 1's path of a1-signoff-1 again, on another entry: after every net was routed
again in a1-fix-2, this enable lost about 10 ps (it was over +10 ps in ``a1_eco``), and its
cells were all SL already, so the ECO stage that followed could not mend it, and the clock
gate stays as the tree has it. Flat timing reads it 6 to 8 ps worse than sign-off because the
gate, early in the tree, gets its clock earlier with the lanes loaded flat. Both rows stand in
``signoff/pending``. The fix stage now takes an optional margin: ``ECO_FIX_SETUP_MARGIN`` and
``ECO_FIX_SETUP_SLEW`` (ps) also buffer setup endpoints under that slack whose pin slew is over
the bound, as it did entry 1 (a1-fix-2). Its defaults (0) keep a1-fix-2's behaviour, and the
next A1 run is to use about 20 ps and 100 ps, which takes every store-buffer enable whose slack
the full route can move below the flat difference. That run has not been made.

a1-fix-3: the fix stage with a setup margin
-------------------------------------------

a1-fix-3 (``make eco-one-fix FLOW_CORES=12 ECO_FIX_SETUP_MARGIN=20 ECO_FIX_SETUP_SLEW=100``)
was started at 0582893 in clean-5's build and ended with that session. It was run again at
6fc78de in the main build, from 02:55 UTC on 2026-12-23, on the main build's ``a1_eco`` (the
same database byte for byte). The fix stage took the same three cells as a1-fix-2 and a
fourth, ``eco_fix_slew2`` after ``u_store_buffer/_3218_`` on entry 4's enable (13.0 ps of
slack and 136.2 ps of slew at SS in ``a1_eco``). The full route passed 11,343, 1,510, 1,081,
38 and 0 violations (54 min 45 s of detailed routing on twelve threads, 22.4 GB at its
peak, 0 antenna violations), and the ECO stage on the new wiring left setup at +5.5 ps and
hold at +8.8 ps. 5 instances were moved (0.02%).

a1-signoff-3 (``signoff run signoff/fgu_a1.toml -j 10 --record``) gave SIGNOFF FAIL with 29
checks passed. Setup is +5.5 ps at SS and hold +9.5 ps at FF, and equivalence and frozen
pass, but electrical failed on one pin::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_shuffle/control[26]$_DFF_P_/SI 0.3203 ns (at most 0.32)

That scan input is fed by ``u_shuffle/source[88]``, a register at SL already, over a long
scan hop. It read 307.2 ps in ``a1_eco``, under the limit, so the fix stage did not take it,
and the new wiring raised it to 320.3 ps, which the ECO stage could not mend with a flavour.

flat-a1-2 (``make eco-flat-a1`` on a1-signoff-3) passed: setup +5.5 ps at SS, the same as the
top alone and sign-off, now on the register-to-register path into
``u_injection.inject_mask[29]``, and hold +9.4 ps at FF. Every store-buffer and staging-queue
clock-gate enable now has room flat.

The cause of the flat difference is in the launch, not the capture. Each port budget is an
input delay from the mean clock arrival of the level's registers (the sign-off command's
``at_mean_arrival``). Flat, the lanes' registers count in that mean, and it moves about 5 to
6 ps later (for the A1 top, 430.3 ps flat against 424.2 ps alone at SS), while the clock gate's
own clock is the same in both. So every path from an input port is read that much worse
flat, and a clock-gate enable, with a setup time of up to 91 ps at high slew, is the closest
of them.

a1-fix-4: margins for slew and for more enables
-----------------------------------------------

Routing every net again moves a pin's slew by a few percent and a path's slack by up to
10 ps, so the fix stage now selects with room for both, from what ``a1_eco`` reads
(``make eco-one-fix`` with the new defaults):

.. list-table::
   :header-rows: 1

   * - Setting
     - a1-fix-3
     - a1-fix-4
   * - ``ECO_FIX_SETUP_MARGIN``
     - 20 ps
     - 30 ps
   * - ``ECO_FIX_SETUP_SLEW``
     - 100 ps
     - 60 ps
   * - ``ECO_FIX_SLEW_LIMIT``
     - Liberty's limit (320 ps)
     - 290 ps, for nets driven at SL

A net over 290 ps whose driver still has a faster flavour is left to the ECO stage, which
swaps such drivers (the ECO stage's own slew rounds). The probe that chose these figures
listed every endpoint under 40 ps at SS in ``a1_eco``. Twelve were clock-gate enables or
register inputs over 60 ps of slew, and 61 pins were over 290 ps, of which 18 were driven at
SL.

a1-fix-4's fix stage added 16 cells: the hold cell, three buffers after SL scan registers
(``u_shuffle/source[245]``, ``source[88]``, ``source[163]``) and twelve after the drivers of
ten clock-gate enables (five of the store buffer, four of the staging queue, one of an issue
buffer) and two register inputs (``u_issue_ready/credits[3]``,
``u_staging_queue/claim_pointer[1]``).

The full route (from 05:34 UTC, held stopped for its first four minutes and then beside
clean-6's top sign-off and ECO two's layout) passed 11,506, 1,480, 1,056, 10, 4, 4 and 0
violations in 1 h 9 min of detailed routing on twelve threads (22.6 GB at its peak, 0 antenna
violations). Before the ECO stage the new wiring read -6.3 ps at SS, and the ECO stage left
+6.2 ps of setup and +10.8 ps of hold (``ECO after: slow setup WNS 6.18 ps``). 1,189 cells
were added, 842 removed, 52 resized and 5 moved (0.02%).

a1-signoff-4 (``signoff run signoff/fgu_a1.toml -j 10 --record`` at c69ce77) gave SIGNOFF PASS
with 30 checks, and scan shift, targets (targets-a1-2) and flat timing (flat-a1-3) pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - a1-fix-2
     - a1-fix-3
     - a1-fix-4
   * - Cells added by the fix stage
     - 3
     - 4
     - 16
   * - Setup at SS, sign-off
     - +0.9 ps
     - +5.5 ps
     - +6.2 ps
   * - Hold at FF, sign-off
     - +8.1 ps
     - +9.5 ps
     - +10.8 ps
   * - Worst slew against 320 ps at SS
     - under the limit
     - 320.3 ps, failed
     - under the limit
   * - Flat setup at SS
     - -8.1 ps, failed
     - +5.5 ps
     - +6.2 ps
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

Equivalence proved 4,831 of 4,831 registers and 220 of 220 outputs, with 920 of 920 macro
inputs. Flat timing's worst setup path is now the register-to-register path that sign-off
names too, and every input-port path has more room than the 6 ps that the flat mean adds.

b0-top-3 (``make eco-b0-layout``) merged a1-fix-4's top with the B0 lanes, 0 of 29,527
instances moved against A1. b0-top-signoff-3 gave SIGNOFF OPEN with 28 checks passed, setup
+6.2 ps and hold +10.8 ps, and the same two open items as before, because signoff 1.6d still
refuses the start (``error run: frozen.start is the final layout itself``). Scan shift and
targets pass.

flat-b0-2 (``make eco-flat-b0 ECO_SIGNOFF_LANE_B0=build/signoff/fgu_lane_b0.rec``, on
b0-top-signoff-3 and the B0 lane of b0-signoff-11) passed: setup +6.2 ps at SS and hold
+10.8 ps at FF, the same as the top alone and sign-off. Both flat rows have left
``signoff/pending``, so what stays there is the B0 top's two tool rows.

``doc/pictures/fgu_a1_routed.png`` is the flow's ``final_routing`` image of a1-fix-4's
``a1_final``, scaled to half by ``convert -resize 50% -colors 32``.
