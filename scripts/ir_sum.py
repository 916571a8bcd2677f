#!/opt/eda/bin/python3
"""Adds the static IR drop of the slice and the top, rail by rail, against the block's limit."""
import json
import re
import sys
from pathlib import Path

from check_verdict import run, verdict

BLOCK_LIMIT_PCT = 3.0

# Item drop/NET of the sign-off command's ir check, as "0.42 % (at most 0.5), 2.94 mV at INSTANCE (X, Y)"
ITEM = re.compile(r"^\s*([-+\d.eE]+) %.*?,\s*([-+\d.eE]+) mV at (.*)$")


def figure(check, report, name):
    for figures in (check.get("figures", {}), report.get("figures", {})):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            return float(value)
    return None


def read_level(path):
    """{rail: (pct, mv, where)} and the worst figures of one level's sign-off report."""
    report = json.loads(path.read_text())
    if report.get("early"):
        raise ValueError(f"{path} is from an early run, which has no ir check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none listed'})")
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: item {item['name']} gives no drop: {item.get('text')!r}")
        rails[rail] = (float(match.group(1)), float(match.group(2)), match.group(3))
    worst = (figure(check, report, "ir_drop_pct"), figure(check, report, "ir_drop_mv"))
    return report.get("name", path.parent.name), check.get("status"), rails, worst


def main():
    if len(sys.argv) != 3:
        print(f"FAIL IR sum: usage {sys.argv[0]} SLICE_REPORT TOP_REPORT")
        return 1
    paths = [Path(argument) for argument in sys.argv[1:3]]
    failures = []
    levels = []
    for path in paths:
        try:
            levels.append((path, *read_level(path)))
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            failures.append(str(error))

    if len(levels) == 2:
        print("Static IR drop of the block, the slice's and the top's drop added per rail")
        for path, name, status, rails, worst in levels:
            print(f"  {name}: {path}, ir check {status}")
            if worst[0] is None or worst[1] is None:
                failures.append(f"{name}: the figure ir_drop_pct or ir_drop_mv is missing")
            elif rails and abs(max(pct for pct, _, _ in rails.values()) - worst[0]) > 1e-3:
                failures.append(f"{name}: ir_drop_pct {worst[0]:g} is not the worst of its rails")
            if not rails:
                failures.append(f"{name}: no drop/NET item")
        (_, slice_name, _, slice_rails, _), (_, top_name, _, top_rails, _) = levels
        if slice_rails.keys() != top_rails.keys():
            failures.append(f"the rails differ: {slice_name} has {sorted(slice_rails)}, {top_name} {sorted(top_rails)}")
        print()
        print(f"{'rail':<8}{slice_name + ' %':>14}{top_name + ' %':>14}{'block %':>10}{'block mV':>10}{'limit %':>9}")
        for rail in sorted(slice_rails.keys() & top_rails.keys()):
            total_pct = slice_rails[rail][0] + top_rails[rail][0]
            total_mv = slice_rails[rail][1] + top_rails[rail][1]
            print(f"{rail:<8}{slice_rails[rail][0]:>14.3f}{top_rails[rail][0]:>14.3f}{total_pct:>10.3f}{total_mv:>10.2f}{BLOCK_LIMIT_PCT:>9g}")
            if total_pct > BLOCK_LIMIT_PCT:
                failures.append(f"{rail}: the block's drop is {total_pct:.3f}% of the supply, over {BLOCK_LIMIT_PCT:g}%")
        print("(each level's worst point is added, so the sum is an upper bound)")
        for _, name, _, rails, _ in levels:
            for rail, (_, _, where) in sorted(rails.items()):
                print(f"  worst {rail} point of {name}: {where}")

    return verdict("IR sum", failures)


if __name__ == "__main__":
    run(main, "IR sum")
