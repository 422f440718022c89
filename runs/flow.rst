Full flow of the frozen RTL to GDS
==================================

Build of 664b32c
----------------

Commit 664b32c adds the start rule for planes that leave SYNC or are disabled (*Presteigne-FRX specification*,
RTL freeze) to the RTL of 5f70df7. Each plane gains a 16-bit kept E with its compare against rp, so synthesis
grew from 53,464 to 55,517 cells. The build ran in an emptied build folder on another machine of the same
kind (Intel Xeon, 15 cores at 2.0 GHz), every stage on 8 threads, with unit and model runs beside it. Views and
stage digests from this build were committed as 1094d5e.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - note
   * - 9_repair (placement)
     - 56,160
     - +75.7 ps
     - n/a
     - 7 min placement (routability ended when weighted congestion fell to 0.994), 1 min repair
   * - 11_stitch (chains, repair)
     -
     - +14.4 ps
     - +15.0 ps
     - 2,932 hold buffers; 8 min for the tree, 10 min for the stitch
   * - 12_route, global route
     -
     - +1.5 ps
     - +7.0 ps
     - after the repair at global route (-17.9 and +2.3 ps before it; 13 cells resized, 7 buffers, 103 hold
       buffers), zero overflow
   * - 12_route, detailed route
     -
     - see sign-off
     - see sign-off
     - clean after five router iterations, 417,733 um of wire; 64 min for the stage, 24.5 GB
   * - 13_eco
     -
     - +5.8 ps
     - +4.7 ps
     - on the extraction (-4.1 and +2.8 ps before): 4 drivers to SLVT and 8 cells added for slew and setup,
       no hold repair, 2 axi_clk pads taken out; 44 nets routed, four checker rounds; 25 min, 12.4 GB

Setup is 20 ps tighter than on the build of 5f70df7. The worst paths at global route run from
``u_deskew_ctl.release_ptr[0]`` through a five-stage buffer tree (470 ps from the flop's clock pin to the
last buffer) into the head-slot multiplexers (``head_stamp_a``). The kept E of each plane adds ten 16-bit
subtractors on rp to the ten offset subtractors that it already fed. Hold at FF ends at +4.7 ps, under the ECO
stage's own 5 ps margin, because the stage repairs hold only on its first extraction (design review P17).

Build of 5f70df7
----------------

Commit 5f70df7 carries the RTL changes after the freeze that *Presteigne-FRX specification*, RTL freeze,
lists (deadline starts, dropped misses, the pointer load, ``LOST`` at the release and the later core reset),
and the stitch's hold repair with the HB delay cells (63fbcd4), which release 1.1 did not have. It was built
in an emptied build folder, every stage on 8 threads, on the Intel Xeon of 15 cores at 2.0 GHz, while other
simulations shared the machine. Views and stage digests from this build were committed as 7d81614.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - note
   * - 9_repair (placement)
     - 54,004
     - +66.9 ps
     - n/a
     - 71 min placement (seven routability rounds, final weighted congestion 0.975), 2 min repair
   * - 11_stitch (chains, repair)
     -
     - +9.6 ps
     - +15.0 ps
     - 2,820 hold buffers, the LVT HB delay cells among them (5,981 on release 1.1); 13 min for the tree, 12
       min for the stitch
   * - 12_route, global route
     -
     - +14.1 ps
     - +15.0 ps
     - after the repair at global route (-0.6 and +5.8 ps before it; 2 cells resized, 79 hold buffers), zero
       overflow
   * - 12_route, detailed route
     -
     - see sign-off
     - see sign-off
     - clean, 396,920 um of wire; 89 min for the stage, 24.3 GB
   * - 13_eco
     -
     - +29.1 ps
     - +8.3 ps
     - on the extraction (+26.9 and +8.1 ps before): 2 drivers to SLVT for slew, no hold repair, the axi_clk
       pad trimmed; 14 nets routed, one checker round; 12 min, 8.5 GB

The ECO stage's own slew guard of 288 ps holds on every pin after its changes (``13_eco.after.rpt``). The
memory clock pins stand 53.4 to 59.8 ps ahead of the core flops' mean at SS on the final database, inside the
50 to 70 ps of R10, without any ECO trim of the memory taps.

