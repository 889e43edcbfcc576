#!/usr/bin/env python3
# Static IR drop at each tile placement

import argparse
import csv
import json
import re
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CannotRun(Exception):
    pass


def read_voltages(path):
    """Voltage of each instance terminal, as rows of (instance, x, y, volts)."""
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, skipinitialspace=True)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise CannotRun(f"{path} does not begin with the columns {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise CannotRun(f"cannot read line {number} of {path}: {','.join(row)}") from None
    if not rows:
        raise CannotRun(f"{path} holds no voltages")
    return rows


def solver_report(folder, net):
    """Supply and worst drop that the solver's log states, in volts."""
    logs = sorted(Path(folder).glob(f"{net}*.log"))
    if not logs:
        raise CannotRun(f"{folder} has no solver log for {net}")
    for log in logs:
        text = log.read_text(errors="replace")
        supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
        worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
        if supply and worst:
            try:
                return float(supply.group(1)), float(worst.group(1)), log
            except ValueError:
                raise CannotRun(f"cannot read the supply or the worst drop in {log}") from None
    raise CannotRun(f"no log of {net} in {folder} states the supply and the worst drop")


def worst_of(rows, supply, path, stated):
    """The row of the worst drop, which must be the drop that the log states."""
    row = max(rows, key=lambda row: abs(row[3] - supply))
    found = abs(row[3] - supply)
    if abs(found - stated) > 0.006 * stated + 1e-6:
        raise CannotRun(f"the worst drop in {path} is {1000 * found:.3f} mV, where its log states "
                        f"{1000 * stated:.3f} mV: the file is cut or from another run")
    return row


def tile_feed(report):
    """How sign-off fed the tile's grid, from the note of its ir check."""
    try:
        notes = json.loads(Path(report).read_text())["checks"]["ir"]["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read the ir check of {report}: {error}") from None
    for note in notes:
        if note.startswith("static, with ideal supplies:"):
            return note.partition(":")[2].strip()
    raise CannotRun(f"{report} does not say how the tile's grid was fed")


def list_pending(pending, path):
    """Lines for the pending list, on the screen and added to a file."""
    if not pending:
        return
    print("for the pending list:")
    lines = [f"{key:<28} {text}" for key, text in pending]
    print("\n".join(lines))
    if path:
        with open(path, "a") as stream:
            stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--tile-ir", required=True, help="ir folder of the tile's sign-off run")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", default="anemone_lra")
    parser.add_argument("--instances", nargs="+", default=[f"u_tile_{index}" for index in range(8)])
    parser.add_argument("--rails", nargs="+", default=["VDD:power", "VSS:ground"])
    parser.add_argument("--scale", type=float, default=1.25, help="power of the check over that of the runs")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--nominal", type=float, default=0.7, help="volts that the limit is a share of")
    parser.add_argument("--pending", help="file to which the lines for the pending list are added")
    args = parser.parse_args()

    limit_mv = 10.0 * args.limit_pct * args.nominal
    passed = failed = 0
    pending = []
    worst = None

    def judge(key, drop_mv, text):
        nonlocal passed, failed
        share = 100.0 * drop_mv / (1000.0 * args.nominal)
        print(f"FIGURE {key}_mv {drop_mv:.2f}")
        if drop_mv > limit_mv:
            print(f"FAIL {key}: {drop_mv:.2f} mV ({share:.2f}%) is above {limit_mv:.1f} mV")
            pending.append((key, f"{drop_mv:.2f} mV ({share:.2f}% of {args.nominal:g} V) at {args.scale:g} times peak, "
                                 f"against {limit_mv:.1f} mV; {text}"))
            failed += 1
        else:
            print(f"ok   {key}: {drop_mv:.2f} mV ({share:.2f}%) within {limit_mv:.1f} mV")
            passed += 1

    try:
        # Every input must be there before any rail is judged
        files = {}
        for rail in args.rails:
            net = rail.partition(":")[0]
            for level, folder in (("top", args.top_ir), ("tile", args.tile_ir)):
                files[net, level] = Path(folder) / f"{net}.voltage.csv"
        missing = [str(path) for path in [*files.values(), Path(args.tile_report)] if not path.is_file()]
        if missing:
            raise CannotRun(f"missing {', '.join(missing)}")

        # The tile's own drop counts from its feed points
        # Fed over the whole length of its M6 pins, the tile's run leaves out
        # the M6 between the top's M7 crossings, which then lies in neither
        # level's figure.
        feed = tile_feed(args.tile_report)
        print(f"the tile's grid was fed {feed}")
        if re.search(r"over its \d+ pin shapes", feed):
            print("FAIL ir_lra_tile_feed: the tile's drop is from its whole M6 pins, not from the M7 crossings")
            pending.append(("ir_lra_tile_feed", f"the tile's IR run was fed {feed}, so the M6 between the "
                                                "top's M7 crossings lies in neither level's figure"))
            failed += 1

        names = {"top": [], "tile": []}
        for rail in args.rails:
            net, _, kind = rail.partition(":")
            if kind not in ("power", "ground"):
                raise CannotRun(f"the rail {rail} is neither power nor ground")
            print(f"== {net}")
            top_rows = read_voltages(files[net, "top"])
            tile_rows = read_voltages(files[net, "tile"])
            print(f"   {len(top_rows)} terminals at the top, {len(tile_rows)} in the tile")
            for level, rows in (("top", top_rows), ("tile", tile_rows)):
                names[level].append({row[0] for row in rows})
                if len(names[level]) > 1 and names[level][-1] != names[level][0]:
                    raise CannotRun(f"the {level}'s rails name different instances: a voltage file is cut")

            # Drops against the solver's supply, zero on ground
            top_supply, top_stated, top_log = solver_report(args.top_ir, net)
            tile_supply, tile_stated, tile_log = solver_report(args.tile_ir, net)
            if (kind == "ground") != (top_supply == 0.0 and tile_supply == 0.0):
                raise CannotRun(f"{net} is a {kind} rail, but the solver's supply is {top_supply:g} V at the top "
                                f"and {tile_supply:g} V in the tile")
            print(f"   reference {top_supply:g} V at the top ({top_log.name}), {tile_supply:g} V in the tile ({tile_log.name})")

            # The tile's worst cell
            tile_instance, tile_x, tile_y, tile_volts = worst_of(tile_rows, tile_supply, files[net, "tile"], tile_stated)
            tile_mv = 1000.0 * abs(tile_volts - tile_supply)
            print(f"   tile: {tile_mv:.2f} mV at {tile_instance} ({tile_x:g}, {tile_y:g})")
            worst_of(top_rows, top_supply, files[net, "top"], top_stated)

            # The top's own cells and SRAMs
            own = [row for row in top_rows if row[0] not in args.instances]
            if not own:
                raise CannotRun(f"the top's voltages of {net} name no cell of its own")
            own_instance, own_x, own_y, own_volts = max(own, key=lambda row: abs(row[3] - top_supply))
            own_mv = 1000.0 * abs(own_volts - top_supply)
            print(f"   {args.top}: {own_mv:.2f} mV at {own_instance} ({own_x:g}, {own_y:g}), times {args.scale:g}")
            judge(f"ir_{net.lower()}_{args.top}", args.scale * own_mv, f"worst at {own_instance}")

            # Each placement: the top's worst feed point and the tile's worst
            # cell. The two need not lie together, so the sum bounds the drop
            # whichever way the tile is turned, the mirrored south row too.
            for instance in args.instances:
                rows = [row for row in top_rows if row[0] == instance]
                if not rows:
                    raise CannotRun(f"the top's voltages of {net} name no terminal of {instance}")
                _, feed_x, feed_y, feed_volts = max(rows, key=lambda row: abs(row[3] - top_supply))
                top_mv = 1000.0 * abs(feed_volts - top_supply)
                total_mv = args.scale * (top_mv + tile_mv)
                among = f", the worst of {len(rows)} terminals" if len(rows) > 1 else ""
                print(f"   {instance}: top {top_mv:.2f} mV at ({feed_x:g}, {feed_y:g}){among}"
                      f" + tile {tile_mv:.2f} mV, times {args.scale:g}")
                judge(f"ir_{net.lower()}_{instance}", total_mv, f"top {top_mv:.2f} mV + tile {tile_mv:.2f} mV at peak")
                if worst is None or total_mv > worst[0]:
                    worst = (total_mv, net, instance)
    except CannotRun as error:
        print(f"FAIL: cannot run: {error}")
        list_pending(pending, args.pending)
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    if worst:
        print(f"worst placement: {worst[2]} on {worst[1]}")
        print(f"FIGURE ir_placement_worst_mv {worst[0]:.2f}")
        print(f"FIGURE ir_placement_worst_pct {100.0 * worst[0] / (1000.0 * args.nominal):.2f}")

    list_pending(pending, args.pending)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
