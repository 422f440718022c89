Testbench, coverage and mutants
===============================

The testbench (tb/frx_tb.sv) streams each case that the reference model generates (tests/cases) and checks
every egress beat, the valid/ready rules in every cycle, STATUS where it is determinate and every counter.
``signoff run signoff/frx.toml --only lock,design,bench,coverage`` and ``--only mutants -j 4`` were run on
the RTL of the commit that added the mutant checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - runs passing
     - 12 of 12
     - every run
   * - ``bench_cell_interval_cycles`` (workload)
     - 10.0
     - at most 10
   * - ``bench_drain_interval_cycles`` (backpressure)
     - 8.0
     - at most 8
   * - simulation time of the twelve runs
     - 5.2 s
     - under 40 s
   * - lines covered
     - 99.7%
     - 90%
   * - branches covered
     - 99.6%
     - 90%
   * - mutants caught over all modules
     - 28 of 30
     - 26
   * - mutants caught in control logic
     - 19 of 20
     - 14

The first mutants run caught 24 of 30 over all modules and failed the bar. Each survivor was answered with a
check or a scenario: SKIPPED is now held to the forward jumps of the delivered sequence (old release pointer
bit 13), every counter is cleared in turn with the others read back (counter address bit 3), a resync falls on
slot 6 (the in-flight count), a lone slowest plane sets the reload after a core reset (the equality test of
the loader), deadline releases fall on slots 4 to 10 (the start of slot 9) and a 70,000-cycle stall leaves
cells long overdue (the overdue scanner).

Three mutants survive, and none changes what the specification fixes at the ports. The inverted reset value
of the leading-plane offset is overwritten at the first edge after reset, at least 80 cycles before any plane
can lock. Bit 1 of the resync age stuck at 1 lets the drain end three cycles after a resync starts instead of
seven, which only moves the reload and the STATUS resync bit in time, and the specification leaves that open.
A scanner reset value of 1 visits the same slots one cycle later, which matters only after a stamp has wrapped
at 65,536 cycles.
