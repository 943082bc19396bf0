Top floorplan, clock tree and routing
=====================================

The top was synthesized again on the views of the routed lane (19,698 cells) and taken from the
floorplan towards GDS. Its floorplan, its clock tree and the crowding at the north end of the
west band each needed a change.

Floorplan
---------

The bands are now sized for their own synthesized cells at their own utilization: the east
band at 25% (16 um), because the shuffle's byte select is wiring rather than area, and the west
band at 35% (30 um with a queue bank). The three channels between the lanes stay at 8.0 um and
carry soft placement blockages. In the placement before the clock tree, 23 cells lay in the
channels, against 2,278 in top-place-3, and on the same netlist and lane views the placed
setup slack rose from +13.0 ps to +66.6 ps. The die grew from 155.5 um to 165.5 um in width.

The loose M1 pieces that the floorplan's grid analysis reported near the west edge were not rail
pieces. They were the supply pins of 152 tie cells that floorplan repair had placed while the
macros stood at the origin, left there unplaced when the macros moved. ``fgu_floorplan.tcl``
now puts each of them on the nearest row, in the row's orientation, beside the macro pin that it
ties. The analysis then found every supply shape connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    Percentage drop  : 1.27 %

The estimate is 1.27% on VDD and 1.16% on VSS with bumps 40 um apart on each rail.

Clock tree
----------

On the tree builder's own terms, the lanes' clock pins and the top's 81 clock gates share one
macro tree, clustered four at a time over up to 56 um. One leaf of it took 229 ps to reach its
clock gates, and scan hops between gated registers missed hold by up to 182 ps at the fast
corner. Hold repair stopped at its buffer limit (RSZ-0060) after 4,987 buffers (top-cts-1).

The tree is now built for the top's registers and clock gates alone. Each lane's clock pin then
gets a ``BUFx12`` of its own from the root, and the queue banks hang on the register tree.
``balance_blocks.tcl`` delays the register tree or the lanes until the top's registers meet the
lanes' registers, which are clocked at the lane pin plus the 289.5 ps of insertion delay in the
lane's slow view. ``balance_clocks.tcl`` then delays ``aclk`` at its root until its registers meet
``clk``'s mean::

    Block balance: registers at 428.8 ps, blocks' registers at 474.4 ps (insertion 289.5), 0 buffers added
    Block balance: registers at 458.2 ps, blocks' registers at 449.8 ps (insertion 289.5), 1 buffers added
    Clock balance: aclk 340.5 ps ahead of clk at the slow corner, 0 buffers added
    Clock balance: aclk 3.7 ps ahead of clk at the slow corner, 14 buffers added

The top's registers still spread over about 97 ps at the slow corner and 83 ps at the fast one,
because the tree's branches to the east band cross the lane column with no buffer. Hold repair
at a 10 ps margin added 5,500 to 6,700 buffers, against about 1,200 in a lane.

Global routing
--------------

With the west band at 26 um (top-grt-1), global routing did not converge in five rounds of 30
iterations at the band's north end, between 0 and 20 um from the west edge and 180 um to 200 um
up, beside the load pins. That area held the staging queue's 1,280 tag registers, their 64
gated clocks and about 1,300 hold buffers, over 80% of its area. Widening the band to 30 um
(top-grt-2) let the first routing converge, but the repairs after it overflowed the same area
again, and a scan hop in the shuffle kept 180 ps of hold violation that repair could not take.
The placement density was lowered from 0.60 to 0.45 to spread that area (top-grt-3).

With the density at 0.45 (top-grt-3), global routing converged on its first round and again
after repair, with no overflow. Hold repair at the global route needed only 23 more buffers.
The worst setup path at global route is the one recorded at placement, from the store credits
in the east band through the pick to the injection mask, at -7.2 ps (TNS -57.6 ps)::

    Startpoint: u_store_buffer/credits[1]$_SDFF_PP0_
    Endpoint: u_injection.inject_mask[24]$_SDFFE_PN0P_
                                     -7.21   slack (VIOLATED)

Seven store-buffer pins were left at 362 ps of slew against 320 after timing repair.
``post_global_route.tcl`` now repairs slew and load once more after timing repair, in later
runs. Detailed routing started from this global route, since it had no overflow and the setup
miss was small.


