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
       accept an operation.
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
:doc:`mutants`). ``test=review_throttle`` passes with its default seed only. With seeds 2 to 7
its own check fails with "the divide was parked for only 7 edges": the test expects the second
divide to stay parked for at least eight edges, and with other operands the first divide ends
sooner. The RTL accepted an operation at every edge of those windows, so the miss is the test's
assumption, and it stands as a known weakness of the test.
