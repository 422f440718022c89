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
     - 2 planes, 2 slots, sequence modulo 10
     - 1,215,527
     - 72 s
     - no error, both liveness properties hold
   * - frx_pipeline.m
     - 1 writing plane, 3 slots, sequence modulo 6, four reads per cell
     - 7,503,564
     - 192 s
     - no error
   * - the five rule faults
     - as above
     -
     - 78 s
     - each caught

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

Not covered by the models: enables, lock counts, deadline arithmetic, counters and partial writes. The
messages model still clears an inactive plane's flags and has no slot-flag condition in the grant, so the
grant rule of M3 rests on the relock bench run and the unit tests, not on the model check.
