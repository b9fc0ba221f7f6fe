# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells, and run I has 33,652 placed cells in each routed slice.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

The figures come from run I, `make signoff NUM_THREADS=7` on a fresh clone of 78ab089 started at 06:55 UTC on 2026-12-26. It was resumed from the build folder of run H (a clean clone of 46a9cf8 from 05:29 UTC, stopped at 06:54 UTC): make's content stamps redid the slice from its routed ECO on and the top from its clock tree on, and took the slice's synthesis to detailed route and the top's synthesis and placement from run H, which built them from the same inputs. So run I is one `make signoff` straight through, but not from an empty build folder. The records are in `runs/route.rst` (section Slice reset budget and the slew ECO) and `runs/runs.rst`. "Own" marks the project's checks.

| target | limit | result (run I) |
|---|---|---|
| Setup at SS with the long-life derates, slice | no negative slack | met, +5.0 ps (sign-off) |
| Setup at SS, top's own paths | no negative slack | met, +16.6 ps (sign-off) |
| Flat setup of the top with four slices | no negative slack | met, +5.0 ps at SS (own); trial topG missed by 26.4 ps on the slice reset |
| Hold at SS and FF | no negative slack | met at both levels' sign-off, slice +4.8 ps and top +4.7 ps at FF; flat, missed by 7.8 ps at FF on 5 reset paths into `u_slice1` (own), because the slice was built with a 30 ps early budget on `rst_n` that the flat report showed wrong; the budget is back at 0 ps (b746f38) and not yet built, and under it the slice's own hold at `rst_n` reads -18.4 ps at FF |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs |
| Maximum transition, data | 80 ps | slice met at every corner (worst 79.5 ps at SS); top missed on 2 pins at SS (82.4 and 81.4 ps, none at TT or FF); trial F2 and topG had 35 and 32 |
| Maximum transition, clock | 50 ps | met at TT at both levels (sign-off, slice 33.7 ps, top 37.1 ps); the own check at SS, flat, finds 61.0 ps on one pin, `wire37208/A` |
| Insertion delay, top pin through the slice | at most 595 ps | met, 413.7 ps at SS without derates and 459.2 ps with the late derate (own) |
| Clock skew over all core registers | at most 100 ps | missed, 105.2 ps at SS (75.0 ps at FF), latest at `u_slice1/wk_vpn[0]` (own, flat) |
| Port skew | at most 47 ps (5% of the period) | top met, 43.6 ps (sign-off); slice missed, 69.3 ps on the 9 `wk_` registers behind `u_pages.u_wk_gate` (sign-off) |
| SLVT cells, each level | at most 28% | slice 9.8%, top 17.0% (own) |
| Slice outline | rectangle at 53% utilization | 149.90 by 79.92 um (11,980 um2), 55.4% routed (own check, inside 53 plus or minus 3) |
| Top outline | 1.5:1, channels at most 12 um | 234.74 by 352.08 um (82,647 um2), 1.4999:1, channels 6.48 um (own) |
| Static IR drop, slice | at most 0.8% | met, 0.57% (sign-off) |
| Static IR drop, top | at most 2.2% | met, 1.75% (sign-off) |
| Power on the workload at TT | (reported) | slice 53.6 mW, top with four slices 260.5 mW (sign-off) |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, workload run) |
| Hit throughput | 4 translations per cycle | 4 (bench, workload run) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed, 128.2 um (slice) and 432.9 um (top) (own) |
| DRC | clean | slice clean; top 1 V1.S.2 marker at (209.30, 345.43) um, and the 1,399 M4.W.3 markers of the tool's row below |
| Hand-off views for slice and top | built by `make` | built inside run I by `make handoff` (GDS, LEF, netlist, SPEF, SDC by mode, nominal Liberty at SS, TT and FF, the grade, the clock layer report, manifest); no graded Liberty model is made |
| Both levels at the long-life derates | SIGNOFF PASS | not passed; slice OPEN on port skew, with its hold at `rst_n` open under the corrected budget; top OPEN on drc (one V1.S.2 marker and the tool's M4.W.3 row), 2 slews and levels |

## Status

Nothing is signed off. Run I is the first `make signoff` that built the present flow through both levels, and it closed the classes that had stood longest: the slice's data slews (35 in trial F2, none now), the top's hold (-11.1 ps in trial topG, +4.7 ps now), the top's crossings (the ring scan chain ends away from the synchronizer), the flat setup on the slice reset (-26.4 ps to +5.0 ps) and the top's control mutant 109 (caught by the new `walk_order` item of run `stride`). With the pending list that follows run I, the slice's sign-off is SIGNOFF OPEN (26 checks passed, only clocks open, 07:36 UTC) and the top's is SIGNOFF OPEN (25 passed, open on drc, electrical and levels, 09:56 UTC), both on run I's build with `--record`, so `runs/signoff.csv` holds run I's figures. The slice's hold row at `rst_n` came after those runs, from the corrected budget.

What is left, by class:

- Port skew of the slice and flat skew of the top come from one group, the nine `wk_` registers behind the slice's walk-port clock gate, which the tree reaches through two repeaters added after its balancing and leaves through a third.
- Hold at the slice's reset pin. The reset budget of 46a9cf8 (270 ps late, 30 ps early) came from trial topG's flat report at SS. Run I's flat report at FF showed the early side wrong, because there the top's reset flop is clocked before the slice's registers. The early side is back at 0 ps in b746f38, which no build has used yet.
- Two slews at the top, on paths whose delay cells now move beside their loads (b1c972e, after run I; a trial round on the top came to none).
- One V1.S.2 marker at the top, new in run I and not yet looked at.
- Clock trunk wire below the assigned layers at both levels.

Every miss stands in `signoff/pending` with its figure and run. The bench has twelve runs and passes at both levels. In run I signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice and 99.7% and 99.7% at the top; the mutant draws catch 30 of 30 and 17 of 20 (slice) and 28 of 30 and 20 of 20 (top) (`doc/verification.rst`). `doc/design_review.rst` gives the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

One pending row is the tool's. The top's drc takes as LEF pins only the black boxes placed at the top, not the SRAMs inside the slices' GDS, so it flags the M4 enclosures of the slices' SRAM supply-pin vias (M4.W.3), which are as tall as the pin stripes they land on. With signoff 1.6d on trial top5 all 1,398 markers lie on such vias (`scripts/own/drc_markers_on_sram_pins.py`; 1,399 in run I), and the top's configuration names the slices' SRAMs as macros. The slice's own drc, with those pins in place, stands in for them and finds no M4.W.3 marker.

A graded Liberty model is not produced. `write_timing_model` leaves every `set_timing_derate` out of the model, and one Liberty file cannot carry the grade's early and late split on a check arc. The views are nominal, and `doc/integration.rst` says how the top's SDC grades them and where that falls short.

## Release 1.0

Release 1.0 is the repository at the commit that adds this section, with the databases and hand-off views of run I (`make signoff` on a clone of 78ab089, resumed from run H's build, 2026-12-26, signoff 1.6d). `make ci` passed 10 of 10 with an empty HOME on clean clones of 5ffcdda and 995bd2a (6 cores); later commits change only the pending list, the records and the routed ECO script, which CI does not run. It is **not signed off**. `signoff run --release` on run I's build failed the slice on slack (its hold at `rst_n` under the corrected budget), clocks (port skew) and record, and the top on electrical (2 slews), with the top's drc and mutants still running at landing (`runs/route.rst`, Release checks of run I). The commits after 78ab089 move delay cells in the ECO (b1c972e) and set the slice's early reset budget back to 0 ps (b746f38), neither of which run I built. The open rows of `signoff/pending` are:

- `atu_slice:slack:hold/*`: -18.4 ps at FF (-8.1 at SS, -14.5 at TT) on 14 of 9,824 endpoints from rst_n, run I's slice under the corrected reset budget (0 to 270 ps, b746f38; signoff --only slack ended 09:29 UTC on 2026-12-26); run I was built with a 30 ps early budget, which its flat timing showed wrong at FF (-7.8 ps), so its slice has no hold delay at the pin; the next build repairs it
- `atu_slice:clocks:port_skew/*`: 69.3 ps at SS (at most 47.15 ps; 57.5 at TT, 51.5 at FF) on 9 of 1,453 port registers in run I (make signoff on a clone of 78ab089 resumed from run H's build, slice sign-off of 07:36 UTC on 2026-12-26), wk_vpn[0] at 261.2 ps against the mean of 191.9 ps; the wk_ registers sit behind u_pages.u_wk_gate, which the tree reaches through two repeaters and leaves through a third, one more than in trial F2, which passed and was placed under the old reset budget
- `own_clock_layers_atu_slice`: 128.2 um of clock trunk wire below M5 in run I (slice of 07:17 UTC on 2026-12-26; 136.1 um of pin access besides; 153.5 um in trial F2, 181.4 um in run C), nearly all on M4 in short runs that the detailed router laid inside guides on M5 and M6; neither router here takes a layer range for one net
- `atu_top:electrical:slew/*`: 2 pins over 80 ps at SS in run I after two ECO rounds (top sign-off from 08:50 UTC on 2026-12-26), wire22786/A at 82.4 ps and _08745_/Y at 81.4 ps, none at TT or FF (trial topG had 32); the ECO step that moves a delay cell beside its load came after run I (b1c972e) and took trial ecoU from 4 to none
- `own_flat_timing`: the top with four slices timed flat in sta, run I: setup met at +5.0 ps at SS (trial topG -26.4 ps on the reset paths); hold -7.8 ps at FF on 5 endpoints from the top's slice_rst_n_q[1] into u_slice1's synchronous resets, because run I's slice was built with a 30 ps early reset budget, and at FF the top's reset flop is clocked 80 ps before the slice's registers; the budget is back at 0 ps (b746f38), not yet built
- `own_clock_layers_atu_top`: 432.9 um of clock trunk wire below M6 in run I (157.5 um of pin access besides; 472.5 um in trial topG), on M2 to M5; the global router gives a net whose loads are registers the signal layers, and neither router here takes a layer range for one net
- `atu_top:levels`: the slice's own sign-off is not PASS yet (its misses are the atu_slice rows above)
- `atu_top:drc:rule/V1.S.2`: 1 marker in run I (top sign-off from 08:50 UTC on 2026-12-26), corner-to-corner spacing of two V1 cuts at (209.30, 345.43) um near the top edge, which the detailed router reported clean (0 violations after both ECO rounds); not yet looked at in the layout
- `atu_top:drc:rule/M4.W.3`: tool: the top's drc takes as LEF pins only the black boxes placed at the top (fakeram7_256x256, fakeram_256x64) and not the SRAMs inside the slices' GDS, so the M4 enclosures of the slices' SRAM supply-pin vias, 0.096 um tall like the pin stripes they land on, stand alone; with signoff 1.6d on trial top5 all 1,398 markers lie on such vias (1,399 in run I) (2,289 in run B); the slice's own drc, with those pins in place, finds no M4.W.3 marker
- `own_clock_tree_atu_top`: run I, flat: clock slew 61.0 ps at SS on one tree pin, wire37208/A (limit 50; trial topG 78.0 ps); skew 105.2 ps at SS between u_slice1/wk_vpn[0] and u_slice3/u_queue.g_entry[31].pred_entry_q[4] (limit 100; 75.0 ps at FF), the latest register being one of the slice's wk_ registers behind u_pages.u_wk_gate, the same group as the slice's port skew row; insertion 413.7 ps, 459.2 ps with the late derate (limit 595)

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
