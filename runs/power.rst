Power
=====

The sign-off's power check runs the bench's workload on the final netlist with extracted parasitics at 889 ps
(TT) and writes each instance's power. ``make power_report POWER_RUN=build/signoff/RUN`` breaks that figure
down by class, by unit and into internal, switching and leakage power (scripts/power_report.py). It stops on a
missing file or column, on a line it cannot parse, and when its classes or units do not sum to the run's
``power_mw``. ``make power_report_fault`` feeds it seven damaged copies of a run and sees each one stopped.

Classes are decided by master and by name. Memories are split into the internal power of their clock pins and
the rest, since the timer books a memory's internal power on its clock pins only. The specification's 2.5 mW a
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

Release 1.1
-----------

Run: the whole sign-off of ``make signoff SIGNOFF_ARGS=--record`` on the release 1.1 build (commit 1ddb78f,
build/signoff/full), read by ``make power_report POWER_RUN=build/signoff/full``. It gives 76.64 mW over the
same 10,887 ns of workload, under the 85 mW target.

.. list-table:: by class (mW)
   :header-rows: 1

   * - class
     - instances
     - internal
     - switching
     - leakage
     - total
     - 1.0.1
   * - memory clock pins
     - 10
     - 19.52
     - 0.00
     - 0.00
     - 19.52
     - 60.52
   * - memory access and leakage
     - 10
     - 0.19
     - 0.09
     - 1.29
     - 1.57
     - 1.59
   * - memories, 2.5 mW each as assumed
     - 10
     -
     -
     -
     - 25.00
     - 25.00
   * - registers
     - 9,021
     - 10.91
     - 1.58
     - 0.02
     - 12.52
     - 12.54
   * - clock-tree buffers and inverters
     - 1,820
     - 5.43
     - 4.60
     - 0.01
     - 10.03
     - 10.27
   * - other logic
     - 45,033
     - 2.54
     - 3.42
     - 0.07
     - 6.02
     - 6.01
   * - hold buffers
     - 6,174
     - 1.00
     - 0.59
     - 0.00
     - 1.59
     - 1.54
   * - clock gates
     - 142
     - 0.15
     - 0.23
     - 0.00
     - 0.38
     - 0.23
   * - total
     -
     - 39.74
     - 10.51
     - 1.40
     - 76.64
     - 117.67

.. list-table:: by unit (mW)
   :header-rows: 1

   * - unit
     - instances
     - total
     - 1.0.1
   * - memories
     - 1,090
     - 21.38
     - 62.28
   * - clock tree
     - 1,820
     - 10.03
     - 10.27
   * - plane receivers
     - 18,888
     - 8.65
     - 8.60
   * - columns
     - 17,500
     - 4.91
     - 4.93
   * - deskew control
     - 11,386
     - 2.70
     - 2.71
   * - egress
     - 1,899
     - 1.67
     - 1.64
   * - plane read stages
     - 1,398
     - 1.40
     - 1.34
   * - register interface
     - 3,356
     - 0.74
     - 0.73
   * - locator
     - 3,582
     - 0.09
     - 0.09
   * - scan, reset synchronizers, logic reaching several units
     - 1,281
     - 0.08
     - 0.09
   * - memories, assumed
     - 10
     - 25.00
     - 25.00

The memory clock pins draw 68% less, and the 20 gates that now drive them add 0.15 mW. The other classes are
within 0.25 mW of release 1.0.1. Of the 76.64 mW, 25.00 mW is the fixed figure that the specification assumes for
the memories, so the block's own cells and memories draw 51.64 mW. The hold buffers were not reduced in this
release (runs/flow.rst, Hold buffers by cause).

Memory clock gates
------------------

Each memory's write and read clock pass a clock gate enabled by that port's access (commit 36bb2f8), placed
beside the pin on the memory branch (commit de51c33), with slots in the read-register channel (aa72245). A
trial build of de51c33 gave 76.61 mW in a power-only run, and the release build 76.64 mW in its whole run.

Register clock gating
---------------------

