Presteigne-FRX specification
============================

Presteigne-FRX is the erasure-decoding fabric-plane receiver of one switch port. It terminates ten plane
links, checks and aligns the stripes of each cell in ten deskew memories, rebuilds the six data stripes from
any six good planes with an erasure-only Reed-Solomon decoder, and hands each cell to the switch core as eight
192-bit beats. The switch ASIC holds 32 copies. The block is hardened as one flat ASAP7 macro closed at
1.125 GHz. What is seen at its ports and registers is specified in *Presteigne-FRX interface*. This
document gives its structure, floorplan, clocking and budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - core clock (``clk``)
     - 1.125 GHz, 889 ps, setup uncertainty 27 ps, hold 8 ps
   * - register clock (``axi_clk``)
     - 562.5 MHz, divided from the core clock at the top
   * - corners
     - SS 0.63 V 100 C with 5% derate for setup, FF for hold
   * - link rate
     - one 192-byte cell every 10 cycles (172.8 Gb/s)
   * - decoder rate
     - one cell every 8 cycles
   * - latency, read address to egress register
     - at most 10 cycles without backpressure
   * - size
     - about 50,000 placed cells (estimate) and ten 128x64 two-port memories
   * - outline
     - 1.4:1, 46% starting utilization, fixed at RTL freeze
   * - routing
     - signals on M2 to M7 with every third M7 track left to the top, power on M8 and M9
   * - static IR drop
     - 3% per rail, shared with the top
   * - scan
     - full scan, 16 chains, shift at 250 MHz
   * - Vt mix
     - SLVT at most 35% of cells

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 50 24

   * - unit
     - copies
     - function
     - place
   * - ``frx_plane_rx``
     - 10
     - input register, framing, CRC-16, lock, assembly of 64-bit words, memory writes, filing
     - west edge, beside its pins
   * - ``frx_sram_2p``
     - 10
     - wrapper of the 128x64 two-port memory ``fakeregfile_128x64``, 32 slots of four words
     - north and south rows
   * - ``frx_plane_rd``
     - 10
     - plane read register, low then high half of each word, erased planes zeroed
     - channel beside its memory
   * - ``frx_deskew_ctl``
     - 1
     - flags (32 slots by 10 planes), pointers, write window, deadlines, resync, release, read sequencer
     - band between the memory rows
   * - ``frx_locator``
     - 1
     - erasure locator, unit assignment, Forney coefficients and lost decision, once per cell
     - band between the memory rows
   * - ``frx_column``
     - 4
     - gather, syndromes, evaluator, ``FORNEY_UNITS`` Forney units and lane steering for one byte column a
       cycle
     - full height, east of the memories
   * - ``frx_egress``
     - 1
     - egress register, skid register, ``advance``
     - east edge
   * - ``frx_csr``
     - 1
     - AXI4-Lite slave, ``CTRL``, ``TIMEOUT``, status, counters
     - south edge
   * - ``frx_icg``, ``frx_sync``, ``frx_gf_pkg``
     -
     - clock gate (ICGx1), two-flop synchroniser, GF(2^8) functions
     -

Each plane receiver registers its link, checks the CRC, runs its lock state machine and writes the four
payload words of a stripe into its memory at the slot of the stripe's sequence. At the trailer it files
the stripe as valid or erased in the flags of the deskew control. The deskew control releases the head cell
when all planes are settled or its deadline has passed, and hands the erasure mask to the locator. The locator
needs three cycles for Lambda, the unit assignment and the coefficients c(k,m). The four row reads of the cell
then follow on alternate cycles, all ten memories reading the same row. Each read gives two beats, since
each plane read register passes the low half and then the high half of its word. A column gathers its byte
of all ten planes (80 bits), forms the syndromes, the evaluator and the Forney values, and steers the
rebuilt bytes into the six lanes. The egress register takes 192 bits of lane data and the tag of the beat.

The per-cell parameters (Lambda_1 to Lambda_3, the coefficients, the unit assignment, the lost bit, the mask
and the sequence) are loaded into cell-parameter registers with the first read of the cell. Each column stage
that uses them keeps its own copy, loaded as the cell's first beat passes, so a cell boundary can lie
anywhere in the pipeline and the 152 bits of Lambda and coefficients reach the four columns with a whole
cycle of wire.

Pipeline and latency
--------------------

