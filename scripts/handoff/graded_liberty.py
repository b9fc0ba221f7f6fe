#!/usr/bin/env python3
"""Writes the long-life graded views of a level from its nominal SS timing model.

OpenROAD's write_timing_model leaves every set_timing_derate out of the model, so the views of the
flow are nominal. This script applies the grade of constraints/long_life.sdc to the SS model and
writes two files, one for each side of the analysis, to be read as the maximum and the minimum
library of one corner (OpenSTA: read_liberty -max and read_liberty -min):

  late   for setup: clock-to-output delays and the maximum clock tree path take the late derate L;
         a setup constraint S becomes L*S + (L - Ec)*c, since its data part is late and its clock
         part early.
  early  for hold: clock-to-output delays D become Ed*D - (Ed - Ec)*c, since their clock part takes
         the early clock derate and the rest the early data derate; the minimum clock tree path
         takes Ec; a hold constraint H becomes Ed*H + (L - Ed)*c, since its clock part is late and
         its data part early.

  setup  for the top's own flow (not handed off): the setup constraints alone are graded as in late,
         and every other arc stays nominal, because the flow's SDC grades delay arcs of the view but
         no timing check. Read as the slow corner's view, it makes the flow time setup at a slice's
         inputs with the grade that flat timing applies inside the slice.

Here c is the level's maximum clock tree path for the related clock (its max_clock_tree_path arc,
the larger of rise and fall). A model arc does not say which register's clock it holds, so c is
bounded by the largest, which errs on the pessimistic side in every formula above. Both files carry
the same graded setup and hold constraints. Terms of the registers' own setup and hold times, which
the grade does not derate, are left out: -(L - 1)*t_su in setup (pessimistic where t_su > 0) and
(1 - Ed)*t_h in hold (optimistic by 5% of the hold time where t_h > 0). The SRAMs' extra 10% in the
grade is not applied. Transitions stay nominal, as the timer does not derate them.

The script stops on any model that it cannot read as described: a timing type other than
rising_edge, setup_rising, hold_rising, min_clock_tree_path and max_clock_tree_path, a related clock
without a max_clock_tree_path, or a grade file without the three derates.
"""
import argparse
import re
import sys
from pathlib import Path


class GradeError(Exception):
    pass


DERATES = {
    "late": r"^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$",
    "early_data": r"^\s*set_timing_derate\s+-early\s+-data\s+-cell_delay\s+([0-9.]+)\s*$",
    "early_clock": r"^\s*set_timing_derate\s+-early\s+-clock\s+-cell_delay\s+([0-9.]+)\s*$",
}
KNOWN_TYPES = {"rising_edge", "setup_rising", "hold_rising", "min_clock_tree_path", "max_clock_tree_path"}
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def read_grade(path):
    text = Path(path).read_text()
    grade = {}
    for name, pattern in DERATES.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise GradeError(f"{path}: expected one line for the {name} cell derate, found {len(found)}")
        grade[name] = float(found[0])
    return grade


