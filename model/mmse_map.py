"""Hand-written modulo schedule of the MMSE kernel and its configuration image.

    build_image(alu_pes=3) -> Image
        Image.words       configuration words (PERIOD, contexts, constants, TAGCFG)
        Image.start_word  the broadcast START word
        Image.feed_table  64 entries, the H row fed in each slot
        Image.period      P
        Image.latency     cycles from tile 0's slot 0 of a subcarrier to its word 0
                          on tile 7's res_out (word 1 follows 4 cycles later)
        Image.reference   the mmse_ref function the results match bit for bit
    builder(alu_pes=3) -> the map_builder.Builder with every value read and written
    stimulus(image, subcarriers) -> (config_words, feed_words, cycles)
    run(image, subcarriers) -> list of (tag, lanes) from the array model, lanes a
        (4, 2) int array: x0 to x3, I then Q
    resources(image) -> per tile: ALU slots and contexts, SFU contexts and busy
        slots, register file entries and link lanes written, and the clashes
        found without running the array

Times below are subcarrier times tau (see map_builder). The kernel document
gives the tile roles, the stream timing and the reasons for each placement.
"""

from collections import namedtuple

import numpy as np

from . import phasmid_array
from . import phasmid_ops as ops
from .map_builder import Builder
from .mmse_ref import STREAM_ROWS, COLUMN_ROWS, window_rows

Image = namedtuple("Image", "alu_pes period words start_word feed_table latency reference")

PERIOD = 64
HELPER, C0, C1, C2, C3A, C3, CZ, W = range(8)

# Pivot chain of step k: square root issue, heads and rows of its stream
SQRT = [14, 58, 102, 152]
HEADS = [51, 95, 143, 192]
ROWS = [64, 105, 156, 204]
PIVOT_TILE = [C0, C1, C2, C3]

GRAM_PSH = 2
GRAM_OSH = 15

def rf(tile, pe, index):
    return ("rf", tile, pe, index & 7)


def held(tile, lane):
    return ("held", tile, lane)


def sfu(tile, reg):
    return ("sfu", tile, reg)


def part(name, q):
    return name + (".Q" if q else ".I")


