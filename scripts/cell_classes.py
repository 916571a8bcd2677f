"""Instances and standard-cell area by class at each stage of one level, run by openroad -python."""
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_route", "6_final"]

CLASSES = [
    "synthesis logic",
    "flops",
    "scan swap (SDFH)",
    "taps and end caps",
    "tie cells",
    "repair buffers and clones",
    "port buffers",
    "clock tree",
    "hold buffers",
    "post-route ECO",
    "fillers and decaps",
]

# Names the flow gives to the cells it adds, tried on the whole name and on
# its last level. Gate clones carry the name of their original after the
# prefix, so they can only be told by the whole name.
FLOW_NAMES = [
    ("clock tree", r"clkbuf_|clkload\d+$|delaybuf_\d+_|sram_clkbuf_\d+$|clk_trunk_|clk_region\d|clk_balance_\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("post-route ECO", r"eco_"),
    ("port buffers", r"(input|output)\d+$|scan_out_\d+_buffer$"),
    ("repair buffers and clones",
     r"(place|rebuffer|split|wire|clone|max_length|max_cap|load_slew)\d+$|clone_\d+_"),
]

# yosys and ABC cells (_123_, _123__45), registers named after their signal
# ($_DFF_P_ and the like), and cells that the RTL instantiates by hand (u_icg)
SYNTHESIS_NAME = r"_\d+_|.*\$|u_[a-z0-9_]+$"


def last_level(name, dots=False):
    """The name below the last hierarchy separator that is not escaped."""
    separator = r"(?<!\\)[/.]" if dots else r"(?<!\\)/"
    return re.split(separator, name)[-1]


def classify(name, master):
    """Class of one instance, or None when nothing matches."""
    master_name = master.getName()
    if master.isBlock():
        return "macros"
    if master_name.startswith(("FILLER", "DECAP")):
        return "fillers and decaps"
    if master_name.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE_")):
        return "taps and end caps"
    leaf = last_level(name)
    for label, pattern in FLOW_NAMES:
        if re.match(pattern, name) or re.match(pattern, leaf):
            return label
    if master_name.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if master_name.startswith("SDFH"):
        return "scan swap (SDFH)"
    if master_name.startswith(("DFF", "SDF")):
        return "flops"
    if re.match(SYNTHESIS_NAME, last_level(name, dots=True)):
        return "synthesis logic"
    return None


def prefix(name):
    """Leading letters of an unmatched name, for the other rows."""
    found = re.match(r"[A-Za-z_]*[A-Za-z]", last_level(name))
    return found.group(0) if found else name[:12]


def count(path):
    """Counts one database and prints the result as JSON (child session)."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    block = chip.getBlock()
    square = float(block.getDbUnitsPerMicron()) ** 2
    classes = {}
    other = {}
    masters = {}
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / square
        label = classify(name, master)
        if label is None:
            entry = other.setdefault(prefix(name), [0, 0.0, name])
        else:
            entry = classes.setdefault(label, [0, 0.0])
        entry[0] += 1
        entry[1] += area
        if label in ("synthesis logic", "flops", "scan swap (SDFH)"):
            masters[name] = master.getName()
    json.dump({"block": block.getName(), "classes": classes, "other": other, "masters": masters}, sys.stdout)


def read_stage(path):
    """Runs the count of one database in a session of its own.

    The reader aborts the whole process on a file that is not a database, so
    each database gets its own session, and one bad file fails alone.
    """
    openroad = shutil.which("openroad")
    if openroad is None:
        return None, "openroad is not on the PATH"
    if not os.access(path, os.R_OK):
        return None, f"{path} could not be read: no read permission"
    run = subprocess.run([openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__), "--count", path],
                         capture_output=True, text=True)
    text = run.stdout[run.stdout.find("{"):] if "{" in run.stdout else ""
    if run.returncode != 0 or not text:
        lines = (run.stderr + run.stdout).strip().splitlines()
        reason = lines[0] if lines else "no output"
        return None, f"{path} could not be read (exit {run.returncode}): {reason}"
    try:
        return json.loads(text), None
    except json.JSONDecodeError as error:
        return None, f"{path} could not be read: unparsed result ({error})"


def resized(synth, stage):
    """Cells that kept their synthesis name but not their master. The scan
    swap of a DFFHQN to the SDFH of the same drive and Vt is no resize."""
    changed = 0
    for name, master in stage.items():
        before = synth.get(name)
        if before is None or before == master:
            continue
        if re.sub(r"^DFFHQNx", "SDFHx", before) == master:
            continue
        changed += 1
    return changed


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def entry(counts, label, missing):
    if counts is None:
        return missing
    number, area = counts.get(label, [0, 0.0])[:2]
    return f"{number:,} / {area:,.1f}"


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--count":
        count(sys.argv[2])
        return 0
    if len(sys.argv) != 3:
        print(f"FAIL cell classes: usage {sys.argv[0]} LEVEL_DIR OUT_FILE")
        return 1
    folder, out = sys.argv[1], sys.argv[2]
    level = os.path.basename(os.path.normpath(folder))
    paths = {stage: os.path.join(folder, f"{stage}.odb") for stage in STAGES}
    built = [stage for stage in STAGES if os.path.exists(paths[stage])]
    if not built:
        print(f"FAIL: {folder} holds no stage database ({', '.join(s + '.odb' for s in STAGES)})")
        print(f"FAIL cell classes: nothing to count for {level}")
        return 1

    with ThreadPoolExecutor(max_workers=3) as pool:
        results = dict(zip(built, pool.map(read_stage, [paths[stage] for stage in built])))
    failures = [reason for _, reason in results.values() if reason]
    stages = {stage: (results[stage][0] if stage in results else None) for stage in STAGES}
    missing = {stage: ("not read" if stage in results else "not built") for stage in STAGES}

    # Class rows, then anything unmatched by prefix, then totals
    counted = {stage: (result["classes"] if result else None) for stage, result in stages.items()}
    rows = [[label] + [entry(counted[stage], label, missing[stage]) for stage in STAGES] for label in CLASSES]
    prefixes = sorted({name for result in stages.values() if result for name in result["other"]})
    for name in prefixes:
        rows.append([f"other: {name}*"] + [entry(stages[stage]["other"] if stages[stage] else None, name, missing[stage])
                                           for stage in STAGES])
    totals = []
    for stage in STAGES:
        result = stages[stage]
        if result is None:
            totals.append(missing[stage])
            continue
        groups = list(result["classes"].items()) + list(result["other"].items())
        number = sum(value[0] for label, value in groups if label != "macros")
        area = sum(value[1] for label, value in groups if label != "macros")
        totals.append(f"{number:,} / {area:,.1f}")
    rows.append(["all standard cells"] + totals)
    rows.append(["macros"] + [entry(counted[stage], "macros", missing[stage]) for stage in STAGES])
    synth = stages["1_synth"]
    rows.append(["resized since synthesis"] + [
        missing[stage] if stages[stage] is None else
        "not known" if synth is None else
        f"{resized(synth['masters'], stages[stage]['masters']):,}"
        for stage in STAGES])

    blocks = {result["block"] for result in stages.values() if result}
    lines = [f"{level}: instances / area in um2 by class at each stage", ""]
    lines += table(["class"] + STAGES, rows)
    lines += ["", f"Read from {folder}, block {', '.join(sorted(blocks)) or 'none'}.",
              "The last row counts cells that kept their synthesis name but not their master, without the scan swap.",
              "A stage that was not built or could not be read is shown as such, never as zero."]
    for name in prefixes:
        example = next(result["other"][name][2] for result in stages.values() if result and name in result["other"])
        lines.append(f"other: {name}* matches no class, for example {example}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as stream:
        stream.write(text)

    if len(blocks) > 1:
        failures.append(f"the databases hold different blocks: {', '.join(sorted(blocks))}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL cell classes: {level}: {len(failures)} failure{'s' * (len(failures) != 1)}")
        return 1
    print(f"PASS cell classes: {level}, {len(built)} stages counted, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
