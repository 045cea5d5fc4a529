import os
import sys
from dataclasses import replace

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from model import phasmid_ops as ops  # noqa: E402
from model import phasmid_array  # noqa: E402
from model import mmse_map, mmse_ref  # noqa: E402
from model.phasmid_ops import AluContext, SfuContext, ConfigWord  # noqa: E402


# rounding and saturation

@pytest.mark.parametrize("x, n, expected", [
    (5, 0, 5), (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1), (5, 2, 1),
    (6, 2, 2), (-6, 2, -2), (-5, 2, -1), (7, 3, 1), (-4, 3, -1), (-3, 3, 0),
    ((1 << 31) - 1, 31, 1), (-(1 << 31), 31, -1),
])
def test_rsh_ties_away_from_zero(x, n, expected):
    assert ops.rsh(x, n) == expected


def test_saturation():
    assert ops.sat16(40000) == 32767
    assert ops.sat16(-40000) == -32768
    assert ops.sat16(-32768) == -32768
    assert ops.sat32(1 << 31) == (1 << 31) - 1
    assert ops.sat32(-(1 << 31) - 1) == -(1 << 31)


def test_mac_chain_and_accumulator_saturation():
    acc = ops.acc_update(ops.MAC, 12345, ops.mac_term(ops.MAC, 3, 5, 1), True)
    assert acc == 8
    acc = ops.acc_update(ops.MAC, acc, ops.mac_term(ops.MAC, -3, 5, 1), False)
    assert acc == 0
    acc = ops.acc_update(ops.MSU, 99, ops.mac_term(ops.MSU, 7, 1, 0), True)
    assert acc == -7
    full = ops.mac_term(ops.MAC, -32768, -32768, 0)
    assert full == 1 << 30
    acc = full
    for _ in range(3):
        acc = ops.acc_update(ops.MAC, acc, full, False)
    assert acc == (1 << 31) - 1
    acc = ops.acc_update(ops.MSU, -(1 << 31), 1, False)
    assert acc == -(1 << 31)
    assert ops.mac_term(ops.ACA, -3, 0, 2) == -(3 << 13)
    assert ops.mac_term(ops.ACA, 1, 0, 16 - 1) == 1


def test_alu_results():
    assert ops.alu_result(ops.MUL, -32768, -32768, 15, 0) == 32767
    assert ops.alu_result(ops.MUL, 3, 1, 1, 0) == 2
    assert ops.alu_result(ops.MUL, -3, 1, 1, 0) == -2
    assert ops.alu_result(ops.ADD, 30000, 30000, 0, 0) == 32767
    assert ops.alu_result(ops.SUB, -30000, 30000, 0, 0) == -32768
    assert ops.alu_result(ops.SRA, -32768, 0, 16, 0) == 0
    assert ops.alu_result(ops.SRA, -32768, 0, 15, 0) == -1
    assert ops.alu_result(ops.SRA, 16384, 0, 15, 0) == 1
    assert ops.alu_result(ops.SLA, 16384, 0, 1, 0) == 32767
    assert ops.alu_result(ops.SLA, -3, 0, 2, 0) == -12
    assert ops.alu_result(ops.MIN, -2, 1, 0, 0) == -2
    assert ops.alu_result(ops.MAX, -2, 1, 0, 0) == 1
    assert ops.alu_result(ops.LT, -2, 1, 0, 0) == 1
    assert ops.alu_result(ops.LT, 1, 1, 0, 0) == 0
    assert ops.alu_result(ops.ACC, 0, 0, 4, -24) == -2
    assert ops.alu_result(ops.ACC, 0, 0, 0, 1 << 20) == 32767
    assert ops.alu_result(ops.MOV, -5, 9, 3, 0) == -5
    assert ops.alu_result(ops.NOP, 1, 1, 0, 0) is None


def test_negating_accumulate():
    # terms 3*5, 7*2, 4*4, 1*9 in groups of two: MACN gives 15-14 and 16-9
    terms = [(3, 5), (7, 2), (4, 4), (1, 9)]
    sums = {}
    for op in (ops.MACN, ops.MSUN):
        acc, out = 77, []
        for off, (a, b) in enumerate(terms):
            issued = ops.issue_op(op, off)
            first, last = ops.group_bounds(1, off, 3)
            acc = ops.acc_update(issued, acc, ops.mac_term(issued, a, b, 0), first)
            if last:
                out.append(ops.alu_result(issued, a, b, 0, acc))
        sums[op] = out
    assert sums[ops.MACN] == [1, 7]
    assert sums[ops.MSUN] == [-1, -7]
    assert ops.issue_op(ops.MAC, 1) == ops.MAC
    assert ops.acc_update(ops.MSU, 0, -(1 << 31), True) == (1 << 31) - 1