Synthesis gives a clock gate to each register enable shared by at least four bits. ``make gating_report``
(scripts/gating_report.py) follows each flop's clock pin in the synthesized netlist through buffers and clock
gates to a clock port, and counts a gate whose enable is a tie cell as none, since the floorplan stage removes
it. It runs the bench's workload on the RTL with a second top module that dumps the design's signals
(scripts/gating_dump.sv), because the locked bench writes no file, and counts for each flop the rising edges of
its clock at which its register bit changes, over the 12,246 ``clk`` and 6,123 ``axi_clk`` edges of the run.
The idle figure adds up, over the flops behind no gate, the share of edges at which the data stays. The report
stops on a missing file, a line of the netlist or dump that it cannot parse, a clock pin that reaches no clock
port and a dump without either clock, and ``make gating_report_fault`` sees six damaged inputs stopped.

On the netlist of release 1.1 (the synthesis of commit b551d4d), 9,021 flops and 156 clock gates, 14 of them
with a constant enable:

.. list-table:: flops by unit, gated share and data changes per clock edge
   :header-rows: 1

   * - unit
     - flops
     - gated
     - data changes
     - idle
   * - plane receivers
     - 3,361
     - 40.5%
     - 21.9%
     - 1,488.8
   * - columns
     - 2,096
     - 100%
     - 17.4%
     - 0
   * - deskew control
     - 1,909
     - 22.8%
     - 1.6%
     - 1,445.0
   * - register interface
     - 539
     - 0%
     - 0.1%
     - 538.4
   * - egress
     - 422
     - 99.1%
     - 15.2%
     - 3.7
   * - locator
     - 370
     - 98.9%
     - 0.7%
     - 3.4
   * - plane read stages
     - 320
     - 100%
     - 31.8%
     - 0
   * - reset synchronizers
     - 4
     - 0%
     - 0%
     - 4.0
   * - all
     - 9,021
     - 55.4%
     - 14.4%
     - 3,483.3

The egress holding registers, the locator's per-cell registers, the columns and the plane read stages are
already behind gates. The ungated groups with the most idle edges have no enable that synthesis can use, so
gating them needs an RTL change, which the power report alone does not justify while the block is under its
power target. None was made.

.. list-table:: ungated registers
   :header-rows: 1

   * - unit
     - register
     - flops
     - data changes
     - reason left
   * - deskew control
     - ``valid_flag``, ``erased_flag``
     - 640
     - 0.0 to 0.5%
     - each bit has its own enable (its plane filing its slot, or the slot's clear), so no enable is shared
       by four bits
   * - plane receivers
     - ``in_data``, ``beat_data``, ``word_data``, ``data_term``
     - 1,120
     - 40.6%
     - loaded on every edge, with no enable in the RTL
   * - plane receivers, deskew control
     - ``expected_next``, ``seq_next``, the deskew control's copy of ``expected``
     - 480
     - 1.0%
     - loaded on every edge from logic
   * - register interface
     - ``counter``
     - 448
     - 0.1%
     - each counter adds its increment on every edge, so synthesis reduces its enable to a tie cell
   * - plane receivers, deskew control
     - ``good_count``, ``bad_count``, ``lock_state``, ``started``, ``overdue``
     - 144
     - 0.0 to 0.5%
     - enables shared by fewer than four bits
   * - several
     - sync-reset registers with an enable
     - 348
     - 0.0 to 36.6%
     - see below

Yosys's ``clockgate`` takes only flops with an enable and no reset, so registers with a synchronous reset and
an enable keep their feedback multiplexers. A synthesis change that folds each such reset into the data before
``clockgate``, widening an overriding reset into the enable, gated 348 more flops behind 32 more gates
(``expected`` and ``beat_index`` of the plane receivers, the register interface's read data, ``timeout`` and
``plane_enable``, and eight registers of the deskew control), for 59.2% gated and an idle figure of 3,152.5.
It was built through the stitch stage on 4 threads and passed the bench, the sign-off's equivalence and gate
simulation on its netlist and the floorplan check. It was not taken into release 1.1: at the stitch the core
tree's skew rose from 43.7 to 53.9 ps at SS, axi_clk stood +8.0 ps from the core mean at FF against the 8 ps
allowed, and the hold buffers rose from 5,981 to 6,698, while most of the flops it gates change their data on
under 2% of edges. Its power was not measured.
