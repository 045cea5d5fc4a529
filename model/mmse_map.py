"""Hand-written modulo schedule of the MMSE kernel and its configuration image.

    build_image(alu_pes=3) -> Image
        Image.words       configuration words (PERIOD, contexts, constants, TAGCFG, COEF)
        Image.start_word  the broadcast START word
        Image.feed_table  64 entries, the H row fed in each slot
        Image.period      P
        Image.latency     cycles from tile 0's slot 0 of a subcarrier to its word 0
                          on tile 7's res_out (word 1 follows 3 cycles later)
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


Image = namedtuple("Image", "alu_pes period words start_word feed_table latency reference")

PERIOD = 32

# Pivot chain of step k: square root issue, first head and first row on the
# lanes; stream 3's rows stay in tile 6
SQRT = [14, 57, 105, 151]
HEADS = [50, 94, 142, 187]
ROWS = [64, 109, 156]

GRAM_PSH = 2
GRAM_OSH = 15
TAG_STEP = 30
LATENCY = 225


def rf(tile, pe, index):
    return ("rf", tile, pe, index & 7)


def held(tile, lane):
    return ("held", tile, lane)


def sfu(tile, reg):
    return ("sfu", tile, reg)


def part(name, q):
    return name + (".Q" if q else ".I")


def pair(name):
    return [name + ".I", name + ".Q"]


class Kernel:
    """The schedule, tile by tile."""

    def __init__(self):
        self.b = Builder(PERIOD)
        self.zeros = []
        self.junk = 0

    # destinations and sources

    @staticmethod
    def dest(dest, step=0):
        kind = dest[0]
        if kind == "rf":
            return dict(d_kind=ops.DST_RF, d_pe=dest[1], d_idx=dest[2] & 7, d_step=step)
        if kind == "lane":
            return dict(d_kind=ops.DST_EAST, d_idx=dest[1], d_step=step)
        if kind == "west":
            return dict(d_kind=ops.DST_WEST, d_idx=dest[1], d_step=step)
        if kind == "res":
            return dict(d_kind=ops.DST_RES, d_idx=dest[1], d_step=step)
        if kind == "sfu":
            return dict(d_kind=ops.DST_SFU, d_idx=dest[1])
        raise ValueError(dest)

    def put(self, tile, dest, issue, name, j=0, step=1):
        """Record the j-th write of a window, issued at issue."""
        kind = dest[0]
        if kind == "rf":
            self.b.wrote(rf(tile, dest[1], dest[2] + j * step), issue + 6, name)
        elif kind == "lane":
            self.b.lane_wrote(tile, dest[1], issue + 6, name)
        elif kind == "west":
            self.b.wrote(held(tile - 1, (dest[1] + j * step) & 1), issue + 8, name)
        elif kind == "sfu":
            self.b.wrote(sfu(tile, "AB"[dest[1]]), issue + 6, name)

    def source(self, tile, pe, src, tau, name, j=0, step=1):
        """Read record of the j-th slot of a window; returns (kind, index)."""
        kind = src[0]
        if name is None:
            return {"rf": ops.SRC_RF, "lane": ops.SRC_WEST, "east": ops.SRC_EAST, "sfu": ops.SRC_SFU,
                    "imm": ops.SRC_IMM, "zero": ops.SRC_ZERO}[kind], src[1] if len(src) > 1 else 0
        if kind == "rf":
            self.b.read(rf(tile, pe, src[1] + j * step), tau, name)
            return ops.SRC_RF, src[1]
        if kind == "lane":
            self.b.lane_read(tile, src[1], tau, name)
            return ops.SRC_WEST, src[1]
        if kind == "east":
            self.b.read(held(tile, (src[1] + j * step) & 1), tau, name)
            return ops.SRC_EAST, src[1]
        if kind == "sfu":
            self.b.read(sfu(tile, "R"), tau, name)
            return ops.SRC_SFU, 0
        if kind == "imm":
            return ops.SRC_IMM, 0
        if kind == "zero":
            return ops.SRC_ZERO, 0
        raise ValueError(src)

    # building blocks

    def gram(self, tile, pe, tau, entry, dest, minus_at=None):
        """One Gram or matched-filter value from the feed in 8 slots (9 with
        the noise variance). entry is ('diag', j), ('re', i, j), ('im', i, j),
        ('zre', j) or ('zim', j). Returns the value's name."""
        b = self.b
        kind = entry[0]
        label = "gram " + kind + "".join(str(v) for v in entry[1:])
        if kind == "diag":
            j = entry[1]
            b.alu(tile, pe, tau, 8, label, op=ops.MAC, clr=1, psh=GRAM_PSH,
                  a_kind=ops.SRC_FEED, a_idx=2 * j, a_step=3, b_kind=ops.SRC_FEED, b_idx=2 * j, b_step=3)
            last = tau + 8
            b.alu(tile, pe, last, 1, label + " sigma", op=ops.ACA, psh=GRAM_PSH, osh=GRAM_OSH,
                  a_kind=ops.SRC_FEED, a_idx=10, **self.dest(dest))
            name = f"G{j}{j}.I"
        elif kind in ("re", "zre"):
            if kind == "re":
                i, j = entry[1:]
                lanes, op, name = (2 * i, 2 * j), ops.MAC, f"G{i}{j}.I"
            else:
                j = entry[1]
                lanes, op, name = (2 * j, 8), ops.MSU, f"Gz{j}.I"
            last = tau + 7
            b.alu(tile, pe, tau, 8, label, op=op, clr=1, psh=GRAM_PSH, osh=GRAM_OSH,
                  a_kind=ops.SRC_FEED, a_idx=lanes[0], a_step=3, b_kind=ops.SRC_FEED, b_idx=lanes[1],
                  b_step=3, **self.dest(dest))
        else:
            if kind == "im":
                i, j = entry[1:]
                plus, minus, name = (2 * i, 2 * j + 1), (2 * i + 1, 2 * j), f"G{i}{j}.Q"
            else:
                j = entry[1]
                plus, minus, name = (2 * j, 9), (2 * j + 1, 8), f"Gz{j}.Q"
            b.alu(tile, pe, tau, 4, label + " plus", op=ops.MAC, clr=1, psh=GRAM_PSH,
                  a_kind=ops.SRC_FEED, a_idx=plus[0], b_kind=ops.SRC_FEED, b_idx=plus[1])
            minus_at = tau + 4 if minus_at is None else minus_at
            last = minus_at + 3
            b.alu(tile, pe, minus_at, 4, label + " minus", op=ops.MSU, psh=GRAM_PSH, osh=GRAM_OSH,
                  a_kind=ops.SRC_FEED, a_idx=minus[0], b_kind=ops.SRC_FEED, b_idx=minus[1],
                  **self.dest(dest))
        if tau < 0 or last > PERIOD - 1:
            b.errors.append(f"{label}: feed read outside the first period")
        self.put(tile, dest, last, name)
        return name

    def move(self, tile, pe, tau, names, src, dest, label, new=None, a_step=None, d_step=None,
             op=ops.MOV, b_src=None, **fields):
        """One value a slot from src to dest: src ('rf', first) stepped, ('lane', l),
        ('east', l) stepped, ('sfu',), ('imm', v) or ('zero',); dest ('rf', pe, first)
        stepped, ('lane', l), ('west', first lane) stepped or ('sfu', reg). new
        names the values written where they differ from those read."""
        if a_step is None:
            a_step = 1 if src[0] in ("rf", "east") else 0
        if d_step is None:
            d_step = 1 if dest[0] in ("rf", "west") else 0
        new = new or names
        fields = dict(fields, op=op)
        for j, name in enumerate(names):
            t = tau + j
            kind, index = self.source(tile, pe, src, t, name, j, a_step)
            fields.update(a_kind=kind, a_idx=index, a_step=a_step)
            if src[0] == "imm":
                fields["imm"] = src[1]
            if b_src is not None:
                kind, index = self.source(tile, pe, b_src[0], t, b_src[1], j, 0)
                fields.update(b_kind=kind, b_idx=index)
            if new[j] is not None:
                self.put(tile, dest, t, new[j], j, d_step)
        self.b.alu(tile, pe, tau, len(names), label, **fields, **self.dest(dest, d_step))

    def scale(self, tile, pe, tau, k, names, src, dest, label, rows):
        """Scaled values of stream k by MUL with osh 8 against the reciprocal
        in the SFU result register, one value a slot."""
        new = [part(f"l{k}:{row}", q) for row in rows for q in (0, 1)]
        self.move(tile, pe, tau, names, src, dest, label, new=new, op=ops.MUL, osh=8,
                  b_src=(("sfu",), f"r{k}"))

    def pivot(self, tile, k, one_pe, one_at, root_pe, pivot_name):
        """Square root, 1 into A, the root into B, reciprocal."""
        b = self.b
        t = SQRT[k]
        b.sfu(tile, t, f"sqrt {k}", op=ops.SFU_SQRT)
        b.read(sfu(tile, "A"), t, pivot_name)
        self.move(tile, one_pe, one_at, [None], ("imm", 1), ("sfu", 0), f"one {k}", new=[f"one{k}"])
        b.wrote(sfu(tile, "R"), t + 12, f"L{k}")
        self.move(tile, root_pe, t + 12, [f"L{k}"], ("sfu",), ("sfu", 1), f"root {k}")
        b.sfu(tile, t + 18, f"div {k}", op=ops.SFU_DIV, ds=23)
        b.read(sfu(tile, "A"), t + 18, f"one{k}")
        b.read(sfu(tile, "B"), t + 18, f"L{k}")
        b.wrote(sfu(tile, "R"), t + 30, f"r{k}")

    def critical(self, tile, pe, tau, src, name, k, lane=1):
        """Next pivot: ACA of the diagonal entry at tau, then the head of
        stream k squared from the lane, into SFU A."""
        b = self.b
        kind, index = self.source(tile, pe, src, tau, name)
        b.alu(tile, pe, tau, 1, f"pivot {k + 1} diagonal", op=ops.ACA, clr=1, a_kind=kind, a_idx=index)
        head = f"l{k}:{k + 1}"
        for q in range(2):
            b.lane_read(tile, lane, tau + 1 + q, part(head, q))
        b.alu(tile, pe, tau + 1, 2, f"pivot {k + 1} head", op=ops.MSU, osh=15,
              a_kind=ops.SRC_WEST, a_idx=lane, b_kind=ops.SRC_WEST, b_idx=lane, d_kind=ops.DST_SFU, d_idx=0)
        b.wrote(sfu(tile, "A"), tau + 8, f"d{k + 1}")

    def window(self, tile, pe, k, col, rows, tau, imag, dest, lane=0, label=None, spread=False):
        """Deltas of column col for rows read from the lane from tau on: MSU
        for the real parts, MACN for the imaginary parts, against the held
        pair. dest ('rf', pe, first) takes row j in first + j, or with spread
        in first + 2j + 1."""
        b = self.b
        osh = 10 if col == "z" else 15
        op = ops.MACN if imag else ops.MSU
        step = (1 if spread else 2) if dest[0] == "rf" else 0
        label = label or f"w{k} {col} {'im' if imag else 're'}"
        b.alu(tile, pe, tau, 2 * len(rows), label, op=op, grp=1, clr=1, osh=osh,
              a_kind=ops.SRC_WEST, a_idx=lane, b_kind=ops.SRC_EAST, b_idx=int(imag), b_step=1,
              **self.dest(dest, step))
        for j, row in enumerate(rows):
            t = tau + 2 * j
            b.lane_read(tile, lane, t, f"l{k}:{row}.I")
            b.lane_read(tile, lane, t + 1, f"l{k}:{row}.Q")
            b.read(held(tile, int(imag)), t, part(f"l{k}:{col}", imag))
            b.read(held(tile, 1 - int(imag)), t + 1, part(f"l{k}:{col}", 1 - imag))
            if spread:
                self.put(tile, dest, t + 1, part(f"D{k}:{row}{col}", imag), 2 * j + 1)
            else:
                self.put(tile, dest, t + 1, part(f"D{k}:{row}{col}", imag), j)

    def diagonal(self, tile, pe, k, col, tau, dest):
        """Diagonal delta as one MSU of the held pair against itself."""
        b = self.b
        b.alu(tile, pe, tau, 2, f"w{k} {col}{col} diagonal", op=ops.MSU, clr=1, osh=15,
              a_kind=ops.SRC_EAST, a_idx=0, a_step=1, b_kind=ops.SRC_EAST, b_idx=0, b_step=1,
              **self.dest(dest))
        for q in range(2):
            b.read(held(tile, q), tau + q, part(f"l{k}:{col}", q))
        self.put(tile, dest, tau + 1, f"D{k}:{col}{col}.I")

    def fold(self, tile, pe, tau, triples, a, bsrc, dest, label):
        """ADD over consecutive values: a is ('lane', l), ('east', l) or ('rf', first),
        bsrc ('rf', first) of this PE, dest ('rf', pe, first) or ('lane', l).
        triples: (a name, b name, result name)."""
        b = self.b
        fields = dict(op=ops.ADD)
        a_step = 1 if a[0] in ("rf", "east") else 0
        for j, (na, nb, nd) in enumerate(triples):
            t = tau + j
            kind, index = self.source(tile, pe, a, t, na, j, a_step)
            fields.update(a_kind=kind, a_idx=index, a_step=a_step)
            self.source(tile, pe, bsrc, t, nb, j)
            self.put(tile, dest, t, nd, j)
        step = 1 if dest[0] in ("rf", "west") else 0
        b.alu(tile, pe, tau, len(triples), label, **fields, b_kind=ops.SRC_RF, b_idx=bsrc[1], b_step=1,
              **self.dest(dest, step))

    def pairs(self, tile, pe, tau, triples, src, dest, label):
        """sat16(a + b) of adjacent entries (a, b) by ACA in groups of two, so
        that only every other slot writes: dest first + 2j + 1 (d_step 1)."""
        b = self.b
        for j, (na, nb, nd) in enumerate(triples):
            t = tau + 2 * j
            b.read(rf(tile, pe, src[1] + 2 * j), t, na)
            b.read(rf(tile, pe, src[1] + 2 * j + 1), t + 1, nb)
            self.put(tile, dest, t + 1, nd, 2 * j + 1)
        b.alu(tile, pe, tau, 2 * len(triples), label, op=ops.ACA, grp=1, clr=1, osh=15,
              a_kind=ops.SRC_RF, a_idx=src[1], a_step=1, **self.dest(dest, 1))

    def capture(self, tile, pe, tau, name, lane=1):
        """Copy a value pair from the lane onto the westbound pair."""
        self.move(tile, pe, tau, pair(name), ("lane", lane), ("west", 0), f"capture {name}")


    def lane_square(self, tile, pe, tau, name, dest, label, lane=1):
        """Diagonal delta -|l|^2 of a head as it passes on a lane."""
        b = self.b
        for q in range(2):
            b.lane_read(tile, lane, tau + q, part(name, q))
        b.alu(tile, pe, tau, 2, label, op=ops.MSU, clr=1, osh=15, a_kind=ops.SRC_WEST, a_idx=lane,
              b_kind=ops.SRC_WEST, b_idx=lane, **self.dest(dest))

    def short_window(self, tile, pe, k, col, rows, tau, imag, dest, label, step=2):
        """Delta window whose last row is the new row (r_k, 0), which takes
        a single term, so that no zero has to pass on the lane. With step 1
        the deltas go to first + 1, first + 3, ... and the last to the entry
        after the one before it."""
        b = self.b
        osh = 10 if col == "z" else 15
        op = ops.MACN if imag else ops.MSU
        step = step if dest[0] == "rf" else 0
        b.alu(tile, pe, tau, 2 * len(rows) - 1, label, op=op, grp=1, clr=1, osh=osh,
              a_kind=ops.SRC_WEST, a_idx=0, b_kind=ops.SRC_EAST, b_idx=int(imag), b_step=1,
              **self.dest(dest, step))
        for j, row in enumerate(rows):
            t = tau + 2 * j
            b.lane_read(tile, 0, t, f"l{k}:{row}.I")
            b.read(held(tile, int(imag)), t, part(f"l{k}:{col}", imag))
            last = j == len(rows) - 1
            if not last:
                b.lane_read(tile, 0, t + 1, f"l{k}:{row}.Q")
                b.read(held(tile, 1 - int(imag)), t + 1, part(f"l{k}:{col}", 1 - imag))
            off = 2 * j if last else 2 * j + 1
            self.put(tile, dest, tau + off, part(f"D{k}:{row}{col}", imag), off if step == 1 else j)

    def keep_sfu(self, tile, tau, name):
        """POLY with identity coefficients: the value in SFU A at tau is
        readable in R from tau + 6."""
        self.b.sfu(tile, tau, f"keep {name}", op=ops.SFU_POLY)
        self.b.read(sfu(tile, "A"), tau, name)
        self.b.wrote(sfu(tile, "R"), tau + 6, name)

    def rf_window(self, tile, pe, k, col, rows, tau, imag, first, dest, label, short=True):
        """Delta window that reads the rows from consecutive registers of its
        own PE instead of the lane. With short, the last row is a new row
        (r_k, 0) and takes one slot."""
        b = self.b
        osh = 10 if col == "z" else 15
        op = ops.MACN if imag else ops.MSU
        values = [part(f"l{k}:{row}", q) for row in rows for q in (0, 1)]
        if short:
            values = values[:-1]
        b.alu(tile, pe, tau, len(values), label, op=op, grp=1, clr=1, osh=osh,
              a_kind=ops.SRC_RF, a_idx=first, a_step=1, b_kind=ops.SRC_EAST, b_idx=int(imag), b_step=1,
              **self.dest(dest, 1 if dest[0] != "lane" else 0))
        for j, name in enumerate(values):
            b.read(rf(tile, pe, first + j), tau + j, name)
            b.read(held(tile, (int(imag) + j) & 1), tau + j, part(f"l{k}:{col}", (int(imag) + j) & 1))
        for j, row in enumerate(rows):
            off = min(2 * j + 1, len(values) - 1)
            if dest[0] == "lane":
                self.put(tile, dest, tau + off, part(f"D{k}:{row}{col}", imag))
            else:
                self.put(tile, dest, tau + off, part(f"D{k}:{row}{col}", imag), off)

    def pairs_out(self, tile, pe, tau, triples, first, lane, label):
        """Pair fold as in pairs, with the sums onto a lane in odd slots."""
        b = self.b
        for j, (na, nb, nd) in enumerate(triples):
            t = tau + 2 * j
            b.read(rf(tile, pe, first + 2 * j), t, na)
            b.read(rf(tile, pe, first + 2 * j + 1), t + 1, nb)
            self.put(tile, ("lane", lane), t + 1, nd)
        b.alu(tile, pe, tau, 2 * len(triples), label, op=ops.ACA, grp=1, clr=1, osh=15,
              a_kind=ops.SRC_RF, a_idx=first, a_step=1, **self.dest(("lane", lane)))

    def column3(self):
        """Tile 5: column 3, steps 0 and 1, and the l2:z capture for tile 4."""
        t = 5
        b = self.b
        b.constant(t, 0, 5, 0, "0")
        b.constant(t, 1, 5, 0, "0")

        # diagonal: G33 and the squares of the passing heads
        self.gram(t, 0, 23, ("diag", 3), ("rf", 2, 0))
        self.lane_square(t, 1, 54, "l0:3", ("rf", 2, 1), "w0 33 lane")
        self.put(t, ("rf", 2, 1), 55, "D0:33.I")
        self.fold(t, 2, 67, [("G33.I", "D0:33.I", "K0:33.I")], ("rf", 0), ("rf", 1), ("rf", 2, 2), "fold 0 33")
        self.lane_square(t, 1, 96, "l1:3", ("rf", 2, 3), "w1 33 lane")
        self.put(t, ("rf", 2, 3), 97, "D1:33.I")
        self.fold(t, 2, 104, [("K0:33.I", "D1:33.I", "K1:33.I")], ("rf", 2), ("rf", 3), ("rf", 2, 4), "fold 1 33")
        self.move(t, 2, 135, ["K1:33.I"], ("rf", 4), ("lane", 0), "send K1:33")

        # Gz3.I waits in the SFU from the feed period to its fold, so that no
        # register or keep of tile 5 holds it
        self.gram(t, 1, 24, ("zre", 3), ("sfu", 0))
        self.keep_sfu(t, 68, "Gz3.I")

        # step 0: tile 4's step-2 deltas pass on lane 0 in the slot of l0:z.Q,
        # so row z is taken from the heads and read from registers, and row
        # e0 is two single products while r0 passes
        self.move(t, 2, 56, pair("l0:z"), ("lane", 1), ("rf", 1, 6), "take l0:z")
        self.rf_window(t, 1, 0, "3", ["z"], 66, 0, 6, ("rf", 0, 5), "w0 3 re", short=False)
        self.rf_window(t, 1, 0, "3", ["z"], 68, 1, 6, ("rf", 2, 4), "w0 3 im", short=False)
        self.move(t, 2, 70, ["l0:e0.I"], ("lane", 0), ("rf", 0, 7), "w0 e03 re", new=["D0:e03.I"],
                  op=ops.MSU, clr=1, osh=15, b_src=(("east", 0), "l0:3.I"))
        self.move(t, 1, 70, ["l0:e0.I"], ("lane", 0), ("rf", 2, 6), "w0 e03 im", new=["D0:e03.Q"],
                  op=ops.MUL, osh=15, b_src=(("east", 1), "l0:3.Q"))
        self.fold(t, 0, 97, [("Gz3.I", "D0:z3.I", "K0:z3.I")], ("sfu",), ("rf", 6), ("rf", 0, 0), "fold 0 z3 re")
        self.fold(t, 2, 106, [("Gz3.Q", "D0:z3.Q", "K0:z3.Q")], ("lane", 0), ("rf", 5), ("rf", 1, 0), "fold 0 z3 im")
        self.move(t, 0, 100, ["D0:e03.I"], ("rf", 7), ("rf", 0, 2), "keep D0:e03 re")
        self.move(t, 2, 105, ["D0:e03.Q"], ("rf", 6), ("rf", 1, 2), "keep D0:e03 im")

        # step 1, folded in pairs and sent to tile 6 in odd slots
        rows = ["z", "e0", "e1"]
        self.short_window(t, 2, 1, "3", rows, ROWS[1] + 2, 0, ("rf", 0, 0), "w1 3 re", step=1)
        self.short_window(t, 0, 1, "3", rows, ROWS[1] + 2, 1, ("rf", 1, 0), "w1 3 im", step=1)
        for pe, q, tau, lane in ((0, 0, 133, 0), (1, 1, 138, 1)):
            triples = [(part("K0:z3", q), part("D1:z3", q), part("K1:z3", q)),
                       (part("D0:e03", q), part("D1:e03", q), part("K1:e03", q)),
                       (part("D1:e13", q), "0", part("K1:e13", q))]
            self.pairs_out(t, pe, tau, triples, 0, lane, f"fold 1 {'im' if q else 're'}")
        self.capture(t, 1, 144, "l2:z")

    def pivot3(self):
        """Tile 6: pivot 3, column 3 step 2, stream 3, column z steps 1 and 3."""
        t = 6
        b = self.b
        self.capture(t, 0, 54, "l0:3")
        self.capture(t, 2, 96, "l1:3")

        # column z, step 1: the deltas wait in free entries of the sender and
        # of PE 0 and go to tile 7 late on lane 0, so that its K1 sums last
        # until the step-2 deltas pass
        self.short_window(t, 0, 1, "z", ["e0", "e1"], ROWS[1] + 4, 0, ("rf", 2, 0), "w1 z re", step=1)
        self.window(t, 2, 1, "z", ["e0"], ROWS[1] + 4, 1, ("rf", 0, 5))
        self.move(t, 0, 122, ["D1:e0z.Q"], ("rf", 5), ("lane", 0), "send D1:e0z im")
        self.move(t, 2, 125, ["D1:e0z.I", "D1:e1z.I"], ("rf", 1), ("lane", 0), "send D1 re")

        # pivot 3, with K1:33 from tile 5 on lane 0
        self.critical(t, 1, 141, ("lane", 0), "K1:33.I", 2)
        self.pivot(t, 3, 1, 163, 0, "d3")

        # column 3, step 2: K1 sums from tile 5 into the even entries, deltas
        # into the odd ones, folded in pairs into the sender
        for pe, q, tau, lane in ((0, 0, 140, 0), (1, 1, 145, 1)):
            names = [part("K1:z3", q), None, part("K1:e03", q), None, part("K1:e13", q)]
            self.move(t, pe, tau, names, ("lane", lane), ("rf", pe, 0), f"take K1 {'im' if q else 're'}")
            b.constant(t, pe, 7, 0, "0")
        for pe, q, dest in ((1, 0, 0), (0, 1, 1)):
            self.window(t, pe, 2, "3", ["z", "e0"], ROWS[2], q, ("rf", dest, 0), spread=True,
                        label=f"w2 3 {'im' if q else 're'} 0")
            self.short_window(t, pe, 2, "3", ["e1", "e2"], ROWS[2] + 4, q, ("rf", dest, 5),
                              f"w2 3 {'im' if q else 're'} 1")
        for pe, q, tau in ((0, 0, 164), (1, 1, 165)):
            triples = [(part("K1:z3", q), part("D2:z3", q), part("K2:z3", q)),
                       (part("K1:e03", q), part("D2:e03", q), part("K2:e03", q)),
                       (part("K1:e13", q), part("D2:e13", q), part("K2:e13", q)),
                       (part("D2:e23", q), "0", part("K2:e23", q))]
            self.pairs(t, pe, tau, triples, ("rf", 0), ("rf", 2, q - 1), f"fold 2 {'im' if q else 're'}")

        # stream 3: head z on lane 1, rows e0 to e2 and r3 into the sender's
        # registers for column z's step 3
        s = 2
        values = [part(f"K2:{r}3", q) for r in ("z", "e0", "e1", "e2") for q in (0, 1)]
        self.scale(t, s, 181, 3, values[:2], ("rf", 0), ("lane", 1), "stream 3 head", ["z"])
        self.scale(t, s, 183, 3, values[2:], ("rf", 2), ("rf", s, 0), "stream 3 rows", ["e0", "e1", "e2"])
        self.move(t, 1, 182, ["r3"], ("sfu",), ("rf", s, 6), "keep r3", new=["l3:e3.I"])
        rows = ["e0", "e1", "e2", "e3"]
        self.rf_window(t, s, 3, "z", rows, 195, 0, 0, ("lane", 0), "w3 z re")
        self.rf_window(t, s, 3, "z", rows, 202, 1, 0, ("lane", 1), "w3 z im")

    def results(self):
        """Tile 7: heads for tile 6's pair, column z's steps 0 to 3 and the
        result words."""
        t = 7
        b = self.b
        self.move(t, 2, 98, pair("l1:z"), ("lane", 1), ("rf", 0, 5), "take l1:z")
        self.move(t, 0, 104, pair("l1:z"), ("rf", 5), ("west", 0), "capture l1:z")
        self.capture(t, 0, 142, "l2:3")
        self.capture(t, 2, 187, "l3:z")

        # step 0: both parts of K0:e0z wait in the SFU, K0:e0z.Q in R until
        # the imaginary fold at 128 and K0:e0z.I from 129
        self.move(t, 1, 56, pair("l0:z"), ("lane", 1), ("rf", 0, 0), "take l0:z")
        self.move(t, 0, 70, ["l0:e0.I"], ("lane", 0), ("rf", 0, 7), "take r0")
        self.move(t, 0, 87, ["l0:z.Q"], ("rf", 1), ("sfu", 0), "w0 z im", new=["K0:e0z.Q"], a_step=0,
                  op=ops.MUL, osh=10, b_src=(("rf", 7), "l0:e0.I"))
        self.move(t, 0, 90, ["l0:z.I"], ("rf", 0), ("sfu", 0), "w0 z re", new=["K0:e0z.I"], a_step=0,
                  op=ops.MSU, clr=1, osh=10, b_src=(("rf", 7), "l0:e0.I"))
        self.keep_sfu(t, 95, "K0:e0z.Q")
        self.keep_sfu(t, 123, "K0:e0z.I")

        # step 1: folds of the deltas that tile 6 sends, row e1's imaginary
        # delta from the buffered head and r1
        self.move(t, 1, 115, ["l1:e1.I"], ("lane", 0), ("rf", 0, 5), "take r1")
        self.move(t, 0, 130, ["l1:z.Q"], ("rf", 6), ("rf", 1, 5), "w1 z e1 im", new=["D1:e1z.Q"], a_step=0,
                  op=ops.MUL, osh=10, b_src=(("rf", 5), "l1:e1.I"))
        self.move(t, 1, 128, ["D1:e0z.Q"], ("lane", 0), ("rf", 1, 4), "fold 1 im", new=["K1:e0z.Q"],
                  op=ops.ADD, b_src=(("sfu",), "K0:e0z.Q"))
        self.move(t, 1, 131, ["D1:e0z.I"], ("lane", 0), ("rf", 2, 0), "fold 1 re", new=["K1:e0z.I"],
                  op=ops.ADD, b_src=(("sfu",), "K0:e0z.I"))
        self.move(t, 2, 132, ["D1:e1z.I"], ("lane", 0), ("rf", 2, 2), "take D1:e1z re")

        # Step 2 against the passing deltas, with a zero for the new row e2.
        # The imaginary window starts a slot early and writes junk that the
        # next slot overwrites, so that it steps through its entries every
        # second slot. The real window cannot, because D1:e1z.I lands in the
        # same file in that cycle, so it reads K1 and D1 two entries apart.
        b.constant(t, 2, 3, 0, "0")
        self.step_fold(t, 2, 165, 4, 0, 0, ["K1:e0z.I", None, "D1:e1z.I", "0"], (2, 4), 2, "fold 2 re",
                       step=1)
        b.constant(t, 1, 6, 0, "0")
        self.step_fold(t, 1, 164, 5, 1, 4, ["K1:e0z.Q", "D1:e1z.Q", "0"], (1, 7), 2, "fold 2 im")

        # K2 lives past one period, so it is copied once into the files of
        # the step-3 folds
        self.move(t, 2, 172, ["K2:e0z.I"], ("rf", 4), ("rf", 1, 0), "keep K2:e0z re")
        self.move(t, 2, 173, ["K2:e1z.I", "K2:e2z.I"], ("rf", 6), ("rf", 1, 1), "keep K2 re")
        names = [part(f"K2:{row}z", 1) for row in ("e0", "e1", "e2")]
        self.move(t, 1, 176, names, ("rf", 7), ("rf", 0, 2), "keep K2 im")

        # step 3, real parts into registers for the result window
        b.constant(t, 1, 3, 0, "0")
        names = [part(f"K2:{row}z", 0) for row in ("e0", "e1", "e2")] + ["0"]
        self.step_fold(t, 1, 201, 7, 0, 0, names, (2, 4), 3, "fold 3 re")

        # result words: x.I by a halving MAC in odd slots, x.Q straight from
        # the imaginary fold, and word 1's last two lanes by single moves
        b.alu(t, 2, 208, 6, "result re", op=ops.MAC, grp=1, clr=1, osh=1, a_kind=ops.SRC_RF, a_idx=4,
              a_step=2, b_kind=ops.SRC_IMM, imm=1, d_kind=ops.DST_RES, d_idx=7, d_step=1)
        for j in range(3):
            b.read(rf(t, 2, 4 + j), 208 + 2 * j, f"x{j}.I")
            b.read(rf(t, 2, 4 + j), 209 + 2 * j, f"x{j}.I")
            self.stage(t, 209 + 2 * j, 2 * j, f"x{j}.I")
        self.move(t, 2, 214, ["x3.I"], ("rf", 7), ("res", 6), "result x3 re")
        self.stage(t, 214, 6, "x3.I")

        # The imaginary fold writes every slot, so its even slots put junk on
        # lanes 2 and 0, which the real parts overwrite before each word is
        # staged by its lane-3 write.
        b.alu(t, 0, 209, 5, "fold 3 im", op=ops.ADD, a_kind=ops.SRC_WEST, a_idx=1, b_kind=ops.SRC_RF,
              b_idx=2, b_step=2, d_kind=ops.DST_RES, d_idx=1, d_step=1)
        for j in range(0, 5, 2):
            row = f"e{j // 2}z"
            b.read(rf(t, 0, 2 + j // 2), 209 + j, f"K2:{row}.Q")
            b.lane_read(t, 1, 209 + j, f"D3:{row}.Q")
        for j in range(5):
            self.stage(t, 209 + j, 1 + j, f"x{j // 2}.Q" if j % 2 == 0 else None)
        self.move(t, 0, 214, ["D3:e3z.Q"], ("lane", 1), ("res", 7), "result x3 im", new=["x3.Q"])
        self.stage(t, 214, 7, "x3.Q")

    def step_fold(self, tile, pe, tau, length, q, first, names, dest, k, label, step=2):
        """ADD of the deltas of step k on lane q to names, read from first on
        of this PE, into dest (pe, first), with index step step in both. The
        even slots but the last (step 2) or the slots whose name is None
        (step 1) write junk."""
        b = self.b
        b.alu(tile, pe, tau, length, label, op=ops.ADD, a_kind=ops.SRC_WEST, a_idx=q, b_kind=ops.SRC_RF,
              b_idx=first, b_step=step, **self.dest(("rf",) + dest, step))
        row = 0
        for off in range(length):
            index = off >> 1 if step == 2 else off
            if step == 2:
                junk = off % 2 == 0 and off != length - 1
            else:
                junk = names[index] is None
            place = rf(tile, dest[0], dest[1] + index)
            if junk:
                self.wrote_junk(place, tau + off + 6)
                continue
            name = f"e{row}z"
            b.lane_read(tile, q, tau + off, part(f"D{k}:{name}", q))
            b.read(rf(tile, pe, first + index), tau + off, names[index])
            b.wrote(place, tau + off + 6, part(f"K{k}:{name}", q) if k < 3 else part(f"x{row}", q))
            row += 1

    def wrote_junk(self, place, tau):
        self.junk += 1
        self.b.wrote(place, tau, f"junk{self.junk}")

    def stage(self, tile, issue, index, name):
        """A result staging lane write; the lane-3 write stages the word, so
        every lane must then hold its x value."""
        b = self.b
        place = ("res", tile, index & 3)
        if name is None:
            self.wrote_junk(place, issue + 6)
        else:
            b.wrote(place, issue + 6, name)
        if index & 3 == 3:
            word = index >> 2
            for lane in range(4):
                b.read(("res", tile, lane), issue + 6, part(f"x{2 * word + lane // 2}", lane % 2))

    # tiles

    def zero(self, lane, tau, name):
        """A lane slot that no tile writes carries 0 from tile 0's west pins."""
        self.b.lane_wrote(0, lane, tau, name)
        self.zeros.append((lane, tau))

    def gram_tile(self):
        t = 0
        # column 1 rows 2, 3 and z for tile 2's folds, formed late enough
        # to be sent on lane 0 in tau 57 to 62 without a keep
        send = 0
        for pe, tau, entry, index, minus in ((send, 7, ("re", 2, 1), 0, None), (2, 8, ("im", 2, 1), 1, None),
                                             (1, 12, ("re", 3, 1), 2, None), (send, 15, ("im", 3, 1), 3, 26),
                                             (2, 16, ("zre", 1), 4, None), (2, 24, ("zim", 1), 5, None)):
            self.gram(t, pe, tau, entry, ("rf", send, index), minus)
        names = pair("G21") + pair("G31") + pair("Gz1")
        self.move(t, send, 51, names, ("rf", 0), ("lane", 0), "send column 1")

        # row z of column 0 onto lane 1 for tile 1
        self.gram(t, 2, 0, ("zre", 0), ("rf", 1, 0))
        self.gram(t, 1, 0, ("zim", 0), ("rf", send, 6), 8)
        self.move(t, 1, 24, ["Gz0.I"], ("rf", 0), ("lane", 1), "send Gz0 re")
        self.move(t, send, 25, ["Gz0.Q"], ("rf", 6), ("lane", 1), "send Gz0 im")

        # Gz3.Q for tile 5's step-0 fold, kept once and sent on lane 0 at tau 100
        self.gram(t, 1, 20, ("zim", 3), ("rf", 1, 1), 27)
        self.move(t, 1, 63, ["Gz3.Q"], ("rf", 1), ("rf", 1, 2), "keep Gz3.Q")
        self.move(t, 1, 100, ["Gz3.Q"], ("rf", 2), ("lane", 0), "send Gz3.Q")

    def column0(self):
        t = 1
        b = self.b
        self.gram(t, 0, 0, ("diag", 0), ("sfu", 0))
        self.pivot(t, 0, 0, 9, 0, "G00.I")
        col = 0
        self.gram(t, 1, 0, ("re", 1, 0), ("rf", 1, col))
        # G10.Q: plus terms in 8 to 11, minus terms in 26 to 29 around the MULs
        b.alu(t, 1, 8, 4, "gram im10 plus", op=ops.MAC, clr=1, psh=GRAM_PSH,
              a_kind=ops.SRC_FEED, a_idx=2, b_kind=ops.SRC_FEED, b_idx=1)
        b.alu(t, 1, 26, 4, "gram im10 minus", op=ops.MSU, psh=GRAM_PSH, osh=GRAM_OSH,
              a_kind=ops.SRC_FEED, a_idx=3, b_kind=ops.SRC_FEED, b_idx=0, **self.dest(("rf", 1, col + 1)))
        self.put(t, ("rf", 1, col + 1), 29, "G10.Q")
        self.gram(t, 2, 8, ("re", 2, 0), ("rf", 1, col + 2))
        self.gram(t, 0, 10, ("im", 2, 0), ("rf", 1, col + 3))
        self.gram(t, 2, 17, ("re", 3, 0), ("rf", 1, col + 4))
        self.gram(t, 0, 18, ("im", 3, 0), ("rf", 1, col + 5))
        self.move(t, 1, 30, pair("Gz0"), ("lane", 1), ("rf", 1, col + 6), "fetch Gz0")

        # stream 0: heads on lane 1, rows through registers to lane 0
        values = pair("G10") + pair("G20") + pair("G30") + pair("Gz0")
        self.scale(t, 1, 44, 0, values, ("rf", col), ("lane", 1), "stream 0 heads", ["1", "2", "3", "z"])
        out = 0
        self.scale(t, 1, 52, 0, values[2:], ("rf", col + 2), ("rf", 2, out), "stream 0 rows", ["2", "3", "z"])
        self.move(t, 2, 48, ["r0"], ("sfu",), ("rf", 2, out + 6), "keep r0")
        names = [part(f"l0:{r}", q) for r in ("2", "3", "z") for q in (0, 1)]
        self.move(t, 2, 58, names, ("rf", out), ("lane", 0), "stream 0 rows out")
        self.move(t, 2, 64, ["r0"], ("rf", out + 6), ("lane", 0), "stream 0 row e0", new=["l0:e0.I"])
        self.zero(0, 71, "l0:e0.Q")

    def column1(self):
        t = 2
        b = self.b
        c, y, x = 0, 1, 2
        # step 0 deltas into odd entries, Gram values fetched into even ones
        rows = ["2", "3", "z", "e0"]
        real, imag = 0, 0
        self.window(t, c, 0, "1", rows, ROWS[0], 0, ("rf", c, real), spread=True)
        self.window(t, y, 0, "1", rows, ROWS[0], 1, ("rf", y, imag), spread=True)
        sent = pair("G21") + pair("G31") + pair("Gz1")
        self.move(t, c, 57, sent[:5], ("lane", 0), ("rf", c, real), "fetch column 1 re")
        self.move(t, y, 58, sent[1:], ("lane", 0), ("rf", y, imag), "fetch column 1 im")
        b.constant(t, c, real + 6, 0, "0")
        b.constant(t, y, imag + 6, 0, "0")

        # step 0 folds, interleaved into x for the one-PE stream
        k = 0
        for pe, src, tau, q in ((c, real, 72, 0), (y, imag, 73, 1)):
            triples = []
            for r in rows:
                g = "0" if r == "e0" else part(f"G{r}1" if r != "z" else "Gz1", q)
                triples.append((g, part(f"D0:{r}1", q), part(f"K0:{r}1", q)))
            self.pairs(t, pe, tau, triples, ("rf", src), ("rf", x, k + q - 1), f"fold 0 {'im' if q else 're'}")

        # pivot 1
        g11 = 1
        self.gram(t, c, 16, ("diag", 1), ("rf", x, g11))
        kind, index = self.source(t, x, ("rf", g11), 38, "G11.I")
        b.alu(t, x, 38, 1, "pivot 1 diagonal", op=ops.ACA, clr=1, a_kind=kind, a_idx=index)
        for q in range(2):
            b.lane_read(t, 1, 50 + q, part("l0:1", q))
        b.alu(t, x, 50, 2, "pivot 1 head", op=ops.MSU, osh=15, a_kind=ops.SRC_WEST, a_idx=1,
              b_kind=ops.SRC_WEST, b_idx=1, d_kind=ops.DST_SFU, d_idx=0)
        b.wrote(sfu(t, "A"), 57, "d1")
        self.pivot(t, 1, c, 62, x, "d1")

        # stream 1
        values = [part(f"K0:{r}1", q) for r in rows for q in (0, 1)]
        self.scale(t, x, HEADS[1] - 6, 1, values[:6], ("rf", k), ("lane", 1), "stream 1 heads", ["2", "3", "z"])
        out = 2
        scaled = pair("l1:3") + pair("l1:z") + pair("l1:e0")
        self.move(t, x, 94, values[2:4], ("rf", k + 2), ("rf", x, out), "stream 1 rows", new=scaled[:2],
                  op=ops.MUL, osh=8, b_src=(("sfu",), "r1"))
        self.move(t, x, 96, values[4:], ("rf", k + 4), ("rf", x, out + 2), "stream 1 rows", new=scaled[2:],
                  op=ops.MUL, osh=8, b_src=(("sfu",), "r1"))
        self.move(t, x, 87, ["r1"], ("sfu",), ("rf", x, out + 6), "keep r1")
        names = pair("l1:3") + pair("l1:z") + pair("l1:e0") + ["r1"]
        self.move(t, x, 103, names, ("rf", out), ("lane", 0), "stream 1 rows out",
                  new=names[:6] + ["l1:e1.I"])
        self.zero(0, 116, "l1:e1.Q")

    def column2(self):
        t = 3
        b = self.b
        c, y, x = 0, 1, 2
        self.capture(t, x, 50, "l0:1")

        # step 0; row e0 comes from tile 4, which holds l0:2 and r0 anyway
        d0r, d0i = 2, 2
        self.window(t, c, 0, "2", ["2", "3", "z"], ROWS[0], 0, ("rf", c, d0r), spread=True)
        self.window(t, y, 0, "2", ["3", "z"], ROWS[0] + 2, 1, ("rf", y, d0i), spread=True)
        real, imag, k22 = 0, 0, 1
        self.fold(t, c, 85, [("G22.I", "D0:22.I", "K0:22.I")], ("east", 0), ("rf", d0r + 1), ("rf", x, k22), "fold 0 22")
        self.fold(t, c, 86, [("G32.I", "D0:32.I", "K0:32.I")], ("east", 0), ("rf", d0r + 3), ("rf", c, real),
                  "fold 0 32 re")
        self.fold(t, c, 87, [("Gz2.I", "D0:z2.I", "K0:z2.I")], ("east", 0), ("rf", d0r + 5), ("rf", c, real + 2),
                  "fold 0 z2 re")
        self.fold(t, y, 85, [("G32.Q", "D0:32.Q", "K0:32.Q")], ("east", 1), ("rf", d0i + 1), ("rf", y, imag),
                  "fold 0 32 im")
        self.fold(t, y, 86, [("Gz2.Q", "D0:z2.Q", "K0:z2.Q")], ("east", 1), ("rf", d0i + 3), ("rf", y, imag + 2),
                  "fold 0 z2 im")
        self.move(t, c, 104, ["D0:e02.I"], ("east", 0), ("rf", c, real + 4), "fetch D0:e02 re")
        self.move(t, y, 105, ["D0:e02.Q"], ("east", 1), ("rf", y, imag + 4), "fetch D0:e02 im")
        b.constant(t, c, real + 6, 0, "0")
        b.constant(t, y, imag + 6, 0, "0")

        # step 1, folded in pairs into x for the one-PE stream
        rows = ["3", "z", "e0", "e1"]
        self.window(t, c, 1, "2", rows, ROWS[1], 0, ("rf", c, real), spread=True)
        self.window(t, y, 1, "2", rows, ROWS[1], 1, ("rf", y, imag), spread=True)
        k = 0
        for pe, src, tau, q in ((c, real, 120, 0), (y, imag, 119, 1)):
            triples = []
            for r in rows:
                first = "0" if r == "e1" else ("D0:e02" if r == "e0" else f"K0:{r}2")
                triples.append((part(first, q) if first != "0" else "0", part(f"D1:{r}2", q),
                                part(f"K1:{r}2", q)))
            self.pairs(t, pe, tau, triples, ("rf", src), ("rf", x, k + q - 1), f"fold 1 {'im' if q else 're'}")

        # pivot 2
        self.critical(t, x, HEADS[1] - 1, ("rf", k22), "K0:22.I", 1)
        self.pivot(t, 2, y, 108, x, "d2")

        # stream 2
        values = [part(f"K1:{r}2", q) for r in rows for q in (0, 1)]
        self.scale(t, x, 136, 2, values[:4], ("rf", k), ("lane", 1), "stream 2 heads", ["3", "z"])
        out = 2
        self.scale(t, x, 140, 2, values[2:], ("rf", k + 2), ("rf", x, out), "stream 2 rows", ["z", "e0", "e1"])
        self.move(t, x, 135, ["r2"], ("sfu",), ("rf", x, out + 6), "keep r2")
        names = pair("l2:z") + pair("l2:e0") + pair("l2:e1") + ["r2"]
        self.move(t, x, ROWS[2] - 6, names, ("rf", out), ("lane", 0), "stream 2 rows out",
                  new=names[:6] + ["l2:e2.I"])
        self.zero(0, ROWS[2] + 7, "l2:e2.Q")

    def column3_early(self):
        t = 4
        b = self.b
        self.capture(t, 0, 52, "l0:2")
        # l1:2 passes through one register on its way to tile 3's pair
        self.move(t, 2, HEADS[1], pair("l1:2"), ("lane", 1), ("rf", 2, 5), "fetch l1:2", d_step=0)
        self.move(t, 2, HEADS[1] + 6, pair("l1:2"), ("rf", 5), ("west", 0), "capture l1:2", a_step=0)

        # column 2 Gram values for tile 3, kept once and sent west
        raw = 0
        self.gram(t, 1, 3, ("diag", 2), ("rf", 2, raw))
        self.gram(t, 0, 22, ("re", 3, 2), ("rf", 2, raw + 1))
        self.gram(t, 0, 5, ("zre", 2), ("rf", 2, raw + 2))
        self.gram(t, 1, 16, ("im", 3, 2), ("rf", 2, raw + 3), 25)
        self.gram(t, 2, 12, ("zim", 2), ("rf", 2, raw + 4))
        self.move(t, 2, 40, ["G22.I", "G32.I", "Gz2.I"], ("rf", raw), ("rf", 1, 0), "keep column 2 re")
        self.move(t, 2, 54, ["G32.Q", "Gz2.Q"], ("rf", raw + 3), ("rf", 0, 0), "keep column 2 im")
        self.move(t, 1, 77, ["G22.I", "G32.I", "Gz2.I"], ("rf", 0), ("west", 0), "send column 2 re", d_step=0)
        self.move(t, 0, 77, ["G32.Q", "Gz2.Q"], ("rf", 0), ("west", 1), "send column 2 im", d_step=0)

        # row e0 of column 2 for tile 3: (r0, 0) against l0:2
        self.move(t, 1, 52, pair("l0:2"), ("lane", 1), ("rf", 0, 2), "fetch l0:2")
        self.move(t, 2, 70, ["l0:e0.I"], ("lane", 0), ("rf", 0, 4), "fetch r0")
        self.move(t, 0, 81, ["l0:e0.I"], ("rf", 4), ("rf", 2, 6), "D0:e02 re", new=["D0:e02.I"],
                  op=ops.MSU, osh=15, clr=1, b_src=(("rf", 2), "l0:2.I"))
        self.move(t, 0, 80, ["l0:e0.I"], ("rf", 4), ("rf", 2, 7), "D0:e02 im", new=["D0:e02.Q"],
                  op=ops.MUL, osh=15, b_src=(("rf", 3), "l0:2.Q"))
        self.move(t, 2, 96, pair("D0:e02"), ("rf", 6), ("west", 0), "send D0:e02")

        # column z, step 2, on the pair that tile 5 fills with l2:z
        rows = ["e0", "e1", "e2"]
        for pe, q in ((1, 0), (0, 1)):
            self.window(t, pe, 2, "z", rows[:1], ROWS[2] + 2, q, ("lane", q), label=f"w2 z {'im' if q else 're'} 0")
            self.short_window(t, pe, 2, "z", rows[1:], ROWS[2] + 4, q, ("lane", q), f"w2 z {'im' if q else 're'} 1")

    def build(self):
        self.gram_tile()
        self.column0()
        self.column1()
        self.column2()
        self.column3_early()
        self.column3()
        self.pivot3()
        self.results()
        b = self.b
        for tile in range(8):
            b.passes[tile] = 3
            b.tags[tile] = ((4 + TAG_STEP * tile) % PERIOD, 1 if tile else 0)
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


Usage = namedtuple("Usage", "slots contexts sfu_contexts sfu_busy poly_issues sfu_results registers east_lanes "
                   "west_lanes clashes")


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
        results = {}
        polys = 0
        sfu_issue = set()
        for (t, index), word in sorted(sfu.items()):
            ctx = ops.SfuContext.decode(word)
            if t != tile or not ctx.en:
                continue
            sfu_contexts += 1
            for off in range(min(ctx.len_m1 + 1, period - ctx.start)):
                slot = ctx.start + off
                if slot in sfu_issue:
                    clashes.append(f"SFU issues two contexts in slot {slot}")
                sfu_issue.add(slot)
                if ctx.op in (ops.SFU_DIV, ops.SFU_SQRT):
                    span = {(slot + k) % period for k in range(12)}
                    if span & busy:
                        clashes.append(f"divide unit busy in slot {slot}")
                    busy |= span
                    land = (slot + 11) % period
                elif ctx.op == ops.SFU_POLY:
                    polys += 1
                    land = (slot + 5) % period
                else:
                    continue
                if land in results:
                    clashes.append(f"two SFU results land in slot {land}")
                results[land] = slot
        keys = set(writes.values())
        usage[tile] = Usage(len(issue), contexts, sfu_contexts, len(busy), polys, len(results),
                            len({k for k in keys if k[0] == "rf"}),
                            len({k for k in keys if k[0] == "east"}),
                            len({k for k in keys if k[0] == "west"}), clashes)
    return usage


def builder(alu_pes=3):
    if alu_pes != 3:
        raise ValueError("the kernel is mapped for three ALU PEs only")
    return Kernel().build()


def identity_coefficients():
    """POLY coefficients that return the operand unchanged: c0 is the low
    end of each segment, c1 is 4096 (1/8), which undoes the eight-fold
    scale of the position within the segment, and c2 is zero."""
    coef = []
    for segment in range(16):
        coef += [(segment - 16 if segment >= 8 else segment) * 4096, 4096, 0]
    return coef


def build_image(alu_pes=3):
    b = builder(alu_pes)
    words = b.words()
    words += [ops.cfg_coef(0, entry, value, broadcast=True) for entry, value in enumerate(identity_coefficients())]
    feed_table = [s % 4 for s in range(64)]
    return Image(alu_pes, PERIOD, words, ops.cfg_command(ops.CFG_START), feed_table, LATENCY, "equalize")
