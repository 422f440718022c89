# Presteigne-FRX

Presteigne-FRX is the erasure-decoding fabric-plane receiver of one switch port. It terminates ten plane
links, checks and aligns the stripes of each cell in ten deskew memories, rebuilds the six data stripes of
every cell from any six good planes with an erasure-only Reed-Solomon decoder over GF(2^8), and hands the cell
to the switch core as eight 192-bit beats. It is built as one flat ASAP7 macro for 1.125 GHz with ten
128x64 two-port memories. The specification is in doc/spec.rst, the ports and registers in
doc/interface.rst, the review table in doc/design_review.rst and the notes for the top level in
doc/integration.rst.

![Placed layout](runs/place.png)

## Status

The design is **not signed off**. The RTL is frozen at commit ae432a2 (doc/spec.rst, RTL freeze), and the
outline derived from it (183.384 x 130.950 um, 46.0% at 1.4:1) is fixed in the floorplan stage. The full-size
design places and meets the placement timing gate. The stages after placement (clock trees, scan stitch by
leaf clock net, routing, GDS) are scripted but the routed database and the whole sign-off run are still to
come.

Placement figures come from the placement of the frozen RTL at the fixed outline, on the commit that added
the scan enable tree (runs/placement.rst has the earlier run of commit 533a8e6); bench figures from the sign-off
command on the commit that added the mutant checks (runs/bench.rst); first-pass figures from the stage scripts
of commit 1bdc3c1 on the placement of commit 7818f87 (runs/cts_route.rst).

| target | required | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | WNS +74.2 ps, TNS 0 (placed, ideal clocks; gate -45 ps) | placement of the frozen RTL |
| hold | met at FF | +9.4 ps at FF, +25.8 ps at SS after the tree (placement parasitics, first pass, not routed) | runs/cts_route.rst |
| cell interval at full link rate | at most 10 cycles | 10.0 (`FIGURE cell_interval_cycles`) | signoff bench, runs/bench.rst |
| drain interval of a backlog | at most 8 cycles | 8.0 (`FIGURE drain_interval_cycles`) | signoff bench, runs/bench.rst |
| latency, read address to egress register | at most 10 cycles | 8 cycles (by construction, doc/spec.rst) | |
| cells | about 50,000 placed | 53,195 placed (53,453 synthesised, FORNEY_UNITS 3) | placement of the frozen RTL |
| starting utilization | 46% at 1.4:1 | 46.0%, die 183.384 x 130.950 um (fixed at RTL freeze) | placement of the frozen RTL |
| SLVT share | at most 35% | 4.3% of cells (placed, commit 533a8e6) | runs/placement.rst |
| scan | full scan, at most 24 chains | 16 chains stitched (first pass, not in CI); shift simulation not run | runs/cts_route.rst |
| reserved M7 tracks | every third track free | blocked at the power grid; no routing yet | runs/placement.rst |
| global route overflow | zero | 0 at global route of the first pass (before the outline was fixed) | runs/cts_route.rst |
| static IR drop | at most 3% | not run yet | |
| reset | no control output unknown after reset | none in a four-state Icarus run of the RTL (`make reset_x`, in CI, with its fault run) | |

## Open items

| item | state |
|---|---|
| scan chains | stitched after the clock tree by leaf clock net (scripted, not yet run through routing); the shift simulation through every chain is still to come |
| routing, GDS | the first pass stopped on memory pins off the M4 tracks, since fixed; the whole sign-off run, IR drop, DRC and LVS wait on routing |
| hold buffers | 9,129 after the tree in the first pass, mostly on scan inputs; the chains now follow the leaf clock nets to remove most of them |
| mutants | 28 of 30 and 19 of 20 caught; three survivors change nothing the specification fixes (runs/bench.rst) |
| protocol models | both pass and follow the design's write-grant rule; to fit five minutes the message model leaves out planes far from the head (runs/model.rst) |
| CI time | about 31 minutes, over the 20-minute aim; global placement alone takes 10 |
| four-state reset run | covers the RTL only; Icarus takes the else branch of an `if` on X, so the netlist's reset is not shown by it |

No whole sign-off run has been made, so signoff/pending holds no rows yet; the items above are the known misses.
## Tools

The sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off. The flow uses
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

build/ is where every result goes; a stage is redone when the content of its inputs changes.
