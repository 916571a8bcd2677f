#!/opt/eda/bin/python3
"""Tables and verdict of the clock report sessions of both levels at SS and FF."""
import sys
from pathlib import Path

from check_verdict import run, verdict

SESSIONS = [("slice", "SS"), ("slice", "FF"), ("flat", "SS"), ("flat", "FF")]
PLANNED_LEAD_PS = 40


def main():
    if len(sys.argv) != 2:
        print(f"FAIL clock report: usage {sys.argv[0]} CLOCK_DIR")
        return 1
    folder = Path(sys.argv[1])
    failures = []
    groups, memories, unclocked, sources = {}, {}, {}, {}
    for scope, corner in SESSIONS:
        path = folder / f"{scope}_{corner}.tsv"
        if not path.exists():
            failures.append(f"{path} is missing")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "parasitics" and len(fields) == 4:
                    sources[fields[2]] = fields[3]
                elif kind == "group" and len(fields) == 9:
                    groups[scope, corner, fields[2]] = [int(fields[3])] + [float(value) for value in fields[4:]]
                elif kind == "memory" and len(fields) == 7:
                    around = None if fields[6] == "none" else float(fields[6])
                    memories.setdefault((scope, corner), []).append((fields[2], fields[3], float(fields[4]), int(fields[5]), around))
                elif kind == "unclocked" and len(fields) == 3:
                    unclocked.setdefault((scope, corner), []).append(fields[2])
                else:
                    raise ValueError
            except ValueError:
                failures.append(f"{path} line {number} cannot be read: {line!r}")

    print("Clock insertion delay and skew, functional mode, propagated clocks")
    for level, source in sorted(sources.items()):
        print(f"  parasitics {level}: {source}")
    if any("development" in source for source in sources.values()):
        print("  These are the placed development inputs without clock trees, so no figure here counts.")
    print()
    print(f"{'level':<8}{'corner':<8}{'registers':<14}{'count':>7}{'earliest':>10}{'min':>10}{'mean':>10}{'max':>10}{'latest':>10}{'skew':>8}")
    for (scope, corner, group), row in groups.items():
        count, early, low, mean, high, late = row
        print(f"{scope:<8}{corner:<8}{group:<14}{count:>7}{early:>10.1f}{low:>10.1f}{mean:>10.1f}{high:>10.1f}{late:>10.1f}{high - low:>8.1f}")
    print("(ps; min, mean and max are of each register's mid-point between early and late arrival, skew is max less min;")
    print(" earliest and latest are the early and late extremes with the derates)")
    print()

    for scope, corner in SESSIONS:
        if (scope, corner) in unclocked:
            names = unclocked[scope, corner]
            failures.append(f"{scope} {corner}: {len(names)} register clock pins have no clock, such as {names[0]}")
        if not any(key[:2] == (scope, corner) for key in groups):
            failures.append(f"{scope} {corner}: no register latencies")

    print(f"Memory clock pins against the registers around them (planned lead about {PLANNED_LEAD_PS} ps)")
    print(f"{'level':<8}{'corner':<8}{'memories':>9}{'clock pins':>11}{'lead min':>10}{'mean':>9}{'max':>9}  least lead at")
    for (scope, corner), rows in memories.items():
        leads = []
        for name, pin, latency, count, around in rows:
            if around is None:
                failures.append(f"{scope} {corner}: {name}/{pin} has no register on its inputs or outputs")
                continue
            lead = around - latency
            leads.append((lead, f"{name}/{pin}"))
            if lead <= 0:
                failures.append(f"{scope} {corner}: {name}/{pin} is clocked {-lead:.1f} ps after its registers' mean")
        if not leads:
            continue
        values = [lead for lead, _ in leads]
        worst = min(leads)
        print(f"{scope:<8}{corner:<8}{len({row[0] for row in rows}):>9}{len(rows):>11}{min(values):>10.1f}"
              f"{sum(values) / len(values):>9.1f}{max(values):>9.1f}  {worst[1]}")
    print("(lead: mean clock arrival of the registers that drive the memory's inputs and take its outputs, less the")
    print(" memory's own clock arrival; a memory must be clocked ahead of its registers)")
    for scope, corner in SESSIONS:
        if (scope, corner) not in memories and (folder / f"{scope}_{corner}.tsv").exists():
            failures.append(f"{scope} {corner}: no memory clock pins")

    return verdict("clock report", failures, shown=30)


if __name__ == "__main__":
    run(main, "clock report")