class Kernel:
    """The schedule, tile by tile."""

    def __init__(self):
        self.b = Builder(PERIOD)

    # building blocks

    def gram(self, tile, pe, tau, entry, dest):
        """One Gram or matched-filter value from the feed, 8 slots from a
        multiple of 4 (9 with the noise variance). entry is (kind, i, j):
        'diag' G_jj + sigma^2, 're'/'im' of G_ij, 'zre'/'zim' of -conj(z_j).
        dest is ('rf', pe, index) or ('lane', lane)."""
        kind, i, j = entry
        b = self.b
        label = f"gram {kind}{i}{j}"
        if kind == "diag":
            b.alu(tile, pe, tau, 8, label, op=ops.MAC, clr=1, psh=GRAM_PSH,
                  a_kind=ops.SRC_FEED, a_idx=2 * j, a_step=3, b_kind=ops.SRC_FEED, b_idx=2 * j, b_step=3)
            last, fields = tau + 8, dict(op=ops.ACA, psh=GRAM_PSH, osh=GRAM_OSH,
                                         a_kind=ops.SRC_FEED, a_idx=10)
            b.alu(tile, pe, last, 1, label + " sigma", **fields, **self.dest(dest))
            name = f"G{j}{j}.I"
        elif kind in ("re", "zre"):
            al, bl = (2 * i, 2 * j) if kind == "re" else (2 * j, 8)
            op = ops.MAC if kind == "re" else ops.MSU
            last = tau + 7
            b.alu(tile, pe, tau, 8, label, op=op, clr=1, psh=GRAM_PSH, osh=GRAM_OSH,
                  a_kind=ops.SRC_FEED, a_idx=al, a_step=3, b_kind=ops.SRC_FEED, b_idx=bl, b_step=3,
                  **self.dest(dest))
            name = f"G{i}{j}.I" if kind == "re" else f"Gz{j}.I"
        else:
            plus = (2 * i, 2 * j + 1) if kind == "im" else (2 * j, 9)
            minus = (2 * i + 1, 2 * j) if kind == "im" else (2 * j + 1, 8)
            b.alu(tile, pe, tau, 4, label + " plus", op=ops.MAC, clr=1, psh=GRAM_PSH,
                  a_kind=ops.SRC_FEED, a_idx=plus[0], b_kind=ops.SRC_FEED, b_idx=plus[1])
            last = tau + 7
            b.alu(tile, pe, tau + 4, 4, label + " minus", op=ops.MSU, psh=GRAM_PSH, osh=GRAM_OSH,
                  a_kind=ops.SRC_FEED, a_idx=minus[0], b_kind=ops.SRC_FEED, b_idx=minus[1],
                  **self.dest(dest))
            name = f"G{i}{j}.Q" if kind == "im" else f"Gz{j}.Q"
        self.wrote_dest(tile, dest, last, name)
        return name

    @staticmethod
    def dest(dest, step=0):
        if dest[0] == "rf":
            return dict(d_kind=ops.DST_RF, d_pe=dest[1], d_idx=dest[2] & 7, d_step=step)
        if dest[0] == "lane":
            return dict(d_kind=ops.DST_EAST, d_idx=dest[1])
        if dest[0] == "west":
            return dict(d_kind=ops.DST_WEST, d_idx=dest[1], d_step=step)
        if dest[0] == "res":
            return dict(d_kind=ops.DST_RES, d_idx=dest[1], d_step=step)
        if dest[0] == "sfu":
            return dict(d_kind=ops.DST_SFU, d_idx=dest[1])
        raise ValueError(dest)

    def wrote_dest(self, tile, dest, tau, name):
        """Record a write issued at tau."""
        if dest[0] == "rf":
            self.b.wrote(rf(tile, dest[1], dest[2]), tau + 6, name)
        elif dest[0] == "lane":
            self.b.lane_wrote(tile, dest[1], tau + 6, name)
        elif dest[0] == "west":
            self.b.wrote(held(tile - 1, dest[1]), tau + 8, name)
        elif dest[0] == "sfu":
            self.b.wrote(sfu(tile, "AB"[dest[1]]), tau + 6, name)

    def window(self, tile, pe, k, col, rows, dest, step):
        """Update deltas of column col for rows (consecutive in stream k):
        MSU for the real parts, MACN for the imaginary parts. dest is
        ('rf', pe, first) written with d_step 2, or ('lane', lane)."""
        b = self.b
        imag = dest[2] if dest[0] == "lane" else dest[3]
        stream = STREAM_ROWS[k]
        first = stream.index(rows[0])
        tau = ROWS[k] + 2 * first
        osh = 10 if col == "z" else 15
        op = ops.MACN if imag else ops.MSU
        where = dest[:3] if dest[0] == "rf" else dest[:2]
        b.alu(tile, pe, tau, 2 * len(rows), f"w{k} {col} {'im' if imag else 're'}",
              op=op, grp=1, clr=1, osh=osh, a_kind=ops.SRC_WEST, a_idx=0,
              b_kind=ops.SRC_EAST, b_idx=int(imag), b_step=1, **self.dest(where, step))
        for j, row in enumerate(rows):
            t = tau + 2 * j
            b.lane_read(tile, 0, t, f"l{k}:{row}.I")
            b.lane_read(tile, 0, t + 1, f"l{k}:{row}.Q")
            b.read(held(tile, int(imag)), t, f"l{k}:{col}" + (".Q" if imag else ".I"))
            b.read(held(tile, 1 - int(imag)), t + 1, f"l{k}:{col}" + (".I" if imag else ".Q"))
            name = part(f"D{k}:{row}{col}", imag)
            if dest[0] == "rf":
                self.wrote_dest(tile, ("rf", dest[1], dest[2] + j), t + 1, name)
            else:
                self.wrote_dest(tile, dest, t + 1, name)
        return tau

    def fold(self, tile, pe, tau, names, a, bsrc, dest, label):
        """ADD over consecutive values: a is ('lane', lane) or ('rf', first),
        bsrc ('rf', first) of this PE; dest ('rf', pe, first) or ('lane', lane).
        names: list of (a name, b name, result name)."""
        b = self.b
        fields = dict(op=ops.ADD)
        if a[0] == "lane":
            fields.update(a_kind=ops.SRC_WEST, a_idx=a[1])
        else:
            fields.update(a_kind=ops.SRC_RF, a_idx=a[1], a_step=1)
        fields.update(b_kind=ops.SRC_RF, b_idx=bsrc[1], b_step=1)
        step = 1 if dest[0] in ("rf", "res") else 0
        b.alu(tile, pe, tau, len(names), label, **fields, **self.dest(dest, step))
        for j, (na, nb, nd) in enumerate(names):
            t = tau + j
            if a[0] == "lane":
                b.lane_read(tile, a[1], t, na)
            else:
                b.read(rf(tile, pe, a[1] + j), t, na)
            b.read(rf(tile, pe, bsrc[1] + j), t, nb)
            if dest[0] == "rf":
                self.wrote_dest(tile, ("rf", dest[1], dest[2] + j), t, nd)
            else:
                self.wrote_dest(tile, dest, t, nd)

    def move(self, tile, pe, tau, names, src, dest, label):
        """MOV of consecutive register file entries of this PE to a lane."""
        b = self.b
        b.alu(tile, pe, tau, len(names), label, op=ops.MOV, a_kind=ops.SRC_RF, a_idx=src, a_step=1,
              **self.dest(dest))
        for j, name in enumerate(names):
            b.read(rf(tile, pe, src + j), tau + j, name)
            self.wrote_dest(tile, dest, tau + j, name)

    def capture(self, tile, pe, k, col):
        """Copy the head of column col in stream k onto the westbound pair."""
        heads = COLUMN_ROWS[k][: 4 - k]
        tau = HEADS[k] + 2 * heads.index(col)
        self.b.alu(tile, pe, tau, 2, f"capture {k} {col}", op=ops.MOV, a_kind=ops.SRC_WEST, a_idx=1,
                   d_kind=ops.DST_WEST, d_idx=0, d_step=1)
        for lane in range(2):
            name = part(f"l{k}:{col}", lane)
            self.b.lane_read(tile, 1, tau + lane, name)
            self.b.wrote(held(tile - 1, lane), tau + lane + 8, name)

    def critical(self, tile, pe, k, source, name):
        """Next pivot: ACA of the diagonal entry, then the head squared."""
        b = self.b
        col = str(k + 1)
        tau = HEADS[k] - 1
        fields = dict(op=ops.ACA, clr=1)
        if source[0] == "lane":
            fields.update(a_kind=ops.SRC_WEST, a_idx=source[1])
            b.lane_read(tile, source[1], tau, name)
        else:
            fields.update(a_kind=ops.SRC_RF, a_idx=source[1])
            b.read(rf(tile, pe, source[1]), tau, name)
        b.alu(tile, pe, tau, 1, f"pivot {k + 1} diagonal", **fields)
        b.alu(tile, pe, tau + 1, 2, f"pivot {k + 1} head", op=ops.MSU, osh=15,
              a_kind=ops.SRC_WEST, a_idx=1, b_kind=ops.SRC_WEST, b_idx=1, d_kind=ops.DST_SFU, d_idx=0)
        for lane in range(2):
            b.lane_read(tile, 1, tau + 1 + lane, part(f"l{k}:{col}", lane))
        b.wrote(sfu(tile, "A"), tau + 8, f"d{k + 1}")

    def pivot(self, tile, pe, k, one_at):
        """Square root, 1 into A, the root into B, reciprocal."""
        b = self.b
        t = SQRT[k]
        b.sfu(tile, t, f"sqrt {k}", op=ops.SFU_SQRT)
        b.read(sfu(tile, "A"), t, "G00.I" if k == 0 else f"d{k}")
        b.alu(tile, pe, one_at, 1, f"one {k}", op=ops.MOV, a_kind=ops.SRC_IMM, imm=1,
              d_kind=ops.DST_SFU, d_idx=0)
        b.wrote(sfu(tile, "A"), one_at + 6, f"one{k}")
        b.alu(tile, pe, t + 12, 1, f"root {k}", op=ops.MOV, a_kind=ops.SRC_SFU,
              d_kind=ops.DST_SFU, d_idx=1)
        b.wrote(sfu(tile, "B"), t + 18, f"L{k}")
        b.sfu(tile, t + 18, f"div {k}", op=ops.SFU_DIV, ds=23)
        b.read(sfu(tile, "A"), t + 18, f"one{k}")
        b.read(sfu(tile, "B"), t + 18, f"L{k}")

    def producer(self, tile, k, pe_i, pe_q, pe_e, first):
        """Stream k: heads on lane 1 and rows on lane 0, each value the
        scaled entry taken twice (osh 9), I from pe_i and Q from pe_q whose
        entries first.. hold the column's values in COLUMN_ROWS order; the
        new row e_k from pe_e."""
        b = self.b
        rows = COLUMN_ROWS[k]
        heads = rows[: 4 - k]
        for q, pe in ((0, pe_i), (1, pe_q)):
            for lane, sub, start in ((1, heads, HEADS[k] - 7 + q), (0, rows[1:], ROWS[k] - 7 + q)):
                offset = rows.index(sub[0])
                b.alu(tile, pe, start, 2 * len(sub), f"stream {k} {'heads' if lane else 'rows'} {'IQ'[q]}",
                      op=ops.MAC, grp=1, clr=1, osh=9, a_kind=ops.SRC_RF, a_idx=first + offset, a_step=2,
                      b_kind=ops.SRC_SFU, d_kind=ops.DST_EAST, d_idx=lane)
                for j, row in enumerate(sub):
                    t = start + 2 * j
                    if k == 0:
                        value = part("Gz0" if row == "z" else f"G{row}0", q)
                    elif row == f"e{k - 1}":
                        value = part(f"D{k - 1}:{row}{k}", q)
                    else:
                        value = part(f"K{k - 1}:{row}{k}", q)
                    b.read(rf(tile, pe, first + offset + j), t, value)
                    b.read(rf(tile, pe, first + offset + j), t + 1, value)
                    b.read(sfu(tile, "R"), t, f"r{k}")
                    b.read(sfu(tile, "R"), t + 1, f"r{k}")
                    b.lane_wrote(tile, lane, t + 7, part(f"l{k}:{row}", q))
        t = ROWS[k]
        b.alu(tile, pe_e, t, 1, f"stream {k} e{k}", op=ops.MUL, osh=8, a_kind=ops.SRC_IMM, imm=256,
              b_kind=ops.SRC_SFU, d_kind=ops.DST_EAST, d_idx=0)
        b.read(sfu(tile, "R"), t, f"r{k}")
        b.lane_wrote(tile, 0, t + 6, f"l{k}:e{k}.I")
        b.alu(tile, pe_e, t + 1, 1, f"stream {k} e{k} zero", op=ops.MOV, a_kind=ops.SRC_ZERO,
              d_kind=ops.DST_EAST, d_idx=0)
        b.lane_wrote(tile, 0, t + 7, f"l{k}:e{k}.Q")
        b.wrote(sfu(tile, "R"), SQRT[k] + 30, f"r{k}")
        b.wrote(sfu(tile, "R"), SQRT[k] + 12, f"L{k}")
        b.read(sfu(tile, "R"), SQRT[k] + 12, f"L{k}")

    # tiles

    def helper(self):
        """Gram values that tiles 2 to 4 fold in, sent on the lanes when the
        folds run: lane 0 from PE 2's entries, lane 1 from PE 1's."""
        lane0 = [("im", 2, 1), ("im", 3, 1), ("zim", 0, 1), ("im", 3, 2), ("zim", 0, 2),
                 ("diag", 0, 3), ("zre", 0, 3), ("zim", 0, 3)]
        lane1 = [("diag", 0, 2), ("re", 3, 2), ("zre", 0, 2)]
        plan = {0: [(16, ("im", 2, 1)), (24, ("im", 3, 1)), (32, ("zim", 0, 1)), (40, ("im", 3, 2))],
                1: [(12, ("diag", 0, 2)), (24, ("re", 3, 2)), (32, ("zre", 0, 2)), (44, ("zim", 0, 2))],
                2: [(16, ("diag", 0, 3)), (28, ("zre", 0, 3)), (36, ("zim", 0, 3))]}
        names = {}
        for pe, items in plan.items():
            for tau, entry in items:
                if entry in lane0:
                    dest = ("rf", 2, lane0.index(entry))
                else:
                    dest = ("rf", 1, lane1.index(entry))
                names[entry] = self.gram(HELPER, pe, tau, entry, dest)
        self.move(HELPER, 2, 70, [names[e] for e in lane0], 0, ("lane", 0), "send lane 0")
        self.move(HELPER, 1, 70, [names[e] for e in lane1], 0, ("lane", 1), "send lane 1")

    def column0(self):
        t = C0
        x, y, z = 0, 1, 2
        for index, (tau, i) in enumerate(((4, 1), (12, 2), (20, 3))):
            self.gram(t, x, tau, ("re", i, 0), ("rf", x, index))
            self.gram(t, y, tau, ("im", i, 0), ("rf", y, index))
        self.gram(t, x, 28, ("zre", 0, 0), ("rf", x, 3))
        self.gram(t, z, 28, ("zim", 0, 0), ("rf", y, 3))
        self.gram(t, z, 0, ("diag", 0, 0), ("sfu", 0))
        self.pivot(t, z, 0, one_at=20)
        self.producer(t, 0, x, y, x, 0)

    def column1(self):
        t = C1
        x, y, z = 0, 1, 2
        rows = window_rows("1", 0)
        self.window(t, x, 0, "1", rows, ("rf", x, 0, 0), 2)
        self.window(t, y, 0, "1", rows, ("rf", y, 0, 1), 2)
        for index, (tau, entry) in enumerate(((40, ("re", 2, 1)), (48, ("re", 3, 1)), (56, ("zre", 0, 1)))):
            self.gram(t, x, tau, entry, ("rf", x, 4 + index))
        self.gram(t, z, 32, ("diag", 0, 1), ("rf", z, 0))
        folded = ["2", "3", "z"]
        self.fold(t, x, 73, [(f"G{r}1.I" if r != "z" else "Gz1.I", f"D0:{r}1.I", f"K0:{r}1.I")
                             for r in folded], ("rf", 4), ("rf", 0), ("rf", x, 0), "fold 0 re")
        self.fold(t, y, 76, [(f"G{r}1.Q" if r != "z" else "Gz1.Q", f"D0:{r}1.Q", f"K0:{r}1.Q")
                             for r in folded], ("lane", 0), ("rf", 0), ("rf", y, 0), "fold 0 im")
        self.critical(t, z, 0, ("rf", 0), "G11.I")
        self.pivot(t, z, 1, one_at=64)
        self.producer(t, 1, x, y, z, 0)

    def column2(self):
        t = C2
        x, y, z = 0, 1, 2
        self.window(t, x, 0, "2", window_rows("2", 0), ("rf", x, 0, 0), 2)
        self.window(t, y, 0, "2", window_rows("2", 0)[1:], ("rf", y, 0, 1), 2)
        self.fold(t, x, 76, [("G22.I", "D0:22.I", "K0:22.I"), ("G32.I", "D0:32.I", "K0:32.I"),
                             ("Gz2.I", "D0:z2.I", "K0:z2.I")], ("lane", 1), ("rf", 0), ("rf", x, 0), "fold 0 re")
        self.fold(t, y, 79, [("G32.Q", "D0:32.Q", "K0:32.Q"), ("Gz2.Q", "D0:z2.Q", "K0:z2.Q")],
                  ("lane", 0), ("rf", 0), ("rf", y, 0), "fold 0 im")
        self.critical(t, x, 1, ("rf", 0), "K0:22.I")
        rows = window_rows("2", 1)
        self.window(t, z, 1, "2", rows, ("rf", x, 4, 0), 2)
        self.window(t, y, 1, "2", rows, ("rf", y, 4, 1), 2)
        prev = {"3": "K0:32", "z": "K0:z2", "e0": "D0:e02"}
        for pe, q in ((x, 0), (y, 1)):
            names = [(part(f"D1:{r}2", q), part(prev[r], q), part(f"K1:{r}2", q)) for r in ("3", "z", "e0")]
            base = 1 if q == 0 else 0
            self.fold(t, pe, 114, names, ("rf", 4), ("rf", base), ("rf", pe, 4), f"fold 1 {'im' if q else 're'}")
        self.pivot(t, z, 2, one_at=97)
        self.producer(t, 2, x, y, z, 4)
        self.capture(t, z, 0, "1")

    def column3_early(self):
        t = C3A
        x, y, z = 0, 1, 2
        self.window(t, x, 0, "3", window_rows("3", 0), ("rf", x, 0, 0), 2)
        self.window(t, y, 0, "3", window_rows("3", 0)[1:], ("rf", y, 0, 1), 2)
        self.fold(t, x, 81, [("G33.I", "D0:33.I", "K0:33.I"), ("Gz3.I", "D0:z3.I", "K0:z3.I")],
                  ("lane", 0), ("rf", 0), ("rf", x, 0), "fold 0 re")
        self.fold(t, y, 83, [("Gz3.Q", "D0:z3.Q", "K0:z3.Q")], ("lane", 0), ("rf", 0), ("rf", y, 0), "fold 0 im")
        rows = window_rows("3", 1)
        self.window(t, z, 1, "3", rows, ("rf", x, 4, 0), 2)
        self.window(t, y, 1, "3", rows[1:], ("rf", y, 4, 1), 2)
        self.fold(t, x, 120, [("D1:33.I", "K0:33.I", "K1:33.I"), ("D1:z3.I", "K0:z3.I", "K1:z3.I"),
                              ("D1:e03.I", "D0:e03.I", "K1:e03.I")], ("rf", 4), ("rf", 0), ("rf", x, 4),
                  "fold 1 re")
        self.fold(t, y, 120, [("D1:z3.Q", "K0:z3.Q", "K1:z3.Q"), ("D1:e03.Q", "D0:e03.Q", "K1:e03.Q")],
                  ("rf", 4), ("rf", 0), ("rf", y, 4), "fold 1 im")
        self.move(t, x, 136, ["K1:33.I"], 4, ("lane", 0), "send pivot 3")
        self.move(t, x, 159, ["K1:z3.I", "K1:e03.I", "D1:e13.I"], 5, ("lane", 0), "send column 3 re")
        self.move(t, y, 159, ["K1:z3.Q", "K1:e03.Q", "D1:e13.Q"], 4, ("lane", 1), "send column 3 im")
        self.capture(t, z, 0, "2")
        self.capture(t, z, 1, "2")

    def column3(self):
        t = C3
        x, y, z = 0, 1, 2
        self.critical(t, z, 2, ("lane", 0), "K1:33.I")
        rows = window_rows("3", 2)
        self.window(t, x, 2, "3", rows, ("rf", x, 0, 0), 2)
        self.window(t, y, 2, "3", rows, ("rf", y, 0, 1), 2)
        for pe, q, lane in ((x, 0, 0), (y, 1, 1)):
            names = [(part(f"K1:{r}3" if r != "e1" else "D1:e13", q), part(f"D2:{r}3", q), part(f"K2:{r}3", q))
                     for r in ("z", "e0", "e1")]
            self.fold(t, pe, 165, names, ("lane", lane), ("rf", 0), ("rf", pe, 0), f"fold 2 {'im' if q else 're'}")
        self.pivot(t, z, 3, one_at=156)
        self.producer(t, 3, x, y, z, 0)
        self.capture(t, z, 0, "3")
        self.capture(t, z, 1, "3")

    def column_z(self):
        t = CZ
        x, y, z = 0, 1, 2
        for k in range(4):
            rows = window_rows("z", k)
            self.window(t, x, k, "z", rows, ("lane", 0, 0), 0)
            self.window(t, y, k, "z", rows, ("lane", 1, 1), 0)
        self.capture(t, z, 2, "3")

    def results(self):
        """Column z's deltas arrive on the lanes every other slot. A fold window
        reads each entry twice: the even slot writes a sum with whatever the
        lane holds, the odd slot overwrites it with the delta's sum a cycle
        later, and nothing reads the entry between. Step 0 keeps e0 in entry
        7, step 1 keeps e0 and e1 in entries 5 and 6, and steps 2 and 3 use
        entries 0 to 3, step 3 in place."""
        t = W
        b = self.b
        blocks = {0: 7, 1: 5, 2: 0, 3: 0}
        ends = {k: [ROWS[k] + 2 * STREAM_ROWS[k].index(r) + 1 for r in window_rows("z", k)] for k in range(4)}
        for pe, q in ((0, 0), (1, 1)):
            tau0 = ends[0][0] + 6
            b.alu(t, pe, tau0, 1, f"x e0 {'IQ'[q]}", op=ops.MOV, a_kind=ops.SRC_WEST, a_idx=q,
                  d_kind=ops.DST_RF, d_pe=pe, d_idx=blocks[0])
            b.lane_read(t, q, tau0, part("D0:e0z", q))
            b.wrote(rf(t, pe, blocks[0]), tau0 + 6, part("K0:e0z", q))
            for k in (1, 2, 3):
                old = [r for r in window_rows("z", k) if r != f"e{k}"]
                start = ends[k][0] + 6 - 1
                src, dst = blocks[k - 1], blocks[k]
                b.alu(t, pe, start, 2 * len(old), f"x fold {k} {'IQ'[q]}", op=ops.ADD,
                      a_kind=ops.SRC_WEST, a_idx=q, b_kind=ops.SRC_RF, b_idx=src, b_step=2,
                      d_kind=ops.DST_RF, d_pe=pe, d_idx=dst, d_step=2)
                for j, r in enumerate(old):
                    prev = part(f"K{k - 1}:{r}z", q)
                    b.lane_read(t, q, start + 2 * j + 1, part(f"D{k}:{r}z", q))
                    b.read(rf(t, pe, src + j), start + 2 * j + 1, prev)
                    b.wrote(rf(t, pe, dst + j), start + 2 * j + 1 + 6, part(f"K{k}:{r}z", q))
                new = ends[k][-1] + 6
                b.alu(t, pe, new, 1, f"x e{k} {'IQ'[q]}", op=ops.MOV, a_kind=ops.SRC_WEST, a_idx=q,
                      d_kind=ops.DST_RF, d_pe=pe, d_idx=dst + k)
                b.lane_read(t, q, new, part(f"D{k}:e{k}z", q))
                b.wrote(rf(t, pe, dst + k), new + 6, part(f"K{k}:e{k}z", q))
            # each x value taken twice and halved, so that only odd offsets
            # write: real parts to staging indices 0, 2, 4, 6 and imaginary
            # parts a slot later to 1, 3, 5, 7, which gives the interface's
            # entry layout with lane 3 of each word written last
            out = ends[3][-1] + 7 + q
            b.alu(t, pe, out, 8, f"x out {'IQ'[q]}", op=ops.MAC, grp=1, clr=1, osh=1,
                  a_kind=ops.SRC_RF, a_idx=0, a_step=2, b_kind=ops.SRC_IMM, imm=1,
                  d_kind=ops.DST_RES, d_idx=(q - 1) & 7, d_step=1)
            for j in range(4):
                b.read(rf(t, pe, j), out + 2 * j, part(f"K3:e{j}z", q))
                b.read(rf(t, pe, j), out + 2 * j + 1, part(f"K3:e{j}z", q))
        for k in range(4):
            self.capture(t, 2, k, "z")

    def build(self):
        self.helper()
        self.column0()
        self.column1()
        self.column2()
        self.column3_early()
        self.column3()
        self.column_z()
        self.results()
        b = self.b
        for tile in range(8):
            b.passes[tile] = 3
            b.tags[tile] = ((4 + 30 * tile) % PERIOD, 1 if tile else 0)
        return b


