Presteigne-FRX integration
==========================

Presteigne-FRX is handed to the top level as a hard macro, one instance per fabric port and 32 in the switch
ASIC. Its ports and registers are specified in *Presteigne-FRX interface*, and its floorplan and budgets in
*Presteigne-FRX specification*. These notes give what the top must provide and what it may rely on.

The macro is built with ``FORNEY_UNITS`` at 3. The parameter sets no port, and a cell with more than three
erased data planes leaves as a lost cell.

Figures that come from a build are collected under Build figures at the end, each with the run that made it,
so that a new database changes only that table. The sections before it give the rules, which do not change
with the database.

Outline and pins
----------------

The macro is 183.384 um wide and 130.950 um tall, with its origin at the lower left corner. Every signal pin
sits on the die edge, 0.096 um deep. The outline and the pin edges are fixed. The pin positions below are
those of the database named under Build figures, and the top check holds the LEF to them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - pins
     - edge
     - layer
     - placement
   * - ``plP_data``, ``plP_valid``, ``plP_sos``
     - west
     - M4
     - in plane order from north to south, each plane's 34 pins within a band of 12.8 um (plane 0 at
       y = 118.0 to 130.8 um, plane 9 at y = 0.2 to 12.9 um)
   * - ``eg_*``
     - east
     - M4
     - 212 pins from y = 0.3 to 130.6 um
   * - ``scan_in``, ``scan_en``, ``rst_n``
     - south
     - M5
     - x = 1.5 to 53.5 um
   * - ``clk``, ``axi_clk``
     - south
     - M5
     - next to each other at x = 89.9 and 93.5 um
   * - ``axi_rst_n``, ``s_axi_*``
     - south
     - M5
     - x = 101.2 to 164.7 um, in front of the control and status block
   * - ``scan_out``
     - south
     - M5
     - x = 165.6 to 182.8 um
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - supply straps (see Supplies)

The link receivers of the top must abut the west edge beside their plane's pins. The switch core lies across
the die from the east edge, and the AXI4-Lite master, the clock controller and the reset and test logic are
reached from the south edge.

Clocks
------

``clk`` (1.125 GHz) and ``axi_clk`` (562.5 MHz) must both come from the top's clock controller, from the same
source, with ``axi_clk`` rising with every second rising edge of ``clk``. The block has no divider and treats
paths between the two clocks as paths of one core period. The skew between the ``clk`` and ``axi_clk`` pins
must be at most 10 ps at every corner, and the top must check it at every instance. The block's constraints
already add those 10 ps to the uncertainty of its paths between the domains (37 ps for setup, 18 ps for
hold).

Each clock pin drives a tree of its own inside the block, and the ``axi_clk`` tree is padded at its root to
the insertion delay of the core tree. The insertion delays at SS and FF are given under Build figures, as the
mean over the flops and as the least and greatest arrival at any sink. The Liberty views carry the least and
greatest as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, and OpenROAD's
``clock_tree_synthesis`` takes them as the macro's insertion delay unless ``-no_insertion_delay`` is given.
The top balances the registers that talk to the block's ports against the arrival at the ``clk`` pin plus the
block's mean insertion, because the block's port budgets count from that mean. A register of the top that
is off that balance by some amount takes it from its own part of the port budget.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the register domain. Both are active low and asynchronous
at the pin, and each passes through a two-flop synchroniser inside the block. Each must be held low for at
least four cycles of its clock. They may be released in either order, and either may be applied alone in
operation. The register interface takes no transfer while either domain is in reset, and it stays silent
rather than answering with an error, at the edges that *Presteigne-FRX interface*, Clocks and resets, gives.
The core logic takes its reset two ``clk`` edges after the synchroniser, so that the register interface has
stopped first.

