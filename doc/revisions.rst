Revisions
=========

The FGU exists in three revisions. A0 is the base design, frozen with its netlist. Revision A1
keeps the A0 lanes and changes the top, so that an issued operation wins a bank's write slot
from a staging-queue fill while the queue holds fewer than 48 entries. Revision B0 keeps the A1
top and changes the lanes, so that the reserved bit of the operation word turns on
flush-to-zero and denormals-as-zero in the multiply-add. Each change is an ECO on the routed
database of its level. It adds cells and registers, and keeps every port, lane pin, SRAM macro
and AXI4-Lite register of A0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Revision
     - Lane
     - Top
     - Change seen at the ports
   * - A0
     - base
     - base
     - None. The ports and registers are as :doc:`interface` gives them.
   * - A1
     - A0
     - ECO one
     - Below 48 queued entries an operation always wins a contested write slot. Loads, divides
       and square roots can complete later, within a stated bound, and every ``issue_ready`` bit
       can be low for up to four cycles after a fill has given way 32 times.
   * - B0
     - ECO two
     - A1
     - ``issue_reserved`` selects flush-to-zero and denormals-as-zero for ``FADD`` to
       ``FNMADD``.

The ``ID`` register reads 0x46475531 in all three revisions. Whatever this page does not
mention is as in :doc:`interface` and :doc:`plan`. Edges are counted from the issue transfer as
in the plan's pipeline table, and e is an operation's number of extra read cycles.

Two writes of one register
--------------------------

This rule holds in A0, A1 and B0 alike. A load's data is written when its fill reaches the slot
that the staging queue claims for it, after every entry ahead of it. An operation is written in
its own slot after its pick and read cycles. A load and an operation of one thread that write
the same register can therefore be written in either order, whichever was accepted first, and
the register keeps the value written last.

The core must not send an operation that writes a register until the late completion of every
earlier load to that register has been registered. It must not send a load to a register until
every earlier operation that writes it has completed, on either completion port. The unit does
not check either rule. For example, in A0 a load to r5 of thread 2 is accepted at edge L with 40
entries ahead of it, and an ``FADD`` to r5 of the same thread at L + 1. The ``FADD`` writes at
L + 12 and the fill about 40 cycles later, so without the rule r5 would keep the load's data. In
the other order, an operation accepted at edge a and picked at edge a + 3, which its bound
allows, writes at a + 13. A load to the same register accepted at a + 1 into an empty queue is
claimed at a + 2 and written at a + 12, before it.

Revision A1
-----------

In every cycle the staging queue can claim the write slot ten cycles ahead for its head entry,
when that slot of the head's bank is free. The queue has 64 entries. In A0 the claim comes
first over every head accepted after the queue head's entry was written, and such a head waits
at the pick, while a head accepted earlier keeps its slot. In A1 the queue gives way to the
operation that the pick takes for that slot while its count is below 48, and from 48 on only to
one accepted before the queue head's entry was written, as in A0. A fill that has given way 32 times is let through by holding
the issue port, not by taking the slot from an operation. ECO one changes
``fgu_staging_queue`` (the threshold register), ``fgu_write_slots`` (the claim and the
give-way count), ``fgu_pick`` (the eligibility and the contention term), ``fgu_issue_ready``
(the hold of the issue port), ``fgu_injection`` (the choice of the marked write) and their
wiring in ``fgu``.

Queue count
^^^^^^^^^^^

The count that is compared with 48 is the queue's ``occupancy`` register, which ``STATUS`` bits
14 to 8 show and which also drives ``load_ready``. It counts every entry written into the
queue's data macros, by a load transfer or by a divide or square-root result, until the macro
read for its fill. That read is made at the sixth edge after the claim, four edges before the
bank write, so a claimed entry stays counted for six cycles. After edge n the count is the number
of entries written at edges up to n, less the number read at edges up to n.

You can follow the count from the ports while only loads enter the queue. After edge n it is
the number of loads accepted at edges up to n, less the number of late completions registered at
edges up to n + 4. A divide result enters the queue without a port transfer, so a test that
needs the exact count should leave divides out or read ``STATUS``.

The threshold is held in a new register, ``urgent``, beside ``occupancy``. At every edge it is
loaded with whether the count after that edge is 48 or more, from the same next value
(``occupancy_next``) that loads ``occupancy``, so it always equals ``occupancy`` >= 48. The
claim and the pick that are registered at edge n + 1 read the value loaded at edge n. A contest
at edge n + 1 is therefore judged on the count after edge n, before the entry written and the
entry read at edge n + 1. The comparison with 48 is never in the pick's path.

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Stage
     - Loaded
     - Reset value
   * - ``urgent``
     - ``fgu_staging_queue``, west band
     - PK, read by the claim and the pick
     - Every edge, with ``occupancy_next`` >= 48
     - 0, by ``rst_n`` like ``occupancy``
   * - ``give_ways[5:0]``
     - ``fgu_write_slots``, west band
     - PK, bit 5 read by the issue-ready logic
     - Every edge. Cleared at a claim, and raised by one at a give-way up to 32, where it
       stops
     - 0, by ``rst_n``

