#!/usr/bin/env python3
"""Collects one level's hand-off files into a folder and writes its manifest."""
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

import graded_liberty

ROOT = Path(__file__).resolve().parents[2]


class HandoffError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="build folder that holds LEVEL/views and grade/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-report", required=True, help="report.txt of the clock layer check")
    return parser.parse_args()


def source_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode or status.returncode:
        raise HandoffError(f"git gave no commit for {ROOT}: {head.stderr.strip()} {status.stderr.strip()}")
    return head.stdout.strip(), "dirty" if status.stdout.strip() else "clean"


def expect_text(path, patterns, what):
    text = path.read_text(errors="replace")
    missing = [pattern for pattern in patterns if not re.search(pattern, text, re.M)]
    if missing:
        raise HandoffError(f"{path} is not {what}: no match of {', '.join(repr(pattern) for pattern in missing)}")


def file_list(level, build, clock_report):
    views = build / level / "views"
    stage = f"views-{level}"
    final = f"final-{level}, copied by views-{level}"
    files = [
        (views / f"{level}.gds", f"{level}.gds", final),
        (views / f"{level}.lef", f"{level}.lef", stage),
        (views / f"{level}.v", f"{level}.v", final),
        (views / f"{level}.spef", f"{level}.spef", final),
        (views / f"{level}_func.sdc", f"{level}_func.sdc", stage),
        (views / f"{level}_shift.sdc", f"{level}_shift.sdc", stage),
    ]
    files += [(views / f"{level}_{corner}.lib", f"{level}_{corner}.lib", stage) for corner in ("ss", "tt", "ff")]
    files += [
        (ROOT / "flow" / "grade" / "grade.tcl", "grade/grade.tcl", "source"),
        (ROOT / "constraints" / "long_life.sdc", "grade/long_life.sdc", "source"),
        (clock_report, f"{level}_clock_layers.rpt", f"handoff-{level} (scripts/own/clock_layers.py)"),
    ]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def collect(arguments):
    build = Path(arguments.build)
    out = Path(arguments.out)
    files = file_list(arguments.level, build, Path(arguments.clock_report))
    missing = [str(source) for source, _, _ in files if not source.is_file() or source.stat().st_size == 0]
    if missing:
        raise HandoffError("missing or empty: " + ", ".join(missing))

    # content of the abstract and the models
    level = arguments.level
    views = build / level / "views"
    expect_text(views / f"{level}.lef", [rf"^MACRO {level}$", r"USE POWER", r"USE GROUND", r"^\s*OBS\b"],
                "an abstract with supply pins and obstructions")
    for corner in ("ss", "tt", "ff"):
        expect_text(views / f"{level}_{corner}.lib", [r"^library\s*\(", rf'cell\s*\(\s*"?{level}"?\s*\)'],
                    f"a Liberty model of {level}")
    expect_text(Path(arguments.clock_report), [rf"^clock_layers {level}: (PASS|FAIL)$"], "a clock layer report")

    commit, state = source_commit()
    if out.exists():
        shutil.rmtree(out)
    (out / "grade").mkdir(parents=True)
    rows = []
    for source, name, stage in files:
        target = out / name
        shutil.copyfile(source, target)
        rows.append((name, target.stat().st_size, sha256(target), stage))

    # the graded SS views, late for setup and early for hold, from the nominal SS model
    grade = graded_liberty.read_grade(ROOT / "constraints" / "long_life.sdc")
    nominal = (views / f"{level}_ss.lib").read_text()
    for side in ("late", "early"):
        name = f"{level}_ss_{side}.lib"
        text, _, _ = graded_liberty.grade_model(nominal, grade, side)
        (out / name).write_text(text)
        rows.append((name, (out / name).stat().st_size, sha256(out / name),
                     f"handoff-{level} (scripts/handoff/graded_liberty.py from {level}_ss.lib)"))

    verdict = Path(arguments.clock_report).read_text().splitlines()[0].split(":")[-1].strip()
    lines = [
        f"# level\t{level}",
        f"# commit\t{commit} ({state})",
        f"# build\t{build.resolve()}",
        f"# clock layers\t{verdict}",
        "file\tbytes\tsha256\tstage",
    ]
    lines += [f"{name}\t{size}\t{digest}\t{stage}" for name, size, digest, stage in rows]
    (out / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    print(f"handoff {level}: {len(rows)} files in {out}, commit {commit[:12]} ({state}), clock layers {verdict}")


if __name__ == "__main__":
    try:
        collect(parse_arguments())
    except (HandoffError, graded_liberty.GradeError) as error:
        print(f"handoff failed: {error}", file=sys.stderr)
        sys.exit(1)
