Protocol model check
====================

``make model`` runs the two Murphi models of the deskew protocol under rumur (gcc -O2 -mcx16, 4 threads, a
300 s limit each), and ``make model-faults`` undoes one rule at a time and requires an error from each.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - frx_messages.m
     - 2 planes, 2 slots, sequence modulo 8, reach of 2 cells, far planes kept in SYNC
     - 1,878,513
     - 190 s
     - no error, both liveness properties hold, both cover checks reached
   * - frx_pipeline.m
     - 1 writing plane, 3 slots, sequence modulo 6, four reads per cell, locator latency 2
     - 9,093,726
     - 219 s
     - no error
   * - the twelve rule faults
     - as above
     -
     - 112 s
     - each caught

The message model follows the deadline rules of the interface. A filing starts its cell, the head starts
while a plane in SYNC has passed it or is not active, and a deadline miss reaches the plane after the release
and is dropped once the plane's E has passed the released cell. A plane in SYNC out of reach of the head stays
in SYNC as a far plane instead of losing its lock, so the start by a plane that is not active is explored. The
pipeline model reads neither rule and is unchanged.

.. list-table::
   :header-rows: 1

   * - message model
     - states
     - time
   * - earlier start and miss rules, planes out of reach losing lock
     - 2,566,379
     - 156 s
   * - new start and miss rules, planes out of reach losing lock
     - 1,560,335
     - 140 s
   * - new start and miss rules, far planes kept in SYNC
     - 1,878,513
     - 190 s

Two invariants are new. "An unsettled head has a deadline once a plane has filed it, passed it or left
reach" fails on the earlier start rule, and an assertion that a miss never counts after an intact stripe in
sequence for its cell fails when the miss ignores the plane's E.

.. list-table::
   :header-rows: 1

   * - fault
     - failure
     - states
   * - start_without_filing
     - invariant "an unsettled head has a deadline ..." (M7)
     - 700
   * - start_without_head
     - invariant "an unsettled head has a deadline ..." (M8)
     - 47
   * - old_start_rule
     - invariant "an unsettled head has a deadline ..." (M8 trace)
     - 41
   * - miss_after_passing
     - assertion "a miss counts after an intact stripe in sequence for its cell"
     - 1,021

The counterexamples found while the models were written, and what followed:

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - outcome
   * - M1
     - a granted stripe keeps writing into a cell released by deadline
     - the grant is withdrawn when the cell leaves the window (plane receiver unit test)
   * - M2
     - a valid flag filed for a stripe whose words were refused
     - valid filing needs the grant (bench run lock)
   * - M3
     - a plane relocks behind a cell it filed valid, and a corrupted header overwrites that slot
     - no grant into a slot where the plane holds a flag (bench run relock); the model's own fix, clearing an
       inactive plane's flags, was not taken because it would lose the stripes stored before a loss of lock
   * - M4
     - releasing during a resync whenever every plane is settled never drains the buffer
     - during a resync only cells with a flag are released (bench runs backpressure, restart)
   * - M5
     - a flag lands on a cell released up to two cycles earlier
     - stated as allowed behaviour; the flag is cleared with the cell's last read
   * - M7
     - a plane files the head erased and drops to HUNT at the same trailer while the other stays behind the
       head, and the head never starts
     - a filing starts its cell
   * - M8
     - a plane in SYNC beyond reach and the other at E = rp, and the head never starts
     - the head starts while a plane in SYNC has passed it or is not active
   * - M9
     - a plane jumps over the head, files the next cell and drops to HUNT at the same trailer while the other
       stays at E = rp, so the next cell has a deadline and the head none
     - open; a probe invariant ("no later cell has a deadline before an unsettled head") fails after 1,217
       states, and no check of ``make model`` covers it

Not covered by the models: enables, lock counts, deadline arithmetic, counters and partial writes, the E of a
far plane (and so the sequence wrap of M6), the pointer search, which the message model does in one step,
and headers more than one cell ahead of E. The pipeline model runs the locator at latency 2 where the RTL has
3; at 3 it passed 12,146,610 states in 289 s, too close to the five-minute limit of ``make model``.
