# Presteigne-FRX

Presteigne-FRX is the erasure-decoding fabric-plane receiver of one switch port. It terminates ten plane
links, checks and aligns the stripes of each cell in ten deskew memories, rebuilds the six data stripes of
every cell from any six good planes with an erasure-only Reed-Solomon decoder over GF(2^8), and hands the cell
to the switch core as eight 192-bit beats. It is built as one flat ASAP7 macro for 1.125 GHz with ten
128x64 two-port memories. The specification is in doc/spec.rst, the ports and registers in
doc/interface.rst, the review table in doc/design_review.rst and the notes for the top level in
doc/integration.rst.

![Final database of the build of 664b32c, cells coloured by unit, clock gates and tree buffers marked (make unit_image)](runs/final_units.png)

## Status

The RTL was changed after the freeze for six groups of failing bench runs (doc/spec.rst, RTL freeze). The
latest change is the start rule: a plane that leaves SYNC or is disabled still counts for the starts in the
cycle after that edge, with its new E, and the head starts while it lies behind the furthest E with which a
plane left SYNC or was disabled since the pointers loaded. Every cell that a plane passes while enabled and in
SYNC therefore starts by the time it is the head (`jump_over_head`, `disable_at_pass`, `far_jump`; each fails
on the RTL before the change). The reference model and the message model follow the rule, and the message
model's invariant that no later cell is due before an unsettled head now holds. Five per-plane runs
(`kept_far_e`, `kept_further_e`, `load_by_plane`, `outside_window`, `drain_age`) answer survivors of the
mutant draw on this RTL (runs/bench.rst).

Commit 664b32c was built to GDS in an emptied build folder, every stage on 8 threads (runs/flow.rst), and its
views and stage digests were committed as 1094d5e. `make signoff SIGNOFF_ARGS=--record` on that build at
commit 36077dc ended **SIGNOFF PASS** with 29 checks, lock among them, and the own checks and the block's drop
budget passed beside it, so the build of 664b32c is signed off. The figures below are from that run unless the
table names another. A first record run at 1094d5e failed on mutants alone (23 of 30 caught), before the
per-plane runs were added. `signoff run --release` on the same
database at commit 6260e59 then ended **SIGNOFF PASS** with 30 checks, record among them, and the build is
release 1.2 (runs/release.rst).

Release 1.2 (commit 6260e59) is the last release. Every sign-off check and the own checks of `make signoff`
pass on it, and CI's floorplan check fails on the current netlist's starting utilization (47.15% against
46 +- 0.5%), which is listed as a miss (Open items). Release 1.1 (commit 1ddb78f) failed its own clock tree
check on R10.

| target | required | measured on the build of 664b32c | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack +5.8 ps | `make signoff` at 36077dc |
| hold | met at every corner | hold slack +4.7 ps (FF) | same |
| power | at most 85 mW on the workload at 889 ps (TT) | 76.06 mW | same |
| cell interval at full link rate | at most 10 cycles | 10.0 | same |
| drain interval of a backlog | at most 8 cycles | 8.0 | same |
| pointer load | within 16 cycles of the first plane reaching SYNC | 11 edges (`FIGURE load_edges_after_sync`) | same |
| mutants | at least 85% over all modules, 70% in control logic | 93.3% (28 of 30), 90% (18 of 20) | same |
| cells | about 50,000 placed | 56,160 placed, 61,145 standard cells routed (55,517 synthesized) | runs/flow.rst |
| starting utilization | 46% at 1.4:1, fixed at RTL freeze | 45.987% for the frozen netlist (`make layout_checks`); 47.15% for the current one, which `make check_floorplan` holds to 46 +- 0.5% and lists as a miss | `make layout_checks`, `make check_floorplan` |
| SLVT share | at most 35% | 4.33% | `make layout_checks` |
| core clock tree skew | at most 60 ps at SS (aim) | 52.8 ps | `make clock_report` |
| memory clock lead (R10) | 50 to 70 ps at SS | 54.2 to 63.1 ps | `make layout_checks` |
| axi_clk against the core mean (R9) | within 8 ps at SS and FF | +0.3 ps at SS, +3.9 ps at FF | same |
| scan | full scan, at most 24 chains | 16 chains, 9,234 flops, all flushed | `make scan_shift` |
| global route overflow | zero | 0 on every layer | `make layout_checks` |
| static IR drop | at most 3%, the block's own 1% | 0.78% on VDD, 0.56% on VSS | `make ir_budget` |
| hold buffers | about half of 5,998 | 3,035 (2,932 at the stitch, 103 at global route) | runs/flow.rst |

## Open items

| item | state |
|---|---|
| starting utilization of the current netlist | 47.15% on the outline fixed at the freeze, against the 46 +- 0.5% that `make check_floorplan` holds it to, because the RTL changes after the freeze added 272 um2 of cells (the kept E of each plane most of the last 1.1 points); listed in scripts/check_floorplan_misses.txt, so CI prints it as MISS; the frozen netlist meets 46% |
| thin timing margins | setup +5.8 ps and hold +4.7 ps, against +25.7 and +8.6 ps on the build of 5f70df7: the worst setup paths run from rp through a buffer tree that now also feeds the ten kept-E compares (runs/flow.rst); no change was made for it |
| ECO hold margin (P17) | the stage repairs hold only on its first extraction; on this build it ended at +4.7 ps, under its own 5 ps margin |
| surviving mutants | four of this draw survive, none proved (runs/bench.rst); `make mutant-equiv` holds only the earlier draw's miters |
| filing start | a plane that files a cell now also passes it within reach at the same trailer, so the filing start may add nothing that the bench can see, and a mutant removing it could survive; this follows from the rule and was not run |
| a plane in SYNC far behind the head | the head then starts in every cycle, so during a pause of all links the planes at the head take misses (found by the deskew unit bench) |
| model departure | the reference model brackets the latency of the first release during a resync, which the interface does not give; the message model keeps no E beyond reach (the reference model and `far_jump` cover that part) |
| register clock gating (P16) | 55.4% of flops behind a gate on release 1.1; not revisited |
| DRC coverage (P11) | each whole run judges 54 of the 266 windows; the seed list was not probed again |
| memory gate proof | proved at the wrapper; the whole-block miter got no verdict in three attempts |
| CI time | in a clean rehearsal of `make ci` at 41429b9 (a fresh clone and an empty build folder) the flow lane took 18 minutes (placement 16 of them, beside the check lane), within the 20-minute aim; a full rebuild to GDS takes about 2 h 10 min on 8 threads |
| duplicated make macros | the fault targets of mk/power.mk, mk/gating.mk and mk/hold_report.mk each define the same expect macros |
| power record | runs/power.rst was not renewed for this build |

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
| `make check_floorplan`, `make check_floorplan_fault` | holds the placed database to the floorplan and scan targets, printing the listed misses of scripts/check_floorplan_misses.txt as MISS; the same with no listed misses, which must fail |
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
