#!/usr/bin/env python3
"""Model self-checks"""

import filecmp
import os
import sys
import tempfile
from fractions import Fraction

import numpy as np

import gen_cases
import lra_channels as channels
import lra_check as check
import lra_model as model

# The 2 LSB bound holds only for well-conditioned channels (see the error study)
CONDITION_LIMIT = 10.0
QR_BOUND = 1.0


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("pass  %s" % name, flush=True)
        else:
            self.failed += 1
            print("FAIL  %s %s" % (name, detail), flush=True)


def value(a):
    return Fraction(a[0]) * Fraction(2) ** a[1]


def normal(a):
    return a == (0, 0) or (1 << 17) <= a[0] < (1 << 18)


def ulp(a):
    return Fraction(2) ** a[1]


def random_float(rng):
    if rng.random() < 0.05:
        return (0, 0)
    return (int(rng.integers(1 << 17, 1 << 18)), int(rng.integers(-60, 40)))


def check_round_trips(checks, rng):
    ok = True
    for _ in range(200):
        h = [[(int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048)))
              for _ in range(4)] for _ in range(4)]
        ok &= model.unpack_matrix(model.pack_matrix(h)) == h
    checks.expect("matrix word round trip", ok)

    ok = True
    for _ in range(200):
        r = [[(int(rng.integers(-8192, 8192)), 0 if i == j else int(rng.integers(-8192, 8192)))
              if j >= i else (0, 0) for j in range(4)] for i in range(4)]
        order = [int(x) for x in rng.permutation(4)]
        tag, last, delta = int(rng.integers(4096)), int(rng.integers(2)), int(rng.integers(1024))
        word = model.pack_qr(r, order, tag, last, delta)
        fields = model.unpack_qr(word)
        ok &= word >> 255 == 0
        ok &= (fields["r"], fields["order"], fields["tag"], fields["last"],
               fields["delta"]) == (r, order, tag, last, delta)
    checks.expect("QR word round trip", ok)

    ok = True
    for _ in range(200):
        r = [[(int(rng.integers(-2048, 2048)), 0 if i == j else int(rng.integers(-2048, 2048)))
              if j >= i else (0, 0) for j in range(4)] for i in range(4)]
        t = [[(int(rng.integers(-16, 16)), int(rng.integers(-16, 16))) for _ in range(4)]
             for _ in range(4)]
        order = [int(x) for x in rng.permutation(4)]
        tag = int(rng.integers(4096))
        word = model.pack_result(tag, order, t, r)
        fields = model.unpack_result(word)
        ok &= word >> 372 == 0
        ok &= (fields["tag"], fields["order"], fields["t"], fields["r"]) == (tag, order, t, r)
        out = model.pack_tile_out(word, 1, 13, 70)
        fields = model.unpack_tile_out(out)
        ok &= out >> 383 == 0
        ok &= (fields["result"], fields["last"], fields["zero_pivots"],
               fields["saturations"]) == (word, 1, 13, 63)
    checks.expect("result word and tile output round trip", ok)

    # fixed bit positions from the interface chapter
    h = [[(0, 0)] * 4 for _ in range(4)]
    h[1][0] = (1, 0)
    h[0][1] = (0, -1)
    checks.expect("matrix word bit positions",
                  model.pack_matrix(h) == (1 << 24) | (0xFFF << 108))
    checks.expect("order field", model.pack_order([1, 0, 3, 2]) == 0b10110001)


def check_float_ops(checks, rng):
    ok = True
    for _ in range(2000):
        x = int(rng.integers(0, 1 << 40)) >> int(rng.integers(0, 40))
        e = int(rng.integers(-40, 40))
        a = model.norm(x, e)
        exact = Fraction(x) * Fraction(2) ** e
        ok &= normal(a) and value(a) <= exact and (x == 0 or exact - value(a) < ulp(a))
    checks.expect("norm truncates to 18 bits", ok)

    ok_mul = ok_add = ok_lt = ok_recip = ok_sqrt = True
    for _ in range(2000):
        a, b = random_float(rng), random_float(rng)
        exact = value(a) * value(b)
        c = model.fmul(a, b)
        ok_mul &= normal(c) and value(c) <= exact and (exact == 0 or exact - value(c) < ulp(c))

        exact = value(a) + value(b)
        c = model.fadd(a, b)
        ok_add &= normal(c) and value(c) <= exact and exact - value(c) < 3 * ulp(c)

        ok_lt &= model.flt(a, b) == (value(a) < value(b))
        ok_lt &= not model.flt(a, a)

        c = model.frecip(a)
        if a[0]:
            exact = 1 / value(a)
            ok_recip &= normal(c) and value(c) <= exact and exact - value(c) < 2 * ulp(c)
        else:
            ok_recip &= c == (0, 0)

        c = model.fsqrt(a)
        ok_sqrt &= normal(c) and value(c) ** 2 <= value(a) and \
            (a[0] == 0 or value(a) < (value(c) + ulp(c)) ** 2)
    checks.expect("fmul against exact products", ok_mul)
    checks.expect("fadd against exact sums", ok_add)
    checks.expect("flt against exact comparison", ok_lt)
    checks.expect("frecip against exact reciprocals", ok_recip)
    checks.expect("fsqrt against exact roots", ok_sqrt)

    ok = True
    for x in list(range(1, 300)) + [int(v) for v in rng.integers(1, 1 << 18, 500)]:
        mant, length = model.nrecip(x)
        approx = Fraction(mant, 1 << (17 + length))
        ok &= approx <= Fraction(1, x) and Fraction(1, x) - approx < Fraction(1, 1 << (16 + length))
    checks.expect("nrecip against exact reciprocals", ok)

    checks.expect("rnd rounds halves up",
                  [model.rnd(v, 1) for v in (-3, -1, 1, 3)] == [-1, 0, 1, 2])
    checks.expect("sat clamps and reports",
                  model.sat(600, 10) == (511, True) and model.sat(-512, 10) == (-512, False))


