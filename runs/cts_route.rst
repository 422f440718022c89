First scan stitch, clock trees and routing attempt
==================================================

The placed database of the full netlist was taken through the new stages (``10_stitch``, ``11_cts``,
``12_route`` in mk/flow.mk) in a separate build folder. Skew and insertion come from
``scripts/clock_report.tcl`` with one corner loaded in each session; slack is with placement parasitics unless
stated.

Scan stitch: chains 0 to 14 hold 596 or 597 core_clk flops each and chain 15 the 79 axi_clk flops. Every chain
starts and ends near the scan ports on the south edge, and none ends on a synchroniser's first stage. SDFHx1
has only QN, so a chain of odd length (3 and 11) returns its input inverted. The stage also removes the 14
clock gates that synthesis left with a constant enable, which puts the 448 counter flops under timing.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, TNS after the tree (second run)
     - +14.4 ps, 0
     - +189.4 ps, 0
   * - hold WNS, TNS
     - +25.8 ps, 0
     - +9.4 ps, 0
   * - core tree insertion, mean of the flops
     - 340.4 ps
     - 204.1 ps
   * - core tree spread at the flops
     - 85.5 ps
     - 55.8 ps
   * - axi_clk tree against the core mean (R9)
     - +6.8 ps
     - -5.4 ps
   * - memory clock pins against the core mean (R10, aim -60 ps)
     - -21 to -78 ps
     - -20 to -58 ps

The memories are taken off the tree before it is built and tapped from it afterwards. Two memories of the
south row end only about 25 ps early, because no early tree net runs near them. The run added 9,129 hold
buffers, giving 63,668 cells. Over half of the first run's hold buffers end on scan inputs, because the chains
follow placement alone and neighbours in a chain often hang off different leaves; ordering each chain by
leaf clock net comes next.

Global route finished with zero overflow (M2 45.5%, M3 36.8%, M4 16.8%, M7 0.02%). With global-route
parasitics setup fell to -54.9 ps on the SE pins of the counter flops, whose scan_en net reaches them with
425 ps of slew. A repair after global route, tried on a copy, brought it to -21.1 ps; it is now part of
route.tcl but has not run as a stage.

Detailed routing stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net g_plane\[5\].u_plane_rx.wr_data\[5\] ...
    Failed to find a path between pin g_plane\[5\].u_sram.u_macro/wdata_in[5] and source aps

All 21 failing nets end on memory pins. The memories stand half an M4 pitch off the M4 tracks (0.024 um in
the south row, 0.030 um in the north row), so a pin has no legal approach. Moving the south row up by 0.024 um
in a scratch copy routed it cleanly. The memory placement (macros.tcl) now moves each row onto the M4 track grid (south row to y = 1.104 um,
north row to 96.240 um), and ``make check_floorplan`` holds every memory's pins to the M4 tracks: on the
placement of commit 7818f87 it failed all ten memories, and on the moved rows it passes them. The moved
placement has not been routed yet, so no routed database, DRC count or GDS exists.
