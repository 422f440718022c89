Release 1.2
===========

Release 1.2 is commit 6260e59. It keeps the frozen outline, the memory clock gates of 1.1 and every target,
and makes every cell that a plane passes while enabled and in SYNC start by the time it is the head, so that
no head waits without a deadline while a silent plane in SYNC keeps the block out of resync. What changed
since 1.1:

- the RTL changes after the freeze listed in doc/spec.rst, RTL freeze, each for a failing bench run: deadline
  starts by filings, by planes in SYNC that have passed the head or are not active, and by planes that leave
  SYNC or are disabled; dropped misses for cells a plane's E has passed; the two-round pointer load;
  ``LOST`` at the release; the core reset two edges after the register domain's;
- the interface's latencies of links, release, misses, counters, resync and load, and a supported skew of 29
  cells;
- the bench's directed and per-plane runs, the reference model and the message model for these rules;
- the stitch's hold repair with the HB delay cells, which halved the hold buffers (3,035 against 5,981).

The build ran from commit 664b32c in an emptied build folder, every stage on 8 threads (runs/flow.rst), and
its views and stage digests were committed as 1094d5e. ``make signoff SIGNOFF_ARGS=--record`` at 36077dc
passed with the own checks and the drop budget (runs/signoff.rst). ``signoff run signoff/frx.toml -D
flow=build/flow -j 10 --release`` on the same database at 6260e59, with the locked limits beside the checkout
and two documents (README.md, runs/signoff.rst) edited but not yet committed, then passed every release bar:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 578 s
   PASS  gatesim      24 of 24 items passed, 580 s
   PASS  drc          3 of 3 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 772 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS frx: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup slack (func, SS)
     - +27.4 ps
     - +5.8 ps
   * - hold slack (func, FF)
     - +5.8 ps
     - +4.7 ps
   * - power on the workload (TT)
     - 76.64 mW
     - 76.06 mW
   * - memory clock leads at SS (R10)
     - 48.0 to 63.8 ps, two under 50
     - 54.2 to 63.1 ps
   * - wire
     - 402,446 um
     - 417,733 um

Setup and hold margins are thinner than in 1.1 (README, Open items). CI's floorplan check fails on the
starting utilization of the current netlist, 47.15% against 46 +- 0.5%, on the outline fixed at the freeze;
the frozen netlist meets its 46%, and the miss is listed (scripts/check_floorplan_misses.txt). The hand-off views are in views/, and the
GDS, netlist and SPEF are rebuilt by ``make signoff`` (build/views).

Release 1.1
===========

Release 1.1 is commit 1ddb78f. It cuts the block's power on the workload from 117.67 mW to 76.64 mW at 889 ps
(TT) by gating each memory's write and read clock with that port's access, and keeps the function, the frozen
outline and every other target of 1.0.1 but one: two memories' clock pins stand 48.0 and 49.7 ps ahead of the
core flops' mean at SS, against the 50 to 70 ps of R10 (signoff/pending). What changed since 1.0.1:

- each memory's wclk and rclk pass a clock gate enabled by that port's access, with the test enable on
  ``scan_en`` (commit 36bb2f8, doc/spec.rst, RTL freeze), proved equal to the frozen wrapper at its ports
  (``make memory-gate-equiv``);
- the gates hang on the memory taps beside the pins, sized for the clock slew limit, with slots in the
  read-register channel, and the clock report measures the lead through them (commits de51c33, aa72245);
- ``make power_report`` breaks the sign-off's power figure down by class, unit and kind (runs/power.rst);
- the stage record keeps each stage's input hash, and CI compares 1_synth to 9_repair with it;
- the utilization check judges the frozen netlist, as the outline target states, and prints the current one.

