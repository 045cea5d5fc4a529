"""Cycle-accurate model of the eight-tile array.

    Array(alu_pes=3).run(config_words, feed_words, cycles) -> RunResult
        config_words: (cycle, word) pairs driven on tile 0's cfg_in pins, or a
                      plain list of words driven one per cycle from cycle 0
        feed_words:   list indexed by cycle of None or (valid, tag, lanes), the
                      value on tile 0's feed pins; lanes holds eleven int16
    RunResult.results  ResultWord(cycle, tag, word, lanes) for each valid word
                       on tile 7's res_out, cycle being the cycle it is there
    RunResult.tile_err final sticky error bits per tile
    RunResult.err_cycle first cycle each bit was set, per tile and bit

Array.step(cfg_word, feed_word) advances one cycle, and Array.tiles exposes the
registers, so a testbench can compare state as it goes. The model keeps to
register level: what a port shows in cycle c is the content of a flop during c.
"""

from collections import defaultdict, namedtuple

from . import phasmid_ops as ops

TILES = 8
ERR_COLLISION = 1
ERR_CONFLICT = 2
ERR_WRITE_RUNNING = 4
NO_FEED = (0, 0, (0,) * 11)

ResultWord = namedtuple("ResultWord", "cycle tag word lanes")
RunResult = namedtuple("RunResult", "results tile_err err_cycle")


def issue_table(contexts, decode, period):
    decoded = [decode(word) for word in contexts]
    table = [None] * 64
    conflict = [False] * 64
    for slot in range(period):
        active = [c for c in decoded if c.en and c.start <= slot <= c.start + c.len_m1]
        if active:
            table[slot] = active[0]
            conflict[slot] = len(active) > 1
    return table, conflict


class AluPe:
    def __init__(self):
        self.contexts = [0] * 8
        self.rf = [0] * 8
        self.acc = 0
        self.table = None


class Sfu:
    def __init__(self):
        self.contexts = [0] * 8
        self.coef = [0] * 48
        self.opa = 0
        self.opb = 0
        self.result = 0
        self.busy_until = -1
        self.table = None
        self.pending = {}


class Tile:
    def __init__(self, index, alu_pes):
        self.index = index
        self.alu_pes = alu_pes
        self.pes = [AluPe() for _ in range(alu_pes)]
        self.sfu = Sfu()
        self.cfg = (0, 0)
        self.running = False
        self.slot = 0
        self.period_m1 = 31
        self.tag_slot = 0
        self.tag_src = 0
        self.link_pass = 0
        self.tag = (0, 0)
        self.feed = NO_FEED
        self.west_in = (0, 0, (0, 0))
        self.east_in = (0, 0)
        self.east_out = (0, 0)
        self.east_out_tag = (0, 0)
        self.west_out = (0, 0)
        self.staging = (0, 0, 0, 0)
        self.ready = None
        self.res = None
        self.err = 0
        self.writebacks = defaultdict(list)

    @property
    def period(self):
        return max(self.period_m1, 7) + 1

    def tables(self):
        if self.sfu.table is None:
            for pe in self.pes:
                pe.table = issue_table(pe.contexts, ops.AluContext.decode, self.period)
            self.sfu.table = issue_table(self.sfu.contexts, ops.SfuContext.decode, self.period)


