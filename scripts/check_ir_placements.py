#!/usr/bin/env python3
# Static IR drop at each tile placement

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BRANCH_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
MIRRORS = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}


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
    """Supply, worst drop and total power that the solver's log states, and its resistor count."""
    logs = sorted(Path(folder).glob(f"{net}*.log"))
    if not logs:
        raise CannotRun(f"{folder} has no solver log for {net}")
    for log in logs:
        text = log.read_text(errors="replace")
        supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
        worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
        power = re.search(r"Total power\s*:\s*(\S+)\s*W", text)
        resistors = re.search(r"Number of resistors\s*:\s*(\d+)", text)
        if supply and worst and power and resistors:
            try:
                return {"supply": float(supply.group(1)), "worst": float(worst.group(1)),
                        "power": float(power.group(1)), "resistors": int(resistors.group(1)), "log": log}
            except ValueError:
                raise CannotRun(f"cannot read the supply, the worst drop or the power in {log}") from None
    raise CannotRun(f"no log of {net} in {folder} states the supply, the worst drop, the power and the resistors")


def worst_of(rows, supply, path, stated):
    """The row of the worst drop, which must be the drop that the log states."""
    row = max(rows, key=lambda row: abs(row[3] - supply))
    found = abs(row[3] - supply)
    if abs(found - stated) > 0.006 * stated + 1e-6:
        raise CannotRun(f"the worst drop in {path} is {1000 * found:.3f} mV, where its log states "
                        f"{1000 * stated:.3f} mV: the file is cut or from another run")
    return row


def read_feed_points(path, net):
    """Feed points of one rail from the tile's sources, as (layer, x, y) in um."""
    try:
        points = tomllib.loads(Path(path).read_text())["power"]["sources"][net]
        points = [(str(layer), float(x), float(y)) for layer, x, y in points]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read the feed points of {net} in {path}: {error}") from None
    if not points:
        raise CannotRun(f"{path} has no feed points of {net}")
    return points


