Testbench, coverage and mutants
===============================

The testbench (tb/frx_tb.sv) streams each case that the reference model generates (tests/cases) and checks
every egress beat, the valid/ready rules in every cycle, STATUS where it is determinate and every counter.
The figures below are from the whole sign-off of ``make signoff SIGNOFF_ARGS=--record`` at commit 36077dc.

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
     - 6.2 s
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
     - 18 of 20
     - 14

The first mutants run caught 24 of 30 over all modules and failed the bar. Each survivor was answered with a
check or a scenario: SKIPPED is now held to the forward jumps of the delivered sequence (old release pointer
bit 13), every counter is cleared in turn with the others read back (counter address bit 3), a resync falls on
slot 6 (the in-flight count), a lone slowest plane sets the reload after a core reset (the equality test of
the loader), deadline releases fall on slots 4 to 10 (the start of slot 9) and a 70,000-cycle stall leaves
cells long overdue (the overdue scanner).

Surviving mutants of the earlier draw
-------------------------------------

Three mutants of that draw survive, all in the deskew control. Each was rebuilt as a one-line edit of a copy of
rtl/frx_deskew_ctl.sv (tests/equiv/mutant_N.sed) that does what the sign-off's change to the elaborated netlist
does, and was judged at the ports of the block by ``make mutant-equiv``. That run builds a miter of the mutant
against the released RTL (tests/equiv/deskew_ctl_miter.sv, read with read_slang) and compares every output in
every cycle. Both copies start from zeros and every input is free in every cycle, resets included. The clock
gate of the read tag becomes an enable of its flops, so the model has one clock, and ABC proves the miter with
scorr and dprove, as the sign-off's own prover does. That prover takes the whole design and runs out of its
20 s of CPU time on mutant 21, which is why the sign-off lists it as a survivor.