def feed_lanes(H, y, sigma2, row):
    lanes = [int(v) for entry in np.asarray(H)[row] for v in entry]
    lanes += [int(v) for v in np.asarray(y)[row]]
    lanes.append(int(sigma2))
    return tuple(lanes)


def stimulus(image, subcarriers, drain=None):
    config = list(enumerate(image.words))
    start_cycle = len(config)
    config.append((start_cycle, image.start_word))
    feed = [None] * (start_cycle + 1)
    for entry in subcarriers:
        for slot in range(image.period):
            if entry is None:
                feed.append(None)
            else:
                H, y, sigma2, tag = entry
                feed.append((1, tag, feed_lanes(H, y, sigma2, image.feed_table[slot])))
    if drain is None:
        drain = image.latency + 2 * image.period
    return config, feed, len(feed) + drain


def run(image, subcarriers):
    config, feed, cycles = stimulus(image, subcarriers)
    result = phasmid_array.Array(image.alu_pes).run(config, feed, cycles)
    words = {}
    for word in result.results:
        words.setdefault(word.tag, {})[word.word] = word.lanes
    out = []
    for tag, parts in words.items():
        lanes = parts.get(0, (0,) * 4) + parts.get(1, (0,) * 4)
        out.append((tag, np.array(lanes).reshape(4, 2)))
    return out, result


