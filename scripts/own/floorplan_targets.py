#!/usr/bin/env python3
"""SLVT share, utilization, outline and channels of one level's layout, from the database."""
import argparse
from pathlib import Path

from own_check import ROOT, Check, CheckError, main, need, number, read_table, tool_session

SCRIPT = Path(__file__).resolve().parent / "floorplan_targets.tcl"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help=".odb, or .def read with the kit's LEFs")
    parser.add_argument("--lef", action="append", default=[], help="block LEFs for a DEF")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--utilization-pct", type=float, help="target of cells, taps and SRAMs over the core")
    parser.add_argument("--utilization-band", type=float, default=3.0, help="points either way")
    parser.add_argument("--aspect", type=float, help="target height over width of the die")
    parser.add_argument("--aspect-tolerance-pct", type=float, default=2.0)
    parser.add_argument("--max-channel-um", type=float, help="widest channel between stacked blocks")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "floorplan"))
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def body(check, arguments):
    out_dir = Path(arguments.out) / arguments.level
    values = tool_session("openroad", SCRIPT, {
        "OWN_DATABASE": need(arguments.database, "database").resolve(),
        "OWN_LEFS": [Path(lef).resolve() for lef in arguments.lef],
    }, out_dir, arguments.timeout)
    keys = [f"{kind}_count" for kind in ("cells", "slvt", "lvt", "rvt", "taps", "srams", "blocks", "spacers")]
    keys += [f"{kind}_area_um2" for kind in ("cells", "taps", "srams", "blocks", "spacers")]
    keys += ["die_width_um", "die_height_um", "core_area_um2", "block_instances"]
    for key in keys:
        if key not in values:
            raise CheckError(f"the session wrote no {key}")
    cells = int(values["cells_count"])
    if cells == 0 or values["core_area_um2"] <= 0:
        raise CheckError(f"{arguments.database} has no placed standard cells or no core")
    check.line(f"database: {arguments.database}")
    check.line("Cells are standard cells without taps, fill and decap. Utilization counts cells, taps, SRAMs "
               "and blocks over the core.")
    check.line("")

    # SLVT share
    slvt = 100.0 * values["slvt_count"] / cells
    check.line(f"{'cells':<28} {cells}")
    for flavour in ("slvt", "lvt", "rvt"):
        check.line(f"{flavour.upper() + ' cells':<28} {int(values[flavour + '_count'])} "
                   f"({100.0 * values[flavour + '_count'] / cells:.1f} %)")
    if values["slvt_count"] + values["lvt_count"] + values["rvt_count"] != cells:
        check.miss(f"{cells - values['slvt_count'] - values['lvt_count'] - values['rvt_count']:.0f} cells "
                   "of no known flavour")
    check.judge(slvt <= arguments.max_slvt_pct, f"SLVT {slvt:.1f} % of cells, over {arguments.max_slvt_pct:g} %")

    # utilization
    used = sum(values[f"{kind}_area_um2"] for kind in ("cells", "taps", "srams", "blocks"))
    utilization = 100.0 * used / values["core_area_um2"]
    check.line(f"{'core area':<28} {values['core_area_um2']:.1f} um2")
    check.line(f"{'cell, tap, SRAM, block area':<28} {values['cells_area_um2']:.1f}, {values['taps_area_um2']:.1f}, "
               f"{values['srams_area_um2']:.1f}, {values['blocks_area_um2']:.1f} um2")
    check.line(f"{'utilization':<28} {utilization:.1f} %")
    if arguments.utilization_pct is not None:
        check.judge(abs(utilization - arguments.utilization_pct) <= arguments.utilization_band,
                    f"utilization {utilization:.1f} %, outside {arguments.utilization_pct:g} "
                    f"+- {arguments.utilization_band:g} points")

    # outline
    width, height = values["die_width_um"], values["die_height_um"]
    ratio = height / width
    check.line(f"{'die':<28} {width:.3f} by {height:.3f} um, height {ratio:.4f} of width")
    if arguments.aspect is not None:
        check.judge(abs(ratio / arguments.aspect - 1.0) * 100.0 <= arguments.aspect_tolerance_pct,
                    f"outline {ratio:.4f}:1, not within {arguments.aspect_tolerance_pct:g} % of "
                    f"{arguments.aspect:g}:1")

    # channels
    channels = read_table(out_dir / "channels.tsv", 4)
    check.line("")
    widest = None
    if channels:
        check.line(f"{'channel':<24} {'width um':>9} {'logic cells':>11}")
    for upper, lower, width_text, cells_text in channels:
        channel_width = number(width_text, "channel width")
        logic = int(number(cells_text, "channel cells"))
        widest = channel_width if widest is None else max(widest, channel_width)
        check.line(f"{upper + ' to ' + lower:<24} {channel_width:>9.3f} {logic:>11}")
        if arguments.max_channel_um is not None:
            check.judge(0 <= channel_width <= arguments.max_channel_um,
                        f"channel between {upper} and {lower} is {channel_width:.3f} um, "
                        f"over {arguments.max_channel_um:g} um")
            check.judge(logic == 0, f"channel between {upper} and {lower} holds {logic} logic cells")
    if arguments.max_channel_um is not None and len(channels) < max(1, values["block_instances"] - 1):
        check.miss(f"{len(channels)} channels found between {int(values['block_instances'])} blocks")
    check.line("")

    check.figure(f"slvt_pct_{arguments.level}", f"{slvt:.1f}")
    check.figure(f"utilization_pct_{arguments.level}", f"{utilization:.1f}")
    if arguments.aspect is not None:
        check.figure(f"outline_ratio_{arguments.level}", f"{ratio:.4f}")
    if arguments.max_channel_um is not None and widest is not None:
        check.figure(f"widest_channel_um_{arguments.level}", f"{widest:.3f}")


if __name__ == "__main__":
    arguments = parse_arguments()
    main(lambda: Check(f"floorplan {arguments.level}", Path(arguments.out) / arguments.level / "report.txt"),
         lambda check: body(check, arguments))