# SFU

@pytest.mark.parametrize("a, b, ds, expected", [
    (1, 2, 0, 1), (-1, 2, 0, -1), (1, -2, 0, -1), (-1, -2, 0, 1),
    (3, -2, 0, -2), (1, 3, 0, 0), (2, 3, 0, 1), (0, 5, 3, 0),
    (1, 16384, 23, 512), (1, 256, 23, 32767), (1, 257, 23, 32640),
    (32767, 1, 1, 32767), (-32768, 1, 0, -32768), (-32768, 1, 1, -32768),
    (0, 0, 0, 32767), (7, 0, 5, 32767), (-1, 0, 0, -32768),
])
def test_div(a, b, ds, expected):
    assert ops.sfu_div(a, b, ds) == expected


@pytest.mark.parametrize("a, expected", [
    (0, 0), (-1, 0), (-32768, 0), (1, 181), (2, 256), (8192, 16384),
    (32767, 32767), (16384, 23170), (3, 314),
])
def test_sqrt(a, expected):
    assert ops.sfu_sqrt(a) == expected


def test_poly_segments():
    coef = []
    for segment in range(16):
        coef += [1000 * segment - 8000, 16384, -8192]
    assert ops.sfu_poly(0, coef) == -8000
    assert ops.sfu_poly(-32768, coef) == 0
    assert ops.sfu_poly(0x1000, coef) == -7000
    # segment 7, u = 4095 * 8: y1 = 16384 - 8190 = 8194, R = 8194 * 32760 / 32768 - 1000
    assert ops.sfu_poly(0x7FFF, coef) == 8192 - 1000
    # segment 15 is [-0.125, 0), so -1 sits at its top end
    assert ops.sfu_poly(-1, coef) == 8192 + 7000
    # y1 = 32767 * 0.5 rounds up to 16384
    assert ops.sfu_poly(0x0800, [0, 0, 32767] * 16) == 8192
    assert ops.sfu_poly(0x0FFF, [32767, 32767, 32767] * 16) == 32767


# codecs

def test_alu_context_fields():
    ctx = AluContext(en=1, start=33, len_m1=15, op=ops.MSU, a_kind=ops.SRC_WEST, a_idx=9,
                     a_step=3, b_kind=ops.SRC_IMM, b_idx=14, b_step=2, d_kind=ops.DST_RES,
                     d_pe=2, d_idx=5, d_step=1, psh=7, osh=31, clr=1, grp=2, imm=-512)
    word = ctx.encode()
    assert word & 1 == 1
    assert (word >> 1) & 63 == 33
    assert (word >> 11) & 15 == ops.MSU
    assert (word >> 46) & 31 == 31
    assert (word >> 52) & 3 == 2
    assert word >> 54 == 0x200
    assert AluContext.decode(word) == ctx
    assert AluContext(imm=-1).encode() >> 54 == 0x3FF
    with pytest.raises(ValueError):
        AluContext(imm=512).encode()


def test_sfu_and_config_words():
    sfu = SfuContext(en=1, start=63, len_m1=0, op=ops.SFU_SQRT, ds=23)
    assert sfu.encode() == 1 | (63 << 1) | (2 << 11) | (23 << 13)
    assert SfuContext.decode(sfu.encode()) == sfu
    word = ConfigWord(kind=ops.CFG_ALU_CTX, tile=5, all=0, pe=2, index=7, half=1,
                      data=0xDEADBEEF).encode()
    assert word == (5 << 60) | (1 << 56) | (2 << 54) | (7 << 51) | (1 << 50) | 0xDEADBEEF
    assert ConfigWord.decode(word).index == 7
    low, high = ops.cfg_alu_ctx(3, 1, 4, (0x12345678 << 32) | 0x9ABCDEF0)
    assert ConfigWord.decode(low).data == 0x9ABCDEF0 and ConfigWord.decode(low).half == 0
    assert ConfigWord.decode(high).data == 0x12345678 and ConfigWord.decode(high).half == 1
    assert ops.cfg_period(32) == (1 << 63) | (5 << 56) | 31
    assert ops.cfg_tagcfg(2, 17, 1) == (2 << 60) | (6 << 56) | 17 | (1 << 8)
    assert ops.cfg_tagcfg(4, 0, 0, 3) == (4 << 60) | (6 << 56) | (3 << 9)


