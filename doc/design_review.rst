Design review
=============

The plan was checked against the requirements alone before any design work began. Each finding
below was shown with a concrete failing case, the plan was fixed as the table says, and every
finding has a test or a run that covers it. Findings R10 to R12 come from a second check of the
plan, made the same way after the RTL was written.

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
       every conflict-free operation completes within 14 cycles. The parked divide must go by
       the late completion of the divide that holds the divider.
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

Revisions A1 and B0
-------------------

The specification of revisions A1 and B0 (:doc:`revisions`) was checked in the same way, against
the requirements, the plan and the A0 RTL, before any ECO work. Findings R13 to R16 concern ECO
one, R17 to R19 ECO two, and R20 the page's citations. Edges are counted as in
:doc:`revisions`. The contest at 47, the 14-cycle bound for operations without a bank conflict,
the conflict-free rate of 1000 operations in 1000 cycles, the path of the mode bit through
consecutive and held picks, and the choice of operations that the bit applies to were found as
the page states them. Every vector of the B0 table agrees with the page's rules worked in exact
arithmetic, and its bit-clear results agree with the reference model. Each covering test below
is added to the testbench by the revision's patch.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13 Queue gives way to heads that are not picked
     - Below 48 entries the claim gives way whenever any head that could be picked writes the
       queue head's bank, not only when the picked operation takes that bank's slot. Threads 0
       to 6 issue one operation a cycle in turn, alternately ``FADD`` to r4 (bank 0) and to r5
       (bank 1) with sources r1 and r2, and two heads wait in every cycle, as they do after any
       operation with an extra read cycle. The only queue entry is thread 7's load to r12. Every
       cycle has a bank 0 head, so the queue never claims, although every other pick writes
       bank 1 and leaves that cycle's bank 0 slot unwritten. The load waits for as long as the
       stream lasts instead of about two cycles. The requirement gives issue the contested port
       only, so the page as written does not meet it.
     - High
     - The queue gives way only to the operation that the pick takes, when it writes the queue
       head's bank with no extra read cycle (``picked_contends``, the OR over the heads of
       ``win`` and ``claim_hit``). The claim is ``queue_open`` and (``urgent`` or not
       ``picked_contends``), and a head is kept from the pick only when ``urgent``,
       ``queue_open`` and its ``claim_hit`` are high, so the choice never waits for the claim.
       The 48 comparison stays in the ``urgent`` register. The page says where the claim now
       sits behind the choice (the queue's claim registers and ``give_ways``, each through a
       last select, and the lane select of the injection marks, while the arming registers keep
       their A0 condition), and that these paths must be timed on the routed A1 top and have
       not been timed. The test of a contending head that loses the pick now expects a claim.
     - ``test=queue_give_way`` runs the alternating stream with one bank 0 load below 48 and
       checks that the fill claims in the first cycle whose picked operation writes another
       bank, and that no operation waits for a fill below 48.
   * - R14 Fill wait without bound below 48
     - Thread 7 loads r12 (bank 0) and its next operation reads r12, so it waits for the late
       completion. Threads 0 to 6 issue ``FADD`` to r0, r4, r8 and so on, with sources r1 and
       r2, one a cycle. The count stays at 1 and every cycle has a contending head, so the fill
       never claims and thread 7 is stopped for as long as the others run at the full rate. The
       requirement's rule allows this even when the queue yields to the picked operation only.
       The page says that the wait has no limit, but the load port in :doc:`interface` gives the
       core neither a bound nor a rule, and the core's scoreboard waits for the completion.
     - High
     - A register ``give_ways`` counts the queue's give-ways since its last claim. While it
       holds 32, every ``issue_ready`` bit is low, the operations already accepted still win
       their contests (at most three more), and the fill claims by the fourth edge after the
       32nd give-way, so no operation loses its slot. An entry is claimed within 37 edges of
       reaching the head. A load accepted at edge A, with k earlier loads, divides and square
       roots whose late completion is outstanding, completes by edge A + 37(k + 1) + 10, which
       is A + 47 into an empty queue. The cost is at most four cycles without a transfer for
       every 32 give-ways, against one pick slot for each contested fill in A0, and the page no
       longer says that the rate can only rise.
     - ``test=queue_starve`` sends the load under the seven-thread stream for 1000 cycles and
       checks that it completes within the stated bound, that every other operation keeps the
       14-cycle bound, and that the issue rate loses no more than the stated cost.
   * - R15 Queue count lags the claims by six edges
     - An entry leaves the count at its macro read, six edges after its claim, so one crossing
       of 48 gives the queue a run of claims. Under the contending stream, with the count 47
       after edge n and one more load at n + 1, the queue claims at edges n + 2 to n + 8, the
       operation wins again at n + 9, and the count falls to 41 by n + 14. With a further load
       at n + 2 the claims run from n + 2 to n + 9. The directed tests expect one claim at 48
       and two at 49. In the full-queue test the count reaches 64 while claims made one, three
       and five edges earlier are still in flight, so the waiting load is accepted seven edges
       after the oldest of them, up to six edges before the page expects it.
     - Medium
     - ``occupancy`` stays the compared count, since it also drives ``load_ready`` and
       ``STATUS``. The page states that one crossing of 48 gives a run of claims, with one claim
       for each entry above 41 at the count's highest point when the run's edges are open, and
       41 entries left once the loads stop. The tests now expect claims at edges n + 2 to n + 8
       for the contest at 48 and to n + 9 for 49, and m = n + 9. A load waiting at a full queue
       is accepted seven edges after the earliest claim whose macro read has not been made.
     - ``test=queue_threshold`` runs the contests at 47, 48 and 49 and the return below 48,
       and checks every claim edge, every late completion edge and ``STATUS``.
       ``test=queue_full`` checks the acceptance edge of the waiting load, with and without a
       divide result waiting.
   * - R16 Write after a load
     - The page gives the core's rule for a later write of a loaded register as new in A1, but
       A0 needs it as well. With 40 entries queued, thread 2's load to r5 is accepted at edge L
       and its ``FADD`` to r5 at L + 1. The ``FADD`` writes at L + 12 and the fill about 40
       cycles later, so r5 keeps the load's data against issue order. :doc:`interface` has no
       such rule.
     - Low
     - The rule is stated once, for A0, A1 and B0, in the section Two writes of one register of
       :doc:`revisions`, together with the other order (a load to a register that an earlier
       operation writes). The A1 table refers to it and says only that the fill's wait can be
       longer. The load port of :doc:`interface` does not repeat it.
     - The bench's core model holds an operation whose destination has a load outstanding, and
       an assertion ``write_after_load`` checks it at every issue in every test.
   * - R17 Result flush overrides zero and NaN results
     - The page puts the result flush as a last select in ``fgu_fma_round`` on ``x4_flush``
       and the stage's ``tiny`` term. ``tiny`` is high for every exact zero, which has no
       hidden bit, and for a NaN whose product was cleared. With the bit set, ``FSUB``
       0x3F800000 - 0x3F800000 would then report flags 0x03 instead of 0, and ``FMUL``
       0x00000001 by 0x7F800000 would give 0x00000000 with 0x03 instead of 0x7FC00000 with
       0x10. The equivalence proof compares the ECO only with the changed RTL, so it cannot
       catch this.
     - Medium
     - The page puts the flush inside the last branch of the result select, for a finite,
       nonzero result that has not overflowed, after the unchanged NaN, infinity, zero and
       overflow branches, so that ``x4_flush`` and ``tiny`` replace only the rounded result and
       its flags. It says why ``tiny`` must not select the flush elsewhere. ``FADD``
       0x7F800000, 0x00000001 is added to the directed table.
     - ``test=flush_results`` runs the page's table with the bit set and clear in all four
       modes and every lane, with the exact zero sums, a flushed factor times an infinity, and
       ``FADD`` 0x7F800000 + 0x00000001 (0x7F800000, flags 0).
   * - R18 No model or vector field for the bit
     - The reference model has no flush mode, and the vector files' nine fields have no place
       for ``issue_reserved``. The page mentions neither, so a B0 bench checks flushing only
       in the directed table, the random and FP vectors run with the bit clear, and the model no
       longer comes before the RTL for the lanes' change.
     - Medium
     - The page's section on the reference model and vectors names the change: a ``flush``
       argument on ``add``, ``subtract``, ``multiply`` and the fused operations of ``fp32``, a
       ``reserved`` field of ``Operation`` that ``Unit.execute`` passes to ``FADD`` to
       ``FNMADD`` only, a tenth vector field ``RSV`` (a nine-field line has the bit clear), the
       files ``fp_flush_rne.vec``, ``fp_flush_rtz.vec``, ``fp_flush_rdn.vec`` and
       ``fp_flush_rup.vec``, and a self-check of the model against the directed table.
     - ``test=fp`` of the B0 bench replays ``fp_flush_rne.vec``, ``fp_flush_rtz.vec``,
       ``fp_flush_rdn.vec`` and ``fp_flush_rup.vec``, with the bit set on a random half of the
       operations, and ``make model-check`` checks the table.
   * - R19 Operand positions missing from the B0 tests
     - No listed case flushes b of ``FMUL`` or of a fused operation, or a alone in an add, and
       none shows a flushed operand keeping its own sign. The product is cleared when either
       factor is flushed, so a fault on the multiplicand's side, or a substitution that drops
       the sign, passes every listed vector.
     - Low
     - The directed table now holds these cases, each given with the bit set and then clear.
       ``FMUL`` 0x4B000000, 0x00400000 gives 0x00000000 and 0x0B800000, flags 0. ``FMUL``
       0x7F800000, 0x00000001 gives 0x7FC00000 with 0x10, and 0x7F800000 with flags 0. ``FMADD``
       0x7F000000, 0x00400000, 0x00000000 gives 0x00000000 and 0x3F800000, flags 0. ``FADD``
       0x00000001, 0x3F800000 gives 0x3F800000 with flags 0, and 0x3F800000 (mode 3 0x3F800001) with
       0x01. ``FADD`` 0x80000003, 0x80000001 gives 0x80000000 and 0x80000004, flags 0. ``FMUL``
       0x80000001, 0x3F800000 gives 0x80000000 and 0x80000001, flags 0. ``FADD`` 0x7F800001,
       0x00000001 gives 0x7FC00000 with 0x10 both ways.
     - ``test=flush_operands`` runs these cases in all four modes and every lane.
   * - R20 Citations outside the reference documents
     - The B0 section cites the Intel 64 and IA-32 Architectures Software Developer's Manual,
       Volume 1 (sections 4.9.1.5, 10.2.3.3 and 10.2.3.4) and IEEE Std 754-2019, section 7.5.
       Neither is one of the project's reference documents, which are the SPARC64 VIIIfx, X
       and XII papers, so neither may be cited, and B0's flag rules rest on documents that the
       project does not hold.
     - Medium
     - The four citations and the comparison with x86 are removed. The page states its own
       rules directly (a flushed operand raises no flag, a flushed result raises underflow and
       inexact, and tininess is judged after rounding as in A0), which need no source.
     - No test for the text. ``test=flush_results`` and ``test=flush_operands`` check the rules
       that the citations supported.
