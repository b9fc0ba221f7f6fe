# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells, and run Q has 33,650 placed cells in each routed slice.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

The figures come from two builds, and each names its run. The slice's come from run Q: `make signoff NUM_THREADS=7` on a clean clone of a0c7b8f with an empty build folder, started at 16:50 UTC on 2026-12-26 and run straight through; its slice was signed off in that run at 18:53 UTC and passed `signoff run --release` at 19:13 UTC (**SIGNOFF PASS atu_slice**, with 49c33c9's pending list). The top's come from run I (`make signoff` on a clone of 78ab089, resumed from run H's build, 2026-12-26), built on run I's slice: run M's top stopped at its global route, 1.0 ps past the flow's gate for detailed routing, so no top has been built on the present slice. Neither is a `make signoff` from an empty build folder run straight through. The records are in `runs/route.rst` (sections Slice reset budget and the slew ECO, and The wk_ clock gate and run K) and `runs/runs.rst`. "Own" marks the project's checks.

| target | limit | result |
|---|---|---|
| Setup at SS with the long-life derates, slice | no negative slack | met, +5.9 ps (sign-off, run Q) |
| Setup at SS, top's own paths | no negative slack | met, +16.6 ps (sign-off, run I) |
| Flat setup of the top with four slices | no negative slack | met, +5.0 ps at SS (own, run I, on run I's slice) |
| Hold at SS and FF | no negative slack | slice met, +5.0 ps at FF (sign-off, run Q); top met, +4.7 ps at FF (sign-off, run I); flat missed by 7.8 ps at FF on 5 reset paths into `u_slice1` (own, run I), from run I's slice, which had the wrong early reset budget; not run on the present slice |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs |
| Maximum transition, data | 80 ps | slice met, no pin over (sign-off, run Q, after four ECO rounds; run N had 1 pin at 80.7 ps after three); top missed on 2 pins at SS, 82.4 and 81.4 ps (sign-off, run I) |
| Maximum transition, clock | 50 ps | met at TT at both levels (sign-off: slice 25.6 ps in run Q, top 37.1 ps in run I); the own check at SS, flat, finds 61.0 ps on one pin, `wire37208/A` (run I) |
| Insertion delay, top pin through the slice | at most 595 ps | met, 413.7 ps at SS without derates and 459.2 ps with the late derate (own, run I) |
| Clock skew over all core registers | at most 100 ps | missed, 105.2 ps at SS (75.0 ps at FF), latest at `u_slice1/wk_vpn[0]` (own, flat, run I); the slice's `wk_` registers now arrive with the rest (run Q), but no flat run has used that slice |
| Port skew | at most 47 ps (5% of the period) | slice met, 32.6 ps (sign-off, run Q; 69.3 ps in run I); top met, 43.6 ps (sign-off, run I) |
| SLVT cells, each level | at most 28% | slice 10.3% (own, run Q), top 17.0% (own, run I) |
| Slice outline | rectangle at 53% utilization | 149.90 by 79.92 um (11,980 um2), 55.5% routed (sign-off, run Q; inside 53 plus or minus 3) |
| Top outline | 1.5:1, channels at most 12 um | 234.74 by 352.08 um (82,647 um2), 1.4999:1, channels 6.48 um (own, run I) |
| Static IR drop, slice | at most 0.8% | met, 0.45% (sign-off, run Q) |
| Static IR drop, top | at most 2.2% | met, 1.75% (sign-off, run I) |
| Power on the workload at TT | (reported) | slice 53.7 mW (run Q), top with four slices 260.5 mW (run I) |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, workload run) |
| Hit throughput | 4 translations per cycle | 4 (bench, workload run) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed, 66.4 um (slice, run Q; 128.2 um in run I) and 432.9 um (top, run I) (own) |
| DRC | clean | slice clean (sign-off, run Q); top 1 V1.S.2 marker at (209.30, 345.43) um and the 1,399 M4.W.3 markers of the tool's row below (run I) |
| Hand-off views for slice and top | built by `make` | built by `make handoff`: GDS, LEF, netlist, SPEF, SDC by mode, nominal Liberty at SS, TT and FF, graded SS views for setup and hold (new, `scripts/handoff/graded_liberty.py`), the grade and the clock layer report; collected on 2026-12-26 from run N's slice (15:45 UTC) and run I's top (15:27 UTC) |
| Both levels at the long-life derates | SIGNOFF PASS | slice SIGNOFF PASS (`--release`, 29 checks passed, run Q); top OPEN on drc, 2 slews and levels (run I) |

## Status

Nothing is signed off. This session's changes closed two of the slice's misses and left it one pin short:

