# Rowlock-ATU

Rowlock-ATU is the address translation and protection unit of a scale-up switch's in-network reduction engine, built on ASAP7 for a ten-year life at 100 C. The top level `atu_top` holds four hardened translation slices (`atu_slice`), a shared page walker, a register-ring node and two stages of a neighbor's 576-bit bus, and it is closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 31 SRAMs and about 116,000 cells.

![atu_top layout](runs/atu_top_layout.png)

## Targets and results

| target | limit | result |
|---|---|---|
| Setup at SS with the long-life derates, both levels | no negative slack | not yet measured |
| Hold at SS and FF, both levels | no negative slack | not yet measured |
| Clock uncertainty | 30 ps setup, 10 ps hold | not yet measured |
| Maximum transition | 80 ps data, 50 ps clock | not yet measured |
| Insertion delay, top pin through the slice | at most 595 ps | not yet measured |
| Clock skew | at most 100 ps | not yet measured |
| SLVT cells, each level | at most 28% | not yet measured |
| Slice outline | rectangle at 53% utilization | not yet measured |
| Top outline | 1.5:1, channels at most 12 um | not yet measured |
| Static IR drop, each rail | at most 3% (0.8% slice, 2.2% top) | not yet measured |
| Hit latency, edge to edge | at most 6 cycles | not yet measured |
| Hit throughput | 4 translations per cycle | not yet measured |
| Clock trunk layers, each level | none below M5 (slice) or M6 (top) | not yet measured |
| Hand-off views for slice and top: GDS, LEF, netlist, Liberty at the derated corner, grade script, clock layer report | built by `make` | not yet built |
| Top with four placed slices at the long-life derates | SIGNOFF PASS | not yet run |

## Status

Nothing is signed off. The interface, the plan, the integration notes and the design review are written in `doc/`. No run has produced a figure yet, so every target above is open.

## Tools

- `signoff`, the installed sign-off command (required)
- Yosys with `read_slang`
- OpenROAD, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`
- Verilator and Icarus Verilog
- KLayout
- rumur, for `make model`

## Building and testing

- `make` builds both levels and the hand-off views under `build/`.
- `make ci` runs the checks that run on every change.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs `signoff` and the project's own checks. It takes hours.
- `make model` runs the Murphi models.
