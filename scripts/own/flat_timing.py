#!/usr/bin/env python3
"""Flat timing of the top with its hardened blocks in sta, each mode and corner in its own session."""
import argparse
from pathlib import Path

from own_check import ROOT, Check, CheckError, judge_annotation, liberty, main, need, netlist_modules, sta_session

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST,SPEF",
                        help="the top and each hardened block below it")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "flat_timing"))
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def flat_inputs(arguments):
    """Netlists, blocks first, and SPEF files with the instance path that each is read under."""
    levels = {}
    for item in arguments.level:
        module, files = item.split("=", 1)
        netlist, spef = files.split(",")
        levels[module] = (need(netlist, "netlist"), need(spef, "SPEF file"))
    if arguments.top not in levels:
        raise CheckError(f"no netlist given for the top {arguments.top}")
    instances = netlist_modules([levels[arguments.top][0]])[arguments.top]["instances"]
    netlists = [netlist for module, (netlist, _) in levels.items() if module != arguments.top]
    netlists.append(levels[arguments.top][0])
    spefs = []
    placed = {}
    for module, (_, spef) in levels.items():
        if module == arguments.top:
            spefs += [spef, "-"]
            continue
        names = sorted(name.lstrip("\\").strip() for name, master in instances.items() if master == module)
        if not names:
            raise CheckError(f"{arguments.top} has no instance of {module}")
        placed[module] = names
        for name in names:
            spefs += [spef, name]
    return netlists, spefs, placed


def body(check, arguments):
    netlists, spefs, placed = flat_inputs(arguments)
    modes = [item.split("=", 1) for item in arguments.sdc]
    corners = arguments.corners.split(",")
    check.line(f"netlists: {', '.join(str(path) for path in netlists)}")
    check.line("parasitics: " + ", ".join(f"{spef} ({'top' if instance == '-' else instance})"
                                           for spef, instance in zip(spefs[0::2], spefs[1::2])))
    for module, names in placed.items():
        check.line(f"{module} placed as {', '.join(names)}")
    check.line("")
    check.line(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'fails':>6} "
               f"{'hold WNS':>10} {'hold TNS':>10} {'fails':>6} {'endpoints':>9}")

    figures = []
    notes = []
    for mode, sdc in modes:
        need(sdc, "SDC file")
        for corner in corners:
            values = sta_session(SCRIPT, {
                "OWN_LIBERTY": liberty(corner),
                "OWN_NETLISTS": netlists,
                "OWN_TOP": arguments.top,
                "OWN_SPEFS": spefs,
                "OWN_SDC": Path(sdc).resolve(),
            }, Path(arguments.out) / f"{mode}_{corner}", arguments.timeout)
            keys = ["endpoints"] + [f"{kind}_{what}" for kind in ("setup", "hold")
                                                          for what in ("wns_ps", "tns_ps", "violations")]
            for key in keys:
                if key not in values:
                    raise CheckError(f"{mode} {corner}: the session wrote no {key}")
            check.line(f"{mode:<6} {corner:<6} {values['setup_wns_ps']:>10.1f} {values['setup_tns_ps']:>10.1f} "
                       f"{int(values['setup_violations']):>6} {values['hold_wns_ps']:>10.1f} "
                       f"{values['hold_tns_ps']:>10.1f} {int(values['hold_violations']):>6} {int(values['endpoints']):>9}")
            notes.append((mode, corner, values))
            check.judge(values["endpoints"] > 0, f"{mode} {corner}: no timed endpoint")
            for kind in ("setup", "hold"):
                wns = values[f"{kind}_wns_ps"]
                if abs(wns) > 1e20:
                    check.miss(f"{mode} {corner}: no {kind} path")
                    continue
                check.judge(wns >= 0, f"{mode} {corner}: {kind} WNS {wns:.1f} ps, TNS {values[f'{kind}_tns_ps']:.1f} ps")
                figures.append((f"flat_{kind}_wns_ps_{mode}_{corner}", f"{wns:.1f}"))
    check.line("")
    check.line(f"Worst paths are in {arguments.out}/MODE_CORNER/setup_paths.rpt and hold_paths.rpt.")
    for mode, corner, values in notes:
        judge_annotation(check, values, f"{mode} {corner}")
    for name, value in figures:
        check.figure(name, value)


if __name__ == "__main__":
    arguments = parse_arguments()
    main(lambda: Check(f"flat_timing {arguments.top}", Path(arguments.out) / "report.txt"),
         lambda check: body(check, arguments))
