# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus. It is built for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs. The plan counts about 116,000 cells, and run F has 33,617 standard cells in each routed slice.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

The slice's figures come from run F, a `make signoff NUM_THREADS=6` from a clean clone of 00cf384 started at 23:50 UTC on 2026-12-25, and from trial F2, which is run F's slice after a second round of the routed ECO, run by hand with the flow's own scripts (01:14 UTC on 2026-12-26) and signed off at 02:18 UTC. Run F's top stopped at its global-route floor. The top's figures come from trial topG, which rebuilt run F's top from its placement with the changes of 36f7f50 and F2's slice views, by hand with the flow's scripts. All are recorded in `runs/route.rst` (sections Closing changes of the night and Run F). "Flow" marks the flow's own reports and "own" the project's checks.

| target | limit | result |
|---|---|---|
| Setup at SS with the long-life derates, slice | no negative slack | met, +4.6 ps (trial F2, sign-off); run F after one ECO round missed at -7.9 ps |
| Setup at SS, top's own paths | no negative slack | met, +9.9 ps (trial topG, sign-off) |
| Flat setup of the top with four slices | no negative slack | missed, -26.4 ps at SS on 34 endpoints from the top's slice reset flop into `u_slice1` (own, trial topG with trial F2's slice); trial top5's -64.1 ps on cfg reads is gone with the registered `cfg_` inputs |
| Hold at SS and FF | no negative slack | slice met, +5.0 ps at FF (trial F2, sign-off); top missed, -11.1 ps at FF on 2 scan links (trial topG after one ECO round, sign-off) |
| Clock uncertainty | 30 ps setup, 10 ps hold | in both levels' SDCs |
| Maximum transition, data | 80 ps | missed, 35 pins over at SS in the slice (trial F2, worst 113.4 ps) and 32 at the top (trial topG, worst 107.4 ps; 1 at TT and FF) |
| Maximum transition, clock | 50 ps | met at TT at both levels (sign-off clocks check, trial F2 35.1 ps and trial topG 36.3 ps); the own check at SS, flat, finds 78.0 ps on tree pins behind the walker's directory (trial topG after one ECO round) |
| Insertion delay, top pin through the slice | at most 595 ps | met, 402.6 ps at SS without derates and 446.9 ps with the late derate (own, trial topG with trial F2's slice) |
| Clock skew over all core registers | at most 100 ps | missed, 108.3 ps at SS between `u_walker.u_arbiter.ready_q[1]` and `u_ring_core.response_data[19]`, 86.6 ps at FF (own, trial topG with trial F2's slice, flat); trial top5 had 60.4 ps |
| Port skew at the top | at most 47 ps | met, 19.4 ps at SS (trial topG, sign-off) |
| SLVT cells, each level | at most 28% | slice 10.0% (trial F2), top 16.5% (trial topG) (own and flow) |
| Slice outline | rectangle at 53% utilization | 149.90 by 79.92 um (11,980 um2), 55.4% routed (trial F2, own check, inside 53 plus or minus 3) |
| Top outline | 1.5:1, channels at most 12 um | 234.74 by 352.08 um (82,646 um2), channels 6.48 um, slices on an 8.64 um grid (trial topG) |
| Static IR drop, slice | at most 0.8% | met, 0.45% (trial F2, sign-off) |
| Static IR drop, top | at most 2.2% | met, 1.74% (trial topG, sign-off) |
| Hit latency, edge to edge | at most 6 cycles | 6 cycles (bench, workload run, run F) |
| Hit throughput | 4 translations per cycle | 4 (bench, workload run, run F) |
| Clock trunk layers | none below M5 (slice) or M6 (top) | missed, 153.5 um in the slice (run F, trial F2) and 472.5 um at the top (trial topG) (own) |
| Hand-off views for slice and top | built by `make` | `make handoff` collected GDS, LEF, netlist, SPEF, SDC by mode, nominal Liberty at SS, TT and FF, the grade and the clock layer report with a manifest from trials F2 and topG through `HANDOFF_FROM` (`runs/handoff.rst`); no `make signoff` has built them in one run yet, and no graded Liberty model is made |
| Both levels at the long-life derates | SIGNOFF PASS | not passed; the slice is OPEN on data slew alone (trial F2), and the top is open on hold, data slew, crossings (its ring scan chain ends on a synchronizer's first stage) and its levels row (trial topG) |

## Status

Nothing is signed off. The slice's sign-off of trial F2 is SIGNOFF OPEN with 27 checks passed and only electrical (data slew) open, and `runs/signoff.csv` holds its figures. Release 1.0 is declared below from those databases, not signed off.

The clean-checkout run of this round, run F (`make signoff` from a clean clone of 00cf384), built and signed off the slice (OPEN: slack -7.9 ps and data slew) and stopped at the top's global-route floor, where hold read -52.4 ps at FF behind a first-level clock net that the global route gave 130 ps of wire delay. The flow was changed from what that run showed (a second ECO round, hold repair last at global routing, the slew rounds after the CTS repairs for the slice only), and the two trials F2 and topG rebuilt from run F's databases by hand with the flow's own scripts. So the figures above are not from one `make signoff` run straight through, and the next clean run is the first that builds this flow whole.

The RTL changed once this round, with the flat timing report as the reason: the slice registers its `cfg_` inputs at its edge (9fdea26), because a counter read decoded straight from the pins missed setup by 64.1 ps when the top and its slices were timed flat, while the top's own timing through the slices' views had it met. The benches, the coverage and the mutant draws were run again on it (run F). The flat check now finds the same mechanism on the slices' synchronous reset from the top (-26.4 ps), which is the next item, with the remaining hold miss at the top and the data slews behind drivers at their largest size.

Every miss stands in `signoff/pending` with its figure and run. The bench has twelve runs and passes at both levels. In run F signoff's coverage check measures 99.5% of lines and 99.6% of branches in the slice and 99.7% and 99.7% at the top, and the mutant draws catch 30 of 30 (slice) and 28 of 30 (top); the top's control-logic survivor 109 has no test yet (`doc/verification.rst`). `doc/design_review.rst` gives the review findings with the test or run that covers each.

Own checks stand in where signoff measures nothing: the scan shift through every chain of the routed netlists, a four-state simulation after reset, flat timing of the top with four slices, clock insertion, skew and slew, the floorplan targets and the clock layers (`scripts/own/`, `make own-checks`, each seen to fail on its bad case in `make own-checks-selftest`).

One pending row is the tool's. The top's drc takes as LEF pins only the black boxes placed at the top, not the SRAMs inside the slices' GDS, so it flags the M4 enclosures of the slices' SRAM supply-pin vias (M4.W.3), which are as tall as the pin stripes they land on. With signoff 1.6d on trial top5 all 1,398 markers lie on such vias (`scripts/own/drc_markers_on_sram_pins.py`), and the top's configuration names the slices' SRAMs as macros. The slice's own drc, with those pins in place, stands in for them and finds no M4.W.3 marker. The top's drc was not run on trial topG.

A graded Liberty model is not produced. `write_timing_model` leaves every `set_timing_derate` out of the model, and one Liberty file cannot carry the grade's early and late split on a check arc. The views are nominal, and `doc/integration.rst` says how the top's SDC grades them and where that falls short.

## Release 1.0

Release 1.0 is the repository at the commit that adds this section, with the slice of trial F2 and the top of trial topG, both built from run F's databases (clean clone of 00cf384) with the flow of 36f7f50 and judged by signoff 1.6d on 2026-12-26. Its hand-off views were collected by `make handoff` (`runs/handoff.rst`). `make ci` passed 10 of 10 with an empty HOME on clean clones of e6d9d4f and 92df535; later commits change only the ECO's second round, the top's scan guard pattern and the records. It is **not signed off**. The open rows of `signoff/pending` are:

- `atu_slice:electrical:slew/*`: 35 pins over 80 ps at SS in trial F2 (run F's slice after a second ECO round, sign-off of 02:18 UTC on 2026-12-26; 26 at TT, 30 at FF), worst place11666/A at 113.4 ps, a BUFx5 on a 29-load net from a BUFx24; run F after one round had 62; the ECO sizes drivers only, and these are behind drivers at their largest
- `own_clock_layers_atu_slice`: 153.5 um of clock trunk wire below M5 in run F and trial F2 (181.4 um in run C), nearly all on M4 in runs of 1 to 13 um that the detailed router laid inside guides on M5 and M6; neither router here takes a layer range for one net
- `atu_top:slack:hold/func/FF`: -11.1 ps on 2 of 5,874 endpoints in trial topG after one ECO round (sign-off --only of 03:29 UTC on 2026-12-26), u_walker.directory_valid_q[108] to u_walker.directory_valid_q[18]/SI, a scan link; the ECO's clock step repeated the clock net behind these registers after its hold step had been judged; a second round (trial topG2) changed three more clock nets and ended at -33.1 ps, so the second round now leaves the clock alone
- `atu_top:slack:hold/shift/FF`: -11.1 ps on 2 of 5,874 endpoints in trial topG after one ECO round (sign-off --only of 03:29 UTC on 2026-12-26), u_walker.directory_valid_q[108] to u_walker.directory_valid_q[18]/SI, a scan link; the ECO's clock step repeated the clock net behind these registers after its hold step had been judged; a second round (trial topG2) changed three more clock nets and ended at -33.1 ps, so the second round now leaves the clock alone
- `atu_top:electrical:slew/*`: 32 pins over 80 ps at SS (1 at TT and FF) in trial topG after one ECO round, worst wire25524/A at 107.4 ps, the input of a repair's long-wire buffer; trial top5 had 35
- `own_flat_timing`: the top with four slices timed flat in sta, trial topG with trial F2's slice: setup -26.4 ps at SS on 34 endpoints, paths from the top's slice_rst_n_q[1] into u_slice1's synchronous resets (the cfg reads of trial top5's -64.1 ps are gone with the registered cfg_ inputs), and hold -11.1 ps at FF, the same scan link as the top's own hold row
- `own_clock_layers_atu_top`: 472.5 um of clock trunk wire below M6 on 50 nets in trial topG (206.0 um of pin access besides; 407.7 um in run B), on M2 to M5; the global router gives a net whose loads are registers the signal layers, and neither router here takes a layer range for one net
- `atu_top:crossings:synchroniser/*`: trial topG's ring_clk scan chain (chain 8) ends on u_ring_node.u_acknowledge_sync.stage_q[0][0], a synchronizer's first stage, which then feeds scan_out[8] (signoff --release started at 03:37 UTC on 2026-12-26); the stitch's guard pattern matched no synchronizer because it was read as a list, fixed in the flow after that database was built and not yet built with
- `atu_top:levels`: the slice's own sign-off is not PASS yet (its misses are the atu_slice rows above)
- `atu_top:drc:rule/M4.W.3`: tool: the top's drc takes as LEF pins only the black boxes placed at the top (fakeram7_256x256, fakeram_256x64) and not the SRAMs inside the slices' GDS, so the M4 enclosures of the slices' SRAM supply-pin vias, 0.096 um tall like the pin stripes they land on, stand alone; with signoff 1.6d on trial top5 all 1,398 markers lie on such vias (2,289 in run B); the slice's own drc, with those pins in place, finds no M4.W.3 marker
- `own_clock_tree_atu_top`: trial topG with trial F2's slice, after one ECO round: clock slew 78.0 ps at SS on tree pins behind the walker's directory (limit 50), skew 108.3 ps at SS between u_walker.u_arbiter.ready_q[1] and u_ring_core.response_data[19] (limit 100; trial top5 60.4 ps); insertion 402.6 ps, 446.9 ps with the late derate (limit 595)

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
