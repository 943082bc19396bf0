Top shakedown
=============

The top's flow was run from synthesis towards GDS on the RTL of commit 87eebb3 with the flow
settings of the working tree (west band at 35%, east band at 25%, ``PLACE_DENSITY`` 0.45, slew
and load margins of 10%, repair after global routing), in a work folder of its own
(``FLOW_WORK`` on make's command line), while the lane was rebuilt in run lane-route-3. The
lane's results were copied into that folder and its views written there with ``make
flow-lane-views``, which runs only ``do-generate_abstract`` and no stage of the lane. The top
ran stage by stage with ORFS's ``do-`` targets on six cores, so that no newer lane view or
source file could start an earlier stage again.

Lane views before the lane's clock tree
---------------------------------------

The top was synthesized, floorplanned and placed on views of the placed lane (top-shake-1), as
``FLOW_VIEW_STAGE`` 3_place intends. At the clock tree, the block balance read the lanes'
registers 354 ps after the top's::

    Block balance: registers at 422.5 ps, blocks' registers at 776.5 ps (insertion 267.5), 0 buffers added

Before the lane's own tree, its clock port drives every register of the lane directly. The slow
view then gives the pin a load of 664.2 fF and a minimum clock tree path of 0, so the lanes'
pins, each behind a ``BUFx12`` of its own, were reached at 509 ps, and the balance began to
delay the whole register tree to meet them. The views of the routed lane give 24.8 fF and an insertion delay of 278.5 ps (264.4 ps rise,
292.5 ps fall)::

    Block balance: registers at 422.5 ps, blocks' registers at 464.9 ps (insertion 278.5), 0 buffers added
    Block balance: registers at 446.7 ps, blocks' registers at 440.5 ps (insertion 278.5), 1 buffers added

``balance_blocks.tcl`` now stops with FLW-0961 on a view whose minimum clock tree path is 0,
and ``flow/flow.mk`` notes that the top's clock tree needs views of 4_cts or later. The clock
tree step of top-shake-1 was stopped, and top-shake-2 ran on views written from the lane's
6_final with its SPEF.

Clock tree
----------

The spread of the top's registers is not a matter of the east band. After the tree of
top-shake-2, their arrivals at the slow corner, with clock wires estimated on M5 as the flow
does, were:

.. list-table::
   :header-rows: 1

   * - Registers of ``clk``
     - Count
     - Mean (ps)
     - 5% to 95% (ps)
     - Least to most (ps)
   * - West band
     - 2,894
     - 445.9
     - 426.6 to 483.7
     - 420.1 to 505.1
   * - East band
     - 1,204
     - 462.0
     - 430.1 to 489.2
     - 424.5 to 490.3
   * - In the channels
     - 29
     - 452.1
     - 430.2 to 470.1
     - 430.1 to 478.5

The east band's mean is 16 ps after the west band's, and each band spreads over 60 to 85 ps.
With the global routes, all of ``clk``'s registers lay between 431.0 and 528.8 ps (447.6 to
507.5 ps for 5% to 95%).
The tree builder puts the branch points of its H-tree over the lane column, and its obstruction
handling moves them into the middle channel. All upper levels then stand in that channel
(y between 127.7 and 133.1 um), and the last wires run from there to leaf buffers up to 130 um
away, for example::

    clkbuf_leaf_62_clk_regs   BUFx24_ASAP7_75t_L   (8.7, 210.3)
    wire4082                  BUFx16f_ASAP7_75t_SL (58.4, 133.1)
    clkbuf_4_11__f_clk_regs   BUFx24_ASAP7_75t_L   (92.0, 129.9)

A trial on the placement of top-shake-1 gave each band a root of its own before the tree (an
AND gate with both inputs on the clock, since the tree builder skips a net that a buffer
drives, CTS-0105, and the flow clones a clock inverter for each load) and listed the nets for
``clock_tree_synthesis -clk_nets``. The bands' means then met within 1.4 ps, but each band's
tree again had its upper levels in the middle channel, and the spread grew from 58 ps to 76 ps
between 5% and 95%. It was not kept, and the spread is still open.

Block balance overshoot
-----------------------