Claim and pick
^^^^^^^^^^^^^^

A head contends with the queue when it writes a register, it has no extra read cycle, and its
destination bank is the queue head's bank. If the pick takes it, it writes in the slot that the
queue head wants. In the terms of ``fgu_pick``, such a head has ``claim_hit`` set. The A0 claim,
which is the queue head valid and its bank's nearest slot free, is called ``queue_open`` below.
The new signal ``picked_contends`` is high when the head that the pick takes has ``claim_hit``
set.

.. list-table::
   :header-rows: 1

   * - Queue head
     - Count after the previous edge
     - Head that the pick takes
     - Queue claims
     - Contending heads kept from the pick
   * - None, or its bank's slot already reserved
     - any
     - any
     - no
     - no
   * - Valid, slot free
     - below 48
     - none, or one without ``claim_hit``
     - yes
     - no
   * - Valid, slot free
     - below 48
     - one with ``claim_hit``
     - no. The queue gives way.
     - no
   * - Valid, slot free
     - 48 or more
     - none, or one without ``claim_hit``
     - yes
     - those accepted after the queue head's entry was written. They wait, and their threads'
       ``issue_ready`` bits are low in the next cycle.
   * - Valid, slot free
     - 48 or more
     - one with ``claim_hit``, which was accepted before the queue head's entry was written
     - no. The queue gives way.
     - the same

A head is kept from the pick when ``urgent``, ``queue_open`` and its ``claim_hit`` are all high
and it was accepted after the queue head's entry was written (``head_before_queue`` low, from
the issue buffer's count of the queue entries ahead of it). ``queue_claim`` is ``queue_open``
and not ``picked_contends``. The claim therefore follows the pick's choice, and the choice never
depends on the claim. When the pick takes a head of another bank, or one with
extra read cycles, the queue claims in the same cycle, even while other contending heads wait.
As in A0, a slot can be reserved ahead of the queue only in a cycle in which a pick with extra
read cycles holds the pick, by that pick's own write.

With ``urgent`` high, A1 keeps the same heads from the pick as A0. A0's queue also gives way
while a head accepted before its entry waits unpicked, and A1's gives way only to the head that
the pick takes.

An armed injection marks the first write to its bank scheduled after the arming, as in A0. A
claim that gives way always gives way to a picked write of its own bank, which is then the write
scheduled in that cycle. Whether some write to the armed bank is scheduled is therefore
``queue_open`` with the head's bank equal to the armed bank, or the picked operation writing that
bank, as in A0 with ``queue_open`` in place of the claim. The registers ``armed``, ``hold`` and
``inject_mask`` keep that condition. Only the choice between the fill's mark and the
operation's mark waits for the claim.

Where the new logic sits
^^^^^^^^^^^^^^^^^^^^^^^^

In A0 the claim is formed from registers alone (the queue head, the write-slot table and the
heads), and the pick's eligibility reads ``queue_open`` and ``head_before_queue``, also from
registers. In A1 the claim follows the choice. The eligibility reads ``urgent``, ``queue_open``
and ``head_before_queue``, all from registers, so its queue term gains one input.
``picked_contends`` is the OR over the eight heads of ``win`` and ``claim_hit``, formed beside
the select of the winner's fields, and the claim is one gate after it. The claim then loads the
queue's claim pointer, its count of unclaimed entries, ``head_valid``, ``head_bank``, the first
stage of the claim line and ``give_ways``. Each of these takes the claim as the last select
between two values prepared from registers. The claim also selects the lanes of the two
injection marks, the fill's in the claim line and the operation's in the pick register. The rest
of the pick register and the write-slot table keep their A0 inputs.

The claim's paths therefore start where the pick's start, at the issue-buffer heads, the store
credits from the east band and the divider state, and run through the choice, where in A0 they
started at the queue head. They are part of the one-cycle pick and conflict check, which the
specification requires, and must be timed on the routed A1 top before the ECO is signed off.
They have not been timed yet.

A fill that gives way
^^^^^^^^^^^^^^^^^^^^^

A fill that gives way waits one cycle and tries again. The queue drains in order, so every entry
behind its head waits with it. ``give_ways`` counts the edges at which the queue gives way, from
0 after each claim. Once it holds 32, every bit of ``issue_ready`` is low from the cycle after
the next edge, so the core sends nothing new until the fill has claimed. The operations already
accepted are picked as usual and still win their contests. Once they have gone, the pick takes
no head that writes the fill's slot, and the fill claims. Below 48 the queue therefore never
wins a contest. It takes a slot that no operation wants.

