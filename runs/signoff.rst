Whole sign-off run
==================

Build of 664b32c, commits 1094d5e and 36077dc
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the build of 664b32c at commit 1094d5e (its views and digests),
with the locked limits beside the checkout, failed on mutants alone: the draw on the changed RTL caught 23 of
30 over all modules (76.7% against 85%), with survivors in the new kept E of planes 5, 7 and 8, the load
search of plane 5 and the drain age. Five per-plane bench runs were added for them (runs/bench.rst), and the
same target at commit 36077dc, on the same database, then passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  power        4 of 4 items passed, 780 s
   PASS  bench        16 of 16 items passed, 1004 s
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1207 s
   SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks exit 0, sign-off exit 0, block drop budget exit 0

The worst setup path (+5.8 ps, func, SS) runs from ``u_deskew_ctl.release_ptr[1]`` to
``u_deskew_ctl.head_stamp_a[2]``, and the worst hold path (+4.7 ps, func, FF) lies inside the locator. The
own checks all passed: clock tree (core skew 52.8 ps at SS, memory leads 54.2 to 63.1 ps, axi_clk +0.3 and
+3.9 ps), layout checks, scan flush of 16 chains and 9,234 flops, four-state reset, top check and the stage
digests at 15 stages. Power is 76.06 mW and the block's own drop 0.78% on VDD and 0.56% on VSS.

``signoff run signoff/frx.toml -D flow=build/flow -j 10 --release`` on the same database at commit 6260e59
then ended **SIGNOFF PASS** with 30 checks, record 20 of 20 among them, so the build is release 1.2
(runs/release.rst).

Build of 5f70df7, commits 19ee556 and 5733360
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the build of 5f70df7 at commit 19ee556 (views and digests of
7d81614), with the locked limits beside the checkout, failed on gate simulation alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: BENCH FAIL edge 2: eg_valid 1 after a core reset edge
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL frx (not signed off): 28 passed; failed: gatesim
   PASS repeat: 15 stages, 1_synth to final, equal to runs/stage_digests.txt
   PASS drop_VDD  0.704 % (at most 1.0)
   PASS drop_VSS  0.532 % (at most 1.0)

The core logic now takes its first reset at edge 4 of power-up, and the bench still judged the egress from
edge 2, where a gate netlist started from ones drives ``eg_valid`` high. The bench judges it from edge 4 since
commit 5733360, and ``signoff run --only gatesim,bench`` on the same database then passed both (gatesim 24 of
24, bench 16 of 16). The own checks all passed in the record run: clock tree (core skew 39.4 ps at SS, memory
leads 53.4 to 59.8 ps, axi_clk +3.1 and +3.9 ps), layout checks, scan flush of 16 chains, four-state reset,
top check and stage digests. Power is 75.45 mW, setup slack +25.7 ps and hold slack +8.6 ps. A whole
``signoff run signoff/frx.toml`` on the same database at commit df981c5 then ended:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS frx: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 build, commit 1ddb78f
---------------------------------

Commit b551d4d was built to GDS in an empty build folder of a clean checkout, every stage on 8 threads
(runs/flow.rst), and its views were committed with its stage digests as 1ddb78f. ``make signoff
SIGNOFF_ARGS=--record`` at 1ddb78f, with the locked limits beside the checkout, found every stage current,
read back the views, ran the own checks beside ``signoff run signoff/frx.toml --record`` with 8 jobs, and
renewed runs/signoff.csv. The sign-off passed 29 checks, lock among them. Two own checks failed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 1118 s
   PASS  routing      6 of 6 items passed, 1099 s
   PASS  ir           2 of 2 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  mutants      2 of 2 items passed, 1455 s
   SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, levels, faults, record

   FAIL slow_memory        g_plane[5].u_sram.u_macro wclk and rclk ahead of the core flops' mean by 49.7 and 50.1 ps, 50 to 70 ps
   FAIL slow_memory        g_plane[7].u_sram.u_macro wclk and rclk ahead of the core flops' mean by 48.0 and 48.5 ps, 50 to 70 ps
   SCAN SHIFT FAIL  model build, see build/scan_shift/models/50f2f1b2757808c4/build.log
   PASS repeat: 15 stages, 1_synth to final, equal to runs/stage_digests.txt
   own checks exit 2, sign-off exit 0, block drop budget exit 0

