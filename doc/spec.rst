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
   * - Forney units per byte column (``FORNEY_UNITS``)
     - 3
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
evaluator and four for each Forney unit, 72 in the four columns at three units) and their XOR trees are most of
the logic. ``FORNEY_UNITS`` changes the number of multipliers and not the throughput.

Deadlines and timeout
---------------------

The deskew control stamps the start of each slot's cell with a tick counter that advances every 16 cycles. A
cell is due when the counter has moved on by ``TIMEOUT`` rounded up to whole ticks, plus one tick. The rounding
makes a deadline at least one and at most 31 cycles late, and the registered start and due tests add a few
cycles more, so a deadline is never early and at most about 38 cycles late, against the 48 that the interface
allows. A scan visits one slot a cycle and marks the slots whose deadline has passed, so that an old stamp
never reads as new when the tick counter wraps.

``TIMEOUT`` resets to 256 cycles (0x100), chosen by two rules:

* A dead link that stays in SYNC makes every cell wait for its deadline while the other links bring one cell
  every 10 cycles, until the plane has taken seven deadline misses. The backlog then grows to about
  (``TIMEOUT`` + 38) / 10 cells, and throughput holds only while that fits the 32-cell window, that is for
  ``TIMEOUT`` below about 290.
* A plane that lags the others by L cells delivers its stripe of a cell about 10L cycles after the first plane
  has passed it, so it is erased unless ``TIMEOUT`` is above 10L.

The reset value serves a lag of up to about 24 cells. A skew up to the 29 cells that the window supports needs
a larger ``TIMEOUT``, and with it a dead link costs throughput until it leaves SYNC.

Sizes
-----

``FORNEY_UNITS`` is 3. It was chosen from a trial synthesis of the full RTL, the flow's first synthesis
(``make synth`` with the parameter set through ``VERILOG_TOP_PARAMS``). Placement has so far added about 0.8% to
the synthesized cell count (scan replacement, port buffers and repair), so three units come nearest the
requirement's estimate of 50,000 placed cells. One unit in each of the four columns costs about 2,700 cells and
220 flops. With three units a cell with more than three erased data planes is lost.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 26 28

   * - ``FORNEY_UNITS``
     - cells
     - flops
     - area with memories
     - placed cells (estimate)
   * - 4
     - 53,367
     - 8,899
     - 10,052 um2
     - about 53,800
   * - 3
     - 50,772
     - 8,679
     - 9,698 um2
     - about 51,200
   * - 2
     - 48,040
     - 8,459
     - 9,341 um2
     - about 48,400

Cell counts include the ten memories, and areas are those of the Liberty views (2,752 um2 of memory). At three
units the netlist holds 8,679 flops (DFFHQNx1) and 136 clock gates. The flops take 2,531 um2 of the 6,946 um2
of standard cells. The largest group of logic cells is the XNOR2 and XOR2 gates of the GF(2^8) arithmetic in the
syndromes, evaluators and Forney units, 10,738 cells and 1,726 um2, about 40% of the combinational area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - value
     - source
   * - flops
     - about 8,700
     - trial synthesis, three units
   * - standard cell area
     - 6,946 um2
     - trial synthesis, three units
   * - scan flop growth
     - 634 um2
     - 8,679 flops at 0.073 um2 (SDFHx1 over DFFHQNx1)
   * - memory area
     - 2,809 um2
     - 10 x 8.36 x 33.6 um (LEF)
   * - cell count ceiling
     - 100,000
     - twice the estimate

RTL freeze
----------

The RTL is frozen at commit ae432a2 (rtl/ and design.json as of that commit), with ``FORNEY_UNITS`` at 3. From
then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

The frozen RTL synthesizes to 53,453 cells with 9,021 flops, and placement gives 53,317 cells. Two units
would place at about 50,100 cells, nearer the estimate of 50,000, but a cell with three erased data planes
would then be lost. The estimate is not a bound, the count stays far below the ceiling of 100,000, and three
units are kept.

