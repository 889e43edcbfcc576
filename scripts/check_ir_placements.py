#!/usr/bin/env python3
# Static IR drop at each tile placement

import argparse
import csv
import re
import sys
from pathlib import Path


def read_voltages(path):
    """Voltage of each instance terminal, as rows of (instance, x, y, volts)."""
    rows = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
    if not rows:
        raise ValueError(f"{path} holds no voltages")
    return rows


def supply_of(folder, net, default):
    """The supply that the solver used, where its log states it."""
    for log in sorted(Path(folder).glob(f"{net}*.log")):
        match = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)", log.read_text(errors="replace"))
        if match:
            return float(match.group(1)), str(log)
    return default, "the default"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--tile-ir", required=True, help="ir folder of the tile's sign-off run")
    parser.add_argument("--instances", nargs="+", default=[f"u_tile_{index}" for index in range(8)])
    parser.add_argument("--rails", nargs="+", default=["VDD:power", "VSS:ground"])
    parser.add_argument("--supply", type=float, default=0.7, help="volts, where no log states it")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the check over that of the runs")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--nominal", type=float, default=0.7, help="volts that the limit is a share of")
    args = parser.parse_args()

    limit_mv = 10.0 * args.limit_pct * args.nominal
    passed = failed = 0
    worst = None

    # Every voltage file must be there before any rail is judged
    files = {}
    for rail in args.rails:
        net = rail.partition(":")[0]
        for level, folder in (("top", args.top_ir), ("tile", args.tile_ir)):
            files[net, level] = Path(folder) / f"{net}.voltage.csv"
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        print(f"FAIL: cannot run: missing {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    for rail in args.rails:
        net, _, kind = rail.partition(":")
        print(f"== {net}")
        try:
            top_rows = read_voltages(files[net, "top"])
            tile_rows = read_voltages(files[net, "tile"])
        except (KeyError, ValueError) as error:
            print(f"FAIL {net}: cannot run: {error}")
            failed += 1
            continue

        # Drops against the supply of a power rail and against zero on ground
        top_supply, top_source = supply_of(args.top_ir, net, args.supply) if kind == "power" else (0.0, "ground")
        tile_supply, tile_source = supply_of(args.tile_ir, net, args.supply) if kind == "power" else (0.0, "ground")
        print(f"   reference {top_supply:g} V at the top ({top_source}), {tile_supply:g} V in the tile ({tile_source})")

        # The tile's own drop is its worst cell, from its pins. Adding it to
        # the top's worst drop at each placement covers the mirrored south
        # row too, since the two worst points need not lie together.
        tile_instance, tile_x, tile_y, tile_volts = max(tile_rows, key=lambda row: abs(row[3] - tile_supply))
        tile_mv = 1000.0 * abs(tile_volts - tile_supply)
        print(f"   tile: {tile_mv:.2f} mV at {tile_instance} ({tile_x:g}, {tile_y:g})")

        for instance in args.instances:
            rows = [row for row in top_rows if row[0] == instance]
            if not rows:
                print(f"FAIL {net} {instance}: cannot run: the top's voltages name no terminal of {instance}")
                failed += 1
                continue
            top_mv = 1000.0 * max(abs(row[3] - top_supply) for row in rows)
            total_mv = args.scale * (top_mv + tile_mv)
            share = 100.0 * total_mv / (1000.0 * args.nominal)
            key = f"ir_{net.lower()}_{instance}_mv"
            print(f"   {instance}: top {top_mv:.2f} mV + tile {tile_mv:.2f} mV, times {args.scale:g}")
            print(f"FIGURE {key} {total_mv:.2f}")
            if worst is None or total_mv > worst[0]:
                worst = (total_mv, share, net, instance)
            if total_mv > limit_mv:
                print(f"FAIL {net} {instance}: {total_mv:.2f} mV ({share:.2f}%) is above {limit_mv:.1f} mV")
                failed += 1
            else:
                print(f"ok   {net} {instance}: {total_mv:.2f} mV ({share:.2f}%) within {limit_mv:.1f} mV")
                passed += 1

    if worst:
        print(f"worst placement: {worst[3]} on {worst[2]}")
        print(f"FIGURE ir_placement_worst_mv {worst[0]:.2f}")
        print(f"FIGURE ir_placement_worst_pct {worst[1]:.2f}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