The run's figures: setup +27.4 ps (func, SS, eg_ready into a clock gate's enable), hold +5.8 ps (func, FF,
between two registers of plane 6's receiver), port skew at most 29.6 ps against 44.45 ps, worst slew 289.8 ps
against 320 ps, IR drop 0.56% on VSS and 0.65% on VDD, 76.64 mW on the workload (TT), 402,446 um of wire. The
clock slew, port skew and setup and hold to the clock gates' enables, the memory gates among them, pass at SS,
TT and FF in both modes.

The clock tree check failed on two memory leads at SS: the pins of plane 7 are 48.0 ps and those of plane 5
49.7 ps ahead of the core mean, against 50 to 70 ps. The ECO stage trims each memory branch by moving one of
its stages between LVT and SLVT; its third round read 49.9 and 50.2 ps on those branches with no LVT stage left
to move, and the routing rounds after it took the rest. The item stands in signoff/pending. Core skew is
51.3 ps at SS (40.3 ps on release 1.0.1), within the 60 ps aim.

The scan flush failed to build: its simulation models had no ICGx5, the size that the tree stage gives the
memory gates. The model was added to scripts/scan_shift/icg_model.sv, and ``make scan_shift`` on the same
database then flushed all 16 chains (9,021 flops, 674 shift cycles). The other own checks passed: the layout
checks but the clock tree (utilization 45.987% for the frozen netlist, SLVT 3.98%, reserved M7, zero
overflow), the reset run, the views and the top check (no port more than 1 ps optimistic or 5 ps pessimistic
at SS or FF), the stage digests at all 15 stages and the block's drop budget.

DRC ran on the run's own 54 windows. ``make drc_windows`` stopped at its first seed: seed 9 passed on this GDS,
but drew windows 244, 245 and 262 in place of 15, 189 and 223. Seeds 77, 57, 89, 93 and 46 of the list were then run by hand on the
same GDS with ``signoff run signoff/frx.toml --only drc --seed N -j 3``, four at a time, 22 minutes each, and
their window files read by ``scripts/drc_windows.py drawn`` and ``summary``. Every seed passed, and seed 77 also
drew three windows other than recorded. With the run's own draw the six seeds cover 213 of the 266 windows, and
53 stay unchecked on this GDS. Since the draws follow the GDS, the list must be probed again (``make
drc_seeds``, over two hours) before the seeds can cover the die. The other 9 seeds of the list were not run.

.. code-block:: text

   drc_windows: 213 of 266 windows drawn by seeds 0 9 77 57 89 93 46
   undrawn: 2 4 6 7 8 22 25 27 29 30 37 46 48 50 63 64 65 70 71 75 77 79 83 110 111 115 116 129 133 146 149
            162 192 193 197 198 199 212 215 218 223 231 234 236 238 243 250 255 256 257 263 264 265
   failed seeds: none

``signoff run signoff/frx.toml --release`` then ran once on the same database, alone, with the locked limits
beside the checkout and the pending list above, and ended SIGNOFF PASS with 30 checks passing, record (17 of 17
figures equal to runs/signoff.csv) and lock among them, in 22 minutes (runs/release.rst).

Release 1.0.1 build, commit b502a10
-----------------------------------

The frozen RTL was built to GDS in an empty build folder of a clean checkout, every stage on 8 threads
(runs/flow.rst), and the views of that build were committed with its stage digests as b502a10. ``make signoff
SIGNOFF_ARGS=--record`` at b502a10 found every stage current by content hash, read back the views, ran the own
checks and ``signoff run signoff/frx.toml --record`` in full with 8 jobs, and renewed runs/signoff.csv. That
checkout had no locked limits beside it, so lock had nothing to compare. ``signoff run signoff/frx.toml
--release`` on the same database, with the locked limits beside the checkout, passed 30 checks, lock and record
among them (runs/release.rst).

.. code-block:: text

   N/A   lock         (no locked limits beside the checkout, so nothing was compared)
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  clocks       16 of 16 items passed, 806 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1188 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS frx: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   PASS repeat: 15 stages, 1_synth to final, equal to runs/stage_digests.txt
   own checks exit 0, sign-off exit 0, block drop budget exit 0

The run's figures: setup +20.6 ps (func, SS, eg_ready into a clock gate's enable), hold +1.5 ps (func and shift,
FF), port skew at most 21.1 ps against 44.45 ps, worst slew 287.8 ps against 320 ps, IR drop 0.70% on VSS and
0.79% on VDD, 117.7 mW on the workload at TT, 408,328 um of wire. The own checks gave core skew 40.3 ps at SS,
memories 53.8 to 64.3 ps ahead at SS, axi_clk +0.1 and -0.6 ps from the core mean at SS and FF, SLVT share 4.04%,
16 of 16 chains flushed, the top check within tolerance at SS and FF, and in each of the four hand-off SDC files
every port delay equal to its budget and the mean arrival (largest error 0.0000 ps).