Below 48, every edge that is not held by a pick's extra read cycles picks an operation whenever
one is owed, and at most two operations without extra read cycles are owed after any edge. After
the 32nd give-way at edge g, one more operation can be accepted at edge g + 1, so the queue
gives way at most three more times and claims by edge g + 4. One edge at the start can find the
head's slot reserved by a held pick. An entry is therefore claimed at most 37 edges after it
becomes the head, which is the edge that writes it into a queue with no unclaimed entry, or the
edge of the claim before it. From 48 on the queue gives way only to a head accepted before its
entry was written, and ``give_ways`` counts those give-ways like the others, so the bound still
holds.

At the load port this gives a bound on every load. Take a load accepted at edge A, and let k be
the number of earlier loads, divides and square roots whose late completion has not been
registered by edge A. The load's late completion is registered by edge A + 37(k + 1) + 10, which
is A + 47 for a load into an empty queue. Under a steady contending stream a single load is
claimed at edge A + 35 and completes at A + 45.

A1 adds one condition to the plan's rule for ``issue_ready[t]``. The bit is high in the cycle
after an edge only when ``give_ways`` was below 32 before that edge. Every bit is therefore low
in the cycles after edges g + 1 to the claim, at most four cycles, and three under a steady
stream of one operation a cycle. The bounds on every operation's wait are unchanged by it, since
it only stops new transfers.

Runs of claims from 48
^^^^^^^^^^^^^^^^^^^^^^

Entries leave the queue only by claims, so while the head gives way the count rises by one for
each load or divide result that enters. When the count after edge n reaches 48, the queue wins
the contest at edge n + 1 and at every open edge after it whose previous count is 48 or more,
against every head accepted after the queue head's entry was written. The contending heads below
are taken to be such heads, as in a steady stream. It
claims at edge n + 2 instead of n + 1 when its bank's slot is reserved for edge n + 1, by a pick
at edge n with one extra read cycle or at edge n - 1 with two.

An entry leaves the count six edges after its claim, so one crossing gives a run of claims, not
one claim. Take a crossing with no claim in the six edges before it, under a contending stream
that leaves every edge of the run open. The run has one claim for each entry above 41 at the
count's highest point, and once the loads stop the queue holds 41 entries. For example, with the
count at 48 after edge n and no further load, the queue claims at edges n + 1 to n + 7, the count
after edge n + 7 is 47, and an operation wins the contest at edge n + 8. The core sees the wait
as a later late completion of the load or divide.

Latency and issue rate
^^^^^^^^^^^^^^^^^^^^^^

Both targets of the specification hold in A1. An operation now waits for a fill only when the
fill takes its write slot, from 48 entries on, and such an operation has a bank conflict as the
plan defines it, as in A0. The rules that bound every other wait (the registered
``issue_ready``, the work count and the parked heads) are unchanged. An operation without a bank
conflict that is accepted at edge a is picked by edge a + 3 and completes within 14 cycles of its
transfer, in 12 when it is picked at once. Below 48 a fill takes neither a pick slot nor a write
slot from an operation, so a conflict-free stream keeps one operation a cycle (1000 per 1000
cycles) while no fill gives way 32 times.

The issue rate against A0 depends on how long fills wait. In A0 a fill that meets a contending
head costs that head one pick slot at once. In A1 it costs nothing until it has given way 32
times, and then at most four cycles without a transfer. A stream that contends in every cycle
with a fill always waiting therefore loses at most four issue cycles for every 32 give-ways,
where A0 would lose one for each fill. ``CONFLICTS`` does not count the cycles held for a fill.

A testbench that excuses an operation from the bound whenever a fill of its bank completes while
it waits is still correct for A1, but weaker. Below 48 entries such a fill never took the
operation's slot, so you should hold every operation without extra read cycles to the bound
while the count stays below 48.

Full queue
^^^^^^^^^^

At 64 entries the queue behaves as in A0, since from 48 on it wins every contest against a head
accepted after its head entry, as A0 does. ``load_ready``
is low in the cycle after every edge whose count is 64, and while a divide result waits to
enter. A load offered meanwhile waits at the load port with ``load_valid`` high, and no load is
lost. The next entry to leave the count is that of the earliest claim whose macro read has not
yet been made, and that claim can be up to five edges old when the count reaches 64. For that
claim at edge c, the macro read at edge c + 6 frees its entry and ``load_ready`` is high in the
next cycle, so the waiting load is accepted at edge c + 7, three edges before the claimed
entry's late completion is registered. When no claim is in flight, c is the next claim. A divide
result that waits as well enters at edge c + 7 instead, and ``load_ready`` stays low until the
next macro read. While a divide result cannot enter, the divider stays busy, and the next
``FDIV`` or ``FSQRT`` waits at the pick as in A0.

Seen at the ports
^^^^^^^^^^^^^^^^^

