Top routing time and the fourth top placement
=============================================

Detailed routing of the third top placement (top-route-3) took 3 hours 24 minutes on ten
threads, too long for a whole ``make signoff`` to fit in one working day with the ECOs after
it. Its first pass left 12,982 violations, nine tenths of them on M2 and M3 in the two bands.
This record gives what was measured on that placement, the changes made from it, and the
fourth placement (lane-route-7 and top-grt-9) that carries them.

What the third placement showed
-------------------------------

Cell area per 2 um by 20 um bin after the tree step (top-grt-8) reached 82% to 90% in the
west band's north end (x 8 to 20 um, y 180 to 220 um) and 60% to 81% in two stretches of the
east band, where each band as a whole is at 25% to 35%. Global placement had left the same bins
at 45% to 50%: the tree step and hold repair filled them. In the west hot spot:

.. list-table::
   :header-rows: 1

   * - Cells (x 8 to 20 um, y 180 to 220 um)
     - Count
     - Area (um2)
   * - staging queue logic and tag registers
     - 990
     - 242.9
   * - hold cells (HB4xp67)
     - 477
     - 48.7
   * - clock buffers of the 64 tag clock gates (BUFx24, three a gate)
     - 189
     - 82.7

Hold cells made up 4,648 of the top's 28,050 cells (466 um2 against 3,571 um2 of logic). Of
the pins they end on, 3,289 are scan inputs (SI) and 1,454 data inputs. The chains were stitched
by location before the tree existed, so neighbours on a chain sat on different clock-gate
branches:

.. list-table::
   :header-rows: 1

   * - Scan hop (top-grt-8)
     - Hops
     - Hold cells on them
   * - within one clock leaf
     - 1,317
     - 44
   * - between leaves of one clock gate
     - 706
     - 518
   * - between clock gates or the free tree
     - 2,794
     - 2,961

The lane's pins were packed at the io placer's two-track spacing (0.096 um on M4) at the south
end of each group's slice. The east face's 96 operand pins, given 18.5 to 57.6 um, sat between
18.6 and 27.7 um, and the top's cells gathered in front of them.

Global routing used 23.6% of M2, 36.7% of M3, 12.1% of M4, 24.3% of M5, 2.6% of M6 and 4.7%
of M7, every layer adjusted by 0.25. In the bands each M5 strap pair, 2.88 um apart, drops via
stacks from M2 to M5 on every rail, which block about a tenth of the M3 tracks there.

A first detailed pass on top-grt-8's global routes, repeated on eight threads beside other
runs, gave the same 12,982 violations in 77 minutes. The same placement routed globally
again with M2 and M3 adjusted by 0.6 and 0.5 and M4 to M7 by 0.15 had no overflow, moved a
third of the M2 and M3 demand to M4, M5 and M7 (M2 104,114 to 65,957, M3 205,223 to 140,577),
and its first detailed pass had 6,376 violations at nine tenths of the way, against 8,239 for
the stock adjustment at the same point. That run was stopped there by mistake, so its final
count was not read.

Changes
-------

- Scan chains are put in order again once the tree is built (``scan_reorder.tcl``, both
  levels): each chain keeps its flops, grouped by the clock leaf net at their clock pins.
- The lane's pins are spread evenly over each group's slice, on M4 tracks: three tracks
  apart on the west face, eight on the east. The lane's hold repair keeps 20 ps.
- The top's M5 straps stand 5.76 um apart in the bands. The queue banks keep straps 2.88 um
  apart of their own, with M5 to M6 vias: without them the floorplan's drop estimate at the
  banks rose from 1.27% to 1.92%.
- Global routing adjusts M2 by 0.6, M3 by 0.5 and M4 to M7 by 0.15 (``pre_global_route.tcl``).
- The register tree is balanced to the lanes' mean register insertion at SS (216.0 ps on
  lane-route-7, written by the lane's view step) rather than the view's latest register
  (266.9 ps), which had left the top's registers 28 ps after the lanes' (flat-route-5).
- The port-register step prefers the nearest leaf that brings a register within 25 ps of the
  mean, and undoes a move whose leaf then passes 45 ps of clock slew at SS on the placement
  estimate. The ECO stage holds clock slew to 48 ps at TT on its own extraction.
