#!/opt/eda/bin/python3
"""Bus plan tables of the routed block from bus_plan.tcl's records and the flat timing figures."""
import re
import sys
from pathlib import Path

from check_verdict import run
from flat_summary import read_figures

BUSES = ["fill", "index", "feedthrough"]


def stage_of(bus, start, end):
    """Flat timing stage of a hop at the top, or None."""
    slices = {f"slice {k}": k for k in range(4)}
    if bus == "fill" and (start, end) == ("fill edge register", "fill centre station"):
        return "fill_edge_to_centre"
    if bus == "fill" and start == "fill centre station" and end in slices:
        return f"fill_centre_to_u_slice{slices[end]}"
    if bus == "index" and start in slices:
        return f"index_request_u_slice{slices[start]}"
    if bus == "index" and start.startswith("bank ") and end.startswith("bank-side register"):
        return "index_result_to_crossbar"
    if bus == "index" and start.startswith("return register") and end in slices:
        return f"index_return_to_u_slice{slices[end]}"
    if bus == "feedthrough":
        pair = {start, end}
        if pair == {"west port", "slice 0"}:
            return "feedthrough_west_to_u_slice0"
        if pair == {"slice 3", "east port"}:
            return "feedthrough_u_slice3_to_east"
        if pair <= set(slices) and abs(slices[start] - slices[end]) == 1:
            low = min(slices[start], slices[end])
            return f"feedthrough_u_slice{low}_to_u_slice{low + 1}"
    return None


# Rows of the worst slack table, with the flat timing stages that each one covers
PLAN_STAGES = [
    ("fill, edge register to centre station", ["fill_edge_to_centre"]),
    ("fill, centre station to slice input, slices 0 to 3", [f"fill_centre_to_u_slice{k}" for k in range(4)]),
    ("index, request and grant loop into the SRAM address", [f"index_request_u_slice{k}" for k in range(4)]),
    ("index, SRAM read and compare", ["index_sram_read"]),
    ("index, result to return crossbar", ["index_result_to_crossbar"]),
    ("index, return crossbar to slice input, slices 0 to 3", [f"index_return_to_u_slice{k}" for k in range(4)]),
    ("feedthrough, west port to slice 0", ["feedthrough_west_to_u_slice0"]),
    ("feedthrough, slice to slice, three hops", [f"feedthrough_u_slice{k}_to_u_slice{k + 1}" for k in range(3)]),
    ("feedthrough, slice 3 to east port", ["feedthrough_u_slice3_to_east"]),
]


def read_records(path):
    records = {"station": [], "placement": [], "hop": [], "wire": []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} does not end with its end line, so bus_plan.tcl stopped early")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] in ("level", "unrouted"):
            records[fields[0]] = fields[1:]
        elif fields[0] in records:
            records[fields[0]].append(fields[1:])
        else:
            raise ValueError(f"{path} line {number} is not a record: {line!r}")
    return records


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def place(x, y, placement):
    """A point of the slice in the top's coordinates."""
    orient, x0, y0, x1, y1 = placement[0], *map(float, placement[1:])
    width, height = x1 - x0, y1 - y0
    flips = {"R0": (x, y), "MX": (x, height - y), "MY": (width - x, y), "R180": (width - x, height - y)}
    if orient not in flips:
        raise ValueError(f"slice orientation {orient} is not handled")
    fx, fy = flips[orient]
    return x0 + fx, y0 + fy


def station_rows(stations, placement=None, prefix=""):
    rows = []
    for label, count, x0, y0, x1, y1, mean_x, mean_y in stations:
        x0, y0, x1, y1, mean_x, mean_y = map(float, (x0, y0, x1, y1, mean_x, mean_y))
        if placement:
            (x0, y0), (x1, y1) = place(x0, y0, placement), place(x1, y1, placement)
            x0, x1 = min(x0, x1), max(x0, x1)
            y0, y1 = min(y0, y1), max(y0, y1)
            mean_x, mean_y = place(mean_x, mean_y, placement)
        rows.append([prefix + label, count, f"{(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f}",
                     f"{x1 - x0:.1f} x {y1 - y0:.1f}", f"{mean_x:.1f}, {mean_y:.1f}"])
    return rows


def hop_key(row):
    bus, start, end = row[:3]
    return BUSES.index(bus), start, end.startswith("other"), end


def types(text):
    """Repeater cells by family, with the range of buffer drives and the SLVT count."""
    families = {}
    for entry in filter(None, text.split(",")):
        master, number = entry.rsplit(":", 1)
        family, drive, flavour = re.match(r"([A-Z]+\d?)x(\w+?)_(\w+)$", master).groups()
        counts = families.setdefault(family, [0, set(), 0])
        counts[0] += int(number)
        counts[1].add(drive)
        counts[2] += int(number) if flavour == "SL" else 0
    parts = []
    for family, (number, drives, slvt) in sorted(families.items()):
        strengths = sorted(drives, key=lambda drive: (float(re.sub(r"[^\d.]", "", drive.replace("p", ".")) or 0), drive))
        span = f"x{strengths[0]}" if len(strengths) == 1 else f"x{strengths[0]} to x{strengths[-1]}"
        parts.append(f"{family} {number} ({span}{f', {slvt} SLVT' if slvt else ''})")
    return ", ".join(parts)


