#!/usr/bin/env python3
"""Counts the top's DRC markers of one rule that lie on a via of an SRAM supply pin inside a hardened block."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_UM = 0.001
BUCKET_UM = 2.0


class ReadError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="signoff's drc violations.txt: RULE X0 Y0 X1 Y1 in um")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4", help="metal layer of the via enclosures that the rule flags")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True, help="the hardened block's final DEF")
    parser.add_argument("--block", default="atu_slice")
    parser.add_argument("--tech-lef", required=True, help="for vias that the block DEF does not define")
    parser.add_argument("--sram-lef", action="append", required=True)
    parser.add_argument("--sram-pattern", default=r"^fake(ram|regfile)")
    parser.add_argument("--supply-pins", default="VDD,VSS")
    parser.add_argument("--list-off", type=int, default=20, help="markers off every SRAM pin via to print")
    return parser.parse_args()


# placement transforms

def place(rect, origin, orientation, size):
    """A master's rectangle in its parent's coordinates; only the orientations without rotation."""
    x0, y0, x1, y1 = rect
    px, py = origin
    width, height = size
    if orientation == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orientation == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orientation == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    elif orientation == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    else:
        raise ReadError(f"orientation {orientation} is not handled")
    return (px + xs[0], py + ys[0], px + xs[1], py + ys[1])


# LEF

def read_srams(paths, pins):
    """{macro: {"size": (w, h), "pins": {pin: [(layer, rect)]}}} of the SRAM LEFs, in um."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = found.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise ReadError(f"{path}: {name} has no SIZE")
            entry = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}}
            for pin in pins:
                block = re.search(r"^\s*PIN %s\s*$(.*?)^\s*END %s\s*$" % (pin, pin), body, re.M | re.S)
                if not block:
                    raise ReadError(f"{path}: {name} has no pin {pin}")
                shapes = []
                layer = None
                for line in block.group(1).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(value) for value in words[1:5])))
                if not shapes:
                    raise ReadError(f"{path}: pin {pin} of {name} has no shapes")
                entry["pins"][pin] = shapes
            macros[name] = entry
    return macros


def read_tech_vias(path, layer):
    """{via: rect on layer} of the tech LEF's fixed vias, in um."""
    vias = {}
    text = Path(path).read_text()
    for found in re.finditer(r"^VIA (\S+)(?: DEFAULT| Default)?\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = found.groups()
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                vias[name] = tuple(float(value) for value in words[1:5])
    return vias


# DEF

def def_units(text_head):
    found = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text_head)
    if not found:
        raise ReadError("the DEF gives no UNITS")
    return float(found.group(1))


def section(path, name):
    """Lines of one DEF section, read as a stream because the DEFs are large."""
    lines = []
    inside = False
    head = []
    with open(path) as stream:
        for line in stream:
            if len(head) < 40:
                head.append(line)
            if not inside and line.startswith(f"{name} "):
                inside = True
                continue
            if inside:
                if line.startswith(f"END {name}"):
                    return "".join(head), lines
                lines.append(line)
    raise ReadError(f"{path} has no {name} section")


def read_def_vias(lines, layer, units):
    """{via: rect on layer} of a DEF's VIAS section, in um, both for RECT vias and VIARULE vias."""
    vias = {}
    for statement in " ".join(lines).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        text = " ".join(words[2:])
        if "+ VIARULE" in text:
            if "+ ORIGIN" in text or "+ OFFSET" in text or "+ PATTERN" in text:
                raise ReadError(f"via {name}: ORIGIN, OFFSET and PATTERN are not handled")
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
            if layer not in (layers[0], layers[2]):
                continue
            cut = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
            spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
            enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            rows, columns = [int(value) for value in re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups()]
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            ex, ey = enclosure[0:2] if layer == layers[0] else enclosure[2:4]
            half_x, half_y = width / 2 + ex, height / 2 + ey
            vias[name] = (-half_x / units, -half_y / units, half_x / units, half_y / units)
        else:
            for found in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                if found.group(1) == layer:
                    vias[name] = tuple(int(value) / units for value in found.groups()[1:])
    return vias


def read_components(lines, units, masters):
    """[(instance, master, (x, y), orientation)] of the components whose master matches, in um."""
    placed = []
    for line in lines:
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and re.search(masters, found.group(2)):
            name, master, x, y, orientation = found.groups()
            placed.append((name, master, (int(x) / units, int(y) / units), orientation))
    return placed


def read_special_vias(lines, units):
    """[(net, via, (x, y))] of the via placements in a DEF's SPECIALNETS, in um."""
    placed = []
    net = None
    point = None
    for line in lines:
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if words[:1] == ["-"]:
            net = words[1]
            point = None
            continue
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                previous = point or (None, None)
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                index = words.index(")", index) + 1
                continue
            if word in ("NEW", "+", "ROUTED", "FIXED", "COVER", "SHAPE", ";", "-") or point is None:
                if word == "NEW":
                    point = None
                index += 1
                continue
            if word == "DO":
                raise ReadError("via arrays (DO ... BY ... STEP) are not handled")
            placed.append((net, word, (point[0] / units, point[1] / units)))
            index += 1
    return placed


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(rect, box):
    return (rect[0] - TOLERANCE_UM <= box[0] and box[2] <= rect[2] + TOLERANCE_UM
            and rect[1] - TOLERANCE_UM <= box[1] and box[3] <= rect[3] + TOLERANCE_UM)