A1 adds no port and no register. It differs from A0 in these outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or register
     - A0
     - A1
   * - ``issue_ready[t]``
     - Low in the cycle after thread t's head waited for a fill.
     - Low for that reason only when the count after the edge before was 48 or more. Every bit
       is also low for at most four cycles after a fill has given way 32 times.
   * - ``complete_valid``
     - An operation whose slot a fill takes completes one cycle later for each such cycle.
     - The same, from 48 entries on only.
   * - ``complete_late_valid`` and its fields
     - Registered ten edges after the claim.
     - Registered ten edges after the claim, which can come later, within the bound given under
       A fill that gives way.
   * - ``load_ready``
     - Low at 64 entries and while a divide result waits.
     - Unchanged.
   * - ``STATUS`` bits 14 to 8
     - ``occupancy``.
     - Unchanged. It is the count that is compared with 48.
   * - ``CONFLICTS``
     - Pick slots lost to extra read cycles. A slot won by a fill is not counted.
     - Unchanged. Cycles held for a fill are not counted either.

When requests meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome in A1
   * - The picked operation and a staging-queue fill want one bank's write in one slot, count
       below 48
     - The operation writes, and the fill does not claim. The fill tries again in the next
       cycle.
   * - The same, count 48 or more
     - The fill takes the slot and the contending heads wait at the pick, as in A0.
   * - A contending head loses the pick to a head of another bank, count below 48
     - The fill claims, since the picked operation does not want its slot. The losing head is
       picked later in a slot of its own.
   * - A fill that has given way 32 times and the issue port
     - Every ``issue_ready`` bit is low until the fill claims, for at most four cycles. No
       operation loses its slot.
   * - A fill and an operation with extra read cycles want one bank
     - As in A0. The operation writes in a later slot, and its reservation keeps the queue from
       that bank in its held cycle.
   * - A fill and an operation to the armed bank are scheduled in one cycle
     - The fill is injected, as in A0. This happens only with an operation that has extra read
       cycles. When the fill gives way, the picked operation is injected.
   * - A load and an operation of one thread write one register
     - The order is free, as in every revision (see Two writes of one register). The fill's
       wait can now be longer, up to the bound above.
   * - A load offered to a full queue
     - ``load_ready`` is low. The load is accepted seven edges after the earliest claim whose
       macro read has not been made, unless a divide result waits, which enters first.
   * - ``rst_n`` with the count at 48 or more, or while ``give_ways`` holds 32
     - ``occupancy``, ``urgent`` and ``give_ways`` return to 0 and the queued entries are lost,
       as in A0. ``axi_rst_n`` alone changes none of them.

Directed tests
^^^^^^^^^^^^^^

