# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells; run AC has 33,826 placed cells in each routed slice and 30,159 at the top, 108,846 logic cells over all levels by signoff's count.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

The figures come from run AC: `make signoff NUM_THREADS=7 TOP_THREADS=12` on a clean clone of 05750c8 with an empty build folder, started at 19:47 UTC on 2026-12-28 and run straight through, with no stop and no hand edit of its build, to 00:11 UTC on 2026-12-29. It ended `make signoff failed: own-checks`: the slice SIGNOFF PASS, the top SIGNOFF OPEN on the tool's drc row alone, and the clock layers missed at both levels; every other own check passed. Records: `runs/route.rst` (sections The slice's early input budgets and Run AC) and `runs/runs.rst`. "Own" marks the project's checks.

| target | limit | result (run AC) |
|---|---|---|
| Setup at SS with the long-life derates | no negative slack | slice +5.5 ps, top +16.8 ps (sign-off) |
| Flat setup of the top with four slices | no negative slack | met, +5.5 ps at SS (own) |
| Hold at SS and FF | no negative slack | slice +4.3 ps and top +4.2 ps at FF (sign-off); flat +4.3 ps at FF in the functional mode and +6.4 ps in the shift mode (own) |
| Slice input budgets | inputs may change as early as the top gives them | the slice meets -30 ps (`rst_n`, `wk_ready`, `scan_in`), -60 ps (`fl_`, `cfg_`) and -10 ps (`rq_`) with +11.1 to +37.8 ps of hold at FF; **`rq_` missed by 0.1 ps**: the top gives them -10.1 ps (probe on the flat netlist; closed by the flat check) |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs; the slices' clock pins at the top take 41 ps of hold uncertainty for the grade (`constraints/long_life.sdc`) |
| Maximum transition, data | 80 ps | met at both levels, no pin over at SS, TT or FF (sign-off) |
| Maximum transition, clock | 50 ps | met: slice 25.5 ps, top 31.0 ps at TT (sign-off); 45.8 ps at SS, flat (own) |
| Insertion delay, top pin through the slice | at most 595 ps | met, 395.5 ps at SS without derates and 439.0 ps with the late derate (own, flat) |
| Clock skew over all core registers | at most 100 ps | met, 94.0 ps at SS, 73.4 ps at FF (own, flat; run AA 101.2 ps) |
| Port skew | at most 47 ps (5% of the period) | met: slice 30.6 ps, top 16.0 ps (sign-off) |
| SLVT cells, each level | at most 28% | slice 10.4%, top 17.2% (own) |
| Slice outline | rectangle at 53% utilization | 149.90 by 79.92 um (11,980 um2), 55.6% routed (sign-off; inside 53 plus or minus 3) |
| Top outline | 1.5:1, channels at most 12 um | 234.74 by 352.08 um (82,647 um2), 1.4999:1, channels 6.48 um, 71.2% (own) |
| Static IR drop | slice at most 0.8%, top at most 2.2% | slice 0.45%, top 1.75% (sign-off) |
| Power on the workload at TT | (reported) | slice 53.7 mW, top with four slices 261.1 mW (sign-off) |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, workload run) |
| Hit throughput | 4 translations per cycle | 4 (bench, workload run) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed: 87.2 um (slice) and 521.9 um (top) (own; run AA 66.4 and 414.3 um) |
| DRC | clean | slice clean; top: only the 1,399 M4.W.3 markers of the tool's row below, all on the slices' SRAM supply-pin vias (sign-off) |
| Hand-off views for slice and top | built by `make` | built by run AC's `make signoff` into `build/handoff/LEVEL/` |
| Both levels at the long-life derates | SIGNOFF PASS | slice **SIGNOFF PASS** (inside `make signoff`, 28 checks); top: 28 checks passed, drc open on the tool's row (SIGNOFF OPEN) |

## Status

`atu_slice` is signed off: run AC's slice, built from an empty build folder by `make signoff` on 05750c8, passes every check of signoff inside `make signoff` (SIGNOFF PASS, 28 checks; lock is compared only outside the build). It ends at +5.50 ps setup, +4.31 ps hold at FF and no slew. Its inputs now carry early budgets below 0 ps (`constraints/atu_slice_func.sdc`, reset; `doc/integration.rst`, Slice port budgets), because the top's registers that launch into the slice can be clocked before the slice's registers at FF; the slice's hold repair meets them, and its port delays in the flow now count from sign-off's reference pins (`align_port_references`, as at the top). On the flat netlist of run AC the top changes every slice input within its budget except the requests: `rq_data` 10.1 ps before the slices' mean early clock arrival against the -10 ps budget. That miss of 0.1 ps stands in `signoff/pending` (`own_slice_input_budget_rq`); the slice's own hold margin there (+11.1 ps) covers it, and only the top's flat check closes it.