Release 1.1 build
-----------------

Commit b551d4d, with the memory clock gates (RTL commit 36bb2f8, tree commit de51c33, channel slots aa72245),
was built from a clean checkout in an empty build folder, every stage on 8 threads, on an Intel Xeon of 15
cores at 2.0 GHz, where the stages took about twice as long as on the machines of the earlier releases. Its
stages 1_synth to 9_repair equal, by digest, a second build of the same inputs in another folder. Views were
written from this build and committed with its stage digests as 1ddb78f.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - note
   * - 9_repair (placement)
     - 54,129
     - +102.6 ps
     - n/a
     - 14 min placement, 2 min repair
   * - 11_stitch (chains, repair)
     -
     - +10.7 ps
     - +15.0 ps
     - 5,981 hold buffers (5,946 and 35); 17 min for the tree, 17 min for the stitch
   * - 12_route, global route
     -
     - -6.1 ps
     - +11.2 ps
     - after the repair at global route (-14.8 and +1.8 ps before it; 193 hold buffers and 26 slew
       buffers), zero overflow
   * - 12_route, detailed route
     -
     - see sign-off
     - see sign-off
     - five iterations (13,532, 1,485, 688, 27 and 0 markers), 402,455 um of wire; 120 min for the stage,
       24.5 GB
   * - 13_eco
     -
     - +18.4 ps
     - +5.8 ps
     - on the extraction: 9 drivers to SLVT, 2 slew buffers, no hold repair (+7.3 ps before); 66 nets
       routed, then one checker round (15 and 0 markers); 33 min, 11.4 GB

The global route's setup estimate was missed by 6.1 ps after its repair, and the extraction of the detailed
route read +18.6 ps, as on the earlier releases where the detailed route came out 20 to 45 ps better than the
estimate. The ECO stage's own slew guard of 288 ps, 10% under the library's 320 ps, is missed by at most
1.8 ps on six pins after its changes (``13_eco.after.rpt``).

Release 1.0.1 build
-------------------

The frozen RTL (commit ae432a2) was built again from a clean checkout of commit f55ad0b in an empty build
folder, every stage on 8 threads. The stitch stage's changes of 3e3573b and e3db91a were pulled before the
stitch stage ran, so synthesis to 10_cts stand at f55ad0b and the stitch stage and all after it at e3db91a,
whose changes since f55ad0b touch only the stitch and route stages' scripts. A second clean checkout at another
path was built the same way beside it, and its stages compared by digest with this one (see Repeatability).
Views were written from this build and committed with its stage digests as b502a10.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - note
   * - 9_repair (placement)
     - 53,987
     - +93.8 ps
     - n/a
     - equal digest to release 1.0's; 12 min placement, 2 min repair
   * - 11_stitch (chains, repair)
     -
     - +10.2 ps
     - +15.0 ps
     - 5,672 hold buffers (5,649 and 23); 15 min
   * - 12_route, global route
     -
     - +4.5 ps
     - +12.7 ps
     - after the repair at global route (+10.2 and +4.3 ps before it; 325 hold buffers and 14 slew
       buffers), zero overflow
   * - 12_route, detailed route
     -
     - see sign-off
     - see sign-off
     - five iterations (13,808, 1,593, 624, 5 and 0 markers); 105 min for the stage, 25.1 GB
   * - 13_eco
     -
     - +23.1 ps
     - +1.5 ps
     - on the extraction: 4 drivers to SLVT, 1 slew and 1 hold buffer, 2 axi_clk pads removed; 18 nets
       routed, then two checker rounds (3 and 0 markers); 24 min, 17.9 GB; hold was +4.9 ps before

The ECO stage ended with hold at +1.5 ps on its extraction, under its 5 ps margin (+4.9 ps before its changes).
The cause was not traced, and the stage makes no second hold round.

Release 1.0 build
-----------------

