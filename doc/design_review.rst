Design review
=============

The plan was reviewed before any design work, against the requirements alone, by engineers who
had no part in it. Each finding below was shown with a concrete failing case. The plan was fixed
as the table says, and every finding has a test or a run that covers it. Findings R10 to R12
come from a second review of the plan, made the same way after the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Issue-buffer wait
     - Operations with two sources in one bank arrive at edges 0, 1 and 2 while the core keeps
       sending. A conflict-free operation of thread 3 accepted at edge 3 completes at edge 18.
       An operation behind its own thread's held divide waits tens of cycles. The completion
       count was also one edge short.
     - High
     - The completion register moves to edge 11, so issue to completion is 12 cycles.
       ``issue_ready[t]`` is low while thread t's head is held, and every bit is low for one
       cycle for each lost pick slot, so the worst conflict-free operation completes in 14.
     - Bench runs ``test=workload`` (latency measured from the port, with conflicts, a held
       divide, a held store and queue claims ahead of the window) and ``test=conflicts``. Every
       run checks each conflict-free operation against 14 cycles.
   * - R2 Late completion before the write
     - A load to r5 of thread 2 is reported at edge 2 while its fill reaches the bank at about
       edge 12, so a dependent operation reads the old r5.
     - High
     - A delay line carries each drained entry's thread, tag, flags and error beside its fill,
       and the late completion is registered at the edge of the bank write.
     - ``test=queue`` and ``test=divide`` issue a dependent operation in the first cycle after
       each late completion, from an empty and from a nearly full queue.
   * - R3 Conflicted write slot
     - ``fma r8 = r1 * r5 + r2`` reads bank 1 twice, so its write moves to edge 12, which the
       queue claims in the held cycle for a load to r4 of the same bank. Sources r0, r4 and r8
       need three reads of bank 0 and were never picked.
     - High
     - The pick counts distinct reads per bank (1 to 3), holds for the extra reads and moves the
       write slot by the same amount. Write slots are reserved in one table by operations and by
       the queue alike.
     - ``test=conflicts`` with three sources in one bank and a queue entry for the same bank in
       the held cycle. Every run checks every written register through stores, so a lost write
       fails it.
   * - R4 Store buffer and divider checked late
     - With ``store_ready`` low and three of four buffer entries full, five threads pick stores
       in successive cycles and four reach a full buffer. Two divides picked within five cycles
       both find the divider idle.
     - High
     - Four store credits are taken at pick and returned at each store transfer. The divider is
       busy from a divide's pick until its result is in the queue.
     - ``test=store`` holds ``store_ready`` low while every thread sends stores.
       ``test=divide`` sends divides from two threads in consecutive cycles.
   * - R5 Control toggle on a reset of one domain
     - After one control write the toggle and its clk copies are 1. ``rst_n`` alone clears the
       copies, which then see the toggle and apply the write again. ``axi_rst_n`` alone drops the
       toggle and makes a false write.
     - High
     - The clk copies of the toggle are not reset and follow it while either reset is asserted.
       The clk side answers with its own toggle, and the response is SLVERR when ``rst_n`` was
       asserted between request and answer.
     - ``test=reset_clk`` and ``test=reset_axi`` reset each domain alone in mid-traffic after
       an odd number of writes, race a write with the fall of ``rst_n``, and access every port
       in the first cycle after each reset.
   * - R6 Top IR share
     - Sixteen banks put 48 mW on the lane column, about 1.6 W/mm2. One source point per bump
       scales to about 3.5% of drop with logic, against a 2% share.
     - High
     - Each bump is given to sign-off as points on the M9 straps under its 16 um pad, M8 and M9
       straps are 1.6 um wide over the column, and the drop is estimated at the floorplan.
     - The top's sign-off ``ir`` check, and the floorplan estimate in ``runs/``.
   * - R7 Lane M5 strap drop
     - A bank's 4.3 mA along an M5 strap between M8 crossings 20 um apart drops about 2.9%, and
       neither level's run sees it.
     - Medium
     - The floorplan fixes the M8 pitch over the lanes, and the lane's own run is fed at the
       landing points of the top's via stacks.
     - The lane's sign-off ``ir`` check with those sources.
   * - R8 Cells ceiling read as target
     - The lane's ``cells`` figure of 42,000 lets a lane of 63,000 cells pass the size check.
     - Medium
     - No change to the figure, which is a ceiling against runaway synthesis. The estimates
       (21,000 a lane, 13,000 at the top, 97,000 placed) are the targets.
     - The cell count report at every synthesis, and the README table.
   * - R9 Lane orientation
     - Mirroring lanes 1 and 3 puts the bank rows of lanes 1 and 2 side by side, eight banks
       (24 mW) in one spot.
     - Medium
     - All four lanes are placed R0, so the bank rows are spread one to a lane.
     - The CI floorplan check holds each lane's orientation.
   * - R10 Load over a waiting source
     - With ``store_ready`` low and every credit taken, thread 2 sends ``STORE r4``, which is
       accepted and waits at the pick. The core then loads r4, the queue writes it about ten
       cycles later, and when a credit returns the store reads r4 and sends the loaded value. A
       divide that waits for the divider reads a loaded source in the same way.
     - High
     - The load port has a rule for the core: no load to a register that an accepted
       ``STORE``, ``FDIV`` or ``FSQRT`` reads until that operation's tag has appeared on the
       store port or the late completion port. The unit does not check it.
     - The bench's core model keeps to the rule and asserts it at every load.
       ``test=review_hazard`` sends the load of a store's source and of a divide's source
       only after their tags leave, and checks that each used the old value.
       ``runs/load_rule_assertion.rst`` shows the assertion firing on a stimulus that breaks
       the rule.
   * - R11 Held heads stop every thread
     - A ``STORE``, ``FDIV`` or ``FSQRT`` held at the head stays in the work count W. With
       ``store_ready`` low, two held stores keep W at two and three keep it at three, so every
       other thread issues at half rate or not at all until a credit returns.
     - High
     - A head that waits for a credit or the divider is parked and leaves W. One parked head
       is released at a time, into an empty W, and every bit of ``issue_ready`` is low only
       while a head that is free to go waits for W to fall to zero.
     - ``test=review_throttle`` holds the stores of one, two and three threads, then a divide
       as well, and checks that the other threads issue one operation every cycle and that
       every conflict-free operation completes within 14 cycles.
   * - R12 Four store credits
     - A credit taken at the pick comes back only after the store has left and the return has
       reached the pick, six to seven cycles later. With four credits a stream of stores from
       all threads with ``store_ready`` high issues about four in seven cycles.
     - High
     - Eight credits and an eight-entry store buffer, with the credit return registered once
       in the east band. This replaces the four credits of R4.
     - ``test=store_stream`` checks 1000 stores in 1000 cycles, and the workload's measured
       window ends with 600 cycles of stores from every thread. ``test=store`` checks that
       exactly eight stores are picked while ``store_ready`` is low.
