Testbench for revisions A1 and B0
=================================

The bench changes for the two ECOs stand as patches beside the RTL changes, and ``make
eco-one-src``, ``make eco-two-src`` and ``make eco-b0-src`` apply them to copies in
``build/eco/``. ``eco/one/bench.patch`` adds the staging-queue tests of A1 to the run that
already holds ``test=queue``, and ``eco/two/bench.patch`` adds the flush tests of B0 to the
``fp`` and ``axi`` runs, so the bench keeps its twelve runs. ECO two's patch also adds one case to
``test=ecc`` for a lane survivor (below). Each copy also gets the base's
``design.json`` and ``designs/``, with every path rewritten to the copy, so that a revision's
configuration reads the patched RTL, bench, model and vectors. The B0 ``fp`` run replays the
four ``fp_flush_*`` files from the copy through ``+cases``.

.. list-table::
   :header-rows: 1

   * - Test
     - Run it shares
     - What it checks
   * - ``queue_give_way``
     - ``test=queue,...``
     - A fill gives way only to the operation that the pick takes, claims in the first edge
       whose pick writes another bank or has an extra read, and drains at once beside a stream
       to another bank. Operations are picked in their order of acceptance.
   * - ``queue_starve``
     - ``test=queue,...``
     - One load under a contending stream from seven threads is claimed 35 edges after its
       acceptance, with ``issue_ready`` low after edges A + 33 to A + 35. Over 1000 cycles of
       fills no more than four cycles are lost for each hold. Also after ``rst_n`` with a head
       that has given way 32 times.
   * - ``queue_threshold``
     - ``test=queue,...``
     - The contests at 47, 48 and 49 entries, each with its winner and the run of claims that
       follows, STATUS against the count at the ports, ``rst_n`` with 49 entries, the contest at
       47 from the first cycle after ``rst_n``, and back-to-back issue to bank 0 while the
       queue climbs through 48 with ``axi_rst_n`` on the way.
   * - ``queue_full``
     - ``test=queue,...``
     - A load waiting at 64 entries is accepted seven edges after the oldest claim whose macro
       read is still to come, also with a divide result waiting to enter.
   * - ``flush_results``
     - ``test=fp,...``
     - The 31 cases of the revision's table with the bit set and clear, in every rounding mode
       and lane, and vectors that hold a different case in each lane.
   * - ``flush_operands``
     - ``test=fp,...``
     - A denormal of either sign as each operand that ``FADD`` to ``FNMADD`` read.
   * - ``fp_flush_rne`` to ``fp_flush_rup``
     - ``test=fp,...``
     - The generated vectors, one rounding mode a file, the bit set on a random half.
   * - ``flush_order``
     - ``test=axi,...``
     - Threads 0 to 7 in consecutive cycles with the bit set for even threads, each result and
       ``FLAGS[t]`` checked; one thread alternating the bit; held picks followed by the other
       bit; the operations that ignore the bit; ``rst_n`` with flushing operations in flight.
   * - ``flush_mix``
     - ``test=axi,...``
     - Random traffic from eight threads on denormals and values near 2^-126, the bit set on a
       random half.

Every check of a result or flag is made against the bench's own model. ``flush_results``
first holds that model to every entry of the revision's table.

Configurations
--------------

``signoff/fgu_a1.toml`` and ``signoff/fgu_b0.toml`` mirror ``signoff/fgu.toml``, and
``signoff/fgu_lane_b0.toml`` mirrors ``signoff/fgu_lane.toml``. Each includes its level's
locked limits unchanged. The B0 lane reads ``build/eco/two/src``, which holds the lane after
ECO two inside the A0 top, so the lane's sign-off does not depend on ECO one. Its
``pick_reserved`` is read in B0, so the allowance for an unread input is left out. The
``[files]`` tables name the variants ``a1`` and ``b0`` of the flow, and each ``[frozen]`` table
starts from the database that the revision changes (the A0 top of variant ``eco``, the A0 lane
of variant ``base``, and the A1 top for B0) and keeps pins, outline and clock tree.
``signoff validate`` accepts all three. None of these databases exists yet, so only the
function checks below were run.

Bench on the patched RTL
------------------------

