Presteigne-FRX design review
============================

The plan was reviewed before any design work by working concrete cases through it and recomputing its
budgets, with only the requirements and the plan to hand. Findings R1 to R11 came from that review. A second
review of the deskew rules as then fixed gave cases S1 to S6. The rebuild arithmetic (positions, generator
roots, syndromes, evaluator and Forney coefficients) was checked on all 385 patterns of one to four erasures
and found correct, and its worked case is kept in the interface specification as a test. The model check of
the deskew protocol later added the write grant rules, and its counterexamples are listed in
*Presteigne-FRX specification*, section Protocol model check.

Findings B1 to B6 came from tests at the block's ports after the layout of release 1.1, each with an input
that the interface allows. Bench runs are named by their ``+test`` argument. Model properties are those of ``make model``, in the
message model (frx_messages.m) unless the pipeline model (frx_pipeline.m) is named. The floorplan check is the
flow's CI check of the placed database (``make check_floorplan``). A row marked "now" is covered by a run that
exists now, and every bench run and both models pass on the current design. A row marked "to come" waits for
a run that does not exist yet, the first full pass through clock tree and routing or RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 23 24 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - After reset both pointers were 0 while the links carried sequence 0x1234. The planes locked expecting
       0x123C, outside the window, so nothing was written and no timer started, and with no plane in SYNC the
       release test passed vacuously, so lost cells 0, 1, 2 and on left before lock. A core reset in
       mid-traffic did the same.
     - serious
     - The pointers are invalid after reset and after a resync. They are loaded from the expected sequence of
       the slowest enabled plane in SYNC, and nothing is released before.
     - ``+test=lock`` (lock from 0x1234), ``+test=resets`` (core reset in mid-traffic), ``+test=restart``
       (every enabled plane losing lock), model "flags only with valid pointers", "no resync without pointers"
       and "a cell is always released again"
     - now
   * - R2
     - One missing stripe or a spurious ``sos`` in SYNC put every later stripe one behind, so the plane lost
       lock after seven and relocked after eight more, erasing 16 cells. Five planes each missing one stripe
       in cells 100 to 104 lost 12 cells that the code could rebuild.
     - serious
     - An intact stripe up to 31 ahead of the expected sequence is filed under its own sequence and counts one
       bad event. The cells it passes over are settled as erased for that plane.
     - ``+test=lock`` (single missing stripes on five planes, spurious ``sos`` on four), ``+test=workload``
     - now
   * - R3
     - The timer restarted at each release, so timed-out cells left one per timeout while the links brought
       one per 10 cycles. A silent link that stayed in SYNC, or 330 cycles of backpressure, grew the backlog
       past 31 cells and the receiver stopped for good.
     - serious
     - Each slot keeps its own deadline from the cell's start. A plane still unsettled at a deadline release
       counts a bad event, so a silent link leaves SYNC after seven cells.
     - ``+test=timeout`` (plane 3 silent for 40 cells at full rate, nothing lost), ``+test=backpressure``,
       unit bench of the deskew control (``make unit-deskew-ctl``: deadline_early, deadline_late,
       deadline_overlap), model "a cell is always released again"
     - now
   * - R4
     - After long backpressure the head was a cell whose stripes the window had refused. No plane held a flag
       for it and no timer ran, so nothing was released again.
     - serious
     - A plane whose expected sequence has passed the head is settled for it. Cells that every plane has
       passed leave at once as lost cells, one every 8 cycles, so the block catches up.
     - ``+test=backpressure`` (``drain_interval_cycles``), ``+test=lost`` (window overrun under
       backpressure)
     - now
   * - R5
     - A plane that entered SYNC, or had stripes refused, while ahead of the head never flagged the cells
       before its first write. Each such head waited a full timeout, and at a long timeout the buffer
       overflowed.
     - serious
     - Covered by the settled rule of R4. The supported skew is stated as 29 cells, because the oldest-slot
       pointer trails the release pointer while a cell is read and the head trails the slowest stripe by the
       release latency.
     - ``+test=window`` (30 cells by sequence and 29 cell times held, 31 refused), ``+test=timeout`` (27.5
       to 29.5 cell times held), ``+test=lock`` (a plane regaining lock)
     - now
   * - R6
     - ``advance`` also gated the egress register. With beat k held and beat k+1 in the skid, ``eg_ready``
       rising let beat k leave, but the egress register could not load from the skid, so the skid never
       emptied and the pipeline deadlocked.
     - serious
     - The egress and skid registers are clocked every cycle and load from ``eg_ready`` and their own valid
       bits, outside ``advance``.
     - ``+test=backpressure`` (single-cycle lows of ``eg_ready``), ``+test=workload`` (random ``eg_ready``
       lows)
     - now
   * - R7
     - The outline was sized from the synthesized area, but each flop grows by 0.073 um2 when replaced by its
       scan twin. 6,000 flops add 437 um2 and the placed design starts at 48.3% instead of 46%.
     - serious
     - Starting utilization is taken from the netlist after scan flop replacement.
     - floorplan check (start_utilization, scan_flops), outline derived by the floorplan stage of ``make
       place`` and fixed at RTL freeze
     - now, freeze to come
   * - R8
     - The band between the memory rows (about 7,200 um2) would have held all four columns, about 3,600 um2
       of cells, near 50% density while the core averages 37%, so the crossing ran through the most crowded
       area.
     - minor
     - The columns take the full core height east of the memory rows. The band keeps the deskew control and
       the locator.
     - congestion map and global route of the placed design (``make place_report``), overflow of the routed
       design
     - placement now, routing to come
   * - R9
     - The ``axi_clk`` tree padded to the core tree's insertion at SS is off by 0.42 W at FF, where W is the
       core tree's wire delay, about 25 ps against an 8 ps hold uncertainty on every path between the domains.
     - minor
     - The padding is checked at SS and FF, and hold repair is budgeted on the crossing paths. The memories'
       clock is a tap of the core tree.
     - the project's clock skew script at both corners, sign-off hold at FF
     - open: +26.7 and +17.9 ps on the final database, see P3
   * - R10
     - The memories' 800 input pins need about 50 ps of hold at FF, two to five hold buffers each, 1,600 to
       4,000 cells outside the estimate, adding delay on write and address paths.
     - minor
     - The memories are clocked about 60 ps ahead of the flops, which their setup slack allows.
     - clock tree run record (hold buffers on memory pins)
     - now: 55.7 to 64.6 ps ahead at SS on the final database; 418 hold buffers end on memory pins
   * - R11
     - The locked cell ceiling of 100,000 is twice the estimate, so a netlist 40% over plan passes the size
       check.
     - minor
     - None. Synthesis settings alone move the count by half, so the ceiling stays. The outline fixed at RTL
       freeze bounds any growth.
     - outline goal on die area in the sign-off limits
     - to come (RTL freeze)
   * - S1
     - A bit error in a header's sequence field sent the stripe's words, which are written before the CRC is
       known, into another cell's slot, where the plane might already have filed a good stripe. That cell
       then left with corrupt bytes from a plane marked valid.
     - serious
     - A stripe is written only if its header's sequence lies 0 to 31 ahead of the expected one and inside
       the window and, since the model check, the plane holds no flag in the slot (the write grant). It is
       filed as valid only if it was written.
     - ``+test=lock`` (header sequence bit errors behind and ahead of E), ``+test=relock``, unit benches
       (slot_used), model "a valid slot overwritten with other data" and "valid filed without the stripe's
       data in the slot"
     - now
   * - S2
     - After a sender restart the planes relock at the new sequence one at a time. While one plane still held
       SYNC at the old sequence, or a plane had relocked far from the pointers, the pointers were never
       reloaded, and the new stripes stayed outside the window for good.
     - serious
     - A plane is active only while within 32 cells of the release pointer. With no plane active a resync
       drains the buffer and reloads the pointers from the slowest plane in SYNC, counted in ``RESYNC``.
     - ``+test=restart`` (sender restart with skewed planes), model "resync always completes"
     - now
   * - S3
     - After backpressure long enough for the links to run far ahead, the block caught up only at one lost
       cell per 8 cycles against 10-cycle links, 40 cycles for each cell of backlog. Beyond half the sequence
       space the planes' sequences read as behind the head, so they never settled and the block stopped.
     - serious
     - Planes more than 32 cells from the release pointer are not active, so the resync of S2 reloads the
       pointers at the links' sequence and adds the cells passed over to ``SKIPPED``.
     - ``+test=backpressure`` (``eg_ready`` low for 1,200 cycles), ``+test=restart``, model "resync always
       completes", pipeline model "resync does not drain while advance is high"
     - now
   * - S4
     - A spurious ``sos`` cut a stripe, which was then filed as erased and advanced the expected sequence.
       Every following stripe looked one behind, so the plane lost lock and relocked, erasing 14 stripes.
     - serious
     - A cut stripe files nothing and leaves the expected sequence as it was, so the next intact stripe
       realigns the plane.
     - ``+test=lock`` (spurious ``sos`` on four planes), ``+test=lost`` (cut stripes)
     - now
   * - S5
     - A plane that lost lock counted as erased in every cell, including the cells that it had already filed
       as valid, so cells that could be rebuilt left as lost.
     - serious
     - The erasure mask comes from the valid flags and the enables only. Being out of SYNC only settles a
       plane.
     - ``+test=restart`` (every enabled plane losing lock with good stripes stored), ``+test=lock``,
       ``+test=timeout``
     - now
   * - S6
     - The skew between the ``clk`` and ``axi_clk`` pins of each instance had no budget, while every path
       between the domains has only 8 ps of hold uncertainty, so a skew of that size at the top failed hold
       with no check to see it.
     - serious
     - The top must hold the pin skew to 10 ps at every instance, and the constraints add 10 ps to the setup
       and hold uncertainty of the paths between the domains.
     - sign-off setup and hold of the crossing paths at SS and FF on the routed design, the top's skew check
       at each instance
     - to come