Usage = namedtuple("Usage", "slots contexts sfu_contexts sfu_busy registers east_lanes west_lanes clashes")


def decode_image(image):
    """Context words per (tile, pe, index) and per (tile, index) of the SFU."""
    alu, sfu = {}, {}
    for word in image.words:
        cfg = ops.ConfigWord.decode(word)
        if cfg.kind == ops.CFG_ALU_CTX:
            key = (cfg.tile, cfg.pe, cfg.index)
            alu[key] = alu.get(key, 0) | (cfg.data & 0xFFFFFFFF) << (32 * cfg.half)
        elif cfg.kind == ops.CFG_SFU_CTX:
            sfu[cfg.tile, cfg.index] = cfg.data & 0xFFFFFFFF
    return alu, sfu


def write_key(ctx, off, alu_pes):
    index = ops.step_index(ctx.d_idx, ctx.d_step, off, 3)
    if ctx.d_kind == ops.DST_RF:
        return ("rf", ctx.d_pe, index) if ctx.d_pe < alu_pes else None
    if ctx.d_kind in (ops.DST_EAST, ops.DST_WEST):
        return ("east" if ctx.d_kind == ops.DST_EAST else "west", index & 1)
    if ctx.d_kind == ops.DST_RES:
        return ("res", index & 3)
    if ctx.d_kind == ops.DST_SFU:
        return ("sfu", index & 1)
    return None


