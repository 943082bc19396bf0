Integration
===========

The FGU reaches the chip as one hardened block, the top level ``fgu``. It holds four placed
copies of the lane partition ``fgu_lane``, stacked north to south in orientation R0, and the
two staging-queue macros, 18 ``fakeregfile_64x64`` macros in all. You place ``fgu`` and
connect its ports, supplies, clocks, resets and scan chains as this page describes. The lane's
views are delivered as well, for timing the top flat and for rebuilding it. What is seen at
the ports and registers is specified in :doc:`interface`, and the revisions in
:doc:`revisions`.

Hand-off views
--------------

``make handoff`` writes every view of each revision and level from the routed databases of the
flow into ``build/handoff/REVISION/LEVEL/``. None of them is kept in the repository. These
variables change what it reads and writes:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``HANDOFF_REVISIONS``
     - ``A0 B0``
     - The revisions to write. A revision whose databases do not exist stops the target with
       a message that names the missing file, so you name the others alone, for example
       ``make handoff HANDOFF_REVISIONS=A0``.
   * - ``FLOW_WORK``
     - ``build/flow``
     - The flow's work folder that holds the routed databases.
   * - ``HANDOFF_OUT``
     - ``build/handoff``
     - Where the views go.
   * - ``HANDOFF_CORES``
     - 2
     - Threads for each openroad session.

Each revision and level also has a target of its own. ``make handoff-A0-fgu_lane`` writes the
A0 lane alone, and ``make handoff-A0-fgu`` writes the A0 lane and then the A0 top.

The views are read from these databases, under ``FLOW_WORK``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Lane
     - Top
   * - A0
     - ``fgu_lane/results/asap7/fgu_lane/base/6_final.*``
     - ``fgu/results/asap7/fgu/final/6_final.*``, the base run after its ECO stage, the metal fix
       and the ECO stage again
   * - B0
     - ``fgu_lane/results/asap7/fgu_lane/b0_eco/6_final.*``, ECO two after the lane's ECO stage
     - ``fgu/results/asap7/fgu/b0/6_final.*``, A1's final top (``a1_final``: ECO one, its ECO
       stage, the metal fix and the ECO stage again) timed and merged with B0's lanes

Each level gets these files, named after the level:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``LEVEL.gds``
     - Routed layout. The top's includes the lane's layout.
     - The flow (``6_final.gds``), copied
   * - ``LEVEL.lef``
     - Abstract: outline, signal and supply pins, and obstructions that cover the whole outline
       on every layer that the level uses
     - ``write_abstract_lef -bloat_occupied_layers``, then ``flow/scripts/whole_obstruction.py``
   * - ``LEVEL.v``
     - Final netlist, without fill and tap cells
     - ``write_verilog``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views of the ``func`` mode
     - ``write_timing_model``, one session a corner (``flow/scripts/handoff_liberty.tcl``)
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed layout
     - ``extract_parasitics`` (``flow/scripts/handoff_views.tcl``)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode that stand alone
     - ``flow/scripts/handoff_sdc.tcl``

The top's sessions read the lane's hand-off Liberty of the same revision, so the lane is
always written first. The session logs go to ``build/handoff/work/``.

Each timing view is written with only its own corner loaded. With several corners in one
session, the fast view took the slow corner's clock-to-output, which hides hold misses at the
level above. The views are written from the ``func`` constraints less ``set_driving_cell``,
because ``write_timing_model`` counts the clock port's driving cell into every arc. Clocks are
propagated and their source latency is zero, so each arc holds the level's own clock
insertion.

ASAP7 has one set of extraction rules, so the slow (maximum RC), typical and fast (minimum RC)
parasitics are one extraction, as in sign-off, which extracts once for every corner. The
platform's RC settings give the cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5).

The constraints of the repository (``constraints/``) ask ``signoff`` for the register nearest
the mean clock arrival and compute some budgets from the period. The hand-off constraints are
the same commands, run one at a time on the routed database with all three corners and their
parasitics loaded, as sign-off runs them after the tree, and written with every variable
replaced by what it held. A budget is written as its number, the mean arrival as the
``-reference_pin`` of one register's clock pin, and a group of ports as its query. Nothing is
sourced and no ``$`` is left. Synthesis puts a ``$`` in register names, so a ``?`` stands for
it in the reference pin. Sign-off loads one corner at a time, so its reference register
at a given corner can be a different register, the one nearest the mean at that corner alone.

``flow/scripts/handoff_check_sdc.py`` then reads each hand-off SDC in a bare ``sta`` session
with the level's netlist and slow Liberty, and the target fails when:

* a line sources a file or holds a ``$``,
* ``sta`` says anything from ``read_sdc`` on, or a read fails,
* ``check_setup`` finds an input without a delay, a register without a clock, a loop or a bad
  generated clock,