In this table the contending stream is threads 0 to 7 in turn issuing one operation a cycle,
each writing bank 0 with no extra read cycle (``FADD`` to r0, r4 or r8 with sources r1 and r2,
for example). A load to bank 0 is a load whose ``load_dst`` ends in binary 00. On the way to a
count of 47 under the contending stream, the first fill reaches 32 give-ways, the stream stops
for three cycles and three fills claim. The head at the count of 47 has then given way 12 times,
so the threshold tests below do not reach the limit.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Test
     - Set-up
     - Expected
   * - Give way to the picked operation
     - Threads 0 to 6 issue one operation a cycle in turn, alternately ``FADD`` to r4 (bank 0)
       and to r5 (bank 1) with sources r1 and r2, after one operation with an extra read cycle so
       that two heads wait in every cycle. Thread 7 sends one load to r12.
     - The fill gives way only at edges whose picked operation writes bank 0, and claims at the
       first edge whose picked operation writes bank 1. No operation waits for the fill.
   * - Fill under a contending stream
     - Threads 0 to 6 issue ``FADD`` to r0, r4 or r8 with sources r1 and r2, one a cycle.
       Thread 7 sends a load to r12 at edge A and then an operation that reads r12.
     - The queue gives way at edges A + 1 to A + 34. Every ``issue_ready`` bit is low in the
       cycles after edges A + 33 to A + 35, so no operation is accepted at edges A + 34 to
       A + 36. The queue claims at edge A + 35, and the late completion is registered at edge
       A + 45. Every other operation completes in 12 cycles.
   * - Contest at 47
     - Under the contending stream, loads to bank 0 are accepted one a cycle from an empty queue
       until the count after edge n is 47.
     - The head that contends at edge n + 1 is picked and completes 12 cycles after its
       transfer. No late completion is registered at edge n + 11, and its thread's
       ``issue_ready`` stays high.
   * - Contest at 48
     - As at 47, with one more load accepted at edge n + 1.
     - The contest at edge n + 1 still goes to the operation. The queue claims at edges n + 2
       to n + 8, their late completions are registered at edges n + 12 to n + 18, and the
       contending heads wait. An operation wins the contest at edge n + 9, and ``STATUS`` reads
       41 after edge n + 14.
   * - Contest at 49
     - As at 48, with a further load at edge n + 2.
     - The queue claims at edges n + 2 to n + 9, and the contending heads wait. Each operation
       that waited completes later and is a bank conflict.
   * - Back below 48
     - After the contest at 49, loads stop.
     - The count falls to 47 at edge m = n + 9, and the contest at edge m + 1 goes to the
       operation again. ``STATUS`` agrees with the count from the ports.
   * - Contending head loses the pick
     - Count below 48 and one queue entry, for bank 0. An older head writes bank 1, and a
       younger head of another thread writes bank 0 with no extra read cycle.
     - The older head is picked and the queue claims at the same edge. The younger head is
       picked at the next edge, and neither waits for the fill.
   * - Operation with an extra read cycle
     - Count below 48 and the queue head for bank 0 under the contending stream, then one
       operation with one extra read cycle that writes bank 1.
     - The queue claims at the edge that picks that operation.
   * - Full queue with a load waiting
     - From the contest at 49, the contending stream stops, and loads go on one a cycle while
       operations with one extra read cycle that write bank 0 are issued, until ``STATUS``
       reads 64. A load stays offered. A second run adds a divide whose result is ready while
       the queue is full.
     - ``load_ready`` is low in the cycle after each edge whose count is 64. The waiting load
       is accepted at edge c + 7, where c is the earliest claim whose macro read has not been
       made when the count reaches 64, and its data reaches its register. In the second run the
       divide result enters at edge c + 7 and the load one freed entry later.
   * - Back-to-back issue to one bank while the queue climbs
     - From an empty queue, the contending stream and one load to bank 0 a cycle. Then the
       loads stop, and later the stream.
     - Until the count reaches 48, no operation waits for a fill and each completes in 12
       cycles, and the stream stops only while a fill that has given way 32 times holds
       ``issue_ready`` low. From then on the fills take one slot a cycle and operations to
       bank 0 wait. When the count falls below 48 the operations win again. Every load
       completes in order with its data.
   * - Queue head for another bank
     - As the previous test, with loads to bank 1.
     - The queue drains as in A0, and neither stream waits for the other.
   * - Resets
     - ``rst_n`` in mid-traffic with the count at 48 or more, then the contest at 47 starting in
       the first cycle after the register initialisation. ``rst_n`` again while ``give_ways``
       holds 32. ``axi_rst_n`` alone during the climb.
     - ``STATUS`` reads 0 after ``rst_n``, and the first contest goes to the operation.
       ``issue_ready`` rises after the register initialisation as in A0. ``axi_rst_n`` changes
       neither the count nor any claim.

Revision B0
-----------

The core keeps each thread's flush-to-zero and denormals-as-zero mode, and sends it with every
operation of that thread on ``issue_reserved``. As in A0, the top carries the bit unchanged
through the issue buffer and the pick register to every lane's ``pick_reserved`` pin, and keeps
no copy of it for each thread. B0 lanes read the bit. When it is set, ``FADD`` to ``FNMADD``
read a denormal operand as a zero of its own sign and deliver a result that is tiny after
rounding as a zero of its sign. When it is clear, a B0 lane gives the A0 lane's results, flags
and timing for every operation. The pins keep their names. ECO two changes ``fgu_lane``,
``fgu_lane_pipeline``, ``fgu_fma``, ``fgu_fma_special``, ``fgu_fma_merge`` and
``fgu_fma_round``.

Operations
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

   * - Code
     - Operations
     - Bit
     - Reason
   * - 0x08 to 0x0E
     - ``FADD``, ``FSUB``, ``FMUL``, ``FMADD``, ``FMSUB``, ``FNMSUB``, ``FNMADD``
     - applied
     - They use the multiply-add.
   * - 0x10, 0x11
     - ``FDIV``, ``FSQRT``
     - ignored
     - The shared divider is in the top, which B0 takes from A1 unchanged, and its result
       reaches the lanes through the fill port, which carries no mode. Both keep full subnormal
       support.
   * - 0x02, 0x18, 0x20 to 0x2F
     - ``STORE``, ``SHUF``, pixel operations
     - ignored
     - They move or compute bits, not floating-point values.
   * - 0x00, 0x01, others
     - ``NOP``, ``MODE``
     - ignored
     - They read no data.

The unit has no floating-point compare or conversion, so the list is complete.

Denormal operands
^^^^^^^^^^^^^^^^^

With the bit set, each operand that the operation reads (a and b, and c for the multiply-add
operations) is read as a zero of its own sign when its exponent field is zero. In ``FADD`` and
``FSUB`` the b operand is the addend. The constant 1.0 and the zero addend that the unit supplies
for the adds and for ``FMUL`` are never changed. The substitution raises no flag by itself, and
the unit has no denormal-operand flag. The operation then follows the A0 rules on the
substituted operands:

* A flushed factor times an infinity is invalid and gives the canonical NaN, in the fused
  operations also when the addend is a quiet NaN.
