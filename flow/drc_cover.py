#!/usr/bin/env python3
"""Sign-off's drc over several seeds until their windows cover the whole die."""

import argparse
import json
import math
import os
import re
import signal
import subprocess
import sys
import time

from check_gds_layers import layer_map

WINDOW_UM = 10.0
# Vias reach up to 0.63 um past their window in a clip, so a margin of 0.9 um still tells
# neighbouring windows apart
CLIP_MARGIN_UM = 0.9
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
PLACES_SHOWN = 10


class Unreadable(Exception):
    pass


def via_numbers(technology):
    numbers = layer_map(technology)
    return sorted(number for name, number in numbers.items() if re.fullmatch(r"V[1-9]", name))


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise Unreadable(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict) or "status" not in check:
        raise Unreadable(f"{path} has no drc check")
    return report, check


def window_counts(check, folder):
    for note in check.get("notes", []):
        found = WINDOW_NOTE.search(note)
        if found:
            return int(found.group(1)), int(found.group(2))
    raise Unreadable(f"{folder}/report.json: no note gives the number of windows drawn")


def die_grid(top):
    box = top.dbbox()
    columns = math.ceil(box.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(box.height() / WINDOW_UM - 1e-6)
    return box, columns, rows


def place_window(path, vias, db):
    """Column and row of the die window whose clip a window GDS holds."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die, columns, rows = die_grid(top)
    shapes = db.Region()
    for number in vias:
        index = layout.find_layer(number, 0)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    if shapes.is_empty():
        raise Unreadable(f"{path}: no via, so its window can't be placed")
    found = shapes.bbox().to_dtype(layout.dbu)
    width = die.width() / columns
    height = die.height() / rows

    def fits(low, high, origin, pitch, count):
        return [index for index in range(count)
                if low >= origin + index * pitch - CLIP_MARGIN_UM
                and high <= origin + (index + 1) * pitch + CLIP_MARGIN_UM]

    across = fits(found.left, found.right, die.left, width, columns)
    up = fits(found.bottom, found.top, die.bottom, height, rows)
    if len(across) != 1 or len(up) != 1:
        raise Unreadable(f"{path}: vias over {found} fit {len(across)} x {len(up)} windows, not one")
    return (across[0], up[0]), (die, columns, rows)


def beyond_stock(check, folder):
    """Rules that fail beyond the stock ones, with their markers from violations.txt."""
    rules = [item["name"].split("/", 1)[1] for item in check.get("items", [])
             if item.get("name", "").startswith("rule/") and item.get("status") != "pass"]
    markers = {rule: [] for rule in rules}
    if not rules:
        return markers
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing, so the failing rules can't be placed")
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            box = tuple(float(value) for value in fields[1:])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
        if fields[0] in markers:
            markers[fields[0]].append(box)
    return markers


def read_run(folder, vias, db):
    """Verdict, markers and windows of one finished run; problems go in 'errors'."""
    run = {"folder": folder, "errors": [], "windows": [], "drawn": None, "status": "unread",
           "violations": None, "stock": None, "beyond": {}, "grid": None}
    try:
        report, check = read_report(folder)
    except Unreadable as error:
        run["errors"].append(str(error))
        return run
    run["status"] = check["status"]
    figures = report.get("figures", {})
    run["violations"] = figures.get("drc_violations")
    run["stock"] = figures.get("drc_stock_markers")
    if run["violations"] is None:
        run["errors"].append(f"{folder}/report.json has no drc_violations figure")
    failed = [item.get("name", "?") for item in check.get("items", []) if item.get("status") != "pass"]
    if check["status"] != "pass":
        run["errors"].append(f"drc {check['status']}: " + (", ".join(failed) or "no failed item named"))
    try:
        run["beyond"] = beyond_stock(check, folder)
    except Unreadable as error:
        run["errors"].append(str(error))

    # Windows: drc/windowK.gds for K in draw order, each a clip of the die around one window
    try:
        drawn, total = window_counts(check, folder)
        run["drawn"] = drawn
        drc = os.path.join(folder, "drc")
        names = os.listdir(drc) if os.path.isdir(drc) else []
        numbers = sorted(int(found.group(1)) for found in
                         (re.fullmatch(r"window(\d+)\.gds", name) for name in names) if found)
        if not numbers:
            raise Unreadable(f"{drc}: no window files")
        if numbers != list(range(drawn)):
            raise Unreadable(f"{drc}: window files {numbers[0]}..{numbers[-1]} ({len(numbers)}), "
                             f"the report gives {drawn}")
        missing = [number for number in numbers if f"window{number}.lyrdb" not in names]
        if missing:
            raise Unreadable(f"{drc}: no deck report (lyrdb) for windows {missing}")
        places = []
        for number in numbers:
            place, grid = place_window(os.path.join(drc, f"window{number}.gds"), vias, db)
            if run["grid"] and grid[1:] != run["grid"][1:]:
                raise Unreadable(f"{drc}: window{number}.gds has another die")
            run["grid"] = grid
            places.append(place)
        _, columns, rows = run["grid"]
        if columns * rows != total:
            raise Unreadable(f"{drc}: the die splits into {columns} x {rows} windows, the report gives {total}")
        if len(set(places)) != len(places):
            raise Unreadable(f"{drc}: a window is drawn twice")
        run["windows"] = places
    except (Unreadable, OSError) as error:
        run["errors"].append(str(error))
    return run


def launch(seed, args, logs):
    out = os.path.join(args.out, f"seed_{seed}")
    command = ["signoff", "run", args.config, "-j", str(args.threads), "--only", "drc",
               "--seed", str(seed), "-D", f"flow={args.flow}", "--out", out]
    log = open(os.path.join(logs, f"seed_{seed}.log"), "w")
    log.write(" ".join(command) + "\n")
    log.flush()
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    return {"seed": seed, "process": process, "log": log, "start": time.time(), "out": out}


def signal_group(job, number):
    try:
        os.killpg(job["process"].pid, number)
    except ProcessLookupError:
        pass


def stop(running):
    for job in running.values():
        signal_group(job, signal.SIGTERM)


def probe(seeds, args, vias, db):
    """Windows that each seed draws, read from its clips as soon as a run has written them; the
    run is then stopped, so a probe gives no verdict."""
    folder = os.path.join(args.out, "plan")
    os.makedirs(folder, exist_ok=True)
    drawn = {}
    pending = list(seeds)
    running = {}
    while pending or running:
        while pending and len(running) < args.jobs:
            seed = pending.pop(0)
            out = os.path.join(folder, f"seed_{seed}")
            command = ["signoff", "run", args.config, "-j", "1", "--only", "drc", "--seed", str(seed),
                       "-D", f"flow={args.flow}", "--out", out]
            log = open(os.path.join(folder, f"seed_{seed}.log"), "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            running[seed] = {"process": process, "log": log, "out": out, "start": time.time(), "seen": (-1, 0)}
        time.sleep(2)
        for seed, job in list(running.items()):
            drc = os.path.join(job["out"], "drc")
            names = os.listdir(drc) if os.path.isdir(drc) else []
            clips = sorted(int(found.group(1)) for found in
                           (re.fullmatch(r"window(\d+)\.gds", name) for name in names) if found)
            started = any(name.endswith(".lyrdb") for name in names)
            count, steady = job["seen"]
            steady = steady + 1 if len(clips) == count else 0
            job["seen"] = (len(clips), steady)
            finished = job["process"].poll() is not None
            if not (clips and started and steady >= 3) and not finished:
                if time.time() - job["start"] > 600:
                    signal_group(job, signal.SIGKILL)
                    job["log"].close()
                    del running[seed]
                    raise Unreadable(f"seed {seed}: no window clips after 600 s")
                continue
            signal_group(job, signal.SIGTERM)
            job["process"].wait()
            job["log"].close()
            del running[seed]
            if clips != list(range(len(clips))):
                raise Unreadable(f"seed {seed}: window clips {clips[:3]}... are not numbered from 0")
            drawn[seed] = {place_window(os.path.join(drc, f"window{number}.gds"), vias, db)[0] for number in clips}
            grid = place_window(os.path.join(drc, "window0.gds"), vias, db)[1]
            args.grid = grid
            print(f"drc_cover: seed {seed} draws {len(drawn[seed])} windows (probe)", flush=True)
    return drawn


def plan(args, vias, db):
    """Seeds whose windows cover the die, chosen greedily from probed seeds."""
    drawn = probe(list(range(1, args.plan + 1)), args, vias, db)
    _, columns, rows = args.grid
    every = {(column, row) for column in range(columns) for row in range(rows)}
    chosen, covered = [], set()
    while covered != every:
        best = max(sorted(drawn), key=lambda seed: len(drawn[seed] - covered))
        if not drawn[best] - covered:
            missing = sorted(every - covered)
            raise Unreadable(f"{args.plan} probed seeds leave {len(missing)} windows undrawn, such as {missing[0]}")
        chosen.append(best)
        covered |= drawn[best]
    print(f"drc_cover: seeds {' '.join(map(str, chosen))} cover all {len(every)} windows "
          f"({args.plan} probed)", flush=True)
    return chosen


def run_seeds(args, vias, db):
    os.makedirs(args.out, exist_ok=True)
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)
    queue = list(dict.fromkeys(args.seeds))
    extra = max(queue, default=0) + 1
    while len(queue) < args.budget:
        queue.append(extra)
        extra += 1
    queue = queue[:args.budget]

    runs, running, covered, total, halted = [], {}, set(), None, False
    try:
        while running or (queue and not halted and (total is None or len(covered) < total)):
            while queue and len(running) < args.jobs and not halted and (total is None or len(covered) < total):
                job = launch(queue.pop(0), args, logs)
                running[job["process"].pid] = job
                print(f"drc_cover: seed {job['seed']} started, out {job['out']}", flush=True)
            pid, status, usage = os.wait4(-1, os.WNOHANG)
            if pid == 0:
                for job in running.values():
                    late = time.time() - job["start"] - args.timeout
                    if late > 0 and not job.get("timed_out"):
                        signal_group(job, signal.SIGTERM)
                        job["timed_out"] = True
                    elif late > 120:
                        signal_group(job, signal.SIGKILL)
                time.sleep(10)
                continue
            job = running.pop(pid, None)
            if job is None:
                continue
            job["log"].close()
            run = read_run(job["out"], vias, db)
            run["seed"] = job["seed"]
            run["seconds"] = time.time() - job["start"]
            run["peak_mb"] = usage.ru_maxrss / 1024
            run["exit"] = os.waitstatus_to_exitcode(status)
            if job.get("timed_out"):
                signal_group(job, signal.SIGKILL)
                run["errors"].insert(0, f"stopped after {args.timeout:.0f} s")
            elif run["exit"] != 0:
                run["errors"].insert(0, f"signoff exited with {run['exit']}")
            runs.append(run)
            if run["grid"]:
                total = run["grid"][1] * run["grid"][2]
            covered.update(run["windows"])
            if not run["windows"]:
                halted = True
            print(f"drc_cover: seed {run['seed']} {run['status']}, {len(run['windows'])} windows, "
                  f"{len(covered)} covered, {run['seconds'] / 60:.1f} min", flush=True)
    finally:
        stop(running)
    return runs


def name(run):
    if run.get("seed") is not None:
        return str(run["seed"])
    return os.path.basename(run["folder"].rstrip("/"))


def window_at(x, y, grid):
    die, columns, rows = grid
    column = min(int((x - die.left) / (die.width() / columns)), columns - 1)
    row = min(int((y - die.bottom) / (die.height() / rows)), rows - 1)
    return column, row


def write_report(runs, args, path):
    runs = sorted(runs, key=lambda run: (run.get("seed") is None, run.get("seed") or 0, run["folder"]))
    grids = {run["grid"][1:] for run in runs if run["grid"]}
    errors = []
    if len(grids) > 1:
        errors.append(f"runs disagree on the die's windows: {sorted(grids)}")
    grid = next((run["grid"] for run in runs if run["grid"]), None)
    total = grid[1] * grid[2] if grid else None

    lines = [f"DRC coverage of the die by sign-off's drc windows ({args.config})"]
    if args.flow:
        lines.append(f"Database: {args.flow}")
    if grid:
        die, columns, rows = grid
        lines.append(f"Die: {die.width():.3f} x {die.height():.3f} um, split into {columns} x {rows} = {total} "
                     f"windows of {die.width() / columns:.3f} x {die.height() / rows:.3f} um "
                     f"(column, row from the lower left)")
        lines.append("Each run's drc/windowK.gds is the clip of one window, which is placed by the extent of its vias")
    lines.append("")
    header = f"{'seed':>5} {'drawn':>6} {'new':>4} {'verdict':>8} {'beyond stock':>13} {'stock':>7} {'coverage':>9}"
    timed = any("seconds" in run for run in runs)
    if timed:
        header += f" {'time (min)':>11} {'peak (MB)':>10}"
    lines += [header, "-" * len(header)]
    covered, first = set(), {}
    for run in runs:
        label = name(run)
        new = [place for place in run["windows"] if place not in covered]
        covered.update(new)
        for place in new:
            first[place] = label
        beyond = run["violations"] if run["violations"] is not None else "-"
        share = f"{100 * len(covered) / total:.1f}%" if total else "-"
        row = (f"{label:>5} {run['drawn'] if run['drawn'] is not None else '-':>6} {len(new):>4} "
               f"{run['status']:>8} {beyond:>13} {run['stock'] if run['stock'] is not None else '-':>7} {share:>9}")
        if timed:
            row += f" {run['seconds'] / 60:>11.1f} {run['peak_mb']:>10.0f}"
        lines.append(row)
        errors += [f"seed {label}: {error}" for error in run["errors"]]

    lines.append("")
    lines.append("Markers beyond the stock rules:")
    listed = False
    for run in runs:
        for rule, places in run["beyond"].items():
            listed = True
            lines.append(f"  seed {name(run)}: {rule}, {len(places)} markers")
            for place in places[:PLACES_SHOWN]:
                where = ""
                if grid:
                    where = " in window (%d, %d)" % window_at((place[0] + place[2]) / 2, (place[1] + place[3]) / 2, grid)
                lines.append("    " + " ".join(f"{value:.4f}" for value in place) + " um" + where)
            if len(places) > PLACES_SHOWN:
                lines.append(f"    and {len(places) - PLACES_SHOWN} more in {run['folder']}/drc/violations.txt")
    if not listed:
        lines.append("  none")

    if grid:
        lines += ["", "Seed that first drew each window (top row first, '.' for none):"]
        for row in reversed(range(grid[2])):
            lines.append(" ".join(f"{first.get((column, row), '.')!s:>3}" for column in range(grid[1])))

    complete = total is not None and len(covered) == total
    if total is None:
        errors.append("no run gave the die's windows")
    elif not complete:
        errors.append(f"{total - len(covered)} of {total} windows not drawn by {len(runs)} seeds")
    lines.append("")
    if total:
        covering = []
        union = set()
        for run in runs:
            if len(union) == total:
                break
            union.update(run["windows"])
            covering.append(name(run))
        lines.append(f"Coverage: {len(covered)} of {total} windows ({100 * len(covered) / total:.1f}%)"
                     + (f", whole die with {len(covering)} seeds: {' '.join(covering)}" if complete else ""))
    lines += [f"Error: {error}" for error in errors]
    lines.append("DRC COVER " + ("FAIL" if errors else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not errors


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/lart.toml")
    parser.add_argument("--flow", help="flow folder with the final database and GDS")
    parser.add_argument("--out", help="folder for the seeds' run folders and logs")
    parser.add_argument("--seeds", type=int, nargs="*", default=[1])
    parser.add_argument("--budget", type=int, default=40, help="most seeds to run")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds for one run")
    parser.add_argument("--tally", nargs="+", metavar="FOLDER", help="read finished run folders, run nothing")
    parser.add_argument("--plan", type=int, default=0,
                        help="probe seeds 1 to N for the windows that they draw, then run only a set that covers the die")
    parser.add_argument("--layers", default=os.path.join(kit, "KLayout", "asap7.lyt"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        sys.exit("drc_cover: the klayout Python module is missing")
    vias = via_numbers(args.layers)
    if not vias:
        sys.exit(f"drc_cover: {args.layers} maps no via layer")

    if args.tally:
        runs = []
        for folder in args.tally:
            run = read_run(folder, vias, db)
            found = re.fullmatch(r"seed_(\d+)", os.path.basename(folder.rstrip("/")))
            if found:
                run["seed"] = int(found.group(1))
            runs.append(run)
    else:
        if not args.flow or not args.out:
            sys.exit("drc_cover: --flow and --out are needed to run seeds")
        for name in ("6_final.odb", "6_final.gds"):
            if not os.path.isfile(os.path.join(args.flow, name)):
                sys.exit(f"drc_cover: {args.flow}/{name} is missing")
        if args.plan:
            try:
                args.seeds = plan(args, vias, db)
            except Unreadable as error:
                sys.exit(f"drc_cover: {error}")
            args.budget = len(args.seeds)
        # A terminated script must still stop its runs, which sit in their own sessions
        signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))
        runs = run_seeds(args, vias, db)
    passed = write_report(runs, args, args.report)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
