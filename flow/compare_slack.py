#!/usr/bin/env python3
"""Endpoint slack of two sign-off runs, compared mode by mode and corner by corner.

Usage: compare_slack.py BEFORE_OUT AFTER_OUT [LIMIT_PS]

Reads timing/MODE/CORNER/sta.tsv of both sign-off folders and prints, for each mode, corner and check,
the worst slack of each run and every endpoint whose slack moved by more than LIMIT_PS (default 2 ps),
with its start point in each run. An endpoint found in one run only is listed too. Exits 1 when a
report is missing or holds no slack row.
"""

import pathlib
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"unparsed slack row in {path}: {line.strip()}")
            check = fields[2]
            value = float(fields[4]) * 1000.0
            endpoint = fields[5]
            start = fields[6]
            key = (check, endpoint)
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, start)
    if not slacks:
        sys.exit(f"no slack row in {path}")
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    before_out = pathlib.Path(sys.argv[1])
    after_out = pathlib.Path(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 2.0

    scenes = sorted(path.parent.relative_to(before_out / "timing") for path in (before_out / "timing").glob("*/*/sta.tsv"))
    if not scenes:
        sys.exit(f"no timing reports in {before_out}")
    moved_total = 0
    print("mode corner check worst_before_ps worst_after_ps endpoints moved")
    for scene in scenes:
        after_path = after_out / "timing" / scene / "sta.tsv"
        if not after_path.exists():
            sys.exit(f"{after_path} is missing")
        before = read_slacks(before_out / "timing" / scene / "sta.tsv")
        after = read_slacks(after_path)
        mode, corner = scene.parts
        for check in ("setup", "hold"):
            keys = {key for key in before.keys() | after.keys() if key[0] == check}
            if not keys:
                continue
            worst_before = min(value for (kind, _), (value, _) in before.items() if kind == check)
            worst_after = min(value for (kind, _), (value, _) in after.items() if kind == check)
            moved = []
            for key in sorted(keys):
                if key not in before or key not in after:
                    moved.append((key[1], before.get(key), after.get(key)))
                elif abs(after[key][0] - before[key][0]) > limit:
                    moved.append((key[1], before[key], after[key]))
            print(f"{mode} {corner} {check} {worst_before:.2f} {worst_after:.2f} {len(keys)} {len(moved)}")
            for endpoint, old, new in moved:
                old_text = f"{old[0]:.2f} from {old[1]}" if old else "absent"
                new_text = f"{new[0]:.2f} from {new[1]}" if new else "absent"
                print(f"  {endpoint}: {old_text} -> {new_text}")
            moved_total += len(moved)
    print(f"endpoints whose slack moved by more than {limit:g} ps: {moved_total}")


if __name__ == "__main__":
    main()