All runs were made on 24395af with the two bench patches and ``eco/eco.mk`` of this change,
from copies made by the three make targets. b0.bench and lane_b0.bench were run again after the
``test=ecc`` case was added, and the table gives that second run::

    signoff run signoff/fgu_a1.toml --only lock,design,bench -j 3 --out build/signoff/a1.bench
    signoff run signoff/fgu_b0.toml --only lock,design,bench -j 3 --out build/signoff/b0.bench
    signoff run signoff/fgu_lane_b0.toml --only lock,design,bench -j 3 --out build/signoff/lane_b0.bench

Every run uses the bench's default seed 1, and ``mix`` its own ``+seed=1``.

.. list-table::
   :header-rows: 1

   * - Run
     - a1.bench
     - b0.bench
     - lane_b0.bench
   * - The ten base runs
     - pass
     - pass
     - pass
   * - ``test=queue,queue_give_way,queue_starve,queue_threshold,queue_full``
     - pass
     - pass
     - ``test=queue`` only, pass
   * - ``test=fp,flush_results,flush_operands`` with the eight vector files
     - ``test=fp`` with four files, pass
     - pass
     - pass
   * - ``test=axi,flush_order,flush_mix``
     - ``test=axi`` only, pass
     - pass
     - pass
   * - ``bench_issue_rate_permille``
     - 1000
     - 1000
     - 1000
   * - ``bench_latency_cycles``
     - 13
     - 13
     - 13

The queue run of a1.bench printed, among others::

    [4658] progress: 952 operations accepted in 1000 cycles, 48 cycles lost to 17 holds for a fill
    [6141] progress: contest at 48: 51 entries, 51 claims, 110 give-ways, 2 holds of issue_ready, most entries 48
    [7999] progress: 4 loads waited at 64 entries, each accepted seven edges after the oldest claim not yet read; 16 STATUS reads

and the ``axi`` run of b0.bench::

    [5536] progress: every lane: FMULs accepted at edges 5418 to 5425
    [10258] progress: 112 operations with the bit set had a result or flags that the bit changed

Each new test on the base RTL
-----------------------------

Each bench patch was applied to a copy of the base RTL without its RTL patch (ECO two's with
the model patch and the vectors), and ``signoff run ... --only design,bench`` was run on a
configuration in ``build/eco/check/`` (runs a1.base_rtl and b0.base_rtl). Each new test was
then run alone, at seed 1, on the binary that sign-off built. Bugs were also planted one at a time in copies of the patched RTL, for
``queue_full``, which cannot fail on the base RTL, and for each hazard that the revision's page
names. The A1 plants were built with Verilator's command line from the sign-off logs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Test that fails
     - First failed check
   * - A0 top
     - ``queue_give_way``
     - alternating stream: no fill met a pick of bank 0
   * - A0 top
     - ``queue_starve``
     - latency 13, expected exactly 12 (the stream waits for the fill)
   * - A0 top
     - ``queue_threshold``
     - conflict-free operation took 62 cycles
   * - A0 top
     - ``queue_full``
     - none. A1 leaves the full queue as in A0, so the test passes there.
   * - A1, ``urgent`` loaded from ``occupancy`` instead of ``occupancy_next``
     - ``queue_threshold``
     - contest at 48: an operation picked at edge 642 took bank 0's slot from the queue head
       with 48 entries
   * - A1, the queue gives way to any eligible contending head (R13)
     - ``queue_give_way``
     - alternating stream: the queue head for bank 0 did not claim at edge 393
   * - A1, ``give_way_limit`` held at 0 (R14)
     - ``queue_starve``, ``queue_threshold``
     - load accepted at edge 391 completed at edge 650, after its bound 438
   * - A1, an entry leaves the count at its claim, not at its macro read (R15)
     - ``queue_full``, ``queue_threshold``
     - full queue: load_ready 1 after edge 484 with 64 entries
   * - A0 lane
     - ``flush_results``, ``flush_operands``, ``flush_order``, ``flush_mix``, each
       ``fp_flush`` file
     - 580, 440, 59 and 173 failed checks, and 162 to 232 in the vector files
   * - B0, ``fma_flush`` loaded from the pick stage, so an operation takes the next one's bit
     - all four flush tests and every ``fp_flush`` file
     - flush_order: completion flags 00, expected 03, for thread 0's ``FMUL`` with the bit set
   * - B0, no operand substitution, with the result flush kept
     - all four flush tests and every ``fp_flush`` file
     - flush_operands: completion flags 00, expected 10, for ``FMUL`` of a denormal by infinity
   * - B0, the result flush ahead of the NaN, infinity and zero branches
     - all four flush tests and every ``fp_flush`` file
     - flush_results: completion flags 03, expected 00, for an exact zero sum
   * - B0, a flushed result always +0
     - ``flush_results``, ``flush_mix``, every ``fp_flush`` file
     - flush_results: a store of 0x00000000 where 0x80000000 is expected

