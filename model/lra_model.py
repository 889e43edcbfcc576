#!/usr/bin/env python3
"""anemone-lra reference model"""

import argparse
import sys
from math import isqrt

DELTA_DEFAULT = 0x300
BLOCK_SIZE = 256


# Integer helpers

def sat(x, bits):
    """Clamp x to a signed field; return the value and whether it clamped."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if x > high:
        return high, True
    if x < low:
        return low, True
    return x, False


def rnd(x, shift):
    if shift >= 1:
        return (x + (1 << (shift - 1))) >> shift
    return x << -shift


def shift_signed(x, exponent):
    if exponent >= 0:
        return x << exponent
    return x >> -exponent


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# F18 float operations

FZERO = (0, 0)


def norm(x, e):
    if x == 0:
        return FZERO
    length = x.bit_length()
    if length > 18:
        return (x >> (length - 18), e + length - 18)
    return (x << (18 - length), e + length - 18)


def fmul(a, b):
    return norm(a[0] * b[0], a[1] + b[1])


def fadd(a, b):
    if a[0] == 0:
        return b
    if b[0] == 0:
        return a
    top = max(a[1], b[1])
    return norm((a[0] >> (top - a[1])) + (b[0] >> (top - b[1])), top)


def flt(a, b):
    if a[0] == 0 or b[0] == 0:
        return a[0] < b[0]
    low = min(a[1], b[1])
    return (a[0] << (a[1] - low)) < (b[0] << (b[1] - low))


def frecip(a):
    if a[0] == 0:
        return FZERO
    return norm((1 << 35) // a[0], -35 - a[1])


def fscale(gain, x):
    return shift_signed(x * gain[0], gain[1])


def fsqrt(a):
    mantissa, exponent = a
    if exponent & 1:
        mantissa <<= 1
        exponent -= 1
    return norm(isqrt(mantissa << 18), exponent // 2 - 9)


def fvalue(a):
    return a[0] * 2.0 ** a[1]


def nrecip(x):
    if x == 0:
        return 0, 0
    length = x.bit_length()
    scaled = x << (18 - length)
    return min((1 << 35) // scaled, (1 << 18) - 1), length


# Matrix word

def pack_matrix(h):
    word = 0
    for j in range(4):
        for i in range(4):
            e = 4 * j + i
            word |= to_field(h[i][j][0], 12) << (24 * e)
            word |= to_field(h[i][j][1], 12) << (24 * e + 12)
    return word


def unpack_matrix(word):
    h = [[None] * 4 for _ in range(4)]
    for j in range(4):
        for i in range(4):
            e = 4 * j + i
            h[i][j] = (to_signed(word >> (24 * e), 12),
                       to_signed(word >> (24 * e + 12), 12))
    return h


# Sorted QR

UPPER = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def sorted_qr(h):
    """Return (r, order, zero_pivots, saturations) with r at the QR scale."""
    a = [[(h[i][j][0] << 4, h[i][j][1] << 4) for j in range(4)]
         for i in range(4)]
    remaining = [0, 1, 2, 3]
    order = []
    rr = [[(0, 0)] * 4 for _ in range(4)]
    zero_pivots = 0

    for k in range(4):
        # pick the column of least norm
        norms = {j: sum(a[i][j][0] ** 2 + a[i][j][1] ** 2 for i in range(4))
                 for j in remaining}
        s = min(remaining, key=lambda j: (norms[j], j))
        order.append(s)
        rho = isqrt(norms[s])
        # a root that rounds to a zero diagonal is residue: take it as zero
        if rho < 8:
            rho = 0
        rr[k][s] = (rho, 0)
        if rho == 0:
            zero_pivots += 1
        if k == 3:
            break

        # normalize the pivot column
        mant, length = nrecip(rho)
        q = [(sat((a[i][s][0] * mant) >> (length + 1), 18)[0],
              sat((a[i][s][1] * mant) >> (length + 1), 18)[0])
             for i in range(4)]
        remaining.remove(s)

        # project the other columns
        for j in remaining:
            acc_re = sum(q[i][0] * a[i][j][0] + q[i][1] * a[i][j][1]
                         for i in range(4))
            acc_im = sum(q[i][0] * a[i][j][1] - q[i][1] * a[i][j][0]
                         for i in range(4))
            coef = (acc_re >> 16, acc_im >> 16)
            rr[k][j] = coef
            for i in range(4):
                prod = cmul(q[i], coef)
                a[i][j] = (a[i][j][0] - (prod[0] >> 16),
                           a[i][j][1] - (prod[1] >> 16))

    # round to the QR scale, column k of R is column order[k] of H
    r = [[(0, 0)] * 4 for _ in range(4)]
    saturations = 0
    for k in range(4):
        for col in range(k, 4):
            parts = []
            for part in rr[k][order[col]]:
                value, clamped = sat(rnd(part, 4), 14)
                saturations += clamped
                parts.append(value)
            r[k][col] = tuple(parts)
    return r, order, zero_pivots, saturations


# QR word

def pack_order(order):
    return sum(column << (2 * k) for k, column in enumerate(order))


def unpack_order(field):
    return [(field >> (2 * k)) & 3 for k in range(4)]


def pack_qr(r, order, tag, last, delta):
    word = 0
    for k in range(4):
        word |= to_field(r[k][k][0], 14) << (14 * k)
    for n, (i, j) in enumerate(UPPER):
        base = 56 + 28 * n
        word |= to_field(r[i][j][0], 14) << base
        word |= to_field(r[i][j][1], 14) << (base + 14)
    word |= pack_order(order) << 224
    word |= (tag & 0xFFF) << 232
    word |= (last & 1) << 244
    word |= (delta & 0x3FF) << 245
    return word


def unpack_qr(word):
    r = [[(0, 0)] * 4 for _ in range(4)]
    for k in range(4):
        r[k][k] = (to_signed(word >> (14 * k), 14), 0)
    for n, (i, j) in enumerate(UPPER):
        base = 56 + 28 * n
        r[i][j] = (to_signed(word >> base, 14), to_signed(word >> (base + 14), 14))
    return {
        "r": r,
        "order": unpack_order(word >> 224),
        "tag": (word >> 232) & 0xFFF,
        "last": (word >> 244) & 1,
        "delta": (word >> 245) & 0x3FF,
    }


# Result word

def pack_result(tag, order, t, r):
    word = tag & 0xFFF
    word |= pack_order(order) << 12
    for j in range(4):
        for i in range(4):
            e = 4 * j + i
            word |= to_field(t[i][j][0], 5) << (20 + 10 * e)
            word |= to_field(t[i][j][1], 5) << (25 + 10 * e)
    for k in range(4):
        word |= to_field(r[k][k][0], 12) << (180 + 12 * k)
    for n, (i, j) in enumerate(UPPER):
        base = 228 + 24 * n
        word |= to_field(r[i][j][0], 12) << base
        word |= to_field(r[i][j][1], 12) << (base + 12)
    return word


def unpack_result(word):
    t = [[None] * 4 for _ in range(4)]
    for j in range(4):
        for i in range(4):
            e = 4 * j + i
            t[i][j] = (to_signed(word >> (20 + 10 * e), 5),
                       to_signed(word >> (25 + 10 * e), 5))
    r = [[(0, 0)] * 4 for _ in range(4)]
    for k in range(4):
        r[k][k] = (to_signed(word >> (180 + 12 * k), 12), 0)
    for n, (i, j) in enumerate(UPPER):
        base = 228 + 24 * n
        r[i][j] = (to_signed(word >> base, 12), to_signed(word >> (base + 12), 12))
    return {
        "tag": word & 0xFFF,
        "order": unpack_order(word >> 12),
        "t": t,
        "r": r,
    }


def pack_tile_out(result, last, zero_pivots, saturations):
    return (result | (last & 1) << 372 | (min(zero_pivots, 15) << 373)
            | (min(saturations, 63) << 377))


def unpack_tile_out(word):
    return {
        "result": word & ((1 << 372) - 1),
        "last": (word >> 372) & 1,
        "zero_pivots": (word >> 373) & 0xF,
        "saturations": (word >> 377) & 0x3F,
    }


# Tile

class Tile:
    """Register file of one tile: d as F18, U26 parts, T parts and counts."""

    def __init__(self):
        self.d = [FZERO] * 4
        self.u = [[(0, 0)] * 4 for _ in range(4)]
        self.t = [[(1 if i == j else 0, 0) for j in range(4)] for i in range(4)]
        self.zero_pivots = 0
        self.saturations = 0
        self.clamped_widths = {}

    def copy(self):
        other = Tile()
        other.d = list(self.d)
        other.u = [list(row) for row in self.u]
        other.t = [list(row) for row in self.t]
        other.zero_pivots = self.zero_pivots
        other.saturations = self.saturations
        other.clamped_widths = dict(self.clamped_widths)
        return other

    def count(self, bits):
        self.saturations += 1
        self.clamped_widths[bits] = self.clamped_widths.get(bits, 0) + 1

    def clamp(self, x, bits):
        value, clamped = sat(x, bits)
        if clamped:
            self.count(bits)
        return value

    def clamp_complex(self, x, bits):
        return (self.clamp(x[0], bits), self.clamp(x[1], bits))


def tile_load(r):
    tile = Tile()
    for i in range(4):
        diagonal = r[i][i][0]
        if diagonal <= 0:
            tile.zero_pivots += 1
            continue
        tile.d[i] = norm(diagonal * diagonal, 0)
        recip = frecip(norm(diagonal, 0))
        gain = (recip[0], recip[1] + 12)
        for j in range(i + 1, 4):
            tile.u[i][j] = tile.clamp_complex(
                (fscale(gain, r[i][j][0]), fscale(gain, r[i][j][1])), 26)
    return tile


def size_reduce(tile, p, q):
    mu = tile.u[p][q]
    m = ((mu[0] + 2048) >> 12, (mu[1] + 2048) >> 12)
    tile.u[p][q] = (mu[0] - (m[0] << 12), mu[1] - (m[1] << 12))
    for i in range(p):
        prod = cmul(m, tile.u[i][p])
        tile.u[i][q] = tile.clamp_complex(
            (tile.u[i][q][0] - prod[0], tile.u[i][q][1] - prod[1]), 26)
    for i in range(4):
        prod = cmul(m, tile.t[i][p])
        tile.t[i][q] = tile.clamp_complex(
            (tile.t[i][q][0] - prod[0], tile.t[i][q][1] - prod[1]), 10)
    return m


def lovasz(tile, p, q, delta):
    mu = tile.u[p][q]
    bound = fadd(tile.d[q], fmul(norm(mu[0] ** 2 + mu[1] ** 2, -24), tile.d[p]))
    swap = flt(bound, fmul(norm(delta, -10), tile.d[p]))
    return bound, swap


def boundary_cell(tile, p, q, bound):
    """Form gA, gb and the new weights of a swap; return the parameters."""
    mu = tile.u[p][q]
    # a pivot weight below one QR unit squared is quantization residue
    zero_pivot = bound[0] == 0 or bound[1] < -17
    if zero_pivot:
        ga = FZERO
        gb = (1 << 17, -17)
        d_p, d_q = tile.d[q], tile.d[p]
    else:
        v = frecip(bound)
        ga = fmul(tile.d[p], v)
        gb = fmul(tile.d[q], v)
        d_p, d_q = bound, fmul(fmul(tile.d[p], tile.d[q]), v)
    if gb[1] < -50:
        gb = FZERO
    gain_a = ((mu[0] * ga[0]) >> 12, (-mu[1] * ga[0]) >> 12)
    return {
        "mu": mu, "ga": ga, "gb": gb, "gain_a": gain_a,
        "d_p": d_p, "d_q": d_q, "zero_pivot": zero_pivot,
    }


def parameter_words(params):
    mu, ga, gb, gain_a = params["mu"], params["ga"], params["gb"], params["gain_a"]
    re_a = to_field(gain_a[0], 18)
    im_a = to_field(gain_a[1], 18)
    word0 = (to_field(mu[1], 12) << 24 | to_field(mu[0], 12) << 12
             | to_field(ga[1] + 17, 6) << 6 | to_field(gb[1] + 50, 6))
    word1 = ((im_a >> 6) << 24 | (re_a >> 6) << 12
             | (im_a & 0x3F) << 6 | (re_a & 0x3F))
    word2 = (gb[0] >> 6) << 12 | (gb[0] & 0x3F)
    return [word0, word1, word2]


def parameter_range_ok(params):
    return 0 <= params["ga"][1] + 17 < 64 and 0 <= params["gb"][1] + 50 < 64


def rotation_cell(tile, params, a, b):
    """Return new (u[p][j], u[q][j]) for one column."""
    mu, ga, gb, gain_a = params["mu"], params["ga"], params["gb"], params["gain_a"]
    w = cmul(mu, b)
    w = (w[0] >> 12, w[1] >> 12)
    new_q = tile.clamp_complex((a[0] - w[0], a[1] - w[1]), 26)

    # one count per part even where the inner and outer clamps both act
    prod = cmul(gain_a, a)
    new_p = []
    for part in range(2):
        term_a, clamp_a = sat(shift_signed(prod[part], ga[1]), 28)
        term_b, clamp_b = sat(fscale(gb, b[part]), 28)
        value, clamp_sum = sat(term_a + term_b, 26)
        if clamp_a or clamp_b or clamp_sum:
            tile.count(26)
        new_p.append(value)
    return tuple(new_p), new_q


def swap_pair(tile, p, q, params):
    tile.d[p], tile.d[q] = params["d_p"], params["d_q"]
    if params["zero_pivot"]:
        tile.zero_pivots += 1

    # exchange columns p and q in T and above row p in U
    for i in range(4):
        tile.t[i][p], tile.t[i][q] = tile.t[i][q], tile.t[i][p]
    for i in range(p):
        tile.u[i][p], tile.u[i][q] = tile.u[i][q], tile.u[i][p]

    # rotate rows p and q
    tile.u[p][q], _ = rotation_cell(tile, params, (1 << 12, 0), (0, 0))
    for j in range(q + 1, 4):
        tile.u[p][j], tile.u[q][j] = rotation_cell(
            tile, params, tile.u[p][j], tile.u[q][j])


def run_pair(tile, p, delta):
    q = p + 1
    m = size_reduce(tile, p, q)
    bound, swap = lovasz(tile, p, q, delta)
    step = {"pair": (p, q), "m": m, "mu": tile.u[p][q], "B": bound, "swap": swap}
    return step


def apply_pair(tile, step):
    p, q = step["pair"]
    if not step["swap"]:
        return
    params = boundary_cell(tile, p, q, step["B"])
    step["params"] = params
    step["words"] = parameter_words(params)
    swap_pair(tile, p, q, params)


def run_phase(tile, odd, delta):
    """Apply one phase in place and return its steps."""
    if not odd:
        step = run_pair(tile, 1, delta)
        apply_pair(tile, step)
        return [step]

    # pair (2, 3) first, then pair (0, 1) rotates over its writes
    low = run_pair(tile, 0, delta)
    high = run_pair(tile, 2, delta)
    apply_pair(tile, high)
    apply_pair(tile, low)
    return [low, high]


def tile_unload(tile):
    r = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        root = fsqrt(tile.d[i])
        r[i][i] = (max(0, tile.clamp(rnd(root[0], 2 - root[1]), 12)), 0)
        for j in range(i + 1, 4):
            r[i][j] = tuple(tile.clamp(rnd(part * root[0], 14 - root[1]), 12)
                            for part in tile.u[i][j])
    t = [[tile.clamp_complex(tile.t[i][j], 5) for j in range(4)] for i in range(4)]
    return r, t


def tile_reduce(r, delta, trace=None):
    """Load R and run three sweeps; return the tile and every pair step."""
    tile = tile_load(r)
    if trace is not None:
        trace.append(("load", tile.copy(), []))
    steps = []
    for sweep in range(3):
        for odd in (True, False):
            phase_steps = run_phase(tile, odd, delta)
            steps.extend(phase_steps)
            if trace is not None:
                name = "sweep %d %s" % (sweep, "odd" if odd else "even")
                trace.append((name, tile.copy(), phase_steps))
    return tile, steps


def tile_run(qr_word, trace=None):
    """Reduce one QR word and return the tile's out_data."""
    fields = unpack_qr(qr_word)
    tile, _ = tile_reduce(fields["r"], fields["delta"], trace)
    r, t = tile_unload(tile)
    result = pack_result(fields["tag"], fields["order"], t, r)
    return pack_tile_out(result, fields["last"], tile.zero_pivots,
                         tile.saturations)