One change was made after the freeze, in commit 36bb2f8. The sign-off power run of release 1.0.1 gave
62.10 mW of its 117.67 mW to the memories' own Liberty power, because their clock pins draw energy on every
edge whatever the enables say, while a memory is written or read in fewer than half of the cycles at the full
link rate (runs/power.rst). The memory wrapper therefore passes each clock pin through a clock gate enabled by
that port's access, with the test enable on ``scan_en``, and keeps the enables on the memory's own pins. The
latency from read address to egress register stays at 8 cycles.

``make memory-gate-equiv`` proves the gated wrapper equal to the frozen one at its ports, with the memory's
model and the clock gate's latch model, the clock and every input free in every step of a two-phase model
(Yosys ``clk2fflogic``), both copies started from zeros. ABC's ``dprove`` decides it in about 50 s, and
``make memory-gate-equiv-fault`` sees two wrongly gated wrappers differ. The same miter at the whole block,
with ten memories of 8,192 bits and 9,021 flops on both sides, ran out of its 30 minutes without a verdict in
three attempts, so the proof stands at the wrapper. The locked testbench passes on the changed RTL.

Six further changes were made after the freeze, each for a failing top-level bench run named here, which
fails on the RTL before the change and passes after it (runs/bench.rst):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - bench run
     - failing case
     - change
   * - ``silent_sync``, ``far_sync``
     - a plane in SYNC that is silent at the head while the other planes file it erased and lose lock, or
       lie far ahead in SYNC, left the head without a deadline and stopped the block
     - a filing starts its cell, and the head starts while a plane in SYNC has passed it or is not active
   * - ``late_good``
     - a good stripe that the release did not see was followed by a deadline miss that set the bad count
       to 1
     - a plane drops a miss for a cell that its E has passed
   * - ``load_time``
     - planes reaching SYNC one after another behind the probe restarted the search, and the pointers
       loaded up to 28 cycles after the first plane reached SYNC
     - a two-round search loads the lowest E as it sampled it, 11 edges after the first plane reached SYNC
   * - ``lost_at_release``
     - ``LOST`` counted a lost cell at its first read, behind ``CELLS`` while the egress stalled
     - ``LOST`` counts from the erasure mask at the release
   * - ``reset_axi``
     - the register slave took a transfer at the edge at which the core logic was reset
     - the core logic takes its reset two edges after the register domain sees it
   * - ``jump_over_head``, ``disable_at_pass``, ``far_jump``
     - planes that jumped over the head at their seventh bad event, or as a write of ``CTRL`` disabled
       them, or jumped past the reach at their seventh bad event, left the cells they passed without a
       deadline while a silent plane in SYNC kept the block out of resync
     - a plane counts for the starts in the cycle after it leaves SYNC or is disabled, and the head starts
       while it lies behind the furthest E with which a plane left SYNC or was disabled

Floorplan
---------

Outline
~~~~~~~

Starting utilization is the cell area of the netlist, with every flop counted at the size of its scan twin,
plus the memory area, over the core area. The outline was derived in this way from the synthesis of the RTL
frozen at commit ae432a2 (see RTL freeze), with a die 1.4 times as wide as it is tall, the core inset by
1.08 um (four rows) on each side, and the core edges rounded to the 0.27 um row height and the 0.054 um site.
It is fixed in the floorplan stage, and every later run is built at it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - frozen RTL, three units
   * - flops
     - 9,021
   * - cells with scan growth, and memories
     - 7,928.0 + 2,809.0 = 10,737.0 um2
   * - core area at 46%
     - 23,341 um2
   * - die height h, from (1.4h - 2.16)(h - 2.16) = core area
     - 130.97 um
   * - core, rounded to rows and sites
     - 181.224 x 128.790 um
   * - die
     - 183.384 x 130.950 um
   * - starting utilization
     - 46.0%

The floorplan stage removes the 14 clock gates whose enable synthesis reduced to a tie cell (see Clocking),
which leaves 7,924.3 um2 of cells and the same 46.0%.

The target holds for the frozen netlist, and the utilization check (``make layout_utilization``, also part of
``make layout_checks``) judges it from that netlist's 7,924.3 um2 and prints the current netlist beside it.
``make check_floorplan`` also holds the current netlist within 0.5 points of 46%. The RTL changes after the
freeze (see RTL freeze) bring the netlist at this stage to 8,196.0 um2 of cells, 47.15% of the same core, so
that check fails and is listed as a miss (scripts/check_floorplan_misses.txt).

