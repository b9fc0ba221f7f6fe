# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells; run AE has 33,839 placed cells in each routed slice and 29,766 at the top, 108,846 logic cells over all levels by signoff's count.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

The figures come from run AE: `make signoff NUM_THREADS=7 TOP_THREADS=12` at 781bfb3, in the folder and build of run AD. Run AD was `make signoff` on a clean clone of b2a2c01 with an empty build folder, started at 00:44 UTC on 2026-12-29; it was stopped at 02:42 UTC in the top's detailed route, because its slice kept two slew misses on one net that the ECO rounds could not mend and its sign-off failed on them. Run AE, from 02:43 UTC, ran the slice's final stage again with the fix of 781bfb3 (a threshold voltage swap of that net's driver) and everything after it; the slice's earlier stages are run AD's, whose inputs were unchanged. It ended at 05:47 UTC with `make signoff failed: own-checks`: the slice SIGNOFF PASS, the top SIGNOFF OPEN on the tool's drc row alone, and the clock layers missed at both levels; every other own check passed. Records: `runs/route.rst` (section The requests' early budget at -20 ps, runs AD and AE) and `runs/runs.rst`. "Own" marks the project's checks.

| target | limit | result (run AE) |
|---|---|---|
| Setup at SS with the long-life derates | no negative slack | slice +5.7 ps, top +14.5 ps (sign-off) |
| Flat setup of the top with four slices | no negative slack | met, +6.0 ps at SS (own) |
| Hold at SS and FF | no negative slack | slice +5.1 ps and top +5.8 ps at FF (sign-off); flat +5.1 ps at FF in the functional mode and +7.3 ps in the shift mode (own) |
| Slice input budgets | inputs may change as early as the top gives them | the slice meets -30 ps (`rst_n`, `wk_ready`, `scan_in`), -60 ps (`fl_`, `cfg_`) and -20 ps (`rq_`) with +6.8 to +26.0 ps of hold at FF (sign-off's sessions); on the flat netlist every slice pin changes within its budget, least margin +23.7 ps at FF (own, functional mode) |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs; the slices' clock pins at the top take 41 ps of hold uncertainty for the grade (`constraints/long_life.sdc`) |
| Maximum transition, data | 80 ps | met at both levels, no pin over at SS, TT or FF (sign-off) |
| Maximum transition, clock | 50 ps | met: slice 25.6 ps, top 39.5 ps at TT (sign-off); 49.7 ps at SS, flat (own) |
| Insertion delay, top pin through the slice | at most 595 ps | met, 404.3 ps at SS without derates and 448.7 ps with the late derate (own, flat) |
| Clock skew over all core registers | at most 100 ps | met, 86.6 ps at SS, 66.0 ps at FF (own, flat; run AC 94.0 ps) |
| Port skew | at most 47 ps (5% of the period) | met: slice 30.6 ps, top 36.9 ps (sign-off) |
| SLVT cells, each level | at most 28% | slice 10.4%, top 17.5% (own) |
| Slice outline | rectangle at 53% utilization | 149.90 by 79.92 um (11,980 um2), 55.6% routed (sign-off; inside 53 plus or minus 3) |
| Top outline | 1.5:1, channels at most 12 um | 234.74 by 352.08 um (82,647 um2), 1.4999:1, channels 6.48 um, 71.2% (own) |
| Static IR drop | slice at most 0.8%, top at most 2.2% | slice 0.45%, top 1.75% (sign-off) |
| Power on the workload at TT | (reported) | slice 53.7 mW, top with four slices 261.0 mW (sign-off) |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, workload run) |
| Hit throughput | 4 translations per cycle | 4 (bench, workload run) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed: 67.6 um (slice) and 583.4 um (top) (own; run AC 87.2 and 521.9 um) |
| DRC | clean | slice clean; top: only the 1,399 M4.W.3 markers of the tool's row below, all on the slices' SRAM supply-pin vias (sign-off) |
| Hand-off views for slice and top | built by `make` | built by run AE's `make signoff` into `build/handoff/LEVEL/` |
| Both levels at the long-life derates | SIGNOFF PASS | slice **SIGNOFF PASS** (inside `make signoff`, 28 checks); top: 28 checks passed, drc open on the tool's row (SIGNOFF OPEN) |

## Status

`atu_slice` is signed off: run AE's slice passes every check of signoff inside `make signoff` (SIGNOFF PASS, 28 checks; lock is compared only outside the build) and under `--release` (SIGNOFF PASS, 29 checks). It ends at +5.67 ps setup, +5.07 ps hold at FF and no slew (worst data pin 79.8 ps at SS). Its inputs carry early budgets below 0 ps (`constraints/atu_slice_func.sdc`, reset; `doc/integration.rst`, Slice port budgets), because the top's registers that launch into the slice can be clocked before the slice's registers at FF: -30 ps for `rst_n`, `wk_ready` and `scan_in`, -60 ps for `fl_` and `cfg_`, -20 ps for `rq_`. The slice's hold repair meets them, and the own check `input-budgets` reads on run AE's flat netlist that the top changes every slice input within them (least margin +23.7 ps at FF).

`atu_top` is not signed off. Run AE's `make signoff` brings it to SIGNOFF OPEN with only the tool's drc row open: every timing item passes at every corner and mode (+14.5 ps setup at SS, +5.8 ps hold at FF), and port skew (36.9 ps), clock slew, IR, power, coverage and the mutant draws pass. The own flat timing of the top with the four slices passes (+6.0 ps setup at SS, +5.1 ps hold at FF). The flat clock skew passes at 86.6 ps at SS (run AC 94.0 ps), and the flat clock slew reads 49.7 ps at SS against 50 ps. The clock layers still miss at both levels (the global router leaves the trunk layers where they are full, for example beside the slices' east edge).

What changed to get here (2026-12-29):

- The requests' early budget is -20 ps (b2a2c01; it was -10 ps, which the top missed by 0.1 ps at FF in run AC).
- The slice's final stage swaps a driver that the ECO rounds leave over the slew limit to the same cell in a faster threshold voltage, whose outline and pins are the same (781bfb3). Run AD's slice kept one such net (90.7 ps at SS) and failed sign-off on it.
- The own check `input-budgets` (`scripts/own/input_budgets.py`) replaces the probe outside the repository that read the earliest change at each slice pin. On run AC's layout it fails against that run's -10 ps budget (-0.1 ps), as the probe did.

Every miss stands in `signoff/pending` with its figure and run. The bench has twelve runs and passes at both levels. In run AE signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice and 99.7% and 99.7% at the top; the mutant draws catch 30 of 30 and 17 of 20 (slice) and 28 of 30 and 20 of 20 (top) (`doc/verification.rst`). `doc/design_review.rst` gives the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, the slice's early input budgets against the flat top (functional mode only: the check's shift mode session gave clock arrivals near 1.9 ns that it does not explain, so it was left out), clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

One pending row is the tool's. The top's drc takes as LEF pins only the black boxes placed at the top, not the SRAMs inside the slices' GDS, so it flags the M4 enclosures of the slices' SRAM supply-pin vias (M4.W.3), which are as tall as the pin stripes they land on. Tried again on run AE's top with signoff 1.6d: all 1,399 markers lie on such vias (711 vias in the four slices) (`scripts/own/drc_markers_on_sram_pins.py`; run AC 1,399, run AA 1,345), and the top's configuration names the slices' SRAMs as macros. The slice's own drc, with those pins in place, stands in for them and finds no M4.W.3 marker.

The graded SS views are written from the nominal SS model by applying the grade's derates with each clock's largest tree path as the clock part (`doc/integration.rst`, Graded SS views), because `write_timing_model` leaves derates out. They err on the pessimistic side except for 5% of a register's hold time, and they leave out the SRAMs' extra 10%.

## Release 1.2

Release 1.2 is the commit tagged `release-1.2`, with the hand-off views that run AE's `make signoff` built at 781bfb3 (2026-12-29; `build/handoff/LEVEL/`, manifests with commit 781bfb3, clean). Later commits before the tag change only the log message of the final stage's threshold voltage swap and a comment beside it (5a9615b and the commit after the records), records and documents. `signoff run --release` on run AE's build from a clone of 781bfb3 with links to its level folders: `atu_slice` SIGNOFF PASS, 29 checks (02:48 to 03:25 UTC); `atu_top` 29 checks passed and drc failed on the tool's M4.W.3 row alone (1,399 markers; a release run takes no pending row; 05:16 to 05:50 UTC, with the slice's release run in its build folder). `make model` at 8ba2549 (01:05 to 01:09 UTC) found no error in its four runs. The open rows are in `signoff/pending`.

Release 1.1 (`release-1.1`, d4e0cad, run AA) let every slice input change no earlier than the slice's mean clock arrival (0 ps), which is later than the top gives at FF; its slice SDC should not be used to time the slice alone.

## Tools

- `signoff`, the installed sign-off command (required)
- Yosys with `read_slang`
- OpenROAD, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`
- Verilator and Icarus Verilog
- KLayout
- rumur, for `make model`

## Building and testing

- `make` builds both levels and the hand-off views under `build/`.
- `make ci` runs the checks that run on every change, and is the test command that `.ci/run` calls. `.ci/run` passed 11 of 11 on a clean clone of d4e0cad (release 1.1) with an empty HOME (12 cores, 08:35 to 08:46 UTC on 2026-12-28); on b3a8c7f (run AC's records on 05750c8) it passed 11 of 11 with an empty HOME (12 cores, 00:15 to 00:29 UTC on 2026-12-29); on a7d8579 (run AE's records) it passed 11 of 11 with an empty HOME (12 cores, 05:50 to 06:03 UTC on 2026-12-29); on efb3483 (the bench's test of cache writes into one set two cycles apart) it passed 11 of 11 with an empty HOME (12 cores, 20:05 to 20:19 UTC on 2026-12-29).
- `make signoff` rebuilds every level from a clean checkout to GDS and runs `signoff` and the project's own checks. It takes hours: run AC, with `NUM_THREADS=7 TOP_THREADS=12`, had the slice's final database about 1 h 28 min after its start and ended 4 h 24 min after it (run AA 3 h 35 min); run AE, from the slice's final stage on, took 3 h 05 min. `NUM_THREADS` sets the slice's threads and each sign-off's jobs, `TOP_THREADS` (default `NUM_THREADS`) the top's layout threads; each level repeats its placement and tree exactly at a fixed count, while the detailed router does not repeat exactly (run T's slice against run S's).
- `make handoff` collects each level's views into `build/handoff/LEVEL/` with a manifest (`make signoff` runs it too).
- `make model` runs the Murphi models.