# Top

def matrix_to_qr(h, tag, last, delta):
    r, order, zero_pivots, saturations = sorted_qr(h)
    return pack_qr(r, order, tag, last, delta), zero_pivots, saturations


def run_stream(matrices, delta=DELTA_DEFAULT, counters=None):
    """Reduce (h, tag, mat_last) in order; return res lines and counters.

    Each res line holds res_last in bit 372 above res_data.
    """
    if counters is None:
        counters = {"MATRICES_IN": 0, "RESULTS_OUT": 0,
                    "SATURATIONS": 0, "ZERO_PIVOTS": 0}
    lines = []
    in_block = 0
    for h, tag, mat_last in matrices:
        in_block += 1
        last = 1 if (mat_last or in_block == BLOCK_SIZE) else 0
        if last:
            in_block = 0
        qr_word, qr_zero, qr_sat = matrix_to_qr(h, tag, last, delta)
        out = unpack_tile_out(tile_run(qr_word))
        lines.append(out["result"] | out["last"] << 372)
        counters["MATRICES_IN"] += 1
        counters["RESULTS_OUT"] += 1
        counters["SATURATIONS"] += qr_sat + out["saturations"]
        counters["ZERO_PIVOTS"] += qr_zero + out["zero_pivots"]
    for name in counters:
        counters[name] &= 0xFFFFFFFF
    return lines, counters


