# Presteigne-FRX

Presteigne-FRX is the erasure-decoding fabric-plane receiver of one switch port. It terminates ten plane
links, checks and aligns the stripes of each cell in ten deskew memories, rebuilds the six data stripes of
every cell from any six good planes with an erasure-only Reed-Solomon decoder over GF(2^8), and hands the cell
to the switch core as eight 192-bit beats. It is built as one flat ASAP7 macro for 1.125 GHz with ten
128x64 two-port memories. The specification is in doc/spec.rst, the ports and registers in
doc/interface.rst, the review table in doc/design_review.rst and the notes for the top level in
doc/integration.rst.

![Final database of release 1.1, cells coloured by unit, clock gates and tree buffers marked](runs/final_units.png)

## Status

The RTL was changed after the freeze for five failing bench runs (doc/spec.rst, RTL freeze): a head left
without a deadline by a silent plane in SYNC (`silent_sync`, `far_sync`), a deadline miss counted after a good
stripe the release had not seen (`late_good`), a pointer load up to 28 cycles after the first plane reached
SYNC (`load_time`), `LOST` counted at the first read (`lost_at_release`), and a register transfer taken at the
edge at which the core logic was reset (`reset_axi`, with the bench's AXI check restored to the requirement).
The interface now gives the latencies of the links, the release, the misses, the counters, the resync and the
load, and the supported skew as 29 cells. The ECO stage's hash now covers the two scripts it runs.

Commit 5f70df7 (this RTL) was built to GDS in an emptied build folder, every stage on 8 threads, and its views
and stage digests were committed as 7d81614. `make signoff SIGNOFF_ARGS=--record` on that build at 19ee556
ended **SIGNOFF FAIL**: 28 checks passed and only gatesim failed, because the bench judged the egress at edges
2 and 3 of power-up, before the core logic first takes its reset at edge 4 (random initial states). The bench
was corrected at commit 5733360, and `signoff run --only gatesim,bench` on the same database then
passed both (gatesim 24 of 24, bench 16 of 16). A whole `signoff run signoff/frx.toml` on the same database at commit df981c5, with the locked limits beside
the checkout, then ended **SIGNOFF PASS** with 30 checks passing, lock and record among them, so the build of
5f70df7 is signed off. The own checks passed in the record run at 19ee556 and were not run again. The own checks all pass on it,
R10 among them (memory clock leads 53.4 to 59.8 ps), and the stage digests equal the record at 15 stages.

Release 1.1 (commit 1ddb78f) is the last release: its own clock tree check failed on R10. Release 1.0.1
(commit b502a10) remains the last release with every check passing.

| target | required | measured on the build of 5f70df7 | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack +25.7 ps | `make signoff` at 19ee556 |
| hold | met at every corner | hold slack +8.6 ps | same |
| power | at most 85 mW on the workload at 889 ps (TT) | 75.45 mW | same |
| cell interval at full link rate | at most 10 cycles | 10.0 | same |
| drain interval of a backlog | at most 8 cycles | 8.0 | same |
| pointer load | within 16 cycles of the first plane reaching SYNC | 11 edges (`FIGURE load_edges_after_sync`) | same |
| cells | about 50,000 placed | 54,004 placed, 58,726 standard cells routed (53,464 synthesized) | runs/flow.rst |
| starting utilization | 46% at 1.4:1, fixed at RTL freeze | 45.987% for the frozen netlist, 46.084% now | `make layout_checks` |
| SLVT share | at most 35% | 4.01% | `make layout_checks` |
| core clock tree skew | at most 60 ps at SS (aim) | 39.4 ps | `make clock_report` |
| memory clock lead (R10) | 50 to 70 ps at SS | 53.4 to 59.8 ps | `make layout_checks` |
| axi_clk against the core mean (R9) | within 8 ps at SS and FF | +3.1 ps at SS, +3.9 ps at FF | same |
| scan | full scan, at most 24 chains | 16 chains, 9,054 flops, all flushed | `make scan_shift` |
| global route overflow | zero | 0 on every layer | `make layout_checks` |
| static IR drop | at most 3%, the block's own 1% | 0.70% on VDD, 0.53% on VSS | `make ir_budget` |
| hold buffers | about half of 5,998 | 2,899 (2,820 at the stitch, 79 at global route) | runs/flow.rst |

## Open items

| item | state |
|---|---|
| release | the signed-off build of 5f70df7 was not tagged as a release, and `signoff run --release` was not run on it |
| M9, a head without a deadline | a plane that jumps over the head and loses lock at that trailer, with the only other plane in SYNC silent at the head, leaves the head waiting until some plane reaches SYNC again (doc/spec.rst, Protocol model check; design review B1). No RTL change was made for it |
| a plane in SYNC far behind the head | the head then starts in every cycle, so during a pause of all links the planes at the head take misses (found by the deskew unit bench) |
| model departure | the reference model brackets the latency of the first release during a resync, which the interface does not give |
| register clock gating (P16) | 55.4% of flops behind a gate on release 1.1; not revisited |
| ECO hold margin (P17) | the stage still has no hold check after its own changes; on this build it ended at +8.3 ps |
| DRC coverage (P11) | each whole run judges 54 of the 266 windows; the seed list was not probed again |
| memory gate proof | proved at the wrapper; the whole-block miter got no verdict in three attempts |
| CI time | placement of this RTL took 71 minutes beside other runs (seven routability rounds), so the CI flow lane is far over the 20-minute aim |
| duplicated make macros | the fault targets of mk/power.mk, mk/gating.mk and mk/hold_report.mk each define the same expect macros |

## Tools

The sign-off is the machine's `signoff` command (version 1.6d); only SIGNOFF PASS is signed off. The flow uses
OpenROAD-flow-scripts for synthesis (`$FLOW_HOME`, platform asap7) and the project's own Tcl stages after it,
with OpenROAD, OpenSTA, Yosys (read_slang), Verilator, Icarus Verilog, KLayout, rumur for the protocol models,
and Python 3.11 with pytest for the reference model.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: the steps of scripts/ci_steps.txt in two lanes side by side, ending with a count of passed and failed steps |
| `make bench` | builds the testbench with Verilator and runs its twelve runs, the directed tests riding on the case runs whose rules they test |
| `make cases`, `make cases-check` | regenerates the bench cases from the reference model, or checks that they are current |
| `make test-model` | tests of the reference model |
| `make model` | the two Murphi models under rumur (outside CI, each under five minutes) |
| `make unit-arith unit-plane-rx unit-deskew-ctl` | unit tests of the locator and column, plane receiver and deskew control |
| `make lint`, `make smoke` | Verilator lint of the whole RTL and a short wiring test |
| `make synth`, `make place` | synthesis, then the stages to a repaired placement, each saving a database in build/flow |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make grid_ir GRID_IR_FROM=<routed run>` | the grid stage's grid on an earlier routed database, judged by the sign-off's ir check against the block's 1% |
| `make reset_x`, `make reset_x_fault` | four-state reset simulation of the RTL under Icarus, and its run on a copy with one reset removed |
| `make route` | the stages after placement: clock tree, scan stitch, routing, ECO, and the GDS (build/flow/final.gds) |
| `make signoff` | everything from a clean checkout to GDS, the views, the project's own checks beside `signoff run signoff/frx.toml` in full, then the block's drop budget (hours); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make clock_report`, `make layout_checks`, `make scan_shift`, `make ir_budget` | the own checks: clock skew and insertion at both corners on the stitched and the final database, utilization, clock targets, SLVT share, reserved M7 tracks, overflow; the scan flush; the block's own drop; each has a `_fault` or `_faults` target that must catch planted faults |
| `make views`, `make views_commit`, `make top_check` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, and an SDC for each mode and corner with the port budgets counted from the clock ports) in build/views, each read back; their copy into views/; a top that reads them, timed against flat timing |
| `make stage_digests`, `make stage_digests_record`, `make stage_digests_fault` | the digest of each stage's output (DEF of a database, GDS without dates) against runs/stage_digests.txt, naming the first stage that differs (among the own checks of `make signoff`); the list's renewal from a build; the check on a placement with one cell moved |
| `make power_report POWER_RUN=build/signoff/<run>`, `make power_report_fault` | the sign-off's power figure of a run broken down by class, unit and kind; the same on seven damaged copies of a run |
| `make gating_report`, `make gating_report_fault` | share of flops behind a clock gate and their data changes on the bench's workload, by unit; the same on six damaged inputs |
| `make hold_report`, `make hold_report_fault` | the hold buffers of a database by the class of the worst hold path through each; the same on damaged listings |
| `make memory-gate-equiv`, `make memory-gate-equiv-fault` | the gated memory wrapper proved equal to the frozen one at its ports; two wrongly gated wrappers seen to differ |
| `make stage_digests_ci`, `make stage_digests_ci_fault` | CI's comparison of 1_synth to 9_repair with the record wherever a stage's inputs equal the recorded ones; its planted faults |
| `make mutant-equiv`, `make mutant-equiv-faults` | a miter of each surviving mutant of the deskew control against the released RTL, proved at its ports; the same on two mutants that change the outputs |
| `make drc_windows`, `make drc_seeds` | DRC on the windows of the recorded seed list, which drew 259 of the die's 266 windows on the GDS it was probed on; the probe that made the list |
| `make congestion_map`, `make layout_image`, `make unit_image` | the congestion map of the final global route, the picture of the routed metals, and the picture of the final database by unit |

build/ is where every result goes; a stage is redone when the content of its inputs changes.
