Mutants
=======

``signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants -j 4`` drew 30 mutants
over all modules and 20 in control logic. The first run caught 28 of 30 and 17 of 20, and left
five survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 0
     - ``rtl/fgu_secded_decode.sv``: syndrome bit 0 stuck at 1 in the compare with data bit 17's
       column, in lane 1's corrector of operand c
     - ``test=ecc`` now injects every data and check bit in every lane, each read as a, b and c,
       and reads the counters after each. It fails on the mutant with a wrong bit 17 in lane 1.
   * - 23
     - ``rtl/fgu_issue_ready.sv``: the work count's compare for an accepted operation without
       extra reads stuck, so ``issue_ready`` stays low longer after a lost slot
     - ``test=conflicts`` checks every cycle that all bits of ``issue_ready`` are low exactly when
       more than two pick slots are owed, and that a conflict with e extra reads costs at most e
       accepted operations. It fails on the mutant at cycle 586.
   * - 92
     - ``rtl/fgu_divide.sv``: the capture condition of lane 3's divisor inverted
     - Survives. The word loads ``divide_b`` in every cycle but the start cycle. The lanes hold
       ``divide_b`` from one edge before the start until the next divide's export, and the
       divider is busy until its result is taken, so the word is loaded with the same value one
       edge after the start and is not used before then.
   * - 103, 105
     - ``rtl/fgu_pick.sv``: the write-slot check of the heads of threads 4 and 6 reads the slot
       for the wrong number of extra reads
     - Survive. Outside held cycles the write-slot table is always free, because a pick with
       extra reads holds every later pick past its own slots. The check therefore differs only
       in held cycles, where nothing is picked, and reaches the ports only through the held-slot
       term of ``issue_ready``, which with ``ISSUE_DEPTH`` at 1 is already low while the head is
       waiting.

The rerun on the new bench caught all 30 of the first draw and 17 of 20 in control logic, with
100% of lines (1,044) and branches (463) covered. Port traces of the original and of mutants
92, 103 and 105 were identical over the conflicts, queue, divide and ecc runs. The three
survivors are a weakness of the design's observability, not of the bench: at ``ISSUE_DEPTH`` 1
the pick's write-slot check and the held-slot term of ``issue_ready`` cannot change any output.

After the parked heads, the eight store credits and the bridge's one-edge control writes
(run mutants-2, on the tree after 87eebb3), the same three mutants survive under the numbers
93, 104 and 106, because the new RTL shifted the draw by one. Every other mutant was caught,
and coverage stayed at 100% of lines and branches.