# Trace printing

def format_float(a):
    return "m=0x%05x e=%d" % a


def format_tile(tile):
    lines = []
    for i in range(4):
        lines.append("  d%d %s (%.6g)" % (i, format_float(tile.d[i]),
                                           fvalue(tile.d[i])))
    for i, j in UPPER:
        re, im = tile.u[i][j]
        lines.append("  u%d%d re=%9d im=%9d  (%07x %07x)" % (
            i, j, re, im, to_field(re, 26), to_field(im, 26)))
    for i in range(4):
        lines.append("  t%d* " % i + " ".join(
            "%4d%+4di" % tile.t[i][j] for j in range(4)))
    lines.append("  zero_pivots=%d saturations=%d" % (
        tile.zero_pivots, tile.saturations))
    return lines


def format_step(step):
    p, q = step["pair"]
    lines = ["  pair (%d,%d) m=%d%+di mu=%d%+di B=%s swap=%d" % (
        p, q, step["m"][0], step["m"][1], step["mu"][0], step["mu"][1],
        format_float(step["B"]), step["swap"])]
    if step["swap"]:
        params = step["params"]
        lines.append("    ga=%s gb=%s gA=%d%+di%s" % (
            format_float(params["ga"]), format_float(params["gb"]),
            params["gain_a"][0], params["gain_a"][1],
            " zero pivot" if params["zero_pivot"] else ""))
        lines.append("    words %s" % " ".join("%09x" % w for w in step["words"]))
        if not parameter_range_ok(params):
            lines.append("    exponent out of word range")
    return lines