On a placement of commit ec5f8b1 in the main work folder, with the same lane views, the first
buffer of the block balance went in ahead of the lanes' buffers. It took their load off the
root net, so the register tree came out 70 ps earlier, and the loop stopped with the lanes'
registers 75.8 ps after the top's, because it only ever delays the side that was early at the
start. Repeated with the tree builder's settings of the flow on that placement (top-shake-3),
the loop now turns round when the gap changes sign by more than the tolerance::

    Block balance: registers at 483.5 ps, blocks' registers at 464.9 ps (insertion 278.5), 0 buffers added
    Block balance: registers at 413.0 ps, blocks' registers at 488.8 ps (insertion 278.5), 1 buffers added
    Block balance: registers at 440.0 ps, blocks' registers at 456.1 ps (insertion 278.5), 2 buffers added

It stops there, 16.1 ps apart, because the next buffer would overshoot again. Timing repair was
not run on that trial.

Hold repair
-----------

The platform's ``*xp*`` pattern in ``DONT_USE_CELLS`` also bars the HB delay cells.
``post_cts.tcl`` now frees the cells that ``FGU_HOLD_CELLS`` names before timing repair. Hold
repair at the clock tree then placed 3,215 ``HB4xp67`` cells (RSZ-0032 counts 1,461 insertions)
and met the 10 ps margin::

    [INFO RSZ-0046] Found 3750 endpoints with hold violations.
        final |       3 |    1461 |            0 |    +1.2% |  10.018 |   0.000 | u_store_buffer/g_entry[2].stored[102]$_DFF_P_/D

Global routing sets ``DONT_USE_CELLS`` again, so its hold repair added 315 ``BUFx2``. The views
of the lane changed at the same time, so the drop from the 5,500 to 6,700 buffers of top-grt-1
to top-grt-3 is not the delay cells' alone.

Global routing
--------------

Global routing converged on its first round with no overflow, M3 the most used layer at 36%.
Repair at global route left setup at +11.0 ps and hold at +10.0 ps. Read again with the global
routes, the worst setup path ends at a store-buffer entry's clock-gate enable (+7.8 ps), in
logic that the next RTL changes. After ``post_global_route.tcl``, one pin was still over the
slew limit::

    place3010/Y                           320.00  322.02   -2.02 (VIOLATED)

``place3010`` is a ``BUFx2`` from placement repair that drives ``fill_inject_mask[28]`` of all
four lanes, a net 200 um long at the lanes' west edge.

Detailed routing
----------------

Detailed routing did not finish within the time set for the shakedown. Its first pass took 51
minutes on six threads (4 h 51 min of processor time) and left 12,069 violations, against 9
minutes and 5,825 violations for the lane on eight threads. The top has three times the lane's
wire, most of it on the lower layers, while M6 and M7 over the lanes carry little::

    [INFO DRT-0199]   Number of violations = 12069.
    Total wire length = 275254 um.
    Total wire length on LAYER M3 = 114310 um.
    Total wire length on LAYER M6 = 5939 um.

The violations are of the same kinds as the lane's, mostly end-of-line keep-outs and spacing on
M2 and M3. The second pass reached 20% after 18 minutes, and the step was stopped there, 72 minutes in, at a peak of 17.8 GB. Global-route adjustments
on M2 and M3, which would move the long vertical wires of the bands up to M4 to M7, were not
tried. Fill, the final report, the GDS merge with the lane's GDS, antenna repair and sign-off
were not reached.

Sign-off
--------

``signoff/fgu.toml`` now takes the work folder from ``[vars]`` (``work``, by default
``build/flow``), so that ``signoff run signoff/fgu.toml -D work=FOLDER`` judges a build made
elsewhere. A run of ``size`` alone on this build read its netlist (19,692 cells) and failed only
because the pending row ``fgu:size`` no longer has a failure under it. No other check was run,
because the build never reached 6_final.

Figures
-------

Setup and hold are at the slow and fast corners in ``func``, as the flow reads them. Cells count
standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cells
     - Hold cells
   * - Placement
     - top-shake-1
     - +31.3
     - not timed
     - 
     - 19,976
     - 0
   * - Clock tree
     - top-shake-2
     - +0.8
     - +10.0
     - 
     - 24,358
     - 3,215
   * - Global route
     - top-shake-2
     - +7.8
     - +10.0
     - 0
     - 24,916
     - 3,530

The placed setup figure is with ideal clocks. Its worst path ran from the store credits to the
injection mask, and the worst at global route ends at a store-buffer clock gate, both in logic
that the coming RTL change rewrites. Ten pins were up to 27.8 ps over the 320 ps slew limit after
placement, and all but ``place3010/Y`` were repaired at global route. Every figure of the top
rests on the lane's views and the queue banks' typical-only Liberty, so they are estimates.