# array model, directed cases

def program(contexts, extra=()):
    """contexts: (tile, pe, index, AluContext); returns words ending in START."""
    words = [ops.cfg_period(32)]
    for tile, pe, index, ctx in contexts:
        words += ops.cfg_alu_ctx(tile, pe, index, ctx)
    words += list(extra)
    words.append(ops.cfg_command(ops.CFG_START))
    return words


GROUP_SOURCES = [3, -5, 7, 11, -13, 17, 19, -23]


def expected_group_writes(start, length, grp, clr, d_idx, d_step, period=32, psh=1):
    """Writes of a MAC over RF 0..7 (stepped) times imm 300, as {entry: value}."""
    size = (1 << grp) if grp else length
    stop = min(length, period - start)
    acc = 0
    writes = {}
    for off in range(stop):
        term = ops.rsh(GROUP_SOURCES[off % 8] * 300, psh)
        acc = term if clr and off % size == 0 else ops.sat32(acc + term)
        if off % size == size - 1 or off == length - 1:
            index = ops.step_index(d_idx, d_step, off, 3)
            writes[index] = ops.sat16(ops.rsh(acc, 4))
    return writes


@pytest.mark.parametrize("start, length, grp, clr, d_step", [
    (0, 16, 1, 1, 2), (0, 16, 1, 1, 1), (4, 12, 2, 1, 3), (0, 16, 3, 1, 3),
    (8, 7, 2, 1, 1), (8, 6, 1, 0, 2), (26, 16, 1, 1, 2), (26, 8, 2, 1, 1), (28, 6, 3, 1, 0),
    (3, 5, 0, 1, 0),
])
def test_accumulate_groups(start, length, grp, clr, d_step):
    # the window starting at 26 or 28 is cut at slot 31, so its last group never closes
    ctx = AluContext(start=start, len_m1=length - 1, op=ops.MAC, a_kind=ops.SRC_RF, a_step=1,
                     b_kind=ops.SRC_IMM, imm=300, psh=1, osh=4, clr=clr, grp=grp,
                     d_kind=ops.DST_RF, d_pe=1, d_idx=0, d_step=d_step)
    preload = [ops.cfg_rf(0, 0, index, value) for index, value in enumerate(GROUP_SOURCES)]
    preload += [ops.cfg_rf(0, 1, index, -1) for index in range(8)]
    words = program([(0, 0, 0, ctx)], preload)
    array = phasmid_array.Array(3)
    # run to slot 31 plus the write latency, before the next period writes again
    result = array.run(words, [], len(words) + 38)
    assert array.tiles[0].slot == 5
    got = {index: value for index, value in enumerate(array.tiles[0].pes[1].rf) if value != -1}
    assert got == expected_group_writes(start, length, grp, clr, 0, d_step)
    assert result.tile_err == [0] * 8


def test_group_sums_by_hand():
    # groups of 4 over 3, -5, 7, 11 | -13, 17, 19, -23 times 300 / 2, read out with osh 4
    assert expected_group_writes(0, 8, 2, 1, 0, 3) == {0: 150, 1: 0}
    # pairs, each written to the entry of its last offset: -300 / 16 rounds to -19, 2700 / 16 to 169
    assert expected_group_writes(0, 8, 1, 1, 0, 1) == {1: -19, 3: 169, 5: 38, 7: -38}
    # an immediate of -512 is the most negative that fits 10 bits
    ctx = AluContext(start=2, op=ops.MOV, a_kind=ops.SRC_IMM, imm=-512, d_kind=ops.DST_RF, d_idx=4)
    assert AluContext.decode(ctx.encode()).imm == -512
    words = program([(0, 0, 0, ctx),
                     (0, 0, 1, replace(ctx, start=3, imm=-1, d_idx=5)),
                     (0, 0, 2, replace(ctx, start=4, imm=511, d_idx=6))])
    array = phasmid_array.Array(3)
    array.run(words, [], len(words) + 14)
    assert array.tiles[0].pes[0].rf[4:7] == [-512, -1, 511]


