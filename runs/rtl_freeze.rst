RTL freeze
==========

The RTL was frozen at commit dc230bf, after the changes that the second review of the plan
called for (parked heads, eight store credits, control writes on the first edge, in ec5f8b1) and
the removal of four assertions that the lane's gate-level runs showed firing before reset
(lane-signoff-3, in dc230bf). The lane passed sign-off on that RTL (lane-signoff-4), and the top
was placed and globally routed on it (top-place-5 and top-grt-4 in the run table).

Sizes
-----

The sizes were read from each level's synthesis report and from the floorplan of run
top-grt-4, whose outline script printed::

    Top bands: west 31.0 um for 1810 um2 of cells, east 20.0 um for 1271 um2
    Top core 168.48 x 258.66 um, lanes 117.43 x 58.56 um with 8.0 um channels

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Cells at synthesis
     - 16,201
     - 21,686
   * - Cell area at synthesis
     - 2,068 um2
     - 3,081 um2
   * - SRAM macros
     - 4 banks, 936 um2
     - 2 queue macros, 468 um2
   * - Die
     - 117.428 um by 58.56 um
     - 170.532 um by 260.82 um

``doc/plan.rst`` (Sizes and margins) derives the outline from these figures.

Outline check
-------------

``flow/check_floorplan.py`` now holds each level's die to the frozen outline, and CI runs it on
the placed lane. On the lane of lane-route-3 and the top of top-grt-4 it passed::

    ok   die 117.428 x 58.560 um lies within the frozen outline 117.428 x 58.56 um
    ok   die 170.532 x 260.820 um lies within the frozen outline 170.532 x 260.82 um

A copy of the script with the lane's outline set to 117.0 um by 58.0 um failed on the same
database, as it should::

    MISS die 117.428 x 58.560 um lies within the frozen outline 117.0 x 58.0 um
    Floorplan check failed: 1 misses