The stage digests are the own check of repeatability: ``make stage_digests`` writes each stage's database as
DEF and compares its hash with runs/stage_digests.txt, which ``make stage_digests_record`` wrote from the same
build. ``make stage_digests_fault`` moves one cell of the repaired placement by one site and compares again:

.. code-block:: text

   moved _48808_ from 127494 to 127548
   same     8_place e7ae5f3d05a0fc9e recorded e7ae5f3d05a0fc9e
   DIFFERS  9_repair 0fdab0171e29d8b8 recorded 39769fec170e0d9b
   FAIL repeat: the first stage that differs from runs/stage_digests.txt is 9_repair
   stage digests fault: caught

Compared with the same list, the release 1.0 build differs first at 1_synth (the source paths in its
netlist) and then from 11_stitch on.

Release build, commit 8ead088
-----------------------------

The frozen RTL was built to GDS in an empty build folder of a clean checkout: synthesis to the route at commit
bdec68a, and the ECO stage and those after it at 1961565 (runs/flow.rst). ``make views`` wrote the views, which
were committed with an empty signoff/pending as 8ead088. ``make signoff SIGNOFF_ARGS=--record`` at 8ead088 found
every stage current by content hash, read back the views, and ran ``signoff run signoff/frx.toml --record`` in
full, both modes at every corner, with 8 jobs, from a checkout beside the locked limits, and the project's own
checks beside it. runs/signoff.csv was renewed from this run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, levels, faults, record

   own checks exit 0, sign-off exit 0, block drop budget exit 0

Every figure of the run equals that of the run of 35f27d9 below, on the same route, except the two routing
misses, now gone, and 1 um more wire (408,277 um). The ECO stage's checker read the 30 nets that its router
wired besides, found the two misses in its first round, and its rounds took them to zero. The own checks gave the
same figures as in the table below: core skew 39.8 ps at SS, memories 55.6 to 64.0 ps ahead at SS, axi_clk -0.5
and -0.8 ps from the core mean at SS and FF, SLVT share 4.04%, 16 of 16 chains flushed, the top check within
tolerance at SS and FF, and the block's drop 0.70% and 0.79% against its 1%.

The DRC deck judged the 54 windows of the run's draw. After the run, the 15 seeds of the recorded list (9, 77,
57, 89, 93, 46, 90, 40, 63, 64, 37, 60, 38, 51 and 25) were run on the same GDS with ``signoff run
signoff/frx.toml --only drc --seed N -j 3``, five at a time, 19 to 22 minutes each, and their window files read
by ``scripts/drc_windows.py drawn`` and ``summary``. Every seed passed. With the run's own draw they cover 257
of the 266 windows. Windows 8, 27, 46, 65, 198, 215, 236, 255 and 264 were drawn by none, so DRC there is
unchecked. On this GDS seeds 9, 57, 93 and 89 drew one or two windows other than those recorded for them on the
GDS of the list's probe, so ``make drc_windows``, which holds each seed to its recorded draw, stops on them;
the list was not probed again.

.. code-block:: text

   drawn by some seed: 257 of 266
   undrawn: 8 27 46 65 198 215 236 255 264
   failed seeds: none

