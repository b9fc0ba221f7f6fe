#!/usr/bin/env python3
"""Early input budgets of a hardened block against the flat top: the earliest change at each input pin of
each instance, less the mean early clock arrival at that instance's registers, must not come before the
-min input delay that the block's own SDC gives the port. One sta session per mode and corner.

The block's SDC is read as text: every set_input_delay line with -min must have the form
    set_input_delay -min VALUE {*}$core [get_ports PATTERNS]
or the check can't run. A later line overrides an earlier one for the same port, as in sta. Every input
pin except the block's clocks (create_clock ... [get_ports NAME]) needs a budget. A pin that no arrival
reaches is accepted only where the block's SDC sets a case analysis on it or a tie cell of the top drives
it, and is listed in the report.

The check is meant for the functional mode, whose SDC the budgets come from (the shift mode's SDC repeats
them). In the shift mode's flat session sta gives the slices' registers a mean early clock arrival near
1.9 ns and no arrival at most slice inputs (run AC's layout), which this check does not explain, so the
shift mode is not judged here; the flat timing check times its hold.

The earliest change is read at the output of the cell that drives the pin's net in the top, so the top's
wire to the pin is left out and the figure is earlier than the pin's own."""
import argparse
import fnmatch
import re
from pathlib import Path

from own_check import ROOT, Check, CheckError, judge_annotation, liberty, main, need, number, read_table, sta_session
from flat_timing import flat_inputs

SCRIPT = Path(__file__).resolve().parent / "input_budgets.tcl"
MIN_LINE = re.compile(r"^\s*set_input_delay\s+-min\s+(-?[\d.]+)\s+\{\*\}\$core\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
CASE_LINE = re.compile(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
CLOCK_LINE = re.compile(r"^\s*create_clock\b.*\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST,SPEF",
                        help="the top and each hardened block below it")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=TOP_SDC,BLOCK_SDC",
                        help="the top's SDC of a mode and the block's SDC of the same mode")
    parser.add_argument("--block", required=True, help="the hardened module whose budgets are judged")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "input_budgets"))
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def patterns(text):
    return text.strip("{}").split()


def read_budgets(sdc):
    """[(patterns, budget ps, line number)] of the -min input delays, case-analysed and clock patterns."""
    budgets, cases, clocks = [], [], []
    for number, line in enumerate(need(sdc, "SDC file").read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if "set_input_delay" in code and "-min" in code:
            found = MIN_LINE.match(code)
            if not found:
                raise CheckError(f"{sdc}:{number}: unparsed early input delay {line.strip()!r}")
            budgets.append((patterns(found.group(2)), float(found.group(1)), number))
        elif "set_case_analysis" in code:
            found = CASE_LINE.match(code)
            if not found:
                raise CheckError(f"{sdc}:{number}: unparsed case analysis {line.strip()!r}")
            cases += patterns(found.group(1))
        elif "create_clock" in code:
            found = CLOCK_LINE.match(code)
            if not found:
                raise CheckError(f"{sdc}:{number}: unparsed clock {line.strip()!r}")
            clocks += patterns(found.group(1))
    if not budgets:
        raise CheckError(f"{sdc} sets no early input delay")
    return budgets, cases, clocks


def matches(port, names):
    base = port.split("[", 1)[0]
    return any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name) for name in names)


def budget_of(port, budgets):
    found = None
    for names, value, line in budgets:
        if matches(port, names):
            found = (value, line, " ".join(names))
    return found