def test_westbound_link_arrives_two_slots_late():
    # tile 1 writes westbound lane 1 in its slot 4; tile 0 samples it in slots 11 and 12
    words = program([
        (1, 0, 0, AluContext(start=4, op=ops.MOV, a_kind=ops.SRC_IMM, imm=123,
                             d_kind=ops.DST_WEST, d_idx=1)),
        (0, 1, 0, AluContext(start=11, op=ops.MOV, a_kind=ops.SRC_EAST, a_idx=1,
                             d_kind=ops.DST_RF, d_pe=1, d_idx=1)),
        (0, 1, 1, AluContext(start=12, op=ops.MOV, a_kind=ops.SRC_EAST, a_idx=1,
                             d_kind=ops.DST_RF, d_pe=1, d_idx=2)),
        (1, 1, 0, AluContext(start=9, op=ops.MOV, a_kind=ops.SRC_WEST, a_idx=0,
                             d_kind=ops.DST_RF, d_pe=1, d_idx=3)),
        (0, 0, 0, AluContext(start=3, op=ops.MOV, a_kind=ops.SRC_IMM, imm=-77,
                             d_kind=ops.DST_EAST, d_idx=0)),
    ])
    array = phasmid_array.Array(3)
    result = array.run(words, [], len(words) + 30)
    assert array.tiles[0].pes[1].rf[1:3] == [0, 123]
    # eastbound: written in slot 3 of tile 0, read by tile 1 in its slot 9
    assert array.tiles[1].pes[1].rf[3] == -77
    assert result.tile_err == [0] * 8


def link_pass_program(pass_bits):
    """Tile 0 writes both eastbound lanes and tile 3 lane 0 in slot 3; every
    tile east of 0 samples lane 0 in slots 9 and 10 and lane 1 in slot 9."""
    def mov(start, value, lane):
        return AluContext(start=start, op=ops.MOV, a_kind=ops.SRC_IMM, imm=value,
                          d_kind=ops.DST_EAST, d_idx=lane)

    def sample(start, lane, pe, index):
        return AluContext(start=start, op=ops.MOV, a_kind=ops.SRC_WEST, a_idx=lane,
                          d_kind=ops.DST_RF, d_pe=pe, d_idx=index)

    contexts = [(0, 0, 0, mov(3, 101, 0)), (0, 1, 0, mov(3, 55, 1)), (3, 0, 0, mov(3, -202, 0))]
    for tile in range(1, 8):
        contexts += [(tile, 1, 0, sample(9, 0, 1, 0)), (tile, 1, 1, sample(10, 0, 1, 1)),
                     (tile, 2, 0, sample(9, 1, 2, 0))]
    extra = [ops.cfg_tagcfg(tile, 0, 0, bits) for tile, bits in pass_bits.items()]
    return program(contexts, extra)


def test_eastbound_lanes_pass_through():
    array = phasmid_array.Array(3)
    assert [t.link_pass for t in array.tiles] == [0] * 8
    # tile 6 passes lane 0 only, tile 7 keeps its reset value of 0
    words = link_pass_program({0: 3, 1: 3, 2: 3, 3: 3, 4: 3, 5: 3, 6: 1})
    result = array.run(words, [], len(words) + 40)
    lane0 = [array.tiles[k].pes[1].rf[0] for k in range(1, 8)]
    later = [array.tiles[k].pes[1].rf[1] for k in range(1, 8)]
    lane1 = [array.tiles[k].pes[2].rf[0] for k in range(1, 8)]
    # a value is seen in the local slot it was sent in, and tile 3's own write wins
    assert lane0 == [101, 101, 101, -202, -202, -202, -202]
    # tile 0 passes its west pin, which reads 0, so the value lasts one slot
    assert later == [0] * 7
    # lane 1 stops at tile 6, whose lane holds its reset value
    assert lane1 == [55] * 6 + [0]
    assert result.tile_err == [0] * 8


def test_eastbound_lanes_hold_without_pass():
    # no pass bits: each lane holds what its own tile wrote, and tile 1 sees
    # tile 0's values in every slot after the write
    array = phasmid_array.Array(3)
    words = link_pass_program({})
    array.run(words, [], len(words) + 40)
    assert [array.tiles[k].pes[1].rf[0] for k in range(1, 8)] == [101, 0, 0, -202, 0, 0, 0]
    assert [array.tiles[k].pes[1].rf[1] for k in range(1, 8)] == [101, 0, 0, -202, 0, 0, 0]
    assert [array.tiles[k].pes[2].rf[0] for k in range(1, 8)] == [55] + [0] * 6