In the block's constraints the reset pins are timed only by a bound of 445 ps from the pin to the first
synchroniser stage, with no hold check, and the top needs no timing relation between a reset and either
clock. The Liberty views still give each reset pin the plain setup check of that stage against its clock
pin, which a top that drives the resets from unrelated logic leaves out of its timing.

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
     - inputs arrive at most 355 ps after the edge
   * - ``eg_data``, ``eg_seq``, ``eg_lost``, ``eg_last``, ``eg_valid``
     - ``clk``
     - outputs are valid 444 ps after the edge, leaving 445 ps for the route to the switch core
   * - ``eg_ready``
     - ``clk``
     - arrives at most 445 ps after the edge
   * - ``s_axi_*``
     - ``axi_clk``
     - 890 ps in each direction, of the 1,778 ps period
   * - ``scan_in``, ``scan_out``
     - own clock of the chain
     - 444.5 ps in functional mode, 2.0 ns in shift mode
   * - ``scan_en``
     - ``clk``
     - 88.9 ps in functional mode, where it changes only between shift and capture

Hold is met with a minimum external delay of 0. Each output comes straight from a register, and no input
reaches an output through logic alone.

The block was closed with the drivers and loads below, which stand for the neighbours (*Presteigne-FRX
specification*, Drivers and loads). A driver weaker than the one given, or a load larger, moves the port's
timing and must be checked at the top.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 36

   * - ports
     - driver
     - load
     - stands for
   * - ``plP_*``
     - BUFx2
     - 3.5 fF
     - link receiver abutting the west edge
   * - ``eg_*`` outputs
     -
     - 53 fF
     - 300 um of wire and a BUFx4 input
   * - ``eg_ready``
     - BUFx4
     - 52 fF
     - the same wire, driven by the switch core
   * - ``s_axi_*`` inputs, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``
     - BUFx2
     - 17 fF
     - 100 um of wire
   * - ``s_axi_*`` outputs, ``scan_out``
     -
     - 18 fF
     - 100 um of wire and a BUFx2 input
   * - ``clk``, ``axi_clk``
     - BUFx4
     - 3.5 fF
     - leaf of the top's clock tree at the pin

Reserved M7 tracks
------------------

