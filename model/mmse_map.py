"""Hand-written modulo schedule of the MMSE kernel and its configuration image.

    build_image(alu_pes=3) -> Image
        Image.words       configuration words (PERIOD, contexts, TAGCFG), in order
        Image.start_word  the broadcast START word
        Image.feed_table  64 entries, the H row fed in each slot
        Image.period      P (32 for three ALU PEs, 48 for two)
        Image.latency     cycles from tile 0's slot 0 of a subcarrier to its word 0
                          on tile 7's res_out (word 1 follows 4 cycles later)
        Image.reference   the mmse_ref function the results match bit for bit
    stimulus(image, subcarriers) -> (config_words, feed_words, cycles)
        subcarriers: list of (H, y, sigma2, tag), fed back to back; None is a bubble
    run(image, subcarriers) -> list of (tag, lanes) from the array model, lanes a
        (4, 2) int array built from result words 0 and 1
    resources(image) -> per tile: ALU slots and contexts, SFU contexts and busy
        slots, register file entries and link lanes written, and the clashes
        found without running the array

The image holds the front end of the kernel: the Gram entries of column 0, the
first pivot, its square root and reciprocal, and the scaled first column
[L10, L20, L30, conj(w0)] on the result bus. The later pivots are not mapped
(see the kernel document, Resource budget of the full kernel).
"""

from collections import namedtuple
from dataclasses import replace

import numpy as np

from . import phasmid_array
from . import phasmid_ops as ops
from .phasmid_ops import AluContext as Alu, SfuContext as Sfu

Image = namedtuple("Image", "alu_pes period words start_word feed_table latency reference")

PSH = 2
OSH = 15


def feed_re(start, a_lane, b_lane, dest, **kw):
    """Eight-term real part: rows 0..3 of the I lanes, then of the Q lanes."""
    return [Alu(start=start, len_m1=7, op=ops.MAC, clr=1, psh=PSH, osh=OSH,
                a_kind=ops.SRC_FEED, a_idx=a_lane, a_step=3,
                b_kind=ops.SRC_FEED, b_idx=b_lane, b_step=3, **dest, **kw)]


def feed_im(start, plus, minus, dest):
    """a.I b.Q - a.Q b.I over rows 0..3: a MAC window then an MSU window."""
    return [Alu(start=start, len_m1=3, op=ops.MAC, clr=1, psh=PSH,
                a_kind=ops.SRC_FEED, a_idx=plus[0], b_kind=ops.SRC_FEED, b_idx=plus[1]),
            Alu(start=start + 4, len_m1=3, op=ops.MSU, psh=PSH, osh=OSH,
                a_kind=ops.SRC_FEED, a_idx=minus[0], b_kind=ops.SRC_FEED, b_idx=minus[1], **dest)]


def rf(pe, index):
    return {"d_kind": ops.DST_RF, "d_pe": pe, "d_idx": index}


def pivot_chain():
    """G00 + sigma2 into SFU operand A: eight squares of column 0, then sigma2."""
    return [Alu(start=0, len_m1=7, op=ops.MAC, clr=1, psh=PSH,
                a_kind=ops.SRC_FEED, a_idx=0, a_step=3, b_kind=ops.SRC_FEED, b_idx=0, b_step=3),
            Alu(start=8, op=ops.ACA, psh=PSH, osh=OSH, a_kind=ops.SRC_FEED, a_idx=10,
                d_kind=ops.DST_SFU, d_idx=0)]


def sfu_feed(load_one, move_root):
    return [Alu(start=load_one, op=ops.MOV, a_kind=ops.SRC_IMM, imm=1, d_kind=ops.DST_SFU, d_idx=0),
            Alu(start=move_root, op=ops.MOV, a_kind=ops.SRC_SFU, d_kind=ops.DST_SFU, d_idx=1)]


def scale_to_result(start, pe):
    """inv0 times RF entries 0..7 into result lanes 0..3 of words 0 and 1."""
    return [Alu(start=start, len_m1=7, op=ops.MUL, osh=8, a_kind=ops.SRC_RF, a_idx=0, a_step=1,
                b_kind=ops.SRC_SFU, d_kind=ops.DST_RES, d_idx=0, d_step=1)]