ROW_STREAM = [100, 50, -70, 20, 10, -90]


def held_pair_program(provider_start):
    """Tile 0 sends a head (300, -200) in slots 2 and 3 and three rows in slots
    12 to 17. Tile 2 copies the head onto its westbound pair, and tile 1 forms
    one two-term MSU group per row against that pair."""
    def send(pe, index, slot, value):
        return (0, pe, index, AluContext(start=slot, op=ops.MOV, a_kind=ops.SRC_IMM, imm=value,
                                         d_kind=ops.DST_EAST, d_idx=0))

    contexts = [send(0, 0, 2, 300), send(0, 1, 3, -200)]
    contexts += [send(2, index, 12 + index, value) for index, value in enumerate(ROW_STREAM)]
    contexts.append((2, 0, 0, AluContext(start=provider_start, len_m1=1, op=ops.MOV,
                                         a_kind=ops.SRC_WEST, d_kind=ops.DST_WEST, d_step=1)))
    contexts.append((1, 0, 0, AluContext(start=18, len_m1=5, op=ops.MSU, clr=1, grp=1,
                                         a_kind=ops.SRC_WEST, b_kind=ops.SRC_EAST, b_step=1,
                                         d_kind=ops.DST_RF, d_pe=2, d_step=2)))
    passing = [ops.cfg_tagcfg(tile, 0, 0, 3) for tile in (0, 1)]
    return program(contexts, passing)


@pytest.mark.parametrize("provider_start, expected", [
    # rows (100, 50), (-70, 20), (10, -90) against the pair (300, -200)
    (8, [-20000, 25000, -21000]),
    # a copy one slot late puts -200 on lane 0 and the idle lane's 0 on lane 1
    (9, [20000, -14000, 2000]),
])
def test_rows_against_a_held_westbound_pair(provider_start, expected):
    array = phasmid_array.Array(3)
    words = held_pair_program(provider_start)
    result = array.run(words, [], len(words) + 40)
    assert array.tiles[1].pes[2].rf[:3] == expected
    assert result.tile_err == [0] * 8


def result_word_contexts(tile, slot, lane):
    return [(tile, 0, 0, AluContext(start=slot, len_m1=3, op=ops.MOV, a_kind=ops.SRC_FEED,
                                    a_idx=lane, a_step=1, d_kind=ops.DST_RES, d_idx=0, d_step=1))]


@pytest.mark.parametrize("later, collide", [(0, True), (1, False)])
def test_result_bus_collision(later, collide):
    # tile 0 and tile 1 each stage one word; equal slots meet in tile 1's bus stage
    contexts = result_word_contexts(0, 2, 0) + result_word_contexts(1, 2 + later, 4)
    extra = [ops.cfg_tagcfg(0, 1, 0), ops.cfg_tagcfg(1, 1, 0)]
    words = program(contexts, extra)
    feed = [(1, 0x5A, (11, 12, 13, 14, 22, 23, 24, 25, 0, 0, 0))] * 200
    array = phasmid_array.Array(3)
    result = array.run(words, feed, 80)
    start_cycle = len(words) - 1
    slot0 = start_cycle + 2
    # last lane written at end of slot 5 + 5, inserted in slot 11, out of tile 0 in slot 12,
    # then seven more bus stages
    first = (slot0 + 5 + 7 + 7, 0x5A, 0, (11, 12, 13, 14))
    second = (slot0 + 1 + 5 + later + 7 + 6, 0x5A, 0, (22, 23, 24, 25))
    got = [tuple(r) for r in result.results if r.cycle < slot0 + 32]
    if collide:
        assert got == [first]
        assert result.tile_err[1] == phasmid_array.ERR_COLLISION
    else:
        assert got == [first, second]
        assert result.tile_err == [0] * 8


# kernel image on the array against the reference