Every third M7 track is reserved for the top's routes across the block. Counted from the block's origin, the
reserved tracks lie at x = 0.016 + 0.192k um, the first M7 track (offset 0.016 um, pitch 0.064 um) and every
third after it, 956 tracks in all. The block keeps its own signal and supply shapes off them, and the LEF
leaves a band of 0.096 um open on M7 around each (the track's wire and the M7 spacing on either side). The
top must place the block in its own orientation (R0), at an x origin that is a multiple of 0.192 um in the
top's coordinates, with the top's M7 tracks at the same offset and pitch, so that these tracks fall on the
top's own reserved tracks.

Below M7 and on M8 the LEF obstructs the whole outline. M9 holds only the supply pins.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``, on M9 straps over the whole block, where the top connects its
grid. M8 and M9 carry power only.

The static drop limit of 3% per rail is shared between the levels, because their drops add. The
specification keeps 1% for the block, from its M9 pins to the cell rails, and 2% for the top, from its bumps
to those pins. The block's own drop is within its share (see Build figures), so the top has its 2%. On the
workload of release 1.0.1 each memory drew 6.2 mW of its own, and the sign-off adds the 2.5 mW a memory that
the specification assumes. With the memory clocks gated, release 1.1 draws 2.1 mW a memory of its own.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 hold the core domain's flops and shift on ``clk``, and
chain 15 holds the register domain's flops and shifts on ``axi_clk``. ``scan_in[c]`` and ``scan_out[c]`` are
the ends of chain c, and ``scan_en`` is common to all.

In shift mode the top holds ``scan_en`` high, which selects the scan input of every flop and opens every
clock gate through its test pin, and runs both clock pins at 4.0 ns, rising together. Every stage takes the inverted output of the stage ahead of it (the scan
flop has only QN), so a chain of odd length delivers the complement of what entered it. The chains were
stitched after the clock tree and their order changes with every database. The lengths under Build figures
belong to the current one. No test patterns are delivered. ``make scan_shift`` flushes every chain of a
stitched database in simulation, with both resets held high.

In operation ``scan_en`` must be low.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - the routed block with the memories' layout
   * - LEF (views/frx.lef)
     - abstract with pins, obstructions on M1 to M8 that leave the reserved M7 tracks open, and the supply
       pins on M9
   * - Liberty, SS and FF (views/frx_slow.lib, views/frx_fast.lib)
     - timing models at the two sign-off corners, each written in its own session
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF, SS and FF
     - parasitics of the routed block, for flat timing at the top. The two files are equal, because the
       platform gives one RC corner.
   * - SDC, each mode at SS and FF (views/frx_func_slow.sdc, views/frx_func_fast.sdc,
       views/frx_shift_slow.sdc, views/frx_shift_fast.sdc)
     - the block's functional and shift constraints, with the port budgets counted from the clock ports

The LEF, the two Liberty views and the four SDC files are kept under views/. Each begins with a comment
naming the script that made it. The GDS, netlist and SPEF are built from the database and not committed.

Timing models
~~~~~~~~~~~~~

The slow view serves setup at the top and the fast view serves hold. Each output has one clock-to-output
table against its clock pin. In the slow view it holds the latest path of the output at SS, and in the fast
view the earliest path at FF, so that neither check at the top is optimistic. Each input has a setup and a
hold constraint against each clock pin whose registers it reaches, in both views, from the latest data path
for setup and the earliest for hold. The fast view's clock-to-output is too early for a setup check at FF and
the slow view's too late for a hold check at SS, so those two checks at the outputs are left to flat timing.

The views include the block's derate of 5%. The slow view's clock-to-output is the latest path with the late
derate throughout and the fast view's the earliest with the early derate, and each setup and hold constraint
takes its data path and the capturing clock path inside the block with the derates that flat timing gives
them. The top must therefore not derate the block's arcs again, and sets the cell derate of each frx instance
to 1.0. A top that derates them anyway is pessimistic by another 5% on the outputs, never optimistic. The memory model has only a typical view, so the block's constraints derate the
memories by 10%. No path between a port and a register passes through a memory, which the session that
writes each view checks, so that derate reaches no table of the views. It reaches the top only through flat
timing with the handed-off SDC.

The tables come from a script of the project (flow/scripts/views/tables.tcl) rather than from
``write_timing_model`` alone. OpenSTA's ``write_timing_model`` gives each output its latest path at every
corner and applies no derate. It also keeps the parasitics that it reduced before setting each load, so its
clock-to-output grows too little with the load (12 ps short at 184 fF on ``eg_valid`` at FF). The script keeps
the model's structure and its load index for each output, and times each output again at every load of the
index, on parasitics read after the load is set. The setup and hold constraints are single values, so each
is taken for the input edge that errs on the safe side. Hold is taken for an ideal edge. Setup is taken with
the driver of Port timing on the input, so that the input slew is the one the block was closed with. OpenSTA
places a driver's delay on the wires from the port to its loads rather than on the port's arrival, so a
setup value taken that way would also hold the driver's delay, about 6 ps at SS, which the top times again
in front of the pin. The script times each input's loads with and without the driver and takes what the
driver adds off the setup value, the least of it where an input has several loads. A driver much weaker than
that of Port timing makes setup optimistic. Without derates and drivers the script's constraints
must equal the model's within 0.5 ps, and its clock-to-output at the smallest load of each output the
model's within 1.5 ps (the model's own error there is under 1 ps). The view session checks both before it
writes the view.

Constraints
~~~~~~~~~~~

The constraints are handed off as one SDC file for each mode and corner. Each is written by ``write_sdc``
from the block's own constraints in a session that holds that corner alone. Clocks, uncertainty, case
analysis, loads, drivers, derates and exceptions are as ``write_sdc`` gives them, and each exception follows
the comment that gives its reason in the block's constraints. The files need no sign-off helper and name no
object inside the block, so they serve with the LEF and Liberty views as well as with the netlist.

A port budget counts from the mean clock arrival M at the registers of its clock (see Port timing). In the
files it counts from the clock port instead, with M added to every input delay and taken off every output
delay, on the ``-max`` and the ``-min`` side alike.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - delay
     - block's constraints
     - handed-off files
   * - input
     - budget after the clock arrival at the reference register
     - budget + M
   * - output
     - budget before the clock arrival at the reference register
     - budget - M

