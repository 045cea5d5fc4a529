"""Fixed-point MMSE kernel in the operators of the array, and a float reference.

    equalize(H, y, sigma2, trace=None) -> x
        H: (4, 4, 2) ints, row r, layer j, I then Q, Q1.15
        y: (4, 2) ints, Q1.15;  sigma2: int, Q1.15
        x: (4, 2) ints, layer j, I then Q, Q3.13
        trace: a dict that collects every intermediate value by name
    gram(H, y, sigma2) -> dict of the Q3.13 entries G[i, j] (i >= j, sigma2 on the
        diagonal) and Z[j] = -conj(z[j]), as (re, im) pairs
    equalize_float(H, y, sigma2) -> (4,) complex, x in real units

The kernel is the right-looking Cholesky factorization of the Hermitian matrix
[[G, Z^H, I], [Z, 0, 0], [I, 0, 0]] over its first four pivots. Rows z and e0..e3
carry -conj(z) and the identity, so after the four steps row e_m, column z holds
x_m and no back substitution is needed.
"""

import numpy as np

from . import phasmid_ops as ops

ROWS = ["0", "1", "2", "3", "z", "e0", "e1", "e2", "e3"]
COLS = ["0", "1", "2", "3", "z"]

# product shift and output shift of the Gram and matched-filter chains
GRAM_PSH = 2
GRAM_OSH = 15
# reciprocal: 2^23 / L with L in Q2.14 gives Q7.9
RECIP_DS = 23
SCALE_OSH = 8


def chain(start, terms):
    """Accumulate start, then each (sign, a, b) product, with 32-bit saturation."""
    acc = start
    for sign, a, b in terms:
        acc = ops.sat32(acc + sign * a * b)
    return acc


def feed_chain(pairs, psh, extra=None):
    """One Gram or matched-filter entry: sum of (sign, a, b) with a product shift."""
    acc = None
    for sign, a, b in pairs:
        term = ops.rsh(a * b, psh)
        acc = sign * term if acc is None else ops.sat32(acc + sign * term)
    if extra is not None:
        acc = ops.sat32(acc + ops.rsh(extra << 15, psh))
    return ops.sat16(ops.rsh(acc, GRAM_OSH))


def gram_re(H, i, j, sigma2=None):
    pairs = [(1, H[r][i][0], H[r][j][0]) for r in range(4)]
    pairs += [(1, H[r][i][1], H[r][j][1]) for r in range(4)]
    return feed_chain(pairs, GRAM_PSH, sigma2)


def gram_im(H, i, j):
    pairs = [(1, H[r][i][0], H[r][j][1]) for r in range(4)]
    pairs += [(-1, H[r][i][1], H[r][j][0]) for r in range(4)]
    return feed_chain(pairs, GRAM_PSH)


def neg_conj_z_re(H, y, j):
    pairs = [(-1, H[r][j][0], y[r][0]) for r in range(4)]
    pairs += [(-1, H[r][j][1], y[r][1]) for r in range(4)]
    return feed_chain(pairs, GRAM_PSH)


def neg_conj_z_im(H, y, j):
    pairs = [(1, H[r][j][0], y[r][1]) for r in range(4)]
    pairs += [(-1, H[r][j][1], y[r][0]) for r in range(4)]
    return feed_chain(pairs, GRAM_PSH)


def as_lists(H, y):
    H = [[[int(v) for v in entry] for entry in row] for row in np.asarray(H).tolist()]
    y = [[int(v) for v in entry] for entry in np.asarray(y).tolist()]
    return H, y


def gram(H, y, sigma2):
    H, y = as_lists(H, y)
    K = {}
    for i in range(4):
        K[str(i), str(i)] = (gram_re(H, i, i, int(sigma2)), 0)
        for j in range(i):
            K[str(i), str(j)] = (gram_re(H, i, j), gram_im(H, i, j))
        K["z", str(i)] = (neg_conj_z_re(H, y, i), neg_conj_z_im(H, y, i))
    return K


def pivot(d):
    root = ops.sfu_sqrt(d)
    return root, ops.sfu_div(1, root, RECIP_DS)


def scale(inv, value):
    """A scaled value: the product taken twice and shifted by one more bit,
    which is the product rounded once to the Q2.14 (or Q7.9) grid."""
    acc = ops.sat32(value * inv + value * inv)
    return ops.sat16(ops.rsh(acc, SCALE_OSH + 1))


def delta(a, h, osh, real_only=False):
    """-a conj(h), the update of one entry before it is added to K."""
    acc = ops.sat32(ops.sat32(-(a[0] * h[0])) - a[1] * h[1])
    re = ops.sat16(ops.rsh(acc, osh))
    if real_only:
        return (re, 0)
    acc = ops.sat32(a[0] * h[1] - a[1] * h[0])
    return (re, ops.sat16(ops.rsh(acc, osh)))


def add(k, d):
    return (ops.sat16(k[0] + d[0]), ops.sat16(k[1] + d[1]))


def next_pivot(k, head):
    """The diagonal entry at 2^15, less |head|^2, rounded once."""
    acc = ops.sat32(ops.sat32((k << 15) - head[0] * head[0]) - head[1] * head[1])
    return ops.sat16(ops.rsh(acc, 15))


# Rows of each step's stream, in order, and the entries each column scales
STREAM_ROWS = [["2", "3", "z", "e0"], ["3", "z", "e0", "e1"], ["z", "e0", "e1", "e2"],
               ["e0", "e1", "e2", "e3"]]