def trace_text(qr_word):
    trace = []
    out = tile_run(qr_word, trace)
    fields = unpack_qr(qr_word)
    lines = ["qr %064x" % qr_word,
             "order %s tag 0x%03x last %d delta 0x%03x" % (
                 fields["order"], fields["tag"], fields["last"], fields["delta"])]
    for name, tile, steps in trace:
        lines.append(name)
        for step in steps:
            lines.extend(format_step(step))
        lines.extend(format_tile(tile))
    lines.append("out %096x" % out)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lra_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="per-phase trace of one tile run")
    trace.add_argument("--qr", required=True, help="QR word in hex")
    tile = commands.add_parser("tile", help="tile out_data for a QR word")
    tile.add_argument("--qr", required=True)
    qr = commands.add_parser("qr", help="QR word for a matrix word")
    qr.add_argument("--mat", required=True, help="matrix word in hex")
    qr.add_argument("--tag", default="0")
    qr.add_argument("--last", type=int, default=0)
    qr.add_argument("--delta", default="300")
    args = parser.parse_args(argv)

    if args.command == "trace":
        print(trace_text(int(args.qr, 16)))
    elif args.command == "tile":
        print("%096x" % tile_run(int(args.qr, 16)))
    elif args.command == "qr":
        word, zero_pivots, saturations = matrix_to_qr(
            unpack_matrix(int(args.mat, 16)), int(args.tag, 16), args.last,
            int(args.delta, 16))
        print("%064x zero_pivots=%d saturations=%d" % (
            word, zero_pivots, saturations))
    return 0


if __name__ == "__main__":
    sys.exit(main())