def read_branch_currents(path, layer, resistors):
    """Current into each node of one layer, summed over its branches, keyed by y and x in nm."""
    currents = {}
    count = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != BRANCH_COLUMNS:
            raise CannotRun(f"{path} does not begin with the columns {', '.join(BRANCH_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(BRANCH_COLUMNS):
                    raise ValueError
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                current = float(row[6])
                if not current >= 0.0:
                    raise ValueError
            except ValueError:
                raise CannotRun(f"cannot read line {number} of {path}: {','.join(row)}") from None
            # Sum the branches at each node
            # The file gives magnitudes only. A feed node sits at the supply,
            # so all its branches carry current away from it (towards it on
            # ground), and their sum is what it feeds.
            count += 1
            for end_layer, x, y in ends:
                if end_layer == layer:
                    key = (round(1000 * y), round(1000 * x))
                    currents[key] = currents.get(key, 0.0) + current
    if count != resistors:
        raise CannotRun(f"{path} holds {count} branches, where its log states {resistors}: the file is cut "
                        "or from another run")
    return currents


def crossing_currents(points, currents, path, snap):
    """Current of each feed point, at the nearest node of its strap, as (amperes, x, y)."""
    strips = {}
    for y, x in currents:
        strips.setdefault(y, []).append(x)
    crossings = []
    for layer, x, y in points:
        row = strips.get(round(1000 * y))
        if not row:
            raise CannotRun(f"{path} has no {layer} node on the strap of the feed point ({x:g}, {y:g})")
        # Take the nearest node of the strap, which the solver feeds; in t13
        # it lay up to 0.27 um from the feed point.
        node = min(row, key=lambda node_x: abs(node_x - 1000 * x))
        if abs(node - 1000 * x) > 1000 * snap:
            raise CannotRun(f"{path} has no {layer} node within {snap:g} um of the feed point ({x:g}, {y:g})")
        current = currents[round(1000 * y), node]
        if current <= 0.0:
            raise CannotRun(f"{path} gives no current at the feed point ({x:g}, {y:g})")
        crossings.append((current, x, y))
    return crossings


def read_outline(path):
    """Width and height of a DEF's die and its fences, as name and box, in um."""
    units = size = None
    regions = []
    inside = False
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                size = (x1 - x0, y1 - y0)
            if line.startswith("REGIONS"):
                inside = True
                continue
            if line.startswith("END REGIONS") or line.startswith("COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if inside and match and units:
                regions.append((match.group(1), *(int(value) / units for value in match.groups()[1:])))
    if size is None:
        raise CannotRun(f"{path} states no die area")
    if not regions:
        raise CannotRun(f"{path} has no fences")
    return size, regions


def read_placements(path, instances):
    """Origin in um and orientation of each tile instance, from a DEF."""
    placements = {}
    units = None
    pattern = re.compile(r"\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.match(line)
            if match and units and match.group(1) in instances:
                placements[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
            if line.startswith("END COMPONENTS"):
                break
    missing = [instance for instance in instances if instance not in placements]
    if missing:
        raise CannotRun(f"{path} does not place {', '.join(missing)}")
    return placements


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


def tile_power(report):
    """Power of the tile's run in mW, from its figures."""
    try:
        return float(json.loads(Path(report).read_text())["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read the power of {report}: {error}") from None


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
    parser.add_argument("--tile-feeds", default="signoff/lra_tile_feeds.toml", help="feed points of the tile's run")
    parser.add_argument("--tile-def", help="the tile's final DEF; default: layout/final.def beside --tile-ir")
    parser.add_argument("--top-def", help="the top's final DEF; default: layout/final.def beside --top-ir")
    parser.add_argument("--top", default="anemone_lra")
    parser.add_argument("--instances", nargs="+", default=[f"u_tile_{index}" for index in range(8)])
    parser.add_argument("--rails", nargs="+", default=["VDD:power", "VSS:ground"])
    parser.add_argument("--scale", type=float, default=1.25, help="power of the check over that of the runs")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--nominal", type=float, default=0.7, help="volts that the limit is a share of")
    parser.add_argument("--snap", type=float, default=0.4, help="um from a feed point to its node, at most")
    parser.add_argument("--hottest", type=int, default=5, help="crossings listed per rail")
    parser.add_argument("--pending", help="file to which the lines for the pending list are added")
    args = parser.parse_args()
    tile_def = Path(args.tile_def or Path(args.tile_ir).parent / "layout" / "final.def")
    top_def = Path(args.top_def or Path(args.top_ir).parent / "layout" / "final.def")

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
            files[net, "branches"] = Path(args.tile_ir) / f"{net}.current.csv"
        inputs = [*files.values(), Path(args.tile_report), Path(args.tile_feeds), tile_def, top_def]
        missing = [str(path) for path in inputs if not path.is_file()]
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

        # Read the Givens fences and the placements
        (tile_width, tile_height), fences = read_outline(tile_def)
        band = min(fence[2] for fence in fences)
        print(f"the Givens array: fences {', '.join(fence[0] for fence in fences)}, "
              f"north of y {band:g} um in the tile ({tile_width:g} x {tile_height:g} um)")
        placements = read_placements(top_def, args.instances)
        for instance in args.instances:
            x0, y0, orient = placements[instance]
            if orient not in MIRRORS:
                raise CannotRun(f"{instance} is placed {orient}, which the check cannot turn")

        # Crossing currents from the tile's run
        # The top's run spreads a tile's power evenly over its pins. Static
        # drop is linear in current, so the ratio of the highest crossing
        # current to the mean bounds how far the concentration can raise the
        # top's share at a placement.
        ratios = {}
        hottest = {}
        for rail in args.rails:
            net = rail.partition(":")[0]
            print(f"== crossings of {net}")
            points = read_feed_points(args.tile_feeds, net)
            layers = {point[0] for point in points}
            if len(layers) != 1:
                raise CannotRun(f"the feed points of {net} lie on {', '.join(sorted(layers))}, not on one layer")
            stated = re.search(rf"\b{net} at the (\d+) points", feed)
            if not stated or int(stated.group(1)) != len(points):
                raise CannotRun(f"{args.tile_feeds} has {len(points)} feed points of {net}, but the tile's run "
                                f"was fed {feed}")
            solver = solver_report(args.tile_ir, net)
            currents = read_branch_currents(files[net, "branches"], layers.pop(), solver["resistors"])
            crossings = crossing_currents(points, currents, files[net, "branches"], args.snap)

            # Check the crossings against the rail's whole current
            # The log states the power to three digits, so the report's figure
            # is taken, and the log's must agree with it.
            power_mw = tile_power(args.tile_report)
            if abs(1000 * solver["power"] - power_mw) > 0.005 * power_mw:
                raise CannotRun(f"{solver['log']} states {1000 * solver['power']:.2f} mW, where "
                                f"{args.tile_report} states {power_mw:.2f} mW: the two are from different runs")
            total = sum(crossing[0] for crossing in crossings)
            expected = power_mw / 1000 / args.nominal
            print(f"   {len(crossings)} crossings carry {1000 * total:.3f} mA, and {power_mw:.2f} mW "
                  f"at {args.nominal:g} V draws {1000 * expected:.3f} mA")
            if abs(total - expected) > 0.002 * expected:
                raise CannotRun(f"the crossings of {net} carry {1000 * total:.3f} mA, not the {1000 * expected:.3f} mA "
                                "of the run: the file is altered or a feed point is off its node")

            # The ratio and where the highest lie
            crossings.sort(reverse=True)
            mean = total / len(crossings)
            ratios[net] = crossings[0][0] / mean
            hottest[net] = crossings[0][1:]
            print(f"   highest {1e6 * crossings[0][0]:.2f} uA, mean {1e6 * mean:.2f} uA, ratio {ratios[net]:.2f}")
            north = [crossing[0] for crossing in crossings if crossing[2] >= band]
            print(f"   {len(north)} of the {len(crossings)} crossings lie in the north band and carry "
                  f"{100 * sum(north) / total:.1f}% of the current")
            print(f"FIGURE ir_{net.lower()}_crossing_max_ua {1e6 * crossings[0][0]:.2f}")
            print(f"FIGURE ir_{net.lower()}_crossing_mean_ua {1e6 * mean:.2f}")
            print(f"FIGURE ir_{net.lower()}_crossing_ratio {ratios[net]:.3f}")
            for current, x, y in crossings[:args.hottest]:
                over = [fence[0] for fence in fences if fence[1] <= x <= fence[3] and fence[2] <= y <= fence[4]]
                if over:
                    where = f"north band, over the Givens array ({over[0]})"
                elif y >= band:
                    where = "north band, beside the Givens array"
                else:
                    where = "south of the Givens array"
                print(f"   {1e6 * current:8.2f} uA at ({x:.3f}, {y:.3f}) in the tile, {where}")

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
            top_solver = solver_report(args.top_ir, net)
            tile_solver = solver_report(args.tile_ir, net)
            top_supply, tile_supply = top_solver["supply"], tile_solver["supply"]
            if (kind == "ground") != (top_supply == 0.0 and tile_supply == 0.0):
                raise CannotRun(f"{net} is a {kind} rail, but the solver's supply is {top_supply:g} V at the top "
                                f"and {tile_supply:g} V in the tile")
            print(f"   reference {top_supply:g} V at the top ({top_solver['log'].name}), "
                  f"{tile_supply:g} V in the tile ({tile_solver['log'].name})")

            # The tile's worst cell
            tile_instance, tile_x, tile_y, tile_volts = worst_of(tile_rows, tile_supply, files[net, "tile"],
                                                                 tile_solver["worst"])
            tile_mv = 1000.0 * abs(tile_volts - tile_supply)
            print(f"   tile: {tile_mv:.2f} mV at {tile_instance} ({tile_x:g}, {tile_y:g})")
            worst_of(top_rows, top_supply, files[net, "top"], top_solver["worst"])

            # The top's own cells and SRAMs
            own = [row for row in top_rows if row[0] not in args.instances]
            if not own:
                raise CannotRun(f"the top's voltages of {net} name no cell of its own")
            own_instance, own_x, own_y, own_volts = max(own, key=lambda row: abs(row[3] - top_supply))
            own_mv = 1000.0 * abs(own_volts - top_supply)
            print(f"   {args.top}: {own_mv:.2f} mV at {own_instance} ({own_x:g}, {own_y:g}), times {args.scale:g}")
            judge(f"ir_{net.lower()}_{args.top}", args.scale * own_mv, f"worst at {own_instance}")

            # Each placement: the top's share raised by the ratio, and the
            # tile's worst cell. The two need not lie together, so the sum
            # bounds the drop whichever way the tile is turned.
            ratio = ratios[net]
            for instance in args.instances:
                rows = [row for row in top_rows if row[0] == instance]
                if not rows:
                    raise CannotRun(f"the top's voltages of {net} name no terminal of {instance}")
                _, feed_x, feed_y, feed_volts = max(rows, key=lambda row: abs(row[3] - top_supply))
                top_mv = 1000.0 * abs(feed_volts - top_supply)
                total_mv = args.scale * (ratio * top_mv + tile_mv)
                x0, y0, orient = placements[instance]
                mirror_x, mirror_y = MIRRORS[orient]
                hot_x, hot_y = hottest[net]
                hot_x = x0 + (tile_width - hot_x if mirror_x else hot_x)
                hot_y = y0 + (tile_height - hot_y if mirror_y else hot_y)
                among = f", the worst of {len(rows)} terminals" if len(rows) > 1 else ""
                print(f"   {instance} ({orient}): top {top_mv:.2f} mV at ({feed_x:g}, {feed_y:g}){among} times "
                      f"{ratio:.2f} + tile {tile_mv:.2f} mV, times {args.scale:g}; "
                      f"highest crossing at ({hot_x:.3f}, {hot_y:.3f})")
                judge(f"ir_{net.lower()}_{instance}", total_mv,
                      f"top {top_mv:.2f} mV times {ratio:.2f} + tile {tile_mv:.2f} mV at peak")
                if worst is None or total_mv > worst[0]:
                    worst = (total_mv, net, instance)
    except (CannotRun, OSError, UnicodeDecodeError, csv.Error) as error:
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
