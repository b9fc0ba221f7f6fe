# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells; run AA has 33,650 placed cells in each routed slice and 30,101 at the top, 108,846 logic cells over all levels by signoff's count.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

The figures come from run AA: `make signoff NUM_THREADS=7 TOP_THREADS=12` on a clean clone of 9f61c4f with an empty build folder, started at 04:14 UTC on 2026-12-28 and run straight through, with no stop and no hand edit of its build, to 07:49 UTC. It ended `make signoff failed: own-checks`: the slice SIGNOFF PASS, the top SIGNOFF OPEN on the tool's drc row alone, and two own checks missed (clock skew by 1.2 ps, clock layers at both levels). Records: `runs/route.rst` (sections from Setup at the slices' inputs through the views to Run AA, and Release 1.1) and `runs/runs.rst`. "Own" marks the project's checks.

| target | limit | result (run AA) |
|---|---|---|
| Setup at SS with the long-life derates | no negative slack | slice +6.2 ps, top +15.3 ps (sign-off) |
| Flat setup of the top with four slices | no negative slack | met, +6.2 ps at SS, the worst path inside a slice (own; run Y -3.4 ps) |
| Hold at SS and FF | no negative slack | slice +5.0 ps and top +5.4 ps at FF (sign-off); flat +5.0 ps at FF in the functional mode and +5.7 ps in the shift mode (own) |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs; the slices' clock pins at the top take 41 ps of hold uncertainty for the grade (`constraints/long_life.sdc`) |
| Maximum transition, data | 80 ps | met at both levels, no pin over at SS, TT or FF (sign-off) |
| Maximum transition, clock | 50 ps | met: slice 25.6 ps, top 37.9 ps at TT (sign-off); 45.8 ps at SS, flat (own) |
| Insertion delay, top pin through the slice | at most 595 ps | met, 403.4 ps at SS without derates and 447.8 ps with the late derate (own, flat) |
| Clock skew over all core registers | at most 100 ps | **missed by 1.2 ps**: 101.2 ps at SS, 77.8 ps at FF (own, flat; run Y 99.4 ps, run W 101.0 ps) |
| Port skew | at most 47 ps (5% of the period) | met: slice 32.6 ps, top 35.9 ps (sign-off) |
| SLVT cells, each level | at most 28% | slice 10.3%, top 17.1% (own) |
| Slice outline | rectangle at 53% utilization | 149.90 by 79.92 um (11,980 um2), 55.5% routed (sign-off; inside 53 plus or minus 3) |
| Top outline | 1.5:1, channels at most 12 um | 234.74 by 352.08 um (82,647 um2), 1.4999:1, channels 6.48 um, 71.2% (own) |
| Static IR drop | slice at most 0.8%, top at most 2.2% | slice 0.45%, top 1.75% (sign-off) |
| Power on the workload at TT | (reported) | slice 53.7 mW, top with four slices 261.2 mW (sign-off) |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, workload run) |
| Hit throughput | 4 translations per cycle | 4 (bench, workload run) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed: 66.4 um (slice) and 414.3 um (top) (own; run Y 66.4 and 514.2 um) |
| DRC | clean | slice clean; top: only the 1,345 M4.W.3 markers of the tool's row below, all on the slices' SRAM supply-pin vias (sign-off) |
| Hand-off views for slice and top | built by `make` | built by run AA's `make signoff` into `build/handoff/LEVEL/` (`runs/handoff.rst`) |
| Both levels at the long-life derates | SIGNOFF PASS | slice **SIGNOFF PASS** (inside `make signoff`, 28 checks; under `--release`, 29); top: 28 checks passed, drc open on the tool's row (SIGNOFF OPEN) |

## Status

`atu_slice` is signed off: run AA's slice, built from an empty build folder by `make signoff` on 9f61c4f, passes every check of signoff inside `make signoff` (SIGNOFF PASS, 28 checks; lock is compared only outside the build) and under `signoff run --release` (29 checks). It ends at +6.17 ps setup, +5.03 ps hold at FF and no slew.

