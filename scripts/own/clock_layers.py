#!/usr/bin/env python3
"""Clock layer report of one level's routed layout: wire length by layer, trunk nets apart from leaf nets."""
import argparse
import re
from pathlib import Path

from own_check import ROOT, Check, CheckError, level_settings, main, need, number, read_table, tool_session

SCRIPT = Path(__file__).resolve().parent / "clock_layers.tcl"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help="routed .odb, or .def read with the kit's LEFs")
    parser.add_argument("--lef", action="append", default=[], help="block LEFs for a DEF")
    parser.add_argument("--trunk-layers", help="LOW,HIGH; default: the grade's layers for the level")
    parser.add_argument("--clocks", help="clock ports; default: the level's scan clocks in the flow settings")
    parser.add_argument("--pin-access-um", type=float, default=1.0,
                        help="longest segment below the trunk layers taken as pin access")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "clock_layers"))
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def grade_layers(level):
    cts = need(ROOT / "build" / "grade" / "cts.tcl", "grade clock-tree settings")
    found = re.search(r"set grade_clock_trunk_layers\(%s\) \{([^}]*)\}" % re.escape(level), cts.read_text())
    if not found:
        raise CheckError(f"{cts} gives no trunk layers for {level}")
    return found.group(1).split()


def body(check, arguments):
    layers = arguments.trunk_layers.split(",") if arguments.trunk_layers else grade_layers(arguments.level)
    if arguments.clocks:
        clocks = arguments.clocks.split(",")
    else:
        settings = level_settings(arguments.level, "scan_chains")
        clocks = settings[0::2]
    out_dir = Path(arguments.out) / arguments.level
    values = tool_session("openroad", SCRIPT, {
        "OWN_DATABASE": need(arguments.database, "database").resolve(),
        "OWN_LEFS": [Path(lef).resolve() for lef in arguments.lef],
        "OWN_TRUNK_LAYERS": layers,
        "OWN_CLOCKS": clocks,
    }, out_dir, arguments.timeout)
    for key in ("clock_nets", "unrouted_nets"):
        if key not in values:
            raise CheckError(f"the session wrote no {key}")

    rows = read_table(out_dir / "nets.tsv", 5)
    below = read_table(out_dir / "below.tsv", 7)
    nets = {}
    totals = {}
    for net, clock, kind, layer, length in rows:
        nets[net] = kind
        if layer != "-":
            totals.setdefault(layer, {"trunk": 0.0, "leaf": 0.0})[kind] += number(length, net)
    if len(nets) != values["clock_nets"]:
        raise CheckError(f"{len(nets)} clock nets written, {int(values['clock_nets'])} found")
    trunk_total = sum(entry["trunk"] for entry in totals.values())
    if not totals or trunk_total == 0:
        raise CheckError(f"{arguments.database} has no routed clock trunk wire")

    check.line(f"database: {arguments.database}")
    check.line(f"clocks {', '.join(clocks)}, trunk layers {' and '.join(layers)}")
    check.line(f"clock nets: {sum(1 for kind in nets.values() if kind == 'trunk')} trunk, "
               f"{sum(1 for kind in nets.values() if kind == 'leaf')} leaf "
               "(a leaf net reaches a register, macro or block pin)")
    check.line("")
    check.line(f"{'layer':<6} {'trunk um':>10} {'leaf um':>10}")
    for layer in sorted(totals, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        check.line(f"{layer:<6} {totals[layer]['trunk']:>10.1f} {totals[layer]['leaf']:>10.1f}")
    check.line("")

    check.judge(values["unrouted_nets"] == 0, f"{int(values['unrouted_nets'])} clock nets without wires")
    access = [entry for entry in below if number(entry[2], entry[0]) <= arguments.pin_access_um]
    wrong = [entry for entry in below if number(entry[2], entry[0]) > arguments.pin_access_um]
    wrong_length = sum(number(entry[2], entry[0]) for entry in wrong)
    check.line(f"trunk segments below {layers[0]}: {len(access)} of at most {arguments.pin_access_um:g} um taken as "
               f"pin access ({sum(number(entry[2], entry[0]) for entry in access):.1f} um), {len(wrong)} longer "
               f"({wrong_length:.1f} um)")
    for net, layer, length, x0, y0, x1, y1 in sorted(wrong, key=lambda entry: -number(entry[2], entry[0]))[:20]:
        check.miss(f"trunk net {net}: {number(length, net):.2f} um on {layer} from ({x0}, {y0}) to ({x1}, {y1})")
    if len(wrong) > 20:
        check.miss(f"{len(wrong) - 20} more trunk segments below {layers[0]}")
    check.line("")
    check.figure(f"clock_trunk_below_layers_um_{arguments.level}", f"{wrong_length:.1f}")


if __name__ == "__main__":
    arguments = parse_arguments()
    main(lambda: Check(f"clock_layers {arguments.level}", Path(arguments.out) / arguments.level / "report.txt"),
         lambda check: body(check, arguments))
