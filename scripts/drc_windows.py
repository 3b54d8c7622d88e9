#!/usr/bin/env python3
"""Which of the die's DRC windows a sign-off DRC run drew.

The sign-off's drc check clips the final GDS into windows on a grid over the
die and runs the deck on a draw of them; each clip is left in its drc folder
as windowN.gds. This script reads every clip of each run given, takes the
clip's centre from the extent of its M7 shapes in x and its M6 shapes in y
(the power straps, which cross every window from edge to edge, while cells
and macros are kept whole and stand over the edge), and bins the centre on
the die's grid of windows. It prints the windows of each run, how many are
new against the runs before it, and the union.

    python3 scripts/drc_windows.py default=build/signoff/amadora_rob/drc \
        seed11=build/signoff/drc_seed11/drc

A folder without clips, or a clip without M6 or M7 shapes, stops the script
with an error, since its windows can't be told.
"""
import argparse
import glob
import os
import re
import sys

DIE_X_UM = 369.792
DIE_Y_UM = 207.360
COLUMNS = 37
ROWS = 21
LAYER_X = (70, 0)   # M7, vertical straps: the clip's extent in x
LAYER_Y = (60, 0)   # M6, horizontal straps: the clip's extent in y


def clip_window(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in (LAYER_X, LAYER_Y):
        index = layout.find_layer(*layer)
        if index is None:
            raise ValueError(f"{path}: no layer {layer[0]}/{layer[1]}")
        box = top.dbbox_per_layer(index)
        if box.empty():
            raise ValueError(f"{path}: no shapes on layer {layer[0]}/{layer[1]}")
        boxes.append(box)
    centre_x = (boxes[0].left + boxes[0].right) / 2.0
    centre_y = (boxes[1].bottom + boxes[1].top) / 2.0
    column = int(centre_x // (DIE_X_UM / COLUMNS))
    row = int(centre_y // (DIE_Y_UM / ROWS))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise ValueError(f"{path}: centre {centre_x:.1f}, {centre_y:.1f} um lies off the die")
    return column, row


def run_windows(folder):
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
    if not clips:
        raise ValueError(f"{folder}: no window clips")
    return [clip_window(clip) for clip in clips]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER")
    args = parser.parse_args()
    seen = set()
    try:
        for entry in args.runs:
            name, _, folder = entry.partition("=")
            if not folder:
                raise ValueError(f"{entry}: expected NAME=FOLDER")
            windows = run_windows(folder)
            distinct = set(windows)
            new = distinct - seen
            seen |= distinct
            print(f"{name}: {len(windows)} clips, {len(distinct)} distinct windows, "
                  f"{len(new)} not drawn by the runs before")
    except (ValueError, OSError, RuntimeError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    total = COLUMNS * ROWS
    print(f"union: {len(seen)} of {total} windows; {total - len(seen)} never drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
