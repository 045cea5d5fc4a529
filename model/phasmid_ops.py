"""Integer operators of the ALU PE and SFU, and the context and configuration word codecs.

Every function works on plain Python integers and follows the specification's
sections Number formats, Contexts and SFU bit for bit.

    rsh(x, n), sat16(x), sat32(x)
    issue_op(op, off) -> the operation that a context issues at offset off
    mac_term(op, a, b, psh) -> term, acc_update(op, acc, term, first) -> acc
    alu_result(op, a, b, osh, acc) -> value or None
    sfu_div(a, b, ds), sfu_sqrt(a), sfu_poly(a, coef)
    AluContext, SfuContext, ConfigWord: .encode() -> int, .decode(int) -> object
"""

from dataclasses import dataclass
from math import isqrt

INT16_MIN = -(1 << 15)
INT16_MAX = (1 << 15) - 1
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# ALU operations
NOP, MAC, MSU, ACA, MUL, ADD, SUB, SRA, SLA, MIN, MAX, LT, ACC, MOV, MACN, MSUN = range(16)
ACC_OPS = (MAC, MSU, ACA, MACN, MSUN)
OP_NAMES = ["NOP", "MAC", "MSU", "ACA", "MUL", "ADD", "SUB", "SRA", "SLA",
            "MIN", "MAX", "LT", "ACC", "MOV", "MACN", "MSUN"]

# source kinds
SRC_ZERO, SRC_RF, SRC_FEED, SRC_WEST, SRC_EAST, SRC_SFU, SRC_IMM = range(7)

# destination kinds
DST_NONE, DST_RF, DST_EAST, DST_WEST, DST_RES, DST_SFU = range(6)

# SFU operations
SFU_NOP, SFU_DIV, SFU_SQRT, SFU_POLY = range(4)

# configuration word kinds
(CFG_NOP, CFG_ALU_CTX, CFG_SFU_CTX, CFG_RF, CFG_COEF, CFG_PERIOD, CFG_TAGCFG,
 CFG_START, CFG_STOP, CFG_CLRERR) = range(10)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rsh(x, n):
    if n == 0:
        return x
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((-x + half) >> n)


def sat16(x):
    return INT16_MIN if x < INT16_MIN else INT16_MAX if x > INT16_MAX else x


def sat32(x):
    return INT32_MIN if x < INT32_MIN else INT32_MAX if x > INT32_MAX else x


def issue_op(op, off):
    """MACN and MSUN issue as MAC or MSU, with the term of every odd offset negated."""
    if op == MACN:
        return MSU if off & 1 else MAC
    if op == MSUN:
        return MAC if off & 1 else MSU
    return op


def mac_term(op, a, b, psh):
    if op == ACA:
        return rsh(a << 15, psh)
    return rsh(a * b, psh)


def acc_update(op, acc, term, first):
    if op == MSU:
        return sat32(-term) if first else sat32(acc - term)
    return term if first else sat32(acc + term)


def alu_result(op, a, b, osh, acc):
    if op in ACC_OPS or op == ACC:
        return sat16(rsh(acc, osh))
    if op == MUL:
        return sat16(rsh(a * b, osh))
    if op == ADD:
        return sat16(a + b)
    if op == SUB:
        return sat16(a - b)
    if op == SRA:
        return 0 if osh > 15 else rsh(a, osh)
    if op == SLA:
        return sat16(a << osh)
    if op == MIN:
        return min(a, b)
    if op == MAX:
        return max(a, b)
    if op == LT:
        return 1 if a < b else 0
    if op == MOV:
        return a
    return None


def sfu_div(a, b, ds):
    if b == 0:
        return INT16_MAX if a >= 0 else INT16_MIN
    num = abs(a) << ds
    den = abs(b)
    q = (2 * num + den) // (2 * den)
    if (a < 0) != (b < 0):
        q = -q
    return sat16(q)


def sfu_sqrt(a):
    if a <= 0:
        return 0
    return min(INT16_MAX, (isqrt(a << 17) + 1) >> 1)


def sfu_poly(a, coef):
    segment = (a >> 12) & 15
    u = (a & 0xFFF) * 8
    c0, c1, c2 = coef[3 * segment], coef[3 * segment + 1], coef[3 * segment + 2]
    y1 = sat16(rsh(c2 * u, 15) + c1)
    return sat16(rsh(y1 * u, 15) + c0)


def step_index(index, step, off, bits):
    if step == 1:
        index += off
    elif step == 2:
        index += off >> 1
    elif step == 3:
        index += off >> 2
    return index & ((1 << bits) - 1)