The frozen RTL (commit ae432a2) was taken from synthesis to GDS in an empty build folder of a clean checkout.
``make build/flow/final.gds`` built synthesis to the route at commit bdec68a. The ECO stage and those after it
were built at 3df0978, and the whole sign-off run of commit 35f27d9 on that build failed routing
(runs/signoff.rst). They were built again at 1961565, which changed only the ECO stage's scripts, so the
earlier stages stood by their content hashes. ``make signoff`` at
the release commit then found every stage current (runs/signoff.rst). Every stage ran on 8 threads
(FLOW_THREADS), as CI's ``make place`` does. Stage times are from ``build/flow/times.txt``. The ECO figures
below are those of the build at 1961565.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - note
   * - 9_repair (placement)
     - 53,987
     - +93.8 ps
     - n/a
     - ideal clocks, TNS 0; repair_design keeps 20% of the slew limit; 13 min placement, 3 min repair
   * - 10_cts (tree)
     - 
     - -71.5 ps
     - -68.9 ps
     - before repair; gate groups, memory branches and register padding trimmed (12 min)
   * - 11_stitch (chains, repair)
     - 61,490
     - +13.4 ps
     - +12.4 ps
     - 5,657 hold buffers; trims repeated after the stitch and after its repair (15 min)
   * - 12_route, global route
     - 61,821
     - +4.1 ps
     - +13.0 ps
     - after the repair at global route (+7.4 and +2.9 ps before it; 315 hold buffers and 16 slew buffers),
       zero overflow, no slew, capacitance or fanout miss
   * - 12_route, detailed route
     - 61,821
     - see sign-off
     - see sign-off
     - 0 router markers after five iterations, 408,267 um of wire, 95 minutes and 23.9 GB (104 minutes for
       the stage)
   * - 13_eco
     - 61,826
     - +17.9 ps
     - +5.3 ps
     - on the extraction: 5 drivers to SLVT, 1 slew buffer and 6 hold buffers, 2 of the 20 axi_clk pads
       removed and 4 moved to LVT; five routing rounds (39 min, 10.7 GB); hold was +2.7 ps before

Cell counts are standard cells without the 4,698 taps and the fill and decap cells. Slack is at SS for setup
and at FF for hold, both corners in one session with placement or global-route parasitics, or with the
extraction of the ECO stage. The per-stage figures come from the stage reports in the build folder
(``9_repair.slack.rpt``, ``10_cts.slack.rpt``, ``11_stitch.slack.rpt``, ``12_route.slack.rpt``,
``13_eco.*.rpt``).

Clock trees
-----------

From ``make clock_report``, one corner a session: on the stitched database with placement parasitics, where the
trees are built, and on the final database with its own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched, SS
     - stitched, FF
     - final, SS
     - final, FF
   * - core_clk mean (min to max)
     - 363.8 ps (345.6 to 385.8)
     - 217.6 ps (202.5 to 236.2)
     - 345.0 ps (325.0 to 364.8)
     - 208.8 ps (191.9 to 228.7)
   * - core_clk skew over 8,942 flops
     - 40.2 ps
     - 33.8 ps
     - 39.8 ps
     - 36.8 ps
   * - axi_clk mean less core_clk mean
     - +5.3 ps
     - +9.2 ps
     - -0.5 ps
     - -0.8 ps
   * - memory clock pins ahead of the core flops' mean
     - 54.8 to 64.0 ps
     - 28.2 to 38.8 ps
     - 55.6 to 64.0 ps
     - 28.7 to 37.8 ps

After the stitch the core tree stood at 48.1 ps of skew in the flow's own estimate, with the worst gate group
16.7 ps late. Three rounds of gate trims (one gate moved up the tree, 29, 30 and 20 delayed) and the repair
brought it to 41.7 ps. The memory branches reached 56.2 to 63.5 ps ahead in four rounds, and 20 SLVT pads
brought axi_clk to +3.8 ps at SS and +8.1 ps at FF (``11_stitch.clock.rpt``). FF is over the 8 ps that the
layout checks allow, since the pads' delay falls from SS to FF faster than the core tree's.

The ECO stage settles the pads on its own extraction, where the pad nets now bear names of their own
(``axi_clk_pad_N_net``) and are annotated. It read +14.7 ps at SS and +12.8 ps at FF there, took out two pads
and moved four to LVT, which it predicted to give -1.1 and -1.2 ps. Two memories led by 52.6 and 54.0 ps on
the extraction, and a stage of each moved to SLVT, after which all ten led by 55.7 to 64.0 ps
(``13_eco.clock.rpt``). The final columns above are read by ``make clock_report`` on the final database with
its own extraction.

