#!/usr/bin/env python3
"""Clock layer report of one level's routed layout: every trunk net's wire by layer."""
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
    parser.add_argument("--grade", default=str(ROOT / "build" / "grade" / "cts.tcl"),
                        help="the grade's clock-tree settings that give the trunk layers")
    parser.add_argument("--clocks", help="clock ports; default: the level's scan clocks in the flow settings")
    parser.add_argument("--pin-access-um", type=float, default=1.0,
                        help="longest segment below the trunk layers taken as pin access")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "clock_layers"))
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def grade_layers(level, path):
    cts = need(path, "grade clock-tree settings")
    found = re.search(r"set grade_clock_trunk_layers\(%s\) \{([^}]*)\}" % re.escape(level), cts.read_text())
    if not found:
        raise CheckError(f"{cts} gives no trunk layers for {level}")
    return found.group(1).split()


def body(check, arguments):
    layers = (arguments.trunk_layers.split(",") if arguments.trunk_layers
              else grade_layers(arguments.level, arguments.grade))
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
    for key in ("clock_nets", "unrouted_nets", "dangling_nets"):
        if key not in values:
            raise CheckError(f"the session wrote no {key}")

    rows = read_table(out_dir / "nets.tsv", 7)
    below = read_table(out_dir / "below.tsv", 7)
    nets = {}
    totals = {}
    for net, clock, kind, tree_loads, sinks, layer, length in rows:
        entry = nets.setdefault(net, {"kind": kind, "tree_loads": int(number(tree_loads, net)),
                                      "sinks": int(number(sinks, net)), "layers": {}})
        if layer != "-":
            entry["layers"][layer] = entry["layers"].get(layer, 0.0) + number(length, net)
            totals.setdefault(layer, {"trunk": 0.0, "leaf": 0.0})[kind] += number(length, net)
    if len(nets) != values["clock_nets"]:
        raise CheckError(f"{len(nets)} clock nets written, {int(values['clock_nets'])} found")
    trunk_total = sum(entry["trunk"] for entry in totals.values())
    if not totals or trunk_total == 0:
        raise CheckError(f"{arguments.database} has no routed clock trunk wire")
    trunks = {net: entry for net, entry in nets.items() if entry["kind"] == "trunk"}
    mixed = [net for net, entry in trunks.items() if entry["sinks"]]
    layer_order = sorted(totals, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)

    check.line(f"database: {arguments.database}")
    check.line(f"clocks {', '.join(clocks)}, trunk layers {' and '.join(layers)}")
    check.line(f"clock nets: {len(trunks)} trunk, {len(nets) - len(trunks)} leaf")
    check.line("A trunk net has a buffer, inverter or clock gate among its loads that passes the clock on. A leaf "
               "net drives only registers, macro or block clock pins and dummy loads (clkload).")
    check.line(f"trunk nets that also drive sinks (registers, macro or block pins, or dummy loads): {len(mixed)}")
    check.line("")
    check.line(f"{'layer':<6} {'trunk um':>10} {'leaf um':>10}")
    for layer in layer_order:
        check.line(f"{layer:<6} {totals[layer]['trunk']:>10.1f} {totals[layer]['leaf']:>10.1f}")
    check.line("")

    # segments below the trunk layers, by net
    check.judge(values["unrouted_nets"] == 0, f"{int(values['unrouted_nets'])} clock nets with loads have no wires")
    dangling = sorted(net for net, entry in nets.items()
                      if not entry["tree_loads"] and not entry["sinks"] and not entry["layers"])
    if len(dangling) != values["dangling_nets"]:
        raise CheckError(f"{len(dangling)} clock nets without loads written, {int(values['dangling_nets'])} found")
    for net in dangling:
        check.miss(f"clock net {net} has no loads, so a tree cell drives nothing")
    access = {}
    wrong = {}
    for entry in below:
        length = number(entry[2], entry[0])
        target = access if length <= arguments.pin_access_um else wrong
        target[entry[0]] = target.get(entry[0], 0.0) + length
    access_total = sum(access.values())
    wrong_total = sum(wrong.values())
    check.line(f"Trunk segments of at most {arguments.pin_access_um:g} um below {layers[0]} are taken as pin access "
               "to the buffers' M1 pins. Every longer segment counts as trunk wire below the layers.")
    check.line("")

    header = f"{'trunk net':<58} {'tree':>4} {'sinks':>5} " + " ".join(f"{layer:>8}" for layer in layer_order) + \
        f" {'access':>8} {'below':>8}"
    check.line(header)
    for net in sorted(trunks, key=lambda name: (-wrong.get(name, 0.0), name)):
        entry = trunks[net]
        if not entry["layers"]:
            check.miss(f"trunk net {net} has no wire")
        check.line(f"{net:<58} {entry['tree_loads']:>4} {entry['sinks']:>5} "
                   + " ".join(f"{entry['layers'].get(layer, 0.0):>8.2f}" for layer in layer_order)
                   + f" {access.get(net, 0.0):>8.2f} {wrong.get(net, 0.0):>8.2f}")
    check.line("")
    check.line(f"trunk wire below {layers[0]}: {wrong_total:.1f} um on {len(wrong)} nets, besides "
               f"{access_total:.1f} um of pin access")
    check.line("")

    longer = sorted((entry for entry in below if number(entry[2], entry[0]) > arguments.pin_access_um),
                    key=lambda entry: -number(entry[2], entry[0]))
    for net, layer, length, x0, y0, x1, y1 in longer[:20]:
        check.miss(f"trunk net {net}: {number(length, net):.2f} um on {layer} from ({x0}, {y0}) to ({x1}, {y1})")
    if len(longer) > 20:
        check.miss(f"{len(longer) - 20} more trunk segments below {layers[0]}, {wrong_total:.1f} um in all")
    check.figure(f"clock_trunk_below_layers_um_{arguments.level}", f"{wrong_total:.1f}")
    check.figure(f"clock_trunk_pin_access_um_{arguments.level}", f"{access_total:.1f}")


if __name__ == "__main__":
    arguments = parse_arguments()
    main(lambda: Check(f"clock_layers {arguments.level}", Path(arguments.out) / arguments.level / "report.txt"),
         lambda check: body(check, arguments))
