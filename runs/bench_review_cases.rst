Testbench for the second plan review
====================================

The second review of the plan brought five cases, R10 to R12 in the design review table and
two that the plan already answered. The bench now has a test for each:

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - What it checks
   * - Load over the source of a waiting store or divide (R10)
     - ``test=review_hazard``
     - A store of r4 waits for a credit and a divide of r5 for the divider. The core model
       sends the load of each source only after the tag has left, and the store and the divide
       must use the old value. Every load is asserted against the rule
       (:doc:`load_rule_assertion`).
   * - Held heads stop every thread (R11)
     - ``test=review_throttle``
     - With every credit taken and the stores of one, two and then three threads waiting,
       threads 3 to 7 must issue one operation every cycle for 400, 400 and 1000 cycles. Then a
       divide of thread 3 waits behind one of thread 4, and every edge between them must
       accept an operation. The parked divide must go by the first divide's late completion.
   * - Four credits against a store stream (R12)
     - ``test=store_stream``, ``test=workload``, ``test=store``
     - Stores from every thread with ``store_ready`` high must issue 1000 in 1000 cycles. The
       workload's 2200-cycle window ends with 600 such cycles. Exactly eight stores are picked
       while ``store_ready`` is low.
   * - A control write that meets ``rst_n``, with the toggle at 0 and at 1
     - ``test=reset_toggle``
     - A ``ROUND`` write requested while ``rst_n`` is low answers SLVERR and has no effect,
       whether ``rst_n`` rises after the answer or one cycle after the request. The next write
       answers OKAY in the usual six cycles. After ``axi_rst_n`` alone, with the answer toggle
       at 0 and at 1, a write is accepted in the first ``aclk`` cycle, answered in six cycles,
       and already rounds an ``FADD`` picked two edges after its request.
   * - A returned credit opening ``issue_ready`` behind a store that stays held
     - ``test=review_hazard``
     - With no credit free and a store at the head of threads 1 and 2, credits come back one
       at a time until one store is picked. The other thread must refuse the ``FADD`` behind
       its store, and the same with two divides waiting for the divider.

Two checks now run in every test. The bound exempts a store only when eight stores are in
flight, and ``issue_ready`` of a thread must stay low from a store's acceptance to its pick,
which is seen 11 edges before its completion.

The sign-off bench takes at most twelve runs, so the new tests share runs through a list in
``+test``: ``store,store_stream``, ``reset_clk,reset_axi,reset_toggle``, and the two ``mix``
runs became one that plays ``random_mix`` twice. ``review_hazard`` and ``review_throttle``
have runs of their own. The twelve runs take about 3 s one after another, and 10 s as
sign-off runs them side by side.

Results
-------

``signoff run signoff/fgu.toml --only design,bench`` was run on a copy of 87eebb3 with the new
bench, and on the tree after 87eebb3, whose RTL was being changed for parked heads, eight
credits and the clk side's answer to control writes. On 87eebb3 every run fails, because the
bench holds every store to eight credits and the sweeps that end each test stream stores::

    fail run/test=store,store_stream: BENCH FAIL: cycle 509: 4 stores completed while store_ready was low, expected the 8 that have credits
    fail run/test=review_throttle: BENCH FAIL: cycle 852: 200 operations accepted in 400 cycles from threads with no store waiting, with 1 stores waiting
    fail run/test=queue: BENCH FAIL: cycle 1425: conflict-free operation took 15 cycles: thread 1 tag 1f op 02 dst r18 src r0 r16 r11 issued at edge 1411
    [3319] progress: 571 stores accepted in 1000 cycles, 571 held to the bound, longest 16 cycles
    [3214] progress: 359 operations accepted in the 600 cycles of the store stream

A copy of the bench set to four credits, not kept, separated the cases on 87eebb3. It passed
``review_hazard`` and failed these lines in ``reset_toggle``::

    BENCH FAIL: cycle 9938: ROUND write with rst_n low and the toggle at 0: response 0, expected SLVERR
    BENCH FAIL: cycle 11160: ROUND write with rst_n low and the toggle at 1: response 0, expected SLVERR
    BENCH FAIL: cycle 11766: an FADD picked at edge 11741 rounded in the old mode, so the ROUND write requested at edge 11739 was not applied at edge 11740

