# Presteigne-FRX

Presteigne-FRX is the erasure-decoding fabric-plane receiver of one switch port. It terminates ten plane
links, checks and aligns the stripes of each cell in ten deskew memories, rebuilds the six data stripes of
every cell from any six good planes with an erasure-only Reed-Solomon decoder over GF(2^8), and hands the cell
to the switch core as eight 192-bit beats. It is built as one flat ASAP7 macro for 1.125 GHz with ten
128x64 two-port memories. The specification is in doc/spec.rst, the ports and registers in
doc/interface.rst, the review table in doc/design_review.rst and the notes for the top level in
doc/integration.rst.

![Final database, cells coloured by unit, clock gates and tree buffers marked](runs/final_units.png)

## Status

The design is **signed off**. From a clean checkout and an empty build folder, the block is built to GDS at the
frozen outline, and the whole sign-off run of `make signoff` on it at commit 8ead088 ends **SIGNOFF PASS**: 29
checks pass, among them lock, slack, clocks, electrical, routing, IR drop, DRC on the run's 54 windows, LVS,
equivalence, gate simulation, bench, coverage, mutants, rebuilt views and goals, and four have nothing to judge
(frozen, antenna, levels, faults). Each of the project's own checks passes on the same database: clock report,
layout checks, scan flush, reset run, views, top check and the block's drop budget. signoff/pending is empty.
Release 1.0 is commit 8ead088, and `signoff run signoff/frx.toml --release` on the same database also ends
SIGNOFF PASS, with 30 checks passing, record among them (runs/release.rst).

The RTL is frozen at commit ae432a2 (doc/spec.rst, RTL freeze), with `FORNEY_UNITS` at 3, and the outline
derived from it (183.384 x 130.950 um, 46.0% at 1.4:1) is fixed in the floorplan stage. All figures below come
from that build, every stage on 8 threads, and the `make signoff SIGNOFF_ARGS=--record` run of commit 8ead088
on it (runs/flow.rst, runs/signoff.rst, runs/signoff.csv).

| target | required | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack +17.9 ps, worst over func and shift at SS, TT and FF | runs/signoff.rst |
| hold | met at every corner | hold slack +5.3 ps | runs/signoff.rst |
| cell interval at full link rate | at most 10 cycles | 10.0 (`FIGURE cell_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| drain interval of a backlog | at most 8 cycles | 8.0 (`FIGURE drain_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| latency, read address to egress register | at most 10 cycles | 8 cycles (by construction, doc/spec.rst) | |
| cells | about 50,000 placed | 53,987 placed, 61,826 routed with the clock trees and 5,978 hold buffers (53,443 synthesized) | runs/flow.rst |
| starting utilization | 46% at 1.4:1 | 45.99%, die 183.384 x 130.950 um, fixed at RTL freeze; goals pass on die_area_um2 | runs/flow.rst, runs/signoff.rst |
| SLVT share | at most 35% | 4.04% (2,498 of 61,826) of standard cells (`make layout_checks`) | runs/signoff.rst |
| port skew | within 5% of the period of the mean, SS | worst 20.0 ps against 44.45 ps, every mode and corner | runs/signoff.rst |
| core clock tree skew | at most 60 ps at SS (aim) | 40.2 ps on the stitched database, 39.8 ps on the final one (`make clock_report`) | runs/flow.rst |
| memory clock lead (R10) | 50 to 70 ps at SS | 55.6 to 64.0 ps on the final database | runs/flow.rst |
| axi_clk against the core mean (R9) | within 8 ps at SS and FF | -0.5 ps at SS, -0.8 ps at FF on the final database | runs/flow.rst |
| scan | full scan, at most 24 chains | 16 chains, 9,021 flops, all 16 flushed by `make scan_shift` on the final database | runs/signoff.rst |
| reserved M7 tracks | every third track free | 0 block shapes on or within 32 nm of the 956 reserved tracks in the GDS; 956 open bands in the abstract LEF | runs/signoff.rst |
| global route overflow | zero | 0 on every layer of the route of the final database | runs/flow.rst |
| static IR drop | at most 3%, the block's own 1% | 0.70% on VSS, 0.79% on VDD (`make ir_budget`) | runs/signoff.rst |
| power | | 117.66 mW on the workload at 889 ps (TT) | runs/signoff.rst |
| reset | no control output unknown after reset | none in a four-state Icarus run of the RTL (`make reset_x`, in CI) | |

## Open items

| item | state |
|---|---|
| repeatability | the detailed router does not repeat a route exactly at 8 threads (13,544 markers at its first iteration here, 13,591 in the previous build of the same placement), so a second clean build gives another route and other views, and its whole sign-off run fails rebuilt until its views are committed; the committed views match this build only. The ECO stage used five of its eight rounds on this route. A build folder serves only a checkout at the same path, since the synthesis stage hashes its inputs with their absolute paths |
| DRC coverage (P11) | each whole run judges 54 of the 266 windows. On the release GDS the 15 seeds of the recorded list all passed, and with the run's own draw they cover 257 windows; 8, 27, 46, 65, 198, 215, 236, 255 and 264 were drawn by none and are unchecked. Four seeds drew a window or two other than recorded, so `make drc_windows` stops on them until the list is probed again (runs/signoff.rst) |
| hold buffers (P6) | 5,978 (9.7% of cells); on the previous build most followed input ports and flop outputs, not the gate groups |
| mutants | the sign-off lists three survivors in the deskew control: 21 is proved equivalent at the block's ports (`make mutant-equiv`), while 28 (the wait before a drain) and 95 (the phase of the overdue scan) show at the ports only in what the specification leaves open, and stay listed with that behaviour (runs/bench.rst) |
| protocol models | both pass; to fit five minutes the message model leaves out planes far from the head (runs/model.rst) |
| CI time | 20.7 minutes in a dry run of commit 3df0978 from a clean clone with an empty HOME, beside the views build, against the 20-minute aim; the flow lane (synthesis, placement, early sign-off) sets it |
| four-state reset run | covers the RTL only; Icarus takes the else branch of an `if` on X, so the netlist's reset is not shown by it |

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
| `make mutant-equiv`, `make mutant-equiv-faults` | a miter of each surviving mutant of the deskew control against the released RTL, proved at its ports; the same on two mutants that change the outputs |
| `make drc_windows`, `make drc_seeds` | DRC on the windows of the recorded seed list, which drew 259 of the die's 266 windows on the GDS it was probed on; the probe that made the list |
| `make congestion_map`, `make layout_image`, `make unit_image` | the congestion map of the final global route, the picture of the routed metals, and the picture of the final database by unit |

build/ is where every result goes; a stage is redone when the content of its inputs changes.