def check_known_values(checks):
    # load of r00 = 100, r01 = 90 by hand: 2**35 // 204800 = 167772
    r = gen_cases.r_matrix(gen_cases.ODD_BOTH)
    tile = model.tile_load(r)
    checks.expect("load of 90 / 100", tile.u[0][1] == (90 * 167772 >> 12, 0) == (3686, 0))
    checks.expect("load weight", tile.d[0] == model.norm(10000, 0))

    for (name, r, order, delta), expected in zip(
            gen_cases.tile_directed_words()[:3], ([1, 1], [1, 0], [0, 1])):
        tile, steps = model.tile_reduce(r, delta)
        first = [int(steps[0]["swap"]), int(steps[1]["swap"])]
        checks.expect("first odd phase, %s" % name, first == expected, str(first))

    # zero pivots: one at load and one swap with B = 0
    h = channels.from_columns([[512, 0, 0, 0], [1024, 0, 0, 0], [0, 1024, 0, 0],
                               [0, 0, 1024, 0]])
    r, order, qr_zero, _ = model.sorted_qr(h)
    tile, steps = model.tile_reduce(r, 0x300)
    zero_swaps = sum(1 for step in steps if step.get("params", {}).get("zero_pivot"))
    checks.expect("h2 = 2 h1 gives a zero pivot at load and a swap with B = 0",
                  r[1][1] == (0, 0) and tile.zero_pivots == 2 and zero_swaps == 1,
                  "%s %d %d" % (r[1][1], tile.zero_pivots, zero_swaps))


def check_decompositions(checks, rng):
    worst_qr = 0.0
    worst = 0.0
    over = 0
    unimodular = True
    for _ in range(300):
        h = channels.iid(rng)
        r, order, _, _ = model.sorted_qr(h)
        reference = check.positive_qr(check.to_complex(h)[:, order])
        difference = check.upper(r) - reference
        worst_qr = max(worst_qr, np.abs(difference.real).max(), np.abs(difference.imag).max())

        result = check.check_matrix(h)
        unimodular &= result["unimodular"]
        if result["saturations"]:
            continue
        if np.linalg.cond(check.to_complex(h)) < CONDITION_LIMIT:
            worst = max(worst, result["error"])
        else:
            over += result["error"] > check.ERROR_BOUND_LSB
    checks.expect("H P = Q R after sorted QR within %.1f QR units" % QR_BOUND,
                  worst_qr <= QR_BOUND, "worst %.2f" % worst_qr)
    checks.expect("T unimodular", unimodular)
    checks.expect("H P T = Q R within %.0f output LSBs (condition below %.0f)" % (
        check.ERROR_BOUND_LSB, CONDITION_LIMIT), worst <= check.ERROR_BOUND_LSB,
        "worst %.2f" % worst)
    print("      worst %.2f LSB; %d of the others above %.0f LSBs" % (
        worst, over, check.ERROR_BOUND_LSB), flush=True)


def check_vectors(checks, cases):
    with tempfile.TemporaryDirectory() as directory:
        saved = sys.stdout
        sys.stdout = open(os.devnull, "w")
        try:
            gen_cases.main(["--out", directory])
        finally:
            sys.stdout.close()
            sys.stdout = saved
        names = sorted(name for name in os.listdir(directory))
        missing = [name for name in names if not os.path.exists(os.path.join(cases, name))]
        _, mismatch, errors = filecmp.cmpfiles(directory, cases, names, shallow=False)
    checks.expect("committed vectors match the model", not (missing or mismatch or errors),
                  "differ: %s" % " ".join(missing + mismatch + errors))

    # top vectors replayed through the stream model
    ok = True
    for name in ("directed", "short_block"):
        lines = read_hex(os.path.join(cases, name + ".mat"))
        expected = read_hex(os.path.join(cases, name + ".res"))
        delta = read_hex(os.path.join(cases, name + ".delta"))[0]
        matrices = [(model.unpack_matrix(word & ((1 << 384) - 1)), (word >> 384) & 0xFFF,
                     (word >> 396) & 1) for word in lines]
        results, _ = model.run_stream(matrices, delta)
        ok &= results == expected
    checks.expect("top vectors replay", ok)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def main(argv=None):
    cases = gen_cases.CASES
    if argv and argv[0] == "--cases":
        cases = argv[1]
    rng = np.random.default_rng(7)
    checks = Checks()
    check_round_trips(checks, rng)
    check_float_ops(checks, rng)
    check_known_values(checks)
    check_decompositions(checks, rng)
    check_vectors(checks, cases)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