* Flushed operands that sum to an exact zero give +0, or -0 in mode 2 (down), and two zeros of
  one sign keep it.
* A flushed addend leaves the product, rounded once.

The registers themselves are not changed, nor are the values that ``STORE``, ``SHUF`` and the
divider read.

Tiny results
^^^^^^^^^^^^

With the bit set, a nonzero finite result is flushed when it is tiny after rounding, which means
that, rounded to 24 significant bits in the operation's rounding mode as though the exponent
range were unbounded, its magnitude is below 2^-126. The result is then a zero with the sign of
the exact result, and the flags are underflow and inexact (``complete_flags`` 0x03). This holds
in all four rounding modes, also when the denormal result would have been exact, and also for a
positive result in mode 3 (up). A result that reaches 2^-126 only by that rounding is not tiny,
and is delivered as 2^-126 of its sign with inexact, as in A0. Only the final result is flushed,
never the product inside a fused operation.

Tininess is judged after rounding because A0 already judges it so for its underflow flag. One
term of the rounding stage then decides both, and a flushed result, which is tiny and inexact,
raises underflow by the A0 rule.

.. list-table::
   :header-rows: 1

   * - Case, with the bit set
     - Result
     - Flags
   * - An operand with exponent field 0 and a nonzero fraction
     - Read as a zero of its sign
     - None from the substitution
   * - A flushed factor times an infinity
     - Canonical NaN
     - invalid
   * - Flushed operands that sum to an exact zero
     - +0, or -0 in mode 2. Zeros of one sign keep it.
     - none
   * - A nonzero result that is tiny after rounding
     - A zero of the result's sign
     - underflow, inexact
   * - A result that rounds to 2^-126 with an unbounded exponent
     - 2^-126 of its sign
     - inexact, as in A0
   * - Zero, normal, infinite, NaN and overflowed results
     - As in A0
     - As in A0

The rounding mode decides only which results just below 2^-126 round up to it, and the sign of
an exact zero sum.

Pipeline and new registers
^^^^^^^^^^^^^^^^^^^^^^^^^^

The bit follows the operation through the lane as its rounding mode does. The top's
``pick_reserved`` register already exists in PK, is clock-gated with the rest of the pick
register and holds the bit through an operation's extra read cycles.

The operand substitution is made in the multiply-add's operand preparation, between the operand
register (OC) and X1. The classification in ``fgu_fma_special`` and the addend register
``x1_addend`` see the substituted operands. The multiplier's own inputs are not gated, because
the path from the operand register through the Booth rows into ``x1_rows`` is the lane's
longest. The product of a flushed factor is cleared instead where it meets the addend in X2's
logic, at ``upper_row`` and ``lower_row`` of ``fgu_fma_merge``, which are taken after the Booth
rows' 2^48 bias is removed. Clearing the Booth rows themselves would leave that bias in the sum.

The result flush is made in ``fgu_fma_round``, between X4 and X5, inside the last branch of its
result select, the one for a finite, nonzero result that has not overflowed. The NaN, infinity,
zero and overflow branches come first and are unchanged. In the last branch, with ``x4_flush``
set and the stage's ``tiny`` term high, the rounded result is replaced by a zero of its sign and
the flags by underflow and inexact. ``tiny`` must not select the flush outside that branch,
because it is also high for every exact zero, which has no hidden bit, and for a NaN whose
product was cleared.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 8 48

   * - Register
     - Module
     - Stage
     - Edge
     - Loaded
   * - ``picked_flush``
     - ``fgu_lane``
     - LI
     - 2
     - Every edge, from ``pick_reserved``.
   * - ``held_flush``
     - ``fgu_lane_pipeline``
     - RD
     - 3
     - When ``pick_valid`` is high, and held through the extra read cycles.
   * - ``fma_flush``
     - ``fgu_lane_pipeline``
     - OC
     - 4 + e
     - Every edge, beside ``fma_rm``. It drives the multiply-add's new input ``in_flush``.
   * - ``x1_flush``
     - ``fgu_fma``
     - X1
     - 5 + e
     - When ``in_valid`` is high.
   * - ``x1_product_flush``
     - ``fgu_fma``
     - X1
     - 5 + e
     - When ``in_valid`` is high. It is set when the bit is set and either factor's exponent
       field is zero, and then clears the product in X2's logic.
   * - ``x2_flush``
     - ``fgu_fma``
     - X2
     - 6 + e
     - Every edge.
   * - ``x3_flush``
     - ``fgu_fma``
     - X3
     - 7 + e
     - Every edge.
   * - ``x4_flush``
     - ``fgu_fma``
     - X4
     - 8 + e
     - Every edge. Read by the rounding stage.

None of these eight registers in each lane is reset, like the rounding-mode registers beside
them, because each is read only with a valid operation. The result, flags and status registers
keep their A0 reset. The flushed result and its flags are registered at X5 (edge 9 + e) in the
existing ``out_result`` and ``out_flags``.

