#!/opt/eda/bin/python3
"""Counts cells by threshold voltage in the final netlists and holds SLVT to its share."""
import re
import sys
from collections import Counter
from pathlib import Path

from check_verdict import run, verdict

SLVT_LIMIT_PCT = 35.0
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Cells without logic, left out of the count
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri", "parameter", "defparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)
MODULE = re.compile(rf"\s*module\s+({IDENTIFIER})", re.S)


def read_netlist(path, modules):
    """Adds {module: Counter of instantiated cell or module names} for each module of the file."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = None
    for statement in re.split(r";|\bendmodule\b", text):
        if not statement.strip():
            continue
        match = MODULE.match(statement)
        if match:
            current = match.group(1)
            modules[current] = Counter()
            continue
        word = statement.split()[0]
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match or current is None:
            raise ValueError(f"{path}: cannot read the statement {statement.strip()[:80]!r}")
        modules[current][match.group(1)] += 1


def flatten(modules, name, stop=()):
    """Leaf cell counts below module name, not descending into the modules in stop."""
    cells = Counter()
    for child, count in modules[name].items():
        if child in modules and child not in stop:
            for leaf, leaf_count in flatten(modules, child, stop).items():
                cells[leaf] += count * leaf_count
        else:
            cells[child] += count
    return cells


def tally(cells, modules):
    flavors, skipped, macros, unknown = Counter(), Counter(), Counter(), []
    for name, count in cells.items():
        if name in modules:
            continue
        if PHYSICAL.match(name):
            skipped[name] += count
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match and match.group(1) in FLAVORS:
            flavors[FLAVORS[match.group(1)]] += count
        elif name.startswith("fake"):
            macros[name] += count
        else:
            unknown.append(name)
    return flavors, skipped, macros, unknown


def main():
    if len(sys.argv) != 3:
        print(f"FAIL SLVT share: usage {sys.argv[0]} SLICE_NETLIST TOP_NETLIST")
        return 1
    slice_netlist, top_netlist = Path(sys.argv[1]), Path(sys.argv[2])
    modules = {}
    try:
        read_netlist(slice_netlist, modules)
        if "plr_slice" not in modules:
            raise ValueError(f"{slice_netlist} defines no module plr_slice")
        slice_modules = dict(modules)
        read_netlist(top_netlist, modules)
        if "plr_top" not in modules:
            raise ValueError(f"{top_netlist} defines no module plr_top")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("FAIL SLVT share: the netlists could not be read")
        return 1

    slice_cells = flatten(slice_modules, "plr_slice")
    top_own = flatten(modules, "plr_top", stop=("plr_slice",))
    copies = top_own.pop("plr_slice", 0)
    block = Counter(top_own)
    for name, count in slice_cells.items():
        block[name] += copies * count

    failures = []
    if copies != 4:
        failures.append(f"plr_top instantiates plr_slice {copies} times, not 4")
    print("Cells by threshold voltage in the final netlists")
    print(f"  {slice_netlist}, {top_netlist}")
    print(f"{'level':<14}{'LVT':>9}{'SLVT':>9}{'RVT':>7}{'cells':>9}{'SLVT %':>9}{'left out':>10}{'macros':>8}")
    for level, cells in (("plr_slice", slice_cells), ("plr_top own", top_own), (f"block", block)):
        flavors, skipped, macros, unknown = tally(cells, modules)
        total = sum(flavors.values())
        if unknown:
            failures.append(f"{level}: cells of no known flavor: {', '.join(sorted(unknown)[:5])}")
        if not total:
            failures.append(f"{level}: no standard cells found")
            continue
        share = 100.0 * flavors["SLVT"] / total
        print(f"{level:<14}{flavors['LVT']:>9}{flavors['SLVT']:>9}{flavors['RVT']:>7}{total:>9}{share:>9.2f}"
              f"{sum(skipped.values()):>10}{sum(macros.values()):>8}")
        if share > SLVT_LIMIT_PCT:
            failures.append(f"{level}: SLVT is {share:.2f}% of the cells, over {SLVT_LIMIT_PCT:g}%")
    print(f"(block: the top's own cells and {copies} slices; left out: fillers, taps and decaps; "
          f"macros are not counted as cells; limit {SLVT_LIMIT_PCT:g}% SLVT at each level and for the block)")

    return verdict("SLVT share", failures)


if __name__ == "__main__":
    run(main, "SLVT share")
