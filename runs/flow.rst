Full flow of the frozen RTL to GDS
==================================

The frozen RTL (commit ae432a2) was taken from synthesis to GDS by ``make signoff`` in one build folder, with
the flow scripts of commit 97b8029. Every stage ran on 8 threads (FLOW_THREADS), as CI's ``make place``
does. Stage times are from ``build/flow/times.txt``.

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
     - ideal clocks, TNS 0; repair_design keeps 20% of the slew limit; 13 min placement, 2 min repair
   * - 10_cts (tree)
     - 
     - -71.5 ps
     - -68.9 ps
     - before repair; gate groups, memory branches and register padding trimmed (19 min)
   * - 11_stitch (chains, repair)
     - 61,503
     - +13.4 ps
     - +12.4 ps
     - 5,667 hold buffers; trims repeated after the stitch and after its repair (17 min)
   * - 12_route, global route
     - 61,822
     - -3.9 ps
     - +12.7 ps
     - after the repair at global route (+8.3 and +2.6 ps before it; 309 hold buffers and 10 slew buffers),
       zero overflow, no slew, capacitance or fanout miss
   * - 12_route, detailed route
     - 61,822
     - see sign-off
     - see sign-off
     - 0 router markers after seven iterations, 408,109 um of wire, 112 minutes and 24.3 GB
   * - 13_eco
     - 61,833
     - +14.1 ps
     - +5.3 ps
     - on the extraction: 4 SLVT swaps and 11 buffers, 71 nets routed again (9 min, 11.5 GB, 0 markers); hold was +3.2 ps before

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
     - 217.5 ps (202.5 to 236.3)
     - 344.9 ps (323.9 to 365.5)
     - 208.6 ps (191.1 to 229.5)
   * - core_clk skew over 8,942 flops
     - 40.2 ps
     - 33.8 ps
     - 41.6 ps
     - 38.4 ps
   * - axi_clk mean less core_clk mean
     - +5.3 ps
     - +9.2 ps
     - +26.7 ps
     - +17.9 ps
   * - memory clock pins ahead of the core flops' mean
     - 54.8 to 64.0 ps
     - 28.2 to 38.8 ps
     - 55.7 to 64.6 ps
     - 28.9 to 36.8 ps

The tree as built had 74.1 ps of skew over the core flops in the flow's own estimate, with whole clock gate
groups up to 35 ps late. Five rounds of gate trims (27 gates moved up the tree, 33 given a delay buffer in the
first round) brought it to 41.0 ps; three gate groups of 71 plane registers stay 24 to 26 ps late, because
no buffer within 20 um above their gates arrives early enough. The memory branches reached 56 to 63 ps ahead
in four rounds, and 20 SLVT pads brought axi_clk to the core mean. After the stitch and its repair the trims
ran again (``11_stitch.clock.rpt``). axi_clk then stood +9.2 ps from the core mean at FF, over the 8 ps that
the layout checks allow, since the pads' delay falls from SS to FF faster than the core tree's.

The ECO stage was to settle it on the extracted parasitics, and read -6.5 ps at SS and -0.2 ps at FF there, so
it moved two pads to LVT (-0.8 and +1.5 ps in its own reading). The final database reads +26.7 ps and
+17.9 ps. Each pad's net bore its pad's name, and the SPEF reader of the ECO session left those 20 nets without
parasitics, so the stage saw the pad chain without its wires. The views' own check found the same nets
unannotated, and the stage 14_names after the ECO renames them, but the ECO stage had already judged the pads.
The fix is to rename ahead of the ECO stage's extraction. ``make layout_checks`` fails on this figure; the
core skew, the memory leads and every sign-off clock check pass on the final database.

Scan and hold buffers
---------------------

Chains are stitched after the tree, whole leaf clock nets at a time: 15 core chains of 590 to 606 flops and the
register chain of 79 (``11_stitch.rpt``). ``make scan_shift`` flushed all 16 chains (9,021 flops, 670 shift cycles) on the final database.