# bit fields as (name, low bit, width, signed)
ALU_FIELDS = [("en", 0, 1, False), ("start", 1, 6, False), ("len_m1", 7, 4, False),
              ("op", 11, 4, False), ("a_kind", 15, 3, False), ("a_idx", 18, 4, False),
              ("a_step", 22, 2, False), ("b_kind", 24, 3, False), ("b_idx", 27, 4, False),
              ("b_step", 31, 2, False), ("d_kind", 33, 3, False), ("d_pe", 36, 2, False),
              ("d_idx", 38, 3, False), ("d_step", 41, 2, False), ("psh", 43, 3, False),
              ("osh", 46, 5, False), ("clr", 51, 1, False), ("grp", 52, 2, False),
              ("imm", 54, 10, True)]

SFU_FIELDS = [("en", 0, 1, False), ("start", 1, 6, False), ("len_m1", 7, 4, False),
              ("op", 11, 2, False), ("ds", 13, 5, False)]

CFG_FIELDS = [("data", 0, 48, False), ("half", 50, 1, False), ("index", 51, 3, False),
              ("pe", 54, 2, False), ("kind", 56, 4, False), ("tile", 60, 3, False),
              ("all", 63, 1, False)]


def pack_fields(obj, layout):
    word = 0
    for name, low, width, signed in layout:
        value = getattr(obj, name)
        limit = 1 << width
        if signed:
            if not -(limit >> 1) <= value < (limit >> 1):
                raise ValueError(f"{name}={value} does not fit {width} signed bits")
        elif not 0 <= value < limit:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        word |= (value & (limit - 1)) << low
    return word


def unpack_fields(cls, word, layout):
    values = {}
    for name, low, width, signed in layout:
        raw = (word >> low) & ((1 << width) - 1)
        values[name] = to_signed(raw, width) if signed else raw
    return cls(**values)


@dataclass(frozen=True)
class AluContext:
    en: int = 1
    start: int = 0
    len_m1: int = 0
    op: int = NOP
    a_kind: int = SRC_ZERO
    a_idx: int = 0
    a_step: int = 0
    b_kind: int = SRC_ZERO
    b_idx: int = 0
    b_step: int = 0
    d_kind: int = DST_NONE
    d_pe: int = 0
    d_idx: int = 0
    d_step: int = 0
    psh: int = 0
    osh: int = 0
    clr: int = 0
    grp: int = 0
    imm: int = 0

    def encode(self):
        return pack_fields(self, ALU_FIELDS)

    @classmethod
    def decode(cls, word):
        return unpack_fields(cls, word, ALU_FIELDS)

    @property
    def length(self):
        return self.len_m1 + 1


@dataclass(frozen=True)
class SfuContext:
    en: int = 1
    start: int = 0
    len_m1: int = 0
    op: int = SFU_NOP
    ds: int = 0

    def encode(self):
        return pack_fields(self, SFU_FIELDS)

    @classmethod
    def decode(cls, word):
        return unpack_fields(cls, word, SFU_FIELDS)


@dataclass(frozen=True)
class ConfigWord:
    kind: int = CFG_NOP
    tile: int = 0
    all: int = 0
    pe: int = 0
    index: int = 0
    half: int = 0
    data: int = 0

    def encode(self):
        return pack_fields(self, CFG_FIELDS)

    @classmethod
    def decode(cls, word):
        return unpack_fields(cls, word, CFG_FIELDS)


def cfg_alu_ctx(tile, pe, index, context):
    word = context.encode() if isinstance(context, AluContext) else context
    return [ConfigWord(CFG_ALU_CTX, tile, 0, pe, index, half, (word >> (32 * half)) & 0xFFFFFFFF).encode()
            for half in (0, 1)]


def cfg_sfu_ctx(tile, index, context):
    word = context.encode() if isinstance(context, SfuContext) else context
    return ConfigWord(CFG_SFU_CTX, tile, 0, 0, index, 0, word & 0xFFFFFFFF).encode()


def cfg_rf(tile, pe, index, value):
    return ConfigWord(CFG_RF, tile, 0, pe, index, 0, value & 0xFFFF).encode()


def cfg_coef(tile, entry, value, broadcast=False):
    return ConfigWord(CFG_COEF, tile, int(broadcast), 0, 0, 0, (entry << 16) | (value & 0xFFFF)).encode()


def cfg_period(period, tile=0, broadcast=True):
    return ConfigWord(CFG_PERIOD, tile, int(broadcast), 0, 0, 0, (period - 1) & 0x3F).encode()


def cfg_tagcfg(tile, tag_slot, tag_src, link_pass=0):
    data = (tag_slot & 0x3F) | (tag_src << 8) | ((link_pass & 3) << 9)
    return ConfigWord(CFG_TAGCFG, tile, 0, 0, 0, 0, data).encode()


def cfg_command(kind, tile=0, broadcast=True):
    return ConfigWord(kind, tile, int(broadcast)).encode()


def group_bounds(grp, off, len_m1):
    """First and last term of an accumulate group at offset off."""
    if grp == 0:
        return off == 0, off == len_m1
    size = 1 << grp
    return off % size == 0, off % size == size - 1 or off == len_m1
