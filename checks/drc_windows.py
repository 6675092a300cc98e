#!/usr/bin/env python3
# DRC window coverage over sign-off runs with different seeds

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL drc_windows the KLayout Python module is not installed")
    sys.exit(1)

WINDOW_UM = 10.0

# A window's clip keeps every cell that touches it whole, so cell layers reach several um past the
# window. Wires and vias touch the window grown by 0.6 um, so only they place it: ASAP7's GDS layers
# of M2 to M9 and V1 to V9.
HALO_UM = 0.6
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def window_place(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    top = tops[0]
    die = top.bbox()
    if die.empty():
        raise ValueError("no shapes")

    step = round(WINDOW_UM / layout.dbu)
    columns = -(-die.width() // step)
    rows = -(-die.height() // step)
    halo = round(HALO_UM / layout.dbu)

    # Every wire touches the grown window, so the grown window reaches the left edge of the
    # rightmost wire and the right edge of the leftmost one, on each axis
    inner = [math.inf, math.inf]
    outer = [-math.inf, -math.inf]
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in ROUTING_LAYERS:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            inner[0] = min(inner[0], box.right)
            inner[1] = min(inner[1], box.top)
            outer[0] = max(outer[0], box.left)
            outer[1] = max(outer[1], box.bottom)
    if inner[0] == math.inf:
        raise ValueError("no wires or vias")

    place = []
    for axis, (origin, size, count) in enumerate(((die.left, die.width(), columns),
                                                   (die.bottom, die.height(), rows))):
        pitch = size / count
        fits = [number for number in range(count)
                if origin + number * pitch - halo <= inner[axis]
                and origin + (number + 1) * pitch + halo >= outer[axis]]
        if len(fits) != 1:
            raise ValueError(f"{len(fits)} {'columns' if axis == 0 else 'rows'} fit its wires")
        place.append(fits[0])
    return (place[0], place[1]), columns, rows, die.width() * layout.dbu / columns


def read_run(argument, problems):
    name, _, folder = argument.rpartition("=")
    if not name:
        name = os.path.basename(os.path.normpath(folder))
    report_path = os.path.join(folder, "report.json")
    if not os.path.isdir(folder):
        problems.append(f"{folder}: no such run folder")
        return None
    if not os.path.isfile(report_path):
        problems.append(f"{folder}: no report.json")
        return None
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        drc = report["checks"]["drc"]
        status = drc["status"]
        figures = drc.get("figures", {})
        violations = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"{report_path}: no drc check, status or figures ({error!r})")
        return None

    counts = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        problems.append(f"{report_path}: no note of the windows checked")
        return None
    checked, die_windows = int(counts[0].group(1)), int(counts[0].group(2))

    layouts = {path: digest for path, digest in inputs.items() if path.endswith(".gds")}
    if len(layouts) != 1:
        problems.append(f"{report_path}: {len(layouts)} GDS inputs, one expected")
        return None

    run = {"name": name, "folder": folder, "status": status, "violations": violations,
           "stock": stock, "die_windows": die_windows, "gds": layouts, "places": set()}

    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    numbers = sorted(int(match.group(1)) for match in
                     (re.fullmatch(r"window(\d+)\.gds", os.path.basename(path)) for path in files) if match)
    if len(numbers) != len(files) or numbers != list(range(checked)):
        problems.append(f"{folder}: {len(files)} window GDS files, the report says {checked} windows")
        return run

    for number in numbers:
        path = os.path.join(folder, "drc", f"window{number}.gds")
        try:
            place, columns, rows, pitch = window_place(path)
        except (RuntimeError, ValueError) as error:
            problems.append(f"{path}: place not read ({error})")
            continue
        if columns * rows != die_windows:
            problems.append(f"{path}: a grid of {columns} x {rows} windows, the report says {die_windows}")
            continue
        if place in run["places"]:
            problems.append(f"{path}: a second window at column {place[0]}, row {place[1]}")
            continue
        run["places"].add(place)
        run["grid"] = (columns, rows, pitch)
    return run


def read_windows(path, problems):
    windows = set()
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                match = re.match(r"(\d+) (\d+)( |$)", line)
                if not match:
                    problems.append(f"{path}: unparsed line {line.strip()}")
                    continue
                windows.add((int(match.group(1)), int(match.group(2))))
    except OSError as error:
        problems.append(f"{path}: not read ({error})")
    if not windows and not problems:
        problems.append(f"{path}: no window")
    return windows


def main():
    parser = argparse.ArgumentParser(description="Windows that sign-off's drc check covered over several seeds")
    parser.add_argument("--share", type=float, default=95.0, help="least share of the die's windows, percent")
    parser.add_argument("--unchecked", metavar="FILE", help="writes the windows that no run checked, one a line")
    parser.add_argument("--require", metavar="FILE", help="windows that must all be checked, one 'column row' a line")
    parser.add_argument("runs", nargs="+", metavar="SEED=FOLDER", help="--out folder of a drc run and its seed")
    arguments = parser.parse_args()

    problems = []
    runs = []
    for argument in arguments.runs:
        run = read_run(argument, problems)
        if run is not None:
            runs.append(run)

    # Per run
    union = set()
    for run in runs:
        new = len(run["places"] - union)
        union |= run["places"]
        print(f"seed {run['name']:<7} windows {len(run['places']):4d} new {new:4d}  drc {run['status']:<5}"
              f" violations {run['violations']}  stock markers {run['stock']}")
        if run["status"] != "pass":
            problems.append(f"{run['folder']}: drc {run['status']}")

    # One die and one GDS for every run
    if len({run["die_windows"] for run in runs}) > 1:
        problems.append("the runs disagree on the die's window count")
    if len({tuple(sorted(run["gds"].items())) for run in runs}) > 1:
        problems.append("the runs checked different GDS files")
    for path, digest in (runs[0]["gds"].items() if runs else []):
        if not os.path.isfile(path):
            problems.append(f"{path}: the GDS that the runs checked is missing")
        elif sha256(path) != digest:
            problems.append(f"{path}: changed since the runs checked it")

    die_windows = runs[0]["die_windows"] if runs else 0
    share = 100.0 * len(union) / die_windows if die_windows else 0.0
    grid = next((run["grid"] for run in runs if "grid" in run), None)
    if grid:
        print(f"union        windows {len(union)} of {die_windows} ({share:.1f}%), "
              f"grid {grid[0]} x {grid[1]} of {grid[2]:.2f} um")
    else:
        print(f"union        windows {len(union)} of {die_windows}")
    if arguments.unchecked and grid:
        with open(arguments.unchecked, "w") as stream:
            stream.write("# column row x0_um y0_um x1_um y1_um\n")
            for row in range(grid[1]):
                for column in range(grid[0]):
                    if (column, row) not in union:
                        stream.write(f"{column} {row} {column * grid[2]:.2f} {row * grid[2]:.2f} "
                                     f"{(column + 1) * grid[2]:.2f} {(row + 1) * grid[2]:.2f}\n")
    if arguments.require:
        required = read_windows(arguments.require, problems)
        missed = sorted(required - union)
        print(f"required     windows {len(required)}, checked {len(required) - len(missed)}")
        for column, row in missed:
            problems.append(f"required window at column {column}, row {row} was not checked")
    if share < arguments.share:
        problems.append(f"{len(union)} of {die_windows} windows checked ({share:.1f}%), below {arguments.share:g}%")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL drc_windows {count(len(problems), 'problem')} over {count(len(arguments.runs), 'run')}")
        sys.exit(1)
    print(f"PASS drc_windows {len(union)} of {die_windows} windows ({share:.1f}%) over {count(len(runs), 'run')}")


if __name__ == "__main__":
    main()