Seen at the ports
^^^^^^^^^^^^^^^^^

B0 adds no port and no register. It differs from A1 in these.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Port or register
     - A0 and A1
     - B0
   * - ``issue_reserved``
     - Carried to every lane and not used.
     - 1 selects flush-to-zero and denormals-as-zero for this operation.
   * - ``complete_flags``, ``FLAGS[t]``
     - IEEE flags of the operation and their accrual.
     - Unchanged rules. A flushed result reports underflow and inexact, which accrue like any
       flags.
   * - Register values written by ``FADD`` to ``FNMADD``
     - IEEE results with full subnormal support.
     - The same with the bit clear, and as this section gives with the bit set.

When requests meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome in B0
   * - Operations with the bit set and clear in consecutive cycles, of one thread or of several
     - Each uses its own bit. No state is shared between operations.
   * - An operation with extra read cycles and the next pick
     - The bit is held with the operation through its read cycles, and the next operation
       brings its own.
   * - The core changes a thread's mode while its operations are in flight
     - Each operation keeps the bit it was issued with.
   * - The bit and the thread's rounding mode
     - Independent. The rounding mode is read at the pick as in A0, and the bit comes with the
       operation.
   * - The four lanes of one operation
     - Each lane applies the rules to its own element, and ``complete_flags`` is the OR over
       the lanes.
   * - A flushed result's flags and a ``FLAGS[t]`` clear in the same cycle
     - The flag stays set, as in A0.
   * - The bit set on any operation but ``FADD`` to ``FNMADD``
     - Ignored.

Reference model and vectors
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reference model is changed before the RTL. ECO two's patch makes these changes to
the model and the vectors, and ``make model-check`` runs them:

* In ``fp32``, ``add``, ``subtract``, ``multiply`` and the four fused operations take a
  ``flush`` argument, clear by default. With it set, they apply the operand and result rules
  of this section. ``divide`` and ``square_root`` take no such argument.
* ``Operation`` gains a field ``reserved`` (0 or 1, default 0), and ``Unit.execute`` passes it
  as ``flush`` to ``FADD`` to ``FNMADD`` only.
* Vector lines gain a tenth field, ``RSV``, one hexadecimal digit that gives
  ``issue_reserved`` for the operation. A line with nine fields has the bit clear, so the A0
  files replay unchanged.
* Four new files, ``tests/cases/fp_flush_rne.vec``, ``fp_flush_rtz.vec``, ``fp_flush_rdn.vec``
  and ``fp_flush_rup.vec``, exercise ``FADD`` to ``FNMADD`` in one rounding mode each, with
  denormal operands, results near 2^-126 and special values, and the bit set on a random half
  of the FP operations.
* The self-check compares the model with the table below, with the bit set and clear, in all
  four rounding modes.

The B0 testbench replays the four files in its FP run.

Directed tests
^^^^^^^^^^^^^^

Run every case below with the bit set and with it clear, in all four rounding modes and in each
lane. Flags are given as ``complete_flags``: 0x10 invalid, 0x05 overflow and inexact, 0x03
underflow and inexact, 0x01 inexact. Where a result differs by mode, the modes are named by
number.

