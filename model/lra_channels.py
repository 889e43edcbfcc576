"""Channel matrices for vectors and the error study"""

import numpy as np

FULL = 2047


def to_matrix(x):
    """Round a complex array to 12-bit parts."""
    re = np.clip(np.rint(x.real), -2048, 2047).astype(int)
    im = np.clip(np.rint(x.imag), -2048, 2047).astype(int)
    return [[(int(re[i, j]), int(im[i, j])) for j in range(4)] for i in range(4)]


def from_columns(columns):
    """H from four real or complex columns given as lists."""
    h = [[(0, 0)] * 4 for _ in range(4)]
    for j, column in enumerate(columns):
        for i, entry in enumerate(column):
            entry = complex(entry)
            h[i][j] = (int(entry.real), int(entry.imag))
    return h


def gaussian(rng, size=(4, 4)):
    return (rng.normal(size=size) + 1j * rng.normal(size=size)) / np.sqrt(2)


def iid(rng):
    """i.i.d. Gaussian, four sigma at full scale."""
    return to_matrix(gaussian(rng) * FULL / 4)


def unitary(rng):
    q, r = np.linalg.qr(gaussian(rng))
    return q * (np.diag(r) / np.abs(np.diag(r)))


def conditioned(rng, condition):
    """Random singular vectors, log-spaced singular values, largest part near full scale."""
    values = np.geomspace(1.0, 1.0 / condition, 4)
    x = unitary(rng) @ np.diag(values) @ unitary(rng).conj().T
    peak = max(np.abs(x.real).max(), np.abs(x.imag).max())
    return to_matrix(x * (FULL * 0.95 / peak))


def ill_conditioned(rng):
    return conditioned(rng, 10 ** rng.uniform(2, 4))


def full_scale(rng):
    """Every part at +2047 or -2048."""
    signs = rng.integers(0, 2, size=(4, 4, 2))
    return [[tuple(2047 if signs[i, j, k] else -2048 for k in range(2))
             for j in range(4)] for i in range(4)]


def rank_deficient(rng):
    """Rank 1 to 3 exactly: dependent columns are small Gaussian-integer sums."""
    while True:
        rank = int(rng.integers(1, 4))
        basis = np.rint(gaussian(rng, (4, rank)) * 300)
        coefficients = rng.integers(-2, 3, size=(rank, 4 - rank)) + \
            1j * rng.integers(-2, 3, size=(rank, 4 - rank))
        x = np.concatenate([basis, basis @ coefficients], axis=1)
        x = x[:, rng.permutation(4)]
        if max(np.abs(x.real).max(), np.abs(x.imag).max()) <= 2047:
            return to_matrix(x)


def spread(rng):
    """Columns of very different length, which drives large multiples into T."""
    x = gaussian(rng) * FULL / 4
    x = x * (2.0 ** -rng.integers(0, 9, size=4))[None, :]
    return to_matrix(x)


def near_dependent(rng):
    """Columns close to Gaussian-integer combinations of a short column."""
    base = gaussian(rng, (4, 1)) * rng.uniform(20, 200)
    coefficients = rng.integers(-12, 13, size=(1, 4)) + 1j * rng.integers(-12, 13, size=(1, 4))
    x = base @ coefficients + gaussian(rng) * rng.uniform(1, 30)
    return to_matrix(x)


def equal_pair(rng):
    """Two equal columns of length 200 to 1,400 in a random direction, two longer ones."""
    length = rng.uniform(200, 1400)
    pair = gaussian(rng, (4, 1))
    pair = pair * (length / np.linalg.norm(pair))
    others = gaussian(rng, (4, 2))
    others = others * (rng.uniform(length, 2400, size=2) / np.linalg.norm(others, axis=0))
    x = np.concatenate([pair, pair, others], axis=1)
    return to_matrix(x[:, rng.permutation(4)])


CLASSES = {
    "iid": iid,
    "ill_conditioned": ill_conditioned,
    "full_scale": full_scale,
    "rank_deficient": rank_deficient,
    "equal_pair": equal_pair,
}


def mixed(rng):
    """Mostly i.i.d. with some of every other class."""
    choice = rng.random()
    if choice < 0.55:
        return iid(rng)
    if choice < 0.7:
        return ill_conditioned(rng)
    if choice < 0.8:
        return full_scale(rng)
    if choice < 0.9:
        return rank_deficient(rng)
    return spread(rng)