def body(check, arguments):
    netlists, spefs, placed = flat_inputs(arguments)
    if arguments.block not in placed:
        raise CheckError(f"no --level given for the block {arguments.block}")
    instances = placed[arguments.block]
    corners = arguments.corners.split(",")
    check.line(f"netlists: {', '.join(str(path) for path in netlists)}")
    check.line(f"{arguments.block} placed as {', '.join(instances)}")
    check.line("margin = earliest change at the driver's output - mean early clock arrival at the "
               "instance's registers - the block SDC's -min budget; a miss below 0 ps")
    figures = []
    for item in arguments.mode:
        mode, files = item.split("=", 1)
        top_sdc, block_sdc = files.split(",")
        budgets, cases, clocks = read_budgets(block_sdc)
        need(top_sdc, "SDC file")
        for corner in corners:
            label = f"{mode} {corner}"
            out_dir = Path(arguments.out) / f"{mode}_{corner}"
            values = sta_session(SCRIPT, {
                "OWN_LIBERTY": liberty(corner), "OWN_NETLISTS": netlists, "OWN_TOP": arguments.top,
                "OWN_SPEFS": spefs, "OWN_SDC": Path(top_sdc).resolve(), "OWN_BLOCKS": instances,
            }, out_dir, arguments.timeout)
            for key in ("blocks", "input_pins"):
                if key not in values:
                    raise CheckError(f"{label}: the session wrote no {key}")
            judge_annotation(check, values, label)
            means = {}
            for instance, count, mean in read_table(out_dir / "means.tsv", 3):
                means[instance] = number(mean, f"{out_dir}/means.tsv")
            if sorted(means) != sorted(instances) or values["blocks"] != len(instances):
                raise CheckError(f"{label}: the session measured {sorted(means)}, not {instances}")
            groups = {}
            untimed = []
            constants = []
            pins = read_table(out_dir / "pins.tsv", 4)
            if len(pins) != values["input_pins"] or not pins:
                raise CheckError(f"{label}: pins.tsv has {len(pins)} rows for {values['input_pins']} input pins")
            for instance, port, driver, early in pins:
                if matches(port, clocks):
                    continue
                found = budget_of(port, budgets)
                if found is None:
                    check.miss(f"{label}: {instance}/{port} has no early budget in {block_sdc}")
                    continue
                if early == "constant":
                    constants.append(f"{instance}/{port}")
                    continue
                if early == "none":
                    if matches(port, cases):
                        untimed.append(f"{instance}/{port}")
                    else:
                        check.miss(f"{label}: no arrival reaches {instance}/{port} (driver {driver}), "
                                   f"and {block_sdc} sets no case analysis on it")
                    continue
                budget, line, names = found
                change = number(early, f"{out_dir}/pins.tsv") - means[instance]
                margin = change - budget
                worst = groups.get((names, line))
                if worst is None or margin < worst[0]:
                    groups[(names, line)] = (margin, change, budget, f"{instance}/{port}", driver)
            check.line("")
            check.line(f"{label}: mean early clock arrival " + ", ".join(
                f"{instance} {means[instance]:.1f} ps" for instance in instances))
            check.line(f"{'ports (SDC line)':<52} {'budget':>7} {'earliest':>9} {'margin':>7}  pin (driver)")
            for (names, line), (margin, change, budget, pin, driver) in sorted(groups.items(), key=lambda x: x[0][1]):
                check.line(f"{names + f' ({line})':<52} {budget:>7.1f} {change:>9.1f} {margin:>7.1f}  {pin} ({driver})")
                check.judge(margin >= 0, f"{label}: {pin} changes at {change:+.1f} ps from the mean early arrival, "
                                         f"{-margin:.1f} ps before its budget of {budget:+.1f} ps ({names})")
            if constants:
                check.line(f"tied to a constant in the top: {', '.join(constants)}")
            if untimed:
                check.line(f"no arrival, under case analysis in the block's SDC: {', '.join(untimed)}")
            if not groups:
                raise CheckError(f"{label}: no input pin with an arrival and a budget")
            figures.append((f"input_budget_margin_ps_{mode}_{corner}",
                            f"{min(value[0] for value in groups.values()):.1f}"))
    for name, value in figures:
        check.figure(name, value)


if __name__ == "__main__":
    arguments = parse_arguments()
    main(lambda: Check(f"input_budgets {arguments.block}", Path(arguments.out) / "report.txt"),
         lambda check: body(check, arguments))
