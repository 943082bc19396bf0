Clean sign-off run clean-1
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 24395af, with an empty
``build/``, on this machine's 15 cores: the lane on six threads, the top on eight, and the
top's detailed routing on twelve. It started at 12:10 UTC.

Stages
------

From ``build/signoff/times.txt`` of the run:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - fourstate
     - 12:10
     - 7 s
     - pass
   * - lane-place
     - 12:10
     - 9 min 21 s
     - pass
   * - lane-views-placed
     - 12:20
     - 1 min 43 s
     - pass
   * - lane-route (tree, global and detailed routing, fill, final report)
     - 12:21
     - 68 min 37 s
     - pass
   * - top-place, beside lane-route
     - 12:21
     - 15 min 37 s
     - pass
   * - lane-views
     - 13:30
     - 2 min 37 s
     - pass
   * - lane-signoff (``signoff run signoff/fgu_lane.toml -j 4 --record``)
     - 13:33
     - 24 min 50 s
     - SIGNOFF PASS, 28 checks passed
   * - scan-lane, targets-lane
     - 13:58
     - 25 s
     - pass
   * - top-cts
     - 13:33
     - 6 min 55 s
     - pass
   * - top-route
     - 13:40
     - see below
     - see below

The lane
--------

The lane gave SIGNOFF PASS in both modes with every check run, and its figures were
recorded in ``runs/signoff.csv``. They equal those of lane-signoff-7, which was built
from the same flow stage by stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS, func
     - +76.8 ps
   * - hold, FF, func and shift
     - +16.3 ps
   * - clock slew, TT
     - 27.1 ps (limit 60)
   * - port register skew, SS
     - 11.5 ps (limit 58.8)
   * - static IR drop
     - 0.66% VDD, 0.64% VSS (share 1%)
   * - power on the workload, TT
     - 36.6 mW
   * - placed cells, wire length
     - 18,664, 97,426 um
   * - detailed routing
     - 53 min 28 s on six threads, 5,823 violations after the first pass, 0 after the ninth

The top's detailed routing
--------------------------

Global routing took 15 min 52 s, with no overflow, setup -0.41 ps and hold +15.00 ps on its
estimate. Detailed routing started at 13:59 on twelve threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Duration
   * - first
     - 10,255
     - 44 min 40 s
   * - second
     - 1,310
     - 69 min 59 s
   * - third
     - 908
     - 50 min 51 s
   * - fourth
     - 60
     - 40 min 1 s
   * - fifth
     - still running at 17:55
     - over 25 min

Against top-route-4 (eight threads, 13,650 and 1,384 violations after the first two passes,
in 46 and 65 minutes), twelve threads did not shorten the passes, because the late part of
each pass routes one corner of the west band again and again (:doc:`top_tag_tree`). About a
third of the violations after the second pass lie there, and the machine's load average fell to
about 5 in the third pass and under 3 in the fourth, with twelve routing threads.

What was not reached
--------------------

The run had not finished the top's routing when this record was written, at 17:55, about
six hours after it started and four hours into the top's detailed routing. The top's ECO
stage, its sign-off, its scan shift and targets, and flat timing did not run in it, so the
top has no clean sign-off yet and there is no netlist freeze. The top's last SIGNOFF PASS is still top-signoff-7 (5363e45), on an older flow.

Runs on clean-1's databases
---------------------------

While the top routed, clean-1's routed lane was read, never written, by two other runs.
handoff-1 (``make handoff-A0-fgu_lane``, 3 min 57 s on two threads) wrote the A0 lane's views:
its three Liberty files, LEF, netlist and GDS are byte for byte the flow's own, its SPEF
differs from the flow's only in the header, and both stand-alone SDCs (988 constraints each)
pass the project's SDC check. b0-route-3 applied ECO two to a copy (:doc:`eco_layout`).