The latency limit of 10 cycles runs from the edge at which the memories sample a read address to the edge
at which the egress register takes a beat built from that read.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - stage
   * - 0
     - memories sample the read address, read tag register
   * - 1, 2
     - plane read register, low then high half, erased symbols zeroed, beside each memory
   * - 2, 3
     - column gather register, 80 bits per column (the crossing)
   * - 3, 4
     - syndromes
   * - 4, 5
     - errata evaluator
   * - 5, 6
     - Forney values
   * - 6, 7
     - lane steering
   * - 7, 8
     - egress register

The later beat of a read arrives at edge 8, two inside the limit. The two spare edges are kept for a repeater
stage on a crossing, should placement show the need, and never for logic. The register ``advance`` is high
when the skid register is empty. Each stage from the read request to the lane steering loads only when it is
high, through its stage clock gate, and a memory read is issued only with it. The egress and skid registers
are clocked in each cycle and load from ``eg_ready`` and their own valid bits, outside ``advance``, because the
skid can only empty through the egress register.

Logic depth is about ten XOR levels per stage, inside one period at SS. The GF(2^8) multipliers (six for the
evaluator and four for each Forney unit, about 100 in all at four units) and their XOR trees are most of the
logic. ``FORNEY_UNITS`` changes the number of multipliers and not the throughput.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - value
     - source
   * - flops
     - 6,000
     - estimate, replaced by the first synthesis
   * - standard cells
     - 40,000 to 55,000
     - estimate, replaced by the first synthesis
   * - standard cell area
     - 6,000 to 7,500 um2
     - estimate, replaced by the first synthesis
   * - scan flop growth
     - 437 um2
     - 6,000 flops at 0.073 um2 (SDFHx1 over DFFHQNx1)
   * - memory area
     - 2,809 um2
     - 10 x 8.36 x 33.6 um
   * - cell count ceiling
     - 100,000
     - twice the estimate

Floorplan
---------

Outline
~~~~~~~

Starting utilization is the cell area of the netlist after scan flop replacement plus the memory area, over
the core area. The outline follows from the estimate below and is fixed at RTL freeze from the scan-replaced
netlist of that synthesis run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - low estimate
     - high estimate
   * - cells, scan growth and memories
     - 6,000 + 437 + 2,809 = 9,246 um2
     - 7,500 + 437 + 2,809 = 10,746 um2
   * - core area at 46%
     - 20,100 um2
     - 23,361 um2
   * - core height, sqrt(area / 1.4)
     - 119.8 um
     - 129.2 um
   * - core width, 1.4 x height
     - 167.7 um
     - 180.8 um

The core edges are rounded to the 0.27 um row height and the 0.054 um site. An outline sized without the
scan growth would start at 48.3% in the low case, which is why the growth is counted.

Placement
~~~~~~~~~

.. code-block:: text

                              north edge
        +------+-------------------------------+-----------------------+
        | rx0  | mem0  mem1  mem2  mem3  mem4  |                       |
   pl0  | ...  | (pins face the read channels) |  column 0 .. column 3 | eg_*
   ..   | rx4  +-------------------------------+  full height          |
   pl9  | rx5  |  deskew control, locator      |          steering     |
        | ...  +-------------------------------+          egress       |
        | rx9  | mem5  mem6  mem7  mem8  mem9  |                       |
        +------+-------------------------------+-----------------------+
                 south edge: control and status, clk, axi_clk, s_axi_*, scan

The ten plane receivers form a column along the west edge, each beside its pins, plane 0 at the north.
The memories sit in two rows of five flush with the north and south core edges in the western part of the
core, planes 0 to 4 in the north row and 5 to 9 in the south row. Each is placed unrotated or mirrored so that
its pins (all on one vertical edge, on M4) face a channel that holds its plane read register. The rows take
2 x 33.6 = 67.2 um of the core height and leave a band of 52.6 to 62.0 um between them for the deskew control
and the locator. The four columns take the full core height east of the memory rows, side by side, with the
steering and egress registers against the east edge. The gather thus runs east out of the memory channels
(up to about the core width, 170 um) and the return to the egress stays short. The control and status block
sits on the south edge. The channel mouths between memories get soft blockages. These placements are a
start, to be confirmed by the congestion map of the first global placement.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 20 20

   * - edge
     - pins
     - count
     - pitch
     - layer
   * - west
     - ten planes of 34 (``plP_data``, ``plP_valid``, ``plP_sos``) in plane order, north to south
     - 340
     - 0.352 to 0.380 um
     - M4 (0.048 um tracks)
   * - east
     - ``eg_data``, ``eg_seq``, ``eg_lost``, ``eg_last``, ``eg_valid``, ``eg_ready``
     - 212
     - 0.565 to 0.609 um
     - M4
   * - south
     - AXI4-Lite 98, clocks 2, resets 2, scan 33
     - 135
     - 1.24 to 1.34 um over the full width
     - M5 (0.048 um tracks)