* the constraints that ``sta`` holds, as ``write_sdc`` gives them, differ from those that the
  writing session held,
* an endpoint is untimed in every mode. Scan inputs are untimed in ``func`` and timed in
  ``shift``, so each mode alone may leave some.

Outline and pins
----------------

The outline was fixed at the RTL freeze and never grows. The specification's limits hold each
die to it (6,876.6 um2 for the lane and 44,478.2 um2 for the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Signal routing
     - Supply pins
   * - ``fgu_lane``
     - 117.428 um by 58.56 um
     - 1.026 um to 116.424 um by 1.08 um to 57.51 um
     - M2 to M5, M1 rails
     - M5 straps
   * - ``fgu``
     - 170.532 um by 260.82 um
     - 168.48 um by 258.66 um
     - M2 to M7
     - M8 and M9 straps, pins on M9

Both abstracts obstruct the whole outline on every layer that the level uses, so nothing of
yours can be routed over the top, and at the top nothing but the top's own buses crosses the
lanes (on M6 and M7).

Every signal pin of the top is on its west or east edge, on M4 or M6. Each interface has a
slice of its edge, in this order from north to south:

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Clock
     - Inputs
     - Outputs
   * - west
     - ``load_``
     - ``clk``
     - 143
     - 1
   * - west
     - ``clk``, ``aclk``, ``rst_n``, ``scan_en``, ``scan_in[19:0]``
     -
     - 24
     - 0
   * - west
     - ``issue_``
     - ``clk``
     - 37
     - 8
   * - west
     - ``axi_``, with ``axi_rst_n``
     - ``aclk``
     - 66
     - 41
   * - east
     - ``complete_``
     - ``clk``
     - 0
     - 32
   * - east
     - ``store_``
     - ``clk``
     - 1
     - 138
   * - east
     - ``scan_out[19:0]``
     - ``clk``, ``aclk``
     - 0
     - 20

That is 511 pins. Their names and meaning are in :doc:`interface`.

The lane's 327 pins are all on M4, on its west and east edges. The west edge takes ``pick_``
(36 inputs), ``fill_`` (81 inputs), ``divide_`` (64 outputs), ``clk``, ``rst_n``, ``scan_en``
and ``scan_in[3:0]``. The east edge takes ``operand_`` (96 outputs), ``shuffle_`` (32 inputs),
``status_`` (7 outputs) and ``scan_out[3:0]``. Only the top connects them.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at the kit's 0.7 V (0.63 V at SS and 0.77 V at
FF). The grids are:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Pitch
     - Use
   * - ``fgu_lane``
     - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails on the cell rows
   * - ``fgu_lane``
     - M5
     - 0.12 um
     - 2.88 um
     - Straps, which are the lane's supply pins. They run over the banks and reach their M4
       bars.
   * - ``fgu``
     - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails in the west and east bands
   * - ``fgu``
     - M5
     - 0.12 um
     - 5.76 um, 2.88 um over the queue macros
     - Straps in the bands
   * - ``fgu``
     - M6
     - 0.288 um
     - 2.7 um
     - Lands on the lanes' M5 straps
   * - ``fgu``
     - M7
     - 0.544 um
     - 5.4 um
     - Straps
   * - ``fgu``
     - M8
     - 1.6 um
     - 5.4 um
     - Straps
   * - ``fgu``
     - M9
     - 1.6 um
     - 10.8 um
     - Straps, which are the top's supply pins

Power enters from bumps over the block, on a grid of about 40 um for each rail, the two rails
offset by half a pitch. Sign-off feeds each bump as the M8 to M9 vias of its rail under its
16 um pad, which are the ``[power]`` sources in ``signoff/fgu.toml``. ``make flow-sources``
writes them from the top's floorplan. Their centres are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Feed points
     - Centres in x (um)
     - Centres in y (um)
   * - ``VDD``
     - 35
     - 147
     - 11.6, 49.4, 92.6, 130.4, 168.2
     - 11.2, 49.0, 92.2, 130.0, 167.8, 211.0, 248.8
   * - ``VSS``
     - 24
     - 108
     - 30.0, 67.8, 111.0, 148.8
     - 30.1, 67.9, 111.1, 148.9, 192.1, 229.9

Your bumps must reach the M9 straps at least as densely as this, because the top's drop was
judged with these points and no others. The lane's own sign-off is fed at the 840 points of
each rail where the top's M6 straps land on the lane's M5 straps (``signoff/fgu_lane.toml``).

The specification allows 3% of static drop per rail, shared as 1% inside a lane and 2% at the
top, because the drops add. Each of the 18 macros is counted at 3 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, VDD and VSS
     - Run
   * - ``fgu_lane``
     - 1%
     - 0.66%, 0.64%
     - lane-signoff-6
   * - ``fgu``
     - 2%
     - 1.31%, 1.24%
     - top-signoff-7