def buckets_of(rect):
    for bx in range(int(rect[0] // BUCKET_UM), int(rect[2] // BUCKET_UM) + 1):
        for by in range(int(rect[1] // BUCKET_UM), int(rect[3] // BUCKET_UM) + 1):
            yield bx, by


def main(arguments):
    pins = arguments.supply_pins.split(",")
    srams = read_srams(arguments.sram_lef, pins)

    # the block's SRAMs and their supply pin shapes on the layer
    head, components = section(arguments.block_def, "COMPONENTS")
    units = def_units(head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not die or die.group(1) != "0" or die.group(2) != "0":
        raise ReadError(f"{arguments.block_def}: no DIEAREA from the origin")
    block_size = (int(die.group(3)) / units, int(die.group(4)) / units)
    placed_srams = read_components(components, units, arguments.sram_pattern)
    if not placed_srams:
        raise ReadError(f"{arguments.block_def} places no SRAM matching {arguments.sram_pattern}")
    pin_shapes = []
    for name, master, origin, orientation in placed_srams:
        if master not in srams:
            raise ReadError(f"no LEF given for {master} ({name})")
        for pin, shapes in srams[master]["pins"].items():
            for layer, rect in shapes:
                if layer == arguments.layer:
                    pin_shapes.append((name, pin, place(rect, origin, orientation, srams[master]["size"])))
    if not pin_shapes:
        raise ReadError(f"the SRAMs' supply pins have no {arguments.layer} shapes")

    # supply vias of the block with a shape on the layer
    _, via_lines = section(arguments.block_def, "VIAS")
    via_rects = read_tech_vias(arguments.tech_lef, arguments.layer)
    via_rects.update(read_def_vias(via_lines, arguments.layer, units))
    _, special = section(arguments.block_def, "SPECIALNETS")
    vias = read_special_vias(special, units)
    pin_index = defaultdict(list)
    for entry in pin_shapes:
        for key in buckets_of(entry[2]):
            pin_index[key].append(entry)
    on_pins = []
    other_vias = 0
    wrong_net = 0
    for net, via, (x, y) in vias:
        if via not in via_rects:
            continue
        shape = via_rects[via]
        rect = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
        hits = {(name, pin) for key in buckets_of(rect) for name, pin, pin_rect in pin_index[key]
                if overlaps(rect, pin_rect)}
        if not hits:
            other_vias += 1
            continue
        if any(pin != net for _, pin in hits):
            wrong_net += 1
        on_pins.append((net, via, rect, sorted(hits)[0][0]))

    # into the top, once for each placed block
    top_head, top_components = section(arguments.top_def, "COMPONENTS")
    top_units = def_units(top_head)
    blocks = read_components(top_components, top_units, r"^%s$" % re.escape(arguments.block))
    if not blocks:
        raise ReadError(f"{arguments.top_def} places no {arguments.block}")
    top_vias = []
    for instance, _, origin, orientation in blocks:
        for net, via, rect, sram in on_pins:
            top_vias.append((instance, sram, via, place(rect, origin, orientation, block_size)))
    via_index = defaultdict(list)
    for entry in top_vias:
        for key in buckets_of(entry[3]):
            via_index[key].append(entry)

    # markers
    markers = []
    with open(arguments.violations) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 5:
                raise ReadError(f"{arguments.violations}:{number}: unparsed line {line.strip()!r}")
            if words[0] == arguments.rule:
                markers.append(tuple(float(value) for value in words[1:]))
    if not markers:
        raise ReadError(f"{arguments.violations} has no {arguments.rule} marker")
    on = Counter()
    touched = set()
    off = []
    for box in markers:
        found = None
        for key in buckets_of(box):
            for entry in via_index[key]:
                if covers(entry[3], box):
                    found = entry
                    break
            if found:
                break
        if found:
            on[(found[0], found[2])] += 1
            touched.add((found[0], found[3]))
        else:
            off.append(box)

    print(f"{arguments.block}: {len(placed_srams)} SRAMs, {len(pin_shapes)} {arguments.layer} supply pin shapes, "
          f"{len(on_pins)} supply vias on them ({wrong_net} on a pin of the other net), {other_vias} other "
          f"supply vias with {arguments.layer}")
    print(f"{arguments.top_def}: {', '.join(name for name, _, _, _ in blocks)}, "
          f"{len(top_vias)} SRAM supply pin vias in the top")
    print(f"{arguments.rule}: {len(markers)} markers, {len(markers) - len(off)} on an SRAM supply pin via, "
          f"{len(off)} off, {len(touched)} vias marked")
    for (instance, via), count in sorted(on.items()):
        print(f"  {instance} {via}: {count}")
    for box in off[:arguments.list_off]:
        print(f"  off: {arguments.rule} {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}")
    return 0 if not off else 1


if __name__ == "__main__":
    try:
        sys.exit(main(parse_arguments()))
    except (ReadError, OSError) as error:
        print(f"could not count: {error}", file=sys.stderr)
        sys.exit(2)
