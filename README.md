# Presteigne-FRX

Presteigne-FRX is the erasure-decoding fabric-plane receiver of one switch port. It terminates ten plane
links, checks and aligns the stripes of each cell in ten deskew memories, rebuilds the six data stripes of
every cell from any six good planes with an erasure-only Reed-Solomon decoder over GF(2^8), and hands the cell
to the switch core as eight 192-bit beats. It is built as one flat ASAP7 macro for 1.125 GHz with ten
128x64 two-port memories. The specification is in doc/spec.rst, the ports and registers in
doc/interface.rst, the review table in doc/design_review.rst and the notes for the top level in
doc/integration.rst.

![Routed layout, metals M2 to M7](runs/final.png)

## Status

The design is **not signed off**. The full-size block is routed to GDS at the fixed outline. The whole
sign-off run on it ends **SIGNOFF OPEN**: 28 checks pass and one, clocks, is open in signoff/pending, where
52 of 8,942 core registers on port paths lie up to 1.7 ps beyond 5% of the period from the clock's mean
arrival. signoff/pending also holds the project's own two clock-tree misses and the block's drop against its
own budget. Timing, electrical rules, IR drop, DRC, LVS, routing, equivalence, gate simulation, bench,
coverage and mutants pass. The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) are
built by `make views` from the same database and read back (doc/integration.rst, views).

The RTL is frozen at commit ae432a2 (doc/spec.rst, RTL freeze), with `FORNEY_UNITS` at 3, and the outline
derived from it (183.384 x 130.950 um, 46.0% at 1.4:1) is fixed in the floorplan stage. The routed figures
come from the flow scripts of commit 9d41890 and the ECO stage of commit b4784ec (runs/flow.rst), and the
sign-off figures from the whole run recorded in runs/signoff.rst and runs/signoff.csv.

| target | required | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup slack +22.1 ps, worst over func and shift at SS, TT and FF | runs/signoff.rst |
| hold | met at every corner | hold slack +7.6 ps | runs/signoff.rst |
| cell interval at full link rate | at most 10 cycles | 10.0 (`FIGURE cell_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| drain interval of a backlog | at most 8 cycles | 8.0 (`FIGURE drain_interval_cycles`) | runs/signoff.rst, runs/bench.rst |
| latency, read address to egress register | at most 10 cycles | 8 cycles (by construction, doc/spec.rst) | |
| cells | about 50,000 placed | 53,949 placed, 61,275 routed with the clock tree and 5,629 hold buffers (53,443 synthesized) | runs/flow.rst |
| starting utilization | 46% at 1.4:1 | 45.99%, die 183.384 x 130.950 um, fixed at RTL freeze (`make layout_checks`) | runs/flow.rst |
| SLVT share | at most 35% | 4.04% (2,477 of 61,275) of standard cells (`make layout_checks`) | runs/flow.rst |
| scan | full scan, at most 24 chains | 16 chains, 9,021 flops, all 16 flushed by `make scan_shift` on the routed database | runs/flow.rst |
| reserved M7 tracks | every third track free | 0 block shapes on the 956 reserved tracks of the GDS (`make layout_checks`) | runs/flow.rst |
| global route overflow | zero | 0 on every layer; congestion map runs/congestion.png | runs/flow.rst |
| static IR drop | at most 3% | 1.83% on VSS, 1.63% on VDD (7.23% and 5.29% before the ECO stage strengthened the grid) | runs/signoff.rst |
| power | | 117.09 mW on the workload at 889 ps | runs/signoff.rst |
| reset | no control output unknown after reset | none in a four-state Icarus run of the RTL (`make reset_x`, in CI) | |

## Open items

| item | state |
|---|---|
| port skew (clocks) | 52 of 8,942 core registers on port paths lie up to 46.1 ps from core_clk's mean at SS, against 44.45 ps; the latest leaves of the plane read registers behind stage clock gates far from them. A tighter tree or moving those flops onto earlier leaves is the fix (signoff/pending) |
| supply grid | the grid stage still builds M7 straps 5.376 um apart; the ECO stage adds 460 more and an M8 pair in place. Moving them into the grid stage needs a new placement and route |
| block's own drop | 1.83% from the M9 pins to the rails, over the 1% that the specification keeps for the block (the sign-off limit of 3% is met); the top keeps 1.2% rather than 2% (doc/spec.rst, power and routing) |
| DRC coverage | each sign-off run judges 54 of the 266 windows; the whole run and a run of `--only drc --seed 2` passed, and the windows that neither drew were not checked |
| memory clock taps (R10) | planes 1 to 3 are 31 to 39 ps ahead of the flops at SS and planes 8 and 9 72 ps, against about 60 ps; `make layout_checks` fails on them (signoff/pending) |
| axi_clk padding (R9) | +14.9 ps from the core mean at SS after the stitch and its repair, against 8 ps; sign-off hold is met (signoff/pending) |
| ECO by rerouting | an incremental route of 172 repaired nets made the router take up the whole block, so the ECO stage only swaps Vt and adds supply shapes; a repair that moves cells needs a new route |
| thread count | stages 2 to 11 of the recorded run used 4 threads and the route 8; `make signoff` runs all at 8, so it does not repeat the placement exactly |
| hold buffers | 5,629 (9,129 in the first pass, when the chains followed placement alone); the worst remaining hold paths run between pipeline stages behind different clock gates |
| mutants | three survivors change nothing the specification fixes (runs/bench.rst) |
| protocol models | both pass; to fit five minutes the message model leaves out planes far from the head (runs/model.rst) |
| CI time | 29 to 31 minutes in dry runs from clean clones with an empty HOME, over the 20-minute aim; the flow to placement alone takes about 21 |
| four-state reset run | covers the RTL only; Icarus takes the else branch of an `if` on X, so the netlist's reset is not shown by it |

## Tools

The sign-off is the machine's `signoff` command (version 1.6d); only SIGNOFF PASS is signed off. The flow uses
OpenROAD-flow-scripts for synthesis (`$FLOW_HOME`, platform asap7) and the project's own Tcl stages after it,
with OpenROAD, Yosys (read_slang), Verilator, Icarus Verilog, KLayout, rumur for the protocol models, and
Python 3.11 with pytest for the reference model.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: the steps of scripts/ci_steps.txt, ending with a count of passed and failed steps |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make cases`, `make cases-check` | regenerates the bench cases from the reference model, or checks that they are current |
| `make test-model` | tests of the reference model |
| `make model` | the two Murphi models under rumur (outside CI, each under five minutes) |
| `make unit-arith unit-plane-rx unit-deskew-ctl` | unit tests of the locator and column, plane receiver and deskew control |
| `make lint`, `make smoke` | Verilator lint of the whole RTL and a short wiring test |
| `make synth`, `make place` | synthesis, then the stages to a repaired placement, each saving a database in build/flow |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make reset_x`, `make reset_x_fault` | four-state reset simulation of the RTL under Icarus, and its run on a copy with one reset removed |
| `make route` | the stages after placement: clock tree, scan stitch, routing, ECO, and the GDS (build/flow/final.gds) |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks, then `signoff run signoff/frx.toml` in full (hours) |
| `make clock_report`, `make layout_checks`, `make scan_shift` | the own checks: clock skew and insertion at both corners, utilization, clock targets, SLVT share, reserved M7 tracks, overflow; the scan flush; each has a `_fault` or `_faults` target that must catch planted faults |
| `make congestion_map`, `make layout_image` | the congestion map of the final global route and the picture of the routed metals |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in build/views, each read back |

build/ is where every result goes; a stage is redone when the content of its inputs changes.
