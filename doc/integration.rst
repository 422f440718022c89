Presteigne-FRX integration
==========================

Presteigne-FRX is handed to the top level as a hard macro, one instance per fabric port and 32 in the switch
ASIC. Its ports and registers are specified in *Presteigne-FRX interface*, and its floorplan and budgets in
*Presteigne-FRX specification*. These notes list what the top must provide and what it may rely on.

The macro is built with ``FORNEY_UNITS`` at 3. The parameter sets no port, and a cell with more than three
erased data planes leaves as a lost cell.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - the routed block with the memories' layout
   * - LEF
     - abstract with pins, obstructions on M1 to M7 that leave the reserved M7 tracks open, and the supply
       pins on M9
   * - Liberty, SS and FF
     - timing models at the two sign-off corners, each written in its own session from constraints without
       driving cells, so that no arc holds a port driver
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - parasitics of the routed block at each corner, for flat timing at the top
   * - SDC
     - the block's functional and shift constraints

The memory model has only a typical timing view, so the block's constraints derate its arcs by 10%. The
Liberty views carry no derate of their own (``write_timing_model`` applies none), and no path between a
port and a register passes through a memory pin, so the derate reaches the top only through the handed-off
SDC. Each Liberty view gives one clock-to-output table per output, from the latest path, so at FF it can be
up to 47 ps later than the earliest path (``s_axi_arready``; 13.8 ps on ``eg_valid``), and a hold check at
the top against it is optimistic by that much. Flat timing with the netlist, SPEF and SDC has no such
error. The LEF leaves a band of 0.096 um open on M7 around each reserved track, and the two SPEF files are
equal because the platform gives one RC corner. The SDC is written resolved, without the sign-off helper
that the block's own constraints source, and its port budgets name the clock pins of two registers inside
the block as reference pins, so it serves only with the block's own netlist. The views are built by ``make views`` from the routed
database, each read back after it is written, and until the block signs off they come from its best routed
run, which the README names.

Clocks
------

``clk`` (1.125 GHz) and ``axi_clk`` (562.5 MHz) must both come from the top's clock controller, from the same
source, with ``axi_clk`` rising with every second rising edge of ``clk``. The block has no divider and treats
paths between the two clocks as paths of one core period. The skew between the ``clk`` and ``axi_clk``
pins must be at most 10 ps at each corner, and the top must check it at every instance. The block's
constraints already add those 10 ps to the uncertainty of its crossing paths. Both pins sit together at the
middle of the south edge.

The block's core tree has an insertion of 343 ps at SS and 206 ps at FF (mean over the flops) and
its ``axi_clk`` tree is padded to match. The top balances its registers on the block's ports against the
latency that the Liberty views give.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the register domain. Both are active low and asynchronous
at the pin, and each passes through a two-flop synchroniser inside the block. Each must be held low for at
least four cycles of its clock. They may be released in either order, and either may be applied alone in
operation. The register interface takes no transfer while either domain is in reset, and it stays silent
rather than answering with an error. A core reset stops it from the first ``axi_clk`` edge at least four
``clk`` edges after ``rst_n`` is sampled low, as the interface specification gives under Clocks and resets.

Port timing
-----------

The budgets below are the specification's limits, counted from the mean clock arrival at the block's port
registers. The top must meet the external part.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - external delay
   * - ``plP_data``, ``plP_valid``, ``plP_sos``
     - ``clk``
     - inputs arrive at most 355 ps after the edge (link receivers abut the west edge)
   * - ``eg_data``, ``eg_seq``, ``eg_lost``, ``eg_last``, ``eg_valid``
     - ``clk``
     - outputs are valid 444 ps after the edge, leaving 445 ps for the route to the switch core across the
       die
   * - ``eg_ready``
     - ``clk``
     - arrives at most 445 ps after the edge
   * - ``s_axi_*``
     - ``axi_clk``
     - 890 ps in each direction, of the 1,778 ps period
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - shift clock
     - 2.0 ns, half of the 4.0 ns shift period

Hold is met with a minimum external delay of 0. Each output comes straight from a register, and no input
reaches an output through logic alone. The drivers and loads assumed at the ports are given in the
specification's table of drivers and loads.

Physical
--------

The plane pins are on the west edge in plane order from north to south, the egress pins on the east edge, and
the AXI4-Lite, clock, reset and scan pins on the south edge. The top's link receivers must abut the west edge
next to their plane's pins.

The block leaves every third M7 track free for the top's routes across it. The reserved tracks lie at
x = 0.016 + 0.192k um from the block's origin, the first of the M7 tracks (offset 0.016 um, pitch 0.064 um)
and every third after it. The top must place the block, unmirrored in x, at an origin that puts these tracks
on the top's reserved tracks.

M8 and M9 carry power. The block's supply pins are on M9, where the top connects its grid to them.
The static drop limit of 3% per rail is shared between the levels because their drops add. The block keeps its
own drop, from its M9 pins to the cell rails, within 1%, with 2.5 mW assumed for each memory. The top must
keep the drop from its bumps to the block's M9 pins within 2%.

Scan
----

The block has 16 scan chains, ``scan_in[14:0]`` and ``scan_out[14:0]`` in the core domain and
``scan_in[15]`` and ``scan_out[15]`` in the register domain, with ``scan_en`` common to all. The top drives
``scan_en`` low in functional operation. In shift mode both clock pins run at 4.0 ns.
