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
     - 2 planes, 2 slots, sequence modulo 8, planes in SYNC within 2 cells of the head
     - 2,566,379
     - 156 s
     - no error, both liveness properties hold, both cover checks reached
   * - frx_pipeline.m
     - 1 writing plane, 3 slots, sequence modulo 6, four reads per cell, locator latency 2
     - 9,093,726
     - 224 s
     - no error
   * - the eight rule faults
     - as above
     -
     - 82 s
     - each caught

The first versions of the models (1,215,527 and 7,503,564 states) kept two rules of their own that the design
did not take, clearing an inactive plane's flags and a second window test when a flag is set. Both models now
follow the design, at a smaller size for the message model so that each run stays under five minutes.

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

Not covered by the models: enables, lock counts, deadline arithmetic, counters and partial writes, planes in
SYNC more than two cells from the head (and so the sequence wrap of M6), and headers more than one cell ahead
of E. The pipeline model runs the locator at latency 2 where the RTL has 3; at 3 it passed 12,146,610 states
in 289 s, too close to the five-minute limit of ``make model``.
