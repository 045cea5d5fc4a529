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
from .mmse_ref import STREAM_ROWS, window_rows

Image = namedtuple("Image", "alu_pes period words start_word feed_table latency reference")

PERIOD = 48
HELPER, C0, C1, C2, C3A, C3, CZ, W = range(8)

# Pivot chain of step k: square root issue, first head and first row on the lanes
SQRT = [14, 58, 104, 151]
HEADS = [51, 97, 142]
ROWS = [73, 112, 151, 210]
ROW_LANE = 0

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


def column_entry(k, row, q):
    """Name of the entry of column k, row row, that stream k scales."""
    if k == 0:
        return part("Gz0" if row == "z" else f"G{row}0", q)
    return part(f"K{k - 1}:{row}{k}", q)


class Kernel:
    """The schedule, tile by tile."""

    def __init__(self):
        self.b = Builder(PERIOD)
        self.junk = 0

    # records

    def wrote_rf(self, tile, pe, index, tau, name=None):
        """A register file write by an op issued at tau; name None for a
        value that nothing reads."""
        if name is None:
            self.junk += 1
            name = f"junk{self.junk}"
        self.b.wrote(rf(tile, pe, index), tau + 6, name)

    def zero(self, tile, pe, index):
        self.b.constant(tile, pe, index, 0, "zero")

    @staticmethod
    def to_rf(pe, index, step=0):
        return dict(d_kind=ops.DST_RF, d_pe=pe, d_idx=index & 7, d_step=step)

    @staticmethod
    def to_east(lane):
        return dict(d_kind=ops.DST_EAST, d_idx=lane)

    # building blocks

    def gram(self, tile, pe, tau, entry, dest):
        """One Gram or matched-filter value from the feed, 8 slots from a
        multiple of 4 (9 with the noise variance). entry is (kind, i, j):
        'diag' G_jj + sigma^2, 're'/'im' of G_ij, 'zre'/'zim' of -conj(z_j).
        dest is ('rf', pe, index), ('lane', lane) or ('sfu', 0)."""
        kind, i, j = entry
        b = self.b
        label = f"gram {kind}{i}{j}"
        out = self.dest(dest)
        if kind == "diag":
            b.alu(tile, pe, tau, 8, label, op=ops.MAC, clr=1, psh=GRAM_PSH,
                  a_kind=ops.SRC_FEED, a_idx=2 * j, a_step=3, b_kind=ops.SRC_FEED, b_idx=2 * j, b_step=3)
            last = tau + 8
            b.alu(tile, pe, last, 1, label + " sigma", op=ops.ACA, psh=GRAM_PSH, osh=GRAM_OSH,
                  a_kind=ops.SRC_FEED, a_idx=10, **out)
            name = f"G{j}{j}.I"
        elif kind in ("re", "zre"):
            al, bl = (2 * i, 2 * j) if kind == "re" else (2 * j, 8)
            op = ops.MAC if kind == "re" else ops.MSU
            last = tau + 7
            b.alu(tile, pe, tau, 8, label, op=op, clr=1, psh=GRAM_PSH, osh=GRAM_OSH,
                  a_kind=ops.SRC_FEED, a_idx=al, a_step=3, b_kind=ops.SRC_FEED, b_idx=bl, b_step=3, **out)
            name = f"G{i}{j}.I" if kind == "re" else f"Gz{j}.I"
        else:
            plus = (2 * i, 2 * j + 1) if kind == "im" else (2 * j, 9)
            minus = (2 * i + 1, 2 * j) if kind == "im" else (2 * j + 1, 8)
            b.alu(tile, pe, tau, 4, label + " plus", op=ops.MAC, clr=1, psh=GRAM_PSH,
                  a_kind=ops.SRC_FEED, a_idx=plus[0], b_kind=ops.SRC_FEED, b_idx=plus[1])
            last = tau + 7
            b.alu(tile, pe, tau + 4, 4, label + " minus", op=ops.MSU, psh=GRAM_PSH, osh=GRAM_OSH,
                  a_kind=ops.SRC_FEED, a_idx=minus[0], b_kind=ops.SRC_FEED, b_idx=minus[1], **out)
            name = f"G{i}{j}.Q" if kind == "im" else f"Gz{j}.Q"
        self.wrote_dest(tile, dest, last, name)
        return name

    def dest(self, dest):
        if dest[0] == "rf":
            return self.to_rf(dest[1], dest[2])
        if dest[0] == "lane":
            return self.to_east(dest[1])
        if dest[0] == "sfu":
            return dict(d_kind=ops.DST_SFU, d_idx=dest[1])
        raise ValueError(dest)

    def wrote_dest(self, tile, dest, tau, name):
        if dest[0] == "rf":
            self.wrote_rf(tile, dest[1], dest[2], tau, name)
        elif dest[0] == "lane":
            self.b.lane_wrote(tile, dest[1], tau + 6, name)
        elif dest[0] == "sfu":
            self.b.wrote(sfu(tile, "AB"[dest[1]]), tau + 6, name)

    def send(self, tile, pe, k, tau, first, rows, lane, label):
        """Scaled values of stream k, one a slot: MUL with osh 8 of the (I, Q)
        entries from first on against the reciprocal."""
        b = self.b
        b.alu(tile, pe, tau, 2 * len(rows), label, op=ops.MUL, osh=8, a_kind=ops.SRC_RF, a_idx=first,
              a_step=1, b_kind=ops.SRC_SFU, **self.to_east(lane))
        for j, (row, q) in enumerate((row, q) for row in rows for q in (0, 1)):
            b.read(rf(tile, pe, first + j), tau + j, column_entry(k, row, q))
            b.read(sfu(tile, "R"), tau + j, f"r{k}")
            b.lane_wrote(tile, lane, tau + j + 6, part(f"l{k}:{row}", q))

    def new_row(self, tile, pe, k, tau):
        """Row e_k is (1/L_kk, 0): 256 times the reciprocal, then a zero."""
        b = self.b
        b.alu(tile, pe, tau, 1, f"stream {k} e{k}", op=ops.MUL, osh=8, a_kind=ops.SRC_IMM, imm=256,
              b_kind=ops.SRC_SFU, **self.to_east(ROW_LANE))
        b.read(sfu(tile, "R"), tau, f"r{k}")
        b.lane_wrote(tile, ROW_LANE, tau + 6, f"l{k}:e{k}.I")
        b.alu(tile, pe, tau + 1, 1, f"stream {k} e{k} zero", op=ops.MOV, a_kind=ops.SRC_ZERO,
              **self.to_east(ROW_LANE))
        b.lane_wrote(tile, ROW_LANE, tau + 7, f"l{k}:e{k}.Q")

    def pivot(self, tile, k, one_pe, one_at, root_pe):
        """Square root, 1 into A, the root into B, reciprocal."""
        b = self.b
        t = SQRT[k]
        b.sfu(tile, t, f"sqrt {k}", op=ops.SFU_SQRT)
        b.read(sfu(tile, "A"), t, "G00.I" if k == 0 else f"d{k}")
        b.alu(tile, one_pe, one_at, 1, f"one {k}", op=ops.MOV, a_kind=ops.SRC_IMM, imm=1,
              d_kind=ops.DST_SFU, d_idx=0)
        b.wrote(sfu(tile, "A"), one_at + 6, f"one{k}")
        b.alu(tile, root_pe, t + 12, 1, f"root {k}", op=ops.MOV, a_kind=ops.SRC_SFU,
              d_kind=ops.DST_SFU, d_idx=1)
        b.wrote(sfu(tile, "R"), t + 12, f"L{k}")
        b.read(sfu(tile, "R"), t + 12, f"L{k}")
        b.wrote(sfu(tile, "B"), t + 18, f"L{k}")
        b.sfu(tile, t + 18, f"div {k}", op=ops.SFU_DIV, ds=23)
        b.read(sfu(tile, "A"), t + 18, f"one{k}")
        b.read(sfu(tile, "B"), t + 18, f"L{k}")
        b.wrote(sfu(tile, "R"), t + 30, f"r{k}")

    def critical(self, tile, pe, k, terms, head_lane):
        """Next pivot: ACA of the diagonal entry's terms, then the head of
        column k + 1 squared. terms: (tau, ('lane', lane) or ('rf', index), name)."""
        b = self.b
        col = str(k + 1)
        for n, (tau, source, name) in enumerate(terms):
            fields = dict(op=ops.ACA, clr=int(n == 0))
            if source[0] == "lane":
                fields.update(a_kind=ops.SRC_WEST, a_idx=source[1])
                b.lane_read(tile, source[1], tau, name)
            else:
                fields.update(a_kind=ops.SRC_RF, a_idx=source[1])
                b.read(rf(tile, pe, source[1]), tau, name)
            b.alu(tile, pe, tau, 1, f"pivot {k + 1} term {n}", **fields)
        tau = HEADS[k]
        b.alu(tile, pe, tau, 2, f"pivot {k + 1} head", op=ops.MSU, osh=15,
              a_kind=ops.SRC_WEST, a_idx=head_lane, b_kind=ops.SRC_WEST, b_idx=head_lane,
              d_kind=ops.DST_SFU, d_idx=0)
        for q in range(2):
            b.lane_read(tile, head_lane, tau + q, part(f"l{k}:{col}", q))
        b.wrote(sfu(tile, "A"), tau + 7, f"d{k + 1}")

    def window(self, tile, pe, k, col, rows, imag, dest, step=1):
        """Update deltas of column col for rows (consecutive in stream k)
        against the held pair: MSU for the real parts, MACN for the imaginary
        parts. dest is ('rf', pe, index) with d_step step, or ('lane', lane)."""
        b = self.b
        first = STREAM_ROWS[k].index(rows[0])
        tau = ROWS[k] + 2 * first
        out = self.to_rf(dest[1], dest[2], step) if dest[0] == "rf" else self.to_east(dest[1])
        b.alu(tile, pe, tau, 2 * len(rows), f"w{k} {col} {'im' if imag else 're'}",
              op=ops.MACN if imag else ops.MSU, grp=1, clr=1, osh=10 if col == "z" else 15,
              a_kind=ops.SRC_WEST, a_idx=ROW_LANE, b_kind=ops.SRC_EAST, b_idx=int(imag), b_step=1, **out)
        for j, row in enumerate(rows):
            t = tau + 2 * j
            b.lane_read(tile, ROW_LANE, t, f"l{k}:{row}.I")
            b.lane_read(tile, ROW_LANE, t + 1, f"l{k}:{row}.Q")
            b.read(held(tile, int(imag)), t, part(f"l{k}:{col}", imag))
            b.read(held(tile, 1 - int(imag)), t + 1, part(f"l{k}:{col}", 1 - imag))
            name = part(f"D{k}:{row}{col}", imag)
            if dest[0] == "rf":
                index = dest[2] + (2 * j + 1 if step == 1 else j)
                self.wrote_rf(tile, dest[1], index, t + 1, name)
            else:
                b.lane_wrote(tile, dest[1], t + 7, name)

    def diagonal(self, tile, pe, k, col, tau, dest_pe, index):
        """Diagonal delta, the held pair against itself."""
        b = self.b
        b.alu(tile, pe, tau, 2, f"w{k} {col}{col} diagonal", op=ops.MSU, osh=15, clr=1,
              a_kind=ops.SRC_EAST, a_idx=0, a_step=1, b_kind=ops.SRC_EAST, b_idx=0, b_step=1,
              **self.to_rf(dest_pe, index))
        for q in range(2):
            b.read(held(tile, q), tau + q, part(f"l{k}:{col}", q))
        self.wrote_rf(tile, dest_pe, index, tau + 1, f"D{k}:{col}{col}.I")

    def take(self, tile, pe, tau, lane, names, dest_pe, index, label, step=1):
        """MOV of consecutive lane slots into registers; None for a slot
        whose value nothing reads."""
        b = self.b
        b.alu(tile, pe, tau, len(names), label, op=ops.MOV, a_kind=ops.SRC_WEST, a_idx=lane,
              **self.to_rf(dest_pe, index, step))
        for j, name in enumerate(names):
            if name is not None:
                b.lane_read(tile, lane, tau + j, name)
            self.wrote_rf(tile, dest_pe, ops.step_index(index, step, j, 3), tau + j, name)

    def move(self, tile, pe, tau, first, names, lane, label, lane_names=None):
        """MOV of consecutive register entries onto a lane."""
        b = self.b
        b.alu(tile, pe, tau, len(names), label, op=ops.MOV, a_kind=ops.SRC_RF, a_idx=first, a_step=1,
              **self.to_east(lane))
        for j, name in enumerate(names):
            b.read(rf(tile, pe, first + j), tau + j, name)
            lane_name = lane_names[j] if lane_names and lane_names[j] else name
            b.lane_wrote(tile, lane, tau + j + 6, lane_name)

    def pair_fold(self, tile, pe, tau, first, groups, dest_pe, dest_first, label):
        """ACA over (K, D) pairs in consecutive entries, each pair a group of
        two, so that sat16(K + D) goes to every other entry of dest_pe from
        dest_first on."""
        b = self.b
        b.alu(tile, pe, tau, 2 * len(groups), label, op=ops.ACA, grp=1, clr=1, osh=15,
              a_kind=ops.SRC_RF, a_idx=first, a_step=1, **self.to_rf(dest_pe, dest_first - 1, 1))
        for g, (old, step, new) in enumerate(groups):
            b.read(rf(tile, pe, first + 2 * g), tau + 2 * g, old)
            b.read(rf(tile, pe, first + 2 * g + 1), tau + 2 * g + 1, step)
            self.wrote_rf(tile, dest_pe, dest_first + 2 * g, tau + 2 * g + 1, new)

    def add(self, tile, pe, tau, slots, a, bsrc, dest, label):
        """ADD window. a: ('lane', lane) or ('rf', index, step); bsrc: ('rf',
        index, step); dest: ('rf', pe, index, step) or ('lane', lane). slots:
        (a name, b name, result name) per slot, None where nothing reads it."""
        b = self.b
        fields = dict(op=ops.ADD)
        if a[0] == "lane":
            fields.update(a_kind=ops.SRC_WEST, a_idx=a[1])
        else:
            fields.update(a_kind=ops.SRC_RF, a_idx=a[1], a_step=a[2])
        fields.update(b_kind=ops.SRC_RF, b_idx=bsrc[1], b_step=bsrc[2])
        if dest[0] == "rf":
            fields.update(self.to_rf(dest[1], dest[2], dest[3]))
        else:
            fields.update(self.to_east(dest[1]))
        b.alu(tile, pe, tau, len(slots), label, **fields)
        for j, (na, nb, nd) in enumerate(slots):
            t = tau + j
            if na is not None:
                if a[0] == "lane":
                    b.lane_read(tile, a[1], t, na)
                else:
                    b.read(rf(tile, pe, ops.step_index(a[1], a[2], j, 4)), t, na)
            if nb is not None:
                b.read(rf(tile, pe, ops.step_index(bsrc[1], bsrc[2], j, 4)), t, nb)
            if dest[0] == "rf":
                self.wrote_rf(tile, dest[1], ops.step_index(dest[2], dest[3], j, 3), t, nd)
            elif nd is not None:
                b.lane_wrote(tile, dest[1], t + 6, nd)

    def capture(self, tile, pe, tau, lane, k, col):
        """Copy a head from a lane onto the westbound pair."""
        self.b.alu(tile, pe, tau, 2, f"capture {k} {col}", op=ops.MOV, a_kind=ops.SRC_WEST, a_idx=lane,
                   d_kind=ops.DST_WEST, d_idx=0, d_step=1)
        for q in range(2):
            name = part(f"l{k}:{col}", q)
            self.b.lane_read(tile, lane, tau + q, name)
            self.b.wrote(held(tile - 1, q), tau + q + 8, name)

    # tiles

    def helper(self):
        """Gram values for tiles 2 and 3, sent on lane 0 when those tiles take
        them: PE 1 holds tile 2's and PE 0 tile 3's. The I and Q parts
        alternate on the lane, and each taker reads every other slot."""
        x, y, z = 0, 1, 2

        # tile 2: column 1 and its diagonal
        for pe, tau, entry, index in ((x, 0, ("im", 2, 1), 1), (z, 4, ("re", 2, 1), 0),
                                      (x, 8, ("im", 3, 1), 3), (z, 12, ("re", 3, 1), 2),
                                      (x, 16, ("zre", 0, 1), 4), (z, 20, ("zim", 0, 1), 5)):
            self.gram(HELPER, pe, tau, entry, ("rf", y, index))
        self.gram(HELPER, y, 8, ("diag", 0, 1), ("rf", y, 6))

        # tile 3: column 2, formed late because tile 3 reads them until tau 94
        for pe, tau, entry, index in ((y, 24, ("diag", 0, 2), 0), (x, 24, ("re", 3, 2), 1),
                                      (z, 28, ("im", 3, 2), 2), (y, 36, ("zre", 0, 2), 3),
                                      (z, 40, ("zim", 0, 2), 4)):
            self.gram(HELPER, pe, tau, entry, ("rf", x, index))
        self.zero(HELPER, x, 5)
        self.zero(HELPER, x, 6)

        # sends
        self.move(HELPER, y, 44, 6, ["G11.I"], 0, "send G11")
        self.move(HELPER, y, 48, 0, ["G21.I", "G21.Q", "G31.I", "G31.Q", "Gz1.I", "Gz1.Q"], 0, "send column 1")
        self.move(HELPER, x, 82, 0, ["G22.I", "G32.I", "G32.Q", "Gz2.I", "Gz2.Q", "zero", "zero"], 0,
                  "send column 2", lane_names=[None, None, None, None, None, "zero 93", "zero 94"])

    def column0(self):
        t = C0
        s, g, p = 0, 1, 2
        self.gram(t, p, 0, ("diag", 0, 0), ("sfu", 0))

        # column 0 as (I, Q) pairs in the sender's registers
        for pe, tau, entry, index in ((g, 0, ("re", 1, 0), 0), (g, 8, ("im", 1, 0), 1),
                                      (g, 16, ("re", 2, 0), 2), (g, 24, ("im", 2, 0), 3),
                                      (g, 32, ("re", 3, 0), 4), (p, 28, ("im", 3, 0), 5),
                                      (g, 40, ("zre", 0, 0), 6), (p, 12, ("zim", 0, 0), 7)):
            self.gram(t, pe, tau, entry, ("rf", s, index))
        self.pivot(t, 0, s, 9, p)

        # stream 0
        self.send(t, s, 0, 45, 0, ["1"], 1, "stream 0 head 1")
        self.send(t, s, 0, 55, 0, ["1"], 0, "stream 0 column 1")
        self.send(t, s, 0, 59, 2, ["2", "3"], 1, "stream 0 columns 2 3")
        self.send(t, s, 0, 65, 6, ["z"], 1, "stream 0 column z")
        self.send(t, s, 0, 67, 2, ["2", "3", "z"], ROW_LANE, "stream 0 rows")
        self.new_row(t, s, 0, 73)

    def column1(self):
        t = C1
        s, fr, fi = 0, 1, 2
        self.zero(t, fr, 6)
        self.zero(t, fi, 6)
        self.take(t, fr, 54, 0, ["G21.I", None, "G31.I", None, "Gz1.I"], fr, 0, "take G re")
        self.take(t, fi, 55, 0, ["G21.Q", None, "G31.Q", None, "Gz1.Q"], fi, 0, "take G im")
        self.critical(t, fr, 0, [(50, ("lane", 0), "G11.I")], 1)
        self.pivot(t, 1, fi, 60, fi)

        # step 0 into (G, D) pairs, folded into the sender's registers
        rows = window_rows("1", 0)
        self.window(t, fr, 0, "1", rows, 0, ("rf", fr, 0))
        self.window(t, fi, 0, "1", rows, 1, ("rf", fi, 0))
        for pe, q, tau in ((fr, 0, 81), (fi, 1, 82)):
            groups = [(part(f"G{r}1" if r != "z" else "Gz1", q) if r != "e0" else "zero",
                       part(f"D0:{r}1", q), part(f"K0:{r}1", q)) for r in rows]
            self.pair_fold(t, pe, tau, 0, groups, s, q, f"fold 0 {'im' if q else 're'}")

        # stream 1
        self.send(t, s, 1, 91, 0, ["2"], 0, "stream 1 head 2")
        self.send(t, s, 1, 96, 2, ["3"], 1, "stream 1 column 3")
        self.send(t, s, 1, 100, 4, ["z"], 1, "stream 1 column z")
        self.send(t, s, 1, 106, 2, ["3", "z", "e0"], ROW_LANE, "stream 1 rows")
        self.new_row(t, s, 1, 112)

    def column2(self):
        t = C2
        s, fr, fi = 0, 1, 2
        self.zero(t, fr, 6)
        self.zero(t, fi, 6)
        self.capture(t, fi, 61, 0, 0, "1")

        # step 0: deltas into the odd entries, sums with the Gram values from
        # tile 0 into the even ones
        rows = window_rows("2", 0)[1:]
        self.window(t, s, 0, "2", rows, 0, ("rf", fr, 0))
        self.window(t, fr, 0, "2", rows, 1, ("rf", fi, 0))
        self.diagonal(t, s, 0, "2", 84, fr, 7)
        for pe, q, tau in ((fr, 0, 89), (fi, 1, 90)):
            slots = [(part("G32", q), part("D0:32", q), part("K0:32", q)), (None, None, None),
                     (part("Gz2", q), part("D0:z2", q), part("K0:z2", q)), (None, None, None),
                     (f"zero {tau + 4}", part("D0:e02", q), part("K0:e02", q))]
            self.add(t, pe, tau, slots, ("lane", 0), ("rf", 1, 1), ("rf", pe, 0, 1), f"fold 0 {'im' if q else 're'}")
        self.critical(t, fr, 1, [(88, ("lane", 0), "G22.I"), (96, ("rf", 7), "D0:22.I")], 0)
        self.pivot(t, 2, fi, 105, fr)

        # step 1
        rows = window_rows("2", 1)
        self.window(t, s, 1, "2", rows, 0, ("rf", fr, 0))
        self.window(t, fi, 1, "2", rows, 1, ("rf", fi, 0))

        # The next subcarrier's step-0 deltas land in the odd entries from
        # tau 130, so each fold is split to read its first two deltas early.
        for pe, q, taus in ((fr, 0, (118, 129)), (fi, 1, (122, 130))):
            groups = [(part(f"K0:{r}2", q) if r != "e1" else "zero", part(f"D1:{r}2", q), part(f"K1:{r}2", q))
                      for r in rows]
            for half, tau in enumerate(taus):
                self.pair_fold(t, pe, tau, 4 * half, groups[2 * half:2 * half + 2], s, q + 4 * half,
                               f"fold 1 {'im' if q else 're'} {half}")

        # stream 2
        self.send(t, s, 2, 136, 0, ["3"], 0, "stream 2 head 3")
        self.send(t, s, 2, 138, 2, ["z"], 1, "stream 2 column z")
        self.send(t, s, 2, 145, 2, ["z", "e0", "e1"], ROW_LANE, "stream 2 rows")
        self.new_row(t, s, 2, 151)

    def column3_early(self):
        t = C3A
        re, im, dg = 0, 1, 2
        self.capture(t, dg, 65, 1, 0, "2")
        self.capture(t, dg, 97, 0, 1, "2")
        self.gram(t, dg, 24, ("diag", 0, 3), ("rf", dg, 0))
        self.gram(t, dg, 40, ("zre", 0, 3), ("rf", re, 0))
        self.gram(t, im, 40, ("zim", 0, 3), ("rf", im, 0))
        self.zero(t, re, 3)
        self.zero(t, im, 3)

        # diagonal 33, sent to tile 5 as the next pivot's entry
        self.diagonal(t, re, 0, "3", 75, dg, 1)
        self.add(t, dg, 82, [("G33.I", "D0:33.I", "K0:33.I")], ("rf", 0, 0), ("rf", 1, 0), ("rf", dg, 2, 0),
                 "fold 0 33")
        self.diagonal(t, dg, 1, "3", 110, dg, 3)
        self.add(t, dg, 135, [("D1:33.I", "K0:33.I", "K1:33.I")], ("rf", 3, 0), ("rf", 2, 0), ("lane", 0),
                 "send pivot 3")

        # rows z, e0 and e1, sent with each sum twice so that tile 5 takes
        # them into every other entry
        for pe, q in ((re, 0), (im, 1)):
            self.window(t, pe, 0, "3", ["z", "e0"], q, ("rf", pe, 1), 2)
            self.add(t, pe, 86, [(part("Gz3", q), part("D0:z3", q), part("K0:z3", q))], ("rf", 0, 0),
                     ("rf", 1, 0), ("rf", pe, 1, 0), f"fold 0 {'im' if q else 're'}")
            self.window(t, pe, 1, "3", ["z", "e0", "e1"], q, ("rf", pe, 4), 2)
            names = [(part("D1:z3", q), part("K0:z3", q), part("K1:z3", q)),
                     (part("D1:z3", q), part("K0:z3", q), None),
                     (part("D1:e03", q), part("D0:e03", q), part("K1:e03", q)),
                     (part("D1:e03", q), part("D0:e03", q), None),
                     (part("D1:e13", q), "zero", part("K1:e13", q))]
            self.add(t, pe, 129, names, ("rf", 4, 2), ("rf", 1, 2), ("lane", q), f"send column 3 {'im' if q else 're'}")

    def column3(self):
        t = C3
        s, re, im = 0, 1, 2
        self.zero(t, re, 6)
        self.zero(t, im, 6)
        self.capture(t, re, 67, 1, 0, "3")
        self.capture(t, s, 102, 1, 1, "3")
        for pe, q in ((re, 0), (im, 1)):
            names = [part("K1:z3", q), None, part("K1:e03", q), None, part("K1:e13", q)]
            self.take(t, pe, 135, q, names, pe, 0, f"take column 3 {'im' if q else 're'}")
        self.critical(t, s, 2, [(141, ("lane", 0), "K1:33.I")], 0)
        self.pivot(t, 3, re, 146, im)

        # column z, step 1, for tile 6
        self.window(t, s, 1, "z", ["e0", "e1"], 0, ("lane", 0))
        self.window(t, im, 1, "z", ["e0", "e1"], 1, ("lane", 1))

        # column 3, step 2
        rows = window_rows("3", 2)
        for pe, q, tau in ((re, 0, 168), (im, 1, 169)):
            self.window(t, pe, 2, "3", rows, q, ("rf", pe, 0))
            groups = [(part(f"K1:{r}3", q) if r != "e2" else "zero", part(f"D2:{r}3", q), part(f"K2:{r}3", q))
                      for r in rows]
            self.pair_fold(t, pe, tau, 0, groups, s, q, f"fold 2 {'im' if q else 're'}")

        # stream 3
        self.send(t, s, 3, 193, 0, ["z"], 1, "stream 3 column z")
        self.send(t, s, 3, 204, 2, ["e0", "e1", "e2"], ROW_LANE, "stream 3 rows")
        self.new_row(t, s, 3, 210)

    def column_z(self):
        t = CZ
        b = self.b
        im, re, aux = 0, 1, 2
        for pe, index in ((im, 5), (im, 7), (re, 2), (aux, 5)):
            self.zero(t, pe, index)
        self.capture(t, aux, 106, 1, 1, "z")
        self.capture(t, aux, 142, 0, 2, "3")

        # step 0: row e0 is (1/L00, 0), so its delta is the z head times 1/L00
        self.take(t, aux, 71, 1, ["l0:z.I"], re, 0, "z head I")
        self.take(t, aux, 72, 1, ["l0:z.Q"], aux, 6, "z head Q")
        b.alu(t, re, 79, 1, "w0 z re", op=ops.MSU, clr=1, osh=10, a_kind=ops.SRC_RF, a_idx=0,
              b_kind=ops.SRC_WEST, b_idx=ROW_LANE, **self.to_rf(re, 1))
        b.alu(t, aux, 79, 1, "w0 z im", op=ops.MUL, osh=10, a_kind=ops.SRC_RF, a_idx=6,
              b_kind=ops.SRC_WEST, b_idx=ROW_LANE, **self.to_rf(im, 6))
        for pe, index, q in ((re, 0, 0), (aux, 6, 1)):
            b.read(rf(t, pe, index), 79, part("l0:z", q))
            b.lane_read(t, ROW_LANE, 79, "l0:e0.I")
        self.wrote_rf(t, re, 1, 79, "K0:e0z.I")
        self.wrote_rf(t, im, 6, 79, "K0:e0z.Q")

        # step 1 deltas from tile 5, taken as they pass
        for pe, q, old, dest in ((re, 0, 1, aux), (im, 1, 6, im)):
            slots = [(None, None, None), (part("D1:e0z", q), part("K0:e0z", q), part("K1:e0z", q)),
                     (None, None, None), (part("D1:e1z", q), "zero", part("K1:e1z", q))]
            self.add(t, pe, 122, slots, ("lane", q), ("rf", old, 2), ("rf", dest, 3, 2), f"fold 1 {'IQ'[q]}")

        # step 2 windows into registers, their sums sent on to tile 7
        rows = window_rows("z", 2)
        for pe, q, dest, tau in ((re, 0, aux, 170), (im, 1, im, 174)):
            self.window(t, pe, 2, "z", rows, q, ("rf", dest, 0), 2)
            slots = [(part(f"D2:{r}z", q), part(f"K1:{r}z", q) if r != "e2" else "zero", part(f"K2:{r}z", q))
                     for r in rows]
            self.add(t, dest, tau, slots, ("rf", 0, 1), ("rf", 3, 1), ("lane", q), f"fold 2 {'IQ'[q]}")

        # step 3 deltas straight to tile 7
        rows = window_rows("z", 3)
        self.window(t, re, 3, "z", rows, 0, ("lane", 0))
        self.window(t, im, 3, "z", rows, 1, ("lane", 1))

    def results(self):
        """Tile 7 adds the step-3 deltas to the step-2 sums as they arrive and
        writes the result words. The fold reads each sum twice: the even slot
        writes a sum with whatever the lane holds, which the odd slot
        overwrites a cycle later."""
        t = W
        b = self.b
        self.capture(t, 2, 144, 1, 2, "z")
        self.capture(t, 2, 199, 1, 3, "z")
        for q, tau in ((0, 176), (1, 180)):
            self.zero(t, q, 3)
            self.take(t, 2, tau, q, [part(f"K2:e{m}z", q) for m in range(3)], q, 0, f"take sums {'IQ'[q]}")
            slots = []
            for m in range(4):
                slots.append((None, None, None))
                slots.append((part(f"D3:e{m}z", q), part(f"K2:e{m}z", q) if m < 3 else "zero",
                              part(f"K3:e{m}z", q)))
            self.add(t, q, 216, slots, ("lane", q), ("rf", 0, 2), ("rf", q, 4, 2), f"fold 3 {'IQ'[q]}")

            # each x value taken twice and halved, so that only odd offsets
            # write: real parts to staging indices 0, 2, 4, 6 and imaginary
            # parts a slot later to 1, 3, 5, 7, which gives the interface's
            # entry layout with lane 3 of each word written last
            out = 224 + q
            b.alu(t, q, out, 8, f"x out {'IQ'[q]}", op=ops.MAC, grp=1, clr=1, osh=1,
                  a_kind=ops.SRC_RF, a_idx=4, a_step=2, b_kind=ops.SRC_IMM, imm=1,
                  d_kind=ops.DST_RES, d_idx=(q - 1) & 7, d_step=1)
            for m in range(4):
                b.read(rf(t, q, 4 + m), out + 2 * m, part(f"K3:e{m}z", q))
                b.read(rf(t, q, 4 + m), out + 2 * m + 1, part(f"K3:e{m}z", q))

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
    latency = 242
    return Image(alu_pes, PERIOD, b.words(), ops.cfg_command(ops.CFG_START), feed_table, latency, "equalize")
