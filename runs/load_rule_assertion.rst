Load rule assertion
===================

The load port's rule keeps the core from loading a register that an accepted ``STORE``,
``FDIV`` or ``FSQRT`` has still to read. The unit does not check it, so the bench's core model
keeps to it in its scoreboard and asserts it at every load transfer (``load_rule`` in
``tb/fgu_tb.sv``). The assertion looks at the bench's own lists of stores that have not left on
the store port and divides that have not completed, not at the scoreboard counts that hold
loads back, so it fails whenever the scoreboard lets such a load through.

The plusarg ``+ignore_load_rule`` drops the wait from the scoreboard, so that the assertion can
be seen to fire. It is not in the bench's list of runs. The run below used the bench that
``signoff run signoff/fgu.toml --only design,bench --out OUT`` built on the tree after 87eebb3,
started from the project's root as the bench runs are::

    OUT/bench/obj/bench +test=review_hazard +ignore_load_rule +period_ns=1.1764

It fails, as it must. The assertion fired once in each copy loop, at the load that broke the
rule, and the design then did what the interface says it does with such a load: the waiting
store sent the loaded value, and the waiting divide read the loaded r5.

::

    [0] progress: loads are sent without waiting for older stores and divides
    [467] progress: 8 store credits taken with store_ready low
    BENCH FAIL: cycle 468: load rule broken by the bench: load of thread 2 r4 sent while tag 20, which reads it, has not left
    BENCH FAIL: cycle 515: store tag 20 data 3b972df33ba444794268b2453c17fdb7, expected tag 20 data baee0a503e6dc991bcdb799e3f800000: thread 2 tag 20 op 02 dst r13 src r4 r28 r9 issued at edge 468
    [525] progress: store accepted at edge 468, picked at 510, left at 516; load accepted at 469
    BENCH FAIL: cycle 525: copy loop: the held store sent 3b972df33ba444794268b2453c17fdb7, not the old r4 baee0a503e6dc991bcdb799e3f800000
    BENCH FAIL: cycle 534: load rule broken by the bench: load of thread 2 r5 sent while tag 23, which reads it, has not left
    BENCH FAIL: cycle 709: store tag 26 data 3f5a7269b54012cdbb52525745149d0a, expected tag 26 data c00b152cb9b5ac03403a53fbbff90527: thread 2 tag 26 op 02 dst r2 src r7 r11 r19 issued at edge 703
    [797] progress: divide accepted at edge 534, done at 703 after the first divide at 623; load accepted at 535
    [1983000] %Error: fgu_tb.sv:1337: Assertion failed in fgu_tb.finish_run: BENCH FAIL: 6 failed checks in test review_hazard

The same run without the plusarg is ``test=review_hazard`` in the bench's list, and passes.
There the load of r4 is accepted at edge 517, one edge after the store left at 516, and the load
of r5 at edge 721, the edge at which the divide's late completion is sampled.

.. list-table::
   :header-rows: 1

   * - Run
     - Loads sent early
     - Assertion
     - Store and divide results
   * - ``test=review_hazard``
     - 0
     - silent
     - old values, as the model expects
   * - ``test=review_hazard +ignore_load_rule``
     - 2
     - fired at cycles 468 and 534
     - loaded values, three data failures