def wire_lengths(records):
    lengths = {}
    for bus, layer, length in records["wire"]:
        lengths.setdefault(bus, {})[layer] = float(length)
    return lengths


def main():
    if len(sys.argv) != 4:
        print(f"FAIL bus plan: usage {sys.argv[0]} TOP_TSV SLICE_TSV FLAT_DIR|none")
        return 1
    top = read_records(Path(sys.argv[1]))
    inside = read_records(Path(sys.argv[2]))
    flat = None if sys.argv[3] == "none" else Path(sys.argv[3])

    # Flat timing figures, functional mode
    figures = {}
    if flat is not None:
        for session in ("func_SS", "func_FF"):
            path = flat / session / "figures.tsv"
            if not path.exists():
                raise FileNotFoundError(f"{path} is missing: run make flat-timing, or give none to leave slack out")
            figures[session] = read_figures(path)

    def slack(stage, session, side):
        if flat is None:
            return "not read"
        if stage is None:
            return "-"
        key = f"stage_{stage}_{side}_ps"
        if key not in figures[session]:
            raise KeyError(f"{flat}/{session}/figures.tsv has no {key}")
        return figures[session][key]

    print(f"Bus plan of plr_top from {top['level'][2]} and {inside['level'][2]}")
    print()

    # Stations
    print("Stations at the top, in um from the block's origin. A station of many cells is placed by the")
    print("centre of its bounding box and by the mean of its cells' centres.")
    print()
    placements = {name: fields for name, *fields in top["placement"]}
    rows = station_rows(top["station"])
    for name in sorted(placements):
        slice_stations = [entry for entry in inside["station"] if not entry[0].endswith("pins")]
        rows += station_rows(slice_stations, placements[name], f"{name}: ")
    print("\n".join(table(["station", "cells", "centre", "extent", "mean"], rows)))
    print("Stations inside a slice, in um from the slice's origin.")
    print()
    print("\n".join(table(["station", "cells", "centre", "extent", "mean"], station_rows(inside["station"]))))

    # Routed wire
    top_wire = wire_lengths(top)
    slice_wire = wire_lengths(inside)
    layers = sorted({layer for lengths in list(top_wire.values()) + list(slice_wire.values()) for layer in lengths},
                    key=lambda layer: int(layer.lstrip("M")) if layer.lstrip("M").isdigit() else 99)
    rows = []
    for where, lengths in (("top", top_wire), ("one slice", slice_wire)):
        for bus in BUSES:
            values = lengths.get(bus, {})
            rows.append([bus, where] + [f"{values.get(layer, 0.0):,.0f}" for layer in layers]
                        + [f"{sum(values.values()):,.0f}"])
    print("Routed wire of each bus in um by layer, summed over the nets of its hops, other ends included. The block")
    print(f"holds four slices. Nets without a wire: {top['unrouted'][0]} at the top, {inside['unrouted'][0]} in the slice.")
    print()
    print("\n".join(table(["bus", "where"] + layers + ["total"], rows)))

    # Hops at the top, with the slack of their stage
    print("Hops at the top. A hop runs from the outputs of one station through logic and repeaters to the")
    print("next registers, memories, slices or ports, and ends that belong to no station are listed as other.")
    print("Repeaters are the buffers and delay cells on the way, and their spacing is the distance from the")
    print("cell that drives each one. Slack in ps is the worst of the hop's flat timing stage, func mode.")
    print()
    rows = []
    for bus, start, end, bits, sinks, count, depth, kinds, spacing in sorted(top["hop"], key=hop_key):
        stage = stage_of(bus, start, end)
        rows.append([bus, start, end, bits, count, depth, types(kinds), spacing.replace("none", "-"),
                     slack(stage, "func_SS", "setup"), slack(stage, "func_SS", "hold"), slack(stage, "func_FF", "hold")])
    print("\n".join(table(["bus", "from", "to", "bits", "repeaters", "in series", "cell types", "spacing um",
                           "setup SS", "hold SS", "hold FF"], rows)))

    print("Hops inside a slice, the same in all four.")
    print()
    rows = [[bus, start, end, bits, count, depth, types(kinds), spacing.replace("none", "-")]
            for bus, start, end, bits, sinks, count, depth, kinds, spacing in sorted(inside["hop"], key=hop_key)]
    print("\n".join(table(["bus", "from", "to", "bits", "repeaters", "in series", "cell types", "spacing um"], rows)))

    # The plan's table of worst slack per stage
    if flat is None:
        print("Worst slack per stage: not read. Give the flat timing folder to fill it in.")
        return 0
    print(f"Worst slack per stage from flat timing in ps, func mode, from {flat}")
    print(f"(parasitics: top {figures['func_SS'].get('parasitics_top', 'not given')},")
    print(f"slice {figures['func_SS'].get('parasitics_slice', 'not given')}).")
    print()
    rows = []
    for label, stages in PLAN_STAGES:
        cells = []
        for session, side in (("func_SS", "setup"), ("func_SS", "hold"), ("func_FF", "hold")):
            values = [slack(stage, session, side) for stage in stages]
            numbers = [float(value) for value in values if value != "none"]
            cells.append(f"{min(numbers):.1f}" if numbers else "no path")
        rows.append([label] + cells)
    print("\n".join(table(["stage", "setup SS", "hold SS", "hold FF"], rows)))
    return 0


if __name__ == "__main__":
    run(main, "bus plan")