- The lane abstract obstructs the lane's whole outline on each obstructed layer, since the
  placed and routed abstracts differed by up to 0.5 um along the lane's north and south
  edges (``whole_obstruction.py``).

Lane (lane-route-7, lane-signoff-7)
-----------------------------------

lane-route-7 rebuilt the lane from synthesis with the spread pins, the scan order by leaf and
hold repair at 20 ps. Scan hops between clock leaves fell from 684 to 168. Detailed routing
ended with no violation after the stubborn-tile pass (1 h 10 min on six threads beside other
runs). Its whole sign-off (lane-signoff-7, not recorded) passed every check but record:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-6
     - lane-signoff-7
   * - Setup slack, SS
     - +109.1 ps
     - +76.8 ps
   * - Hold slack, FF
     - +3.6 ps
     - +16.3 ps
   * - Clock slew, TT
     - 28.8 ps
     - 27.1 ps
   * - IR drop
     - 0.66%
     - 0.66%
   * - Power, TT
     - 36.5 mW
     - 36.6 mW
   * - Placed cells
     - 18,103
     - 18,664
   * - Wire length
     - 93,717 um
     - 97,426 um

Record failed on setup slack and wire length, which moved more than 2% from
``runs/signoff.csv``; a recorded run renews them.

Top (top-grt-9)
---------------

On lane-route-7's placed abstract, with the views of its routed database for the tree:

- After the tree: 1,316 hold cells (4,648 on top-grt-8), 886 clock cells; scan hops between
  clock leaves 526 (3,476 before the order). The west band's hot spot stays at 82% to 90%
  (the tag registers and their gates' buffers); the east band's fell from 60% to 81% to 47%
  to 71%.
- The balance ended with the registers at 413.1 ps and the lanes' registers at 420.0 ps.
- Port registers: four moved after the tree. ``u_shuffle/result[103]`` read +65.7 ps on the
  placement estimate, with no leaf within 60 um nearer the mean than +57 ps; on the global
  routes' estimate the farthest port register was 47.9 ps from the mean.
- Global route: no overflow, the flow's setup +1.67 ps at SS and hold +14.75 ps at FF,
  24,747 cells (1,643 hold cells) and 4,486 um2 with the two banks, against 28,050 cells and
  4,802 um2 on the third placement.

Detailed routing (top-route-4)
------------------------------

top-grt-9 was routed on eight threads with the router's violations written after every pass.
The database's lane master was given the whole outline as obstruction on each obstructed layer
before routing, to match the abstract that the flow now writes, since the top had been placed
on the placed lane's abstract.

.. list-table::
   :header-rows: 1

   * - Pass
     - top-route-3 (ten threads)
     - top-route-4 (eight threads)
   * - first
     - 12,982 violations, 36 min
     - 13,650 violations, 46 min
   * - second
     - 2,238 violations, 55 min
     - 1,384 violations, 65 min

The first pass moved its violations up the stack: on M2 and M3 they fell (M2 end-of-line
keep-out 3,702 to 2,514, M3 spacing 1,251 to 532), on M4 to M6 they rose (M5 shorts 152 to
896, M6 keep-out 6 to 573, V4 cut spacing 146 to 604). After the second pass, a third of the
violations (455 of 1,384) lie in one 10 um by 40 um stretch of the west band (x 10 to 20 um,
y 180 to 220 um), the staging queue's tag registers, whose bins stay at 82% to 90% after the
tree. The rest spread thinly along the east band beside lanes 0 to 2, and 43 sit on V6 over
the column.

Smaller tree buffers (trial, not kept)
--------------------------------------

The tree of top-grt-9's placement was built again with BUFx4, BUFx8 and BUFx12 for its
branches and leaves (root BUFx24; variant cts2): the tree builder took BUFx8 as its sink
buffer, and the tree had 1,156 clock cells and 259.9 um2 against 886 and 290.9 um2, with
1,255 hold cells. The tag registers' bins stayed at 82% to 90%: the registers themselves and
their hold cells fill them, so smaller buffers are not the cure. Port registers spread wider on
this tree (173 moved, against 4). The next step is to spread the tag registers at global
placement, for example with a lower placement density in the bands or padding on the queue's
registers, and to judge it by the bins after the tree.