The build is a clean checkout of b551d4d in an empty build folder, every stage on 8 threads (runs/flow.rst).
``make views`` wrote the views, which were committed with the stage digests as 1ddb78f. ``make signoff
SIGNOFF_ARGS=--record`` at 1ddb78f found every stage current, ran the own checks and the whole sign-off with the
locked limits beside the checkout, and renewed runs/signoff.csv. The sign-off passed, with lock compared, and
two own checks failed: the clock tree check on the two memory leads, and the scan flush, whose simulation
models had no ICGx5, the memory gates' size. The model was added (scripts/scan_shift/icg_model.sv) and
``make scan_shift`` then ran on the same database: all 16 chains flushed, 9,021 flops in 674 shift cycles.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 1118 s
   PASS  power        4 of 4 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  mutants      2 of 2 items passed, 1455 s
   SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FAIL slow_memory        g_plane[5].u_sram.u_macro wclk and rclk ahead of the core flops' mean by 49.7 and 50.1 ps, 50 to 70 ps
   FAIL slow_memory        g_plane[7].u_sram.u_macro wclk and rclk ahead of the core flops' mean by 48.0 and 48.5 ps, 50 to 70 ps
   SCAN SHIFT FAIL  model build, see build/scan_shift/models/50f2f1b2757808c4/build.log
   PASS repeat: 15 stages, 1_synth to final, equal to runs/stage_digests.txt
   PASS drop_VDD  0.651 % (at most 1.0)
   PASS drop_VSS  0.559 % (at most 1.0)
   own checks exit 2, sign-off exit 0, block drop budget exit 0

.. code-block:: text

   signoff run signoff/frx.toml -D flow=build/flow --release -j 8
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  routing      6 of 6 items passed, 794 s
   PASS  mutants      2 of 2 items passed, 1303 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frx: 30 passed; not applicable: frozen, antenna, levels, faults