def schedule(alu_pes):
    """Contexts per (tile, pe), SFU contexts and tag settings, placed by hand.

    Tile 1 owns the pivot. The K entries it scales land in the RF of its
    scaling PE (entries 0..7: G10, G20, G30, conj(z0), real then imaginary).
    Tile 0 sends Re conj(z0) east and tile 2 sends Im conj(z0) west.
    """
    re_z = feed_re(16, 0, 8, {"d_kind": ops.DST_EAST, "d_idx": 0})
    im_z = feed_im(16, (1, 8), (0, 9), {"d_kind": ops.DST_WEST, "d_idx": 1})
    west_z = Alu(op=ops.MOV, a_kind=ops.SRC_WEST, a_idx=0)
    east_z = Alu(op=ops.MOV, a_kind=ops.SRC_EAST, a_idx=1)

    if alu_pes == 3:
        period = 32
        scaler = 2
        pe0 = (pivot_chain() + sfu_feed(20, 26)
               + feed_im(12, (6, 1), (7, 0), rf(scaler, 5)))
        pe1 = ([replace(west_z, start=2, **rf(scaler, 6)),
                replace(east_z, start=3, **rf(scaler, 7))]
               + feed_re(8, 2, 0, rf(scaler, 0))
               + feed_re(16, 4, 0, rf(scaler, 2))
               + feed_im(24, (4, 1), (5, 0), rf(scaler, 3)))
        pe2 = (feed_im(4, (2, 1), (3, 0), rf(scaler, 1))
               + scale_to_result(12, scaler)
               + feed_re(20, 6, 0, rf(scaler, 4)))
        tile1 = [pe0, pe1, pe2]
        sfu = [Sfu(start=14, op=ops.SFU_SQRT), Sfu(start=0, op=ops.SFU_DIV, ds=23)]
        tags = {0: (28, 0), 1: (8, 1)}
    elif alu_pes == 2:
        period = 48
        scaler = 1
        pe0 = (pivot_chain() + sfu_feed(20, 26)
               + feed_im(28, (6, 1), (7, 0), rf(scaler, 5))
               + feed_re(36, 6, 0, rf(scaler, 4))
               + [replace(west_z, start=44, **rf(scaler, 6))])
        pe1 = (scale_to_result(0, scaler)
               + feed_re(8, 2, 0, rf(scaler, 0))
               + feed_im(16, (2, 1), (3, 0), rf(scaler, 1))
               + feed_re(24, 4, 0, rf(scaler, 2))
               + feed_im(32, (4, 1), (5, 0), rf(scaler, 3))
               + [replace(east_z, start=45, **rf(scaler, 7))])
        tile1 = [pe0, pe1]
        sfu = [Sfu(start=14, op=ops.SFU_SQRT), Sfu(start=32, op=ops.SFU_DIV, ds=23)]
        tags = {0: (44, 0), 1: (2, 1)}
    else:
        raise ValueError("ALU_PES must be 2 or 3")

    alu = {(0, 0): re_z, (2, 0): im_z}
    for pe, contexts in enumerate(tile1):
        alu[1, pe] = contexts
    return period, alu, {1: sfu}, tags


def build_image(alu_pes=3):
    period, alu, sfu, tags = schedule(alu_pes)
    words = [ops.cfg_period(period)]
    for (tile, pe), contexts in sorted(alu.items()):
        if len(contexts) > 8:
            raise ValueError(f"tile {tile} PE {pe} needs {len(contexts)} contexts")
        for index, ctx in enumerate(contexts):
            words += ops.cfg_alu_ctx(tile, pe, index, ctx)
    for tile, contexts in sorted(sfu.items()):
        for index, ctx in enumerate(contexts):
            words.append(ops.cfg_sfu_ctx(tile, index, ctx))
    for tile, (slot, src) in sorted(tags.items()):
        words.append(ops.cfg_tagcfg(tile, slot, src))
    feed_table = [s % 4 for s in range(64)]
    latency = 61 if alu_pes == 3 else 65
    return Image(alu_pes, period, words, ops.cfg_command(ops.CFG_START), feed_table,
                 latency, "first_column")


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
