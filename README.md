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

The design is **not signed off**. The trial netlist is placed at full size and meets the placement timing
gate. A first pass stitched the scan chains and built the clock trees (setup +14.4 ps at SS, hold +9.4 ps at
FF, runs/cts_route.rst), and global route had no overflow, but detailed routing stopped on the memory pins,
which stand off the M4 tracks. No GDS and no whole sign-off run exist yet.

Placement figures come from commit 533a8e6, rebuilt from a clean checkout by `make ci` (runs/placement.rst); bench figures from the sign-off command on the commit that added the mutant checks (runs/bench.rst); first-pass figures from the stage scripts of commit 1bdc3c1 on the placement of commit 7818f87, before the memories were moved onto the M4 tracks (runs/cts_route.rst).

| target | required | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | WNS +10.0 ps on scan_en, +101.9 ps on functional paths, TNS 0 (placed, ideal clocks; gate -45 ps) | runs/placement.rst |
| hold | met at FF | +9.4 ps at FF, +25.8 ps at SS after the tree (placement parasitics, not routed) | runs/cts_route.rst |
| cell interval at full link rate | at most 10 cycles | 10.0 (`FIGURE cell_interval_cycles`) | signoff bench, runs/bench.rst |
| drain interval of a backlog | at most 8 cycles | 8.0 (`FIGURE drain_interval_cycles`) | signoff bench, runs/bench.rst |
| latency, read address to egress register | at most 10 cycles | 8 cycles (by construction, doc/spec.rst) | |
| cells | about 50,000 placed | 53,317 placed (53,453 synthesised, FORNEY_UNITS 3) | runs/placement.rst |
| starting utilization | 46% at 1.4:1 | 46.0%, die 183.38 x 130.95 um (not frozen) | runs/placement.rst |
| SLVT share | at most 35% | 4.3% of cells (placed) | runs/placement.rst |
| scan | full scan, at most 24 chains | 16 chains stitched (first pass, not in CI); shift simulation not run | runs/cts_route.rst |
| reserved M7 tracks | every third track free | blocked at the power grid; no routing yet | runs/placement.rst |
| global route overflow | zero | 0 at global route of the placed design (not frozen outline) | runs/placement.rst |
| static IR drop | at most 3% | not run yet | |

## Open items

| item | state |
|---|---|
| scan chains | stitched in the first pass; ordering by clock leaf and the shift simulation through every chain are still to come |
| routing, GDS | detailed routing fails on the memory pins (off the M4 tracks); scan_en needs its own fanout tree; the whole sign-off run, IR drop, DRC and LVS wait on routing |
| hold buffers | 9,129 after the tree, mostly on scan inputs; the design review estimated far fewer |
| FORNEY_UNITS | set to 3 at the first full synthesis; the RTL has since grown by about 2,700 cells, and two units would now place at about 50,100 cells, nearer 50,000 than 53,317 (runs/synthesis.rst) |
| mutants | 28 of 30 and 19 of 20 caught; three survivors change nothing the specification fixes (runs/bench.rst) |
| protocol models | both pass and follow the design's write-grant rule; to fit five minutes the message model leaves out planes far from the head (runs/model.rst) |
| CI time | about 31 minutes, over the 20-minute aim; global placement alone takes 10 |
| untimed counters | synthesis ties the enable of 14 inferred clock gates high (the 448 counter flops), and OpenSTA times nothing behind such a gate, so the placed WNS leaves those paths out (runs/placement.rst) |
| RTL freeze and outline | not declared; the outline follows the netlist at 46% on every run |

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

build/ is where every result goes; a stage is redone when the content of its inputs changes.