.. list-table::
   :header-rows: 1
   :widths: 8 24 38 30

   * - mutant
     - change
     - behaviour at the ports
     - run
   * - 21
     - the enable of the reset write of ``lead_a[3]`` inverted (line 125), so that the register keeps its
       value through a reset and takes its normal value after it
     - none. A value kept through a reset reaches only ``reach_b`` in the second cycle after it, while
       ``frame_ok_b`` is still low, so no slot starts from it.
     - ``make mutant-equiv``: equivalent, in about 2 min
   * - 28
     - bit 1 of ``resync_age + 3'd1`` stuck at 1 (line 335), so the age runs 0, 3, 6, 7
     - A resync drains as soon as no flag is pending and no read is in flight, but at the earliest three
       cycles after it is set instead of seven. When the buffer is already empty, the pointers become invalid,
       STATUS bits 31 and 30 fall and any reload follows four cycles sooner.
     - miter not equivalent, counterexample in frame 12. At the top, with every plane disabled by a CTRL
       write while the buffer is empty, STATUS reads issued 8 and 10 cycles after the write return
       0xC0000000 on the released RTL and 0x00000000 on the mutant.
   * - 95
     - bit 0 of the reset value of ``scan_slot`` inverted (line 503), so the overdue scan visits each slot one
       cycle earlier
     - A started cell is marked overdue one cycle earlier or 31 cycles later. By inspection, while
       ``TIMEOUT`` holds the mark only repeats the head's own age test, because a deadline is at most 2,049
       ticks and a slot is scanned every 32 cycles, long before its age wraps at 4,096 ticks. When
       ``TIMEOUT`` is raised between the two scans of a cell whose old deadline has just passed, one design
       releases the cell by the old deadline and the other waits for the new one.
     - miter undecided, and undecided too with ``TIMEOUT`` held at its first value
       (``MUTANT_EQUIV_HOLD_95=1``, and 30 min of ABC's PDR on the same miter). In a simulation of both
       blocks with one plane silent in SYNC and the timeout raised from 0 to 0x7FFF, the mutant releases a
       cell by the old deadline, with a deadline miss for the silent plane, while the released RTL waits
       for the new one. All twelve bench runs leave the same egress trace as on the released RTL.

Mutant 21 is proved and is therefore no miss, although the sign-off still counts it as a survivor.

Mutants 28 and 95 can be seen at the ports, so no proof can replace them, and no test judged from
*Presteigne-FRX interface* can catch them. Its section Resync sets no wait before the drain, and its section
Deadlines lets a cell that started before a change of ``TIMEOUT`` use the old or the new value, which covers
both outcomes of mutant 95. Both stay listed here as survivors with the behaviour above. The unit bench of the
deskew control passes on both as well (four seeds each). By inspection, mutant 28 leaves the filing rule
intact. The last filing that a plane can make before the resync is set reaches the pending test in the cycle
after it, two cycles ahead of the earliest drain of the mutant, which waits three cycles where the pipeline
model needs two. The top-level STATUS reads and the simulation of the two blocks were run once, from a case
and a testbench written for the purpose, and are not kept in the repository.

``make mutant-equiv-faults`` runs the same miter on mutant 28 and on mutant 100 (``release_go`` stuck at 1 in
the register ``loc_start``, caught by the ``enable`` run). Both end in a counterexample (frames 12 and 1), and
``make mutant-equiv MUTANT_EQUIV_PROVED="21 100"`` fails on mutant 100, as it does on mutant 95 for the
undecided miter.

``signoff run signoff/frx.toml --only mutants -j 4`` on the same RTL and bench gives the same result as
before, in 351 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 351 s
   all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The bench and the RTL are unchanged, so the figures in the table above still stand and CI takes no longer.
The equivalence runs are not part of CI. They take about 2 minutes for mutant 21, 3 minutes for each
undecided run of mutant 95 and under 3 minutes for the two fault runs on two threads.

Start rule runs
---------------

Three directed runs check that every cell a plane passes while enabled and in SYNC gets a deadline. They ride
on the ``timeout`` run (``jump_over_head``, ``far_jump``) and the ``enable`` run (``disable_at_pass``), and
were run with ``make bench`` on the RTL before the start-rule change (commit ae0c356) and after it (664b32c).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - before the change
     - after it
   * - ``jump_over_head``
     - ``cell 81dd never left``, 17 cells delivered against 19, ``CELLS`` 17, ``LOST`` 6
     - 19 cells, 81dd left 103 edges after the jump's trailer and 81de 8 edges later
   * - ``disable_at_pass``
     - with the ``CTRL`` write at T+3, ``cell 400c never left`` (and 41a0 with six cells ahead); writes at
       T+4 to T+6 pass
     - h left 120 to 129 edges after T in all eight trials (writes at T+3 to T+6, two and six cells ahead)
   * - ``far_jump``
     - ``cell fff7 never left``, STATUS 80020000 after the silent plane's seventh miss
     - 17 cells, fff5 to fffb left at intervals of 8, 88, 96, 96, 96 and 96 edges

On 664b32c the other ten runs pass as before. Two scratch copies of the RTL, each without one half of the
change, were run once and not kept: without the one-cycle count of a plane that leaves SYNC,
``jump_over_head`` fails on its release window (h at T+167 against T+143) and so does the six-cell trial of
``disable_at_pass``. Without the kept E, ``far_jump`` fails with ``cell fff7 never left``.

The filing start may now add nothing that the one-cycle count does not, since a plane that files a cell passes
it within reach at the same trailer. A mutant that removes it could then survive the bench. This follows from
the rule and was not run.

Per-plane runs
--------------

Five directed runs repeat rules that the runs above check on one plane for every plane in turn. They ride on
the ``timeout`` run (``kept_far_e``, ``kept_further_e``), the ``lock`` run (``load_by_plane``), the
``window`` run (``outside_window``) and the ``restart`` run (``drain_age``). Each was run on the RTL of
664b32c and on a scratch copy of it with one survivor of the sign-off's draw applied as a one-line edit.
The copies were built with ``BENCH_RTL`` pointed at them and were not kept.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - mutant
     - run
     - first failure on the copy
   * - 0
     - ``kept_far_e``, ``kept_further_e``
     - ``kept far E of plane 5: cell b020 never left``, and ``second leave of plane 5: cell c0b7 never left``
   * - 19
     - ``kept_far_e``, ``kept_further_e``
     - ``kept far E of plane 7: cell f020 never left``, and ``second leave of plane 7: cell dad9 never left``
   * - 29
     - ``kept_further_e``
     - ``second leave of plane 8: cell e7ea never left``
   * - 16
     - ``load_by_plane``
     - ``load by plane 5 alone: STATUS 00000800 in a read taken at edge X+13, expected 80000800``, and no
       cell delivered
   * - 31
     - ``drain_age``
     - ``drain after a disable, phase 0: pointers invalid in a read taken at W+8, the write taken at W``
   * - 10
     - none
     - every run passes

On the RTL of 664b32c the first read without pointers in ``drain_age`` is taken at W+12, against W+8 on
mutant 31. All twelve runs of ``make bench`` pass, the longest (``relock``) in 1.1 s and ``timeout`` in 0.6 s.

Mutant 10 holds the write enable pin of plane 1's memory high, but the write clock gate of the wrapper is
enabled by the same access, so the memory sees no write edge while the enable is low. With ``scan_en`` low,
as functional operation requires, the mutant cannot be told apart at the ports, and it stays a survivor.
``outside_window`` judges the payload of the delivered cell against the stripes sent. It fails on a copy
whose planes write every payload word whatever the grant (``cell 4e20 lane 0 byte 0: expected c3, got 63``),
which is the behaviour the mutant would have with the clock gates open.

The whole sign-off of ``make signoff SIGNOFF_ARGS=--record`` at commit 36077dc, on the build of 664b32c with
these runs in the bench, caught 28 of 30 mutants over all modules (93.3%, two others proved equivalent and one
set aside) and 18 of 20 in the control logic (90%). Four survive, and none of them was proved:

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - mutant
     - change
     - why no run sees it
   * - 10
     - plane 1's memory write enable held high at the macro
     - the wrapper's write clock gate takes the same enable, so the memory gets no write edge in functional
       operation
   * - 24
     - reset value of each plane's reach (``lead_a``) inverted
     - the reach is computed again in the first cycle after reset, and no cell starts until the pointers
       load at least eleven edges later
   * - 95
     - reset value of the overdue scan's slot pointer changed from 0 to 1
     - the scan visits every slot once in 32 cycles from either start, and a deadline may act up to 48
       cycles late
   * - 104
     - plane 9 keeps its E also while it stays in SYNC
     - while a plane is in SYNC its E only moves forward and the live start rule already starts a head that
       it has passed, so the kept E adds no start

The reasons are from the rules and were not checked by a miter. ``make mutant-equiv`` still holds the miters of
the earlier draw's survivors and was not run on this one.

