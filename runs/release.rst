Release bars
============

release-1: ``signoff run --release`` on every configuration
----------------------------------------------------------

At 11dc4bc, on the databases of the main build (A0's lane and top copied from clean-4, B0's
lane from b0-route-10, A1's top from a1-fix-2, B0's top from b0-top-2), each configuration
ran once with ``signoff run signoff/NAME.toml -j 6 --release --out
build/signoff/release/NAME``, one after the other, from 23:24 to 00:39 UTC, beside clean-5.
The release bars compare the recorded figures and allow nothing open.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Duration
     - Verdict
   * - ``fgu_lane`` (A0 lane)
     - 7 min 9 s
     - SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels, faults not applicable)
   * - ``fgu_lane_b0`` (B0 lane)
     - 9 min 33 s
     - SIGNOFF PASS, 30 checks passed (antenna, rebuilt, levels, faults not applicable)
   * - ``fgu`` (A0 top)
     - 19 min 15 s
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt, faults not applicable)
   * - ``fgu_a1`` (A1 top)
     - 18 min 31 s
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt, faults not applicable)
   * - ``fgu_b0`` (B0 top)
     - 20 min 22 s
     - SIGNOFF FAIL, 29 checks passed; frozen and goals failed

``fgu_b0`` failed only on the two items that ``signoff/pending`` lists with a ``tool:``
reason, which ``--release`` does not accept as open: frozen refuses a start equal to the final
layout ("frozen.start is the final layout itself"), since B0's top database is A1's byte for
byte, and the goal on moved instances has no ``cells_moved`` figure without frozen. Every
other check of ``fgu_b0`` passed, record included (19 of 19 figures within their bounds).
The project's own count, ``moved_instances.py``, read 0 of 29,514 instances moved against
A1's top. As the pending list is not empty and B0's top is not signed off, release 1.0 is
not made.

release-2: ``--release`` on the new A1 and B0 tops
--------------------------------------------------

At 1f27aa0, on a1-fix-4's A1 top and b0-top-3's B0 top in the main build, ``fgu_a1`` and
``fgu_b0`` ran side by side with ``signoff run signoff/NAME.toml -j 6 --release --out
build/signoff/release2/NAME``, from 07:37 to 07:56 UTC on 2026-12-23.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Duration
     - Verdict
   * - ``fgu_a1`` (A1 top)
     - about 18 min
     - SIGNOFF PASS, 31 checks passed, record 20 of 20 (antenna, rebuilt, faults not applicable)
   * - ``fgu_b0`` (B0 top)
     - about 19 min
     - SIGNOFF FAIL, 29 checks passed, record 19 of 19; frozen and goals failed

``fgu_b0`` failed again only on the two tool rows of ``signoff/pending``. The lanes and the
A0 top were not run again, as their databases are those of release-1. Release 1.0 is not made,
because ``make signoff`` has not yet run end to end with the revisions and B0's top is not
signed off.