An outline sized without the scan growth would start at 49.0%, which is why the growth is counted.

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
2 x 33.6 = 67.2 um of the core height and leave a band of about 59 um between them for the deskew control
and the locator. The four columns take the full core height east of the memory rows, side by side, with the
steering and egress registers against the east edge. The gather thus runs east out of the memory channels
(up to about the core width, 178 um) and the return to the egress stays short. The control and status block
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
     - about 0.37 um
     - M4 (0.048 um tracks)
   * - east
     - ``eg_data``, ``eg_seq``, ``eg_lost``, ``eg_last``, ``eg_valid``, ``eg_ready``
     - 212
     - about 0.60 um
     - M4
   * - south
     - AXI4-Lite 98, clocks 2, resets 2, scan 33
     - 135
     - about 1.32 um over the full width
     - M5 (0.048 um tracks)

The pitches follow from the estimated outline. Each plane's 34 pins occupy a band of about 12.7 um, which sets
the height of its receiver. On the west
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
     - rooted at the ``clk`` pin on the south edge, wires on M5, stage clock gates next to their flops, each
       gate group trimmed to the core mean after the tree is built (below)
   * - memories
     - a branch for each memory, built after clock tree synthesis: a BUFx12f tap beside the clock pins,
       driving the memory's own write and read clock gates, each placed beside its pin and sized to keep the
       pin's slew under 60 ps (ICGx5), fed by a chain of delay stages from a net of the free tree above the
       leaves, and trimmed until the pins behind the gates lead the flops' mean by 60 ps at SS
   * - ``axi_clk``
     - small tree for the control and status block, padded at its root with SLVT buffers to the core tree's
       mean at SS and FF

The tree builder balances a gated branch against the free tree coarsely. On this block whole gate groups
landed up to 45 ps before or after the free tree (10 to 15 levels deep), while each group kept its own spread
under 15 ps and every gate stood within a few microns of its flops. The tree stage therefore trims each gate
group to the core mean in rounds. A late gate climbs over the buffers just above it (no further than 20 um), a
lone buffer under a late gate is removed and the gate becomes ICGx3, and an early gate gets a BUFx4f in front
of its clock pin. The builder keeps its own clustering search (20 sinks, 50 um). Smaller clusters of 12 sinks
within 30 um gave the same skew with 95 more buffers, and its ``-balance_levels`` option is obsolete. The
stitch stage repeats the trims after it has moved cells, and pads ``axi_clk`` again after its timing repair.

Synthesis infers a clock gate for each shared register enable. For the 448 flops of the status counters it
later reduces the enable to a tie cell, and OpenSTA passes no edge through a gate whose enable is held at 1,
so those flops would be untimed in the flow. The floorplan stage removes these 14 gates and puts their flops
on the gate's input clock, which changes no function.

The memories need about 50 ps of hold at each corner on some 800 input pins. Clocking them ahead of the flops
covers most of it, and the memory paths have several hundred picoseconds of setup to spare (see Memory
timing).

ASAP7 has one RC set, so wire delay does not scale with the corner while buffer delay does. The padding of
``axi_clk`` is therefore judged at SS and FF. LVT pads lose 43% of their delay from SS to FF against the core
tree's 40%, which left FF 11 ps behind SS. The pads are therefore SLVT, whose share is nearer the core tree's,
and the ECO stage moves pads between SLVT and LVT, or takes one out, on the extracted parasitics.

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
reset and test logic are reached from the south edge. Each load is the wire to the neighbour at the
platform's estimate of 0.173 fF/um, plus the input of the neighbour's receiving buffer on outputs. The
functional and shift constraints use these values, and the port entries of the sign-off configuration must
carry the same ones.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 52

   * - ports
     - driver
     - load
     - derivation
   * - ``plP_*``
     - BUFx2
     - 3.5 fF
     - link receiver abutting the west edge, 20 um of wire
   * - ``eg_*`` outputs
     -
     - 53 fF
     - switch core across the die, 300 um of wire (52 fF) and a BUFx4 input (0.6 fF)
   * - ``eg_ready``
     - BUFx4
     - 52 fF
     - the same 300 um of wire, driven by the switch core
   * - ``s_axi_*`` inputs
     - BUFx2
     - 17 fF
     - AXI4-Lite master, 100 um of wire
   * - ``s_axi_*`` outputs
     -
     - 18 fF
     - 100 um of wire and a BUFx2 input
   * - ``clk``, ``axi_clk``
     - BUFx4
     - 3.5 fF
     - leaf of the top's clock tree at the pin
   * - ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``
     - BUFx2
     - 17 fF
     - reset and test logic, 100 um of wire
   * - ``scan_out``
     -
     - 18 fF
     - as the AXI4-Lite outputs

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