Scan and hold buffers
---------------------

Chains are stitched after the tree, whole leaf clock nets at a time: 15 core chains of 590 to 606 flops and the
register chain of 79 (``11_stitch.rpt``). ``make scan_shift`` flushed all 16 chains (9,021 flops, 670 shift cycles) on the final database.

The stitch's repair added 5,657 hold buffers, the repair at global route 315 and the ECO stage 6, so the block
holds 5,978. The reading that they sat between pipeline stages behind different clock gates did not hold once
the gate groups were balanced: the count stayed about where it was. On the stitched database of the previous
build (commit 97b8029, 5,667 buffers), the driver at the head of each string was an input port for 2,291 (the
plane links and the register interface, whose minimum input delay is 0 against the mean clock arrival, so each
input needs about 30 ps of delay to its flop at FF), a flop output for 2,682 (most on scan hops and on the
plane receivers' own registers) and other logic for 694. That count by driver was not repeated on this build.
By the pin they end on (``11_stitch.hold_buffers.rpt``):

.. code-block:: text

   5657 hold buffers, by the pin they end on
     3447  logic
     1152  g_plane[*].u_plane_rx D
      419  g_plane[*].u_sram memory
      180  g_plane[*].u_plane_rx SI
      178  g_column[*] SI
      107  g_column[*] D
       94  u_deskew_ctl SI
       24  u_egress SI
       18  u_locator SI
       15  g_plane[*].u_plane_rd SI
       12  u_csr SI
        9  u_locator D
        1  u_core_rst_sync SI
        1  u_csr D

Hold buffers by cause
~~~~~~~~~~~~~~~~~~~~~

``make hold_report`` lists every hold buffer of a database (``HOLD_DB``, by default ``11_stitch.odb``) with
the worst hold path through it, and counts the buffers by the class of that path: a plane receiver's D pin or
another register's D pin fed from an input port, a scan hop (SI pin), a logic path between flops, a memory
pin, or other. A straight string of buffers takes the path of its last buffer. The listing takes about 20
minutes on the stitched database of the gated design, so the listing before the change below was made in
three parts with ``HOLD_SLICE``. ``make hold_report_fault`` runs the classification on damaged copies of a
listing (a cut line, an unknown pin kind, a slack that is not a number, a lost row) and with the database or
the listing missing, and each case must stop it.

The builds below start from one placement and tree, the 9_repair and 10_cts databases of commit aa72245
(9_repair on 8 threads, 10_cts on 2), and differ only in the stitch stage. On the 10_cts database, 1,060
endpoints stood under the stitch's 15 ps hold margin: the D pins of the 340 plane input registers at -72.0 ps
on average at their worst corner, 432 SI pins that still shared those flops' D nets, 209 memory pins at
-4.4 ps and 79 paths between flops at -22.0 ps. Once the chains are stitched, the repair finds 2,799
endpoints and inserts 5,946 buffers, and 35 more after the last trims.

The plane inputs carry the largest class. A plane input register is clocked 10.7 to 30.2 ps after the core
mean at SS (22.2 ps on average) and 7.6 to 22.2 ps after it at FF, since the tree builder hung these flops on
its register subtree, seven delay stages and five levels deep. The input's minimum delay of 0 counts from the
register that the constraints take as the mean, whose clock path is derated early, while the capture clock is
derated late, and the two get no reconvergence credit. For ``pl9_data[19]`` at SS, the data reaches the D pin
at 339.4 ps and the capture clock at 408.0 ps, and with 8 ps of uncertainty and 5.7 ps of library hold the
slack is -82.2 ps (-58.9 ps at FF), so the path needs 97 ps of delay to meet the margin. The worst hold path
through 2,273 of the 5,981 buffers ends on one of these 340 D pins, six to seven buffers a bit, and their
paths end at +40.7 ps on average, well over the margin.

The hold repair of the stitch stage now inserts the LVT HB delay cells, which the platform's list of barred
cells excludes with the other xp cells. It chose HB4xp67 for every string, whose delay at FF is about 30 ps
against 12 ps for a BUFx2, at 1.4 times the area. The clock trims, chains and setup repair of the stage are
unchanged, and its own clock report gives the same figures in both builds.

.. list-table::
   :header-rows: 1

   * - class
     - before
     - after
   * - plane receivers' D pins
     - 2,273
     - 679
   * - other port-fed registers
     - 19
     - 19
   * - scan hops (SI pins)
     - 726
     - 412
   * - logic paths between flops
     - 1,791
     - 1,255
   * - memory pins
     - 1,172
     - 560
   * - other
     - 0
     - 0
   * - total
     - 5,981
     - 2,925
   * - setup WNS at the stitch
     - +10.7 ps
     - +10.5 ps
   * - hold WNS at the stitch
     - +15.0 ps
     - +15.0 ps
   * - core skew at SS and FF (``make clock_report_stitch``)
     - 43.7 and 28.0 ps
     - 43.7 and 28.0 ps
   * - memory leads at SS and FF
     - 51.0 to 62.4 and 23.3 to 40.0 ps
     - 51.0 to 62.4 and 23.3 to 40.0 ps
   * - axi_clk against the core mean at SS and FF
     - -4.4 and +5.4 ps
     - -4.4 and +5.4 ps
   * - setup and hold WNS, one corner a session
     - -14.4 ps (SS), +15.0 ps (FF)
     - -14.6 ps (SS), +15.0 ps (FF)

Before is the stitch stage of commit aa72245 and after the same stage with the delay cells, both on 2 threads
or fewer. The slack rows above the clock rows are the stage's own, with both corners in one session. The
clock report's sessions of one corner read setup at -14.4 ps at SS before the change as well, so that miss
is not the delay cells' and was not traced. The after build ran the script as committed but for the wording
of its comment. ``make check_floorplan`` passes on the shared 9_repair database. Port skew and ``make
scan_shift`` were not run on these builds, since the change leaves the tree and the chains as they were (the chain files of the
two builds are equal). A third build, in which the stitch estimated the wires before it read the constraints again so
that the register taken as the mean would be chosen with them, inserted the same 5,946 and 35 buffers. Chosen
without wires, that register stands 16.8 ps before the mean at SS and 10.0 ps at FF, but ``read_sdc`` measured
the arrivals without wires even after ``estimate_parasitics`` and after a SPEF of the estimate was read, so
the change did nothing and was dropped. Whether the sign-off's own reading of the constraints picks the same
register was not checked.

Release 1.1 was built before this change, so its stitch has 5,946 and 35 buffers as in the before column.

The cause of the largest class is not removed. Hanging the plane input registers on a branch that reaches them
at or ahead of the core mean, within the 44.45 ps of port skew, would take most of their 97 ps, but would move
the same skew onto the direct copies behind them (``in_data`` to ``beat_data``). Scan hops, logic paths and
memory pins were not traced past their counts. The repairs at global route and in the ECO stage still insert
buffers, and no stage after the stitch, nor ``make scan_shift`` or the sign-off, was run on these builds.

Routing
-------

Global routing ends with zero overflow on every layer (``12_route.grt.rpt``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              530442        250510           47.23%             0 /  0 /  0
   M3              727724        270451           37.16%             0 /  0 /  0
   M4              562240         99233           17.65%             0 /  0 /  0
   M5              561165         36113            6.44%             0 /  0 /  0
   M6              390424         35336            9.05%             0 /  0 /  0
   M7              264535           383            0.14%             0 /  0 /  0
   Total          3036530        692026           22.79%             0 /  0 /  0

The congestion map (runs/congestion.png, ``make congestion_map``) counts the router's guides on gcell
boundaries. It is an estimate, and has no gcell over 100%:

.. code-block:: text

   layer  dir  adjust  capacity    demand   mean    max   >80%  >100%
   M2     H      0.25    591046    252336    48%   100%   6907      0
   M3     V      0.25    763253    274276    40%   100%   4679      0
   M4     H      0.25    578072    101745    19%   100%    289      0
   M5     V      0.25    617223     35234     6%   100%    387      0
   M6     H      0.25    400096     36006     8%   100%    608      0
   M7     V      0.25    274232       431     0%    50%      0      0

Detailed routing took five iterations (13,544, 1,385, 675, 25 and then 0 violations), 95 minutes on 8 threads
with a peak of 23.9 GB, and left 408,267 um of wire. The previous build's route took seven iterations (13,591
at the first), but from another stitched placement (see Repeatability).

ECO
---

The ECO stage (``13_eco``, flow/scripts/eco.tcl) extracts the routed database in a session of its own and
reads the SPEF for both corners. It judged the routed block at setup +17.0 ps and hold +2.7 ps, under its 5 ps
margin, with 25 pins over 288 ps, 10% under the 320 ps slew limit, the worst at 313.7 ps
(``13_eco.trimmed.rpt``). In order, it:

- checked the clock trims on the extraction (``13_eco.clock.rpt``): axi_clk +14.7 ps at SS and +12.8 ps at FF,
  settled by taking out two pads and moving four to LVT; two memory branch stages moved to SLVT.
- moved the drivers of the nets over 288 ps to SLVT (5 drivers), then ran repair_design and a hold repair inside
  an incremental global route: 1 buffer for slew and 6 hold buffers (``13_eco.changes.rpt``).
- legalized only the new cells, and routed the 15 nets whose pins changed and the 27 whose M1 or M2 wire lay
  beside a new cell, with the other 62,185 nets held as fixed special wiring: 414 s, peak 10.5 GB, 146, 12 and
  then 0 violations (``13_eco.route.rpt``). The router also wired 30 nets that had no wire before (scan_en tree
  and clock leaf nets among them); no net lost its wire.
- ran the router's checker on the written database, in a session of its own with every net as ordinary wiring,
  over the guide boxes of the 72 routed nets (those it was given and those it wired besides) widened by 1 um,
  and routed the nets at its markers and their partners again, with every other net held, until it found none.

The detailed router does not judge corner spacing between its own wires and special wiring, so each round can
leave a corner too near a held neighbour. The checker found them, and the rounds took them to zero:

.. code-block:: text

   round 1: the router's checker on 72 routed nets finds 21 markers
   round 2: 30 nets routed again      ... finds 6 markers
   round 3: 10 nets routed again      ... finds 3 markers
   round 4: 6 nets routed again       ... finds 2 markers
   round 5: 4 nets routed again       ... finds 0 markers

Every marker was Corner Spacing on M2 or M3. Rounds 2 to 5 took 355, 270, 238 and 161 s. In each of them the
router itself ended with four markers (M2 spacing and end-of-line) between net3175, which it routed, and
_44918_, which it held, and the checker on the written database, with both as ordinary wiring, found none
there. At commit bdec68a such a marker stopped the stage. It now goes to the next round, which takes both nets
if the checker confirms it.

The build at 3df0978 gave the checker only the 42 nets that the router was given. Its rounds fell 19, 6, 3, 2
and 0, and the whole sign-off run then found two corner-spacing misses against _10621_ and scan_en_tree_0_66,
two of the 30 nets wired besides. At 1961565 the checker reads those too: its first round found the same 19
markers and those two, and the rounds took all of them to zero. Eight rounds are allowed, and five were used.

Extracted again, the block has no pin over 288 ps, setup +17.9 ps and hold +5.3 ps (``13_eco.after.rpt``). The
stage adds no supply shape. The grid stage lengthens the 233 M7 strap ends that pdngen leaves with 4 nm of M7
past the last V7 cut (flow/scripts/strap_ends.tcl).

Repeatability
-------------

A rebuild of release 1.0 from a checkout at another path, in an empty build folder and at the same 8
threads, gave other views, and its whole sign-off run failed rebuilt. To find where two builds part, each stage
of the release build was run again on this machine from the release build's own input database, at 8 threads,
and its output was compared with the release build's by ``scripts/repeat/digests.py``. A database is written
as DEF, which holds the netlist, placement, clock tree and routing and no date, and the DEF is hashed. A
netlist is hashed as written, and a GDS with its dates set to zero.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - run again from the release build's input
   * - 1_synth
     - at another checkout path: the netlist differs only in Yosys's source marks, which hold the path from
       the flow's folder to the checkout
   * - 2_floorplan to 10_cts
     - equal DEF, and an equal database file but for 9_repair, whose database numbers some nets one higher
   * - 11_stitch
     - chains differ from the first flop on; 5,639 and 23 hold buffers against 5,635 and 22
   * - 12_route
     - equal DEF: equal guides and global-route slack, the detailed router's five iterations with the same
       markers (13,544, 1,385, 675, 25, 0), 6,884 s beside other runs
   * - 13_eco
     - equal DEF: the same changes, the same five routing rounds (21, 6, 3, 2 and 0 markers) and the same
       extracted slack, 2,885 s beside other runs

The stitch stage took the scan flops in the order of their object handles (``lsort -unique`` on the handles),
and a handle holds the object's address, which changes from run to run. The chains, and with them the hold
repair, followed the addresses. The flops are now sorted by name, and so are the nets that the repair stage
destroys, whose order decided which database ids the next nets reuse (the 9_repair difference).

Two runs of the fixed stitch stage from one database then gave equal chains, repairs and positions, but
``optimize_mirroring`` at the stage's end had mirrored two clock-tree delay buffers in one run only (16,298
against 16,296 cells). Two clean builds at different paths differed the same way in four cells, after
every cell had been given its row's orientation ahead of the mirroring. In a fresh session, that is a
session that has only read the libraries, the database and the constraints, ``optimize_mirroring`` repeated
in every run: eight runs on the release build's 10_cts, six on a stitched database, and four on the two
builds' stitched databases, which gave four equal results. Mirroring therefore moved to the start of the route
stage, after each cell takes its row's orientation at its own location (``setOrient`` keeps the origin, so the
location is set again). The repair stage still mirrors at its end; its output was equal in all four builds
compared here.

