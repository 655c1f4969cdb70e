"""Which windows of the die the sign-off command's DRC runs checked. Each
window's clip stays in the run's drc folder as window*.gds; its M5 extent
gives the column and its M6 extent the row of a grid of equal windows over
the die. Run with the Python that has the klayout module."""
import argparse
import glob
import sys

import klayout.db as db

M5, M6 = 50, 60


def window_cells(folder, columns, rows):
    clips = sorted(glob.glob(f"{folder}/window*.gds"))
    if not clips:
        sys.exit(f"no window clips in {folder}")
    cells = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        die = top.dbbox()
        centres = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = top.dbbox_per_layer(index)
            if info.datatype == 0 and info.layer in (M5, M6) and not box.empty():
                centres[info.layer] = box.center()
        if M5 not in centres or M6 not in centres:
            sys.exit(f"{clip} has no M5 or M6 shape to place it by")
        column = int(centres[M5].x / (die.width() / columns))
        row = int(centres[M6].y / (die.height() / rows))
        cells.add((column, row))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=17)
    parser.add_argument("--rows", type=int, default=9)
    parser.add_argument("--find", action="append", default=[], help="COLUMN,ROW of a window to look for")
    arguments = parser.parse_args()
    union = set()
    for folder in arguments.folders:
        cells = window_cells(folder, arguments.columns, arguments.rows)
        union |= cells
        print(f"{folder}: {len(cells)} windows")
    print(f"together: {len(union)} of {arguments.columns * arguments.rows} windows")
    for wanted in arguments.find:
        column, row = (int(value) for value in wanted.split(","))
        found = [folder for folder in arguments.folders
                 if (column, row) in window_cells(folder, arguments.columns, arguments.rows)]
        print(f"window ({column}, {row}): " + (", ".join(found) if found else "not checked"))


main()
