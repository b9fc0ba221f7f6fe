#!/usr/bin/env python3
"""Writes own_top.spef and own_block.spef: each net a star from a centre node, with a lumped cap there."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from spef_star import HEADER, net  # noqa: E402

DELAY = "HB4xp67_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


# block: six delay cells on the clock, the last driving 40 fF
block = HEADER.format(script="write_spef.py", design="own_block", ports="clk I\nd I\nq O")
chain = ["clk"] + [f"c{i}" for i in range(1, 7)]
for i, name in enumerate(chain):
    pins = [("clk", "I", "port")] if name == "clk" else [(f"delay{i}:Y", "O", DELAY)]
    if i < 6:
        block += net(name, 1.0, pins + [(f"delay{i + 1}:A", "I", DELAY)])
    else:
        block += net(name, 40.0, pins + [("first:CLK", "I", FLOP), ("second:CLK", "I", FLOP)])
block += net("d", 0.5, [("d", "I", "port"), ("first:D", "I", FLOP)])
block += net("n1", 0.5, [("first:QN", "O", FLOP), ("inverter1:A", "I", INVERTER)])
block += net("n2", 0.5, [("inverter1:Y", "O", INVERTER), ("inverter2:A", "I", INVERTER)])
block += net("n3", 0.5, [("inverter2:Y", "O", INVERTER), ("second:D", "I", FLOP)])
block += net("q", 0.5, [("second:QN", "O", FLOP), ("q", "O", "port")])

# top
top = HEADER.format(script="write_spef.py", design="own_top", ports="clk I\nin I\nout O")
top += net("clk", 1.0, [("clk", "I", "port"), ("root_buffer:A", "I", "BUFx4_ASAP7_75t_R")])
top += net("clk_root", 2.0, [("root_buffer:Y", "O", "BUFx4_ASAP7_75t_R"), ("top_flop:CLK", "I", FLOP),
                             ("u_block:clk", "I", "block")])
top += net("in", 0.5, [("in", "I", "port"), ("top_flop:D", "I", FLOP)])
top += net("top_q", 0.5, [("top_flop:QN", "O", FLOP), ("u_block:d", "I", "block")])
top += net("block_q", 0.5, [("u_block:q", "O", "block"), ("out_buffer:A", "I", "BUFx2_ASAP7_75t_R")])
top += net("out", 0.5, [("out_buffer:Y", "O", "BUFx2_ASAP7_75t_R"), ("out", "O", "port")])

here = Path(__file__).resolve().parent
(here / "own_block.spef").write_text(block)
(here / "own_top.spef").write_text(top)