def resources(image):
    """Static count of what each tile uses, with the clashes that the array
    model would flag as slot conflicts."""
    period = image.period
    alu, sfu = decode_image(image)
    usage = {}
    for tile in range(phasmid_array.TILES):
        issue = {}
        writes = {}
        clashes = []
        contexts = 0
        for (t, pe, index), word in sorted(alu.items()):
            ctx = ops.AluContext.decode(word)
            if t != tile or not ctx.en:
                continue
            contexts += 1
            for off in range(min(ctx.length, period - ctx.start)):
                slot = ctx.start + off
                if (pe, slot) in issue:
                    clashes.append(f"PE {pe} issues two contexts in slot {slot}")
                    continue
                issue[pe, slot] = ctx
                if ctx.op in ops.ACC_OPS and not ops.group_bounds(ctx.grp, off, ctx.len_m1)[1]:
                    continue
                key = write_key(ctx, off, image.alu_pes)
                if key is None or ctx.op == ops.NOP:
                    continue
                port = key[:2] if key[0] == "rf" else key
                land = (slot + 5) % period
                if (port, land) in writes:
                    clashes.append(f"two writes to {port} land in slot {land}")
                writes[port, land] = key
        sfu_contexts = 0
        busy = set()
        for (t, index), word in sorted(sfu.items()):
            ctx = ops.SfuContext.decode(word)
            if t != tile or not ctx.en:
                continue
            sfu_contexts += 1
            if ctx.op in (ops.SFU_DIV, ops.SFU_SQRT):
                for off in range(ctx.len_m1 + 1):
                    span = {(ctx.start + off + k) % period for k in range(12)}
                    if span & busy:
                        clashes.append(f"divide unit busy in slot {ctx.start + off}")
                    busy |= span
        keys = set(writes.values())
        usage[tile] = Usage(len(issue), contexts, sfu_contexts, len(busy),
                            len({k for k in keys if k[0] == "rf"}),
                            len({k for k in keys if k[0] == "east"}),
                            len({k for k in keys if k[0] == "west"}), clashes)
    return usage


def builder(alu_pes=3):
    if alu_pes != 3:
        raise ValueError("the kernel is mapped for three ALU PEs only")
    return Kernel().build()


def build_image(alu_pes=3):
    b = builder(alu_pes)
    feed_table = [s % 4 for s in range(64)]
    latency = 236
    return Image(alu_pes, PERIOD, b.words(), ops.cfg_command(ops.CFG_START), feed_table, latency, "equalize")
