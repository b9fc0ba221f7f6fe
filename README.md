# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells, and run B has 34,317 standard cells in each routed slice and 28,524 in the top's own logic, most of the difference being repeaters and hold buffers.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

Figures come from two runs of `make signoff` from clean checkouts on 2026-12-25 (UTC), recorded in `runs/route.rst` (section Sign-off from clean checkouts). Run A built c1fef00, the first pass's design, from 10:52 to 14:05 on 6 threads. Run B built the present flow on 4 threads from 12:05. Its slice was routed from 25913ce and finished from 5c478dc, with its figures recorded in `runs/signoff.csv`. Its top was built again from the floorplan at 0e29fd3, after a first placement missed by 338 ps. "Flow" marks the flow's own reports and "own" the project's checks.

| target | limit | result |
|---|---|---|
| Setup at SS with the long-life derates, slice | no negative slack | missed, -10.1 ps on 22 endpoints (run B); the sizing ECO took the same route to +1.4 ps in a trial, not yet in the default flow |
| Setup at SS, top's own paths | no negative slack | missed, -6.2 ps on 10 endpoints (run B); flat timing of the top with four slices gave -78.0 ps in run A; the sizing ECO took run B's route to +15.4 ps before its detailed route in a trial |
| Hold at SS and FF, slice | no negative slack | met, +5.8 ps at FF (run B) |
| Hold at SS and FF, top | no negative slack | met, +2.9 ps at FF (run B, flow) |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs |
| Maximum transition, data | 80 ps | missed, 50 pins over at SS in the slice and 231 at the top (run B) |
| Maximum transition, clock | 50 ps | missed, 18 of 4,600 register clock pins over at TT in the slice (run B, 143 in run A); at SS the own check reads 103.0 ps at the slices' registers (run B) |
| Insertion delay, top pin through the slice | at most 595 ps | 387.9 ps at SS without derates and 430.6 ps with the late derate (own, run B) |
| Clock skew over all core registers | at most 100 ps | missed, 110.9 ps at SS (own, run B, flat with the four slices; 150.5 ps in run A); the flow's report through the slices' views gives 139.5 ps; 68.2 ps inside the slice |
| SLVT cells, each level | at most 28% | slice 11.7%, top 19.0% (run B, own) |
| Slice outline | rectangle at 53% utilization | 149.47 by 79.92 um, 53.3% at placement, 56.2% routed (outside 53 plus or minus 3, run B) |
| Top outline | 1.5:1, channels at most 12 um | 240.46 by 360.72 um (1.50:1), channels 10.8 um |
| Static IR drop, slice | at most 0.8% | met, 0.42% VDD and 0.45% VSS (run B) |
| Static IR drop, top | at most 2.2% | met, 1.44% VDD and 1.57% VSS on run B's routed top with the scan_out nets renamed (ir check, 16:27); run B's own ir check measured nothing, and run A, before the mesh was widened, missed at 14.3% and 12.4% |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, run workload, in both runs' sign-off) |
| Hit throughput | 4 translations per cycle | 4 (bench, run workload) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed, 205.3 um in the slice and 407.7 um at the top (own, run B, with every net that feeds a buffer or clock gate counted as trunk) |
| Hand-off views for slice and top | built by `make` | LEF, netlist, SPEF, SDC by mode, Liberty at SS, TT and FF, GDS for both levels in both runs |
| Top with four routed slices at the long-life derates | SIGNOFF PASS | not passed. Run B's top sign-off (15:15) failed structure, gatesim, power and ir on the scan_out fault (see Status), equiv and rtl only on pending rows that those checks have outgrown, and record on the unmeasured power; routing, drc (the tool row), slack, clocks, electrical and levels are open. Run A's top failed drc and left equiv, rtl, routing, ir, slack, clocks, electrical and levels open |

Die and core areas at RTL freeze: the slice's die is 149.47 by 79.92 um (11,946 um2) with a core of 11,455 um2, and the top's die is 240.46 by 360.72 um (86,739 um2) with a core of 85,446 um2.

## Status

Nothing is signed off. Both levels have been built from clean checkouts to GDS and views and signed off in full, and every miss stands in `signoff/pending` with its figure. Run B's top netlist has a fault of the scan stitch: u_slice3's `scan_out` pins kept nets named like the top's `scan_out` ports, so each port had two drivers, and the top's gate-level simulation and scan shift failed. The stitch renames such nets since fd4ed62. The same rename on run B's routed database passed structure, gatesim (24 of 24) and the scan shift (9 of 9), but the top has not yet been rebuilt with it. The RTL is frozen at commit 3380018, and later RTL changes need a reason from a report, a review or a failing test.

The bench has twelve runs and passes at both levels. Signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice and 99.6% and 99.7% at the top, and the mutant draws catch 30 of 30 (slice) and 27 of 30 (top) in run A. `doc/verification.rst` gives the runs and what they show, and `doc/design_review.rst` the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

One pending row is the tool's. The top's drc takes as LEF pins only the black boxes placed at the top, not the SRAMs inside the slices' GDS, so it flags the M4 enclosures of the slices' SRAM supply-pin vias (M4.W.3), which are as tall as the pin stripes they land on. The slice's own drc, with those pins in place, stands in for them and finds no M4.W.3 marker.

## Tools

- `signoff`, the installed sign-off command (required)
- Yosys with `read_slang`
- OpenROAD, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`
- Verilator and Icarus Verilog
- KLayout
- rumur, for `make model`

## Building and testing

- `make` builds both levels and the hand-off views under `build/`.
- `make ci` runs the checks that run on every change, and is the test command that `.ci/run` calls.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs `signoff` and the project's own checks. It takes hours.
- `make model` runs the Murphi models.
