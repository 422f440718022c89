Whole sign-off runs
===================

``signoff run signoff/frx.toml`` was run in full, both modes at every corner, with 8 jobs, on the routed
database of runs/flow.rst (flow scripts of commit 9d41890): first on the database as routed (configuration of
commit b1d58a1), then after the ECO stage of commit b4784ec, with ``--record``, and once more with the pending list of
commit 9694614. Each took 22 to 25 minutes.

First run, routed database
--------------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 20 pins over; worst place2580/A 0.3642 ns (at most 0.32), _48873_/A 0.3572 ns
           fail slew/shift/SS: 20 pins over (the same pins)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.045821 ns (at most 0.04445),
                g_plane[2].u_plane_rd.symbol_data[9]$_SDFF_PP0_/CLK at 0.3768, mean 0.3309;
                41 of 8942 port registers over
   FAIL  ir           0 of 2 items passed
           fail drop/VSS: 7.2277 % (at most 3), 50.6 mV at g_plane[3].u_sram.u_macro_clock_tap (75.222, 127.98)
           fail drop/VDD: 5.2926 % (at most 3), 37 mV at g_plane[3].u_sram.u_macro_clock_tap (75.222, 127.71)
   ERROR record       runs/signoff.csv has no row for frx
   SIGNOFF FAIL frx (not signed off): 25 passed; failed: ir, clocks, electrical, record;
           not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, placement, size, structure, design, equiv, rtl, crossings, grid, macros,
parasitics, routing, lvs, drc, slack (36 of 36: setup and hold in func and shift at SS, TT and FF), corners,
sdc, constrained, exceptions, bench, coverage, mutants, gatesim, power and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +22.1 ps
   * - hold slack, worst over modes and corners
     - +7.4 ps
   * - power on the workload at 889 ps
     - 117.07 mW
   * - synthesized cells
     - 53,443
   * - cell area, core area, die area
     - 8,800 um2, 23,340 um2, 24,014 um2
   * - wire length
     - 405,800 um
   * - timed endpoints
     - 47,603

Failures by class
-----------------

Electrical. Twenty pins exceed the 320 ps slew limit at SS by up to 44 ps. They are scan hops between far
leaf clock groups (QN of one plane read register flop to SI of the next in its chain, in planes 1 and 5) and
a few placement buffers on long nets. Their slew was within the limit with the estimated parasitics that the
repairs used, and routing lengthened them. The ECO stage (``13_eco``) mended them by moving their drivers to
SLVT (second run below).

Clocks. Port budgets count from the mean arrival of core_clk at the registers (330.9 ps at SS), and every
register on a port path must lie within 5% of the period (44.45 ps) of it. 41 of 8,942 lie up to 1.4 ps
beyond, the latest leaves of the plane read registers, whose stage clock gate sits far from them. The tree's
skew over all flops is 93 ps at SS. A tighter tree (more balanced gated branches) or moving those flops onto
earlier leaves is the fix. Not done in this pass.

IR drop. The static drop is 7.2% on VSS and 5.3% on VDD against 3%, with the supplies fed over the nine M9
straps of each net. The drop is worst in the memory rows (39 to 51 mV on VSS between y = 90 and 130 um, and
26 to 29 mV below y = 40 um) and low in the band between them (6 to 11 mV). The memories and the cells in
their channels reach M8 only through the M7 straps, which are one track wide (0.032 um) and 5.376 um apart
so as to leave the reserved tracks free, and the top 16 um of the core has no M8 strap. Denser M7 straps on
the free tracks and an M8 pair over the top rows are the fix. The ECO stage added the straps in place instead, since the routed block leaves M7
almost free and M8 empty (second run below).

Record. runs/signoff.csv did not exist. It is written by the next run with ``--record``.

Second run, after the ECO stage
-------------------------------

A run between the two, on the first version of the ECO stage, passed ir (2 of 2) and failed routing and lvs,
because extract_parasitics in the stage's session had dropped the router's patches (runs/flow.rst, ECO). The
stage was changed and run again, and the whole run repeated with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
           note: 34769 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
           drop/VSS: 1.8316 % (at most 3), 12.8 mV at g_plane[9].u_sram.u_macro_clock_tap (92.232, 32.94)
           drop/VDD: 1.6313 % (at most 3), 11.4 mV at g_plane[4].u_sram.u_macro_clock_tap (92.232, 127.71)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.046118 ns (at most 0.04445),
                g_plane[2].u_plane_rd.symbol_data[9]$_SDFF_PP0_/CLK at 0.378, mean 0.3318;
                52 of 8942 port registers over
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL frx (not signed off): 27 passed; failed: clocks;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO stage
   * - setup slack, worst over modes and corners
     - +22.1 ps
     - +22.1 ps (eg_ready to the ENA pin of a stage clock gate, func, SS)
   * - hold slack, worst over modes and corners
     - +7.4 ps
     - +7.6 ps
   * - slew over the 320 ps limit
     - 20 pins, worst 364 ps
     - none
   * - static IR drop, VSS and VDD
     - 7.23% and 5.29%
     - 1.83% and 1.63%
   * - power on the workload at 889 ps
     - 117.07 mW
     - 117.09 mW
   * - port registers beyond 5% of the period from the core mean, SS
     - 41, worst 45.8 ps
     - 52, worst 46.1 ps

The ECO stage cleared electrical and ir. The clocks miss grew slightly, from 41 to 52 registers, as the new
M7 straps add coupling to the clock wires. It is the only failed check, and it stands in signoff/pending
with the project's two clock-tree misses. The DRC deck judged 54 of the 266 windows that the command drew.

Third run, with the pending list
--------------------------------

The same database, with signoff/pending listing the clocks item, and runs/signoff.csv to compare against:

.. code-block:: text

   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.046118 ns (at most 0.04445), ... 52 of 8942 port registers over
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN frx (not signed off): 28 passed; open: clocks;
           not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of the second run (setup +22.1 ps, hold +7.6 ps, 117.09 mW).

A run of ``signoff run signoff/frx.toml --only drc --seed 2`` on the same database drew another 54 windows and
passed (3 of 3, 30,708 markers in 16 rules that stock blocks break too, not judged). Windows that neither draw
picked were not checked.
