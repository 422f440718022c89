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

Release 1.1 is commit 1ddb78f. It gates each memory's clocks by access, which takes the power on the workload
from 117.67 mW to 76.64 mW at 889 ps (TT), under the 85 mW target. A clean checkout of b551d4d was built to GDS
in an empty build folder at the frozen outline, every stage on 8 threads, and `make signoff
SIGNOFF_ARGS=--record` on it at 1ddb78f, with the locked limits beside the checkout, ends **SIGNOFF PASS**: 29
checks pass, among them lock, slack, clocks, electrical, routing, IR drop, DRC on the run's 54 windows, LVS,
equivalence, gate simulation, bench, coverage, mutants, power, rebuilt views and goals. The stage digests equal
runs/stage_digests.txt at all 15 stages. The design is **not signed off** in full, because the project's own
clock tree check fails: the memory clock pins of planes 7 and 5 stand 48.0 and 49.7 ps ahead of the core mean
at SS, against the 50 to 70 ps of R10 (signoff/pending). The scan flush failed in that run for want of a
simulation model of the memory gates' ICGx5, and passed on the same database once the model was added (commit e136240). The
other own checks pass. `signoff run signoff/frx.toml --release` on the same database, alone, also ends SIGNOFF
PASS, with 30 checks passing, lock and record among them (runs/release.rst).

Release 1.0.1 (commit b502a10) remains the last release with every check passing, at 117.67 mW. Release 1.0
(commit 8ead088) was signed off on one build only, and its views cannot be rebuilt.

Builds repeat. Every stage gives the same output from the same input at 8 threads, on an AMD EPYC and on an
Intel Xeon alike (runs/flow.rst, Repeatability), and a second build of b551d4d in another folder equals the
release build at 1_synth to 9_repair.

The RTL is frozen at commit ae432a2 (doc/spec.rst, RTL freeze), with `FORNEY_UNITS` at 3, and changed after
the freeze only by the memory clock gates (commit 36bb2f8), whose reason is the power report. The outline
derived from the frozen netlist (183.384 x 130.950 um, 46.0% at 1.4:1) is fixed in the floorplan stage. All
figures below come from the release 1.1 build and the `make signoff SIGNOFF_ARGS=--record` run of 1ddb78f on it
(runs/flow.rst, runs/signoff.rst, runs/signoff.csv, runs/power.rst). Later commits on main (the stitch's hold
repair with delay cells, the gating report, records) are not in that build.

