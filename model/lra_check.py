"""Float reference and result checks"""

import numpy as np

import lra_model as model

# Relative margin below which a float decision counts as a tie
TIE_MARGIN = 2.0 ** -8
ERROR_BOUND_LSB = 2.0


def to_complex(rows):
    return np.array([[complex(*entry) for entry in row] for row in rows])


def upper(r):
    return np.array([[complex(*r[i][j]) if j >= i else 0j for j in range(4)]
                     for i in range(4)])


def positive_qr(x, tolerance=1e-9):
    """R of x by Gram-Schmidt with a real diagonal; dependent columns give zero rows."""
    x = np.array(x, dtype=complex)
    scale = max(np.abs(x).max(), 1.0)
    q = np.zeros((4, 4), dtype=complex)
    r = np.zeros((4, 4), dtype=complex)
    for k in range(4):
        v = x[:, k].copy()
        for i in range(k):
            r[i, k] = np.vdot(q[:, i], v)
            v -= r[i, k] * q[:, i]
        length = np.linalg.norm(v)
        if length > tolerance * scale:
            r[k, k] = length
            q[:, k] = v / length
    return r


def gaussian_round(z):
    return complex(np.floor(z.real + 0.5), np.floor(z.imag + 0.5))


def half_distance(z):
    parts = (z.real, z.imag)
    return min(abs(part - np.floor(part) - 0.5) for part in parts)


def float_lll(x0, delta, steer=None):
    """LLL on the columns of x0 with the tile's schedule, in float64.

    With steer (the model's pair steps) the float run takes the model's
    multiples and swaps and records where its own choice differs.
    """
    t = np.eye(4, dtype=complex)
    ratio = delta / 1024.0
    disagreements = []
    index = 0
    for sweep in range(3):
        for pairs in ([(2, 3), (0, 1)], [(1, 2)]):
            r = positive_qr(x0 @ t)
            decisions = []
            for p, q in pairs:
                if r[p, p].real > 0:
                    mu = r[p, q] / r[p, p].real
                else:
                    mu = 0j
                m = gaussian_round(mu)
                reduced = mu - m
                lhs = abs(r[q, q]) ** 2 + abs(reduced) ** 2 * abs(r[p, p]) ** 2
                rhs = ratio * abs(r[p, p]) ** 2
                swap = lhs < rhs
                margin = abs(lhs - rhs) / rhs if rhs > 0 else np.inf
                decisions.append(((p, q), m, swap, mu, margin))
            if steer is not None:
                chosen = {step["pair"]: step
                          for step in steer[index:index + len(pairs)]}
            for (p, q), m, swap, mu, margin in decisions:
                if steer is not None:
                    step = chosen[(p, q)]
                    own = (m, swap)
                    m = complex(*step["m"])
                    if m != own[0]:
                        disagreements.append(("m", sweep, (p, q), half_distance(mu)))
                    if step["swap"] != own[1] and m == own[0]:
                        disagreements.append(("swap", sweep, (p, q), margin))
                    swap = step["swap"]
                t[:, q] -= m * t[:, p]
                if swap:
                    t[:, [p, q]] = t[:, [q, p]]
            index += len(pairs)
    return positive_qr(x0 @ t), t, disagreements


def gaussian_det(t):
    """Exact determinant of a 4x4 Gaussian integer matrix."""
    def minor(rows, cols):
        if len(rows) == 1:
            return t[rows[0]][cols[0]]
        total = (0, 0)
        for n, col in enumerate(cols):
            sub = minor(rows[1:], cols[:n] + cols[n + 1:])
            term = model.cmul(t[rows[0]][col], sub)
            sign = -1 if n & 1 else 1
            total = (total[0] + sign * term[0], total[1] + sign * term[1])
        return total
    return minor([0, 1, 2, 3], [0, 1, 2, 3])


def check_matrix(h, delta=model.DELTA_DEFAULT):
    """Run the model on h and measure it against the float references."""
    r_qr, order, qr_zero, qr_sat = model.sorted_qr(h)
    qr_word = model.pack_qr(r_qr, order, 0, 0, delta)
    fields = model.unpack_qr(qr_word)
    tile, steps = model.tile_reduce(fields["r"], delta)
    internal_t = [list(row) for row in tile.t]
    t_wide = 10 in tile.clamped_widths
    r_out, t_out = model.tile_unload(tile)

    h_float = to_complex(h)
    x0 = h_float[:, order]
    r_model = upper(r_out)
    t_internal = to_complex(internal_t)
    t_saturated = 5 in tile.clamped_widths

    # output against the exact R of H P T
    r_exact = positive_qr(x0 @ t_internal) / 4.0
    r_saturated = max(np.abs(r_exact.real).max(), np.abs(r_exact.imag).max()) > 2047.5
    difference = r_model - r_exact
    error = max(np.abs(difference.real).max(), np.abs(difference.imag).max())

    # column lengths of R against those of H P T over 4
    column_error = np.abs(np.linalg.norm(r_model, axis=0)
                          - np.linalg.norm(x0 @ t_internal, axis=0) / 4.0).max()

    # tile arithmetic alone, from the QR word
    r_tile_ref = positive_qr(upper(fields["r"]) @ t_internal) / 4.0
    difference = r_model - r_tile_ref
    tile_error = max(np.abs(difference.real).max(), np.abs(difference.imag).max())

    # float LLL from H with the same schedule
    r_lll, t_lll, disagreements = float_lll(x0, delta, steer=steps)
    free_r, free_t, _ = float_lll(x0, delta)
    same_path = np.array_equal(free_t, t_internal)

    determinant = gaussian_det(internal_t)
    unimodular = determinant in ((1, 0), (-1, 0), (0, 1), (0, -1))
    return {
        "error": error,
        "column_error": column_error,
        "tile_error": tile_error,
        "unimodular": unimodular or t_wide,
        "determinant": determinant,
        "t_saturated": t_saturated,
        "t_wide": t_wide,
        "r_saturated": r_saturated,
        "disagreements": disagreements,
        "same_path": same_path,
        "zero_pivots": qr_zero + tile.zero_pivots,
        "saturations": qr_sat + tile.saturations,
        "r_out": r_out,
        "r_reference": r_exact,
        "order": order,
        "t": internal_t,
        "swaps": sum(step["swap"] for step in steps),
    }