`atu_top` is not signed off. Run AA is the first run whose `make signoff`, straight through from a clean checkout, brings the top to SIGNOFF OPEN with only the tool's drc row open: every timing item passes at every corner and mode (+15.3 ps setup at SS, +5.4 ps hold at FF), and port skew, clock slew, IR, power, coverage and the mutant draws pass. The flat setup miss of run Y is gone: the slices' views fold the slices' own input paths (there two hold buffers of 125 and 116 ps) into setup constraints that no derate of the SDC grades, so the view read `u_slice3/cfg_addr[6]` 55.9 ps better than flat timing; the top's flow now times the slices at SS with a copy of the view whose setup constraints carry the grade (9f61c4f), and flat setup reads +6.2 ps. Two own checks still miss: the flat clock skew by 1.2 ps (101.2 ps; the top's tree balancing settles differently from a target 0.5 ps away, and the neighbor bus's output stage then arrives about 30 ps late), and the clock layers at both levels (the global router leaves the trunk layers where they are full, for example beside the slices' east edge).

What changed to get here (this session, 2026-12-28):

- The setup-graded slice view in the top's flow (`scripts/handoff/graded_liberty.py --side setup`, `SLICE_SETUP_LIB` in `flow/route.mk`; 9f61c4f). Trial topZ1 on run Y's placement passed flat timing (+7.6 ps) before run AA.
- Trial topZ2 moved the blocks' clock branch 8 um off the slices' edge: the trunk guides below M6 at global route fell from 237.7 to 88.9 um, but the global route missed hold by 2.4 ps, so it stays off main (branch block-trunk-offset).

Every miss stands in `signoff/pending` with its figure and run. The bench has twelve runs and passes at both levels. In run AA signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice and 99.7% and 99.7% at the top; the mutant draws catch 30 of 30 and 17 of 20 (slice) and 28 of 30 and 20 of 20 (top) (`doc/verification.rst`). `doc/design_review.rst` gives the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

One pending row is the tool's. The top's drc takes as LEF pins only the black boxes placed at the top, not the SRAMs inside the slices' GDS, so it flags the M4 enclosures of the slices' SRAM supply-pin vias (M4.W.3), which are as tall as the pin stripes they land on. Tried again on run AA's top with signoff 1.6d: all 1,345 markers lie on such vias (`scripts/own/drc_markers_on_sram_pins.py`, 681 vias in the four slices; run Y 1,293, run W 1,345), and the top's configuration names the slices' SRAMs as macros. The slice's own drc, with those pins in place, stands in for them and finds no M4.W.3 marker.

The graded SS views are written from the nominal SS model by applying the grade's derates with each clock's largest tree path as the clock part (`doc/integration.rst`, Graded SS views), because `write_timing_model` leaves derates out. They err on the pessimistic side except for 5% of a register's hold time, and they leave out the SRAMs' extra 10%.

## Release 1.1

Release 1.1 is the commit tagged `release-1.1`, with the hand-off views that run AA's `make signoff` built from 9f61c4f, straight through from a clean checkout and an empty build folder, and collected by that run's `make handoff` into `build/handoff/atu_slice` and `build/handoff/atu_top` (2026-12-28, 07:12 UTC, 14 files a level with a manifest naming commit 9f61c4f; signoff 1.6d; `runs/handoff.rst`). The commits after 9f61c4f change the records, the documents and the pending list, and no file that the build reads. `signoff run --release` on run AA's build: `atu_slice` SIGNOFF PASS, 29 checks; `atu_top` 29 checks passed and drc failed on the tool's M4.W.3 row alone (1,345 markers, all on the slices' SRAM supply-pin vias), since a release run takes no pending row (`runs/route.rst`, Release 1.1). `make model` found no error at f991004. `.ci/run` passed 11 of 11 on the tagged commit d4e0cad with an empty HOME.

`atu_slice` is signed off. `atu_top` is **not signed off**: besides the tool's drc row, the own flat clock skew misses by 1.2 ps and the clock trunk layers miss at both levels. Release 1.0 (tag `release-1.0`, run Q's build from a0c7b8f, 2026-12-26) is replaced: its top failed drc on two rows then (M4.W.3 and V1.S.2), and runs S to Y rebuilt both levels since (`runs/route.rst`). The open rows of `signoff/pending` are:

- `own_clock_layers_atu_slice`: 66.4 um of clock trunk wire below M5 in run AA (make signoff from an empty build on 9f61c4f, own check of about 07:47 UTC on 2026-12-28; 148.2 um of pin access besides), as in runs Y, W, T and Q; the slice's first global route puts clknet_4_10__leaf_core_clk (16 BUFx10 leaf buffers near the south-east corner) on M4 for 37 to 43 um of guides and keeps every other trunk net but one within M5 and M6 (probe from run T's 4_cts, runs/route.rst); tried: the trunk layer range in both routers' sessions (runs B to I), removal of unloaded tree buffers (e941769), idle ECO rounds that keep their wires (02d3dce); neither router here takes a layer range for one net
- `own_clock_layers_atu_top`: 414.3 um of clock trunk wire below M6 in run AA (make signoff from an empty build on 9f61c4f, own check of about 07:47 UTC on 2026-12-28; 149.4 um of pin access besides; run Y 514.2 um, run W 445.2 um, run T 484.2 um, run Q 441.9 um); in run Y 351.5 um stood at 5_route and the ECO rounds took it to 514.2 um (its first round routed 1,178 nets again); in run T 332.7 um stood at 5_route and each ECO round's detailed route added more; at 5_route the rest comes from nets with registers among their loads (net37191, clknet_leaf_*_core_clk_regs), which OpenROAD's global router routes as leaves, and from clknet_block_1 on M5, which the first global route keeps on M6 and M7 and a later incremental pass of route.tcl moved (probe from run T's 4_cts); the global router leaves the range where it is full, incrementally or not: clknet_block_1 runs beside the slices' east edge in a column without M7 guides and goes to M5 once the repairs fill the routing (probes on run Y); tried: the trunk layer range (runs B to I), removal of unloaded tree buffers (e941769), idle ECO rounds that keep their wires (02d3dce), the blocks' clock branch 8 um off the slices' edge (trial topZ2: trunk guides below M6 at global route 88.9 against 237.7 um, but global route missed hold by 2.4 ps and the output stage moved; not merged)
- `own_clock_tree_atu_top`: flat clock skew 101.2 ps at SS over all 20,655 core registers in run AA (make signoff from an empty build on 9f61c4f, own check of about 07:47 UTC on 2026-12-28), from u_walker.directory_valid_q[234] (302.2 ps) to u_slice1/s3_payload_q[81] (403.4 ps), against 100 ps; 77.8 ps at FF; insertion 403.4 ps (447.8 ps derated) and clock slew 45.8 ps pass; run Y 99.4 ps, trial topZ1 97.8 ps, run W 101.0 ps; the top's register balancing settles on other moves from a target 0.5 ps away (346.7 against 346.2 ps, from the slice's clock tree path in its own views), and then the neighbor bus's output stage arrives about 30 ps late (398.5 ps at the tree) and the slices' latest register 2.9 ps later than in run Y; tried: delays on early register groups after the slew rounds (branch skew-floor: trials topB2 and topD2 missed hold at global route, topY2 delayed nested groups twice)
- `atu_top:drc:rule/M4.W.3`: tool: the top's drc takes as LEF pins only the black boxes placed at the top (fakeram7_256x256, fakeram_256x64) and not the SRAMs inside the slices' GDS, so the M4 enclosures of the slices' SRAM supply-pin vias, 0.096 um tall like the pin stripes they land on, stand alone; with signoff 1.6d all 1,345 markers of run AA's top lie on such vias (681 vias in the four slices, scripts/own/drc_markers_on_sram_pins.py on the sign-off's violations.txt of about 07:42 UTC on 2026-12-28), as in run Y (1,293), run W (1,345), run T (1,399), run Q (1,399), trial top5 (1,398), run I (1,399) and run B (2,289); the slice's own drc, with those pins in place, finds no M4.W.3 marker

## Tools

- `signoff`, the installed sign-off command (required)
- Yosys with `read_slang`
- OpenROAD, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`
- Verilator and Icarus Verilog
- KLayout
- rumur, for `make model`

## Building and testing

- `make` builds both levels and the hand-off views under `build/`.
- `make ci` runs the checks that run on every change, and is the test command that `.ci/run` calls. `.ci/run` passed 11 of 11 on a clean clone of d4e0cad (release 1.1: run AA's flow, 9f61c4f, with run AA's records) with an empty HOME (12 cores, 08:35 to 08:46 UTC on 2026-12-28); the commits after it change records and documents only.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs `signoff` and the project's own checks. It takes hours: run AA, with `NUM_THREADS=7 TOP_THREADS=12`, had the slice's final database 1 h 06 min after its start and the slice signed off while the top was routed, and ended 3 h 35 min after it (run W 2 h 46 min, with fewer non-idle ECO rounds at the top). `NUM_THREADS` sets the slice's threads and each sign-off's jobs, `TOP_THREADS` (default `NUM_THREADS`) the top's layout threads; each level repeats its placement and tree exactly at a fixed count, while the detailed router does not repeat exactly (run T's slice against run S's).
- `make handoff` collects each level's views into `build/handoff/LEVEL/` with a manifest (`make signoff` runs it too).
- `make model` runs the Murphi models.