Synthesis now removes Yosys's source marks from the netlist that the stages read, and the stage hashes name
their files from the checkout's root, so that a build folder serves a checkout at any path. Synthesis in two
checkouts at different paths gave byte-equal netlists and equal stage hashes.

glibc picks its exp, log and pow by the processor's features. The placement and the fixed stitch stage run
with the baseline variants (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``), as on a processor without FMA,
gave the same outputs as with the FMA variants of this machine, so no setting was added for them.

Two clean builds of the fixed flow were made side by side in empty build folders, from checkouts at different
paths (/var/cache/frx-b1/repo and /var/cache/frx-b2/work/repo), every stage on 8 threads: the release 1.0.1
build and a second one. The second build's route stage ran after the first one's, for want of memory for two
detailed routes at once, and its ECO stage after the first build's release runs. Both were compared with
runs/stage_digests.txt, which ``make stage_digests_record`` wrote from the first build:

.. code-block:: text

   second build, to the GDS:   PASS repeat: 15 stages, 1_synth to final, equal to runs/stage_digests.txt
   CI dry run of e3db91a, to 9_repair:   PASS repeat: 9 stages, 1_synth to 9_repair, equal to runs/stage_digests.txt
   release 1.0 build:   FAIL repeat: the first stage that differs from runs/stage_digests.txt is 1_synth

Both builds inserted 5,649 and 23 hold buffers in the stitch stage and 325 at global route, and their detailed
routers gave 13,808, 1,593, 624, 5 and 0 markers. Their ECO stages made the same changes and routing rounds
(3 and 0 checker markers), and their GDS files are equal but for dates. ``make views`` on the second build
gave a LEF, Liberty views and SDC files byte-equal to those committed from the first, and ``signoff run
signoff/frx.toml --only rebuilt`` there passed (7 of 7 items). Its whole sign-off run was not made.

Pictures
--------

runs/final.png (``make layout_image``) shows the routed metals of the final GDS, and runs/final_units.png
(``make unit_image``) the final database with the cells coloured by unit, the memories, and the clock gates
and tree buffers marked. Both are generated files, drawn from the build of 664b32c. runs/congestion.png is
drawn by ``make congestion_map`` and is still that of the release 1.0.1 build.
