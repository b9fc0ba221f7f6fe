#!/usr/bin/env python3
"""Scan shift simulation through every chain of a routed netlist, with cell models from the kit's Liberty."""
import argparse
import random
import re
from pathlib import Path

from own_check import ROOT, THREADS, Check, CheckError, level_settings, liberty, main, need, netlist_modules, run

SRAM_MODELS = ["fakeram7_64x28", "fakeram7_128x64", "fakeregfile_32x46", "fakeram_256x64", "fakeram7_256x256"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then those of its hardened blocks")
    parser.add_argument("--chains", required=True, help="chain order file written by the scan stitch")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=FILE")
    parser.add_argument("--clocks", help="CLOCK=COUNT,... in chain order; default: the level's flow settings")
    parser.add_argument("--top")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--timeout", type=int, default=5400)
    return parser.parse_args()


def read_chains(path):
    """{chain: [(element, kind)]} in shift order, from scan_in to scan_out."""
    chains = {}
    for number, line in enumerate(need(path, "chain file").read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("flop", "block"):
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise CheckError(f"{path}:{number}: position {position} out of order in chain {chain}")
        entries.append((fields[2], fields[3]))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def cell_models(work, masters):
    """Verilog models for every master: Liberty functions by Yosys, own clock-gate models, SRAM models."""
    libraries = [path for path in liberty("slow") if not path.name.startswith("fake")]
    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
                      + f"write_verilog -noattr {work / 'cells.v'}\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log", 600)
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", (work / "cells.v").read_text(), re.M))

    # Yosys leaves out the clock gates, whose Liberty describes the latch by a state table.
    clock_gates = set()
    for path in libraries:
        clock_gates |= set(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", path.read_text(errors="replace")))
    gate_text = []
    for name in sorted(clock_gates - defined):
        gate_text.append(f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
    defined |= clock_gates

    physical = sorted(master for master in masters if PHYSICAL.match(master) and master not in defined)
    gate_text += [f"module {name} ();\nendmodule\n" for name in physical]
    (work / "clock_gates.v").write_text("".join(gate_text))
    defined |= set(physical)

    sram_files = []
    for name in SRAM_MODELS:
        if name in masters:
            sram_files.append(need(ROOT / "rtl" / "lib" / f"{name}.sv", "SRAM model"))
            defined.add(name)
    return [work / "cells.v", work / "clock_gates.v"] + sram_files, defined


def pattern(chain, count):
    generator = random.Random(7919 * (chain + 1))
    return "".join(generator.choice("01") for _ in range(count))


def measure(sent, seen):
    """Shortest delay and inversion under which seen repeats sent, with at least 64 bits compared."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(0, len(seen) - 63):
        tail = seen[delay:]
        if tail == sent[:len(tail)]:
            return delay, False
        if tail == flipped[:len(tail)]:
            return delay, True
    return None, None


def body(check, arguments):
    level = arguments.level
    top = arguments.top or level
    work = Path(arguments.out).resolve() / level
    work.mkdir(parents=True, exist_ok=True)

    # chains and their expected contents
    if arguments.clocks:
        pairs = [item.split("=") for item in arguments.clocks.split(",")]
    else:
        settings = level_settings(level, "scan_chains")
        pairs = [settings[i:i + 2] for i in range(0, len(settings), 2)]
    groups = []
    first = 0
    for clock, count in pairs:
        groups.append((clock, list(range(first, first + int(count)))))
        first += int(count)
    total_chains = first
    chains = read_chains(arguments.chains)
    block_chains = {}
    for item in arguments.block_chains:
        master, path = item.split("=", 1)
        block_chains[master] = read_chains(path)

    modules = netlist_modules(arguments.netlist)
    if top not in modules:
        raise CheckError(f"no module {top} in {arguments.netlist[0]}")
    instances = modules[top]["instances"]

    expected = {}
    for chain in range(total_chains):
        if chain not in chains:
            check.miss(f"chain {chain} is not in the chain file")
            continue
        flops = 0
        for element, kind in chains[chain]:
            if kind == "flop":
                flops += 1
                continue
            master = instances.get(element) or instances.get("\\" + element + " ")
            if master is None or master not in block_chains:
                raise CheckError(f"block {element} of chain {chain}: no chain file given for its master {master}")
            if chain not in block_chains[master]:
                raise CheckError(f"{master}'s chain file has no chain {chain}")
            if any(kind != "flop" for _, kind in block_chains[master][chain]):
                raise CheckError(f"{master}'s chain {chain} holds blocks too")
            flops += len(block_chains[master][chain])
        expected[chain] = flops
    extra = sorted(set(chains) - set(range(total_chains)))
    if extra:
        check.miss(f"chain file has chains {extra} beyond the {total_chains} of the flow settings")

    # scan flops in the netlist against the chain file
    def scan_flops(module):
        own = sum(1 for master in modules[module]["instances"].values() if master.startswith("SDF"))
        return own + sum(scan_flops(master) for master in modules[module]["instances"].values()
                         if master in modules and master != module)

    def plain_flops(module):
        own = sum(1 for master in modules[module]["instances"].values() if re.match(r"^(DFF|DHL|DLL)", master))
        return own + sum(plain_flops(master) for master in modules[module]["instances"].values()
                         if master in modules and master != module)

    in_netlist = scan_flops(top)
    on_chains = sum(expected.values())
    check.line(f"netlists: {', '.join(arguments.netlist)}")
    check.line(f"chain files: {', '.join([arguments.chains] + arguments.block_chains)}")
    check.line(f"simulator: {arguments.simulator}")
    check.line(f"scan flops in the netlist: {in_netlist}, on the chains by the chain files: {on_chains}")
    check.judge(in_netlist == on_chains, f"{in_netlist} scan flops in the netlist, {on_chains} on the chains")
    unscanned = plain_flops(top)
    check.judge(unscanned == 0, f"{unscanned} flops or latches without scan in the netlist")

    # models
    masters = set()
    for module in modules.values():
        masters |= set(module["instances"].values())
    model_files, defined = cell_models(work, masters)
    missing = sorted(masters - defined - set(modules))
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:8])}")

    # testbench
    ports = modules[top]["ports"]
    names = {name for _, _, name in ports}
    for needed in ["scan_en", "scan_in", "scan_out"] + [clock for clock, _ in groups]:
        if needed not in names:
            raise CheckError(f"{top} has no port {needed}")
    widths = {name: width for _, width, name in ports}
    if widths["scan_in"] != total_chains or widths["scan_out"] != total_chains:
        raise CheckError(f"scan_in and scan_out are not {total_chains} wide")
    cycles = {}
    for clock, members in groups:
        longest = max([expected.get(chain, 0) for chain in members] + [0])
        cycles[clock] = longest + longest // 8 + 256
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("  integer stream, k;")
    for index, (clock, _) in enumerate(groups):
        lines.append(f"  reg [{total_chains - 1}:0] pattern_{index} [0:{cycles[clock] - 1}];")
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = {1 if name == 'scan_en' else 0};")
    lines.append(f"    stream = $fopen(\"{work / 'scan_out.txt'}\", \"w\");")
    for index, (clock, members) in enumerate(groups):
        lines.append(f"    $readmemb(\"{work / f'pattern_{index}.txt'}\", pattern_{index});")
        lines.append("    #5;")
        lines.append(f"    for (k = 0; k < {cycles[clock]}; k = k + 1) begin")
        lines.append(f"      scan_in = pattern_{index}[k];")
        lines.append(f"      #1 $fdisplay(stream, \"{clock} %b\", scan_out);")
        lines.append(f"      #4 {clock} = 1;")
        lines.append(f"      #5 {clock} = 0;")
        lines.append("    end")
    lines += ["    $fclose(stream);", "    $finish;", "  end", "endmodule", ""]
    (work / "scan_shift_tb.v").write_text("\n".join(lines))

    sent = {}
    for index, (clock, members) in enumerate(groups):
        for chain in members:
            sent[chain] = pattern(chain, cycles[clock])
        rows = []
        for k in range(cycles[clock]):
            rows.append("".join(sent[chain][k] if chain in members else "0" for chain in reversed(range(total_chains))))
        (work / f"pattern_{index}.txt").write_text("\n".join(rows) + "\n")

    # simulation
    # Flops are Yosys's non-blocking models and the clock tree is zero-delay, so every register of a
    # clock samples before any of them changes, whatever its depth in the tree.
    sources = [str(work / "scan_shift_tb.v")] + [str(path) for path in model_files]
    sources += [str(Path(path).resolve()) for path in arguments.netlist]
    (work / "scan_out.txt").unlink(missing_ok=True)
    if arguments.simulator == "icarus":
        run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"] + sources,
            work / "build.log", 1800)
        run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "simulation.log", arguments.timeout, cwd=work)
    else:
        run(["verilator", "--binary", "--timing", "-O1", "-j", str(THREADS), "--threads", "1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "scan_shift_tb", "-Mdir", str(work / "verilator")] + sources,
            work / "build.log", arguments.timeout)
        run([str(work / "verilator" / "Vscan_shift_tb")], work / "simulation.log", arguments.timeout, cwd=work)

    seen = {chain: [] for chain in range(total_chains)}
    counts = {clock: 0 for clock, _ in groups}
    members_of = dict(groups)
    for number, line in enumerate(need(work / "scan_out.txt", "simulation output").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in members_of or len(fields[1]) != total_chains:
            raise CheckError(f"scan_out.txt:{number}: unparsed line {line!r}")
        counts[fields[0]] += 1
        for chain in members_of[fields[0]]:
            seen[chain].append(fields[1][total_chains - 1 - chain].lower())
    for clock, _ in groups:
        if counts[clock] != cycles[clock]:
            raise CheckError(f"{counts[clock]} {clock} cycles simulated, {cycles[clock]} expected")

    # judgement
    check.line("")
    check.line(f"{'chain':>5} {'clock':<10} {'expected':>8} {'measured':>8} {'inverts':>7} {'bits compared':>13}")
    intact = 0
    for clock, members in groups:
        for chain in members:
            observed = "".join(seen[chain])
            delay, inverted = measure(sent[chain], observed)
            length = expected.get(chain)
            if delay is None:
                unknown = observed.count("x") + observed.count("z")
                check.line(f"{chain:>5} {clock:<10} {length!s:>8} {'-':>8} {'-':>7} {0:>13}")
                check.miss(f"chain {chain}: the pattern never comes out intact ({unknown} unknown bits seen)")
                continue
            compared = len(observed) - delay
            check.line(f"{chain:>5} {clock:<10} {length!s:>8} {delay:>8} {'yes' if inverted else 'no':>7} {compared:>13}")
            ok = check.judge(delay == length, f"chain {chain}: {delay} flops measured, {length} in the chain files")
            parity = bool(length % 2) if length is not None else None
            ok = check.judge(inverted == parity,
                             f"chain {chain}: inversion {'yes' if inverted else 'no'}, "
                             f"{'yes' if parity else 'no'} expected from {length} inverting scan flops") and ok
            intact += ok
    check.line("")
    check.figure(f"scan_chains_intact_{level}", f"{intact}/{total_chains}")


if __name__ == "__main__":
    arguments = parse_arguments()
    main(lambda: Check(f"scan_shift {arguments.level}", Path(arguments.out) / arguments.level / "report.txt"),
         lambda check: body(check, arguments))
