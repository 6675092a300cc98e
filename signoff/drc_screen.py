#!/usr/bin/env python3
# DRC review: picks further seeds of sign-off's drc check by the windows they draw.
#
# Each seed's run is started as `make drc-review` starts it. Once the run has written its windows
# (the deck's first command file follows the last window), the windows are placed on the die's grid as
# checks/drc_windows.py places them. A run whose draw holds at least --least-new windows that no other
# run has checked or is checking goes on to its result; any other is stopped seconds later, long before
# it has a result, and its folder is removed, so that it counts for nothing. Every seed started is written to
# the screen log with what became of it. The coverage itself is judged by `make drc-review` over the
# seeds kept, from their reports.

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import drc_windows  # noqa: E402

parser = argparse.ArgumentParser(description="Runs sign-off's drc check under further seeds, kept by their draw")
parser.add_argument("--config", default="signoff/flexen_dba_spare.toml")
parser.add_argument("--out", default="build/drc_review", help="folder of the review's runs")
parser.add_argument("--seeds", required=True, help="first and last seed to try, as FIRST-LAST")
parser.add_argument("--jobs", type=int, default=4, help="cores of each run")
parser.add_argument("--decks", type=int, default=3, help="kept runs at a time, beside the screens")
parser.add_argument("--screens", type=int, default=6, help="runs waiting for their draw at a time")
parser.add_argument("--least-new", type=int, default=3, help="unchecked windows a draw must hold to be kept")
parser.add_argument("--late-least-new", type=int, default=2, help="the same, once few windows are left")
parser.add_argument("--late-below", type=int, default=40, help="unchecked windows at which the late bar applies")
parser.add_argument("--target", type=float, default=96.0, help="share of the die after which no seed is started")
parser.add_argument("--stop-file", default=None, help="no seed is started while this file exists")
parser.add_argument("--log", default=None, help="screen log (default OUT/screen.log)")
parser.add_argument("--least-free-gb", type=float, default=20.0, help="free disk below which no seed is started")
parser.add_argument("--require", default=None, help="only these windows count, one 'column row' a line")
parser.add_argument("--checked", nargs="*", default=[], help="other finished runs whose windows count as checked")
parser.add_argument("--adopt", nargs="*", default=[], help="seeds whose runs were started elsewhere and go on")
arguments = parser.parse_args()

log_path = arguments.log or os.path.join(arguments.out, "screen.log")
first, _, last = arguments.seeds.partition("-")
seeds = list(range(int(first), int(last or first) + 1))

# Seeds that an earlier screen stopped drew the same windows then: they are not started again
if os.path.isfile(log_path):
    with open(log_path) as stream:
        stopped = {int(match.group(1)) for match in re.finditer(r"seed (\d+): draw .*; stopped and removed", stream.read())}
    seeds = [seed for seed in seeds if seed not in stopped]


def say(text):
    line = f"{time.strftime('%H:%M:%S')} {text}"
    print(line, flush=True)
    with open(log_path, "a") as stream:
        stream.write(line + "\n")


def draw(folder):
    """The places of a run's windows, or None while it has not written them all."""
    if not os.path.isfile(os.path.join(folder, "drc", "window0.log.cmd")):
        return None
    places = set()
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        place, _, _, _ = drc_windows.window_place(path)
        places.add(place)
    return places


die_windows = None
checked = set()
done = [folder for folder in sorted(glob.glob(os.path.join(arguments.out, "*")))
        if os.path.isdir(folder) and os.path.isfile(os.path.join(folder, "report.json"))] + arguments.checked
with concurrent.futures.ProcessPoolExecutor(4) as pool:
    for places in pool.map(draw, done):
        if places:
            checked |= places
# With a list of required windows only those count, and a draw that holds one unchecked is kept
required = None
if arguments.require:
    problems = []
    required = drc_windows.read_windows(arguments.require, problems)
    if problems:
        sys.exit("; ".join(problems))
    checked &= required
