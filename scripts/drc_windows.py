#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : DRC windows covered by several sign-off runs
# ============================================================================
"""Reads the drc folder and report of each sign-off run given, finds the
die window that each checked window file covers, and prints the windows
covered by the runs together, with the judged markers of each run.

A window is placed on the die's grid by the small shapes that it holds
(cells, vias and short wires): the grid tile with most of their centres. A
window whose best tile holds less than half as many again as the next is
counted as covering nothing. Exit 1 where the runs together cover less than
the required share, where a run has no drc report or window files, where its
drc check did not pass, or where a window can't be placed."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY_LAYER = 235
SMALL_UM       = 2.0
WINDOW_UM      = 10.0
CLEAR_RATIO    = 1.5


def small_shape_centres(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres = []
    die = None
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        boundary = layout.get_info(index).layer == BOUNDARY_LAYER
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if boundary:
                die = box
            elif box.width() < SMALL_UM and box.height() < SMALL_UM:
                centres.append((box.center().x, box.center().y))
            shapes.next()
    return die, centres


def place_window(path, columns, rows):
    die, centres = small_shape_centres(path)
    if die is None or not centres:
        return None, None, 0.0
    width = die.width() / columns
    height = die.height() / rows
    counts = {}
    for x, y in centres:
        tile = (min(int(x / width), columns - 1), min(int(y / height), rows - 1))
        counts[tile] = counts.get(tile, 0) + 1
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    best, count = ranked[0]
    second = ranked[1][1] if len(ranked) > 1 else 0
    ratio = count / second if second else math.inf
    return die, best, ratio


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"FAIL {folder}: no report.json")
    with open(report_path) as source:
        report = json.load(source)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        sys.exit(f"FAIL {folder}: the report has no drc check")
    checked = total = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            checked, total = int(match.group(1)), int(match.group(2))
    if checked is None:
        sys.exit(f"FAIL {folder}: no window count among the drc notes")
    figures = drc.get("figures", {})
    if "drc_violations" not in figures:
        sys.exit(f"FAIL {folder}: the drc check gives no drc_violations figure")
    markers = figures["drc_violations"]["value"]
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(files) != checked:
        sys.exit(f"FAIL {folder}: {len(files)} window files for {checked} checked windows")
    return drc["status"], markers, checked, total, files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--require", type=float, default=90.0, help="share of windows, percent")
    parser.add_argument("--map", action="store_true", help="print the die's windows, north up")
    parser.add_argument("runs", nargs="+", help="sign-off output folders")
    options = parser.parse_args()

    covered = {}
    die_windows = None
    failed = False
    print(f"{'run':40} {'drc':5} {'markers':>7} {'windows':>7} {'placed':>6} {'new':>5}")
    for folder in options.runs:
        status, markers, checked, total, files = read_run(folder)
        if die_windows is None:
            die_windows = total
        elif total != die_windows:
            sys.exit(f"FAIL {folder}: {total} die windows, not {die_windows}")
        if status != "pass":
            failed = True
        die = None
        placed = set()
        for path in files:
            if die is None:
                probe, _ = small_shape_centres(path)
                if probe is None:
                    sys.exit(f"FAIL {path}: no die boundary")
                die = probe
                columns = math.ceil(die.width() / WINDOW_UM)
                rows = math.ceil(die.height() / WINDOW_UM)
                if columns * rows != total:
                    sys.exit(f"FAIL {folder}: a {columns} x {rows} grid is not the {total} windows of the report")
            _, tile, ratio = place_window(path, columns, rows)
            if tile is None:
                sys.exit(f"FAIL {path}: no shapes to place the window by")
            if ratio < CLEAR_RATIO:
                print(f"  {os.path.basename(path)}: tile {tile} not clear (ratio {ratio:.2f}), counted as nothing")
                continue
            if tile in placed:
                sys.exit(f"FAIL {path}: tile {tile} is already checked in the same run")
            placed.add(tile)
        new = placed - set(covered)
        for tile in placed:
            covered[tile] = covered.get(tile, 0) + 1
        print(f"{folder:40} {status:5} {markers:7} {checked:7} {len(placed):6} {len(new):5}")

    if options.map:
        print("draws a window was checked in, 0 for none, west edge left, north edge up")
        for row in range(rows - 1, -1, -1):
            print("".join(str(min(covered.get((column, row), 0), 9)) for column in range(columns)))
    share = 100.0 * len(covered) / die_windows
    print(f"covered {len(covered)} of {die_windows} windows ({share:.1f}%), required {options.require:.1f}%")
    if failed:
        print("DRC WINDOWS FAIL a run's drc check did not pass")
        return 1
    if share < options.require:
        print("DRC WINDOWS FAIL coverage below the required share")
        return 1
    print("DRC WINDOWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
