#!/opt/eda/bin/python3
"""Judges the flat timing sessions: setup at SS, hold at SS and FF, in both modes."""
import json
import sys
from pathlib import Path

from check_verdict import run, verdict

SESSIONS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
JUDGED = {
    "setup": ["func_SS", "shift_SS"],
    "hold": ["func_SS", "func_FF", "shift_SS", "shift_FF"],
}


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path} line {number} is not 'name<TAB>value': {line!r}")
        figures[fields[0]] = fields[1]
    return figures


def slack(value):
    return None if value == "none" else float(value)


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    if not 2 <= len(sys.argv) <= 3:
        print(f"FAIL flat timing: usage {sys.argv[0]} FLAT_DIR [SLICE_SIGNOFF_REPORT]")
        return 1
    folder = Path(sys.argv[1])
    slice_report = Path(sys.argv[2]) if len(sys.argv) > 2 else None
    failures = []
    sessions = {}
    for name in SESSIONS:
        path = folder / name / "figures.tsv"
        if not path.exists():
            failures.append(f"{name}: {path} is missing")
            continue
        try:
            sessions[name] = read_figures(path)
        except ValueError as error:
            failures.append(str(error))

    if len(sessions) < len(SESSIONS):
        for failure in failures:
            print(f"FAIL: {failure}")
        print("FAIL flat timing: not every session ran")
        return 1

    first = sessions["func_SS"]
    development = "development" in first.get("parasitics_top", "") + first.get("parasitics_slice", "")
    print("Flat timing of plr_top with its four slices as netlists")
    for key in ("parasitics_top", "parasitics_slice", "clocks"):
        print(f"  {key.replace('_', ' ')}: {first.get(key, 'not given')}")
    if development:
        print("  These are the placed development inputs without clock trees, so no figure here counts.")
    print()

    # Whole design and crossings, every session
    rows = [
        ("setup WNS", "setup_wns_ps", "setup"),
        ("setup TNS", "setup_tns_ps", None),
        ("hold WNS", "hold_wns_ps", "hold"),
        ("hold TNS", "hold_tns_ps", None),
        ("crossing setup", "crossing_setup_ps", "setup"),
        ("crossing hold", "crossing_hold_ps", "hold"),
    ] + [(f"hold inside u_slice{k}", f"inside_u_slice{k}_hold_ps", "hold") for k in range(4)]
    print(f"{'ps':<24}" + "".join(f"{name:>11}" for name in SESSIONS))
    for label, key, check in rows:
        cells = []
        for name in SESSIONS:
            if key not in sessions[name]:
                failures.append(f"{name}: no figure {key}")
                cells.append("missing")
                continue
            value = slack(sessions[name][key])
            judged = check is not None and name in JUDGED[check]
            if judged and value is not None and value < 0:
                failures.append(f"{label} at {name.replace('_', ' ')} is {value:.1f} ps")
            cells.append(show(value) + ("*" if judged else " "))
        print(f"{label:<24}" + "".join(f"{cell:>11}" for cell in cells))
    print("(* judged: setup at SS, hold at SS and FF)")
    print(f"worst paths: {folder}/SESSION/setup_paths.rpt and hold_paths.rpt, and a report for each stage")
    print()

    # Hold inside a slice against the slice alone
    alone = {}
    if slice_report and slice_report.exists():
        report = json.loads(slice_report.read_text())
        figures = {**report.get("checks", {}).get("slack", {}).get("figures", {}), **report.get("figures", {})}
        for corner in ("SS", "FF"):
            value = figures.get(f"hold_slack_func_{corner}_ns")
            if isinstance(value, dict):
                value = value.get("value")
            if isinstance(value, (int, float)):
                alone[corner] = 1000 * value
    for corner in ("SS", "FF"):
        if corner not in alone:
            print(f"slice alone, func {corner}: no hold figure in the slice's sign-off report")
            continue
        inside = min(slack(sessions[f"func_{corner}"][f"inside_u_slice{k}_hold_ps"]) for k in range(4))
        print(f"slice alone, func {corner}: hold {alone[corner]:.1f} ps; worst inside a placed slice "
              f"{inside:.1f} ps ({inside - alone[corner]:+.1f} ps)")
    print()

    # Bus stages, functional mode
    stages = sorted({key[len("stage_"):-len("_setup_ps")] for key in first if key.startswith("stage_") and key.endswith("_setup_ps")},
                    key=lambda stage: list(first).index(f"stage_{stage}_setup_ps"))
    if not stages:
        failures.append("func_SS: no bus stage figures")
    print(f"{'bus stage, func, ps':<40}{'setup SS':>10}{'hold SS':>10}{'hold FF':>10}")
    for stage in stages:
        cells = []
        for key, name in ((f"stage_{stage}_setup_ps", "func_SS"), (f"stage_{stage}_hold_ps", "func_SS"),
                          (f"stage_{stage}_hold_ps", "func_FF")):
            if key not in sessions[name]:
                failures.append(f"{name}: no figure {key}")
                cells.append("missing")
                continue
            value = slack(sessions[name][key])
            if value is None:
                failures.append(f"stage {stage}: no path in {name.replace('_', ' ')}")
            elif value < 0:
                failures.append(f"stage {stage} at {name.replace('_', ' ')}: {key.split('_')[-2]} slack {value:.1f} ps")
            cells.append(show(value))
        print(f"{stage:<40}" + "".join(f"{cell:>10}" for cell in cells))
    print()

    # Clocks and parasitics
    for name in SESSIONS:
        count = sessions[name].get("unclocked_registers")
        if count is None:
            failures.append(f"{name}: no figure unclocked_registers")
        elif int(count):
            failures.append(f"{name}: {count} register clock pins have no clock")
        else:
            print(f"{name}: every register and memory clock pin is reached by a clock")
        count = sessions[name].get("unannotated_loaded_drivers")
        if count is None:
            failures.append(f"{name}: no annotation figure")
        elif int(count) and not development:
            failures.append(f"{name}: {count} loaded drivers have no parasitics")
        elif int(count):
            print(f"{name}: {count} loaded drivers have no parasitics (placement estimate, not judged)")

    return verdict("flat timing", failures)


if __name__ == "__main__":
    run(main, "flat timing")