In 87eebb3 the clk side compares its two copies of the request toggle, so a write lands two
edges after its request, not one. A ``rst_n`` that rises one cycle after the request has ended
by then, and the write is applied and answered OKAY. That happens at either parity of the
toggle, and no write hung. In the tree the toggle is compared with its first copy and the clk
side returns the refusal with its answer, and every run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 87eebb3
     - Tree after 87eebb3
   * - ``test=store_stream``, stores accepted in 1000 cycles
     - 571
     - 1000
   * - ``test=workload``, issue rate (permille) and longest bounded latency
     - 890, 16
     - 1000, 13
   * - ``test=workload``, operations in the 600 cycles of the store stream
     - 359
     - 600
   * - ``test=store``, stores picked with ``store_ready`` low
     - 4
     - 8
   * - ``test=review_throttle``, operations accepted with one, two and three stores waiting
     - 200 of 400, 0 of 400, 0 of 1000
     - 400 of 400, 400 of 400, 1000 of 1000
   * - ``test=review_throttle``, operations accepted while the divide is parked
     - not reached
     - 74 in 74 edges, then 18 in the 20 edges of its release
   * - ``test=reset_toggle``, write with ``rst_n`` rising one cycle after the request
     - OKAY and applied
     - SLVERR, not applied
   * - ``test=reset_toggle``, first edge at which a write is in force
     - request + 2
     - request + 1

On 87eebb3 the run with one store waiting also had a filler store held, because only four of
the eight that ``take_credits`` sends were picked, so two heads were waiting.

Not checked
-----------

Coverage and mutants were not run with the new bench. The tree's RTL was still being edited, so
its runs stand for the files as they were at the time. In the workload's store stream 560 of the
600 stores were exempt from the bound, because with W at two a store is accepted while eight
others are in flight and the bench cannot see the credits. ``test=store_stream`` runs with W at
one and holds all 1000 stores to the bound. The release of a parked head is reported but not
held to the plan's two slots, because a fill lands in the same edges.

Coverage and mutants were run afterwards with this bench on the RTL of ec5f8b1 (run mutants-2,
:doc:`mutants`).

Parked divide over seeds
------------------------

``test=review_throttle`` judges the edges in which the divide of thread 3 is parked behind the
one of thread 4. The window starts three edges after the second divide is accepted and ends 14
edges before the first divide's late completion, because the divider is free once the first
result has entered the staging queue, at most 12 edges before that completion. The test used to
require more than 20 edges in this window, a fixed figure for a divide whose duration depends on
its operands. It now takes the first divide's duration as the bench sees it, from acceptance to
late completion, and fails only when the second divide was accepted too late for any parked
edge to be judged.

The test also finds the release, the first edge after the window that accepts nothing. Threads
5 to 7 offer an operation at every edge and W must fall to zero before the parked head goes, so
in this traffic the release always costs an edge. The release must come by the first divide's
late completion. The check that every edge of the window accepts an operation is unchanged.

An earlier version of this record said that seeds 2 to 7 fail with "the divide was parked for
only 7 edges". That does not hold. The bench of ec5f8b1, which had not changed until this fix,
passes seeds 1 to 8 both on the RTL of ec5f8b1 and on that of 0723c36, with windows of 69 to 74
edges, so the fixed limit was never reached.

You can repeat the runs from the project's root with the bench that run bench-tb builds::

    signoff run signoff/fgu.toml --only lock,design,bench --out build/signoff/bench-tb
    build/signoff/bench-tb/bench/obj/bench +verilator+seed+1 +test=review_throttle +seed=N +period_ns=1.1764