say(f"start: {len(checked)} windows checked by the runs in {arguments.out}"
    + (f", of {len(required)} required" if required is not None else ""))

# Runs: seed -> {"folder", "process", "kept"}
running = {}
for seed in arguments.adopt:
    running[int(seed)] = {"folder": os.path.join(arguments.out, f"seed_{seed}"), "process": None, "kept": False,
                          "started": time.time()}


def finished(run):
    if run["process"] is not None:
        return run["process"].poll() is not None
    return os.path.isfile(os.path.join(run["folder"], "report.json"))


def stop(run):
    # The run's deck processes are in its process group and may outlive it by a moment
    for sig in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(run["process"].pid, sig)
        except ProcessLookupError:
            pass
        try:
            run["process"].wait(timeout=30)
        except subprocess.TimeoutExpired:
            pass
        time.sleep(2)
    for attempt in range(10):
        if subprocess.run(["rm", "-rf", run["folder"], run["folder"] + ".log"]).returncode == 0:
            return
        time.sleep(3)
    raise RuntimeError(f"{run['folder']}: not removed")


def share():
    if required is not None:
        return 100.0 * len(checked) / len(required)
    return 100.0 * len(checked) / 450


while True:
    # Runs that finished or drew their windows
    for seed, run in list(running.items()):
        if finished(run):
            status = "no report"
            report = os.path.join(run["folder"], "report.json")
            if os.path.isfile(report):
                with open(run["folder"] + ".log") as stream:
                    status = (stream.read().strip().splitlines() or ["empty log"])[-1][:60]
            if not run["kept"]:
                places = draw(run["folder"]) if os.path.isfile(report) else None
                if places and required is not None:
                    places &= required
                new = len(places - checked) if places else 0
                if places:
                    checked |= places
                say(f"seed {seed}: ended before its draw was read, {new} new windows; {status}")
            else:
                say(f"seed {seed}: ended; {status}")
            # The run's copy of the final database is not read again: only its report and windows are
            shutil.rmtree(os.path.join(run["folder"], "layout"), ignore_errors=True)
            del running[seed]
            continue
        if run["kept"]:
            continue
        try:
            places = draw(run["folder"])
        except (RuntimeError, ValueError) as error:
            say(f"seed {seed}: draw not read ({error}), read again")
            continue
        if places is None:
            continue
        if required is not None:
            places &= required
        new = len(places - checked)
        left = 450 - len(checked)
        bar = arguments.least_new if left > arguments.late_below else arguments.late_least_new
        if required is not None:
            bar = 1
        if run["process"] is None or new >= bar:
            run["kept"] = True
            checked |= places
            say(f"seed {seed}: draw of {len(places)} windows, {new} unchecked; kept "
                f"({len(checked)} windows, {share():.1f}%, once the kept runs end)")
        else:
            stop(run)
            del running[seed]
            say(f"seed {seed}: draw of {len(places)} windows, {new} unchecked, bar {bar}; stopped and removed")

    kept = sum(1 for run in running.values() if run["kept"])
    screening = len(running) - kept
    halt = share() >= (100.0 if required is not None else arguments.target) or (arguments.stop_file and os.path.exists(arguments.stop_file))
    if shutil.disk_usage(arguments.out).free < arguments.least_free_gb * 1e9:
        halt = True
    if not halt and seeds and screening < arguments.screens and kept <= arguments.decks:
        seed = seeds.pop(0)
        folder = os.path.join(arguments.out, f"seed_{seed}")
        if os.path.exists(folder):
            continue
        with open(folder + ".log", "w") as stream:
            process = subprocess.Popen(["signoff", "run", arguments.config, "--only", "drc", "--seed", str(seed),
                                        "-j", str(arguments.jobs), "--out", folder],
                                       stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        running[seed] = {"folder": folder, "process": process, "kept": False, "started": time.time()}
        say(f"seed {seed}: started")
        continue
    if not running and (halt or not seeds):
        break
    time.sleep(5)

say(f"end: {len(checked)} windows ({share():.1f}%) checked or being checked by the runs kept")