`atu_top` is not signed off. Run AC's `make signoff` brings it to SIGNOFF OPEN with only the tool's drc row open: every timing item passes at every corner and mode (+16.8 ps setup at SS, +4.2 ps hold at FF), and port skew (16.0 ps), clock slew, IR, power, coverage and the mutant draws pass. The own flat timing of the top with the four slices passes (+5.5 ps setup at SS, +4.3 ps hold at FF), and the flat clock skew passes at 94.0 ps (run AA 101.2 ps). The clock layers still miss at both levels (the global router leaves the trunk layers where they are full, for example beside the slices' east edge).

What changed to get here (2026-12-28, evening):

- Early budgets at the slice's inputs, by group, met in the slice's sign-off (05750c8), and the slice flow's port delays against sign-off's reference pins (1113495). A budget of -70 ps on every input (run AB) stopped at the slice's global route on hold, where the requests' window between early and late budget was too narrow for delay cells.
- The interface and plan documents: the 6-cycle rule, bounds of other latencies, counters, reset behavior at the slice ports and unused `cfg_` addresses.

Every miss stands in `signoff/pending` with its figure and run. The bench has twelve runs and passes at both levels. In run AC signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice and 99.7% and 99.7% at the top; the mutant draws catch 30 of 30 and 17 of 20 (slice) and 28 of 30 and 20 of 20 (top) (`doc/verification.rst`). `doc/design_review.rst` gives the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

One pending row is the tool's. The top's drc takes as LEF pins only the black boxes placed at the top, not the SRAMs inside the slices' GDS, so it flags the M4 enclosures of the slices' SRAM supply-pin vias (M4.W.3), which are as tall as the pin stripes they land on. Tried again on run AC's top with signoff 1.6d: all 1,399 markers lie on such vias (711 vias in the four slices) (`scripts/own/drc_markers_on_sram_pins.py`; run AA 1,345, run Y 1,293), and the top's configuration names the slices' SRAMs as macros. The slice's own drc, with those pins in place, stands in for them and finds no M4.W.3 marker.

The graded SS views are written from the nominal SS model by applying the grade's derates with each clock's largest tree path as the clock part (`doc/integration.rst`, Graded SS views), because `write_timing_model` leaves derates out. They err on the pessimistic side except for 5% of a register's hold time, and they leave out the SRAMs' extra 10%.

## Release 1.1

Release 1.1 is the commit tagged `release-1.1` (d4e0cad), with the hand-off views that run AA's `make signoff` built from 9f61c4f (2026-12-28, 07:12 UTC; `runs/handoff.rst`). `signoff run --release` on run AA's build: `atu_slice` SIGNOFF PASS, 29 checks; `atu_top` 29 checks passed and drc failed on the tool's M4.W.3 row alone. Its slice SDC lets every input change no earlier than the slice's mean clock arrival (0 ps), which is later than the top gives at FF; an integrator who times the slice alone should take the budgets of 05750c8 (`doc/integration.rst`, Slice port budgets). Run AC's build is not released: no `--release` run or `make model` was made on it. The open rows are in `signoff/pending`.

## Tools

- `signoff`, the installed sign-off command (required)
- Yosys with `read_slang`
- OpenROAD, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`
- Verilator and Icarus Verilog
- KLayout
- rumur, for `make model`

## Building and testing

- `make` builds both levels and the hand-off views under `build/`.
- `make ci` runs the checks that run on every change, and is the test command that `.ci/run` calls. `.ci/run` passed 11 of 11 on a clean clone of d4e0cad (release 1.1) with an empty HOME (12 cores, 08:35 to 08:46 UTC on 2026-12-28); on b3a8c7f (run AC's records on 05750c8) it passed 11 of 11 with an empty HOME (12 cores, 00:15 to 00:29 UTC on 2026-12-29).
- `make signoff` rebuilds every level from a clean checkout to GDS and runs `signoff` and the project's own checks. It takes hours: run AC, with `NUM_THREADS=7 TOP_THREADS=12`, had the slice's final database about 1 h 28 min after its start and the slice signed off while the top was routed, and ended 4 h 24 min after it (run AA 3 h 35 min). `NUM_THREADS` sets the slice's threads and each sign-off's jobs, `TOP_THREADS` (default `NUM_THREADS`) the top's layout threads; each level repeats its placement and tree exactly at a fixed count, while the detailed router does not repeat exactly (run T's slice against run S's).
- `make handoff` collects each level's views into `build/handoff/LEVEL/` with a manifest (`make signoff` runs it too).
- `make model` runs the Murphi models.
