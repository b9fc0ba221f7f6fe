# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells, and run B has 34,317 standard cells in each routed slice and 28,524 in the top's own logic, most of the difference being repeaters and hold buffers.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

The slice's figures come from run C, a `make signoff` from a clean clone of e4dea6f on 5 threads (started 20:16 UTC on 2026-12-25, slice sign-off from 21:16), or from trial s2 (905d4ae) where run C has none. The top's figures come from run B (0e29fd3, a `make signoff` from a clean checkout continued after two stops), the last top built to GDS and signed off, and from trial top5, a top on the present floorplan routed from e798d76's placement with trial s2's slice views. All are recorded in `runs/route.rst` (sections Closure trials of the evening and Sign-off from clean checkouts). "Flow" marks the flow's own reports and "own" the project's checks.

| target | limit | result |
|---|---|---|
| Setup at SS with the long-life derates, slice | no negative slack | missed, -0.6 ps on 1 endpoint (run C); trial s2 met at +0.27 ps; the ECO now keeps a 5 ps margin for its reroute |
| Setup at SS, top's own paths | no negative slack | met after the ECO (trial top5, +11.7 ps in the flow, sign-off --only passed setup); run B missed at -6.2 ps |
| Flat setup of the top with four slices | no negative slack | missed, -64.1 ps at SS on top-to-slice cfg paths, and hold -6.9 ps at FF on a scan link from u_slice3 (own, trial top5); run B -60.8 ps |
| Hold at SS and FF | no negative slack | slice met, +5.2 ps at FF (run C, sign-off); top missed by 1.2 ps on one scan link at FF (trial top5 after its ECO, sign-off --only) |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs |
| Maximum transition, data | 80 ps | missed, 10 pins over at SS in the slice (run C, worst 107.8 ps) and 35 at the top (trial top5 after its ECO, worst 108.3 ps; run B had 231) |
| Maximum transition, clock | 50 ps | slice met at TT (run C, clocks check); top missed, 15 register clock pins over at TT, worst 70.9 ps (trial top5); 3 tree pins over at SS in the slice, worst 56.4 ps (run C, flow) |
| Insertion delay, top pin through the slice | at most 595 ps | 365.6 ps at SS without derates and 405.8 ps with the late derate (own, trial top5) |
| Clock skew over all core registers | at most 100 ps | met, 60.4 ps at SS (own, trial top5 with run C's slice, flat); run B missed at 110.9 ps; 60.8 ps inside the slice (run C, flow) |
| Port skew at the top | at most 47 ps | met in trial top5 (sign-off --only); run B missed at 68.4 ps on `u_neighbor_bus.stage1_valid_q` |
| SLVT cells, each level | at most 28% | slice 12.3% (trial s2), top 19.0% (run B) |
| Slice outline | rectangle at 53% utilization | 149.47 by 79.92 um (11,946 um2), 55.3% routed (run C flow report and trial s2 own check, inside 53 plus or minus 3) |
| Top outline | 1.5:1, channels at most 12 um | 234.74 by 352.08 um (82,646 um2), channels 6.48 um, slices on an 8.64 um grid (floorplan of ad29a79, placed in the trials); run B's top was 240.46 by 360.72 um |
| Static IR drop, slice | at most 0.8% | met, 0.45% (trial s2) |
| Static IR drop, top | at most 2.2% | met, 1.56% on the smaller die (trial top5, sign-off --only); run B 1.44% VDD and 1.57% VSS with the scan_out nets renamed |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, workload run, trial s2 and run B) |
| Hit throughput | 4 translations per cycle | 4 (bench, workload run) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed, 181.4 um in the slice (run C) and 407.7 um at the top (run B) (own) |
| Hand-off views for slice and top | built by `make` | `make handoff` collects GDS, LEF, netlist, SPEF, SDC by mode, nominal Liberty at SS, TT and FF, the grade and the clock layer report with a manifest; tried on run B's build only |
| Both levels at the long-life derates | SIGNOFF PASS | not passed; run C's slice is OPEN on slack (-0.6 ps) and slew (10 pins); no top on the present flow has a full sign-off |

## Status

Nothing is signed off, and release 1.0 has not been declared. The RTL is frozen at commit 3380018, and later RTL changes need a reason from a report, a review or a failing test.

This round moved the flow as follows, each change with its record in `runs/route.rst`. The clock tree script is split by job and builds the tree at SS, and the scan chains are reordered by clock leaf after the tree, which took the slice's hold buffers from 1,919 to 765 and its utilization into its band. The post-route sizing ECO is a default stage of both levels. The top's floorplan puts the slices on an 8.64 um grid, so that every slice pin lies on the top's tracks. The views are nominal, because `write_timing_model` leaves the derates out, and the top's SDC grades the slices once.

Judged against the present pending list, run C's slice passed 25 checks, among them equiv, rtl, gatesim, lvs, drc and ir, and ended OPEN on slack (-0.6 ps on one endpoint) and electrical (10 slews) (`runs/signoff.csv`). The top on the new floorplan (trial top5, walker in one region since e798d76) routed with no violation, and partial sign-offs of it passed routing, structure, power, IR and port skew, and after its ECO setup as well, leaving hold (-1.2 ps on one scan link), clock slew and data slew. Run C's own top was built on the walker split over two boxes and stopped at the global-route floor, so no top has yet been signed off in full on the present flow.

Every miss stands in `signoff/pending` with its figure and run. The bench has twelve runs and passes at both levels. Signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice and 99.6% and 99.7% at the top, and the mutant draws catch 30 of 30 (slice) and 27 of 30 (top) in run A. `doc/verification.rst` gives the runs and what they show, and `doc/design_review.rst` the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

One pending row is the tool's. The top's drc takes as LEF pins only the black boxes placed at the top, not the SRAMs inside the slices' GDS, so it flags the M4 enclosures of the slices' SRAM supply-pin vias (M4.W.3), which are as tall as the pin stripes they land on. In run B all 2,289 markers lie on such vias (`scripts/own/drc_markers_on_sram_pins.py`), and the top's configuration names the slices' SRAMs as macros. The slice's own drc, with those pins in place, stands in for them and finds no M4.W.3 marker.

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
- `make handoff` collects each level's views into `build/handoff/LEVEL/` with a manifest (`make signoff` runs it too).
- `make model` runs the Murphi models.
