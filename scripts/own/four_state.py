#!/usr/bin/env python3
"""Four-state simulation of the RTL top through reset: no control output may stay unknown."""
import argparse
import glob
import json
import re
from pathlib import Path

from own_check import ROOT, Check, CheckError, main, need, run

CONTROL = ["rq_ready", "tr_valid", "ring_out_valid", "nb_out_valid"]

TESTBENCH = r"""`timescale 1ps/1fs
module four_state_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   rq_valid = '0;
  logic [383:0] rq_data = '0;
  logic [3:0]   rq_ready;
  logic [3:0]   tr_valid;
  logic [319:0] tr_data;
  logic         nb_in_valid = 1'b0;
  logic [575:0] nb_in_data = '0;
  logic         nb_out_valid;
  logic [575:0] nb_out_data;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  TOP dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Outputs are sampled half a cycle after each rising edge, away from any change.
  integer core_cycle = 0;
  integer ring_cycle = 0;
  integer stream;
  initial stream = $fopen("SAMPLES", "w");
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    $fdisplay(stream, "core %0d %0d %b %b %b", core_cycle, core_rst_n, rq_ready, tr_valid, nb_out_valid);
  end
  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    $fdisplay(stream, "ring %0d %0d %b", ring_cycle, ring_rst_n, ring_out_valid);
  end

  integer k;
  initial begin
    // both resets at their minimum length from an unknown start, released off the clock edges
    #(RESET_PS);
    #137;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // idle, then requests on every lane, a register read on the ring and bus transfers
    repeat (40) @(posedge core_clk);
    for (k = 0; k < 24; k = k + 1) begin
      @(posedge core_clk);
      #100;
      rq_valid = 4'hf;
      rq_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom};
      nb_in_valid = k[0];
      nb_in_data = {18{$urandom}};
    end
    @(posedge core_clk);
    #100;
    rq_valid = '0;
    nb_in_valid = 1'b0;
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b1;
    ring_in_data = {4'd0, 2'd0, 2'd0, 8'h5a, 16'h2000, 32'd0};
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (300) @(posedge core_clk);
    $fclose(stream);
    $finish;
  end

endmodule
"""

CLOCK_GATE = """module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "designs" / "atu_top.json"))
    parser.add_argument("--files", nargs="+", help="RTL files in place of the design's")
    parser.add_argument("--top", default="atu_top")
    parser.add_argument("--reset-ns", type=float, default=40.0, help="the specification's minimum reset length")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "four_state"))
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def body(check, arguments):
    work = Path(arguments.out).resolve() / arguments.top
    work.mkdir(parents=True, exist_ok=True)

    if arguments.files:
        files = [str(need(ROOT / name, "RTL file").resolve()) for name in arguments.files]
    else:
        design = json.loads(need(arguments.design, "design file").read_text())
        files = []
        for pattern in design["files"]:
            found = sorted(glob.glob(str(ROOT / pattern)))
            if not found:
                raise CheckError(f"{pattern} of {arguments.design} matches no file")
            files += found
    check.line(f"RTL: {len(files)} files, top {arguments.top}")

    samples = work / "samples.txt"
    samples.unlink(missing_ok=True)
    text = TESTBENCH.replace("TOP", arguments.top).replace("SAMPLES", str(samples))
    text = text.replace("CORE_HALF", "471.5").replace("RING_HALF", "2500")
    text = text.replace("RESET_PS", str(int(arguments.reset_ns * 1000)))
    (work / "four_state_tb.sv").write_text(text)
    (work / "clock_gate.v").write_text(CLOCK_GATE)

    run(["iverilog", "-g2012", "-o", str(work / "four_state.vvp"), "-s", "four_state_tb",
         str(work / "four_state_tb.sv"), str(work / "clock_gate.v")] + files, work / "build.log", 600)
    run(["vvp", "-n", str(work / "four_state.vvp")], work / "simulation.log", arguments.timeout, cwd=work)

    # first cycle from which each output stays known, and unknowns after the reset
    released = {"core": None, "ring": None}
    last_unknown = {name: 0 for name in CONTROL}
    unknown_after = {name: [] for name in CONTROL}
    cycles = {"core": 0, "ring": 0}
    pattern = {"core": re.compile(r"^core (\d+) ([01]) ([01xz]{4}) ([01xz]{4}) ([01xz])$"),
               "ring": re.compile(r"^ring (\d+) ([01]) ([01xz])$")}
    for number, line in enumerate(need(samples, "simulation output").read_text().splitlines(), 1):
        domain = line.split(" ", 1)[0]
        found = pattern[domain].match(line) if domain in pattern else None
        if not found:
            raise CheckError(f"samples.txt:{number}: unparsed line {line!r}")
        cycle, in_reset = int(found.group(1)), found.group(2) == "0"
        cycles[domain] = cycle
        if not in_reset and released[domain] is None:
            released[domain] = cycle
        values = dict(zip(["rq_ready", "tr_valid", "nb_out_valid"], found.groups()[2:])) if domain == "core" \
            else {"ring_out_valid": found.group(3)}
        for name, value in values.items():
            if re.search(r"[xz]", value):
                last_unknown[name] = cycle
                if not in_reset:
                    unknown_after[name].append(cycle)
    if released["core"] is None or released["ring"] is None or cycles["core"] < 300:
        raise CheckError("the simulation ended before the resets were released and traffic had run")

    check.line(f"resets held low {arguments.reset_ns:g} ns from the start, both clocks running, then released")
    check.line(f"core cycles simulated {cycles['core']} (reset released in cycle {released['core']}), "
               f"ring cycles {cycles['ring']} (released in cycle {released['ring']})")
    check.line("")
    check.line(f"{'output':<16} {'domain':<6} {'known from cycle':>16} {'unknown after reset':>20}")
    for name in CONTROL:
        domain = "ring" if name == "ring_out_valid" else "core"
        check.line(f"{name:<16} {domain:<6} {last_unknown[name] + 1:>16} {len(unknown_after[name]):>20}")
        check.judge(not unknown_after[name],
                    f"{name} unknown in {len(unknown_after[name])} {domain} cycles after the reset, "
                    f"first in cycle {unknown_after[name][0] if unknown_after[name] else '-'}")
    check.line("")
    check.figure("control_outputs_unknown_after_reset", sum(len(found) for found in unknown_after.values()))


if __name__ == "__main__":
    arguments = parse_arguments()
    main(lambda: Check(f"four_state {arguments.top}", Path(arguments.out) / arguments.top / "report.txt"),
         lambda check: body(check, arguments))
