Lane assertions held until reset, and the lane built again
==========================================================

RTL change after freeze
-----------------------

The whole sign-off of the top on top-route-1 (top-signoff-4) failed gatesim in every item at
the first clock edge, on the lane RTL's own assertions (``fgu_lane_write_port.sv`` and
``fgu_operand_collector.sv``). Sign-off simulates the lanes at the top as their RTL, and the
lanes' ``rst_n`` is the top's reset register, which a gate-level run starts in a random state.
At that edge a lane may see reset released before any reset, and its checks then run on a
random schedule.

The three assertion blocks of the lane (``fgu_lane_pipeline.sv``, ``fgu_lane_write_port.sv``,
``fgu_operand_collector.sv``) now wait for ``checks_on``, a register inside ``ifndef
SYNTHESIS`` that is set once ``rst_n`` has been seen low. Nothing that synthesis reads
changes, but the netlist does: Yosys and ABC gave 16,238 cells against 16,197. A probe run on
the earlier top with this change (gatesim-probe-1) passed 24 of 24 gatesim items. With the
change, ``make mutants`` on the whole design passed lock, design, bench (16 items), coverage and
mutants (mutants-3, on the working tree of this commit).

Lane runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - lane-route-4
     - the three guards; outline from 46% utilization as before
     - die 117.522 um by 58.606 um, 0.09 um wider than the frozen outline, which would have
       moved every lane at the top; not kept
   * - lane-route-5
     - outline fixed at the frozen die and core (``DIE_AREA``, ``CORE_AREA``)
     - routed clean; sign-off (lane-signoff-5, stopped after slack) missed hold at FF by
       0.1 ps from the input ``fill_dst[4]`` to ``filled_dst[4]``, whose register sits on a
       leaf 40 ps after the reference register; the path's four buffers already had the slowest
       flavour
   * - lane-route-6
     - hold repair margin 15 ps (``HOLD_SLACK_MARGIN``, 10 before)
     - routed clean; sign-off lane-signoff-6: **SIGNOFF PASS**, 27 checks passed

lane-signoff-6 (recorded in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-6
     - lane-signoff-4 (before)
   * - Setup slack, SS, ``func``
     - +109.1 ps
     - +75.6 ps
   * - Hold slack, FF
     - +3.6 ps
     - +6.1 ps
   * - Port-register skew, SS
     - 16.6 ps against 58.8 ps
     - 11.8 ps
   * - Clock slew, TT
     - 28.8 ps against 60 ps
     -
   * - Insertion delay of the slow view (max_clock_tree_path, rise)
     - 253.1 ps
     - 264.4 ps
   * - Static drop, VDD and VSS
     - 0.66%, 0.64%
     - 0.66%, 0.64%
   * - Power, workload, TT
     - 36.5 mW
     - 36.4 mW
   * - Cells: synthesized, placed
     - 16,238, 18,103
     - 16,197, 17,619
   * - Cell area, utilization placed
     - 2,395 um2, 51.8%
     - 2,355 um2, 51.2%

The lane's abstract keeps its size and pins: against lane-route-3, its LEF differs only in the
extent of the threshold-voltage layers under ``OBS`` and in the antenna areas. So the top's
routed database of top-route-2 takes the new lane without change; the top's clock tree was
built on the earlier lane's views, whose insertion delay was 11 ps longer.