The supply pins are on M9. The grid runs from the M1 and M2 rails through straps on M5 and M6 to M7, M8 and
M9, with macro grids over the memories' M4 supply pins. Signals route on M2 to M7.

Every third M7 track is reserved for routes of the top that cross the block. The M7 tracks lie at an offset
of 0.016 um and a pitch of 0.064 um from the die origin, and the reserved ones are the first and every third
after it, at x = 0.016 + 0.192k um. The block loses a third of its M7 capacity. A routing blockage keeps its
signal and power shapes off those tracks, and a script of the project checks the final layout for any shape
on them. Global routing must finish at the frozen outline with zero overflow before detailed routing.

The static drop limit is 3% of the supply on each rail. The drops of the top and the block add, so the limit
is shared between them: the block keeps its own drop, from its M9 pins to the cell rails, within 1%, and the
top has 2% from the bumps to those pins. The grid was sized from the sign-off power run of release 1.0.1 on
the workload's activity, 117.67 mW at 889 ps (TT), 168 mA a rail at 0.7 V. There each memory drew 6.2 mW of
its own and the sign-off adds the 2.5 mW a memory that the specification assumes, 8.7 mW or 12.4 mA over 8.36 x
33.6 um (44 uA/um2), and the cells drew 30.6 mW (2.1 uA/um2 over the core outside the memories). The sizing
below took 8.9 mA a memory and 3.8 uA/um2 for the cells, so it is 1.4 times low over the memories and 1.8
times high over the cells, and the sign-off's ir check, which takes the run's own currents, passed at 0.79%.
With the memory clocks gated, release 1.1 draws 76.64 mW on the same workload (runs/power.rst).

The grid stage builds the whole grid. Every metal from M5 to M9 has 0.34 to 0.46 ohm a square, so a one-track
M7 strap has 12.5 ohm/um. An M7 strap collects J p7 per micron and carries it at most p8/2 to an M8 strap of
its rail, which drops J p7 r7 p8^2 / 8. With M8 pairs every 21.6 um this term alone exceeds the budget in the
memory rows, so M8 pairs stand every 5.4 um. Over the cells the M7 pitch of 5.376 um then drops 0.9 mV. Over a
memory it would drop 7.7 mV, so each memory has M7 straps every 0.768 um (1.1 mV). M8 carries its current at
most 5.4 um to M9 (0.5 mV in the memory rows). A cell beside a memory's halo draws its current along the dead
end of its rails and through a single-cut V2 to V4 stack (46 ohm), so the M5 pitch is a third of the memory
columns' pitch and puts a pair just outside each halo edge.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - extent
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.667, a third of the memory columns' pitch; 1.8 over the memories
     - core
   * - M6
     - 0.288
     - 5.4
     - core
   * - M7
     - 0.032, one track
     - 5.376 (28 track periods) over the cells, 0.768 (4 periods) over the memories
     - free tracks only
   * - M8
     - 1.6
     - 5.4, 24 pairs
     - whole core
   * - M9
     - 1.6
     - 10.8, 17 pairs, the supply pins
     - whole core