Each plane's 34 pins occupy a band of 12.0 to 12.9 um, which sets the height of its receiver. On the west
edge one pin uses about one M4 track in seven. ``clk`` and ``axi_clk`` sit next to each other at the middle of
the south edge, so that the top can hold their skew, and the AXI4-Lite pins sit in front of the control and
status block.

Clocking
--------

``clk`` and ``axi_clk`` come from the top's clock controller, with the same source and a fixed phase.
``axi_clk`` rises with every second rising edge of ``clk``. The block has no divider, so the register clock
is an input with a separate tree. Paths between the domains are ordinary synchronous paths of one core
period.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - tree
     - structure
   * - core
     - rooted at the ``clk`` pin on the south edge, wires on M5, stage clock gates hanging near their stages,
       insertion about 300 ps at SS (estimate, replaced by the clock tree run)
   * - memories
     - clock pins taken from a tap of the core tree about 60 ps ahead of the flops, connected after clock tree
       synthesis rather than left on a separate macro tree
   * - ``axi_clk``
     - small tree for the control and status block, padded at its root to the core tree's insertion

The memories need about 50 ps of hold at each corner on some 800 input pins. The early tap covers that
without hold buffers, which would otherwise number 2 to 5 per pin, and the memory paths have several hundred
picoseconds of setup to spare (see Memory timing).

ASAP7 has one RC set, so wire delay does not scale with the corner while buffer delay does. A tree padded with
buffers to match at SS is then early at FF by about 0.42 W, where W is the wire part of the core tree's
insertion (about 25 ps at W = 60 ps, estimate). The padding is therefore checked at both SS and FF, and hold
repair is budgeted on the paths between the domains.

The top must deliver ``clk`` and ``axi_clk`` to the pins within 10 ps of each other. The constraints add those
10 ps to the uncertainty of the paths between the domains, 37 ps for setup and 18 ps for hold, so such a
path has 889 - 37 = 852 ps less derates.

Port budgets
------------

The port delays count from the mean clock arrival at the registers. What remains for the block's cells
and wires is the period less the external delay, the setup uncertainty of 27 ps and the derate of the port
register's clock path (5% of an insertion of about 300 ps, 15 ps, estimate), divided by 1.05 for the derate
of the path itself.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 14 22

   * - ports
     - period
     - external
     - after uncertainty
     - after clock derate
     - path budget (/1.05)
   * - ``plP_*`` inputs
     - 889 ps
     - 355 ps
     - 507 ps
     - 492 ps
     - 469 ps
   * - ``eg_*`` outputs
     - 889 ps
     - 445 ps
     - 417 ps
     - 402 ps
     - 383 ps
   * - ``eg_ready`` input
     - 889 ps
     - 445 ps
     - 417 ps
     - 402 ps
     - 383 ps
   * - ``s_axi_*``
     - 1,778 ps
     - 890 ps
     - 861 ps
     - 846 ps
     - 806 ps