Closure findings
----------------

A reading of the first routed block (SIGNOFF OPEN, clocks failing) and of its views gave findings P1 to P11,
a reading of release 1.0 gave P12 to P14, and the power report of release 1.0.1 and its build gave P15 to
P17.
Each row names the run that shows it closed, or what is left. Figures at the stitch are from ``make
clock_report`` (placement parasitics, one corner a session); figures after routing are from the whole sign-off
run named in runs/signoff.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 23 24 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - P1
     - Core tree skew was 93.1 ps at SS, and 52 of 8,942 port registers lay beyond 5% of the period from
       core_clk's mean at sign-off (worst 46.1 ps against 44.45 ps). The reading blamed stage clock gates
       placed far from their flops. That part was wrong: every gate stood within a few microns of its flops
       and each gate group kept its own spread under 15 ps. Whole gate groups landed 45 ps before or after
       the free tree, because the tree builder balances a gated branch against the free tree coarsely (depth
       10 to 15 levels).
     - serious
     - After the tree is built, each gate group is trimmed to the core mean: a late gate climbs over the
       buffers just above it (within 20 um), a lone buffer under a late gate is removed and the gate resized,
       and an early gate gets a delay buffer, in rounds. Clustering stays with the builder's own search (20
       sinks, 50 um), since 12 sinks and 30 um gave the same skew with 95 more buffers, and the builder's
       -balance_levels option is obsolete and changed nothing.
     - ``make clock_report`` on the stitched database, sign-off clocks (port skew)
     - closed: 40.2 ps of skew at SS on the stitched database, 41.6 ps on the final one; sign-off clocks pass, worst register 21.0 ps from the mean against 44.45 ps (runs/signoff.rst)
   * - P2
     - Memory taps picked an existing tree net, leaving planes 1 to 3 only 31 to 39 ps ahead of the flops at
       SS and planes 8 and 9 72 ps ahead, against 50 to 70 ps.
     - minor
     - Each memory has a branch of its own: a BUFx12f tap beside its clock pins, fed by a chain of delay
       stages from a net of the free tree above the leaves, trimmed a stage and a size at a time to 60 ps
       ahead at SS, at the tree stage and again after the stitch and its repair.
     - ``make clock_report`` on the stitched database, ``make layout_checks``
     - closed: 54.8 to 64.0 ps ahead at SS on the stitched database, 55.7 to 64.6 ps on the final one (runs/flow.rst)
   * - P3
     - The axi_clk padding was measured before the stitch and its repair and drifted to +14.9 ps at SS.
     - minor
     - The padding is redone after the last repair of the core tree and judged at SS and FF. The pads are
       SLVT, whose delay falls from SS to FF by the core tree's share, where LVT pads left FF 11 ps behind.
       The clock report now estimates its clock nets after reading the constraints, as the flow does (before,
       they took the signal estimate and read axi_clk 5 ps later).
     - ``make clock_report`` at SS and FF, ``make layout_checks``
     - closed: the pad nets are named apart from their pads (``axi_clk_pad_N_net``), so the ECO stage's extraction annotates them, and the stage settles the pads on it. On release 1.0 (commit 8ead088), -0.5 ps at SS and -0.8 ps at FF on the final database, with ``make layout_checks`` passing (runs/flow.rst). The previous build read +26.7 and +17.9 ps, because its pad nets bore their pads' names and the SPEF reader left them without parasitics
   * - P4
     - The grid stage built M7 straps 5.376 um apart and no M8 over the top 16 um of the core. The ECO stage
       added 460 M7 straps and an M8 pair after routing, and the block's own drop was still 1.83%.
     - serious
     - The grid stage builds the whole grid, sized from the workload's current (Power and routing in the
       specification). The ECO stage adds no supply shape.
     - ``make grid_ir`` before placement, sign-off ir, ``make ir_budget``
     - closed: 0.74% and 0.79% from make grid_ir before placement; 0.70% and 0.79% at sign-off of release 1.0 (commit 8ead088). The grid stage lengthens the 233 M7 strap ends that pdngen leaves 4 nm past their last V7 cut, and the ECO stage adds no supply shape (runs/flow.rst)
   * - P5
     - 20 pins were over the 320 ps slew limit after routing, patched by SLVT swaps.
     - minor
     - repair_design keeps 20% of the slew limit at placement and at the stitch (where the scan hops are
       repaired) and 15% at global route.
     - sign-off electrical, the ECO stage's slew report
     - closed: no pin over 288 ps after the ECO stage, worst 284.9 ps at sign-off; the stitch repaired 20 slew misses and the global route 5
   * - P6
     - 5,629 hold buffers, 9% of the routed cells.
     - minor
     - Expected to fall with P1, which it did not: balancing the gate groups left the count about where it was.
       The strings follow input ports (the plane links and the register interface have a minimum input delay
       of 0 against the mean clock arrival) and flop outputs on scan hops and on the plane receivers' own
       registers. No change was made.
     - ``11_stitch.hold_buffers.rpt``
     - closed: the stitch's hold repair uses the LVT HB delay cells (commit 63fbcd4). The build of 5f70df7 has 2,899 hold buffers (2,820 at the stitch, 79 at global route), 4.9% of 58,726 standard cells, against 6,174 on release 1.1. Of the stitch's 2,820, 2,168 end on logic paths and 343 on the plane receivers' D pins. The plane-input clock arrival is not changed (runs/flow.rst)
   * - P7
     - An incremental route of 172 repaired nets made the router take up the whole block, so the ECO stage
       could only swap Vt.
     - minor
     - The stage holds every untouched net as fixed special wiring while the detailed router routes the
       changed nets and those with M1 or M2 wire beside a new cell, then gives the held nets their wires and
       guides back and checks that no net lost its wire. Because the router does not judge corner spacing
       against special wiring, its checker then reads the routed nets on the written database, and the nets
       at its markers, with their partners, are routed again in further rounds, up to five.
     - ``13_eco.route.rpt``, sign-off routing
     - closed: on release 1.0, 7 cells added, 42 nets routed in 414 s and 30 more wired besides, then rounds of 30, 10, 6 and 4 nets as the checker's markers fell 21, 6, 3, 2, 0, and sign-off routing passes (runs/flow.rst, runs/signoff.rst). The checker first read only the nets given to the router, and the sign-off found two misses against nets wired besides (build of 35f27d9). Eight rounds are allowed and five were used
   * - P8
     - The recorded route ran stages 2 to 11 on 4 threads and the route on 8, and the recorded sign-off came
       from a database that ``make signoff`` does not rebuild.
     - minor
     - Every stage runs on 8 threads (FLOW_THREADS), in CI's ``make place`` and in ``make signoff``, and the
       figures come from one ``make signoff`` run.
     - runs/flow.rst, runs/signoff.rst
     - closed: release 1.0 was built from a clean checkout in an empty build folder at 8 threads, and its figures come from the ``make signoff`` run of commit 8ead088 (runs/signoff.rst). The detailed router does not repeat a route exactly at 8 threads, so a second clean build gives another route (runs/flow.rst)
   * - P9
     - runs/final.png shows only metal.
     - minor
     - ``make unit_image`` draws the final database with the cells coloured by unit, the memories, and the
       clock gates and tree buffers marked (runs/final_units.png).
     - runs/final_units.png
     - closed: runs/final_units.png
   * - P10
     - Each Liberty view gave one clock-to-output table per output from the latest path. At FF that was up to
       47 ps later than the earliest path (s_axi_arready; 13.8 ps on eg_valid), so a hold check at the top
       against it was optimistic.
     - serious
     - The corner sessions time every output at each load of its table: the earliest path in the FF view,
       which the top uses for hold, and the latest in the SS view, with setup and hold of each input from
       STA. The views include the block's 5% derate (doc/integration.rst).
     - ``make top_check`` (views against flat timing at SS and FF), ``make views_fault``
     - closed: the setup values of the slow view no longer hold the delay of the input's driver, which the top times in front of the pin. On release 1.0 (commit 8ead088) ``make top_check`` passes at SS and FF, no port more than 1 ps optimistic or 5 ps pessimistic against flat timing (runs/signoff.rst, doc/integration.rst)
   * - P11
     - Each whole sign-off run judges 54 of the die's 266 DRC windows.
     - minor
     - The draw depends only on the seed. Seeds 1 to 94 were probed for their draws, and 15 of them draw
       every window that any of them drew (scripts/drc_seeds.txt). ``make drc_windows`` runs those seeds on
       the final GDS.
     - ``make drc_windows``
     - open: on the GDS of commit 97b8029, 13 seeds and the run's own draw covered 251 of 266 windows, 15 undrawn; eleven seeds found corner-to-corner misses of the routing check's class; seed 9 drew one window other than recorded (runs/signoff.rst). On the GDS of release 1.0 the 15 seeds of the list all passed, and with the whole run's own draw they cover 257 of 266 windows; 8, 27, 46, 65, 198, 215, 236, 255 and 264 were drawn by none and are unchecked (runs/signoff.rst). On the GDS of release 1.1 six seeds of the list passed and cover 213 windows with the run's own draw; two of them drew windows other than recorded, so the list needs a new probe
   * - P12
     - A clean rebuild of release 1.0 at another path, at the same 8 threads, gave other views, so its whole
       sign-off run failed rebuilt. Two builds parted at the stitch stage at the latest.
     - serious
     - The stitch stage took the scan flops in the order of their object handles, which hold addresses, and
       its closing optimize_mirroring chose among cells of equal gain differently from run to run. The flops
       are sorted by name, mirroring opens the route stage from each row's orientation, the netlist loses
       Yosys's source paths, and stage hashes name files from the checkout's root (runs/flow.rst,
       Repeatability).
     - ``make stage_digests`` (among the own checks of ``make signoff``), ``make stage_digests_fault``
     - closed on one machine: every stage repeats from equal inputs, and release 1.0.1's ``make signoff``
       passed rebuilt and its stage digests. A second clean build at another path equalled them at all 15
       stages, the GDS included, and its views equal the committed ones (rebuilt passes). Its whole run was
       not made, and no second machine was available, so CI compares no digests (runs/flow.rst,
       Repeatability)
   * - P13
     - The hand-off SDC named as reference pin the register nearest the mean clock arrival, which changes with
       any rebuild and which a top reading the abstract views cannot find.
     - minor
     - The budgets are handed off resolved against the clock ports, one SDC for each mode and corner, with
       the mean arrival added to input delays and taken off output delays (doc/integration.rst,
       Constraints).
     - ``make views`` (its SDC checks), ``make views_fault``
     - closed: ``make views`` on the release 1.0 database passed its four SDC checks, and ``make views_fault``
       caught all 20 planted faults, seven of them in the SDC
   * - P14
     - The whole run names three surviving mutants of the deskew control (21, 28 and 95), listed with a
       reason that the specification does not fix their behaviour.
     - minor
     - Each was rebuilt as a one-line edit of the RTL and judged at the block's ports by a miter against
       the released RTL (runs/bench.rst, Surviving mutants).
     - ``make mutant-equiv``, ``make mutant-equiv-faults``
     - closed for 21, proved equivalent. Open for 28 and 95, which change the outputs only where the
       interface leaves the behaviour open (the wait before a drain, a change of TIMEOUT under a started
       cell), so no test judged from the specification catches them; the miter of 95 is undecided
   * - P15
     - The memories' clock pins drew 60.52 mW of the block's 117.67 mW on the workload (release 1.0.1),
       because their Liberty charges every edge of wclk and rclk whatever the enables say, while a plane
       writes a word every other payload beat and the decoder reads on about four cycles in ten.
     - serious
     - Each memory's write and read clock pass a clock gate enabled by that port's access, with the test
       enable on ``scan_en`` (commit 36bb2f8). The gates hang on the memory taps beside the pins, sized for
       the slew limit, and the lead is trimmed at the pins behind them (commit de51c33).
     - ``make power_report`` on the whole run, ``make memory-gate-equiv``, ``make clock_report``, bench
     - closed: 76.64 mW on release 1.1 against 117.67 mW, the memory clock pins 19.52 mW against 60.52 mW (runs/power.rst); the gated wrapper is proved equal to the frozen one at its ports, while the whole-block miter got no verdict in three 30-minute attempts
   * - P16
     - Synthesis gates only register enables shared by four bits or more, and Yosys's ``clockgate`` leaves
       registers with a synchronous reset and an enable ungated. 44.6% of the 9,021 flops are clocked on
       every edge, most of them with data that changes on under 2% of edges.
     - minor
     - ``make gating_report`` gives the gated share and the data activity by unit. Folding sync resets into
       the data gated 348 more flops, but raised the core skew at the stitch to 53.9 ps and the hold buffers
       to 6,698, and was not released. The largest ungated groups have no shared enable in the frozen RTL.
     - ``make gating_report``, ``make gating_report_fault``
     - open: 55.4% of flops gated on release 1.1, idle figure 3,483.3 (runs/power.rst, Register clock gating)
   * - P17
     - The ECO stage of release 1.0.1 ended hold at +1.5 ps against its own 5 ps margin (+4.9 ps before its
       changes).
     - minor
     - The stage repairs hold once, on its first extraction, and then swaps drivers to SLVT for slew, adds
       cells and routes the touched nets and their partners again, with no hold check after them. On release
       1.1 it began at +7.3 ps, made no hold repair, and its changes took 1.5 ps, to +5.8 ps. A second
       repair round on the final extraction when hold ends under the margin was not written.
     - ``13_eco.after.rpt``, sign-off slack
     - open: +4.7 ps after the stage on release 1.2, +4.7 ps (FF) at sign-off, under the stage's own 5 ps margin; the stage still has no check of hold after its own changes
   * - B1
     - A plane stays in SYNC and silent at the head while the other planes file the head erased and drop to
       HUNT at the same trailer, lie in SYNC more than 32 cells ahead, jump over the head at their seventh
       bad event, or jump over it as they are disabled. No plane that the start rule counted had passed the
       head, so it never got a deadline, the silent plane took no miss and kept the block out of resync,
       and no cell was released again.
     - serious
     - A filing starts its cell. A plane that leaves SYNC or is disabled counts for the starts in the cycle
       after that edge, with its new E. The head also starts in any cycle in which a plane in SYNC has passed
       it or is not active, or in which it lies behind the furthest E with which a plane left SYNC or was
       disabled since the pointers loaded.
     - ``+test=silent_sync``, ``+test=far_sync``, ``+test=jump_over_head``, ``+test=disable_at_pass``,
       ``+test=far_jump``, the message model's deadline invariant
     - now
   * - B2
     - A plane's good stripe for the head reached the pins a few cycles before the head's deadline release,
       which decided the miss from older flags. The good stripe cleared the bad count and the late miss set
       it to 1, so six bad stripes later the plane lost lock.
     - minor
     - A plane drops a miss for a cell that its E, as it stands after the release edge, has passed.
     - ``+test=late_good``, ``+test=release_view``
     - now
   * - B3
     - Planes reaching SYNC one after another, each behind the probe, restarted the slowest-plane search, and
       the pointers loaded 25 to 30 cycles after the first plane reached SYNC, against 16.
     - minor
     - A two-round search loads the lowest E as it sampled it, 11 edges after the first plane reached SYNC.
     - ``+test=load_time``
     - now
   * - B4
     - ``LOST`` counted a lost cell with the locator's take, which waits for the egress, so it trailed
       ``CELLS`` and the deadline miss while ``eg_ready`` was low.
     - minor
     - ``LOST`` counts from the erasure mask at the release.
     - ``+test=lost_at_release``
     - now
   * - B5
     - The ECO stage's input hash left out two scripts that it sources and runs, so a change to either kept
       the old ECO database in an existing build folder.
     - minor
     - Both scripts are in the stage's hash. No other stage reads a project script outside its list.
     - reading of mk/flow.mk and every stage script
     - now
   * - B6
     - The register slave took a transfer at the edge at which the core logic was reset, because the core
       reset reached the slave one ``axi_clk`` edge late. The bench's AXI check had been eased to allow it.
     - serious
     - The core logic takes its reset two ``clk`` edges after the register domain sees it, and the bench
       checks the requirement again at both ``axi_clk`` phases and every reset position.
     - ``+test=reset_axi``, ``+test=resets``, ``+test=csr``
     - now
