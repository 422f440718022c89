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

The design is **not signed off**. The full-size block is routed to GDS at the frozen outline, and the whole
sign-off run on it ends **SIGNOFF FAIL** on one check, routing: nine corner-spacing misses on M2 and M3 between
wires that the ECO stage routed again and their neighbours. signoff/pending now lists them for the next run.
The other 28 checks pass, among them clocks (the port-skew miss of the previous block is closed, worst core
register 21.0 ps from the mean against 44.45 ps), slack, electrical, IR drop, DRC on the run's 54 windows, LVS,
equivalence, gate simulation, bench, coverage, mutants, rebuilt views and goals. The project's own checks pass
except two: `make layout_checks` on axi_clk's offset from the core mean (+26.7 ps at SS against 8 ps) and
`make top_check` on three plane inputs whose setup the SS view reads 5.1 to 5.7 ps pessimistic against 5 ps.
DRC runs on 13 further draws of windows found the same class of corner-to-corner misses (runs/signoff.rst).

The RTL is frozen at commit ae432a2 (doc/spec.rst, RTL freeze), with `FORNEY_UNITS` at 3, and the outline
derived from it (183.384 x 130.950 um, 46.0% at 1.4:1) is fixed in the floorplan stage. All figures below come
from one build in build/flow with the flow scripts of commit 97b8029, every stage on 8 threads, and the
`make signoff SIGNOFF_ARGS=--record` run on it (runs/flow.rst, runs/signoff.rst, runs/signoff.csv).

| target | required | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack +14.1 ps, worst over func and shift at SS, TT and FF | runs/signoff.rst |
| hold | met at every corner | hold slack +5.3 ps | runs/signoff.rst |
| cell interval at full link rate | at most 10 cycles | 10.0 (`FIGURE cell_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| drain interval of a backlog | at most 8 cycles | 8.0 (`FIGURE drain_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| latency, read address to egress register | at most 10 cycles | 8 cycles (by construction, doc/spec.rst) | |
| cells | about 50,000 placed | 53,987 placed, 61,833 routed with the clock trees and 5,986 hold buffers (53,443 synthesized) | runs/flow.rst |
| starting utilization | 46% at 1.4:1 | 45.99%, die 183.384 x 130.950 um, fixed at RTL freeze; goals pass on die_area_um2 | runs/flow.rst, runs/signoff.rst |
| SLVT share | at most 35% | 4.05% (2,503 of 61,833) of standard cells (`make layout_checks`) | runs/signoff.rst |
| port skew | within 5% of the period of the mean, SS | worst 21.0 ps against 44.45 ps, every mode and corner | runs/signoff.rst |
| core clock tree skew | at most 60 ps at SS (aim) | 40.2 ps on the stitched database, 41.6 ps on the final one (`make clock_report`) | runs/flow.rst |
| memory clock lead (R10) | 50 to 70 ps at SS | 55.7 to 64.6 ps on the final database | runs/flow.rst |
| axi_clk against the core mean (R9) | within 8 ps at SS and FF | +26.7 ps at SS, +17.9 ps at FF on the final database (**missed**) | runs/flow.rst |
| scan | full scan, at most 24 chains | 16 chains, 9,021 flops, all 16 flushed by `make scan_shift` on the final database | runs/signoff.rst |
| reserved M7 tracks | every third track free | 0 block shapes on the 956 reserved tracks of the GDS; 956 open bands in the abstract LEF | runs/signoff.rst |
| global route overflow | zero | 0 on every layer | runs/flow.rst |
| static IR drop | at most 3%, the block's own 1% | 0.70% on VSS, 0.79% on VDD (`make ir_budget`) | runs/signoff.rst |
| power | | 117.67 mW on the workload at 889 ps | runs/signoff.rst |
| reset | no control output unknown after reset | none in a four-state Icarus run of the RTL (`make reset_x`, in CI) | |

## Open items

| item | state |
|---|---|
| routing (sign-off) | 9 corner-spacing misses between wires that the ECO stage routed again and their neighbours; the detailed router does not judge corner spacing against the nets that the stage holds as fixed special wiring. The fix belongs in the ECO stage and was not tried (signoff/pending, runs/signoff.rst) |
| axi_clk padding (R9, P3) | +26.7 ps at SS and +17.9 ps at FF on the final database. The ECO stage judged the pads on an extraction that left their nets (named like the pads) without parasitics; the stage 14_names renames them, but after the ECO stage. Renaming ahead of the ECO stage's extraction is the fix, not run |
| views against flat timing (P10) | the SS view reads setup on three plane inputs 5.1 to 5.7 ps pessimistic against the check's 5 ps; hold at FF is within tolerance at every port |
| DRC coverage (P11) | 13 more seeds on the final GDS drew 251 of the 266 windows with the run's own draw; eleven failed on corner-to-corner spacing (M3.S.6, one M2.S.6) at nine places, the class of the routing misses; 15 windows were drawn by none. The draw depends on the GDS too, so the recorded seed list must be probed again |
| clean rebuild | the recorded run built the stages in several make calls before `make signoff` found them current; one `make signoff` from a clean checkout has not been run |
| hold buffers (P6) | 5,986 (9.7% of cells); they follow input ports (2,291) and flop outputs (2,682), not the gate groups |
| grid line ends | the grid stage leaves 4 nm of M7 past the last V7 cut at 233 strap ends; the ECO stage lengthens them |
| mutants | three survivors change nothing the specification fixes (runs/bench.rst) |
| protocol models | both pass; to fit five minutes the message model leaves out planes far from the head (runs/model.rst) |
| CI time | about 22 minutes in a dry run from a clean clone on a loaded machine, with the flow lane and the check lane side by side, against the 20-minute aim |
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
| `make views`, `make views_commit`, `make top_check` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in build/views, each read back; their copy into views/; a top that reads them, timed against flat timing |
| `make drc_windows`, `make drc_seeds` | DRC on the windows of the recorded seed list, which together draw 259 of the die's 266 windows; the probe that made the list |
| `make congestion_map`, `make layout_image`, `make unit_image` | the congestion map of the final global route, the picture of the routed metals, and the picture of the final database by unit |

build/ is where every result goes; a stage is redone when the content of its inputs changes.