def timing_groups(lines):
    """Yields (first line, last line, timing type, related pin) of each timing() group."""
    index = 0
    while index < len(lines):
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
            depth = 0
            kind = None
            related = None
            for end in range(index, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                match = re.match(r'^\s*timing_type\s*:\s*([a-z_]+)\s*;', lines[end])
                if match:
                    kind = match.group(1)
                match = re.match(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;', lines[end])
                if match:
                    related = match.group(1)
                if depth == 0:
                    break
            else:
                raise GradeError(f"timing group from line {index + 1} does not close")
            yield index, end, kind, related
            index = end + 1
        else:
            index += 1


def clock_pin_of(lines, line):
    """Name of the pin group that encloses the given line."""
    for index in range(line, -1, -1):
        match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', lines[index])
        if match:
            return match.group(1)
    raise GradeError(f"line {line + 1} is in no pin group")


def table_values(lines, start, end, tables):
    """(line index, table name) of each values line of the named tables inside a timing group."""
    found = []
    table = None
    for index in range(start, end + 1):
        match = re.match(r"^\s*([a-z_]+)\s*\([^)]*\)\s*\{", lines[index])
        if match and index != start:
            table = match.group(1)
        if "values" in lines[index] and table in tables:
            found.append((index, table))
    return found


def scale_line(line, function):
    head, _, rest = line.partition("values")
    return head + "values" + NUMBER.sub(lambda match: f"{function(float(match.group(0))):.5f}", rest)


def grade_model(text, grade, side):
    lines = text.split("\n")
    late, early_data, early_clock = grade["late"], grade["early_data"], grade["early_clock"]
    groups = list(timing_groups(lines))
    if not groups:
        raise GradeError("no timing groups")

    # maximum clock tree path of each clock pin
    tree = {}
    for start, end, kind, _ in groups:
        if kind not in KNOWN_TYPES:
            raise GradeError(f"timing type {kind!r} at line {start + 1} is not one that this script grades")
        if kind == "max_clock_tree_path":
            values = [float(number) for index, _ in table_values(lines, start, end, {"cell_rise", "cell_fall"})
                      for number in NUMBER.findall(lines[index].partition("values")[2])]
            if not values:
                raise GradeError(f"max_clock_tree_path at line {start + 1} has no values")
            tree[clock_pin_of(lines, start)] = max(values)

    counts = dict.fromkeys(sorted(KNOWN_TYPES), 0)
    for start, end, kind, related in groups:
        counts[kind] += 1
        if side == "setup" and kind != "setup_rising":
            continue
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            factor = {"min_clock_tree_path": early_clock, "max_clock_tree_path": late}[kind]
            function = (lambda value, factor=factor: factor * value)
            tables = {"cell_rise", "cell_fall"}
        else:
            if related not in tree:
                raise GradeError(f"{kind} at line {start + 1} is related to {related!r}, "
                                 "which has no max_clock_tree_path")
            c = tree[related]
            if kind == "rising_edge":
                tables = {"cell_rise", "cell_fall"}
                if side == "late":
                    function = (lambda value: late * value)
                else:
                    function = (lambda value, c=c: early_data * value - (early_data - early_clock) * c)
            elif kind == "setup_rising":
                tables = {"rise_constraint", "fall_constraint"}
                function = (lambda value, c=c: late * value + (late - early_clock) * c)
            else:
                tables = {"rise_constraint", "fall_constraint"}
                function = (lambda value, c=c: early_data * value + (late - early_data) * c)
        found = table_values(lines, start, end, tables)
        if not found:
            raise GradeError(f"{kind} at line {start + 1} has no {' or '.join(sorted(tables))} values")
        for index, _ in found:
            lines[index] = scale_line(lines[index], function)

    text = "\n".join(lines)
    text, renamed = re.subn(r"^library\s*\(\s*([A-Za-z0-9_]+)\s*\)", rf"library (\1_{side})", text, count=1,
                            flags=re.M)
    if not renamed:
        raise GradeError("no library group")
    note = (f"graded {side} by scripts/handoff/graded_liberty.py: late {late}, early data {early_data}, "
            f"early clock {early_clock}, clock tree path {', '.join(f'{pin} {value:.3f}' for pin, value in tree.items())}")
    text = re.sub(r'^(\s*comment\s*:\s*)"[^"]*"', lambda match: f'{match.group(1)}"{note}"', text, count=1, flags=re.M)
    return text, counts, tree


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--nominal", required=True, help="nominal SS model from write_timing_model")
    parser.add_argument("--grade", required=True, help="the grade's SDC (constraints/long_life.sdc)")
    parser.add_argument("--side", required=True, choices=("late", "early", "setup"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        grade = read_grade(arguments.grade)
        text, counts, tree = grade_model(Path(arguments.nominal).read_text(), grade, arguments.side)
    except (GradeError, OSError) as error:
        print(f"graded_liberty: {arguments.nominal}: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text)
    print(f"graded_liberty: {arguments.out} ({arguments.side}), "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items())
          + "; clock tree path " + ", ".join(f"{pin} {value:.1f} ps" for pin, value in tree.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
