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


def window_centre(path):
    """Centre of the region that every layer of a window shares."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    left, bottom, right, upper = None, None, None, None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        left = box.left if left is None else max(left, box.left)
        bottom = box.bottom if bottom is None else max(bottom, box.bottom)
        right = box.right if right is None else min(right, box.right)
        upper = box.top if upper is None else min(upper, box.top)
    if left is None or left >= right or bottom >= upper:
        fail(f"{path} has no region that its layers share")
    return round((left + right) / 2, 1), round((bottom + upper) / 2, 1)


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
        centres = {window_centre(path) for path in files}
        if len(centres) != len(files):
            fail(f"{folder} has {len(files)} windows but {len(centres)} distinct centres")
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