Every seed ends with ``BENCH PASS``. In each, threads 3 to 7 accepted 400 of 400, 400 of 400
and 1000 of 1000 operations with one, two and three stores waiting. Seed 8 prints::

    [2533] progress: divides accepted at edges 2359 and 2367, done at 2452 and 2533; 69 operations accepted in edges 2370 to 2438
    [2533] progress: first divide took 93 edges, second parked for 69 edges judged, first edge with nothing accepted 2441; 19 operations accepted in the 20 edges after

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - First divide, edges
     - Window, operations in edges
     - Release edge, first divide done
     - Accepted in the 20 edges after
   * - 1
     - pass
     - 93
     - 74 in 74 (2367 to 2440)
     - 2443, 2454
     - 18
   * - 2
     - pass
     - 92
     - 72 in 72 (2367 to 2438)
     - 2441, 2452
     - 18
   * - 3
     - pass
     - 93
     - 74 in 74 (2367 to 2440)
     - 2443, 2454
     - 19
   * - 4
     - pass
     - 92
     - 72 in 72 (2368 to 2439)
     - 2442, 2453
     - 18
   * - 5
     - pass
     - 93
     - 73 in 73 (2368 to 2440)
     - 2443, 2454
     - 19
   * - 6
     - pass
     - 93
     - 73 in 73 (2368 to 2440)
     - 2443, 2454
     - 18
   * - 7
     - pass
     - 92
     - 72 in 72 (2368 to 2439)
     - 2442, 2453
     - 19
   * - 8
     - pass
     - 93
     - 69 in 69 (2370 to 2438)
     - 2441, 2452
     - 19

The release check makes the test stronger than before. A scratch copy of the RTL, outside the
repository, in which a parked divide goes only after the divider has been idle for 16 edges,
passes the old test and fails the new one:

.. list-table::
   :header-rows: 1

   * - Bench
     - Correct RTL, seed 1
     - Divide released 16 edges late, seed 1
   * - Before (0723c36)
     - pass, 74 in 74 edges
     - pass, 74 in 74 edges
   * - After
     - pass, release at 2443
     - ``BENCH FAIL: cycle 2552: the parked divide was not released by the first divide's late completion at edge 2454``

Release assertions
------------------

``rtl/fgu_issue_ready.sv`` again carries its four immediate assertions on what the release of
a parked head relies on. They had been taken out after they fired at the first edge of the
lane's gate-level runs, before any reset, on the random start state (:doc:`lane_route`). As in
the lane (:doc:`lane_guard`), they now wait for ``checks_on``, a register inside ``ifndef
SYNTHESIS`` that is set once ``reset`` has been seen. ``reset`` is the top's registered copy of
``rst_n`` and is active high.

Each assertion was shown to fire on a scratch copy of the RTL with one fault, chosen by a
plusarg, over the twelve sign-off runs. The scratch copy's line numbers are four higher than the
repository's, so line 236 below is the first assertion:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Fault
     - Runs failed on the assertion
   * - ``(pop & released) == released``
     - a released head stays marked after its pop
     - 7 of 12, earliest in ``test=mix`` at 356 ns
   * - ``park_slots <= work``
     - a parked head counts one slot too many
     - 6 of 12, earliest in ``test=mix`` at 283 ns
   * - ``credits <= CREDITS``
     - a returned credit counts twice
     - 12 of 12, earliest in ``test=mix`` at 122 ns
   * - ``!take || credits != 4'd0``
     - a store may be picked with no credit
     - 5 of 12, earliest in the ``store,store_stream`` run at 436 ns

``test=review_throttle`` with the first fault prints::

    [2876000] %Error: fgu_issue_ready.sv:236: Assertion failed in fgu_tb.dut.u_issue_ready: 'assert' failed.

With the registers started at random (``+verilator+rand+reset+2``) the workload run passes
at simulator seeds 1 to 4. With the hold taken out in the scratch copy, seeds 2 and 3 fail at
the first edge (1 ns) on ``(pop & released) == released``, which is how the gate-level runs
failed. The lane's ``gatesim`` (run gatesim-tb-lane), which simulates the top's RTL around the
lane netlists then in ``build/flow`` (the synthesized one and ``6_final``), passes all 24 items
with the assertions held.

These runs, on the tree with both changes, pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bench-tb
     - lock, design, bench (16 items) pass
   * - bench-tb-lane
     - lock, design, bench (15 items) pass
   * - mutants-tb
     - bench (16 items); coverage 100% of 1089 lines and 488 branches; mutants 30 of 30 and
       17 of 20 in control logic, with the three known survivors 93, 104 and 106
   * - gatesim-tb-lane
     - lock, design, gatesim (24 items) pass

Neither level's whole sign-off was run with these files, and neither level was synthesized
again. Yosys defines ``SYNTHESIS`` and so reads neither change. ``gatesim`` was not run at the
top, whose netlist holds ``fgu_issue_ready`` as gates and so has no assertions.
``test=review_throttle`` was run at seeds 1 to 8 on the RTL only.