The M7 straps take 178 of the 1,910 free M7 tracks (9.3%): 68 over the full height and 110 over the memory
columns only, 5.7% of the free tracks' length. A strap wider than one track would need the 0.072 um spacing
of wide M7 from the top's wires, which the 0.16 um between reserved wires cannot give. Before placement,
``make grid_ir`` puts this grid on the routed database of an earlier run and runs the sign-off's ir check on
it: 0.74% on VSS and 0.79% on VDD, against 7.23% and 5.29% for the former grid. The sign-off run on the final
block reads 0.70% and 0.79% (runs/signoff.rst), so the top keeps its 2%. The generator ends some M7 straps at
the edge of the bottom M8 strap with 4 nm of M7 past the last V7 cut, against the 11 nm of V7.M7.EN.1, so the
grid stage lengthens those 233 ends by 40 nm along their own free track.

Scan and Vt
-----------

Full scan uses 16 chains, 15 in the core domain and one in the register domain. The flops are replaced by
their scan twins before placement, and the chains are stitched once the clock tree stands. Each core chain
takes the flops of a stripe of the core, whole leaf clock nets at a time, and walks the leaf nets in columns,
so that neighbours in a chain mostly share a leaf buffer and the shift paths need few hold buffers. The
stitch stage's hold repair uses the LVT HB delay cells, which the platform's list of barred cells excludes
with the other xp cells, since one HB4xp67 gives the delay of two and a half BUFx2 at FF (release 1.1 was
built before this change). The 9,021 flops give core chains of 585 to 607 flops and a register chain of 79,
2.4 us of shift at 250 MHz. No chain
ends on a synchroniser's first stage. ``scan_en`` selects shift and opens the clock gates through their test
pins, and reaches them through a buffer tree of its own built after placement. Shift mode runs both clock
ports at 4.0 ns. The chains are flushed in simulation by ``make scan_shift``.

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

The bench has twelve runs: ``workload``, ``erasures``, ``lost``, ``lock``, ``timeout``, ``window``,
``backpressure``, ``restart``, ``resets``, ``enable``, ``relock`` and ``csr``. On the RTL with three units
every run passes, with ``cell_interval_cycles`` 10.000 (workload) and ``drain_interval_cycles`` 8.000
(backpressure). Unit benches of the plane receiver and the deskew control (``make unit-plane-rx``,
``make unit-deskew-ctl``) check the rules that the top-level bench cannot see at the ports, such as write
grants and flag contents.

Protocol model check
--------------------

The deskew protocol is model-checked with rumur in two Murphi models, model/murphi/frx_messages.m and
model/murphi/frx_pipeline.m. ``make model`` compiles each with ``-O2 -mcx16`` and runs it on four threads.
It fails on any error, on a log without "No error found", and on a run longer than 300 s. It is not part of
CI. The figures below are from its last run (rumur 2025.02.02).

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 10 16

   * - model
     - size
     - states
     - time
     - result
   * - frx_messages.m
     - 2 planes, 2 slots, sequences modulo 8, payload written with the trailer, lock lost after 2 bad
       events, reach of 2 cells from the head
     - 1,702,231
     - 162 s
     - no error, both liveness properties hold, both cover checks reached
   * - frx_pipeline.m
     - 1 writing plane, 3 slots, sequences modulo 6, 4 reads per cell, 2 write parts per stripe, locator
       latency 2
     - 9,093,726
     - 193 s
     - no error

The message model interleaves stripe headers, payload words, trailers, pointer loads, releases and reads in
any order. A link may send any sequence, which covers losses, jumps, skew, corrupted stripes, spurious
``sos`` and sender restarts. HUNT and PRESYNC are merged into one step that enters SYNC at any expected
sequence. A plane in SYNC that drifts out of reach of the head is kept in SYNC as a far plane, which is not
active, has no E and may later come back within reach at any E or lose its lock. The model holds the deadline
starts of the Deadlines section: a cell starts when an active plane's E passes it or a plane files it, and the
head starts in any step in which a plane in SYNC has passed it or is not active. A plane that leaves SYNC
still counts as active in that step, with the E of its last lock action. A deadline miss reaches the
plane at any step after its release and before the next one, and is dropped when the plane's E has passed
the released cell by then.