``flush_operands`` and ``flush_order`` pass on the last plant, because every flushed result in
them is positive. The B0 plants were built by sign-off itself (runs b0.plant_flush_early,
b0.plant_no_operand_flush, b0.plant_flush_first and b0.plant_flush_plus_zero, on configurations
in ``build/eco/check/``), since a plain Verilator build of the B0 bench had not finished
compiling after 11 minutes.

On the base RTL, the A1 bench also fails ``conflicts``, ``reset_clk,...`` and ``fp``, because
it excuses an operation from the 14-cycle bound for a fill only from 48 entries on. The B0 bench
also fails ``workload``, ``conflicts`` and ``review_throttle``, whose random operations set the
bit.

Coverage and mutants
--------------------

One level at a time::

    signoff run signoff/fgu_a1.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/a1.mutants
    signoff run signoff/fgu_b0.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/b0.mutants
    signoff run signoff/fgu_lane_b0.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/lane_b0.mutants

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control
   * - a1.mutants
     - 100% of 1,101
     - 100% of 500
     - 30 of 30
     - 17 of 20, survivors 93, 104, 106
   * - b0.mutants
     - 100% of 1,114
     - 100% of 505
     - 30 of 30
     - 17 of 20, survivors 93, 104, 106
   * - lane_b0.mutants
     - 100% of 450
     - 100% of 183
     - 28 of 30, survivors 1 and 10
     - 17 of 20, survivors 95, 102, 107

All three runs pass their bars. The top's survivors 93, 104 and 106 are those of A0, in code
that neither ECO changes, and :doc:`mutants` explains why no port shows them. The lane's
survivors are all in A0 code that ECO two leaves alone.

Survivor 1 holds the slot of every marked operation write at 0, so the second operation marked
in a lane takes the first one's mask. ``test=ecc`` marked only one operation in each lane. It
now marks a second one in lane 2 with a single data bit, after the first with a data and a
check bit. With the mutant planted in a copy of the B0 lane (run lane_b0.plant_slot_stuck),
``test=ecc`` fails::

    fail run/test=ecc: BENCH FAIL: cycle 4628: store tag 28 data 485609f5bf507b0f40a18201bcac54fa,
    expected tag 28 data 485609f5bf507f0f40a18201bcac54fa

The mutants were not drawn again with the new case. The other four lane survivors are kept as
listed misses. Their reasons are read from the RTL, and no port trace was compared:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test reaches it
   * - 10, 95
     - ``fgu_lane_write_port.sv``: ``inject_slot`` inverted in its toggle, or stuck at 0
     - Every mask is then stored in slot 0 and read from slot 0. The top marks a new write at
       least 13 edges after the last mark (``MASK_HOLD``), and a marked write reaches its bank
       at most 12 edges after its mark, so slot 0 is free again before the next mask arrives.
   * - 102
     - ``fgu_lane_pipeline.sv``: ``held_thread`` loaded at every edge, not only with
       ``pick_valid``
     - The top's pick register is clock-gated and keeps the last pick's fields, so the lane's
       pick inputs hold the same thread until the next pick.
   * - 107
     - ``fgu_lane_pipeline.sv``: ``stage_fp`` not reset
     - ``fma_valid`` is reset, so ``stage_fp`` is empty five edges after ``rst_n`` falls, and
       after ``rst_n`` rises nothing is picked for the 64 cycles of the register
       initialisation. ``stage_write`` is reset, so a stale ``stage_fp`` bit writes nothing.

What was not run
----------------

Gate-level simulation, and every check of the layout, timing and equivalence, were not run on
any revision, because the ECO databases and netlists do not exist yet. lane_b0.mutants and
b0.mutants ran before the new ``test=ecc`` case, and were not run again. The A0 lane's mutants
were not drawn again for comparison, so whether A0 shows the lane survivors under the same
numbers is not known. ``make eco-two-vectors`` gave the four committed files unchanged, and
``make eco-two-model-check`` passed (335,695 checks, 0 mismatches).
