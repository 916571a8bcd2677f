#!/opt/eda/bin/python3
"""Table of u_slice1's pin times on the slice's timing model against flat timing, at SS and FF."""
import re
import sys
from pathlib import Path

from check_verdict import run, verdict

CORNERS = ["SS", "FF"]
GROUPS = ["job", "mreq", "fill", "ireq", "irsp", "rast", "ft", "stat", "scan"]

# Quantity of a pin by direction: its column in the sessions' pin rows
QUANTITIES = {
    "input": [("setup required", "required_max"), ("hold required", "required_min")],
    "output": [("clock to output, late", "arrival_max"), ("clock to output, early", "arrival_min")],
}
CLOCK_QUANTITIES = ["insertion, early", "insertion, late"]
COLUMNS = ["arrival_max", "arrival_min", "required_max", "required_min"]


def group_of(port):
    word = re.sub(r"\[\d+\]$", "", port).split("_")[0]
    return f"{word}_*" if word in GROUPS else re.sub(r"\[\d+\]$", "", port)


def bus_ranges(ports):
    """Port names with each run of consecutive bus bits written as one range, such as irsp_data[63:52]."""
    bits, names = {}, []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bits.setdefault(match[1], []).append(int(match[2]))
        else:
            names.append(port)
    for bus, indices in bits.items():
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names += [f"{bus}[{low}]" if low == high else f"{bus}[{high}:{low}]" for low, high in runs]
    return sorted(names)


def read_session(path, failures):
    """Pin rows {port: (direction, {column: value or None})} and clock rows {kind: (count, early, late)}."""
    pins, clocks, sources = {}, {}, []
    if not path.exists():
        failures.append(f"{path} is missing")
        return None
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r"end\t\d+", lines[-1]):
        failures.append(f"{path.name} does not end with its end line, so its session stopped early")
        return None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "pin" and fields[1] == "port":
                continue
            if fields[0] == "pin" and len(fields) == 8:
                values = [None if value == "none" else float(value) for value in fields[3:7]]
                pins[fields[1]] = (fields[2], dict(zip(COLUMNS, values)))
            elif fields[0] == "clock" and len(fields) == 5:
                clocks[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
            elif fields[0] == "parasitics" and len(fields) == 3:
                sources.append(f"{fields[1]}: {fields[2]}")
            elif fields[0] == "model" and len(fields) == 2:
                sources.append(f"model: {fields[1]}")
            elif fields[0] == "end" and len(fields) == 2 and number == len(lines):
                if int(fields[1]) != len(pins):
                    raise ValueError
            else:
                raise ValueError
        except ValueError:
            failures.append(f"{path.name} line {number} cannot be read: {line!r}")
    return pins, clocks, sources


def main():
    if len(sys.argv) != 2:
        print(f"FAIL model compare: usage {sys.argv[0]} MODEL_DIR")
        return 1
    folder = Path(sys.argv[1])
    failures = []
    sessions = {}
    for scope in ["model", "flat"]:
        for corner in CORNERS:
            sessions[scope, corner] = read_session(folder / f"{scope}_{corner}.tsv", failures)
    if any(session is None for session in sessions.values()):
        return verdict("model compare", failures)

    # Pins compared where both sides have a time at both corners
    differences = {}
    uncompared = {}
    ports = set()
    for session in sessions.values():
        ports |= set(session[0])
    for port in sorted(ports):
        missing = [f"{scope} {corner}" for (scope, corner), session in sessions.items() if port not in session[0]]
        if missing:
            uncompared.setdefault(f"absent from {', '.join(missing)}", []).append(port)
            continue
        directions = {session[0][port][0] for session in sessions.values()}
        if len(directions) != 1:
            failures.append(f"{port} has the directions {sorted(directions)} in different sessions")
            continue
        direction = directions.pop()
        if direction not in QUANTITIES:
            uncompared.setdefault(f"{direction} pin", []).append(port)
            continue
        gaps, sides = [], set()
        for quantity, column in QUANTITIES[direction]:
            values = {key: session[0][port][1][column] for key, session in sessions.items()}
            empty = {scope for (scope, corner), value in values.items() if value is None}
            if empty:
                gaps.append(quantity)
                sides |= empty
                continue
            row = differences.setdefault((group_of(port), quantity), {corner: [] for corner in CORNERS})
            for corner in CORNERS:
                row[corner].append(values["flat", corner] - values["model", corner])
        if gaps:
            reason = f"no {' or '.join(gaps)} time in the {' and '.join(sorted(sides))} sessions"
            uncompared.setdefault(reason, []).append(port)

    # Clock arrival at the registers and memories
    for position, quantity in enumerate(CLOCK_QUANTITIES, 1):
        row = {}
        for corner in CORNERS:
            model = sessions["model", corner][1].get("sinks")
            flat = sessions["flat", corner][1].get("sinks")
            if model is None or flat is None:
                failures.append(f"{corner}: a session has no clock sinks row")
                continue
            row[corner] = [flat[position] - model[position]]
        if len(row) == len(CORNERS):
            differences["clk", quantity] = row

    print("Slice timing model against flat timing at u_slice1, functional mode, propagated clocks")
    print()
    for corner in CORNERS:
        for scope in ["model", "flat"]:
            for source in sessions[scope, corner][2]:
                print(f"- {scope} {corner}, {source}")
    print()
    print("Every figure is flat less model in ps, as the mean and the worst (largest in size) over the")
    print("group's pins. Required and arrival times are taken at the model's pin and, in the flat netlist,")
    print("at the port buffer inside the slice. Insertion is the clock arrival at the slice's registers and")
    print("memories, earliest and latest, against the model's clock pin arrival plus its min and max clock")
    print("tree path, and its pins column counts the registers and memories. No limit is judged here.")
    print()

    header = ["group", "quantity", "pins", "SS mean", "SS worst", "FF mean", "FF worst"]
    rows = []
    groups = {name: index for index, name in enumerate([f"{word}_*" for word in GROUPS])}
    quantities = [quantity for pairs in QUANTITIES.values() for quantity, _ in pairs] + CLOCK_QUANTITIES
    for (group, quantity), row in sorted(differences.items(),
                                         key=lambda item: (groups.get(item[0][0], len(groups)), item[0][0],
                                                           quantities.index(item[0][1]))):
        cells = [group, quantity, str(sessions["flat", "SS"][1]["sinks"][0] if group == "clk" else len(row["SS"]))]
        for corner in CORNERS:
            values = row[corner]
            cells.append(f"{sum(values) / len(values):.1f}")
            cells.append(f"{max(values, key=abs):.1f}")
        rows.append(cells)
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    print(rule)
    for cells in rows:
        print("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(cells, widths))).rstrip())
    print(rule)
    print()

    if uncompared:
        print("Pins not compared:")
        print()
        for reason, names in sorted(uncompared.items()):
            print(f"- {reason}: {len(names)}, {', '.join(bus_ranges(names))}")
        print()
    if not rows:
        failures.append("no pin was compared")
    return verdict("model compare", failures)


if __name__ == "__main__":
    run(main, "model compare")
