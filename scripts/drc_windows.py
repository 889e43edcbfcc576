"""Windows of the die that sign-off's DRC runs have drawn."""

import argparse
import glob
import os
import re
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
    return cell, (round(die.width(), 3), round(die.height(), 3), round(die.left, 3), round(die.bottom, 3))


def block_outlines(def_path, lef_path):
    """Outlines of the hardened blocks that a DEF places, in um."""
    sizes = {}
    macro = None
    with open(lef_path) as stream:
        for line in stream:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        fail(f"{lef_path} has no MACRO with a SIZE")

    # Read the units and the placed instances of those macros
    units = None
    outlines = []
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found and found.group(2) in sizes:
                if units is None:
                    fail(f"{def_path} places {found.group(1)} before it gives its units")
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(found.group(3)) / units
                y = int(found.group(4)) / units
                outlines.append((found.group(1), x, y, x + width, y + height))
            if line.startswith("NETS"):
                break
    if not outlines:
        fail(f"{def_path} places no instance of {', '.join(sorted(sizes))}")
    return outlines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as sign-off's note gives")
    parser.add_argument("--blocks", nargs=2, metavar=("DEF", "LEF"),
                        help="also count the windows over the blocks of LEF that DEF places")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    # Collect each run's windows
    drawn = set()
    dies = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            fail(f"{folder} holds no window")
        centres = set()
        for path in files:
            cell, die = window_cell(path, args.windows)
            centres.add(cell)
            dies.add(die)
        if len(centres) != len(files):
            fail(f"{folder} has {len(files)} windows but {len(centres)} distinct cells")
        new = len(centres - drawn)
        drawn |= centres
        print(f"{folder}: {len(files)} windows, {new} not drawn before, "
              f"{len(drawn)} of {args.windows} so far ({100.0 * len(drawn) / args.windows:.1f}%)")

    # Report the share of the die
    if len(dies) != 1:
        fail(f"the windows come from {len(dies)} different dies: {sorted(dies)}")
    die_size = dies.pop()
    if len(drawn) > args.windows:
        fail(f"{len(drawn)} distinct windows exceed the die's {args.windows}")
    print(f"drawn: {len(drawn)} of {args.windows} windows ({100.0 * len(drawn) / args.windows:.1f}%)")

    # Split the count between the blocks and the rest of the die
    # A window belongs to a block when its centre lies inside the block.
    if args.blocks:
        outlines = block_outlines(*args.blocks)
        columns, rows = die_grid(die_size[0], die_size[1], args.windows)
        pitch_x = die_size[0] / columns
        pitch_y = die_size[1] / rows

        def over_block(cell):
            x = die_size[2] + (cell[0] + 0.5) * pitch_x
            y = die_size[3] + (cell[1] + 0.5) * pitch_y
            return any(left <= x <= right and bottom <= y <= top for _, left, bottom, right, top in outlines)

        cells = [(column, row) for column in range(columns) for row in range(rows)]
        inside = [cell for cell in cells if over_block(cell)]
        if not inside or len(inside) == len(cells):
            fail(f"the {len(outlines)} blocks cover {len(inside)} of {len(cells)} windows")
        drawn_inside = len([cell for cell in drawn if over_block(cell)])
        outside = len(cells) - len(inside)
        print(f"over the {len(outlines)} blocks: {drawn_inside} of {len(inside)} windows "
              f"({100.0 * drawn_inside / len(inside):.1f}%)")
        print(f"elsewhere: {len(drawn) - drawn_inside} of {outside} windows "
              f"({100.0 * (len(drawn) - drawn_inside) / outside:.1f}%)")


if __name__ == "__main__":
    main()
