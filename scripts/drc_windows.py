#!/usr/bin/env python3
"""Count the die windows that sign-off's DRC draws covered, over several runs."""
import argparse
import collections
import glob
import sys

import klayout.db as db


def window_of(path, pitch_x, pitch_y):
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
    return votes.most_common(1)[0][0] if votes else None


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
            window = window_of(path, pitch_x, pitch_y)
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
