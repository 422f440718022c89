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

The design is **signed off**. Release 1.0.1 is commit b502a10. A clean checkout in an empty build folder was
built to GDS at the frozen outline, every stage on 8 threads, and `make signoff SIGNOFF_ARGS=--record` on it at
b502a10 ends **SIGNOFF PASS**: 28 checks pass, among them slack, clocks, electrical, routing, IR drop, DRC on the
run's 54 windows, LVS, equivalence, gate simulation, bench, coverage, mutants, rebuilt views and goals. Five
have nothing to judge: frozen, antenna, levels and faults, and lock, because that checkout had no locked
limits beside it. Each of the project's own checks passes on the same database: clock report, layout checks,
scan flush, reset run, views, top check, the stage digests against runs/stage_digests.txt, and the block's drop
budget. signoff/pending is empty. `signoff run signoff/frx.toml --release` on the same database, with the
locked limits beside the checkout, also ends SIGNOFF PASS, with 30 checks passing, lock and record among them
(runs/release.rst).

Builds repeat. Every stage of the flow gives the same output from the same input at 8 threads, and a second
clean build at another path gave equal digests at all 15 stages, the GDS included, and views equal to the
committed ones (runs/flow.rst, Repeatability).
Release 1.0 (commit 8ead088) was signed off on one build only, and its views cannot be rebuilt, since the stitch
stage of that flow followed object addresses.

The RTL is frozen at commit ae432a2 (doc/spec.rst, RTL freeze), with `FORNEY_UNITS` at 3, and the outline
derived from it (183.384 x 130.950 um, 46.0% at 1.4:1) is fixed in the floorplan stage. All figures below come
from the release 1.0.1 build (synthesis to 10_cts at commit f55ad0b, the stitch stage and after at e3db91a) and
the `make signoff SIGNOFF_ARGS=--record` run of b502a10 on it (runs/flow.rst, runs/signoff.rst,
runs/signoff.csv).

| target | required | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack +20.6 ps, worst over func and shift at SS, TT and FF | runs/signoff.rst |
| hold | met at every corner | hold slack +1.5 ps (FF) | runs/signoff.rst |
| cell interval at full link rate | at most 10 cycles | 10.0 (`FIGURE cell_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| drain interval of a backlog | at most 8 cycles | 8.0 (`FIGURE drain_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| latency, read address to egress register | at most 10 cycles | 8 cycles (by construction, doc/spec.rst) | |
| cells | about 50,000 placed | 53,987 placed, 61,844 routed with the clock trees and 5,998 hold buffers (53,443 synthesized) | runs/flow.rst |
| starting utilization | 46% at 1.4:1 | 45.99%, die 183.384 x 130.950 um, fixed at RTL freeze; goals pass on die_area_um2 | runs/flow.rst, runs/signoff.rst |
| SLVT share | at most 35% | 4.04% (2,499 of 61,844) of standard cells (`make layout_checks`) | runs/signoff.rst |
| port skew | within 5% of the period of the mean, SS | worst 21.1 ps against 44.45 ps, every mode and corner | runs/signoff.rst |
| core clock tree skew | at most 60 ps at SS (aim) | 41.7 ps on the stitched database, 40.3 ps on the final one (`make clock_report`) | runs/flow.rst |
| memory clock lead (R10) | 50 to 70 ps at SS | 53.8 to 64.3 ps on the final database | runs/flow.rst |
| axi_clk against the core mean (R9) | within 8 ps at SS and FF | +0.1 ps at SS, -0.6 ps at FF on the final database | runs/flow.rst |
| scan | full scan, at most 24 chains | 16 chains, 9,021 flops, all 16 flushed by `make scan_shift` on the final database | runs/signoff.rst |
| reserved M7 tracks | every third track free | 0 block shapes on or within 32 nm of the 956 reserved tracks in the GDS; 956 open bands in the abstract LEF | runs/signoff.rst |
| global route overflow | zero | 0 on every layer of the route of the final database | runs/flow.rst |
| static IR drop | at most 3%, the block's own 1% | 0.70% on VSS, 0.79% on VDD (`make ir_budget`) | runs/signoff.rst |
| power | | 117.67 mW on the workload at 889 ps (TT) | runs/signoff.rst |
| reset | no control output unknown after reset | none in a four-state Icarus run of the RTL (`make reset_x`, in CI) | |

## Open items

| item | state |
|---|---|
| repeatability (P12) | every stage repeats from equal inputs at 8 threads. A rebuild of commit 0202088 from an empty build folder on an Intel Xeon equalled runs/stage_digests.txt, made on an AMD EPYC, at all 15 stages, the GDS included, and a second clean build at another path on the EPYC equalled it too. The record now keeps each stage's input hash, and CI compares synthesis to 9_repair wherever a stage's inputs equal the recorded ones, naming the others as not compared (`make stage_digests_ci`, seen failing on a planted cell move by `make stage_digests_ci_fault`). Since the memory clock gates changed the RTL, no stage is compared in CI until the record is renewed from the next release build. The repair stage keeps optimize_mirroring at its end: ten fresh sessions at 8 threads on the same placement gave byte-equal databases with the recorded digest. Tool versions, the thread count and make's recipes are not in the stage hashes |
| DRC coverage (P11) | each whole run judges 54 of the 266 windows. On the release 1.0 GDS the 15 seeds of the recorded list all passed and covered 257 windows; 8, 27, 46, 65, 198, 215, 236, 255 and 264 were drawn by none (eight lie mostly on a memory, one in a corner without logic, runs/signoff.rst). `make drc_seeds` and `make drc_windows` were not run on the 1.0.1 GDS: the probe of 150 seeds takes over two hours |
| hold buffers (P6) | 5,998 (9.7% of cells); by the pin they end on, 3,444 of the stitch's 5,672 sit on logic paths and 1,155 on the plane receivers' D pins (runs/flow.rst). Not yet traced to their causes or reduced; the build of commit de51c33 has 5,869 + 22 at the stitch |
| ECO hold margin (P17) | the ECO stage ends hold at +1.5 ps against its own 5 ps margin on release 1.0.1 (+4.9 ps before its changes); the cause is not yet traced |
| register clock gating (P16) | synthesis gates each register enable shared by four bits or more (122 gates); gating more groups with the RTL frozen, by folding sync resets into the data, was started and not finished, and the share of gated flops by unit is not yet reported (runs/power.rst) |
| mutants | the sign-off lists three survivors in the deskew control: 21 is proved equivalent at the block's ports (`make mutant-equiv`), while 28 (the wait before a drain) and 95 (the phase of the overdue scan) show at the ports only in what the specification leaves open, and stay listed with that behaviour (runs/bench.rst) |
| protocol models | both pass; to fit five minutes the message model leaves out planes far from the head (runs/model.rst) |
| CI time | 22.0 minutes in a dry run of commit e3db91a from a clean clone with an empty HOME, beside a detailed route, against the 20-minute aim; the flow lane (synthesis, placement, early sign-off) sets it |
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