- The slice's port skew and the top's flat skew came from the walk-port clock gate `u_pages.u_wk_gate`, which placement left 102 um from its 39 registers, so that the tree's slew rounds put three repeaters on its branch. The gate now moves to its registers' mean and its buffer groups are seeded apart (de6c15c). The slice's port skew went from 69.3 ps to 32.6 ps and its stage skew from 134.1 to 92.9 ps at the clock tree.
- The slice's hold at `rst_n` under the corrected early reset budget (b746f38) passes, +5.0 ps at FF.
- The routed ECO no longer copies a data driver where the copy would lengthen the nets before it (run K's slice: setup -15.9 ps), gives such a net's farther loads a buffer instead, finds nets with a bus bit in their name (which it had skipped), and runs a third round. Run N's slice, with these, passes 27 checks and misses one slew by 0.7 ps. A target 5 ps under the slew limit was tried in run O and taken out again (c883a30): its larger sizing moved more nets in each reroute (setup -16.2 ps and 14 slews after two rounds).
- Run M's top, built on run M's slice, stopped at the global route gate: setup -21.0 ps against a floor of -20 ps, on a path from the ring core's address register to the walker's leaf SRAM through 18 small wire buffers.

What is left, by class:

- The slice's last slew (run N) and the top's two (run I), all on nets that an ECO reroute moved after its sizing.
- The top on the present slice: a route past the gate, then its sign-off and the flat checks (skew, hold on the reset paths).
- One V1.S.2 marker at the top (run I): a routed V1 cut 18.4 nm corner to corner from a V1 inside an ICGx8DC, where the deck asks 23 nm and the router's technology LEF has no such rule.
- Clock trunk wire below the assigned layers at both levels.

Every miss stands in `signoff/pending` with its figure and run. The bench has twelve runs and passes at both levels. In run N signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice, and in run I 99.7% and 99.7% at the top; the mutant draws catch 30 of 30 and 17 of 20 (slice, run N) and 28 of 30 and 20 of 20 (top, run I) (`doc/verification.rst`). `doc/design_review.rst` gives the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

One pending row is the tool's. The top's drc takes as LEF pins only the black boxes placed at the top, not the SRAMs inside the slices' GDS, so it flags the M4 enclosures of the slices' SRAM supply-pin vias (M4.W.3), which are as tall as the pin stripes they land on. With signoff 1.6d on trial top5 all 1,398 markers lie on such vias (`scripts/own/drc_markers_on_sram_pins.py`; 1,399 in run I), and the top's configuration names the slices' SRAMs as macros. The slice's own drc, with those pins in place, stands in for them and finds no M4.W.3 marker. This row has not been tried again on a newer top, since none reached its sign-off.

The graded SS views are written from the nominal SS model by applying the grade's derates with each clock's largest tree path as the clock part (`doc/integration.rst`, Graded SS views), because `write_timing_model` leaves derates out. They err on the pessimistic side except for 5% of a register's hold time, and they leave out the SRAMs' extra 10%.

## Release 1.0

Release 1.0 is the repository at the commit that adds this section, with the hand-off views of run N's slice and run I's top as collected by `make handoff` on 2026-12-26 (top at 15:27, slice at 15:45 UTC; signoff 1.6d). `make ci` passed 11 of 11 with an empty HOME on clean clones of 6d2434b and ef70347 (6 cores, the graded views' self-test included); later commits change the routed ECO back to its 80 ps target, the pending list and the records, which CI does not run. It is **not signed off**: the slice fails electrical on one pin, the top (run I) is OPEN, the two levels come from different builds (run I's top was timed with run I's slice views), and no `make signoff` from an empty build folder has run straight through on this commit. `signoff run --release` was not run on these builds; run I's release checks are in `runs/route.rst` (Release checks of run I). The open rows of `signoff/pending` are:

- `own_clock_layers_atu_slice`: 66.4 um of clock trunk wire below M5 in run Q (make signoff from an empty build on a0c7b8f, slice of 18:31 UTC on 2026-12-26; 148.1 um of pin access besides; 64.9 um in run N, 128.2 um in run I), on 13 nets, most of it on M4 hops between the 16 BUFx10 leaf buffers of clknet_4_10__leaf_core_clk (31.0 um) and on clknet_repeat_18 (11.7 um); both are pure trunk nets with signal type CLOCK (read in run N's database), which the global router's clock layer range covers; the M4 pieces are hops of 1 to 6 um between buffers a few um apart (read in run N's report), whose cause in the detailed router was not traced; neither router here takes a layer range for one net
- `atu_top:electrical:slew/*`: 2 pins over 80 ps at SS in run I after two ECO rounds (top sign-off from 08:50 UTC on 2026-12-26), wire22786/A at 82.4 ps and _08745_/Y at 81.4 ps, none at TT or FF (trial topG had 32); the ECO step that moves a delay cell beside its load came after run I (b1c972e) and took trial ecoU from 4 to none
- `own_flat_timing`: the top with four slices timed flat in sta, run I: setup met at +5.0 ps at SS (trial topG -26.4 ps on the reset paths); hold -7.8 ps at FF on 5 endpoints from the top's slice_rst_n_q[1] into u_slice1's synchronous resets, because run I's slice was built with a 30 ps early reset budget, and at FF the top's reset flop is clocked 80 ps before the slice's registers; the budget is back at 0 ps (b746f38), not yet built
- `own_clock_layers_atu_top`: 432.9 um of clock trunk wire below M6 in run I (157.5 um of pin access besides; 472.5 um in trial topG), on M2 to M5; the global router gives a net whose loads are registers the signal layers, and neither router here takes a layer range for one net
- `atu_top:levels`: the slice's own sign-off is not PASS yet (its misses are the atu_slice rows above)
- `atu_top:drc:rule/V1.S.2`: 1 marker in run I (top sign-off from 08:50 UTC on 2026-12-26) at (209.30, 345.43) um, read in run I's GDS: a routed VIA12 cut 18.4 nm corner to corner from a V1 cut inside an ICGx8DC_ASAP7_75t_SL, where the deck asks 23 nm between cuts that both have a 5 nm M2 end-cap; the router's technology LEF gives V1 only SPACING 0.018, so the detailed router reported it clean (0 violations after both ECO rounds); the drc ran on 173 of the die's 864 windows; no repair is written yet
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