Detailed routing on the frozen RTL
----------------------------------

The top was placed, clocked and globally routed again on the frozen RTL and on the views of the
routed lane (top-place-5, top-grt-4), with the HB delay cells free for hold repair. Global
routing had no overflow, setup +0.02 ps and hold +8.6 ps in the flow, and 28,189 cells.
Detailed routing (top-route-1, eight threads) took 3 hours 28 minutes and ended with no
violation and no antenna violation. Its passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 0
     - 45 minutes
     - 12,296
   * - 1
     - 54 minutes
     - 2,288
   * - 2
     - 47 minutes
     - 1,770
   * - 3 to 6
     - 63 minutes
     - 42, 9, 9, 0

After pass 2 the violations were mostly spacing on M3 (422) and end-of-line keep-out on M2
(432), with 115 spacing violations on M1, which routing alone may not clear::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      115     22      0    422      0     22      0      6      0      1
    eolKeepOut           0    432      0    129      0     77      0      9      0      0

Nine tenths of the first pass's violations lay on M2 and M3 in the two bands (eol keep-out,
spacing and shorts, as top-shake-2 also showed), where the placer packs the band's cells
against the lane column and leaves the bands' far ends empty (the picture in the README).
M6 and M7 carry little of the wiring.

A second global route from the same clock tree with the lower layers held back
(adjustments of 0.50 on M2, 0.45 on M3, 0.30 on M4, 0.25 on M5 and 0.15 on M6 and M7, in
place of the platform's flat 0.25, top-grt-5) moved about a fifth of the M2 and M3 demand up
(M2 83,627 against 105,111, M3 155,397 against 204,020), with no overflow, setup +0.27 ps and
hold +8.7 ps. Its first detailed pass was no faster and stood at 6,232 violations at 80%,
against 7,549 for top-route-1 at the same point, so it was stopped an hour behind top-route-1.
The bands' cell density, not the layer split, sets the router's work. Spreading the bands'
cells over their whole length (a lower target density inside the bands, or fences over the
empty ends) is the next change to judge at global route.

Flat timing of the top's global route together with the routed lane (flat-grt-1, ``make
flat-timing`` with ``--top-db`` on 5_1_grt and ``--lane-db`` on the lane's 6_final) could not
run. The parasitics that openroad estimated for the top miss the nets of the ``aclk`` balance
buffers, and the script stops every session on that::

    FAIL: parasitics miss 22 driven nets, first aclk_delay4367/Y

The scan shift simulation of the same database (``tests/scan/scan_shift.py fgu --odb`` on
5_1_grt) failed to compile for the same cause::

    fgu.v:39294: error: 'aclk_delay4374' has already been declared in this scope.

``balance_clocks.tcl`` gave each buffer and its output net the same prefix, and
``insert_buffer`` numbers both from one counter, so 11 of the ``aclk`` balance buffers share
their names with nets. A Verilog netlist has one scope for both, so the netlist does not
compile, and the SPEF writer's names no longer match. The lane has no such clash. The balance
scripts now name the nets ``aclk_delayed``, ``tree_delayed`` and ``block_delayed``. The top of
top-route-1 still carries the clash, so its netlist needs the nets renamed, or the top a new
clock tree, before sign-off can simulate it.

Final report
------------

The flow's final report on the routed top (6_final of top-route-1, with the lanes as their
views) reads, in ``func``::

    tns max -131.57
    worst slack max -13.96
    Startpoint: load_data[107] (input port clocked by clk)
    Endpoint: u_staging_queue/u_high/u_macro
    Startpoint: u_completion.tag[17]$_DFF_P_
    Endpoint: u_completion.store_tag[5]$_DFF_P_
                                     -1.97   slack (VIOLATED)

Setup misses by 14.0 ps at SS on the load port's input path into a queue macro, and hold by
2.0 ps at FF on a completion register. The GDS merge, ``signoff`` on the top, the scan shift,
the target checks and flat timing were not run on it. Its netlist also carries the 11 name
clashes of the ``aclk`` balance buffers, made before that fix.
