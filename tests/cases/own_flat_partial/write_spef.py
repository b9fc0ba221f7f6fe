#!/usr/bin/env python3
"""Writes own_partial_top.spef and own_partial_block.spef beside this file."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from spef_star import HEADER, net  # noqa: E402

FLOP = "DFFHQNx1_ASAP7_75t_R"
ROOT = "BUFx4_ASAP7_75t_R"
OUTPUT = "BUFx2_ASAP7_75t_R"

block = HEADER.format(script="write_spef.py", design="own_partial_block", ports="clk I\nd I\nq O")
block += net("clk", 0.5, [("clk", "I", "port"), ("capture:CLK", "I", FLOP)])
block += net("d", 0.5, [("d", "I", "port"), ("capture:D", "I", FLOP)])
block += net("q", 0.5, [("capture:QN", "O", FLOP), ("q", "O", "port")])

top = HEADER.format(script="write_spef.py", design="own_partial_top", ports="clk I\nin I\nout O")
top += net("clk", 0.5, [("clk", "I", "port"), ("root_buffer:A", "I", ROOT)])
top += net("clk_root", 1.0, [("root_buffer:Y", "O", ROOT), ("launch:CLK", "I", FLOP), ("u_block:clk", "I", "block"),
                             ("last:CLK", "I", FLOP)])
top += net("in", 0.5, [("in", "I", "port"), ("launch:D", "I", FLOP)])
top += net("top_q", 0.5, [("launch:QN", "O", FLOP), ("u_block:d", "I", "block")])
# The top's SPEF leaves out last:D, so the block's output driver is only partly annotated.
top += net("block_q", 0.5, [("u_block:q", "O", "block")])
top += net("last_q", 0.5, [("last:QN", "O", FLOP), ("out_buffer:A", "I", OUTPUT)])
top += net("out", 0.5, [("out_buffer:Y", "O", OUTPUT), ("out", "O", "port")])

here = Path(__file__).resolve().parent
(here / "own_partial_block.spef").write_text(block)
(here / "own_partial_top.spef").write_text(top)
