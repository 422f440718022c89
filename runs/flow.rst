Full flow of the frozen RTL to GDS
==================================

The frozen RTL (commit ae432a2) was taken from synthesis to GDS by the stage scripts of commit 9d41890, at
the fixed outline, in one build folder. Stages 2 to 11 ran on 4 threads and the route stage on 8. A rerun of
``make route`` at the default of 8 threads throughout will not repeat the placement exactly.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - note
   * - 9_repair (placement)
     - 53,949
     - +74.7 ps
     - n/a
     - ideal clocks, TNS 0; includes 658 tie cells, 629 port buffers and the scan_en tree of 585 buffers
   * - 10_cts (tree)
     - 55,623
     - -44.7 ps
     - -63.1 ps
     - before repair, placement parasitics
   * - 11_stitch (chains, repair)
     - 61,060
     - +16.3 ps
     - +12.7 ps
     - 5,417 hold buffers (9,129 in the first pass, with chains ordered by placement alone)
   * - 12_route, global route
     - 61,275
     - +8.7 ps
     - +11.6 ps
     - after the repair at global route (setup -24.1 ps before it), zero overflow, no slew or capacitance miss
   * - 12_route, detailed route
     - 61,275
     - see sign-off
     - see sign-off
     - 0 router markers after the fourth iteration, 405,804 um of wire, 101 minutes and 24 GB

Cell counts are standard cells without the 4,698 taps and the 94,656 fill and decap cells. 2,462 cells
(4.0%) are SLVT. Slack is at SS for setup and at FF for hold, both corners in one session.

The per-stage figures come from the stage reports in the build folder (``9_repair.slack.rpt``,
``10_cts.slack.rpt``, ``11_stitch.slack.rpt``, ``12_route.slack.rpt``).

Scan
----

Chains are stitched after the tree, whole leaf clock nets at a time. The core chains hold 585 to 607 flops
with 31 to 69 leaf changes each, and the register chain 79 flops with 7. The Manhattan length of a core chain
is 1,530 to 2,420 um, against 780 to 1,290 um when the chains followed placement alone, in exchange for 3,700
fewer hold buffers. ``make scan_shift`` flushed all 16 chains of the stitched database and of the routed
database (16 of 16 passed on each, 671 shift cycles).

Clock trees
-----------

From ``make clock_report`` on the stitched database (placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - core_clk insertion, mean (min to max)
     - 343.1 ps (298.4 to 391.5)
     - 205.7 ps (177.0 to 236.5)
   * - core_clk skew over 8,942 flops
     - 93.1 ps
     - 59.5 ps
   * - axi_clk insertion, mean, skew
     - 358.0 ps, 4.5 ps
     - 204.4 ps, 3.7 ps
   * - axi_clk mean less core_clk mean
     - +14.9 ps
     - -1.3 ps
   * - memory clock pins ahead of the core flops' mean
     - 31.4 to 72.4 ps
     - 19.6 to 44.2 ps

The padding brought axi_clk within +0.6 ps of the core mean at the tree stage. The stitch and its repair
moved the core mean from 352.1 to 343.1 ps and the register mean up by 5 ps, which leaves +14.9 ps at SS.
Memories of planes 0 and 4 to 7 are 60 to 69 ps ahead at SS, as the design review asks (R10). Planes 1 to 3
are only 31 to 39 ps ahead, because no tree net near them arrives early enough, and planes 8 and 9 are 72 ps
ahead. ``make layout_checks`` fails on these two figures (axi_clk at most 8 ps from the core mean, memories
50 to 70 ps ahead at SS); sign-off hold is met at every corner regardless.

Routing
-------

Global routing ends with zero overflow on every layer (M2 47.1%, M3 37.9%, M4 17.8%, M5 5.6%, M6 8.8%,
M7 0.01% of the router's resources). The congestion map (runs/congestion.png, ``make congestion_map``) is
drawn from the router's guides and counted on gcell boundaries as the router counts. It is an estimate, within
1% of the router's demand and 6% above its capacity, with no gcell over 100%.

.. code-block:: text

   layer  dir  adjust  capacity    demand   mean    max   >80%  >100%
   M2     H      0.25    591046    252046    48%   100%   6663      0
   M3     V      0.25    763257    277548    40%   100%   4419      0
   M4     H      0.25    578072    101915    19%   100%    301      0
   M5     V      0.25    612830     29244     5%   100%     42      0
   M6     H      0.25    399832     34650     8%   100%    571      0
   M7     V      0.25    280563        95     0%    25%      0      0

Detailed routing needed four iterations (13,690, 1,423, 714, 15 and then 0 violations). The reserved M7
tracks stay free on the GDS: ``make layout_checks`` finds 0 of 2,138 M7 shapes, 4,916 V6 cuts and 8,568 V7
cuts on or within a spacing of the 956 reserved tracks.

ECO
---

The ECO stage (``13_eco``, flow/scripts/eco.tcl) works on the routed database without moving a cell or a
signal wire. A first version repaired the 10 nets over the slew limit with buffers (14 inserted, 102 cells
new, resized or moved) and routed 172 nets again inside an incremental global route. The detailed router
then took up the whole block and reported 0.8 and then 1.3 million markers in its first pass, and the run was
stopped. The stage now does two things:

- Each net whose extracted slew at SS is within 10 ps of the 320 ps limit gets its driver's SLVT twin, which
  has the same footprint and pins. 15 flops of the plane read registers (planes 1, 5 and 6) were swapped.
  Three pins stay between 310 and 318 ps (``13_eco.after.rpt``).
- The supply grid gets 460 more M7 straps on the free tracks, four periods apart and clear of the 30 signal
  shapes on M7 and its vias, with 13,794 V6 and V7 cuts, and an M8 pair over the top rows (y = 121.9 and
  124.3 um) joined to every M9 and M7 strap of its net by 546 cuts. M7 and M8 carry no other signal wire
  there, so nothing is routed again.

The extraction that finds the slew misses runs in a session of its own. Run in the stage's own session,
extract_parasitics dropped the router's patches, and the database and DEF written afterwards broke the
minimum-area and corner-spacing rules (about 22,000 router-rule misses in the sign-off routing check) and
lost six M2 segments in the GDS.

runs/final.png is drawn from the final GDS by ``make layout_image`` and runs/congestion.png by ``make
congestion_map``; both are generated files.