The plane inputs and the AXI4-Lite inputs go straight to an input register and the egress outputs come
straight from the egress register, so their budgets hold only a buffer and the wire to the edge.
``eg_ready`` is the tightest. It drives the egress and skid multiplexers, about 210 loads, through a local
buffer tree next to the east edge. With a minimum external delay of 0, each input path must also hold about
25 ps of delay for hold (8 ps uncertainty, the late derate on the capturing clock and the register's hold),
which the port buffer and its wire give.

Drivers and loads
~~~~~~~~~~~~~~~~~

The drivers and loads at the ports stand for the neighbours. The link receivers abut the west edge, the
switch core lies across the die from the east edge, and the AXI4-Lite master, the clock controller and the
reset and test logic are reached from the south edge. The table gives the values that the functional
constraints use now. Their derivation from the neighbours' cells and wire lengths is not written yet and
will come with the flow's port figures.

.. list-table::
   :header-rows: 1
   :widths: 30 28 18 24

   * - ports
     - neighbour
     - driver
     - load
   * - ``plP_*``
     - link receiver, abutting
     - BUFx2
     - 3.5 fF
   * - ``eg_*`` outputs
     - switch core, across the die
     -
     - 53 fF
   * - ``eg_ready``
     - switch core, across the die
     - BUFx4
     - 52 fF
   * - ``s_axi_*`` inputs
     - AXI4-Lite master
     - BUFx2
     - 17 fF
   * - ``s_axi_*`` outputs
     - AXI4-Lite master
     -
     - 18 fF
   * - ``clk``, ``axi_clk``
     - clock controller
     - BUFx4
     - 3.5 fF
   * - ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``
     - reset and test logic
     - BUFx2
     - 17 fF
   * - ``scan_out``
     - test logic
     -
     - 18 fF

Memory timing
-------------

The memory model has only a typical view (clock to output 218 ps, setup and hold 50 ps), so its delays carry a
10% derate and the figures in this section are estimates until the clock tree run gives the tap's real
advance.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget at SS
   * - flop to memory address or data
     - 889 - 60 (early clock) - 55 (setup) - 27 = 747 ps for clock to output, cells and wire
   * - memory to plane read register
     - output valid at -60 + 240 = 180 ps, leaving 889 - 180 - 27 = 682 ps less the register's setup
   * - hold at the memory pins
     - the 60 ps advance leaves 55 + 8 - 60 = 3 ps for clock to output and wire, which any flop gives

At FF the advance shrinks with the buffer delays while the memory's hold stays at 50 ps. The clock tree run
must show that the advance still covers the hold at FF, and the hold buffer count on the memory pins is
recorded in its run record.

Power and routing
-----------------

The supply pins are on M9. The grid runs from the M1 and M2 rails through straps on M5 and M6 to M8 and M9,
with macro grids of M5 straps over the memories' M4 supply pins. The stacks from M6 to M8 pass through M7
only on tracks that are not reserved. Signals route on M2 to M7.

Every third M7 track is reserved for routes of the top that cross the block. The M7 tracks lie at an offset
of 0.016 um and a pitch of 0.064 um from the die origin, and the reserved ones are the first and every third
after it, at x = 0.016 + 0.192k um. The block loses a third of its M7 capacity. A routing blockage keeps its
signal and power shapes off those tracks, and a script of the project checks the final layout for any shape
on them. Global routing must finish at the frozen outline with zero overflow before detailed routing.

The static drop limit is 3% of the supply on each rail, with 2.5 mW for each memory (25 mW for ten, about
36 mA at 0.7 V). The drops of the top and the block add, so the limit is shared between them. The block
keeps its own drop, from its M9 pins to the cell rails, within 1%, and the top has 2% from the bumps to those
pins. The logic power, and so the block's drop, comes from the sign-off power run on the workload's activity
and is not known yet.

Scan and Vt
-----------

Full scan uses 16 chains, 15 in the core domain and one in the register domain, stitched by placement
after the flops are replaced by their scan twins. With about 6,000 flops the core chains hold about 390 flops
each (estimate), 1.6 us of shift at 250 MHz. No chain ends on a synchroniser's first stage. ``scan_en``
selects shift and opens the clock gates through their test pins. Shift mode runs both clock ports at 4.0 ns.

Flops and clock buffers use LVT. SLVT is allowed where setup needs it, up to 35% of the cells, which a
script of the project counts on the final netlist.

Verification
------------

The reference model (model/frx_model.py) gives the expected cells and counters of each bench case, and the
self-checking testbench runs the cases of tests/cases by name (``+test=NAME``). The workload run sends
full-rate traffic with skew and erasures and gives the activity for power. The bench prints
``FIGURE cell_interval_cycles`` (mean egress cycles per cell at full link rate, at most 10) and
``FIGURE drain_interval_cycles`` (mean cycles per cell while a backlog drains with ``eg_ready`` high, at most
8).

The deskew rules are model-checked at message level (make model). The model is scaled to two planes, three
slots, sequences modulo 12, two words per stripe, and lock after two good and loss after two bad stripes. It
abstracts the deadline to a started flag, so a started cell may be released at any later step, and it leaves
out the rebuild pipeline and the registers.
