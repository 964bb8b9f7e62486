#!/usr/bin/env python3
# DRC window coverage: which of the die's 10 um windows the sign-off DRC runs have judged
#
# The sign-off DRC of a large block runs the deck on a drawn share of the die's windows, one draw
# per seed, and writes each window's clip as drc/windowN.gds in its output folder. This script reads
# those clips, finds the window that each clip was cut around, and counts the windows that at least
# one run judged. It reads the runs' outputs only: it runs no rule.
#
# A clip holds every shape that touches its window grown by a small margin, written whole. Long
# wires and straps reach far beyond the window, but vias do not, so the window is found from the
# span of the clip's small shapes.
#
# Usage: drc_windows.py GDS SEED=FOLDER [SEED=FOLDER ...]
#   GDS     the full layout that the runs read (its hash must match every run's inputs)
#   FOLDER  a signoff run's --out folder, with the seed that it ran under
# Exit status 1 on anything unread or inconsistent, 0 otherwise; the count of windows not yet judged is
# printed, and --complete turns a gap into exit status 1.

import argparse
import hashlib
import json
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM2 = 0.01


def fail(text):
    print(f"drc_windows: FAIL: {text}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def outline(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return tops[0].dbbox()


def clip_centre(path):
    """The centre of the span of a clip's small shapes, in um."""
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in tops[0].begin_shapes_rec(index).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() * box.height() <= SMALL_UM2:
                centre = box.center()
                xs.append(centre.x)
                ys.append(centre.y)
    if len(xs) < 20:
        fail(f"{path} holds {len(xs)} small shapes, too few to place it")
    xs.sort()
    ys.sort()
    # Trim the tails: the nearest tap cell is added to each clip and may stand apart
    low, high = len(xs) // 100, len(xs) - 1 - len(xs) // 100
    return (xs[low] + xs[high]) / 2, (ys[low] + ys[high]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("runs", nargs="+", metavar="SEED=FOLDER")
    parser.add_argument("--complete", action="store_true", help="fail unless every window was judged")
    args = parser.parse_args()

    gds = pathlib.Path(args.gds)
    if not gds.is_file() or gds.stat().st_size == 0:
        fail(f"{gds} is missing or empty")
    gds_hash = digest(gds)
    die = outline(gds)
    columns, lines = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    total = columns * lines
    pitch_x, pitch_y = die.width() / columns, die.height() / lines
    print(f"drc_windows: {gds} ({gds_hash[:12]}), die {die.width():.2f} x {die.height():.2f} um, "
          f"{columns} x {lines} = {total} windows")

    judged = {}
    for entry in args.runs:
        match = re.fullmatch(r"(\d+)=(.+)", entry)
        if not match:
            fail(f"{entry} is not SEED=FOLDER")
        seed, folder = int(match.group(1)), pathlib.Path(match.group(2))
        report_path = folder / "report.json"
        if not report_path.is_file():
            fail(f"{report_path} is missing")
        report = json.loads(report_path.read_text())
        check = report.get("checks", {}).get("drc")
        if check is None:
            fail(f"{report_path} has no drc check")
        if check.get("status") != "pass":
            print(f"drc_windows: seed {seed}: the drc check's status is {check.get('status')}")
        ran_on = [note for note in check.get("notes", []) if "windows" in note]
        ran = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", " ".join(ran_on))
        if not ran:
            fail(f"{report_path} does not say how many windows the deck ran on")
        count, of = int(ran.group(1)), int(ran.group(2))
        if of != total:
            fail(f"{report_path} counts {of} windows, the GDS gives {total}")
        inputs = {pathlib.Path(path).name: value for path, value in report.get("inputs", {}).items()}
        if inputs.get(gds.name) != gds_hash:
            fail(f"seed {seed} ran on a GDS of hash {str(inputs.get(gds.name))[:12]}, not {gds_hash[:12]}")
        clips = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if len(clips) != count:
            fail(f"{folder}/drc holds {len(clips)} clips, the report says {count}")
        squares = set()
        for clip in clips:
            x, y = clip_centre(clip)
            column, line = int((x - die.left) // pitch_x), int((y - die.bottom) // pitch_y)
            offset = max(abs(x - die.left - (column + 0.5) * pitch_x), abs(y - die.bottom - (line + 0.5) * pitch_y))
            if not (0 <= column < columns and 0 <= line < lines) or offset > 0.25 * min(pitch_x, pitch_y):
                fail(f"{clip} is centred at ({x:.2f}, {y:.2f}), which is no window's centre")
            squares.add((column, line))
        if len(squares) != count:
            fail(f"seed {seed}: {count} clips give only {len(squares)} distinct windows")
        new = squares - set(judged)
        for square in squares:
            judged.setdefault(square, seed)
        print(f"drc_windows: seed {seed}: {count} windows, {len(new)} not judged before, "
              f"{len(judged)} of {total} judged so far")

    missing = sorted(set((i, j) for i in range(columns) for j in range(lines)) - set(judged))
    print(f"drc_windows: {len(judged)} of {total} windows judged, {len(missing)} not judged")
    for column, line in missing:
        x, y = die.left + column * pitch_x, die.bottom + line * pitch_y
        print(f"drc_windows: not judged: window ({column}, {line}) at {x:.2f} {y:.2f} {x + pitch_x:.2f} {y + pitch_y:.2f} um")
    if args.complete and missing:
        fail(f"{len(missing)} windows were not judged")


if __name__ == "__main__":
    main()