The nine undrawn windows were placed on the release build's final DEF, with the grid of scripts/drc_seeds.txt
(19 columns of 9.652 um by 14 rows of 9.354 um from the die's south-west corner, window = row x 19 + column).
Eight of them lie mostly on a memory, with the west edge of the window in the routing channel of the memory to
its west, and the ninth is a corner of the die without logic:

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - window
     - x, y (um)
     - what lies in it
   * - 8
     - 77.2-86.9, 0.0-9.4
     - g_plane[8]'s memory on 74% of it, at the south core edge, and the die edge below; 4 logic cells
   * - 27
     - 77.2-86.9, 9.4-18.7
     - g_plane[8]'s memory on 84%, the channel of g_plane[9]'s memory on 16%; 3 logic cells
   * - 46
     - 77.2-86.9, 18.7-28.1
     - g_plane[8]'s memory on 84%, the channel of g_plane[9]'s memory on 16%; 19 logic cells
   * - 65
     - 77.2-86.9, 28.1-37.4
     - g_plane[8]'s memory on 59% up to its north edge, and the band between the memory rows; 49 logic cells
   * - 198
     - 77.2-86.9, 93.5-102.9
     - g_plane[3]'s memory on 59% from its south edge, and the band below it; 14 logic cells
   * - 215
     - 57.9-67.6, 102.9-112.2
     - g_plane[2]'s memory on 79% and its own channel on 21%; 45 logic cells
   * - 236
     - 77.2-86.9, 112.2-121.6
     - g_plane[3]'s memory on 84%, the channel of g_plane[4]'s memory on 16%; 5 logic cells
   * - 255
     - 77.2-86.9, 121.6-131.0
     - g_plane[3]'s memory on 74%, at the north core edge, and the die edge above; no logic cell
   * - 264
     - 164.1-173.7, 121.6-131.0
     - the north-east corner of the core and the die edge above it: 257 fill and decap cells, no logic cell

The memory's own cell is empty in the GDS (the platform gives fakeregfile no layout), so in those eight windows
the deck would judge the block's wiring over the memory and into its pins, the grid over it, and the cells of
the channel strip beside it. Window 217, which is drawn, has the same make-up as 236. Logic cells are counted by
their origin and exclude taps, fill and decap cells.


Build of commit 35f27d9
-----------------------

The frozen RTL was built to GDS in an empty build folder of a clean checkout, by ``make build/flow/final.gds``
at commit bdec68a and, for the ECO stage and after it, at 3df0978 (runs/flow.rst). ``make views`` wrote the
views, which were committed (35f27d9). ``make signoff SIGNOFF_ARGS=--record`` at 35f27d9 then found every stage
current by content hash, read back the views, and ran ``signoff run signoff/frx.toml --record`` in full, both
modes at every corner, with 8 jobs, and the project's own checks beside it. signoff/pending was empty for this
run. runs/signoff.csv was renewed from it.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1232 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _04156_ and _10621_ at 21.807 113.467 um,
                _08263_ and scan_en_tree_0_66 at 38.943 18.427 um
   PASS  clocks       16 of 16 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1399 s
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL frx (not signed off): 27 passed; failed: routing;
           not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - run of commit 97b8029
   * - setup slack, worst over modes and corners
     - +17.9 ps (u_deskew_ctl.release_ptr[1] to head_stamp_a[3], func, SS)
     - +14.1 ps
   * - hold slack, worst over modes and corners
     - +5.3 ps (a plane receiver's word_data to wr_data, FF)
     - +5.3 ps
   * - port registers beyond 5% of the period from core_clk's mean, SS
     - none, worst 20.0 ps against 44.45 ps
     - none, worst 21.0 ps
   * - worst slew, SS
     - 284.1 ps against 320 ps
     - 284.9 ps
   * - static IR drop, VSS and VDD
     - 0.70% and 0.79% (4.9 and 5.5 mV)
     - 0.70% and 0.79%
   * - power on the workload at 889 ps (TT)
     - 117.66 mW
     - 117.67 mW
   * - cell area, wire
     - 8,853.8 um2, 408,276 um
     - 8,853.8 um2, 408,100 um
   * - routing rule misses (corner spacing)
     - 2
     - 9

The two misses lie between a wire of a net that the ECO stage's router wired besides the nets it was given
(_10621_ and scan_en_tree_0_66, two of the 30 listed in ``13_eco.route.rpt``) and a held neighbour. The stage's
checker reads the nets that the stage routed, and these two were not among them, so no round took them up.
Commit 1961565 gives those nets to the checker with the routed ones and allows eight rounds, since this route
needed all five that were allowed. Its build restarts at the ECO stage.

A ``signoff run signoff/frx.toml --release`` on the same database, from a checkout beside the locked limits,
ended the same way: SIGNOFF FAIL on routing alone, with 29 checks passing, lock and record among them.

Every other check passed. The lock check had no locked copy to compare with in this checkout and reads N/A.
The project's own checks all passed beside the run (``build/signoff/full.own.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock_report`` (final database, own extraction)
     - core skew 39.8 ps at SS and 36.8 ps at FF, memories 55.6 to 64.0 ps ahead at SS, axi_clk -0.5 ps at SS and
       -0.8 ps at FF from the core mean
   * - ``make layout_checks``
     - passed: utilization 45.987%, outline, memory leads, axi_clk within 8 ps, SLVT share 4.04% (2,498 of
       61,826), reserved M7 tracks (0 of 5,993 M7, 8,495 V6 and 58,345 V7 shapes on or within 32 nm of a
       reserved track), global-route overflow 0 on every layer
   * - ``make scan_shift`` (final database)
     - 16 of 16 chains flushed, 9,021 flops, 670 shift cycles
   * - ``make reset_x``
     - passed
   * - ``make views`` and its read-back
     - passed
   * - ``make top_check``
     - passed at SS and FF: 0 of 662 timed ports more than 1 ps optimistic or 5 ps pessimistic against flat
       timing, 687 pins where the layout has them
   * - ``make ir_budget``
     - 0.70% and 0.79%, at most 1%

Run of commit 97b8029
---------------------

The block was built from the frozen RTL to GDS in an empty build/flow by make at 8 threads, with the flow scripts
of commit 97b8029 (runs/flow.rst). The stages ran as they were ready, in several make calls (place, cts,
scan_stitch, the route, the GDS, the views), and ``make signoff SIGNOFF_ARGS=--record`` then found them current,
read back the views and ran ``signoff run signoff/frx.toml --record`` in full, both modes at every corner, with
8 jobs. signoff/pending was empty for this run, and then listed its routing misses. The project's own checks ran
beside it, and the block's drop budget after it. runs/signoff.csv was renewed from this run, and later from
the release build's run above.

.. code-block:: text

   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _31567_ and clknet_3_6_0__48805_ at 74.082 17.991 um
           fail rules/Corner_Spacing/M3: 8 in .../routing/violations.txt: _03146_ and _03156_ at 12.087 20.820 um,
                _06578_ and _06580_ at 72.963 5.263 um, _06714_ and _06717_ at 54.711 12.319 um and 5 more
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL frx (not signed off): 28 passed; failed: routing;
           not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - previous routed block, after its ECO stage
   * - setup slack, worst over modes and corners
     - +14.1 ps (u_deskew_ctl.release_ptr[1] to head_stamp_a[4], func, SS)
     - +22.1 ps
   * - hold slack, worst over modes and corners
     - +5.3 ps (a plane receiver's word_data to wr_data, FF)
     - +7.6 ps
   * - port registers beyond 5% of the period from core_clk's mean, SS
     - none, worst 21.0 ps against 44.45 ps
     - 52, worst 46.1 ps
   * - worst slew, SS
     - 284.9 ps against 320 ps
     - 318 ps
   * - static IR drop, VSS and VDD
     - 0.70% and 0.79% (4.9 and 5.5 mV)
     - 1.83% and 1.63%
   * - power on the workload at 889 ps
     - 117.67 mW
     - 117.09 mW
   * - cell area, wire
     - 8,853.8 um2, 408,100 um
     - 8,800.0 um2, 405,805 um
   * - routing rule misses (corner spacing)
     - 9
     - 0

The run ends SIGNOFF FAIL on one check, routing. Its nine corner-spacing misses lie between wires that the ECO
stage routed again and their neighbours: _03146_, _06578_ and _06714_, for example, are among the 49 nets
beside the new hold buffers that the stage routed with every other net held as fixed special wiring
(``13_eco.route.rpt``). The detailed router ended that route with 0 markers, so it did not judge corner spacing
against the held wiring as the sign-off does. Nothing in the full route broke the rule. The ECO stage then
gained rounds in which the router's checker reads the routed nets on the written database and the nets at its
markers are routed again (commit 9f5be7c). On this route, two further rounds of 17 and 2 nets ended with
none, and ``signoff run --only routing`` on that result found no rule miss.

Every other check passed. Clocks passed at every corner in both modes: the worst core register lies 21.0 ps
from core_clk's mean at SS, against 44.45 ps (the previous block missed by 1.7 ps on 52 registers). The block's
own drop is 0.70% on VSS and 0.79% on VDD, inside the specification's 1% for the block, and ``make ir_budget``
passed on this report. goals passed, the frozen die area among them. The record check compared nothing, since
``--record`` wrote runs/signoff.csv from this run.

The DRC deck judged the 54 windows of this run's draw and passed. After the run, 13 seeds of the recorded list
(9, 77, 57, 89, 93, 63, 64, 60, 37, 46, 38, 51 and 25) were run on the same GDS with ``signoff run
signoff/frx.toml --only drc --seed N``. With the run's own draw they cover 251 of the 266 windows; windows 6, 8,
25, 27, 46, 65, 192, 198, 215, 218, 236, 255, 256, 264 and 265 were drawn by none, and seeds 90 and 40 of the
list were not run. Two seeds passed and eleven failed, all on corner-to-corner spacing (M3.S.6, and M2.S.6 at
one place), at nine distinct places in their reports: (12.09, 20.82), (16.05, 19.14), (17.59, 17.22),
(21.16, 18.33), (54.71, 12.32), (72.96, 5.26), (73.83, 22.88), (74.08, 17.99) and (79.95, 78.67) um. Four of
them are places that the routing check names, and the one at (73.83, 22.88) lies beside net2498, which the ECO
stage routed again, so the class is the routing check's. No other rule was broken. Seed 9 drew 53 of the
windows recorded for it on the previous GDS and one other (window 244 for 15), so the draw depends on the GDS
as well, and ``make drc_windows`` stops on that seed; the list has to be probed again on the final GDS.

Own checks beside the run (``build/signoff/full.own.log``, with ``make scan_shift`` and ``make layout_checks``
run again after two faults of the make files were fixed, see below):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock_report`` (final database, own extraction)
     - core skew 41.6 ps at SS, memories 55.7 to 64.6 ps ahead, axi_clk +26.7 ps at SS and +17.9 ps at FF
   * - ``make layout_checks``
     - fails on axi_clk (at most 8 ps from the core mean at SS and FF); utilization, outline, memory leads,
       SLVT share (4.05%), reserved M7 tracks (0 shapes on the 956 tracks of the GDS) and overflow pass
   * - ``make scan_shift`` (final database)
     - 16 of 16 chains flushed, 9,021 flops, 670 shift cycles
   * - ``make reset_x``
     - passed
   * - ``make views`` and its read-back
     - passed, after the stage 14_names renamed the 20 pad nets that bore their pad's name
   * - ``make top_check``
     - hold at FF within tolerance at every port; setup at SS 5.1 to 5.7 ps pessimistic on pl0_data[3],
       pl1_data[21] and pl2_data[20] against the 5 ps allowed, so the check fails
   * - ``make ir_budget``
     - 0.70% and 0.79%, at most 1%

Inside ``make signoff`` the layout checks ran before the clock report had written its files, and the scan flush
read the stitched database, whose pad nets bore their pads' names and stopped the Verilator build; after that,
its model of the stronger clock gate ICGx3 was missing. The make files now order the layout checks after the
clock report, the flush reads the final database, and the model has the gate. The two checks were run again on
the same database with those fixes.