COLUMN_ROWS = [["1", "2", "3", "z"], ["2", "3", "z", "e0"], ["3", "z", "e0", "e1"],
               ["z", "e0", "e1", "e2"]]


def window_rows(b, k):
    """Rows of column b that step k updates, in stream order. The diagonal of
    the next pivot column is left out, because it becomes the next pivot."""
    rows = STREAM_ROWS[k]
    if b == "z":
        return [r for r in rows if r.startswith("e")]
    if int(b) == k + 1:
        return rows
    return rows[rows.index(b):]


def factor(K, trace=None):
    """Four pivots on the Gram entries K; returns x in Q3.13.

    Each step scales the pivot column, then updates every later column:
    a delta -l_a conj(l_b) is formed for each row and added to the entry
    (saturated to 16 bits), or becomes the entry where the row is new. The
    next pivot is the diagonal entry less the square of its scaled value,
    rounded once.
    """
    if trace is None:
        trace = {}
    K = dict(K)
    d = K["0", "0"][0]
    for k in range(4):
        root, inv = pivot(d)
        trace["d%d" % k], trace["L%d" % k], trace["r%d" % k] = d, root, inv
        col = str(k)
        scaled = {row: (scale(inv, K[row, col][0]), scale(inv, K[row, col][1]))
                  for row in COLUMN_ROWS[k]}
        scaled["e%d" % k] = (ops.sat16(ops.rsh(256 * inv, SCALE_OSH)), 0)
        for row, value in scaled.items():
            trace["l%d:%s" % (k, row)] = value
        for b in [str(c) for c in range(k + 1, 4)] + ["z"]:
            osh = 10 if b == "z" else 15
            for row in window_rows(b, k):
                step = delta(scaled[row], scaled[b], osh, real_only=(row == b))
                trace["D%d:%s%s" % (k, row, b)] = step
                K[row, b] = add(K[row, b], step) if (row, b) in K else step
                trace["K%d:%s%s" % (k, row, b)] = K[row, b]
            if b != "z" and int(b) == k + 1:
                d = next_pivot(K[b, b][0], scaled[b])
    x = np.array([K["e%d" % m, "z"] for m in range(4)])
    for m in range(4):
        trace["x%d" % m] = tuple(x[m])
    return x


def equalize(H, y, sigma2, trace=None):
    K = gram(H, y, sigma2)
    if trace is not None:
        for key, value in K.items():
            trace["G%s%s" % key] = value
    return factor(K, trace)


def equalize_float(H, y, sigma2):
    Hc = (np.asarray(H)[..., 0] + 1j * np.asarray(H)[..., 1]) / 32768.0
    yc = (np.asarray(y)[..., 0] + 1j * np.asarray(y)[..., 1]) / 32768.0
    G = Hc.conj().T @ Hc + (sigma2 / 32768.0) * np.eye(4)
    return np.linalg.solve(G, Hc.conj().T @ yc)


def random_case(rng, symbol=0.125):
    """Full-scale channel, QPSK symbols and noise, quantized to the input format."""
    H = rng.integers(-16384, 16384, size=(4, 4, 2))
    sigma2 = float(np.exp(rng.uniform(np.log(2.0 ** -12), np.log(2.0 ** -4))))
    s = symbol * (rng.choice([-1.0, 1.0], size=4) + 1j * rng.choice([-1.0, 1.0], size=4))
    noise = np.sqrt(sigma2 / 2) * (rng.standard_normal(4) + 1j * rng.standard_normal(4))
    yc = ((H[..., 0] + 1j * H[..., 1]) / 32768.0) @ s + noise
    y = np.stack([yc.real, yc.imag], -1) * 32768
    y = np.clip(np.round(y), -16384, 16383).astype(int)
    return H, y, max(1, int(round(sigma2 * 32768)))


def compare(count=1000, seed=1, max_cond=None):
    """Fixed-point against float x: error in Q3.13 LSB and relative error power."""
    rng = np.random.default_rng(seed)
    errors, powers, conds = [], [], []
    for _ in range(count):
        H, y, sigma2 = random_case(rng)
        x = equalize(H, y, sigma2)
        xf = equalize_float(H, y, sigma2)
        Hc = (H[..., 0] + 1j * H[..., 1]) / 32768.0
        cond = np.linalg.cond(Hc.conj().T @ Hc + sigma2 / 32768.0 * np.eye(4))
        if max_cond is not None and cond > max_cond:
            continue
        err = (x[:, 0] + 1j * x[:, 1]) / 8192.0 - xf
        errors.append(np.abs(err) * 8192.0)
        powers.append((np.sum(np.abs(err) ** 2), np.sum(np.abs(xf) ** 2)))
        conds.append(cond)
    errors = np.concatenate(errors)
    powers = np.array(powers)
    return {"cases": len(conds), "median_lsb": float(np.median(errors)),
            "p99_lsb": float(np.percentile(errors, 99)), "max_lsb": float(errors.max()),
            "error_db": float(10 * np.log10(powers[:, 0].sum() / powers[:, 1].sum()))}


if __name__ == "__main__":
    for limit in (100, 1000, None):
        stats = compare(max_cond=limit)
        label = f"cond(G) <= {limit}" if limit else "all"
        print(f"{label:16s} cases {stats['cases']:5d}  median {stats['median_lsb']:7.1f}  "
              f"p99 {stats['p99_lsb']:7.1f}  max {stats['max_lsb']:8.1f} LSB  "
              f"error power {stats['error_db']:6.1f} dB")