def kernel_cases(rng, count):
    cases = []
    for n in range(count):
        H, y, sigma2 = mmse_ref.random_case(rng)
        cases.append((H, y, sigma2, n))
    # full-scale corners beyond the agreed headroom, where results saturate
    cases.append((np.full((4, 4, 2), -32768), np.full((4, 2), 32767), 32767, count))
    cases.append((np.full((4, 4, 2), 16383), np.full((4, 2), -16384), 4, count + 1))
    # zero first column and zero noise: a zero pivot and a zero divisor
    H = rng.integers(-16384, 16384, size=(4, 4, 2))
    H[:, 0, :] = 0
    cases.append((H, rng.integers(-16384, 16384, size=(4, 2)), 0, count + 2))
    # a zero channel, and inputs over the whole 16-bit range
    cases.append((np.zeros((4, 4, 2), dtype=int), rng.integers(-16384, 16384, size=(4, 2)), 1, count + 3))
    cases.append((rng.integers(-32768, 32768, size=(4, 4, 2)), rng.integers(-32768, 32768, size=(4, 2)),
                  int(rng.integers(1, 32768)), count + 4))
    return cases


def test_kernel_image_is_bit_exact():
    image = mmse_map.build_image(3)
    assert image.period == 32
    cases = kernel_cases(np.random.default_rng(3), 40)
    out, result = mmse_map.run(image, cases)
    assert result.tile_err == [0] * 8
    assert len(result.results) == 2 * len(cases)
    assert sorted(tag for tag, _ in out) == list(range(len(cases)))
    for tag, lanes in out:
        H, y, sigma2, _ = cases[tag]
        assert np.array_equal(lanes, mmse_ref.equalize(H, y, sigma2)), tag
    # one subcarrier per period, first word after the stated latency
    start = len(image.words) + 2
    cycles = [w.cycle for w in result.results if w.word == 0]
    assert cycles[0] == start + image.latency
    assert np.all(np.diff(cycles) == image.period)


def test_two_alu_pes_are_not_mapped():
    with pytest.raises(ValueError):
        mmse_map.build_image(2)


def test_kernel_placement_reads_what_it_expects():
    assert mmse_map.builder().check() == []


def test_placement_check_finds_a_late_read():
    b = mmse_map.builder()
    # tile 2 folds D0:21 at tau 73; read it a period and more after it was written
    index = next(i for i, r in enumerate(b.reads) if r.name == "D0:21.I" and r.place[1] == 2)
    read = b.reads[index]
    b.reads[index] = read._replace(tau=read.tau + 32)
    assert any("D0:21.I" in e for e in b.check())
    # and a lane value read in a slot where a tile in between writes another
    # (tiles 5 and 6 take l1:3.Q from tile 2 on lane 1 at tau 97)
    b = mmse_map.builder()
    b.lane_writes.append((3, 1, 65 + 32, "stray"))
    assert any("tile 3 writes stray" in e for e in b.check())


KERNEL_SLOTS = 582
KERNEL_CONTEXTS = 169


def test_kernel_image_resources():
    usage = mmse_map.resources(mmse_map.build_image(3))
    assert all(not u.clashes for u in usage.values())
    assert all(u.slots <= 3 * 32 and u.contexts <= 24 for u in usage.values())
    assert [usage[t].sfu_contexts for t in range(8)] == [0, 2, 2, 2, 0, 1, 2, 2]
    assert sum(u.slots for u in usage.values()) == KERNEL_SLOTS
    assert sum(u.contexts for u in usage.values()) == KERNEL_CONTEXTS


def test_identity_poly_keeps_every_value():
    coef = mmse_map.identity_coefficients()
    assert all(ops.sfu_poly(a, coef) == a for a in range(-32768, 32768))


def test_resource_check_finds_clashes():
    image = mmse_map.build_image(3)
    # a second window on tile 1 PE 2 over slots 0 and 1, where the first pivot's Gram runs
    extra = AluContext(start=0, len_m1=1, op=ops.MOV, a_kind=ops.SRC_IMM, imm=1,
                       d_kind=ops.DST_RF, d_pe=2, d_idx=7)
    words = image.words + ops.cfg_alu_ctx(1, 2, 7, extra)
    clashes = mmse_map.resources(image._replace(words=words))[1].clashes
    assert "PE 2 issues two contexts in slot 0" in clashes
    # a third divide-unit operation on tile 1 while its square root runs
    words = image.words + [ops.cfg_sfu_ctx(1, 2, SfuContext(start=20, op=ops.SFU_SQRT))]
    clashes = mmse_map.resources(image._replace(words=words))[1].clashes
    assert any(c.startswith("divide unit busy") for c in clashes)
    # a POLY on tile 6 whose result lands with the reciprocal, and a second
    # SFU context in the slot of tile 7's first keep
    words = image.words + [ops.cfg_sfu_ctx(6, 3, SfuContext(start=15, op=ops.SFU_POLY))]
    clashes = mmse_map.resources(image._replace(words=words))[6].clashes
    assert "two SFU results land in slot 20" in clashes
    words = image.words + [ops.cfg_sfu_ctx(7, 5, SfuContext(start=31, op=ops.SFU_POLY))]
    clashes = mmse_map.resources(image._replace(words=words))[7].clashes
    assert "SFU issues two contexts in slot 31" in clashes