| target | required | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack +27.4 ps, worst over func and shift at SS, TT and FF | runs/signoff.rst |
| hold | met at every corner | hold slack +5.8 ps (FF) | runs/signoff.rst |
| power | at most 85 mW on the workload at 889 ps (TT) | 76.64 mW, of which 25.00 mW is the 2.5 mW a memory assumed; memory clock pins 19.52 mW (60.52 mW in 1.0.1) | runs/power.rst |
| cell interval at full link rate | at most 10 cycles | 10.0 (`FIGURE cell_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| drain interval of a backlog | at most 8 cycles | 8.0 (`FIGURE drain_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| latency, read address to egress register | at most 10 cycles | 8 cycles (by construction, doc/spec.rst) | |
| cells | about 50,000 placed | 54,129 placed, 62,190 routed with the clock trees and 6,174 hold buffers (53,525 synthesized) | runs/flow.rst |
| starting utilization | 46% at 1.4:1, fixed at RTL freeze | 45.987% for the frozen netlist, 46.107% with the memory gates; die 183.384 x 130.950 um; goals pass on die_area_um2 | runs/flow.rst, runs/signoff.rst |
| SLVT share | at most 35% | 3.98% (2,477 of 62,190) of standard cells (`make layout_checks`) | runs/signoff.rst |
| port skew | within 5% of the period of the mean, SS | worst 29.6 ps against 44.45 ps, every mode and corner | runs/signoff.rst |
| core clock tree skew | at most 60 ps at SS (aim) | 51.3 ps on the final database (`make clock_report`) | runs/signoff.rst |
| memory clock lead (R10) | 50 to 70 ps at SS | **48.0** to 63.8 ps on the final database, planes 5 and 7 under 50 ps | runs/signoff.rst |
| axi_clk against the core mean (R9) | within 8 ps at SS and FF | -1.3 ps at SS, +0.5 ps at FF on the final database | runs/signoff.rst |
| scan | full scan, at most 24 chains | 16 chains, 9,021 flops, all 16 flushed by `make scan_shift` on the final database | runs/signoff.rst |
| reserved M7 tracks | every third track free | 0 block shapes on or within 32 nm of the 956 reserved tracks in the GDS | runs/signoff.rst |
| global route overflow | zero | 0 on every layer | runs/flow.rst |
| static IR drop | at most 3%, the block's own 1% | 0.56% on VSS, 0.65% on VDD (`make ir_budget`) | runs/signoff.rst |
| hold buffers | about half of 5,998 | 6,174 on release 1.1; 2,925 at the stitch with delay cells since, not yet built further | runs/flow.rst |
| reset | no control output unknown after reset | none in a four-state Icarus run of the RTL (`make reset_x`, in CI) | |

## Open items

| item | state |
|---|---|
| memory clock lead (R10, P15) | planes 7 and 5 at 48.0 and 49.7 ps at SS on release 1.1, against 50 to 70 ps. The ECO stage's trim had no LVT stage left on those two branches; a trim that also removes or resizes a delay stage was not written (signoff/pending) |
| hold buffers (P6) | 6,174 on release 1.1 (9.9% of cells). `make hold_report` classes the stitch's 5,981 by their worst path: 2,273 on the plane receivers' D pins (clocked 10.7 to 30.2 ps after the core mean at SS, while the plane inputs' minimum delay of 0 counts from the mean), 1,791 on logic paths, 1,172 on memory pins, 726 on scan hops. The stitch's hold repair now uses the HB delay cells (commit 63fbcd4), 2,925 at the stitch; that change is built to the stitch only, and the plane-input clock arrival is not changed (runs/flow.rst) |
| register clock gating (P16) | 55.4% of flops behind a gate on release 1.1 (`make gating_report`). Folding sync resets into the data gated 348 more, but raised the core skew and the hold buffers at the stitch and was not released; the largest ungated groups have no shared enable in the frozen RTL (runs/power.rst) |
| ECO hold margin (P17) | the stage repairs hold once, on its first extraction, with no check after its own changes. On release 1.1 it began at +7.3 ps, repaired nothing and ended at +5.8 ps; on 1.0.1 it ended at +1.5 ps. A second round when hold ends under the margin was not written |
| DRC coverage (P11) | each whole run judges 54 of the 266 windows. On the 1.1 GDS seeds 9, 77, 57, 89, 93 and 46 of the recorded list passed and, with the run's own draw, cover 213 windows; 53 stay unchecked. Seeds 9 and 77 drew windows other than recorded, so `make drc_windows` stops and the list must be probed again (`make drc_seeds`, over two hours); the other 9 seeds were not run (runs/signoff.rst) |
| repeatability (P12) | every stage repeats from equal inputs at 8 threads, on an AMD EPYC and an Intel Xeon. runs/stage_digests.txt is the release 1.1 build's; CI compares 1_synth to 9_repair wherever a stage's inputs equal the recorded ones (`make stage_digests_ci`, 9 of 9 equal at 1ddb78f) and names the others as not compared. Tool versions, the thread count and make's recipes are not in the stage hashes |
| memory gate proof | the gated memory wrapper is proved equal to the frozen one (`make memory-gate-equiv`); the whole-block miter got no verdict in three 30-minute attempts |
| mutants | the sign-off lists three survivors in the deskew control: 21 is proved equivalent at the block's ports (`make mutant-equiv`), while 28 (the wait before a drain) and 95 (the phase of the overdue scan) show at the ports only in what the specification leaves open, and stay listed with that behaviour (runs/bench.rst) |
| protocol models | both pass; to fit five minutes the message model leaves out planes far from the head (runs/model.rst) |
| CI time | a dry run of commit b551d4d from a clean clone with an empty HOME passed its 8 steps in 26.6 minutes on an Intel Xeon at 2.0 GHz beside a release build, against the 20-minute aim; the recorded CI run took 16.4 minutes. The flow lane (synthesis, placement, early sign-off) sets it |
| four-state reset run | covers the RTL only; Icarus takes the else branch of an `if` on X, so the netlist's reset is not shown by it |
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
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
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
