#!/usr/bin/env python3
"""Output error of the model against float64"""

import argparse
import sys
import time

import numpy as np

import lra_channels as channels
import lra_check as check
import lra_model as model


CONDITION_EDGES = [1, 10, 30, 100, 1000, np.inf]


def study(name, make, count, delta, rng, worst_inputs, by_condition):
    errors = []
    column_errors = []
    tile_errors = []
    differing = 0
    ties = 0
    widest_margin = 0.0
    excluded = 0
    not_unimodular = 0
    for n in range(count):
        h = make(rng)
        result = check.check_matrix(h, delta)
        if not result["unimodular"]:
            not_unimodular += 1
        if result["disagreements"]:
            differing += 1
            margin = max(item[3] for item in result["disagreements"])
            widest_margin = max(widest_margin, margin)
            ties += margin < check.TIE_MARGIN

        # results with a clamped part leave the check
        if result["saturations"]:
            excluded += 1
            continue
        errors.append(result["error"])
        column_errors.append(result["column_error"])
        tile_errors.append(result["tile_error"])
        condition = np.linalg.cond(check.to_complex(h))
        by_condition.append((condition, result["error"]))
        if not worst_inputs.get(name) or result["error"] > worst_inputs[name][0]:
            worst_inputs[name] = (result["error"], h)
    errors = np.array(errors)
    tile_errors = np.array(tile_errors)
    return {
        "class": name,
        "count": len(errors),
        "mean": errors.mean(),
        "p99": np.percentile(errors, 99),
        "worst": errors.max(),
        "over": int((errors > check.ERROR_BOUND_LSB).sum()),
        "column_worst": max(column_errors),
        "tile_worst": tile_errors.max(),
        "tile_over": int((tile_errors > check.ERROR_BOUND_LSB).sum()),
        "differing": differing,
        "ties": ties,
        "margin": widest_margin,
        "excluded": excluded,
        "not_unimodular": not_unimodular,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(prog="error_study.py")
    parser.add_argument("--count", type=int, default=1000,
                        help="matrices per class")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delta", type=lambda text: int(text, 16),
                        default=model.DELTA_DEFAULT)
    args = parser.parse_args(argv)

    rng = np.random.default_rng(args.seed)
    worst_inputs = {}
    by_condition = []
    rows = []
    start = time.time()
    for name, make in channels.CLASSES.items():
        print("running %s, %d matrices" % (name, args.count), flush=True)
        rows.append(study(name, make, args.count, args.delta, rng, worst_inputs,
                          by_condition))

    # table by class
    header = ("class", "checked", "clamped", "mean", "p99", "worst", ">2",
              "columns", "tile worst", "tile >2", "paths differ", "ties")
    print()
    print("%-16s %7s %7s %6s %6s %7s %5s %7s %10s %7s %12s %5s" % header)
    for row in rows:
        print("%-16s %7d %7d %6.2f %6.2f %7.2f %5d %7.2f %10.2f %7d %12d %5d" % (
            row["class"], row["count"], row["excluded"], row["mean"], row["p99"],
            row["worst"], row["over"], row["column_worst"], row["tile_worst"],
            row["tile_over"], row["differing"], row["ties"]))

    # table by condition number over every class
    print()
    print("%-16s %7s %7s %5s" % ("condition", "checked", "worst", ">2"))
    conditions = np.array(by_condition)
    for low, high in zip(CONDITION_EDGES[:-1], CONDITION_EDGES[1:]):
        chosen = conditions[(conditions[:, 0] >= low) & (conditions[:, 0] < high), 1]
        if len(chosen):
            print("%-16s %7d %7.2f %5d" % ("%g to %g" % (low, high), len(chosen),
                                           chosen.max(), (chosen > check.ERROR_BOUND_LSB).sum()))
    print()
    print("errors in output LSBs, %d matrices per class, delta 0x%03x, seed %d, %.1f s"
          % (args.count, args.delta, args.seed, time.time() - start))
    for row in rows:
        print("widest margin of a differing decision, %s: %.2e" % (row["class"], row["margin"]))

    # show the worst input of each class
    for name, (error, h) in worst_inputs.items():
        print("worst %s, %.2f LSB: %096x" % (name, error, model.pack_matrix(h)))

    failures = sum(row["not_unimodular"] for row in rows)
    if failures:
        print("FAIL: %d results with a T that is not unimodular" % failures)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