def test_kernel_bubbles_write_nothing():
    image = mmse_map.build_image(3)
    cases = kernel_cases(np.random.default_rng(7), 4)[:4]
    stream = [cases[0], None, cases[1], None, None, cases[2], cases[3]]
    out, result = mmse_map.run(image, stream)
    assert result.tile_err == [0] * 8
    assert [w.tag for w in result.results] == [0, 0, 1, 1, 2, 2, 3, 3]
    for tag, lanes in out:
        assert np.array_equal(lanes, mmse_ref.equalize(*cases[tag][:3]))


def test_zero_and_negative_pivots_are_defined():
    # the root is 0 and the reciprocal saturates to 32767 (Q7.9, just under 64)
    assert mmse_ref.pivot(0) == (0, 32767)
    assert mmse_ref.pivot(-3) == (0, 32767)
    assert mmse_ref.pivot(8192) == (16384, 512)
    # a column scaled by the saturated reciprocal saturates in turn
    assert (mmse_ref.scale(32767, 8192), mmse_ref.scale(32767, -8192)) == (32767, -32768)


# single-operation forms for a shorter period

EDGES = [-32768, -32767, -257, -256, -255, -129, -128, -127, -1, 0, 1, 127, 128, 129, 255, 256, 257,
         32766, 32767]


def test_scaled_value_is_one_mul():
    rng = np.random.default_rng(7)
    values = EDGES + [int(v) for v in rng.integers(-32768, 32768, 300)]
    recips = [r for r in EDGES if r >= 0] + [int(r) for r in rng.integers(0, 32768, 60)]
    for value in values:
        for recip in recips:
            assert mmse_ref.scale(recip, value) == ops.alu_result(ops.MUL, value, recip, 8, 0)


def test_new_row_delta_is_two_muls():
    # the new row e_k is (1/L_kk, 0), so its delta needs no held pair
    rng = np.random.default_rng(8)
    recips = [r for r in EDGES if r >= 0] + [int(r) for r in rng.integers(0, 32768, 60)]
    heads = [(a, b) for a in EDGES for b in EDGES[::3]] + [tuple(int(v) for v in rng.integers(-32768, 32768, 2))
                                                         for _ in range(300)]
    for recip in recips:
        for head in heads:
            pair = (ops.alu_result(ops.MUL, head[0], -recip, 10, 0), ops.alu_result(ops.MUL, head[1], recip, 10, 0))
            assert mmse_ref.delta((recip, 0), head, 10) == pair


def test_diagonal_delta_from_the_held_pair():
    # an MSU of the held pair against itself gives the diagonal's delta
    rng = np.random.default_rng(9)
    heads = [(a, b) for a in EDGES for b in EDGES] + [tuple(int(v) for v in rng.integers(-32768, 32768, 2))
                                                     for _ in range(500)]
    for head in heads:
        acc = 0
        for off, part in enumerate(head):
            term = ops.mac_term(ops.MSU, part, part, 0)
            acc = ops.acc_update(ops.MSU, acc, term, off == 0)
        assert mmse_ref.delta(head, head, 15, real_only=True) == (ops.alu_result(ops.MSU, 0, 0, 15, acc), 0)


# fixed-point kernel against floating point

def test_fixed_point_kernel_tracks_float():
    stats = mmse_ref.compare(count=300, seed=2, max_cond=100)
    assert stats["cases"] > 200
    assert stats["error_db"] < -40.0
    assert stats["p99_lsb"] < 80.0
    assert stats["max_lsb"] < 256.0


