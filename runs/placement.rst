Placement at full size
======================

The full RTL at FORNEY_UNITS 3 was taken from synthesis through the project's stages (floorplan, memories,
pins, taps, power grid, scan flop replacement, global placement, repair) with ``make place`` on 8 threads.
Timing is at the slow corner with 5% derate on cells and nets, 10% on the memories' typical-only Liberty, 27 ps
of setup uncertainty and ideal clocks. The early sign-off run (``signoff run signoff/frx.toml --early
build/flow/9_repair.odb``) gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing, and ``make check_floorplan`` passed all 22 of its checks.

.. list-table::
   :header-rows: 1

   * - figure
     - partial netlist
     - full netlist
   * - cells placed
     - 33,321
     - 52,858 (plus 4,698 taps and 10 memories)
   * - starting utilization
     - 46.0%
     - 46.00% (cells after scan flop replacement plus memories, over the core)
   * - die
     - 160 x 114 um
     - 183.38 x 130.95 um (1.400:1)
   * - WNS, TNS
     - +10.1 ps, 0
     - +62.9 ps, 0
   * - hold before the tree
     - -16.7 ps
     - -18.5 ps
   * - global route overflow
     - 0
     - 0
   * - SLVT share
     - 8.6% (synthesis)
     - 4.0%

The worst paths all start at the release pointer of the deskew control, one scan flop that feeds the ten
receivers' window tests and the control's own oldest-slot and hold logic::

    u_deskew_ctl.release_ptr[5]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   17.7 fF  222.3 ps slew  150.9 ps
    ...
    u_deskew_ctl.hold[1]$_SDFFE_PN0P_/D                                 arrival 763.1 ps
    required 826.0 ps                                                   slack 62.9 ps (MET)

The worst slack of each unit at the D pins of its flops:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - worst slack (ps)
   * - deskew control
     - 1,909
     - 62.9
   * - plane receivers
     - 3,361
     - 69.9
   * - egress
     - 422
     - 114.3
   * - locator
     - 370
     - 182.3
   * - plane read registers
     - 320
     - 187.6
   * - columns
     - 2,096
     - 197.9
   * - registers (AXI4-Lite)
     - 539
     - 233.9

Global route of the placed design had no overflow. Usage by layer was M2 42.5%, M3 33.8%, M4 12.9%, M5 3.4%,
M6 8.0% and M7 0.01%, because every third M7 track is blocked for the top level.

The placer first pulled the plane read registers out of their memory channels into the band (none of the 32
flops of the north row stayed). A fence made global placement diverge (GPL-0305), so the global placement
stage now moves each read register, found from the memory's read data pins, into its channel, and
legalisation leaves all 320 flops 2.6 to 5.0 um west of their memory's pins.

The layout picture is ``runs/place.png``: memories grey, plane receivers blue, read registers cyan, deskew
control orange, locator red, the four columns green and purple, egress pink, registers olive, other cells dark
grey.

Synthesis left 14 inferred clock gates with their enable tied high, on the 448 flops of the register
block's counters. OpenSTA passes no edge through such a gate, so those flops were untimed in these figures,
and check_setup did not report them. They showed up as unconstrained scan inputs once the chains were
stitched. The stitch stage now removes the 14 gates, and the synthesis script still has to stop creating a
gate for a constant enable. Until then the WNS above leaves out the counters' paths.

Not judged here: hold (no clock tree yet), the power grid's DRC and IR drop, routing. The release pointer
path is the first to fix if the clock tree takes more margin than expected, by a registered copy of the
pointer in each receiver.

Checks seen to fail
-------------------

Each flow check was run once on a planted fault, on copies of the scripts, and stopped the flow:

.. list-table::
   :header-rows: 1

   * - fault planted
     - stage
     - result
   * - ``set_load 3.5 [get_ports pl10_data*]`` added to the SDC
     - floorplan
     - exit 1, ``get_ports pl10_data* matches nothing``
   * - output delays of ``eg_*`` removed
     - floorplan
     - exit 1, check_setup lists the egress outputs as unconstrained
   * - memory channels 4.32 um too narrow (memories overlap)
     - memories
     - exit 1, ``g_plane\[1\].u_mem overlaps another memory``
   * - memory grid without its M4 to M5 connection
     - power grid
     - exit 1, PSM-0039 and PSM-0069 on ``g_plane\[8\].u_mem/VDD``
   * - plane 3 memory mirrored to MY and ``pl0_data[0]`` moved to the east edge
     - ``make check_floorplan``
     - exit 1, memory_3, pin_sides and plane_order fail
   * - plane read registers left where global placement put them
     - ``make check_floorplan``
     - exit 1, read_registers fails

The first four and the mirrored memory were planted on a development netlist of the flow, before the plane
receiver and deskew control existed; the read-register case on the partial netlist. They were not repeated
on the full netlist.

Memories on the M4 tracks
-------------------------

After the first routing attempt (cts_route.rst) the memory stage moved both rows onto the M4 track grid, by
0.024 um up in the south row and 0.030 um down in the north row. ``make ci`` rebuilt the flow from a clean
checkout of commit 533a8e6:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 7818f87
     - commit 533a8e6
   * - cells placed
     - 52,858
     - 53,317
   * - WNS, TNS
     - +62.9 ps, 0
     - +10.0 ps, 0
   * - worst functional unit (deskew control)
     - +62.9 ps
     - +101.9 ps
   * - SLVT share
     - 4.0%
     - 4.3%

The worst path of the second run is the scan enable, from the ``scan_en`` input through a chain of 26
repair buffers to the SE pin of a coefficient flop in column 1 (+10.0 ps). The functional paths all gained: the deskew
control has +101.9 ps, the receivers +120.5 ps, the egress +108.3 ps. Placement is not stable against small
changes at this size, and the scan enable needs a buffer tree of its own rather than the chain that
repair_design builds.
