Trial synthesis and the number of Forney units
==============================================

The first synthesis of the full RTL (ORFS, slow corner, LVT with SLVT allowed, flops mapped to DFFHQNx1 so
that each has a scan twin, clock gates inferred) was repeated with each allowed number of Forney units per
byte column. The counts are of standard cells, without the ten memories.

.. list-table::
   :header-rows: 1

   * - FORNEY_UNITS
     - cells
     - flops
   * - 4
     - 53,367
     - 8,899
   * - 3
     - 50,772
     - 8,679
   * - 2
     - 48,040
     - 8,459

One unit in each of the four columns costs about 2,720 cells and 220 flops, almost all of it the four GF(2^8)
multipliers of the unit and their coefficient registers. Placement of a partial netlist had added 0.8% to
the synthesised count, so three units came nearest the 50,000 placed cells of the requirements (about 51,200,
against 48,400 for two and 53,800 for four). FORNEY_UNITS was set to 3.

The model check of the deskew protocol then added the write-grant rules and the deskew control grew its
input capture, about 2,700 cells in all. The full RTL now synthesises to 53,453 cells at three units and
places at 52,858. With the same RTL two units would synthesise to 50,627 cells and place at about 50,100,
which is nearer 50,000. The choice is left at three units until RTL freeze, because the clock tree and hold
repair still to come add cells to both, and it is listed as open in the README.