def test_kernel_solves_identity_channel():
    # H = 0.25 I, sigma2 = 2^-12: x = 0.25 y / (0.0625 + 2^-12) = y / 0.2539
    H = np.zeros((4, 4, 2), dtype=int)
    for j in range(4):
        H[j, j, 0] = 8192
    # multiples of 16 keep z = 0.25 y exact in Q3.13
    y = np.array([[2048, -1024], [0, 4096], [-4096, 0], [1008, -992]])
    x = mmse_ref.equalize(H, y, 8)
    expected = np.round(y / 32768 * 0.25 / (0.0625 + 2 ** -12) * 8192)
    assert np.max(np.abs(x - expected)) <= 2


def test_configuration_bus_hops_and_running_writes():
    words = [ops.cfg_rf(3, 1, 5, -9), ops.cfg_command(ops.CFG_START),
             ops.cfg_period(40), ops.cfg_rf(6, 0, 2, 77)]
    array = phasmid_array.Array(3)
    result = array.run(words, [], 20)
    assert [t.pes[1].rf[5] for t in array.tiles] == [0, 0, 0, -9, 0, 0, 0, 0]
    assert array.tiles[6].pes[0].rf[2] == 77
    # the PERIOD word reached every tile while it ran
    assert result.tile_err == [phasmid_array.ERR_WRITE_RUNNING] * 8
    assert all(t.period == 32 for t in array.tiles)
    # tile k starts k cycles after tile 0
    assert [t.slot for t in array.tiles] == [(17 - k) % 32 for k in range(8)]
    array.run([(20, ops.cfg_command(ops.CFG_CLRERR))], [], 10)
    assert [t.err for t in array.tiles] == [0] * 8


# STOP after clean traffic

# tile 1's copies: (PE, slot, feed lane), lane k to result index k
STOP_MOVES = [(0, 40, 0), (1, 40, 1), (2, 40, 2), (0, 41, 3), (0, 42, 4), (1, 42, 5), (2, 42, 6), (1, 43, 7)]


def stop_drain_words():
    """The stop_drain program at P = 64. Tile 1 loads its tag in slot 44,
    after the MOVs to staging lane 3 issue in slots 41 and 43."""
    words = [ops.cfg_period(64), ops.cfg_tagcfg(1, 44, 0)]
    contexts = [0, 0, 0]
    for pe, slot, lane in STOP_MOVES:
        ctx = AluContext(start=slot, op=ops.MOV, a_kind=ops.SRC_FEED, a_idx=lane,
                         d_kind=ops.DST_RES, d_idx=lane)
        words += ops.cfg_alu_ctx(1, pe, contexts[pe], ctx)
        contexts[pe] += 1
    words.append(ops.cfg_command(ops.CFG_START))
    return words


class TagKeptOnStop(phasmid_array.Array):
    """The array with a tag register that keeps its valid bit through STOP."""

    def step(self, cfg_word=None, feed_word=None):
        kept = []
        for tile in self.tiles:
            valid, word = tile.cfg
            taken = ConfigWord.decode(word)
            if valid and taken.kind == ops.CFG_STOP and (taken.all or taken.tile == 0):
                tag = tile.tag
                if tile.running and tile.slot == tile.tag_slot:
                    tag = tile.west_in[:2] if tile.tag_src else tile.feed[:2]
                kept.append((tile, tag))
        super().step(cfg_word, feed_word)
        for tile, tag in kept:
            tile.tag = tag


@pytest.mark.parametrize("array_class, strays", [
    (phasmid_array.Array, []),
    # the STOP word in tile 1 in its slots 41 to 43 of the next period, while the tag is valid
    (TagKeptOnStop, [47, 48, 49]),
])
def test_stop_after_a_row_stages_nothing(array_class, strays):
    words = stop_drain_words()
    lanes = tuple(range(100, 111))
    feed = [None] * len(words) + [(1, 9, lanes)] * 64
    row = [(9, 0, lanes[:4]), (9, 1, lanes[4:8])]
    clean = phasmid_array.Array(3).run(words, feed, len(feed) + 128)
    assert [(r.tag, r.word, r.lanes) for r in clean.results] == row
    row_cycle = clean.results[-1].cycle

    # a STOP on tile 0's input d cycles after word 1 has left tile 7
    found = []
    for d in range(64):
        config = list(enumerate(words)) + [(row_cycle + d, ops.cfg_command(ops.CFG_STOP))]
        array = array_class(3)
        result = array.run(config, feed, row_cycle + d + 80)
        assert [(r.tag, r.word, r.lanes) for r in result.results[:2]] == row
        assert not any(tile.running for tile in array.tiles)
        if len(result.results) > 2:
            found.append(d)
    assert found == strays