The model checks that no word is written into a released cell and no filing reaches one, that a valid flag
always has its own stripe's good data in the slot and that no other data overwrites it, that the pointers
stay in order, and that flags and resync exist only with valid pointers. It checks that a head without a
deadline, while a plane is unsettled for it, has no flag and no plane in SYNC that has passed it or is not
active ("an unsettled head has a deadline once a plane has filed it, passed it or left reach"), because
otherwise the unsettled plane would hold the block out of resync while the head never becomes due, and that no
cell after an unsettled head has a deadline while the head has none ("no later cell has a deadline before an
unsettled head"). It checks that a miss never counts against a plane that has sent an intact stripe in
sequence for the released cell since the release. Its liveness properties are that a release can be reached from every state ("a cell is
always released again") and that every resync ends ("resync always completes").

The pipeline model runs one rule per core cycle. It holds the flags, the pointers, the hold of two cycles
after a release, the locator handshake, four reads on alternate ``advance`` edges, the clear and op increment
with the last read, the registered settle test, the resync drain, and the plane's registered write and
filing. The settle test and the head's deadline are a free input in every cycle. The model checks that no
filing lands on a released cell, including the cell released at the same edge, that no write lands on a cell
being read or on another cell's slot, that each read of a plane not erased in the mask finds its row written,
and that the locator result taken at the first read belongs to that cell. Progress is checked as a bounded
response, because rumur's liveness pass on this model did not finish in 20 minutes. A read or the drain must
follow within 12 cycles while ``advance`` is high and the head may go, and a resync must drain within 32
``advance`` cycles.

Both models follow the design's rules: a plane keeps its flags when it leaves SYNC, a write is granted
only where the plane holds no flag for the slot and is withdrawn when the cell leaves the window, and a flag
is set without a second window test, so it may land on a cell released up to two edges earlier. The message
model checks that a stripe filed valid is still used when its cell is released after the plane lost lock, and
two cover checks show that such releases happen. The pipeline model checks that a late flag lands only on a
released cell before its last read and is never sampled by a release, and that no write or filing is on its
way when a drain clears the pointers.

The models leave out the plane enables (a disabled plane is covered as one out of SYNC), the HUNT and PRESYNC
counts, the deadline arithmetic, the counters and partial writes of a cut stripe. The message model loads the
pointers in one step with the E of the slowest plane in SYNC at that step, where the design searches for
several cycles and takes the found plane's E one edge before the load. A plane behind the head after a load
is still explored, because a plane may enter SYNC behind the head at any time. The unit benches cover these.
To keep each run under five minutes the message model also forgets the E of a far plane (so the sequence wrap
of M6 is not explored), merges the last payload word with the trailer, and sends headers at E or E+1 only, so
the refusal of a header more than 31 ahead of E is left to the unit benches. For the same reason it leaves out
the furthest E that the design keeps for each plane that left SYNC, so the cells that such a plane passed
beyond reach or beyond the window, which start as they become the head, are left to the reference model's
tests. A run of the message model that kept that E passed 4,424,949 states without error in 460 s. The
pipeline model uses a locator latency of 2 where the RTL has 3, which leaves less time between a release and
its reads and so tightens its checks. At latency 3 it passed 12,146,610 states in 289 s, too close to the
limit for ``make model``.

Writing the models needed these decisions:

* The release acts on a registered view of the settle test and holds for two cycles after each release.
  *Presteigne-FRX interface*, Settled planes and release, gives which trailers a release sees. A late filing
  only delays a release or turns into an erasure.
* The drain needs the resync flag to have been set for at least two cycles (the RTL waits seven), so that no
  filing tested before the resync is still on its way when the pointers clear. Flags are held clear while
  the pointers are invalid.
* A write grant is rechecked in every cycle, not only on payload beats, so that a stripe with long gaps
  cannot carry a grant across a drain and reload.
* A plane never writes a cell that its E has passed. The message model checks this, and the pipeline model
  assumes it.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample came from a variant of a model that lacked a rule. ``make model-faults`` removes each such
rule from the models in turn and requires an error from the edited model. There are thirteen such faults,
among them the write grant without the flag test (the M3 trace), the rejected flag clear (which loses a stripe
filed before a loss of lock), a drain without its wait, the start rule before filings and the head started
cells (M7, M8), the start rule before a plane leaving SYNC counted (M9) and a miss that counts whatever the
plane's E. All thirteen are caught, in 67 s in all. A plane that files a cell passes it within reach at the
same trailer, so in the message model a filing starts no cell that the pass does not, and the M7 fault removes
the start by the leaving plane's pass as well.

.. list-table::
   :header-rows: 1
   :widths: 5 13 36 28 18

   * - id
     - model
     - failing case
     - rule that followed
     - bench run
   * - M1
     - messages
     - A plane's header for the head cell is granted. The head is released by its deadline, and the plane's
       next payload word is written into the released cell.
     - A write grant is withdrawn in any cycle in which the cell leaves the window, resync is set, the
       pointers are invalid, or the plane leaves SYNC or is disabled. A withdrawn grant files nothing valid.
     - none, because the late words are never used and the egress is correct either way. The plane receiver's
       unit bench checks the withdrawal.
   * - M2
     - messages
     - A header arrives before the pointers are valid and is not granted. The pointers load, and the trailer
       files valid with no data in the slot.
     - A stripe is filed valid only if its four words were written (valid filing).
     - ``lock`` (pointers loading during the ninth stripe)
   * - M3
     - messages
     - A plane files cell 1 valid by a jump that is its last bad event and drops to HUNT. After a sender
       restart it locks again with E = 0, and a corrupted stripe with header 1 is granted and overwrites slot
       1 while the valid flag stays set. Cell 1 leaves with the corrupted bytes as good data.
     - No write is granted into a slot that holds either flag of the plane, so a plane writes a slot at
       most once for each cell (write grant).
     - ``relock``, and the message model with the write grant
   * - M4
     - pipeline
     - With resync set and no flags, lost cells leave every 8 cycles, rp never equals op when the locator is
       free, and the buffer never drains.
     - While resync is set, the head is released only while a slot not yet released holds a flag (resync
       release).
     - ``backpressure``, ``restart``
   * - M5
     - pipeline
     - A trailer passes the window test for the head. The head is released at the edge at which the flag
       lands, and the flag is set on the released cell.
     - None in the RTL. The behaviour is stated instead. A flag may land on a cell released up to two
       cycles earlier, is cleared with that cell's last read and is never sampled.
     - the pipeline model's late-flag check; no bench run, because the flag has no effect at the ports
   * - M7
     - messages
     - Plane 0 files the head erased with its last bad event and drops to HUNT at the same trailer. Plane 1
       stays in SYNC one cell behind the head, so no active plane has passed the head and it never starts.
     - A filing starts its cell.
     - ``silent_sync``
   * - M8
     - messages
     - Plane 1 is at E = rp and plane 0 is in SYNC three cells ahead, beyond reach. The head has no
       deadline, and plane 1 holds the block out of resync.
     - The head starts in any cycle in which an enabled plane in SYNC has passed it or is not active.
     - ``far_sync``
   * - M9
     - messages
     - Plane 1 jumps over the head at its last bad event, files the next cell valid and leaves SYNC at the
       same trailer, while plane 0 stays in SYNC at E = rp with no flag. The next cell has a deadline and the
       head has none, and a silent plane 0 holds the block out of resync.
     - A plane that leaves SYNC or is disabled still counts as active in the cycle after that edge, with the E
       that it has after the edge. The head also starts while it lies behind the furthest E with which a
       plane has left SYNC or been disabled since the pointers loaded.
     - ``jump_over_head``, ``disable_at_pass``, ``far_jump``

The model proposed its own fix for M3, to clear a plane's flags while the plane is not active. That fix was not
taken, because it would undo the second review's case on loss of lock (S5 in *Presteigne-FRX design review*),
under which a plane that loses lock keeps the cells that it has already filed valid. The write grant rule was
taken instead.

Sequence numbers are 16 bits wide and alias after 2^16 cells (M6). A plane that runs 65,536 cells ahead
while another plane keeps the pointers valid cannot be told apart from a plane in step, and its stripes are
taken for the cells of the wrapped sequence. It needs a stall of about 650,000 cycles, for example a silent
link that stays in SYNC while ``eg_ready`` is held low. This is a limit of the design, and no run covers it.
The same aliasing showed in the first runs of the message model at a smaller modulus. A model's sequence
modulus must exceed 2 (R + J + 1), where R is the reach of the window and J the largest jump.
