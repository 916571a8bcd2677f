"""Restore wire ends that the DEF reader drops when streaming a routed level.

The detailed router sometimes ends a wire with a stub shorter than half the
wire's width and without extension, such as ( 190380 * ) ( 190377 * 0 ).
KLayout's DEF reader joins such a stub into the segment before it and drops
that segment's end extension, so the GDS lacks a few nanometres of metal that
the database has. Each such end gets back the square end cap of the segment
before it, on the same layer, in the GDS's top cell.

usage: gds_stubs.py DEF TECH_LEF LYT GDS REPORT
"""

import re
import sys

import klayout.db as db


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*WIDTH\s+([\d.]+)", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
    return widths


def gds_layers(lyt):
    text = open(lyt).read()
    return {name: (int(number), int(datatype))
            for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", text)}


def stubs(def_file):
    """Yields (layer, x, y, direction) of each joined stub's previous point, in DEF units."""
    units = 1000
    text = open(def_file).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    token = re.compile(r"(NEW|ROUTED|FIXED|COVER)\s+(\w+)|\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|(VIA\w+|\w+_VIA\w*)|;")
    layer = None
    points = []
    for found in token.finditer(nets):
        if found.group(1):
            layer = found.group(2)
            points = []
        elif found.group(3):
            if layer is None or not re.fullmatch(r"-?\d+|\*", found.group(3)) \
                    or not re.fullmatch(r"-?\d+|\*", found.group(4)) or (found.group(3) == "*" and not points):
                continue
            x = points[-1][0] if found.group(3) == "*" else int(found.group(3))
            y = points[-1][1] if found.group(4) == "*" else int(found.group(4))
            extension = found.group(5)
            if points and extension == "0":
                previous = points[-1]
                length = abs(x - previous[0]) + abs(y - previous[1])
                if 0 < length and len(points) >= 2:
                    yield layer, previous, points[-2], length, units
            points.append((x, y))
        elif found.group(6):
            via = found.group(6)
            numbers = re.findall(r"\d", via)
            if layer and len(numbers) >= 2 and layer.startswith("M"):
                bottom, top = "M" + numbers[0], "M" + numbers[1]
                layer = top if layer == bottom else bottom
            points = points[-1:] if points else []
        else:
            layer = None
            points = []


def main():
    def_file, tech_lef, lyt, gds, report = sys.argv[1:6]
    widths = layer_widths(tech_lef)
    layers = gds_layers(lyt)
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    restored = []
    for layer, point, before, length, units in stubs(def_file):
        half = widths[layer] / 2.0
        if length * 1.0 / units >= half:
            continue
        x, y = point[0] / units, point[1] / units
        box = db.DBox(x - half, y - half, x + half, y + half)
        index = layout.layer(*layers[layer])
        top.shapes(index).insert(box)
        restored.append(f"{layer} {x:.3f} {y:.3f}")
    layout.write(gds)
    with open(report, "w") as out:
        out.write("".join(line + "\n" for line in restored))
    print(f"gds_stubs: restored {len(restored)} wire ends in {gds}")


if __name__ == "__main__":
    main()