The workload's power at TT is 36.5 mW for a lane (lane-signoff-6) and 169.4 mW for the top with
its four lanes (top-signoff-7).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1,176.4 ps (850 MHz)
     - 10 ns
     - Everything but the AXI4-Lite slave
   * - ``aclk``
     - 2,352.8 ps, rising at 0, falling at 1,176.4 ps
     - 10 ns
     - The AXI4-Lite slave and its registers

``aclk`` must be ``clk`` divided by two, with each rising edge on a rising edge of ``clk`` at
the block's pins. No path between the two clocks has a synchronizer. Every one is timed as a
single-cycle path of ``clk``, so any skew between the two pins comes straight off the slack of
those paths, which sign-off judged with both pins at the same ideal edge. In ``func`` the worst
of them have these slacks on each revision's top that ``make handoff`` writes out, as timed
with ``runs/scripts/clock_pairs.tcl`` on that sign-off run's own database and extracted
parasitics. A0's top is clean-10's, as clean-9's (a143482), and B0's is clean-10's at bc2f606.

.. list-table::
   :header-rows: 1

   * - Revision
     - Paths
     - Setup slack at SS
     - Hold slack at FF
   * - A0
     - From ``clk`` to ``aclk``
     - +304.3 ps
     - +31.1 ps
   * - A0
     - From ``aclk`` to ``clk``
     - +268.6 ps
     - +39.2 ps
   * - B0
     - From ``clk`` to ``aclk``
     - +288.3 ps
     - +32.0 ps
   * - B0
     - From ``aclk`` to ``clk``
     - +261.6 ps
     - +19.5 ps

An ``aclk`` that reaches its pin late adds to the setup slack of the paths from ``clk`` and
takes from their hold slack, and does the opposite to the paths from ``aclk``. ``aclk`` may
therefore reach its pin at most 31.1 ps after ``clk`` and at most 39.2 ps before it in A0, and at
most 32.0 ps after and 19.5 ps before in B0, and the chip must hold the skew between the two
pins within these figures at every corner. The slacks
are after the constraints' clock uncertainty (35 ps for setup, 8 ps for hold), so these figures
come on top of it. The constraints give
``aclk`` exactly twice ``clk``'s period (the specification's 425 MHz is 2,352.9 ps), because
OpenSTA finds no common period otherwise. In ``shift`` both clocks run at 10 ns with their
rising edges together.

Inside the top, each lane's clock pin has a buffer of its own from the root. The register tree
or the lanes are delayed until the top's registers meet the lanes' registers, and ``aclk`` is
delayed at its root toward ``clk``'s mean arrival at the slow corner, to within about 10 ps on
the placement estimate. The port budgets count from the registers' mean clock arrival, not from
the pin, so the chip's tree must allow for the block's insertion delay. The timing views hold it
in their arcs. These figures come from different runs and show its size. Each is at the slow
corner unless it says otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Mean register insertion of a lane, from its clock pin
     - 216.0 ps
     - lane-route-7
   * - The same at SS, TT and FF
     - 216.1 ps, 171.2 ps, 145.6 ps
     - the lane views of ``make signoff`` on 24395af
   * - Longest insertion in the lane's slow view
     - 253.1 ps
     - lane-signoff-6
   * - Mean arrival of the top's registers and of the lanes' registers, from ``clk``
     - 413.1 ps and 420.0 ps, placement estimate
     - top-grt-9

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Active
     - Timed against
   * - ``rst_n``
     - ``clk``
     - low
     - ``clk``, 588.2 ps outside the block
   * - ``axi_rst_n``
     - ``aclk``
     - low
     - ``aclk``, 940 ps outside the block

Both resets are synchronous to their own clock, and you must assert and release each on its
clock's rising edges like any other input. Each is registered once at the top and once more in
each lane, so the lanes see ``rst_n`` one cycle after the top. The two are independent.
After ``rst_n`` rises, the unit writes every register bank in 64 cycles, and ``issue_ready``
and ``load_ready`` stay low until it has finished. What each reset clears and what it leaves
running is specified in :doc:`interface`.

Scan chains and shift mode
--------------------------

Every flip-flop is on one of 20 chains, and every clock gate opens in shift through its test
enable on ``scan_en``. Hold ``scan_en`` at 0 in functional operation.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
   * - 4k to 4k + 3
     - The four chains of lane k, k from 0 to 3
     - ``clk``
   * - 16 to 18
     - The top's ``clk`` chains
     - ``clk``
   * - 19
     - The top's ``aclk`` chain
     - ``aclk``