The stitch's repair added 5,667 hold buffers and the repair at global route 309 more. The reading that they
sat between pipeline stages behind different clock gates did not hold once the gate groups were balanced: the
count stayed about where it was. By the driver at the head of each string, 2,291 follow input ports (the plane
links and the register interface, whose minimum input delay is 0 against the mean clock arrival, so each
input needs about 30 ps of delay to its flop at FF), 2,682 follow a flop output (most on scan hops and on the
plane receivers' own registers), and 694 follow other logic. By the pin they end on (``11_stitch.hold_buffers.rpt``):

.. code-block:: text

   5667 hold buffers, by the pin they end on
     3451  logic
     1152  g_plane[*].u_plane_rx D
      418  g_plane[*].u_sram memory
      188  g_plane[*].u_plane_rx SI
      177  g_column[*] SI
      110  g_column[*] D
       92  u_deskew_ctl SI
       23  u_egress SI
       18  u_locator SI
       16  g_plane[*].u_plane_rd SI
       11  u_csr SI
        9  u_locator D
        1  u_core_rst_sync SI
        1  u_csr D

Routing
-------

Global routing ends with zero overflow on every layer (``12_route.grt.rpt``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              530433        250923           47.31%             0 /  0 /  0
   M3              727724        271017           37.24%             0 /  0 /  0
   M4              562240         98182           17.46%             0 /  0 /  0
   M5              561165         35744            6.37%             0 /  0 /  0
   M6              390424         35735            9.15%             0 /  0 /  0
   M7              264562           305            0.12%             0 /  0 /  0
   Total          3036548        691906           22.79%             0 /  0 /  0

The congestion map (runs/congestion.png, ``make congestion_map``) counts the router's guides on gcell
boundaries. It is an estimate, and has no gcell over 100%:

.. code-block:: text

   layer  dir  adjust  capacity    demand   mean    max   >80%  >100%
   M2     H      0.25    591046    252984    48%   100%   6811      0
   M3     V      0.25    763253    274490    40%   100%   4689      0
   M4     H      0.25    578072    100759    19%   100%    286      0
   M5     V      0.25    617223     35044     6%   100%    294      0
   M6     H      0.25    400096     36174     9%   100%    744      0
   M7     V      0.25    274250       335     0%    50%      0      0

Detailed routing took seven iterations (13,591, 1,407, 685, 15, 2, 2 and then 0 violations), 112 minutes on 8
threads with a peak of 24.3 GB, and left 408,109 um of wire.

ECO
---

The ECO stage (``13_eco``, flow/scripts/eco.tcl) extracts the routed database in a session of its own and
reads the SPEF for both corners. It judged the routed block at setup +14.1 ps and hold +3.2 ps, under its 5 ps
margin, with 8 pins over 288 ps, 10% under the 320 ps slew limit (``13_eco.before.rpt``). In order, it:

- lengthened 233 M7 strap ends by 40 nm past the V7 array they end on. pdngen ends an M7 strap at the edge of
  the bottom M8 strap, leaving 4 nm of M7 past the last cut against the 11 nm of V7.M7.EN.1. A DRC run on the
  stitched database found 87 such misses in its 54 windows, and none once the ends were lengthened.
- checked the clock trims on the extraction (``13_eco.clock.rpt``). axi_clk stood -6.5 ps from the core mean at
  SS and -0.2 ps at FF, and two pads moved to LVT (-0.8 and +1.5 ps). Three memories led by only 50.8 to 54.4 ps,
  and a stage of each moved to SLVT, after which all ten led by 55.8 to 64.6 ps.
- moved the drivers of the nets over 288 ps to SLVT (4 plane read registers), then ran repair_design and a
  hold repair inside an incremental global route: 1 buffer for slew and 10 hold buffers.
- legalized only the 11 new cells, and routed the 22 nets whose pins changed and the 49 whose M1 or M2 wire lay
  beside a new cell, with the other 62,165 nets held as fixed special wiring: 541 s, peak 11.5 GB, 84, 20,
  1, 1 and then 0 violations (``13_eco.route.rpt``). The router also wired 28 nets that had no wire before
  (scan_en tree nets among them); no net lost its wire.

Extracted again, the block has no pin over 288 ps, setup +14.1 ps and hold +5.3 ps (``13_eco.after.rpt``).

Pictures
--------

runs/final.png (``make layout_image``) shows the routed metals of the final GDS, and runs/final_units.png
(``make unit_image``) the final database with the cells coloured by unit, the memories, and the clock gates
and tree buffers marked. runs/congestion.png is drawn by ``make congestion_map``. All three are generated
files.
