Power
=====

The sign-off's power check runs the bench's workload on the final netlist with extracted parasitics at 889 ps
(TT) and writes each instance's power. ``make power_report POWER_RUN=build/signoff/RUN`` breaks that figure
down by class, by unit and into internal, switching and leakage power (scripts/power_report.py). It stops on a
missing file or column, on a line it cannot parse, and when its classes or units do not sum to the run's
``power_mw``. ``make power_report_fault`` feeds it seven damaged copies of a run and sees each one stopped.

Classes are decided by master and by name. Memories are split into the internal power of their clock pins and
the rest, since the timer books a memory's internal power on its clock pins only. The requirements' 2.5 mW a
memory is added to each memory by the sign-off and stays in the figure. Hold buffers are the cells that the
flow's hold repairs name, and clock-tree buffers and inverters are the cells on clock nets.

Release 1.0.1
-------------

Run: ``signoff run signoff/frx.toml --only power`` on a rebuild of commit 0202088 from an empty build folder,
whose stage digests equal runs/stage_digests.txt at all 15 stages. It gives 117.67 mW, the figure of the
release's whole sign-off run, over 10,887 ns of workload, and took 2.4 minutes.

.. list-table:: by class (mW)
   :header-rows: 1

   * - class
     - instances
     - internal
     - switching
     - leakage
     - total
   * - memory clock pins
     - 10
     - 60.52
     - 0.00
     - 0.00
     - 60.52
   * - memory access and leakage
     - 10
     - 0.19
     - 0.11
     - 1.29
     - 1.59
   * - memories, 2.5 mW each as assumed
     - 10
     -
     -
     -
     - 25.00
   * - registers
     - 9,021
     - 10.91
     - 1.60
     - 0.02
     - 12.54
   * - clock-tree buffers and inverters
     - 1,803
     - 5.38
     - 4.87
     - 0.01
     - 10.27
   * - other logic
     - 44,900
     - 2.52
     - 3.41
     - 0.07
     - 6.01
   * - hold buffers
     - 5,998
     - 0.95
     - 0.58
     - 0.00
     - 1.54
   * - clock gates
     - 122
     - 0.11
     - 0.12
     - 0.00
     - 0.23
   * - total
     -
     - 80.58
     - 10.70
     - 1.40
     - 117.67

The timer counts no internal power on the memories' bus pins, where their Liberty gives 1.71 mW on this
workload, so the memory figure is low by that much. Counted by the cells on clock nets, the clock tree has
1,803 buffers and inverters (10.27 mW), more than the 972 that their names alone give.

.. list-table:: by unit (mW)
   :header-rows: 1

   * - unit
     - instances
     - total
   * - memories
     - 1,104
     - 62.28
   * - clock tree
     - 1,803
     - 10.27
   * - plane receivers
     - 18,513
     - 8.60
   * - columns
     - 17,736
     - 4.93
   * - deskew control
     - 11,295
     - 2.71
   * - egress
     - 1,812
     - 1.64
   * - plane read stages
     - 1,381
     - 1.34
   * - register interface
     - 3,418
     - 0.73
   * - locator
     - 3,512
     - 0.09
   * - scan, reset synchronizers, logic reaching several units
     - 1,280
     - 0.09
   * - memories, assumed
     - 10
     - 25.00

Three fifths of the block's own power (60.52 mW) is the memories' clock pins, charged on every edge of both
clocks while a plane writes a word every other payload beat and the decoder reads on about four cycles in ten.
This is the reason for the memory clock gates (doc/spec.rst, RTL freeze).

Memory clock gates
------------------

Each memory's write and read clock pass a clock gate enabled by that port's access (commit 36bb2f8), placed
beside the pin on the memory branch (commit de51c33). A trial build of that commit (stages 1 to 9 built
from an empty folder at 3f05474, whose stage inputs are equal) reached GDS, and ``signoff run signoff/frx.toml
--only power`` on it gives 76.61 mW against 117.67 mW, under the 85 mW target. This is a power-only run of an
unreleased build. No whole sign-off run was made on it, and its placement is not that of the current flow,
which gives the gates slots in the read-register channel.

Register clock gating
---------------------

Synthesis gives a clock gate to each register enable shared by at least four bits (122 gates on release
1.0.1). Gating more groups by synthesis alone, with the RTL frozen, was started: sync-reset registers with an
enable, which Yosys's ``clockgate`` leaves alone, can be gated once the reset is folded into the data and the
enable widened to enable or reset. This was not finished, measured or built, so no further group is gated and
the share of flops behind a gate by unit is not yet reported.
