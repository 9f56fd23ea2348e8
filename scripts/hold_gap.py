# Pair hold slack at global route with extracted hold slack

import csv
import sys
from pathlib import Path

WINDOW_PS = 20.0
FLOOR_PS = 5.0
WORST_COUNT = 10


def read_slacks(path):
    slacks = {"slow": {}, "fast": {}}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slacks[row["corner"]][row["endpoint"]] = (float(row["slack_ps"]), row["clock"])
    return slacks


def read_cells(path):
    cells = {}
    with open(path) as table:
        for line in table:
            name, master, x, y, orient = line.rstrip("\n").split("\t")
            cells[name] = (master, int(x), int(y), orient)
    return cells


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    work_dir = Path(sys.argv[1])
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Compare the two databases' cells
    grt_cells = read_cells(work_dir / "cells_grt.tsv")
    final_cells = read_cells(work_dir / "cells_final.tsv")
    only_grt = sorted(set(grt_cells) - set(final_cells))
    only_final = sorted(set(final_cells) - set(grt_cells))
    common = set(grt_cells) & set(final_cells)
    remastered = sorted(name for name in common if grt_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if grt_cells[name][1:] != final_cells[name][1:])
    say(f"cells: {len(grt_cells)} at global route, {len(final_cells)} routed (fillers left out), "
        f"{len(only_grt)} only at global route, {len(only_final)} only routed, "
        f"{len(remastered)} with another master, {len(moved)} moved")
    for label, names in (("only at global route", only_grt), ("only routed", only_final),
                         ("another master", remastered), ("moved", moved)):
        for name in names[:20]:
            say(f"  {label}: {name}")

    # Pair by endpoint, per mode and corner
    summary = []
    details = []
    for mode in ("func", "shift"):
        grt = read_slacks(work_dir / f"slack_grt_{mode}.tsv")
        extracted = read_slacks(work_dir / f"slack_final_{mode}.tsv")
        for corner in ("fast", "slow"):
            before = grt[corner]
            after = extracted[corner]
            chosen = {pin for pin, (slack, _) in before.items() if slack < WINDOW_PS}
            chosen |= {pin for pin, (slack, _) in after.items() if slack < WINDOW_PS}
            paired = sorted(pin for pin in chosen if pin in before and pin in after)
            lone = sorted(pin for pin in chosen if (pin in before) != (pin in after))
            gaps = {pin: before[pin][0] - after[pin][0] for pin in paired}
            values = list(gaps.values())
            low = [pin for pin in paired if after[pin][0] < FLOOR_PS]
            needed = FLOOR_PS + max(gaps[pin] for pin in low) if low else None
            row = {
                "mode": mode, "corner": corner, "compared": len(paired), "lone": len(lone),
                "grt_worst": min(slack for slack, _ in before.values()),
                "extracted_worst": min(slack for slack, _ in after.values()),
                "mean": sum(values) / len(values), "median": percentile(values, 0.5),
                "p90": percentile(values, 0.9), "p95": percentile(values, 0.95),
                "p99": percentile(values, 0.99), "max": max(values), "min": min(values),
                "low": len(low), "needed": needed,
            }
            summary.append(row)
            worst = sorted(paired, key=lambda pin: gaps[pin], reverse=True)[:WORST_COUNT]
            details.append((mode, corner, worst, gaps, before, after, lone, low))

    say()
    say(f"Gap = hold slack at global route - extracted hold slack (ps), endpoints under "
        f"{WINDOW_PS:.0f} ps in either")
    say()
    header = (f"{'mode':<6} {'corner':<6} {'compared':>8} {'grt worst':>9} {'ext worst':>9} {'mean':>6} "
              f"{'median':>6} {'p90':>6} {'p95':>6} {'p99':>6} {'max':>6} {'min':>6} "
              f"{'ext<5':>6} {'needed':>7} {'lone':>5}")
    say(header)
    for row in summary:
        needed = f"{row['needed']:7.1f}" if row["needed"] is not None else f"{'-':>7}"
        say(f"{row['mode']:<6} {row['corner']:<6} {row['compared']:>8} {row['grt_worst']:9.1f} "
            f"{row['extracted_worst']:9.1f} {row['mean']:6.1f} {row['median']:6.1f} {row['p90']:6.1f} "
            f"{row['p95']:6.1f} {row['p99']:6.1f} {row['max']:6.1f} {row['min']:6.1f} {row['low']:>6} "
            f"{needed} {row['lone']:>5}")
    say()
    say(f"needed: margin at global route that keeps every endpoint now under {FLOOR_PS:.0f} ps extracted "
        f"at {FLOOR_PS:.0f} ps or more ({FLOOR_PS:.0f} ps + its largest gap)")

    for mode, corner, worst, gaps, before, after, lone, low in details:
        say()
        say(f"{mode} {corner}: {WORST_COUNT} largest gaps (ps)")
        say(f"  {'gap':>6} {'grt':>7} {'ext':>7}  {'clock':<9} endpoint")
        for pin in worst:
            say(f"  {gaps[pin]:6.1f} {before[pin][0]:7.1f} {after[pin][0]:7.1f}  {after[pin][1]:<9} {pin}")
        say(f"{mode} {corner}: {len(low)} endpoints under {FLOOR_PS:.0f} ps extracted")
        for pin in sorted(low, key=lambda pin: after[pin][0]):
            say(f"  {gaps[pin]:6.1f} {before[pin][0]:7.1f} {after[pin][0]:7.1f}  {after[pin][1]:<9} {pin}")
        say(f"{mode} {corner}: {len(lone)} endpoints timed in one database only")
        for pin in lone:
            where, slack = ("grt", before[pin][0]) if pin in before else ("ext", after[pin][0])
            say(f"  {where} {slack:7.1f}  {pin}")

    figures = work_dir / "hold_gap_figures.txt"
    figures.write_text("\n".join(lines) + "\n")
    print(f"hold_gap: wrote {figures}")


if __name__ == "__main__":
    main()