class Array:
    def __init__(self, alu_pes=3):
        self.alu_pes = alu_pes
        self.tiles = [Tile(k, alu_pes) for k in range(TILES)]
        self.cycle = 0
        self.err_cycle = [[None] * 3 for _ in range(TILES)]
        self.results = []
        self.feed_pins = [NO_FEED] * TILES

    def run(self, config_words, feed_words, cycles):
        if config_words and not isinstance(config_words[0], tuple):
            config_words = list(enumerate(config_words))
        config_at = dict(config_words)
        for _ in range(cycles):
            cycle = self.cycle
            feed = feed_words[cycle] if cycle < len(feed_words) else None
            self.step(config_at.get(cycle), feed)
        return RunResult(self.results, [t.err for t in self.tiles], self.err_cycle)

    def set_error(self, tile, mask):
        tile.err |= mask
        for bit in range(3):
            if mask >> bit & 1 and self.err_cycle[tile.index][bit] is None:
                self.err_cycle[tile.index][bit] = self.cycle

    def step(self, cfg_word=None, feed_word=None):
        """Evaluate the current cycle from the registers, then clock the edge."""
        tiles = self.tiles
        updates = [self.evaluate(tile) for tile in tiles]

        # neighbours' registers as they stand in this cycle
        cfg_in = [(1, cfg_word) if cfg_word is not None else (0, 0)]
        cfg_in += [updates[k]["cfg_out"] for k in range(TILES - 1)]
        west_in = [(0, 0, (0, 0))]
        west_in += [(t.east_out_tag[0], t.east_out_tag[1], t.east_out) for t in tiles[:-1]]
        east_in = [t.west_out for t in tiles[1:]] + [(0, 0)]
        pins = [feed_word if feed_word is not None else NO_FEED] + self.feed_pins[:-1]

        for k, tile in enumerate(tiles):
            updates[k]["apply"]()
            tile.cfg = cfg_in[k]
            tile.west_in = west_in[k]
            tile.east_in = east_in[k]
            tile.feed = pins[k]
        self.feed_pins = pins

        self.cycle += 1
        last = tiles[TILES - 1].res
        if last is not None:
            self.results.append(ResultWord(self.cycle, last[0], last[1], last[2]))

    def evaluate(self, tile):
        cycle = self.cycle
        upd = {}

        # configuration bus
        valid, word = tile.cfg
        take = None
        if valid:
            decoded = ops.ConfigWord.decode(word)
            upd["cfg_out"] = (1, (word & ~(7 << 60)) | (((decoded.tile - 1) & 7) << 60))
            if decoded.all or decoded.tile == 0:
                take = decoded
        else:
            upd["cfg_out"] = (0, 0)

        # issue
        running = tile.running
        slot = tile.slot
        if running:
            tile.tables()
            self.issue(tile, slot, cycle)

        # write-backs that land at the end of this cycle
        rf_writes = {}
        east = list(tile.east_out)
        west = list(tile.west_out)
        staging = list(tile.staging)
        opa, opb = tile.sfu.opa, tile.sfu.opb
        lane3 = None
        taken = set()
        conflict = False
        for pe_index, kind, dpe, idx, value in sorted(tile.writebacks.pop(cycle, [])):
            if kind == ops.DST_RF:
                if dpe >= tile.alu_pes:
                    continue
                key = ("rf", dpe)
            elif kind == ops.DST_EAST:
                key = ("east", idx & 1)
            elif kind == ops.DST_WEST:
                key = ("west", idx & 1)
            elif kind == ops.DST_RES:
                key = ("res", idx & 3)
            elif kind == ops.DST_SFU:
                key = ("sfu", idx & 1)
            else:
                continue
            if key in taken:
                conflict = True
                continue
            taken.add(key)
            if kind == ops.DST_RF:
                rf_writes[dpe] = (idx & 7, value)
            elif kind == ops.DST_EAST:
                east[idx & 1] = value
            elif kind == ops.DST_WEST:
                west[idx & 1] = value
            elif kind == ops.DST_RES:
                staging[idx & 3] = value
                if idx & 3 == 3:
                    lane3 = (idx >> 2) & 1
            elif idx & 1:
                opb = value
            else:
                opa = value
        # passing eastbound lanes take the west neighbour's lane from the pin
        west_pin = self.tiles[tile.index - 1].east_out if tile.index > 0 else (0, 0)
        for lane in range(2):
            if tile.link_pass >> lane & 1 and ("east", lane) not in taken:
                east[lane] = west_pin[lane]
        if take is not None and take.kind == ops.CFG_RF and take.pe < tile.alu_pes:
            rf_writes[take.pe] = (take.index, ops.to_signed(take.data, 16))
        if conflict:
            self.set_error(tile, ERR_CONFLICT)

        # SFU result register
        sfu = tile.sfu
        result = sfu.result
        landing = sfu.pending.pop(cycle, [])
        if landing:
            if len(landing) > 1:
                self.set_error(tile, ERR_CONFLICT)
            result = min(landing)[1]

        # tag register and the eastbound link's tag
        tag = tile.tag
        if running and slot == tile.tag_slot:
            if tile.tag_src:
                tag = (tile.west_in[0], tile.west_in[1])
            else:
                tag = (tile.feed[0], tile.feed[1])
        east_tag = tile.tag

        # result staging and bus stage
        upstream = self.tiles[tile.index - 1].res if tile.index else None
        ready = tile.ready
        res = upstream
        if ready is not None:
            if upstream is not None:
                self.set_error(tile, ERR_COLLISION)
            else:
                res = (ready[0], ready[1], tile.staging)
            ready = None
        if lane3 is not None and tile.tag[0]:
            ready = (tile.tag[1], lane3)

        # counter and configuration writes
        next_running, next_slot = running, slot
        if running:
            next_slot = 0 if slot >= tile.period - 1 else slot + 1
        if take is not None:
            if take.kind == ops.CFG_START:
                next_running, next_slot = True, 0
            elif take.kind == ops.CFG_STOP:
                # STOP clears the tag register's valid bit, ahead of a load
                next_running = False
                tag = (0, tile.tag[1])
            elif take.kind == ops.CFG_CLRERR:
                pass
            elif take.kind in (ops.CFG_ALU_CTX, ops.CFG_SFU_CTX, ops.CFG_COEF,
                               ops.CFG_PERIOD, ops.CFG_TAGCFG) and running:
                self.set_error(tile, ERR_WRITE_RUNNING)
                take = None

        def apply():
            tile.running, tile.slot = next_running, next_slot
            for dpe, (index, value) in rf_writes.items():
                tile.pes[dpe].rf[index] = value
            tile.east_out = tuple(east)
            tile.west_out = tuple(west)
            tile.staging = tuple(staging)
            sfu.opa, sfu.opb = opa, opb
            sfu.result = result
            tile.tag = tag
            tile.east_out_tag = east_tag
            tile.ready = ready
            tile.res = res
            if take is not None:
                self.configure(tile, take)

        upd["apply"] = apply
        return upd

    def configure(self, tile, word):
        kind = word.kind
        if kind == ops.CFG_ALU_CTX:
            if word.pe < tile.alu_pes:
                pe = tile.pes[word.pe]
                shift = 32 * word.half
                old = pe.contexts[word.index]
                pe.contexts[word.index] = (old & ~(0xFFFFFFFF << shift)) | ((word.data & 0xFFFFFFFF) << shift)
                tile.sfu.table = None
        elif kind == ops.CFG_SFU_CTX:
            tile.sfu.contexts[word.index] = word.data & 0xFFFFFFFF
            tile.sfu.table = None
        elif kind == ops.CFG_COEF:
            entry = (word.data >> 16) & 0x3F
            if entry < 48:
                tile.sfu.coef[entry] = ops.to_signed(word.data, 16)
        elif kind == ops.CFG_PERIOD:
            tile.period_m1 = word.data & 0x3F
            tile.sfu.table = None
        elif kind == ops.CFG_TAGCFG:
            tile.tag_slot = word.data & 0x3F
            tile.tag_src = (word.data >> 8) & 1
            tile.link_pass = (word.data >> 9) & 3
        elif kind == ops.CFG_CLRERR:
            tile.err = 0

    def source(self, tile, pe, kind, idx):
        if kind == ops.SRC_RF:
            return pe.rf[idx & 7]
        if kind == ops.SRC_FEED:
            return tile.feed[2][idx] if idx < 11 else 0
        if kind == ops.SRC_WEST:
            return tile.west_in[2][idx & 1]
        if kind == ops.SRC_EAST:
            return tile.east_in[idx & 1]
        if kind == ops.SRC_SFU:
            return tile.sfu.result
        return 0

    def issue(self, tile, slot, cycle):
        for pe_index, pe in enumerate(tile.pes):
            table, conflict = pe.table
            ctx = table[slot]
            if conflict[slot]:
                self.set_error(tile, ERR_CONFLICT)
            if ctx is None or ctx.op == ops.NOP:
                continue
            off = slot - ctx.start
            op = ops.issue_op(ctx.op, off)
            a_idx = ops.step_index(ctx.a_idx, ctx.a_step, off, 4)
            b_idx = ops.step_index(ctx.b_idx, ctx.b_step, off, 4)
            if ctx.a_kind == ops.SRC_IMM:
                a = ctx.imm
            else:
                a = self.source(tile, pe, ctx.a_kind, a_idx)
            if ctx.b_kind == ops.SRC_IMM:
                b = ctx.imm
            else:
                b = self.source(tile, pe, ctx.b_kind, b_idx)
            if op in ops.ACC_OPS:
                term = ops.mac_term(op, a, b, ctx.psh)
                first, last = ops.group_bounds(ctx.grp, off, ctx.len_m1)
                pe.acc = ops.acc_update(op, pe.acc, term, ctx.clr and first)
                if not last:
                    continue
            value = ops.alu_result(op, a, b, ctx.osh, pe.acc)
            if value is None or ctx.d_kind in (ops.DST_NONE, 6, 7):
                continue
            d_idx = ops.step_index(ctx.d_idx, ctx.d_step, off, 3)
            tile.writebacks[cycle + 5].append((pe_index, ctx.d_kind, ctx.d_pe, d_idx, value))

        sfu = tile.sfu
        table, conflict = sfu.table
        ctx = table[slot]
        if conflict[slot]:
            self.set_error(tile, ERR_CONFLICT)
        if ctx is None:
            return
        if ctx.op in (ops.SFU_DIV, ops.SFU_SQRT):
            if cycle <= sfu.busy_until:
                self.set_error(tile, ERR_CONFLICT)
                return
            sfu.busy_until = cycle + 11
            if ctx.op == ops.SFU_DIV:
                value = ops.sfu_div(sfu.opa, sfu.opb, ctx.ds)
            else:
                value = ops.sfu_sqrt(sfu.opa)
            sfu.pending.setdefault(cycle + 11, []).append((0, value))
        elif ctx.op == ops.SFU_POLY:
            value = ops.sfu_poly(sfu.opa, sfu.coef)
            sfu.pending.setdefault(cycle + 5, []).append((1, value))
