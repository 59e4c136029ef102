#!/usr/bin/env python3
"""Count the die windows that sign-off's DRC draws covered, over several runs."""
import argparse
import collections
import glob
import sys

import klayout.db as db


def window_of(path, pitch_x, pitch_y, columns, rows):
    # A clip keeps some full-length rails and straps, so its window is the
    # one that most layers clipped to about one window agree on.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index).to_dtype(layout.dbu)
        if box.empty() or box.width() > 1.4 * pitch_x or box.height() > 1.4 * pitch_y:
            continue
        if box.width() < 0.9 * pitch_x or box.height() < 0.9 * pitch_y:
            continue
        centre = box.center()
        votes[(int(centre.x // pitch_x), int(centre.y // pitch_y))] += 1
    if votes:
        return votes.most_common(1)[0][0]
    return window_by_shapes(layout, pitch_x, pitch_y, columns, rows)


def window_by_shapes(layout, pitch_x, pitch_y, columns, rows, halo=0.3):
    # Over the SRAM row no layer is cut to one window. Every shape of a clip
    # touches its window, so take the window that most shapes touch, and
    # only if it leads the next one clearly.
    top = layout.top_cell()
    touches = collections.Counter()
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            shapes.next()
            if box.width() > 0.5 * columns * pitch_x and box.height() > 0.5 * rows * pitch_y:
                continue
            for x in range(max(0, int((box.left - halo) // pitch_x)), min(columns - 1, int((box.right + halo) // pitch_x)) + 1):
                for y in range(max(0, int((box.bottom - halo) // pitch_y)), min(rows - 1, int((box.top + halo) // pitch_y)) + 1):
                    touches[(x, y)] += 1
    ranked = touches.most_common(2)
    if not ranked or (len(ranked) == 2 and ranked[0][1] < 1.5 * ranked[1][1]):
        return None
    return ranked[0][0]


def name_list(windows):
    # Column and row from the die's lower left corner, both from 0.
    return " ".join(f"c{x}r{y}" for x, y in sorted(windows, key=lambda w: (w[1], w[0]))) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--list", action="store_true",
                        help="also print each folder's new windows and the windows still unchecked")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    pitch_x = args.die[0] / args.grid[0]
    pitch_y = args.die[1] / args.grid[1]
    union = set()
    unplaced = 0
    for folder in args.folders:
        clips = sorted(glob.glob(folder + "/window*.gds"))
        if not clips:
            sys.exit(f"drc_windows: no window clips in {folder}")
        windows = set()
        for path in clips:
            window = window_of(path, pitch_x, pitch_y, args.grid[0], args.grid[1])
            if window is None:
                unplaced += 1
            else:
                windows.add(window)
        print(f"drc_windows: {folder}: {len(clips)} clips, {len(windows)} windows placed, "
              f"{len(windows - union)} not in an earlier folder")
        if args.list:
            print(f"drc_windows: {folder}: new " + name_list(windows - union))
        union |= windows
    total = args.grid[0] * args.grid[1]
    print(f"drc_windows: {len(union)} of {total} windows covered, {unplaced} clips not placed")
    if args.list:
        unchecked = {(x, y) for x in range(args.grid[0]) for y in range(args.grid[1])} - union
        print(f"drc_windows: unchecked ({len(unchecked)}) " + name_list(unchecked))


if __name__ == "__main__":
    main()
