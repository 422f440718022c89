Runs
====

One row for each run that decided something. Slack is at the slow corner (SS) with 5% derate and the
specification's uncertainty; clocks are ideal until the clock tree exists. DRC is not counted before routing.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 8 8 8 9 6 21

   * - run
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area and cells
   * - synth-units (synthesis.rst)
     - full RTL before the model-check fixes
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,367 / 50,772 / 48,040 cells at 4 / 3 / 2 Forney units
   * - place-partial (placement.rst)
     - all but the plane receiver and deskew control (stand-in registers)
     - repaired placement
     - +10.1
     - 0
     - -16.7
     - 0
     - n/a
     - 33,321 cells placed
   * - place-full (placement.rst)
     - full RTL, FORNEY_UNITS 3, write grant of the model check
     - repaired placement
     - +62.9
     - 0
     - -18.5
     - 0
     - n/a
     - 53,453 synthesised, 52,858 placed, 46.0% start, 46.5% placed, die 183.38 x 130.95 um
   * - place-on-tracks (placement.rst)
     - as place-full, memories on the M4 tracks
     - repaired placement
     - +10.0 (scan_en), +101.9 functional
     - 0
     - -18.5
     - not run
     - n/a
     - 53,317 cells placed
   * - cts-route-1 (cts_route.rst)
     - as place-full
     - clock tree, global route; detailed route failed
     - +14.4 (tree), -54.9 (global route)
     - 0 (tree), -3,394 (global route)
     - +25.8 SS, +9.4 FF
     - 0
     - none (aborted)
     - 63,668 cells, 51%
   * - flow-frozen (flow.rst)
     - frozen at ae432a2
     - repaired placement at the fixed outline
     - +74.7
     - 0
     - -18.6 (ideal clocks)
     - n/a
     - n/a
     - 53,949 cells placed, 45.99% start
   * - flow-frozen (flow.rst)
     - frozen at ae432a2
     - tree, stitch by leaf, global and detailed route
     - +16.3 (stitch), +8.7 (global route)
     - 0
     - +12.7 (stitch), +11.6 (global route)
     - 0
     - 0 router markers
     - 61,275 cells, 5,629 hold buffers
   * - signoff-1 (signoff.rst)
     - frozen at ae432a2
     - whole sign-off on the routed database
     - +22.1 (all modes and corners)
     - 0
     - +7.4
     - 0
     - drc passed
     - failed electrical, clocks, ir, record
   * - signoff-3 (signoff.rst)
     - frozen at ae432a2
     - whole sign-off after the ECO stage
     - +22.1 (all modes and corners)
     - 0
     - +7.6
     - 0
     - drc passed (54 of 266 windows)
     - failed clocks only; IR 1.83%; with the pending list SIGNOFF OPEN
   * - closure (flow.rst, signoff.rst)
     - frozen at ae432a2, flow scripts of 97b8029
     - whole sign-off after the ECO stage
     - +14.1 (all modes and corners)
     - 0
     - +5.3
     - 0
     - drc passed (54 of 266 windows); routing 9 corner-spacing misses
     - 61,833 cells; failed routing only; IR 0.70% / 0.79%
   * - release build (flow.rst, signoff.rst)
     - frozen at ae432a2, clean checkout, views of 35f27d9
     - make signoff from an empty build folder
     - +17.9 (all modes and corners)
     - 0
     - +5.3
     - 0
     - drc passed (54 of 266 windows); routing 2 corner-spacing misses
     - 61,826 cells; failed routing only; every own check passed
   * - release 1.0 (flow.rst, signoff.rst, release.rst)
     - frozen at ae432a2, ECO stage of 1961565, views of 8ead088
     - make signoff on the same clean build
     - +17.9 (all modes and corners)
     - 0
     - +5.3
     - 0
     - drc passed (54 of 266 windows, 257 with 15 more seeds); routing clean
     - 61,826 cells; SIGNOFF PASS; every own check passed
   * - release 1.0.1 (flow.rst, signoff.rst, release.rst)
     - frozen at ae432a2, stitch and later stages of e3db91a, views of b502a10
     - make signoff on a clean build
     - +20.6 (all modes and corners)
     - 0
     - +1.5
     - 0
     - drc passed (54 of 266 windows); routing clean
     - 61,844 cells; SIGNOFF PASS; every own check passed, stage digests included
   * - second clean build (flow.rst, Repeatability)
     - the same, at another checkout path
     - GDS
     - +23.1 (ECO extraction, SS)
     - 0
     - +1.5
     - 0
     - 0 router markers
     - digests equal to release 1.0.1's at all 15 stages, GDS included; views byte-equal, rebuilt passes
   * - rebuild of 0202088 (flow.rst, Repeatability; power.rst)
     - release 1.0.1 on a second machine
     - GDS, power-only sign-off run
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - digests equal to release 1.0.1's at all 15 stages; 117.67 mW
   * - trial build of de51c33 (power.rst)
     - memory clock gates, stages 1 to 9 of 3f05474
     - GDS, power-only sign-off run
     - +8.3 (global route)
     - n/a
     - +12.3 (global route)
     - 0
     - n/a
     - 76.61 mW; no whole sign-off run
   * - release 1.1 (flow.rst, signoff.rst, release.rst)
     - memory clock gates (36bb2f8), build of b551d4d, views of 1ddb78f
     - make signoff on a clean build
     - +27.4 (all modes and corners)
     - 0
     - +5.8
     - 0
     - drc passed (54 of 266 windows, 213 with six seeds); routing clean
     - 62,190 cells; SIGNOFF PASS; 76.64 mW; own clock tree check failed on two memory leads (48.0 and 49.7 ps)
   * - hold delay cells (flow.rst, Hold buffers by cause)
     - release 1.1 with the stitch's hold repair on HB cells (63fbcd4)
     - 11_stitch
     - +10.5
     - 0
     - +15.0
     - n/a
     - n/a
     - 2,925 hold buffers at the stitch against 5,981
   * - sync-reset gating (power.rst, Register clock gating)
     - release 1.1 with sync resets folded before clockgate, on 4 threads
     - 11_stitch
     - +10.0
     - 0
     - +15.0
     - n/a
     - n/a
     - 348 more flops gated; 6,698 hold buffers; core skew 53.9 ps at SS; not released