To shift, hold ``scan_en`` at 1 and run both clocks at 10 ns with their rising edges together.
The kit's scan flip-flop has only an inverted output, so each flop inverts what it shifts, and a
chain with an odd number of flops delivers its pattern inverted at ``scan_out``. The flow writes
each chain's order and every flop's polarity to ``scan_chains.txt`` in the level's reports
folder, and ``make scan-lane`` and ``make scan-top`` shift through every chain of the final
netlists against it. The chains of each clock are balanced. In the placed and routed levels of
``make signoff`` on 24395af, each lane chain holds 420 flops, chains 16 and 17 hold 1,571,
chain 18 holds 1,570 and chain 19 holds 112. The counts move with each build, so take them from
the report of the build that you receive.

Capture with ``scan_en`` at 0 is timed only as the ``func`` mode.

Port budgets
------------

The budgets are the time outside the block, counted from the registers' mean clock arrival as
the ``-reference_pin`` in the hand-off SDC gives it. Every input is driven by
``BUFx4_ASAP7_75t_R``, every output drives 10 fF, and every minimum delay is 0. The block's
own timing uses 35 ps of setup and 8 ps of hold uncertainty and 5% derates, 10% on the banks.

.. list-table::
   :header-rows: 1

   * - Ports of ``fgu``
     - Clock
     - ``func`` inputs
     - ``func`` outputs
     - ``shift``, in and out
   * - ``issue_``
     - ``clk``
     - 530 ps
     - 530 ps
     - 4,000 ps
   * - ``load_``
     - ``clk``
     - 590 ps
     - 590 ps
     - 4,000 ps
   * - ``complete_``
     - ``clk``
     -
     - 470 ps
     - 4,000 ps
   * - ``store_``
     - ``clk``
     - 590 ps
     - 590 ps
     - 4,000 ps
   * - ``axi_``, ``axi_rst_n``
     - ``aclk``
     - 940 ps
     - 940 ps
     - 4,000 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 588.2 ps
     - 588.2 ps
     - 4,000 ps

``scan_en`` is held by case analysis in each mode, so its budget times no path. The lane's
ports all have 705.84 ps outside in ``func`` (60% of the period, because the top registers
each lane signal on its own side too) and 4,000 ps in ``shift``.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Lane
     - Top
     - Change at the ports
     - Hand-off views
   * - A0
     - base
     - base
     - None
     - ``make handoff HANDOFF_REVISIONS=A0``
   * - A1
     - A0
     - ECO one
     - Below 48 queued entries an operation wins a contested write slot over a fill. Late
       completions can come later, within a stated bound, and ``issue_ready`` can drop for up
       to four cycles after a fill has given way 32 times.
     - Not written by ``make handoff``
   * - B0
     - ECO two
     - ECO one
     - ``issue_reserved`` selects flush-to-zero and denormals-as-zero for ``FADD`` to
       ``FNMADD``.
     - ``make handoff HANDOFF_REVISIONS=B0``, from the ``b0_eco`` lane and ``b0`` top databases

An ECO keeps every port, pin, macro, the clock tree and the grid, so the outline, pins and
supply are the same in every revision. The netlist, the timing views, the parasitics and the
GDS change, and the B0 top's constraints pick their reference registers again. The exact
behaviour of A1 and B0 is in :doc:`revisions`.

Estimates and status
--------------------

The banks (``fakeregfile_64x64``) have a Liberty view at the typical corner only, which the
slow and fast sessions use with a 10% derate. Every figure that rests on it is an estimate:
each level's slow and fast timing views, the slack of every path through a bank, and the flat
timing. Power and static drop count each macro at 3 mW, not from its view. The banks have no
layout either (the flow allows ``fake.*`` to be empty in the GDS merge), so the GDS holds an
empty cell for each, and DRC and LVS treat them as black boxes.

The RTL of b08352c changes the top in every revision, so the layouts signed off before it
(clean-4's A0, a1-signoff-4's A1, b0-top-signoff-3's B0 top) and the views written from them
(handoff-3 to handoff-5) are of the earlier RTL, and you should not integrate them. The latest
layout on it is clean-10's (``runs/clean_signoff.rst``), whose base repeats clean-9's. Its lane,
B0's lane and A0's top passed sign-off, and so did A1's top at bc2f606. B0's top at bc2f606
passed every check but its frozen check and the goal that this feeds, which stay open with a
fault of the sign-off tool (below). ``make handoff`` writes A0's and B0's views from it.

B0's lane may take cells of the SLVT flavour from its ECO stage, so a session that reads B0's
lane netlist loads the SLVT Liberty as well. The frozen check of B0's top stays open with a
fault of the sign-off tool, which refuses a start equal to the final layout: B0's top database
is A1's, with B0's lanes (clean-10, bc2f606).