A plane input, for example, has ``-max`` 355 ps + M and ``-min`` M, and an egress output has ``-max``
445 ps - M and ``-min`` -M. M is the sign-off helper's ``mean_clock_arrival`` of the clock at that corner in
that mode, which averages over the clock's registers the midpoint between each register's early and late
arrival under the derates of the constraints. It is measured with the driver that the constraints place on
the clock pin, whose delay OpenSTA counts on the wire into the block, so it is larger than the insertion
delay under Build figures, which is taken without that driver. The second line of each file gives M for both
clocks.

The numbers change with the clock tree, never the register. A new database moves M, and every port delay of
that clock moves with it, while the same database always gives the same files. The block's own
constraints place each budget on a reference pin instead, the clock pin of the register whose arrival lies
nearest the mean, which the helper picks again in every session and which changes from one build to the
next.

OpenSTA starts an input delay at the clock arrival on its reference pin and ends an output delay there. It
takes the pin's late arrival on the ``-max`` side (setup) and its early arrival on the ``-min`` side (hold),
for inputs and outputs alike. The files take M on both sides. Against the block's constraints, their setup
and hold slacks are therefore larger at every input and smaller at every output, by the offset of the
reference register's late or early arrival from M, which is about half the spread that the derates put
between the two. Sign-off times the block with its own constraints.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

``make views`` builds every view from the routed database, one corner a session, and reads each back: the
Liberty views against the netlist's ports and against the paths of the session that wrote them, the
netlist and each SDC with the SPEF of the SDC's corner as described below, the LEF against the pins, the
obstructions and the reserved tracks, and the GDS against the LEF's outline. ``make views_fault`` plants a
fault in each view and shows that its check fails. ``make views_commit`` copies the checked LEF, Liberty and
SDC files to views/ and removes any file there that is no longer built, and the whole sign-off run compares
the committed files with the ones that ``make signoff`` builds again (signoff/frx.toml, rebuilt).

Each SDC file is read alone, with the netlist and the SPEF of its corner, in a session of that corner. It is
compared with the block's constraints as ``write_sdc`` gave them, reference pins included, in the session
that wrote the file. Every line but the comments and the port delays must be equal, and every exception must
follow a comment. M is measured again in the checking session, and every port delay must equal its budget
plus or minus M within 0.01 ps. At every port but the clock pins, the setup and the hold slack must differ
from the slack under the block's constraints by the reference register's offset from M (its late arrival for
setup, its early arrival for hold), within 0.01 ps. ``make views_fault`` shows this check failing on a budget
moved by 5 ps (an output at SS and an input at FF), on the fast file handed off as the slow one and the
reverse, on the block's constraints as ``write_sdc`` gives them with their reference pins, on the block's
constraints unresolved, and on an exception without its reason.

``make top_check`` reads the views as the top would. A top with one frx instance from its LEF and Liberty and
one port on each of its pins is timed at SS and at FF, each corner in a session of its own, with the drivers,
loads and budgets of Port timing and no uncertainty. The same constraints are then applied to the block's
netlist with its SPEF and its own derates. For setup at SS and for hold at FF, the slack from the views may
lie at most 1 ps above the flat slack at any port and at most 5 ps below it. The budgets of this check count
from the clock pins rather than from the mean arrival, so its slacks are no sign-off figures and only their
differences count. The top also places the block at an origin on the reserved tracks' period and
checks that every pin of the LEF lies where the routed block has it and on the edge that the interface gives.
``make top_check_fault`` shows it failing on the slow view handed off as the fast one and on a pin of the LEF
moved by 2 um.

Build figures
-------------

