#!/usr/bin/env python3
"""Insertion delay, skew and clock-tree slew of the flat top with its hardened blocks, in sta."""
import argparse
import math
from pathlib import Path

from flat_timing import flat_inputs
from own_check import ROOT, Check, CheckError, judge_annotation, liberty, main, need, number, read_table, sta_session

SCRIPT = Path(__file__).resolve().parent / "clock_tree.tcl"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST,SPEF")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="the first mode is the functional one, in which arrivals are judged")
    parser.add_argument("--corners", default="slow,fast", help="the first corner is the one insertion is judged at")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--max-slew-ps", type=float, required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "clock_tree"))
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def known(value):
    return not math.isnan(value) and abs(value) < 1e20


def body(check, arguments):
    netlists, spefs, placed = flat_inputs(arguments)
    modes = [item.split("=", 1) for item in arguments.sdc]
    corners = arguments.corners.split(",")
    check.line(f"netlists: {', '.join(str(path) for path in netlists)}")
    for module, names in placed.items():
        check.line(f"{module} placed as {', '.join(names)}")
    check.line(f"Arrivals are judged in the {modes[0][0]} mode, from the {arguments.clock} pin to every register "
               "clock pin, without OCV or aging derates.")
    check.line("")
    figures = []
    slew_rows = []
    arrival_rows = []

    for mode_index, (mode, sdc) in enumerate(modes):
        need(sdc, "SDC file")
        for corner_index, corner in enumerate(corners):
            out_dir = Path(arguments.out) / f"{mode}_{corner}"
            values = sta_session(SCRIPT, {
                "OWN_LIBERTY": liberty(corner),
                "OWN_NETLISTS": netlists,
                "OWN_TOP": arguments.top,
                "OWN_SPEFS": spefs,
                "OWN_SDC": Path(sdc).resolve(),
            }, out_dir, arguments.timeout)
            judge_annotation(check, values, f"{mode} {corner}")

            # slew at every tree pin
            tree = read_table(out_dir / "tree.tsv", 6)
            if not tree:
                raise CheckError(f"{mode} {corner}: no clock reaches a tree pin")
            if len(tree) != values.get("tree_pins"):
                raise CheckError(f"{mode} {corner}: {len(tree)} tree pins written, {values.get('tree_pins')} found")
            slews = []
            derated = {}
            for clock, kind, name, slew, late, early in tree:
                value = number(slew, name)
                slews.append((value if not math.isnan(value) else math.inf, name, kind))
                derated[name] = (clock, kind, number(late, name), number(early, name))
            slews.sort(reverse=True)
            over = [entry for entry in slews if not entry[0] <= arguments.max_slew_ps]
            counts = {kind: sum(1 for entry in slews if entry[2] == kind) for kind in ("cell", "gate", "register", "macro")}
            slew_rows.append(f"{mode:<6} {corner:<6} {len(slews):>6} {counts['cell']:>6} {counts['gate']:>6} "
                             f"{counts['register']:>9} {counts['macro']:>6} {slews[0][0]:>9.1f} {len(over):>6}  {slews[0][1]}")
            for slew, name, kind in over[:10]:
                check.miss(f"{mode} {corner}: slew {slew:.1f} ps at {name} ({kind})")
            if len(over) > 10:
                check.miss(f"{mode} {corner}: {len(over) - 10} more tree pins over {arguments.max_slew_ps:g} ps")
            figures.append((f"clock_slew_ps_{mode}_{corner}", f"{slews[0][0]:.1f}"))

            # arrivals, judged in the functional mode
            if mode_index != 0:
                continue
            plain = {}
            arrivals = read_table(out_dir / "arrival.tsv", 5)
            for clock, kind, name, late, early in arrivals:
                plain[name] = (clock, kind, number(late, name), number(early, name))
            ports = [name for name, (clock, kind, _, _) in plain.items() if clock == arguments.clock and kind == "source"]
            if len(ports) != 1:
                raise CheckError(f"{arguments.clock} has {len(ports)} source ports")
            port = ports[0]
            registers = [name for name, (clock, kind, _, _) in plain.items()
                         if clock == arguments.clock and kind == "register"]
            macros = [name for name, (clock, kind, _, _) in plain.items() if clock == arguments.clock and kind == "macro"]
            if not registers:
                raise CheckError(f"{mode} {corner}: {arguments.clock} reaches no register")
            unknown = [name for name in registers if not known(plain[name][2])]
            check.judge(not unknown, f"{mode} {corner}: {len(unknown)} registers without a clock arrival, "
                                     f"such as {unknown[0] if unknown else ''}")
            timed = [name for name in registers if known(plain[name][2])]
            if not timed:
                continue
            latency = {name: plain[name][2] - plain[port][2] for name in timed}
            latest = max(timed, key=latency.get)
            earliest = min(timed, key=latency.get)
            insertion = latency[latest]
            skew = latency[latest] - latency[earliest]
            late_derated = max(derated[name][2] - derated[port][2] for name in timed)
            early_derated = min(derated[name][3] - derated[port][3] for name in timed)
            sram = [plain[name][2] - plain[port][2] for name in macros if known(plain[name][2])]
            sram_text = f"{min(sram):.1f} to {max(sram):.1f}" if sram else "-"
            arrival_rows.append(f"{corner:<6} {len(timed):>9} {latency[earliest]:>8.1f} {insertion:>9.1f} {skew:>6.1f} "
                                f"{early_derated:>13.1f} {late_derated:>12.1f} {sram_text:>16}")
            arrival_rows.append(f"{'':<6} latest {latest}, earliest {earliest}")
            if corner_index == 0:
                check.judge(insertion <= arguments.max_insertion_ps,
                            f"{corner}: insertion delay {insertion:.1f} ps at {latest}, "
                            f"over {arguments.max_insertion_ps:g} ps")
                figures.append((f"clock_insertion_ps_{corner}", f"{insertion:.1f}"))
                figures.append((f"clock_insertion_derated_ps_{corner}", f"{late_derated:.1f}"))
            check.judge(skew <= arguments.max_skew_ps,
                        f"{corner}: skew {skew:.1f} ps between {latest} and {earliest}, over {arguments.max_skew_ps:g} ps")
            figures.append((f"clock_skew_ps_{corner}", f"{skew:.1f}"))

    check.line("")
    check.line(f"Clock-tree slew (ps), limit {arguments.max_slew_ps:g} ps")
    check.line(f"{'mode':<6} {'corner':<6} {'pins':>6} {'cells':>6} {'gates':>6} {'registers':>9} {'macros':>6} "
               f"{'worst':>9} {'over':>6}  worst pin")
    for row in slew_rows:
        check.line(row)
    check.line("")
    check.line(f"{arguments.clock} arrivals (ps), insertion limit {arguments.max_insertion_ps:g} ps, "
               f"skew limit {arguments.max_skew_ps:g} ps")
    check.line(f"{'corner':<6} {'registers':>9} {'earliest':>8} {'insertion':>9} {'skew':>6} "
               f"{'early derated':>13} {'late derated':>12} {'SRAM clock pins':>16}")
    for row in arrival_rows:
        check.line(row)
    check.line("")
    for name, value in figures:
        check.figure(name, value)


if __name__ == "__main__":
    arguments = parse_arguments()
    main(lambda: Check(f"clock_tree {arguments.top}", Path(arguments.out) / "report.txt"),
         lambda check: body(check, arguments))