.. list-table::
   :header-rows: 1
   :widths: 10 26 32 32

   * - Operation
     - a, b, c
     - Bit set
     - Bit clear, as in A0
   * - ``FADD``
     - 0x00000003, 0x80000001
     - 0x00000000 (mode 2: 0x80000000), flags 0
     - 0x00000002, flags 0
   * - ``FADD``
     - 0x3F800000, 0x00000001
     - 0x3F800000, flags 0
     - 0x3F800000 (mode 3: 0x3F800001), 0x01
   * - ``FSUB``
     - 0x00000003, 0x00000001
     - 0x00000000 (mode 2: 0x80000000), flags 0
     - 0x00000002, flags 0
   * - ``FMUL``
     - 0x00000001, 0x7F800000
     - 0x7FC00000, 0x10
     - 0x7F800000, flags 0
   * - ``FMADD``
     - 0x807FFFFF, 0x7F800000, 0x7FC00000
     - 0x7FC00000, 0x10
     - 0x7FC00000, flags 0
   * - ``FMUL``
     - 0x00400000, 0x4B000000
     - 0x00000000, flags 0
     - 0x0B800000, flags 0
   * - ``FMADD``
     - 0x3F800000, 0x3F800000, 0x80000001
     - 0x3F800000, flags 0
     - modes 0, 3: 0x3F800000, modes 1, 2: 0x3F7FFFFF, 0x01
   * - ``FMSUB``
     - 0x3F800000, 0x3F800000, 0x00000001
     - 0x3F800000, flags 0
     - modes 0, 3: 0x3F800000, modes 1, 2: 0x3F7FFFFF, 0x01
   * - ``FNMADD``
     - 0x00000001, 0x3F800000, 0x00000001
     - 0x80000000, flags 0
     - 0x80000002, flags 0
   * - ``FMUL``
     - 0x4B000000, 0x00400000
     - 0x00000000, flags 0
     - 0x0B800000, flags 0
   * - ``FMUL``
     - 0x7F800000, 0x00000001
     - 0x7FC00000, 0x10
     - 0x7F800000, flags 0
   * - ``FMADD``
     - 0x7F000000, 0x00400000, 0x00000000
     - 0x00000000, flags 0
     - 0x3F800000, flags 0
   * - ``FADD``
     - 0x00000001, 0x3F800000
     - 0x3F800000, flags 0
     - 0x3F800000 (mode 3: 0x3F800001), 0x01
   * - ``FADD``
     - 0x80000003, 0x80000001
     - 0x80000000, flags 0
     - 0x80000004, flags 0
   * - ``FMUL``
     - 0x80000001, 0x3F800000
     - 0x80000000, flags 0
     - 0x80000001, flags 0
   * - ``FADD``
     - 0x7F800001, 0x00000001
     - 0x7FC00000, 0x10
     - the same
   * - ``FADD``
     - 0x7F800000, 0x00000001
     - 0x7F800000, flags 0
     - the same
   * - ``FMUL``
     - 0x1C800000, 0x21800000
     - 0x00000000, 0x03
     - 0x00080000, flags 0
   * - ``FMUL``
     - 0x9C800000, 0x21800000
     - 0x80000000, 0x03
     - 0x80080000, flags 0
   * - ``FNMSUB``
     - 0x1C800000, 0x21800000, 0x00000000
     - 0x80000000, 0x03
     - 0x80080000, flags 0
   * - ``FSUB``
     - 0x00800001, 0x00800000
     - 0x00000000, 0x03
     - 0x00000001, flags 0
   * - ``FMUL``
     - 0x1A800001, 0x1A800000
     - 0x00000000, 0x03
     - 0x00000002 (mode 3: 0x00000003), 0x03
   * - ``FMUL``
     - 0x00800000, 0x3F7FFFFF
     - 0x00000000, 0x03
     - modes 0, 3: 0x00800000, modes 1, 2: 0x007FFFFF, 0x03
   * - ``FMADD``
     - 0x19800000, 0x9A000000, 0x00800000
     - modes 0, 3: 0x00800000, 0x01. Modes 1, 2: 0x00000000, 0x03
     - modes 0, 3: 0x00800000, 0x01. Modes 1, 2: 0x007FFFFF, 0x03
   * - ``FMADD``
     - 0x19800000, 0x1A000000, 0x80800000
     - modes 0, 2: 0x80800000, 0x01. Modes 1, 3: 0x80000000, 0x03
     - modes 0, 2: 0x80800000, 0x01. Modes 1, 3: 0x807FFFFF, 0x03
   * - ``FMUL``
     - 0x20000000, 0x20000000
     - 0x00800000, flags 0
     - the same
   * - ``FMADD``
     - 0x0D800000, 0x30800000, 0x3F800000
     - 0x3F800000 (mode 3: 0x3F800001), 0x01
     - the same
   * - ``FSUB``
     - 0x3F800000, 0x3F800000
     - 0x00000000 (mode 2: 0x80000000), flags 0
     - the same
   * - ``FMUL``
     - 0x7F7FFFFF, 0x40000000
     - modes 0, 3: 0x7F800000, modes 1, 2: 0x7F7FFFFF, 0x05
     - the same
   * - ``FDIV``
     - 0x00800000, 0x40000000
     - 0x00400000, flags 0
     - the same
   * - ``FSQRT``
     - 0x00000001
     - 0x1A3504F3 (mode 3: 0x1A3504F4), 0x01
     - the same

These runs cover the ordering of the bit as well:

* Threads 0 to 7 in turn issue one operation a cycle, the bit set for even threads and clear
  for odd ones, each an ``FMUL`` of 0x1C800000 by 0x21800000. Even threads get 0x00000000 with
  0x03 and odd threads 0x00080000 with flags 0, and ``FLAGS[t]`` accrues 0x03 for even t only.
* One thread alternates the bit on its consecutive operations, at the highest rate that its
  ``issue_ready`` allows.
* An operation with one and one with two extra read cycles, bit set, is followed in the next
  pick slot by one with the bit clear, and the other way round.
* One vector holds a different case in each lane. Each lane's result is as in the table, and
  ``complete_flags`` is the OR of the lanes' flags.
* With the bit set, ``STORE``, ``SHUF`` and the pixel operations on registers that hold
  denormals return the A0 results, and the stored and shuffled bits are unchanged.
* ``rst_n`` in mid-traffic with flushing operations in flight, then an operation with the bit
  set in the first cycle after the register initialisation. It is flushed as the table gives.