The figures below come from the release build recorded in runs/release.rst, whose routed database is
build/flow/final.odb. The views were built from that database with ``make views``, and the top check ran with
the project's own checks beside the whole sign-off run of ``make signoff``. A new database changes all of them,
and they are refreshed from the files named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - figure
     - SS
     - FF
     - source
   * - ``core_clk`` insertion, mean over its flops
     - 304.6 ps
     - 187.9 ps
     - work/frx_slow.clocks and work/frx_fast.clocks in the views' folder
   * - ``axi_clk`` insertion, mean over its flops
     - 320.8 ps
     - 195.5 ps
     - the same
   * - ``clk`` pin, least and greatest sink arrival (rising, no derate)
     - 236.1 and 346.3 ps
     - 144.3 and 209.8 ps
     - clock tree path arcs of the Liberty views
   * - ``axi_clk`` pin, least and greatest sink arrival (rising, no derate)
     - 310.7 and 329.6 ps
     - 189.4 and 200.3 ps
     - the same
   * - ``eg_valid`` clock-to-output at the smallest load, earliest and latest
     - 421.1 and 495.7 ps
     - 253.1 and 294.4 ps
     - work/frx_slow.paths and work/frx_fast.paths in the views' folder
   * - ``s_axi_arready`` clock-to-output at the smallest load, earliest and latest
     - 430.1 and 560.9 ps
     - 250.3 and 321.3 ps
     - the same
   * - block's own static drop, VSS and VDD
     - 0.56% and 0.65%
     -
     - ir check in report.json of the whole sign-off run (build/signoff/full)
   * - power on the workload at 889 ps
     - 76.64 mW (TT)
     -
     - power_mw in the same report

The clock-to-output figures include the 5% derate. The view holds the latest at SS and the earliest at FF.
Without derate the earliest path at FF is 266.5 ps for ``eg_valid`` and 263.4 ps for ``s_axi_arready``, and
the latest 280.4 ps and 306.0 ps, so a hold check at the top against a model of the latest path alone, as
``write_timing_model`` gives, would be optimistic by about 14 ps and 43 ps on these two outputs, before the
derate.

The scan chains of the same database are stitched as below (build/flow/11_stitch.rpt). A chain of odd
length inverts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flops
   * - 0 to 7
     - ``clk``
     - 588, 610, 588, 599, 597, 595, 591, 598
   * - 8 to 14
     - ``clk``
     - 594, 601, 596, 593, 602, 595, 595
   * - 15
     - ``axi_clk``
     - 79

On release 1.1 ``make top_check`` passes at SS and FF, with no port more than 1 ps optimistic or 5 ps
pessimistic against flat timing. On the views of release 1.0 it gave the differences below, in ps, as the slack from the views less the
flat slack (positive where the views are optimistic), over the ports of each group. They are taken from the
slack files of the views and of flat timing in build/views/top_check. Setup is judged at SS and hold at FF.
The other two columns show why each view serves one check only. The clock and reset pins, the 19 write data
inputs that no register reads and the two constant response bits have no path and are left out.

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - ports
     - count
     - setup, SS
     - hold, FF
     - hold, SS
     - setup, FF
   * - ``plP_*`` inputs
     - 340
     - 0.1 to 0.2
     - -1.5 to -0.9
     - -3.6 to -1.8
     - 0.1 to 0.1
   * - ``eg_ready``, ``s_axi_*`` and scan inputs
     - 56
     - 0.1 to 0.2
     - -1.3 to -0.6
     - -2.5 to -1.5
     - 0.1 to 0.1
   * - ``eg_*`` outputs
     - 211
     - -0.3 to -0.1
     - 0.0 to 0.1
     - 72.6 to 80.3
     - 39.6 to 43.9
   * - ``s_axi_*`` and ``scan_out`` outputs
     - 55
     - -0.7 to 0.0
     - -0.1 to 0.6
     - 65.1 to 123.3
     - 35.2 to 72.3

The check passed at both corners on that database. On the inputs the slow view is now up to 0.2 ps optimistic
for setup, within the 1 ps allowed. Before the driver's delay was taken off its setup values, the same check on
the database of commit 97b8029 found the slow view 1.6 to 5.7 ps pessimistic on the inputs, over the 5 ps
allowed on three plane inputs.

On the earlier database of commit 38455c9, with the views that ``write_timing_model`` gave alone, the same
check found the slow view optimistic for setup by up to 43.8 ps on the inputs and 31.2 ps on the outputs,
and the fast view optimistic for hold by up to 16.3 ps on the inputs and 57.1 ps on ``s_axi_arready``. That
comparison was not repeated on this database.
