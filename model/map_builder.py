"""Context placement by subcarrier time, with checks of what each read sees.

A schedule is written in subcarrier time tau: tau 0 to P - 1 is the period
in which the subcarrier is fed, and later periods continue the count. An op
placed at tau issues in slot tau mod P of every period. Every register
file, link and lane write is recorded with the name of the value it
carries, and every read with the name it expects, so that check() can say
which value a read would really see.
"""

from collections import defaultdict, namedtuple

from . import phasmid_ops as ops
from .phasmid_ops import AluContext as Alu, SfuContext as Sfu

Write = namedtuple("Write", "place tau name")
Read = namedtuple("Read", "place tau name")


class Builder:
    def __init__(self, period, alu_pes=3):
        self.period = period
        self.alu_pes = alu_pes
        self.contexts = defaultdict(list)
        self.sfu_contexts = defaultdict(list)
        self.constants = []
        self.tags = {}
        self.passes = {}
        self.writes = []
        self.reads = []
        self.lane_writes = []
        self.lane_reads = []
        self.issues = defaultdict(dict)
        self.errors = []

    # placement

    def slot(self, tau):
        return tau % self.period

    def alu(self, tile, pe, tau, length, label, **fields):
        start = self.slot(tau)
        if start + length > self.period:
            self.errors.append(f"{label}: window {start}+{length} passes P - 1")
        for off in range(length):
            key = (tile, pe)
            slot = self.slot(tau + off)
            if slot in self.issues[key]:
                self.errors.append(f"{label}: tile {tile} PE {pe} slot {slot} "
                                   f"also used by {self.issues[key][slot]}")
            self.issues[key][slot] = label
        self.contexts[tile, pe].append((label, Alu(start=start, len_m1=length - 1, **fields)))

    def sfu(self, tile, tau, label, **fields):
        self.sfu_contexts[tile].append((label, Sfu(start=self.slot(tau), **fields)))

    def constant(self, tile, pe, index, value, name):
        self.constants.append((tile, pe, index, value))
        self.writes.append(Write(("rf", tile, pe, index), None, name))

    # semantic records: tau is the first slot in which the value can be read

    def wrote(self, place, tau, name):
        self.writes.append(Write(place, tau, name))

    def read(self, place, tau, name):
        self.reads.append(Read(place, tau, name))

    def lane_wrote(self, tile, lane, tau, name):
        self.lane_writes.append((tile, lane, tau, name))

    def lane_read(self, tile, lane, tau, name):
        self.lane_reads.append((tile, lane, tau, name))

    # checks

    def check(self):
        errors = list(self.errors)
        period = self.period
        by_place = defaultdict(list)
        named = {}
        for write in self.writes:
            by_place[write.place].append(write)
            named[write.place, write.name] = write
        for read in self.reads:
            write = named.get((read.place, read.name))
            if write is None:
                errors.append(f"read of {read.name} at {read.place} tau {read.tau}: never written there")
                continue
            if write.tau is None:
                for other in by_place[read.place]:
                    if other.tau is not None:
                        errors.append(f"constant {read.name} at {read.place} overwritten by {other.name}")
                continue
            if not write.tau <= read.tau < write.tau + period:
                errors.append(f"read of {read.name} at {read.place} tau {read.tau}: "
                              f"readable {write.tau} to {write.tau + period - 1}")
                continue
            for other in by_place[read.place]:
                if other is write or other.tau is None:
                    continue
                shift = (other.tau - write.tau) % period
                if 0 < shift <= read.tau - write.tau:
                    errors.append(f"read of {read.name} at {read.place} tau {read.tau}: "
                                  f"{other.name} lands at tau {write.tau + shift}")
        # eastbound lanes pass through every tile in the same slot
        for tile, lane, tau, name in self.lane_reads:
            source = [w for w in self.lane_writes if w[1] == lane and w[3] == name] if name else []
            if name and (not source or source[0][0] >= tile or source[0][2] != tau):
                errors.append(f"lane read of {name} by tile {tile} lane {lane} tau {tau}: "
                              f"written {source[:1]}")
                continue
            low = source[0][0] if name else -1
            for other in self.lane_writes:
                if other[1] == lane and low < other[0] < tile and other[3] != name \
                        and (other[2] - tau) % period == 0:
                    errors.append(f"lane read of {name} by tile {tile} lane {lane} tau {tau}: "
                                  f"tile {other[0]} writes {other[3]} in that slot")
        for (tile, pe), contexts in self.contexts.items():
            if len(contexts) > 8:
                errors.append(f"tile {tile} PE {pe}: {len(contexts)} contexts")
        for tile, contexts in self.sfu_contexts.items():
            if len(contexts) > 8:
                errors.append(f"tile {tile} SFU: {len(contexts)} contexts")
        return errors

    # configuration words

    def words(self):
        words = [ops.cfg_period(self.period)]
        for (tile, pe), contexts in sorted(self.contexts.items()):
            for index, (_, ctx) in enumerate(contexts):
                words += ops.cfg_alu_ctx(tile, pe, index, ctx)
        for tile, contexts in sorted(self.sfu_contexts.items()):
            for index, (_, ctx) in enumerate(contexts):
                words.append(ops.cfg_sfu_ctx(tile, index, ctx))
        for tile, pe, index, value in self.constants:
            words.append(ops.cfg_rf(tile, pe, index, value))
        for tile in sorted(set(self.tags) | set(self.passes)):
            slot, src = self.tags.get(tile, (0, 0))
            words.append(ops.cfg_tagcfg(tile, slot, src, self.passes.get(tile, 0)))
        return words