The release run ran alone on the same database after ``make signoff`` and the scan flush, in 22 minutes. It
does not run the project's own checks, so the clock tree miss stands beside its pass.

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - target
     - required
     - release 1.1
     - met
   * - power
     - at most 85 mW on the workload at 889 ps (TT)
     - 76.64 mW (117.67 mW in 1.0.1), an estimate on the memories' typical-only model
     - yes
   * - core clock
     - 1.125 GHz (889 ps) at SS
     - setup slack +27.4 ps, worst over func and shift at SS, TT and FF (eg_ready into a clock gate's enable)
     - yes
   * - hold
     - met at SS and FF
     - +5.8 ps at FF, +26.9 ps at SS
     - yes
   * - port skew
     - within 5% of the period of the mean, SS
     - worst 29.6 ps against 44.45 ps (core_clk), 3.3 ps against 88.9 ps (axi_clk)
     - yes
   * - electrical
     - slew at most 320 ps
     - worst 289.8 ps at FF, 0 pins over in any mode or corner
     - yes
   * - clock tree
     - core skew at most 60 ps (aim), memories 50 to 70 ps ahead at SS, axi_clk within 8 ps of the core mean
     - 51.3 ps; 48.0 to 63.8 ps; -1.3 ps at SS, +0.5 ps at FF
     - no, planes 5 and 7
   * - scan
     - full scan, at most 24 chains
     - 16 chains, 9,021 flops; all 16 flushed by ``make scan_shift`` once its models had the memory gates
     - yes
   * - Vt mix
     - SLVT at most 35% of cells
     - 3.98% (2,477 of 62,190)
     - yes
   * - outline
     - 1.4:1 at 46% starting utilization, fixed at RTL freeze
     - 183.384 x 130.950 um, 45.987% for the frozen netlist (46.107% with the memory gates); goals pass on die_area_um2
     - yes
   * - reserved M7 tracks
     - every third M7 track free of the block's routing
     - 0 shapes on or within 32 nm of the 956 reserved tracks in the GDS
     - yes
   * - global routing
     - zero overflow at the frozen outline
     - 0 on every layer
     - yes
   * - static IR drop
     - at most 3% per rail; the block's own 1%
     - 0.56% VSS, 0.65% VDD
     - yes
   * - throughput
     - one cell every 10 cycles at full link rate, decoder one every 8
     - 10.0 and 8.0 cycles (bench figures)
     - yes
   * - latency
     - at most 10 cycles, read address to egress register
     - 8 cycles by construction, unchanged by the gates
     - yes
   * - output
     - bit-exact against the reference model
     - bench, gate simulation and equivalence pass
     - yes
   * - cells
     - about 50,000 placed, ten 128x64 two-port memories
     - 54,129 placed, 62,190 routed with 6,174 hold buffers; ten memories
     - yes
   * - hold buffers
     - about half of 5,998
     - 6,174
     - no
   * - sign-off
     - signed off at the frozen outline with all targets met
     - SIGNOFF PASS; the own clock tree check fails on two memory leads
     - no

.. list-table:: power by class (mW, whole run of ``make signoff`` on each release)
   :header-rows: 1

   * - class
     - 1.0.1
     - 1.1
   * - memory clock pins
     - 60.52
     - 19.52
   * - memory access and leakage
     - 1.59
     - 1.57
   * - memories, 2.5 mW each as assumed
     - 25.00
     - 25.00
   * - registers
     - 12.54
     - 12.52
   * - clock-tree buffers and inverters
     - 10.27
     - 10.03
   * - other logic
     - 6.01
     - 6.02
   * - hold buffers
     - 1.54
     - 1.59
   * - clock gates
     - 0.23
     - 0.38
   * - total
     - 117.67
     - 76.64

The memory clock pins drew 68% less, a little more than the share of idle edges that the job estimated (about
three in five), and the rest of the block is as it was. Hold buffers were not reduced in this release: the
stitch's hold repair with delay cells (commit 63fbcd4) came after it and halves them at the stitch, built to
that stage only. Register clock gating stays at 55.4% of flops (runs/power.rst). DRC ran on the run's own 54
windows, and six seeds of the recorded list passed on this GDS and cover 213 of the 266 windows with it. Two of
them drew windows other than recorded, so the list has to be probed again before ``make drc_windows`` can cover
the die (runs/signoff.rst).

Release 1.0.1
=============

Release 1.0.1 is commit b502a10. It keeps the frozen RTL, the function and every target of 1.0, and makes the
block rebuildable: two builds from equal inputs now give equal outputs at every stage (runs/flow.rst,
Repeatability). What changed since 1.0:

- the stitch stage takes the scan flops by name, not by the order of their object handles, and the repair
  stage destroys its spent nets by name;
- mirroring moved from the end of the stitch stage to the start of the route stage, from each row's own
  orientation;
- the synthesized netlist carries no source paths, and stage hashes name files from the checkout's root;
- ``make stage_digests`` compares every stage's output with runs/stage_digests.txt, among the own checks;
- the hand-off SDC is one file for each mode and corner, with the port budgets counted from the clock ports
  (doc/integration.rst, Constraints);
- mutant 21 is proved equivalent at the deskew control's ports (``make mutant-equiv``).

The build is a clean checkout in an empty build folder, every stage on 8 threads: synthesis to 10_cts at
f55ad0b, the stitch stage and after at e3db91a. ``make views`` wrote the views, which were committed with the
stage digests as b502a10. ``make signoff SIGNOFF_ARGS=--record`` at b502a10 found every stage current, ran the
own checks and the whole sign-off, and renewed runs/signoff.csv. The checkout had no locked limits beside it,
so lock had nothing to compare there. ``signoff run signoff/frx.toml --release`` then ran once on the same
database, with the locked limits beside the checkout and no other run beside it.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 244 s
   SIGNOFF PASS frx: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS repeat: 15 stages, 1_synth to final, equal to runs/stage_digests.txt
   own checks exit 0, sign-off exit 0, block drop budget exit 0

.. code-block:: text

   signoff run signoff/frx.toml -D flow=build/flow --release -j 8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frx: 30 passed; not applicable: frozen, antenna, levels, faults

The release run ran alone, after ``make signoff``, in 18 minutes. Later commits on main change only documents
and records.

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - target
     - required
     - release 1.0.1
     - met
   * - core clock
     - 1.125 GHz (889 ps) at SS
     - setup slack +20.6 ps, worst over func and shift at SS, TT and FF
     - yes
   * - hold
     - met at SS and FF
     - +1.5 ps at FF, +14.6 ps at SS
     - yes
   * - port skew
     - within 5% of the period of the mean, SS
     - worst 21.1 ps against 44.45 ps (core_clk), 3.4 ps against 88.9 ps (axi_clk)
     - yes
   * - electrical
     - slew at most 320 ps
     - worst 287.8 ps at SS, 0 pins over in any mode or corner
     - yes
   * - clock tree
     - core skew at most 60 ps (aim), memories 50 to 70 ps ahead, axi_clk within 8 ps of the core mean
     - 40.3 ps; 53.8 to 64.3 ps; +0.1 ps at SS, -0.6 ps at FF
     - yes
   * - scan
     - full scan, at most 24 chains
     - 16 chains, 9,021 flops, all flushed by ``make scan_shift``
     - yes
   * - Vt mix
     - SLVT at most 35% of cells
     - 4.04% (2,499 of 61,844)
     - yes
   * - outline
     - 1.4:1 at 46% starting utilization, fixed at RTL freeze
     - 183.384 x 130.950 um, 45.987%; goals pass on die_area_um2
     - yes
   * - reserved M7 tracks
     - every third M7 track free of the block's routing
     - 0 shapes on or within 32 nm of the 956 reserved tracks in the GDS; 956 open bands in the LEF
     - yes
   * - global routing
     - zero overflow at the frozen outline
     - 0 on every layer
     - yes
   * - static IR drop
     - at most 3% per rail; the block's own 1%
     - 0.70% VSS, 0.79% VDD
     - yes
   * - throughput
     - one cell every 10 cycles at full link rate, decoder one every 8
     - 10.0 and 8.0 cycles (bench figures)
     - yes
   * - latency
     - at most 10 cycles, read address to egress register
     - 8 cycles by construction
     - yes
   * - output
     - bit-exact against the reference model
     - bench, gate simulation and equivalence pass
     - yes
   * - cells
     - about 50,000 placed (estimate), ten 128x64 two-port memories
     - 53,987 placed, 61,844 routed; ten memories
     - yes
   * - power
     -
     - 117.67 mW on the workload at 889 ps (TT), an estimate on the memories' typical-only model
     -
   * - sign-off
     - signed off at the frozen outline with all targets met
     - SIGNOFF PASS in ``make signoff``; every own check passes
     - yes

The other targets of 1.0's table (clocks, delays, modes, pins and layers) hold as there: slack, clocks,
constrained, sdc, routing and the floorplan check pass on this build. Hold at FF is +1.5 ps, 3.8 ps less than
in 1.0, since the ECO stage ended under its own 5 ps margin on this route. DRC ran on the run's own 54 windows
only: ``make drc_windows`` was not run on this GDS. A second clean build at another path equalled this one's
digests at all 15 stages, the GDS included (runs/flow.rst).

Release 1.0
===========

Release 1.0 is commit 8ead088. It was built from a clean checkout in an empty build folder, every stage on 8
threads: ``make build/flow/final.gds`` built synthesis to the route at commit bdec68a, and the ECO stage and
those after it at 1961565, whose changes since bdec68a touch only the ECO stage's scripts, the views and
documents, so the earlier stages stood by their content hashes. ``make views`` wrote the views, which were
committed as 8ead088 with an empty signoff/pending. ``make signoff SIGNOFF_ARGS=--record`` at 8ead088 found every
stage current, ran the project's own checks and the whole sign-off, and renewed runs/signoff.csv
(runs/signoff.rst). ``signoff run signoff/frx.toml --release`` then ran once on the same database, from the same
checkout beside the locked limits, so that its lock check compared them.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record
   SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks exit 0, sign-off exit 0, block drop budget exit 0

   signoff run signoff/frx.toml -D flow=build/flow --release -j 6
   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frx: 30 passed; not applicable: frozen, antenna, levels, faults

The release run ran beside the last half of the ``make signoff`` run, on 6 jobs against its 8. Later commits
on main change only documents and records.

An earlier candidate, commit 35f27d9, built at 3df0978, ended SIGNOFF FAIL in both runs on two corner-spacing
misses against nets that the ECO stage's router wired besides those it was given (runs/signoff.rst).

Targets
-------

Every target of the requirements against release 1.0. Timing is at SS with 5% OCV and the specification's
uncertainty, hold at every corner, both modes, with extracted parasitics. Figures that rest on the memory's
typical-only model (paths that touch a memory, power, IR drop) are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - target
     - required
     - release 1.0
     - met
   * - core clock
     - 1.125 GHz (889 ps) at SS
     - setup slack +17.9 ps, worst over func and shift at SS, TT and FF
     - yes
   * - AXI4-Lite clock
     - 562.5 MHz, divided from the core clock, synchronous
     - 1.778 ns, timed with core_clk; port skew 3.1 ps against 88.9 ps
     - yes
   * - uncertainty
     - setup 27 ps, hold 8 ps
     - in every timed path of the sign-off
     - yes
   * - hold
     - met at SS and FF
     - +5.3 ps at FF, +19.0 ps at SS
     - yes
   * - plane link input delay
     - 355 ps
     - in the constraints of both modes; every path meets setup and hold
     - yes
   * - egress output delay
     - 445 ps
     - in the constraints; worst output setup slack +84.2 ps at SS, over every output
     - yes
   * - AXI4-Lite input and output delay
     - 890 ps
     - in the constraints; every path meets setup and hold
     - yes
   * - modes
     - functional, and scan shift at 250 MHz
     - slack, clocks and electrical pass in both modes at SS, TT and FF
     - yes
   * - scan
     - full scan, at most 24 chains, integrated clock gates
     - 16 chains, 9,021 flops, all flushed by ``make scan_shift``
     - yes
   * - Vt mix
     - SLVT at most 35% of cells
     - 4.04% (2,498 of 61,826)
     - yes
   * - outline
     - 1.4:1 at 46% starting utilization, fixed at RTL freeze
     - 183.384 x 130.950 um (1.4004:1), 45.987%; goals pass on die_area_um2
     - yes
   * - pins
     - plane links west in plane order, egress east, AXI4-Lite, clock and reset south
     - ``make top_check`` and the floorplan check pass on the LEF and the layout
     - yes
   * - layers
     - M1 to M7 for signals, M8 and M9 for power
     - routing check: 0 nets above M7, 0 supply above M9
     - yes
   * - reserved M7 tracks
     - every third M7 track free of the block's routing
     - 0 shapes on or within 32 nm of the 956 reserved tracks in the GDS; 956 open bands in the LEF
     - yes
   * - global routing
     - zero overflow at the frozen outline
     - 0 on every layer
     - yes
   * - static IR drop
     - at most 3% per rail, 2.5 mW per memory; the block's own 1%
     - 0.70% VSS, 0.79% VDD
     - yes
   * - throughput
     - one cell every 10 cycles at full link rate, decoder one every 8
     - 10.0 and 8.0 cycles (bench figures)
     - yes
   * - latency
     - at most 10 cycles, read address to egress register
     - 8 cycles by construction
     - yes
   * - output
     - bit-exact against the reference model
     - bench, gate simulation and equivalence pass
     - yes
   * - cells
     - about 50,000 placed (estimate), ten 128x64 two-port memories
     - 53,987 placed, 61,826 routed; ten memories
     - yes
   * - sign-off
     - signed off at the frozen outline with all targets met
     - SIGNOFF PASS in ``make signoff`` and in the release run; every own check passes
     - yes

DRC ran on 257 of the 266 windows of the release GDS over the whole run's draw and 15 further seeds, all
passing; windows 8, 27, 46, 65, 198, 215, 236, 255 and 264 were drawn by none (P11 in the review table,
runs/signoff.rst). Not run on this release: a second clean build, which would give another detailed route and
so other views (runs/flow.rst).
