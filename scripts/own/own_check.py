"""Report, tool runs and kit files shared by the project's own checks."""
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
THREADS = int(os.environ.get("NUM_THREADS", "4"))


class CheckError(Exception):
    """A check that could not run."""


class Check:
    """Collects figures and misses, writes the report and sets the exit code."""

    def __init__(self, name, report):
        self.name = name
        self.report = Path(report)
        self.report.parent.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.misses = []

    def line(self, text=""):
        self.lines.append(text)

    def figure(self, name, value):
        text = f"FIGURE {name} {value}"
        print(text, flush=True)
        self.lines.append(text)

    def miss(self, text):
        self.misses.append(text)

    def judge(self, ok, text):
        if not ok:
            self.miss(text)
        return ok

    def finish(self):
        verdict = "PASS" if not self.misses else "FAIL"
        body = [f"{self.name}: {verdict}", ""] + self.lines
        if self.misses:
            body += ["", "Misses:"] + [f"  {text}" for text in self.misses]
        self.report.write_text("\n".join(body) + "\n")
        for text in self.misses[:20]:
            print(f"MISS {self.name}: {text}", flush=True)
        if len(self.misses) > 20:
            print(f"MISS {self.name}: {len(self.misses) - 20} more in {self.report}", flush=True)
        print(f"{verdict} {self.name} ({self.report})", flush=True)
        sys.exit(0 if not self.misses else 1)

    def fail_to_run(self, message, detail=""):
        self.lines.append(f"could not run: {message}")
        if detail:
            self.lines += ["", detail]
        self.report.write_text(f"{self.name}: FAIL\n\n" + "\n".join(self.lines) + "\n")
        print(f"FAIL {self.name}: could not run: {message}", flush=True)
        sys.exit(2)


def main(name_of, body):
    """Run body(check); a crash or a CheckError fails the check."""
    check = None
    try:
        check = name_of()
        body(check)
        check.finish()
    except CheckError as error:
        if check is None:
            print(f"FAIL: could not run: {error}", flush=True)
            sys.exit(2)
        check.fail_to_run(str(error))
    except Exception:
        text = traceback.format_exc()
        if check is None:
            print(text, file=sys.stderr)
            sys.exit(2)
        check.fail_to_run(text.strip().splitlines()[-1], text)


def need(path, what="file"):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {what} {path}")
    return path


def run(command, log, timeout, cwd=ROOT, env=None):
    """Run a tool to completion within timeout seconds; its output goes to log."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ)
    if env:
        full_env.update(env)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, env=full_env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"tool {command[0]} not found")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log}): " + " | ".join(tail))
    return log.read_text(errors="replace")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    path = Path(os.environ.get("PLATFORM_DIR") or (Path(flow_home) / "platforms" / "asap7" if flow_home else ""))
    if not path.is_dir() or not (path / "lib").is_dir():
        raise CheckError("no ASAP7 platform (set FLOW_HOME or PLATFORM_DIR)")
    return path


def liberty(corner):
    """Standard-cell and SRAM Liberty for slow, typical or fast: the grade's copies, else the kit's."""
    grade = ROOT / "build" / "grade" / "libs.tcl"
    if grade.is_file():
        text = grade.read_text()
        role = {"slow": "slow", "typical": "typical", "fast": "fast"}[corner]
        cells = re.search(r"set grade_libs\(%s\) \{([^}]*)\}" % role, text)
        srams = re.search(r"set grade_sram_libs \{([^}]*)\}", text)
        if not cells or not srams:
            raise CheckError(f"{grade} lists no {corner} libraries")
        files = [ROOT / name for name in cells.group(1).split() + srams.group(1).split()]
    else:
        kit = platform_dir() / "lib" / "NLDM"
        code = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
        files = sorted(kit.glob(f"asap7sc7p5t_*VT_{code}_nldm_*"))
        files += [kit / f"{sram}.lib" for sram in
                  ("fakeram7_64x28", "fakeram7_128x64", "fakeregfile_32x46", "fakeram_256x64", "fakeram7_256x256")]
    for path in files:
        need(path, "Liberty file")
    return files


def level_settings(level, name):
    """A Tcl setting of the flow for one level, from flow/pnr/LEVEL.tcl."""
    path = need(ROOT / "flow" / "pnr" / f"{level}.tcl", "flow settings")
    found = re.search(r"^set %s (\{[^}]*\}|\S+)" % re.escape(name), path.read_text(), re.M)
    if not found:
        raise CheckError(f"{path} sets no {name}")
    return found.group(1).strip("{}").split()


def tool_session(tool, script, environment, out_dir, timeout):
    """One sta or openroad session of an own Tcl script; returns the 'key value' lines of its results.txt."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    results = out_dir / "results.txt"
    results.unlink(missing_ok=True)
    env = {name: " ".join(str(item) for item in value) if isinstance(value, (list, tuple)) else str(value)
           for name, value in environment.items()}
    env["OWN_OUT"] = str(out_dir)
    env["PLATFORM_DIR"] = str(platform_dir())
    run([tool, "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", str(script)], out_dir / f"{tool}.log",
        timeout, env=env)
    values = {}
    for number, line in enumerate(need(results, "session results").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise CheckError(f"{results}:{number}: unparsed line {line!r}")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            raise CheckError(f"{results}:{number}: unparsed value {line!r}")
    return values


def sta_session(script, environment, out_dir, timeout):
    return tool_session("sta", script, environment, out_dir, timeout)


def judge_annotation(check, values, label):
    """Every driver with a load must have parasitics in a flat session."""
    for key in ("unannotated_drivers", "partially_annotated_drivers", "dangling_drivers"):
        if key not in values:
            raise CheckError(f"{label}: the session wrote no {key}")
    check.judge(values["unannotated_drivers"] == 0,
                f"{label}: {int(values['unannotated_drivers'])} drivers without parasitics")
    check.judge(values["partially_annotated_drivers"] == 0,
                f"{label}: {int(values['partially_annotated_drivers'])} drivers with partial parasitics")
    if values["dangling_drivers"]:
        check.line(f"{label}: {int(values['dangling_drivers'])} drivers without loads have no parasitics")


def read_table(path, columns):
    """Rows of a tab-separated table that a session wrote; every line must have the columns."""
    rows = []
    for number, line in enumerate(need(path, "session table").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: unparsed value {text!r}")


def netlist_modules(paths):
    """{module: {"ports": [(direction, width, name)], "instances": {name: master}}} of structural netlists."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path, "netlist").read_text(), flags=re.S)
        for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, body = found.group(1), found.group(3)
            ports = []
            instances = {}
            for statement in body.split(";"):
                statement = statement.strip()
                declared = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
                if declared:
                    width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 1
                    for port in declared.group(4).split(","):
                        ports.append((declared.group(1), width, port.strip()))
                    continue
                instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
                if instance and instance.group(1) not in ("wire", "assign", "reg", "supply0", "supply1"):
                    instances[instance.group(2)] = instance.group(1)
            modules[name] = {"ports": ports, "instances": instances}
    return modules
