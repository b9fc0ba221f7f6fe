# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells, and the first routed pass has 34,425 standard cells in each slice and 28,500 in the top's own logic, most of the difference being repeaters on the long buses.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

Figures come from the first routed pass of both levels on 2026-12-25 (UTC), recorded in `runs/route.rst`. "Slice sign-off" is `signoff run signoff/atu_slice.toml` on the routed slice (started 07:45), and "top sign-off" the same for the top (started 08:16). The flow's own reports are marked as such.

| target | limit | result |
|---|---|---|
| Setup at SS with the long-life derates, slice | no negative slack | missed, -7.0 ps on 21 endpoints (slice sign-off), and -17.9 ps on 27 in the rebuild from the frozen RTL |
| Setup at SS, top's own paths | no negative slack | missed, -7.9 ps on 2 endpoints (top sign-off); flat timing of the top with four slices gives -59.9 ps |
| Hold at SS and FF, slice | no negative slack | met, +3.1 ps worst (slice sign-off) |
| Hold at SS and FF, top | no negative slack | met, +3.4 ps (top sign-off); flat timing gives +1.9 ps at FF |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs |
| Maximum transition, data | 80 ps | missed, 161 pins over at SS in the slice (slice sign-off) |
| Maximum transition, clock | 50 ps | missed, 95 of 4,600 register clock pins over at TT in the slice (slice sign-off) |
| Insertion delay, top pin through the slice | at most 595 ps | 404 ps at SS without derates (top's routed report) |
| Clock skew over all core registers | at most 100 ps | missed, 148 ps at SS with the slices' registers (top's routed report), 71 ps inside the slice |
| SLVT cells, each level | at most 28% | slice 11.3%, top 19.0% |
| Slice outline | rectangle at 53% utilization | 149.47 by 79.92 um, 53.3% at placement, 56.6% routed (outside 53 plus or minus 3) |
| Top outline | 1.5:1, channels at most 12 um | 240.46 by 360.72 um (1.50:1), channels 10.8 um |
| Static IR drop, slice | at most 0.8% | met in the slice rebuilt from the frozen RTL, 0.45% (sign-off at 10:19). The first pass missed, 2.28% VDD and 2.44% VSS at the register files, before the SRAMs got M5 straps of their own |
| Static IR drop, top | at most 2.2% | missed, 14.3% VDD and 12.4% VSS, worst inside the slices (top sign-off) |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, run workload) |
| Hit throughput | 4 translations per cycle | 4 (bench, run workload) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed in the slice, 74.1 um on M4 (own clock layer check) |
| Hand-off views for slice and top | built by `make` | slice: LEF, netlist, SPEF, SDC by mode, Liberty at SS, TT and FF, GDS; top: the same set, built 08:08 |
| Top with four routed slices at the long-life derates | SIGNOFF PASS | not passed: the top's sign-off (08:16) failed gatesim, equiv, rtl, crossings, routing, ir, slack, clocks, electrical and levels. Gatesim (24 of 24) and crossings (8 of 8) pass in later targeted runs after an assertion fix and two configuration fixes |

Die and core areas at RTL freeze: the slice's die is 149.47 by 79.92 um (11,946 um2) with a core of 11,455 um2, and the top's die is 240.46 by 360.72 um (86,739 um2) with a core of 85,446 um2.

## Status

Nothing is signed off. Both levels have been placed, given clock trees, routed and streamed to GDS, and each level has been through a full `signoff run`. Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit 3380018, and later RTL changes need a reason from a report, a review or a failing test. The layouts of the first pass were built from the RTL of da6c8ee, which differs from it only in the arming of the slice's assertions. That change has no function in hardware, but synthesis of the frozen RTL gives 26,797 slice cells against 26,805, so the slice's layout must be rebuilt from the frozen RTL before it can be signed off.

The bench has twelve runs and passes at both levels. Signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice and 99.6% and 99.7% at the top, and the mutant draws catch 30 of 30 (slice) and 27 of 30 (top). `doc/verification.rst` gives the runs and what they show, and `doc/design_review.rst` the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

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
