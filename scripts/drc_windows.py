"""Windows of the die that sign-off's DRC runs have drawn."""

import argparse
import glob
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def fail(reason):
    print(f"FAIL: cannot run: {reason}")
    sys.exit(1)


def die_grid(width, height, windows):
    """Columns and rows of the windows, as near the die's aspect as the count allows."""
    pairs = [(columns, windows // columns) for columns in range(1, windows + 1) if windows % columns == 0]
    return min(pairs, key=lambda pair: abs(pair[0] / pair[1] - width / height))


def window_cell(path, windows):
    """Column and row of the die's grid that a window covers."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    centres = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
            continue
        centres.append(box)
    if die is None or not centres:
        fail(f"{path} has no die boundary or no shapes")
    columns, rows = die_grid(die.width(), die.height(), windows)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows

    # Keep the layers that the window cuts to its own size, and drop both
    # straps that run past it and stray cells far smaller than it
    centres = [box.center() for box in centres
               if 0.3 * pitch_x <= box.width() <= 1.6 * pitch_x and 0.3 * pitch_y <= box.height() <= 1.6 * pitch_y]
    if not centres:
        fail(f"{path} has no layer that the window cuts to its size")

    # Take the cell that most layers' centres fall in, since shapes that
    # cross the window, such as straps, reach beyond it on some layers
    votes = {}
    for centre in centres:
        cell = (int((centre.x - die.left) // pitch_x), int((centre.y - die.bottom) // pitch_y))
        votes[cell] = votes.get(cell, 0) + 1
    cell, count = max(votes.items(), key=lambda item: item[1])
    if count * 2 <= len(centres):
        fail(f"{path}: no cell holds most of its layers' centres ({votes})")
    return cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as sign-off's note gives")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    # Collect each run's windows
    drawn = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            fail(f"{folder} holds no window")
        centres = {window_cell(path, args.windows) for path in files}
        if len(centres) != len(files):
            fail(f"{folder} has {len(files)} windows but {len(centres)} distinct cells")
        new = len(centres - drawn)
        drawn |= centres
        print(f"{folder}: {len(files)} windows, {new} not drawn before, "
              f"{len(drawn)} of {args.windows} so far ({100.0 * len(drawn) / args.windows:.1f}%)")

    # Report the share of the die
    if len(drawn) > args.windows:
        fail(f"{len(drawn)} distinct windows exceed the die's {args.windows}")
    print(f"drawn: {len(drawn)} of {args.windows} windows ({100.0 * len(drawn) / args.windows:.1f}%)")


if __name__ == "__main__":
    main()
