#!/usr/bin/env python3
"""Transaction-level reference model of the Bajada-RPM engine and generator of the testbench cases.

Run `python3 refmodel/rpm_ref.py --out tests/cases` (or `make bench-cases`) to write the case files.
"""

import argparse
import os
import random
import sys

# Sizes and codes
SLICES = 4
WAYS = 4
SETS = 256
KEY_W = 120

FWD_LEARNED = 0
FWD_UNMAPPED = 1
FWD_BAD_HEADER = 2

REV_HIT = 0
REV_MISS = 1
REV_PORTS_OUTSIDE = 2
REV_BAD_HEADER = 3

PORT_PROTOCOLS = (6, 17, 132)

EPOCH_DEFAULT = 0x0010_0000
EPOCH_MIN = 32
AGE_LIMIT = 64
# Pending-learn entries of a slice (PENDING_LEARNS in the package)
PENDING_LEARNS = 10
# Cycles in which an idle slice's ager is sure to have visited every set
AGER_WALK_CYCLES = 2048

# Register offsets
REG_CTRL = 0x000
REG_EPOCH_LENGTH = 0x004
REG_STATUS = 0x008
REG_FWD_COUNT = 0x010
REG_REV_COUNT = 0x014
REG_HIT_COUNT = 0x018
REG_ERROR_COUNT = 0x01C
REG_MAP = 0x800

RESP_OKAY = 0
RESP_ERROR = 1

NO_WAIT = 0xFFFFFF
MASK32 = 0xFFFF_FFFF


def key_hash(key):
    fold = 0
    for chunk in range(KEY_W // 10):
        fold ^= (key >> (chunk * 10)) & 0x3FF
    return fold


def to_bytes(data):
    return list(data.to_bytes(32, "big"))


def from_bytes(window):
    return int.from_bytes(bytes(window), "big")


def binding(spi, si, nhctx):
    return ((spi & 0xFFFFFF) << 40) | ((si & 0xFF) << 32) | (nhctx & MASK32)


def binding_si(bind):
    return (bind >> 32) & 0xFF


def binding_spi(bind):
    return (bind >> 40) & 0xFFFFFF


def binding_nhctx(bind):
    return bind & MASK32


# Forward path

def parse_nsh(window):
    version = window[0] >> 6
    length = window[1] & 0x3F
    md_type = window[2] & 0x0F
    next_protocol = window[3]
    spi = (window[4] << 16) | (window[5] << 8) | window[6]
    si = window[7]
    good = version == 0 and next_protocol == 0x01 and (
        (md_type == 1 and length == 6) or (md_type == 2 and 2 <= length <= 63))
    return good, length, spi, si


def strip_window(window, count):
    if count >= 32:
        return [0] * 32
    return window[count:] + [0] * count


def forward_key(vrf, tup):
    src, dst, protocol, src_port, dst_port = tup
    if protocol not in PORT_PROTOCOLS:
        src_port = 0
        dst_port = 0
    return ((vrf << 104) | (dst << 72) | (src << 40) | (protocol << 32)
            | (dst_port << 16) | src_port)


def pack_tuple(tup):
    src, dst, protocol, src_port, dst_port = tup
    return (src << 72) | (dst << 40) | (protocol << 32) | (src_port << 16) | dst_port


# Reverse path

def parse_ipv4(window, vrf):
    version = window[0] >> 4
    ihl = window[0] & 0x0F
    if version != 4 or ihl < 5:
        return REV_BAD_HEADER, None
    if ihl > 7:
        return REV_PORTS_OUTSIDE, None
    fragment = ((window[6] & 0x1F) << 8) | window[7]
    protocol = window[9]
    src = from_bytes(window[12:16] + [0] * 28) >> 224
    dst = from_bytes(window[16:20] + [0] * 28) >> 224
    base = 4 * ihl
    src_port = (window[base] << 8) | window[base + 1]
    dst_port = (window[base + 2] << 8) | window[base + 3]
    if protocol not in PORT_PROTOCOLS or fragment != 0:
        src_port = 0
        dst_port = 0
    key = ((vrf << 104) | (src << 72) | (dst << 40) | (protocol << 32)
           | (src_port << 16) | dst_port)
    return None, key


def build_header(bind, md1):
    spi = binding_spi(bind)
    si = binding_si(bind)
    path = [(spi >> 16) & 0xFF, (spi >> 8) & 0xFF, spi & 0xFF, si]
    if md1:
        return [0x0F, 0xC6, 0x01, 0x01] + path + [0] * 16
    return [0x0F, 0xC2, 0x02, 0x01] + path


class Entry:
    """Possible lookup outcomes of one key (a binding, or None for absent) and its stamp bounds."""

    def __init__(self, outcomes, stamp):
        self.outcomes = set(outcomes)
        self.stamp = stamp


class Engine:
    def __init__(self):
        self.reset_core()

    # Resets

    def reset_core(self):
        # The clear leaves every chain map entry zero, so every chain is unmapped.
        self.map = [0] * 256
        self.held_low = 0
        self.ctrl = 0
        self.epoch_length = EPOCH_DEFAULT
        self.fwd_count = 0
        self.rev_count = 0
        self.hit_count = [0, 0]
        self.error_count = 0
        self.table = [[dict() for _ in range(SETS)] for _ in range(SLICES)]
        self.time = [0, 0]
        self.anchor = (0, 0, 0, 0, EPOCH_DEFAULT, True)
        self.ready = False

    # Time and epochs

    def advance(self, low, high):
        self.time[0] += low
        self.time[1] += high

    def epoch_now(self):
        t_lo, t_hi, e_lo, e_hi, length, exact = self.anchor
        elapsed_lo = max(0, self.time[0] - t_hi)
        elapsed_hi = self.time[1] - t_lo
        low = e_lo + elapsed_lo // length
        high = e_hi + elapsed_hi // length + (0 if exact else 1)
        return low, high

    def set_epoch_length(self, value):
        # The engine raises a length below EPOCH_MIN to EPOCH_MIN.
        length = max(EPOCH_MIN, value & 0xFFFFFF)
        e_lo, e_hi = self.epoch_now()
        self.epoch_at_write = (e_lo, e_hi)
        self.anchor = (self.time[0], self.time[1], e_lo, e_hi + 1, length, False)
        self.epoch_length = length

    def dead_age(self):
        length = self.anchor[4]
        return AGE_LIMIT + (AGER_WALK_CYCLES + length - 1) // length + 1

    def age(self, entry):
        e_lo, e_hi = self.epoch_now()
        return e_lo - entry.stamp[1], e_hi - entry.stamp[0]

    def settle_ages(self):
        """Apply the ager to every entry by its age bounds."""
        dead = self.dead_age()
        for slice_sets in self.table:
            for entries in slice_sets:
                for key in list(entries):
                    entry = entries[key]
                    age_lo, age_hi = self.age(entry)
                    if age_lo >= dead:
                        del entries[key]
                    elif age_hi >= AGE_LIMIT:
                        entry.outcomes.add(None)

    # Chain map and registers

    def map_binding(self, index, chain_map=None):
        chain_map = self.map if chain_map is None else chain_map
        entry = chain_map[index]
        if entry is None or binding_si(entry) == 0:
            return None
        return entry

    def register_read(self, addr):
        """Returns (response, data, mask)."""
        addr &= 0xFFF
        if addr & 3:
            return RESP_ERROR, 0, 0
        if not self.ready:
            return RESP_ERROR, 0, 0
        if addr == REG_CTRL:
            return RESP_OKAY, self.ctrl, 0x1
        if addr == REG_EPOCH_LENGTH:
            return RESP_OKAY, self.epoch_length, 0xFFFFFF
        if addr == REG_STATUS:
            return RESP_OKAY, 1, 0x1
        if addr == REG_FWD_COUNT:
            return RESP_OKAY, self.fwd_count & MASK32, MASK32
        if addr == REG_REV_COUNT:
            return RESP_OKAY, self.rev_count & MASK32, MASK32
        if addr == REG_HIT_COUNT:
            if self.hit_count[0] != self.hit_count[1]:
                return RESP_OKAY, 0, 0
            return RESP_OKAY, self.hit_count[0] & MASK32, MASK32
        if addr == REG_ERROR_COUNT:
            return RESP_OKAY, self.error_count & MASK32, MASK32
        if REG_MAP <= addr < REG_MAP + 0x800:
            index = (addr - REG_MAP) >> 3
            entry = self.map[index]
            if addr & 4:
                if entry is None:
                    return RESP_OKAY, 0, 0xFF
                return RESP_OKAY, entry >> 32, MASK32
            if entry is None:
                return RESP_OKAY, 0, 0
            return RESP_OKAY, entry & MASK32, MASK32
        return RESP_ERROR, 0, 0

    def register_write(self, addr, data):
        addr &= 0xFFF
        if addr & 3 or not self.ready:
            return RESP_ERROR
        if addr == REG_CTRL:
            self.ctrl = data & 1
            return RESP_OKAY
        if addr == REG_EPOCH_LENGTH:
            self.set_epoch_length(data)
            return RESP_OKAY
        if REG_MAP <= addr < REG_MAP + 0x800:
            index = (addr - REG_MAP) >> 3
            if addr & 4:
                low = self.held_low if self.held_low is not None else 0
                self.map[index] = ((data & MASK32) << 32) | low
            else:
                self.held_low = data & MASK32
            return RESP_OKAY
        return RESP_ERROR

    # Table

    def entries_of(self, key):
        h = key_hash(key)
        return self.table[h >> 8][h & 0xFF]

    def learn(self, key, outcomes):
        """Learn or invalidate a key; outcomes holds the possible bindings (None for an invalidate)."""
        entries = self.entries_of(key)
        epoch = self.epoch_now()
        if outcomes == {None}:
            entries.pop(key, None)
            return
        if key in entries and None not in entries[key].outcomes:
            entries[key].outcomes = set(outcomes)
            entries[key].stamp = epoch
            return
        # A key that may be gone from the table takes a way again, which can evict another key.
        entries.pop(key, None)
        present = [k for k, e in entries.items() if e.outcomes - {None}]
        if len(present) >= WAYS:
            ages = {k: self.age(entries[k]) for k in present}
            oldest = max(a[0] for a in ages.values())
            candidates = [k for k in present if ages[k][1] >= oldest]
            if len(candidates) == 1:
                del entries[candidates[0]]
            else:
                for k in candidates:
                    entries[k].outcomes.add(None)
        entries[key] = Entry(outcomes, epoch)

    def lookup(self, key):
        entries = self.entries_of(key)
        if key not in entries:
            return {None}
        return set(entries[key].outcomes)

    # Descriptors

    def forward(self, data, vrf, tup, new_map=None):
        """Returns (out_data, strip, status, alt_status, learn outcomes or None)."""
        window = to_bytes(data)
        good, length, spi, si = parse_nsh(window)
        if not good:
            self.fwd_count += 1
            self.error_count += 1
            return data, 0, FWD_BAD_HEADER, FWD_BAD_HEADER
        out = from_bytes(strip_window(window, length * 4))
        key = forward_key(vrf, tup)
        bind = self.map_binding(spi & 0xFF)
        status = FWD_LEARNED if bind is not None else FWD_UNMAPPED
        outcomes = {bind}
        alt_status = status
        if new_map is not None:
            alt = self.map_binding(spi & 0xFF, new_map)
            alt_status = FWD_LEARNED if alt is not None else FWD_UNMAPPED
            outcomes.add(alt)
        self.learn(key, outcomes)
        self.fwd_count += 1
        return out, length * 4, status, alt_status

    def reverse_outcome(self, data, vrf, outcome):
        """The rev_out fields for one lookup outcome: (data, push, nhctx, hit, status)."""
        if outcome is None:
            return data, 0, 0, 0, REV_MISS
        window = to_bytes(data)
        header = build_header(outcome, self.ctrl)
        push = len(header)
        out = header + window[:32 - push]
        return from_bytes(out), push, binding_nhctx(outcome), 1, REV_HIT


# Case files

def pack(fields):
    value = 0
    width = 0
    for field_width, field in fields:
        assert 0 <= field < (1 << field_width), (field_width, field)
        value = (value << field_width) | field
        width += field_width
    return value, width


OP_END = 0x00
OP_COUNTS = 0x01
OP_PHASE = 0x02
OP_DRAIN = 0x03
OP_WAIT = 0x04
OP_WRITE = 0x05
OP_READ = 0x06
OP_CORE_RESET = 0x07
OP_FAB_RESET = 0x08
OP_WAIT_READY = 0x09
OP_READY_MODE = 0x0A
OP_MEASURE = 0x0B
OP_LATENCY = 0x0C
OP_CORE_RESET_AHB = 0x0D
OP_FAB_RESET_AHB = 0x0E
OP_WAIT_FAB = 0x10
OP_MARK = 0x11
OP_UNTIL = 0x12
OP_FAB_RESET_FIRST = 0x20
OP_FAB_RESET_END = 0x21

# A reset placed a number of picoseconds before or after a rising edge
EDGE_BEFORE = 1
EDGE_AFTER = 2

READY_ALWAYS = 0
READY_RANDOM = 1
READY_LOW = 2
READY_BURSTS = 3

MEASURE_STORM = 1
MEASURE_PROGRESS = 2
MEASURE_HOT = 4


class Flow:
    """One flow: the forward tuple and VRF, with the reverse key they give."""

    def __init__(self, vrf, tup):
        self.vrf = vrf
        self.tup = tup
        self.key = forward_key(vrf, tup)
        h = key_hash(self.key)
        self.slice = h >> 8
        self.set = h & 0xFF


class Phase:
    def __init__(self, number):
        self.number = number
        self.fwd = []
        self.rev = []
        self.ops = []
        self.map_writes = []
        self.aborts = False
        self.groups = {}


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Engine()
        self.ops = []
        self.fwd_records = []
        self.rev_records = []
        self.phase_number = 0
        self.checked_fwd = 0
        self.checked_rev = 0
        self.checked_ahb = 0
        self.used_keys = set()

    # Stimulus pieces

    def flow(self, slice_index=None, set_index=None, protocol=None, ports=True):
        rng = self.rng
        while True:
            vrf = rng.getrandbits(16)
            src = rng.getrandbits(32)
            dst = rng.getrandbits(32)
            if protocol is None:
                proto = rng.choice(PORT_PROTOCOLS)
            else:
                proto = protocol
            src_port = rng.getrandbits(16) if ports else 0
            dst_port = rng.getrandbits(16) if ports else 0
            src &= ~0x3FF
            key = forward_key(vrf, (src, dst, proto, src_port, dst_port))
            target_slice = rng.randrange(SLICES) if slice_index is None else slice_index
            target_set = rng.randrange(SETS) if set_index is None else set_index
            src |= key_hash(key) ^ ((target_slice << 8) | target_set)
            result = Flow(vrf, (src, dst, proto, src_port, dst_port))
            assert result.slice == target_slice and result.set == target_set
            if result.key not in self.used_keys:
                self.used_keys.add(result.key)
                return result

    def nsh(self, chain, length=2, md_type=2, version=0, next_protocol=1, spi_high=None):
        rng = self.rng
        window = [rng.getrandbits(8) for _ in range(32)]
        ttl = rng.getrandbits(6)
        flags = rng.getrandbits(2)
        window[0] = (version << 6) | (flags << 4) | (ttl >> 2)
        window[1] = ((ttl & 3) << 6) | (length & 0x3F)
        window[2] = (rng.getrandbits(4) << 4) | (md_type & 0xF)
        window[3] = next_protocol
        spi = ((rng.getrandbits(16) if spi_high is None else spi_high) << 8) | (chain & 0xFF)
        window[4] = (spi >> 16) & 0xFF
        window[5] = (spi >> 8) & 0xFF
        window[6] = spi & 0xFF
        window[7] = rng.randrange(1, 256)
        return from_bytes(window)

    def ipv4(self, flow, ihl=5, fragment=0, version=4, ports=None):
        rng = self.rng
        window = [rng.getrandbits(8) for _ in range(32)]
        src, dst, proto, src_port, dst_port = flow.tup
        window[0] = (version << 4) | ihl
        window[6] = (rng.getrandbits(3) << 5) | ((fragment >> 8) & 0x1F)
        window[7] = fragment & 0xFF
        window[9] = proto
        # The return packet carries the forward tuple swapped.
        window[12:16] = list(dst.to_bytes(4, "big"))
        window[16:20] = list(src.to_bytes(4, "big"))
        base = 4 * ihl
        if 5 <= ihl <= 7:
            if ports is None:
                ports = (dst_port, src_port)
            window[base:base + 2] = list(ports[0].to_bytes(2, "big"))
            window[base + 2:base + 4] = list(ports[1].to_bytes(2, "big"))
        return from_bytes(window)

    # Ops

    def op(self, code, *args):
        args = list(args) + [0] * (7 - len(args))
        self.ops.append((code, args))

    def write(self, addr, data, size=2):
        if size != 2:
            response = RESP_ERROR
        else:
            response = self.model.register_write(addr, data)
        self.op(OP_WRITE, addr, data & MASK32, size, response)
        self.checked_ahb += 1
        self.model.advance(15, 60)

    def read(self, addr, size=2, alt=None, pair=None):
        """A read; with pair "first" or "second", two reads must both give the expected value or both
        the alternative."""
        if size != 2:
            response, data, mask = RESP_ERROR, 0, 0
        else:
            response, data, mask = self.model.register_read(addr)
        flags = 0
        alt_data = 0
        if alt is not None:
            flags = 1
            alt_data = alt
        if pair is not None:
            assert alt is not None and (alt ^ data) & mask, (self.name, addr)
            flags |= 2 if pair == "first" else 4
        self.op(OP_READ, addr, data & MASK32, mask, response, alt_data & MASK32, flags, size)
        self.checked_ahb += 1
        self.model.advance(15, 60)

    def map_entry(self, index, bind):
        self.write(REG_MAP + 8 * index, bind & MASK32)
        self.write(REG_MAP + 8 * index + 4, bind >> 32)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)
        self.model.advance(cycles, cycles)
        self.model.settle_ages()

    def mark(self):
        """Starts the bench's schedule clock; the epoch length was written just before."""
        self.op(OP_MARK)
        model = self.model
        e_lo, e_hi = model.epoch_at_write
        model.time = [0, 0]
        model.anchor = (-80, 0, e_lo, e_hi + 1, model.anchor[4], True)

    def until(self, cycles):
        """Waits until the schedule clock reaches cycles; the bench fails a late schedule."""
        assert self.model.time[1] <= cycles, (self.name, self.model.time, cycles)
        self.op(OP_UNTIL, cycles)
        self.model.time = [cycles, cycles]
        self.model.settle_ages()

    def wait_ready(self):
        self.op(OP_WAIT_READY, 20000)
        self.model.ready = True
        self.model.advance(300, 2000)

    def ready_mode(self, fwd_mode, fwd_arg, rev_mode, rev_arg):
        self.op(OP_READY_MODE, fwd_mode, fwd_arg, rev_mode, rev_arg)

    def core_reset(self, hold, next_phase=0, offset_ps=0):
        self.op(OP_CORE_RESET, hold, next_phase, offset_ps)
        self.model.reset_core()

    # Phases

    def phase(self):
        self.phase_number += 1
        return Phase(self.phase_number)

    def fwd(self, ph, flow, chain, gap=0, **header):
        data = self.nsh(chain, **header)
        ph.fwd.append((flow, data, gap))
        return len(ph.fwd) - 1

    def fwd_raw(self, ph, flow, data, gap=0):
        ph.fwd.append((flow, data, gap))
        return len(ph.fwd) - 1

    def rev(self, ph, flow, wait=None, gap=0, group=0, **packet):
        """A return packet of flow. Records of one nonzero group must never hit once one has missed."""
        data = self.ipv4(flow, **packet)
        if group:
            ph.groups[len(ph.rev)] = group
        ph.rev.append((flow.vrf, data, wait, gap))

    def rev_raw(self, ph, vrf, data, wait=None, gap=0):
        ph.rev.append((vrf, data, wait, gap))

    def run(self, ph, during=(), drain=True, timeout=20000):
        """Adds the phase's ops and records and evaluates them with the model."""
        model = self.model
        self.op(OP_PHASE, ph.number)
        new_map = None
        resets = False
        for item in during:
            if item[0] == "write":
                if new_map is None:
                    new_map = list(model.map)
                addr, data = item[1], item[2]
                index = (addr - REG_MAP) >> 3
                if addr & 4:
                    new_map[index] = ((data & MASK32) << 32) | (model.held_low or 0)
                else:
                    model.held_low = data & MASK32
                self.op(OP_WRITE, addr, data, 2, RESP_OKAY)
                self.checked_ahb += 1
            elif item[0] == "read":
                response, data, mask = model.register_read(item[1])
                self.op(OP_READ, item[1], data, mask, response, 0, 0, 2)
                self.checked_ahb += 1
            elif item[0] == "core_reset":
                resets = True
                self.op(OP_CORE_RESET, *item[1:])
            elif item[0] == "core_reset_ahb":
                resets = True
                self.op(OP_CORE_RESET_AHB, *item[1:])
            elif item[0] == "raw":
                self.op(*item[1:])
        if drain:
            self.op(OP_DRAIN, timeout)

        # Forward records, with the lookup outcomes that each reverse record can see
        model.settle_ages()
        base_fwd = len(self.fwd_records)
        by_set = {}
        by_wait = {}
        for index, (vrf, data, wait, gap) in enumerate(ph.rev):
            status, key = parse_ipv4(to_bytes(data), vrf)
            if key is None:
                continue
            h = key_hash(key)
            position = -1 if wait is None else wait
            by_set.setdefault(h, []).append((index, key, position))
            by_wait.setdefault(position, []).append((index, key))
        seen = [None] * len(ph.rev)

        def observe(position, touched):
            for reader, key in by_wait.get(position, ()):
                outcomes = model.lookup(key)
                seen[reader] = [outcomes, set(outcomes)]
            if touched is None:
                return
            for reader, key, wait in by_set.get(touched, ()):
                if wait < position:
                    seen[reader][1] |= model.lookup(key)

        observe(-1, None)
        for position, (flow, data, gap) in enumerate(ph.fwd):
            out, strip, status, alt_status = model.forward(data, flow.vrf, flow.tup, new_map)
            flags = 1 if alt_status != status else 0
            record, width = pack([(16, ph.number), (8, gap), (8, flags), (256, data), (16, flow.vrf),
                                  (104, pack_tuple(flow.tup)), (256, out), (16, flow.vrf), (8, strip),
                                  (8, status), (8, alt_status)])
            assert width == 704
            self.fwd_records.append(record)
            observe(position, key_hash(flow.key))
        if new_map is not None:
            model.map = new_map
        busy = len(ph.fwd) + sum(g for _, _, g in ph.fwd)
        model.advance(busy, 3 * busy + 150)

        for index, (vrf, data, wait, gap) in enumerate(ph.rev):
            status, key = parse_ipv4(to_bytes(data), vrf)
            wait_field = NO_WAIT if wait is None else base_fwd + wait
            if key is None:
                model.rev_count += 1
                model.error_count += 1
                expected = (data, 0, 0, 0, status)
                alternative = expected
                flags = 0
            else:
                primary, union = seen[index]
                others = union - primary
                if len(primary) > 2 or len(union) > 2:
                    raise ValueError(f"{self.name}: reverse record {index} of phase {ph.number} "
                                     f"has {len(union)} possible outcomes")
                outcomes = sorted(primary, key=lambda b: -1 if b is None else b)
                if len(primary) == 1 and others:
                    outcomes = outcomes + sorted(others, key=lambda b: -1 if b is None else b)
                elif len(primary) == 1:
                    outcomes = outcomes * 2
                # Prefer the hit as the primary expectation
                if outcomes[0] is None and outcomes[1] is not None:
                    outcomes.reverse()
                expected = model.reverse_outcome(data, vrf, outcomes[0])
                alternative = model.reverse_outcome(data, vrf, outcomes[1])
                flags = 1 if outcomes[0] != outcomes[1] else 0
                model.rev_count += 1
                hits = [1 if o is not None else 0 for o in outcomes]
                model.hit_count[0] += min(hits)
                model.hit_count[1] += max(hits)
            record, width = pack([(40, 0), (16, ph.groups.get(index, 0)), (16, ph.number), (8, gap),
                                  (8, flags), (24, wait_field), (256, data), (16, vrf),
                                  (256, expected[0]), (16, vrf), (8, expected[1]), (32, expected[2]),
                                  (8, expected[3]), (8, expected[4]),
                                  (256, alternative[0]), (8, alternative[1]), (32, alternative[2]),
                                  (8, alternative[3]), (8, alternative[4])])
            assert width == 1024
            self.rev_records.append(record)
        model.advance(len(ph.rev), 2 * len(ph.rev) + 50)
        if resets:
            model.reset_core()
        else:
            self.checked_fwd += len(ph.fwd)
            self.checked_rev += len(ph.rev)

    # Output

    def write_files(self, directory, command):
        header = f"// Generated by {command}; do not edit. Case {self.name} of the reference model.\n"
        ops = [(OP_COUNTS, [len(self.fwd_records), len(self.rev_records), self.checked_fwd,
                            self.checked_rev, self.checked_ahb, 0, 0])] + self.ops + [(OP_END, [0] * 7)]
        with open(os.path.join(directory, f"{self.name}.ops.hex"), "w") as handle:
            handle.write(header)
            for code, args in ops:
                value, width = pack([(8, code), (24, 0)] + [(32, a & MASK32) for a in args])
                handle.write(f"{value:064x}\n")
        with open(os.path.join(directory, f"{self.name}.fwd.hex"), "w") as handle:
            handle.write(header)
            for record in self.fwd_records:
                handle.write(f"{record:0176x}\n")
        with open(os.path.join(directory, f"{self.name}.rev.hex"), "w") as handle:
            handle.write(header)
            for record in self.rev_records:
                handle.write(f"{record:0256x}\n")


# Common set-up

def start(case, chains=16):
    """Waits for the tables to clear and maps chains 1..chains; returns their bindings."""
    case.wait_ready()
    bindings = {}
    for chain in range(1, chains + 1):
        bind = binding(case.rng.getrandbits(24), case.rng.randrange(1, 256), case.rng.getrandbits(32))
        case.map_entry(chain, bind)
        bindings[chain] = bind
    return bindings


def spread_flows(case, count, first=0, per_set=1):
    """Flows whose keys fall evenly on the four slices, at most per_set to a set."""
    flows = []
    for n in range(first, first + count):
        slice_index = n % SLICES
        set_index = (n // SLICES) % SETS
        flows.append(case.flow(slice_index, (set_index * 37 + per_set) % SETS))
    return flows


# Runs

def case_workload(seed):
    case = Case("workload", seed)
    chains = start(case, 16)
    rng = case.rng

    # Keys as hashed traffic gives them: every flow's slice and set are drawn at random, so the
    # slices are even only on average.
    base = [case.flow() for _ in range(512)]
    current = {}
    ph = case.phase()
    for flow in base:
        chain = rng.randrange(1, 17)
        current[flow.key] = chain
        case.fwd(ph, flow, chain)
    case.run(ph)

    # Storm: every fourth descriptor writes a binding, for a new flow or a changed chain, and the
    # others refresh known flows. The reverse path runs at full rate behind it.
    storm = 3000
    lag = 32
    ph = case.phase()
    changed_at = {}
    fresh = []
    stable = list(base)
    rng.shuffle(stable)
    change_pool = stable[:200]
    stable = stable[200:]
    for i in range(storm):
        if i % 4 == 3:
            if rng.random() < 0.5 and change_pool:
                flow = change_pool.pop()
                current[flow.key] = current[flow.key] % 16 + 1
            else:
                flow = case.flow()
                current[flow.key] = rng.randrange(1, 17)
                fresh.append((i, flow))
            changed_at[flow.key] = i
            case.fwd(ph, flow, current[flow.key])
            continue
        # A changed flow keeps its new binding from then on.
        flow = rng.choice(base)
        case.fwd(ph, flow, current[flow.key])
    changed = [f for f in base if f.key in changed_at]
    for j in range(storm):
        wait = j - lag if j >= lag else None
        pick = rng.random()
        learned = [f for (i, f) in fresh if wait is not None and i <= wait]
        settled = [f for f in changed if wait is not None and changed_at[f.key] <= wait]
        if pick < 0.1:
            flow = case.flow()
        elif pick < 0.2 and learned:
            flow = learned[-1 - rng.randrange(min(8, len(learned)))]
        elif pick < 0.3 and settled:
            flow = settled[-1 - rng.randrange(min(8, len(settled)))]
        else:
            flow = rng.choice(stable)
        case.rev(ph, flow, wait=wait, ihl=rng.choice((5, 5, 6, 7)))
    case.run(ph, during=[("raw", OP_MEASURE, 300, 2400, MEASURE_STORM)], timeout=40000)

    for register in (REG_FWD_COUNT, REG_REV_COUNT, REG_HIT_COUNT, REG_ERROR_COUNT):
        case.read(register)
    return case


def case_latency(seed):
    case = Case("latency", seed)
    chains = start(case, 4)
    rng = case.rng
    flows = spread_flows(case, 64)
    ph = case.phase()
    for flow in flows:
        case.fwd(ph, flow, rng.randrange(1, 5))
    case.run(ph)

    # Spaced reverse traffic: hits, misses and headers that are not looked up
    for md1 in (0, 1):
        case.write(REG_CTRL, md1)
        ph = case.phase()
        for n in range(96):
            kind = n % 6
            gap = rng.randrange(3, 9)
            if kind < 3:
                case.rev(ph, flows[rng.randrange(len(flows))], gap=gap, ihl=rng.choice((5, 6, 7)))
            elif kind == 3:
                case.rev(ph, case.flow(), gap=gap)
            elif kind == 4:
                case.rev(ph, case.flow(), gap=gap, ihl=8)
            else:
                case.rev(ph, case.flow(), gap=gap, version=6)
        case.run(ph)

    # A return packet one cycle after its forward packet leaves
    case.write(REG_CTRL, 0)
    ph = case.phase()
    for n in range(48):
        flow = case.flow(n % SLICES)
        position = case.fwd(ph, flow, rng.randrange(1, 5), gap=12)
        case.rev(ph, flow, wait=position)
    case.run(ph)
    case.op(OP_LATENCY, 1)
    return case


def case_backpressure(seed):
    case = Case("backpressure", seed)
    chains = start(case, 8)
    rng = case.rng
    flows = spread_flows(case, 256)
    ph = case.phase()
    for flow in flows:
        case.fwd(ph, flow, rng.randrange(1, 9))
    case.run(ph)

    patterns = [
        (READY_RANDOM, 128, READY_RANDOM, 128),
        (READY_BURSTS, 200, READY_BURSTS, 200),
        (READY_RANDOM, 32, READY_LOW, 0),
        (READY_LOW, 0, READY_RANDOM, 32),
        (READY_BURSTS, 40, READY_RANDOM, 230),
    ]
    for fwd_mode, fwd_arg, rev_mode, rev_arg in patterns:
        case.ready_mode(fwd_mode, fwd_arg, rev_mode, rev_arg)
        ph = case.phase()
        chain_of = {flow.key: rng.randrange(1, 9) for flow in flows}
        first = {}
        for n in range(500):
            flow = flows[rng.randrange(len(flows))]
            first.setdefault(flow.key, n)
            case.fwd(ph, flow, chain_of[flow.key], gap=rng.choice((0, 0, 0, 1)),
                     length=rng.choice((2, 2, 3, 6)))
        for n in range(500):
            settled = [f for f in flows if first.get(f.key, 500) <= n or f.key not in first]
            flow = rng.choice(settled) if rng.random() < 0.8 else case.flow()
            case.rev(ph, flow, wait=n, gap=rng.choice((0, 0, 0, 2)), ihl=rng.choice((5, 6, 7, 8)))
        during = []
        if READY_LOW in (fwd_mode, rev_mode):
            during = [("raw", OP_WAIT, 600), ("raw", OP_READY_MODE, READY_RANDOM, 200, READY_RANDOM, 200)]
        case.run(ph, during=during, timeout=60000)
    case.ready_mode(READY_ALWAYS, 0, READY_ALWAYS, 0)
    for register in (REG_FWD_COUNT, REG_REV_COUNT, REG_HIT_COUNT, REG_ERROR_COUNT):
        case.read(register)
    return case


def case_learn_order(seed):
    case = Case("learn_order", seed)
    chains = start(case, 8)
    rng = case.rng

    # Back-to-back learns of one key with different bindings, over a sweep of gaps
    ph = case.phase()
    checks = []
    for gap in range(0, 14):
        for slice_index in range(SLICES):
            flow = case.flow(slice_index)
            case.fwd(ph, flow, 1)
            case.fwd(ph, flow, 2, gap=gap)
            checks.append(flow)
            # Spacing keeps the trials from overlapping in one slice.
            case.fwd(ph, case.flow((slice_index + 2) % SLICES), 3, gap=4)
    case.run(ph)
    ph = case.phase()
    for flow in checks:
        case.rev(ph, flow)
    case.run(ph)

    # A join while the table already holds the key with a current stamp
    ph = case.phase()
    for gap in range(0, 10):
        for slice_index in range(SLICES):
            flow = checks[gap * SLICES + slice_index]
            case.fwd(ph, flow, 2)
            case.fwd(ph, flow, 4, gap=gap)
            case.fwd(ph, case.flow((slice_index + 1) % SLICES), 3, gap=3)
    case.run(ph)
    ph = case.phase()
    for flow in checks[:40]:
        case.rev(ph, flow)
    case.run(ph)

    # The same key twice with a chain map change between
    remapped = []
    for trial in range(8):
        flow = case.flow(trial % SLICES)
        ph = case.phase()
        case.fwd(ph, flow, 5)
        case.run(ph)
        case.map_entry(5, binding(rng.getrandbits(24), rng.randrange(1, 256), rng.getrandbits(32)))
        ph = case.phase()
        case.fwd(ph, flow, 5)
        case.rev(ph, flow, wait=0)
        case.run(ph)
        remapped.append(flow)

    # An early free against an older learn that claims the key's way
    for victim in range(WAYS):
        for gap in (0, 1, 2):
            slice_index = (victim + gap) % SLICES
            set_index = 16 + victim * 8 + gap
            members = [case.flow(slice_index, set_index) for _ in range(WAYS)]
            ph = case.phase()
            for flow in members:
                case.fwd(ph, flow, 6)
            case.run(ph)
            newcomer = case.flow(slice_index, set_index)
            ph = case.phase()
            case.fwd(ph, newcomer, 7)
            position = case.fwd(ph, members[victim], 6, gap=gap)
            case.rev(ph, newcomer, wait=position)
            case.rev(ph, members[victim], wait=position)
            case.run(ph)
            ph = case.phase()
            case.rev(ph, newcomer)
            case.rev(ph, members[victim])
            case.run(ph)

    # Credits: long runs of joins and frees in every slice
    pool = spread_flows(case, 64)
    ph = case.phase()
    for flow in pool:
        case.fwd(ph, flow, 8)
    case.run(ph)
    ph = case.phase()
    for n in range(2400):
        flow = pool[(n // 3) % len(pool)] if n % 5 else pool[rng.randrange(len(pool))]
        case.fwd(ph, flow, 8)
    case.run(ph)
    ph = case.phase()
    for flow in pool:
        case.rev(ph, flow)
    case.run(ph)

    # Joins that change a single bit of the binding (bit 54, which is bit 14 of the SPI), set and
    # cleared, at every gap from 0 to 9 cycles behind a refresh of a key that the table holds.
    # The join must restart the refresh, or the old binding stays.
    spi_bit = 1 << 54
    low = binding(rng.getrandbits(24), rng.randrange(1, 256), rng.getrandbits(32)) & ~spi_bit
    high = binding(rng.getrandbits(24), rng.randrange(1, 256), rng.getrandbits(32)) | spi_bit
    for chain, bind in ((9, low), (10, low | spi_bit), (11, high), (12, high & ~spi_bit)):
        case.map_entry(chain, bind)
    trials = []
    ph = case.phase()
    for first, second in ((9, 10), (11, 12)):
        for gap in range(10):
            for slice_index in range(SLICES):
                flow = case.flow(slice_index)
                case.fwd(ph, flow, first, gap=4)
                trials.append((flow, first, second, gap))
    case.run(ph)
    ph = case.phase()
    for flow, first, second, gap in trials:
        case.fwd(ph, flow, first)
        case.fwd(ph, flow, second, gap=gap)
        case.fwd(ph, case.flow((flow.slice + 1) % SLICES), 3, gap=3)
    case.run(ph)
    ph = case.phase()
    for flow, first, second, gap in trials:
        case.rev(ph, flow)
    case.run(ph)
    return case


def case_hot_slice(seed):
    case = Case("hot_slice", seed)
    chains = start(case, 8)
    rng = case.rng
    hot = [case.flow(2, 3 * n) for n in range(64)]
    even = spread_flows(case, 256, per_set=2)
    ph = case.phase()
    for flow in hot + even:
        case.fwd(ph, flow, rng.randrange(1, 9))
    case.run(ph)

    ph = case.phase()
    for n in range(2000):
        if n % 4 == 0:
            flow = case.flow(n // 4 % SLICES, 192 + (n // 16) % 64)
        else:
            flow = even[rng.randrange(len(even))]
        case.fwd(ph, flow, rng.randrange(1, 9))
    for n in range(2000):
        case.rev(ph, hot[rng.randrange(len(hot))])
    case.run(ph, during=[("raw", OP_MEASURE, 200, 1500, MEASURE_PROGRESS | MEASURE_HOT, 150, 300)],
             timeout=80000)
    return case


def case_headers(seed):
    case = Case("headers", seed)
    chains = start(case, 4)
    rng = case.rng

    # NSH lengths, MD types, versions and next protocols
    ph = case.phase()
    learned = []
    for length in (2, 6, 8, 9, 31, 32, 63):
        for _ in range(4):
            flow = case.flow()
            case.fwd(ph, flow, rng.randrange(1, 5), length=length, md_type=2)
            learned.append(flow)
    for _ in range(4):
        flow = case.flow()
        case.fwd(ph, flow, 1, length=6, md_type=1)
        learned.append(flow)
    bad = []
    for version, md_type, length, next_protocol in (
            (0, 1, 2, 1), (0, 1, 8, 1), (0, 2, 0, 1), (0, 2, 1, 1), (0, 0, 6, 1), (0, 3, 6, 1),
            (0, 15, 2, 1), (1, 2, 2, 1), (2, 1, 6, 1), (3, 2, 2, 1), (0, 2, 2, 0), (0, 2, 2, 2),
            (0, 1, 6, 3), (0, 2, 2, 0x59)):
        flow = case.flow()
        case.fwd(ph, flow, 1, length=length, md_type=md_type, version=version,
                 next_protocol=next_protocol)
        bad.append(flow)
    case.run(ph)
    ph = case.phase()
    for flow in learned + bad:
        case.rev(ph, flow, ihl=rng.choice((5, 6, 7)), gap=rng.choice((0, 1)))
    case.run(ph)

    # Port rule: ICMP and other protocols drop their ports, fragments carry none
    ph = case.phase()
    icmp = [case.flow(protocol=1) for _ in range(4)] + [case.flow(protocol=47) for _ in range(2)]
    for flow in icmp:
        case.fwd(ph, flow, 2)
    fragments = [case.flow(protocol=p, ports=False) for p in (6, 17, 132)]
    for flow in fragments:
        case.fwd(ph, flow, 3)
    tcp = [case.flow(protocol=6) for _ in range(4)]
    for flow in tcp:
        case.fwd(ph, flow, 4)
    case.run(ph)
    ph = case.phase()
    for flow in icmp:
        for ihl in (5, 6, 7):
            noise = (rng.getrandbits(16), rng.getrandbits(16))
            case.rev(ph, flow, ihl=ihl, ports=noise)
        case.rev(ph, flow, ihl=8)
    for flow in fragments:
        for fragment in (1, 0x1FFF, 185):
            case.rev(ph, flow, fragment=fragment, ports=(rng.getrandbits(16), rng.getrandbits(16)))
    for flow in tcp:
        for ihl in (5, 6, 7, 8):
            case.rev(ph, flow, ihl=ihl)
        case.rev(ph, flow, fragment=8)
    case.run(ph)

    # Reverse headers that are not looked up, and misses; every byte must come back
    ph = case.phase()
    for ihl in (0, 1, 4, 8, 9, 15):
        case.rev(ph, learned[0], ihl=ihl)
    for version in (0, 5, 6, 15):
        case.rev(ph, learned[1], version=version)
    for _ in range(24):
        case.rev(ph, case.flow(), ihl=rng.choice((5, 6, 7)))
    case.run(ph)

    # MD type 1 on the way back
    case.write(REG_CTRL, 1)
    case.read(REG_CTRL)
    ph = case.phase()
    for flow in learned[:12]:
        case.rev(ph, flow, ihl=rng.choice((5, 6, 7)))
    case.run(ph)
    case.write(REG_CTRL, 0)
    for register in (REG_FWD_COUNT, REG_REV_COUNT, REG_HIT_COUNT, REG_ERROR_COUNT):
        case.read(register)
    return case


def case_aging(seed):
    case = Case("aging", seed)
    chains = start(case, 4)
    rng = case.rng
    length = 256
    case.write(REG_EPOCH_LENGTH, length)
    case.mark()
    case.read(REG_EPOCH_LENGTH)

    # Four flows in each of 24 sets, and flows that are never refreshed
    groups = []
    for n in range(24):
        members = [case.flow(n % SLICES, 40 + 3 * n) for _ in range(WAYS)]
        groups.append(members)
    lonely = [case.flow(n % SLICES, 200 + n) for n in range(16)]
    ph = case.phase()
    for members in groups:
        for flow in members:
            case.fwd(ph, flow, 1)
    for flow in lonely:
        case.fwd(ph, flow, 2)
    case.run(ph)

    # Refresh three ways of each set at 45 epochs, leaving way 1 to age
    case.until(45 * length)
    ph = case.phase()
    for members in groups:
        for flow in (members[0], members[2], members[3]):
            case.fwd(ph, flow, 1)
    case.run(ph)

    # Lookups on every slice while the stale ways turn 64, so ager clears wait for free cycles
    case.until(64 * length + 64)
    ph = case.phase()
    for n in range(500):
        members = groups[rng.randrange(len(groups))]
        case.rev(ph, members[rng.choice((0, 2, 3))])
    case.run(ph)

    # New flows arrive while the stale ways age out, spread over the ager's walk
    newcomers = []
    for n, members in enumerate(groups):
        case.until(70 * length + n * 250 + rng.randrange(0, 40))
        ph = case.phase()
        newcomer = case.flow(n % SLICES, 40 + 3 * n)
        case.fwd(ph, newcomer, 3)
        case.rev(ph, newcomer, wait=0)
        case.run(ph)
        newcomers.append(newcomer)

    # The new flows and the refreshed ways must still be there
    case.until(96 * length)
    ph = case.phase()
    for n, members in enumerate(groups):
        case.rev(ph, newcomers[n])
        for flow in (members[0], members[2], members[3]):
            case.rev(ph, flow)
        case.rev(ph, members[1])
    case.run(ph)

    # Past 128 epochs the unrefreshed flows must be gone, not back as new
    case.until(180 * length)
    ph = case.phase()
    for flow in lonely:
        case.rev(ph, flow)
    case.run(ph)

    # A length of 5 is raised to 32. Keys in sets spread over the walk still hit at 40 epochs of
    # 32 cycles, where epochs of 5 cycles would have let the ager clear most of them, and are
    # gone at 200.
    case.write(REG_EPOCH_LENGTH, 5)
    case.mark()
    case.read(REG_EPOCH_LENGTH)
    short = [case.flow(n % SLICES, 16 * n + 5) for n in range(16)]
    ph = case.phase()
    for flow in short:
        case.fwd(ph, flow, 4)
    case.run(ph)
    for epochs in (40, 200):
        case.until(epochs * EPOCH_MIN)
        ph = case.phase()
        for flow in short:
            case.rev(ph, flow)
        case.run(ph)
    return case


def case_chain_map(seed):
    case = Case("chain_map", seed)
    chains = start(case, 8)
    rng = case.rng

    # Register map: widths, alignment, unmapped offsets and the held low word
    case.read(REG_CTRL)
    case.read(REG_EPOCH_LENGTH)
    case.read(REG_STATUS)
    case.write(REG_EPOCH_LENGTH, 0xFF12_3456)
    case.read(REG_EPOCH_LENGTH)
    case.write(REG_EPOCH_LENGTH, EPOCH_DEFAULT)
    case.write(REG_CTRL, 0xFFFF_FFFE)
    case.read(REG_CTRL)
    for addr in (0x00C, 0x020, 0x100, 0x7FC):
        case.read(addr)
        case.write(addr, 0x5A5A_5A5A)
    for addr in (0x001, 0x006, 0x803):
        case.read(addr)
        case.write(addr, 1)
    for size in (0, 1, 3):
        case.read(REG_CTRL, size=size)
        case.write(REG_CTRL, 1, size=size)
    case.read(REG_CTRL)
    case.write(REG_MAP + 8 * 1, 0x1234_5678)
    case.read(REG_MAP + 8 * 1)
    case.read(REG_MAP + 8 * 1 + 4)
    case.map_entry(1, chains[1])
    for addr in (REG_STATUS, REG_FWD_COUNT, REG_ERROR_COUNT):
        case.write(addr, 0x1234)
    case.read(REG_STATUS)
    case.read(REG_FWD_COUNT)
    case.write(0xABCD_5000 | REG_CTRL, 1)
    case.read(0x0000_7000 | REG_CTRL)
    case.read(REG_CTRL)
    case.write(REG_CTRL, 0)
    case.read(0xFFFF_F000 | (REG_MAP + 8 * 2 + 4))
    for chain in (1, 2, 8):
        case.read(REG_MAP + 8 * chain)
        case.read(REG_MAP + 8 * chain + 4)

    flows = spread_flows(case, 128)

    # Accesses to other entries while the forward path is stalled
    case.ready_mode(READY_LOW, 0, READY_ALWAYS, 0)
    ph = case.phase()
    for n, flow in enumerate(flows[:48]):
        case.fwd(ph, flow, 1 + n % 4)
    during = [("raw", OP_WAIT, 120)]
    for chain in (5, 6, 7, 8):
        during.append(("read", REG_MAP + 8 * chain))
        during.append(("read", REG_MAP + 8 * chain + 4))
    during.append(("raw", OP_READY_MODE, READY_BURSTS, 30, READY_ALWAYS, 0))
    case.run(ph, during=during)
    for chain in range(5, 9):
        chains[chain] = binding(rng.getrandbits(24), rng.randrange(1, 256), rng.getrandbits(32))
    ph = case.phase()
    case.ready_mode(READY_LOW, 0, READY_ALWAYS, 0)
    for n, flow in enumerate(flows[48:96]):
        case.fwd(ph, flow, 1 + n % 4)
    during = [("raw", OP_WAIT, 120)]
    for chain in (5, 6, 7, 8):
        during.append(("write", REG_MAP + 8 * chain, chains[chain] & MASK32))
        during.append(("write", REG_MAP + 8 * chain + 4, chains[chain] >> 32))
    during.append(("raw", OP_READY_MODE, READY_RANDOM, 100, READY_ALWAYS, 0))
    case.run(ph, during=during)
    case.ready_mode(READY_ALWAYS, 0, READY_ALWAYS, 0)
    ph = case.phase()
    for flow in flows[:96]:
        case.rev(ph, flow)
    case.run(ph)

    # Remap chain 3 while its traffic runs, then unmap chain 4 in mid-traffic
    for chain, new in ((3, binding(rng.getrandbits(24), rng.randrange(1, 256), rng.getrandbits(32))),
                       (4, binding(rng.getrandbits(24), 0, rng.getrandbits(32)))):
        users = [f for n, f in enumerate(flows[96:]) if n % 2 == chain % 2] + flows[96:100]
        users = list(dict.fromkeys(users))
        ph = case.phase()
        for n in range(600):
            case.fwd(ph, users[n % len(users)], chain, gap=rng.choice((0, 1, 2)))
        during = [("raw", OP_WAIT, 300), ("write", REG_MAP + 8 * chain, new & MASK32),
                  ("write", REG_MAP + 8 * chain + 4, new >> 32)]
        case.run(ph, during=during)
        chains[chain] = new
        ph = case.phase()
        for flow in users:
            case.rev(ph, flow)
        case.run(ph)
        ph = case.phase()
        for flow in users:
            case.fwd(ph, flow, chain)
        for n, flow in enumerate(users):
            case.rev(ph, flow, wait=n)
        case.run(ph)
        # Once the entries are gone the table answers, so an invalidate must have cleared its way.
        ph = case.phase()
        for flow in users:
            case.rev(ph, flow)
        case.run(ph)
    case.read(REG_MAP + 8 * 4 + 4)
    case.read(REG_ERROR_COUNT)

    # Lengths below 32 read back as 32. This comes last, because epochs this short leave the
    # model's ages too uncertain for any later lookup.
    for value in (0, 1, 31, 32, 33, 0x00_0000_1F | 0xFF00_0000):
        case.write(REG_EPOCH_LENGTH, value)
        case.read(REG_EPOCH_LENGTH)
    return case


def case_core_reset(seed):
    case = Case("core_reset", seed)
    chains = start(case, 4)
    rng = case.rng

    # Chain map entries read zero after the clear
    for index in range(0, 256, 3):
        if index not in chains:
            case.read(REG_MAP + 8 * index + 4)
            case.read(REG_MAP + 8 * index)

    flows = spread_flows(case, 64)
    chain_of = {flow.key: rng.randrange(1, 5) for flow in flows}
    ph = case.phase()
    for flow in flows:
        case.fwd(ph, flow, chain_of[flow.key])
    case.run(ph)
    case.write(REG_CTRL, 1)
    case.write(REG_EPOCH_LENGTH, 0x1234)

    # Resets in mid-traffic, each followed by traffic from the first cycle after. The last three
    # fall 5 ps and 300 ps before a rising edge and 5 ps after one, with every port moving.
    trials = ((50, 0, 0), (137, 0, 0), (401, 0, 0), (223, EDGE_BEFORE, 5), (310, EDGE_BEFORE, 300),
              (97, EDGE_AFTER, 5))
    for trial, (delay, edge, edge_ps) in enumerate(trials):
        ph = case.phase()
        for n in range(600):
            flow = flows[n % len(flows)]
            case.fwd(ph, flow, chain_of[flow.key])
            case.rev(ph, flows[rng.randrange(len(flows))])
        after = case.phase()
        case.run(ph, during=[("raw", OP_WAIT, delay),
                             ("core_reset", 20 + 7 * trial, after.number, 111 * (trial % 3), edge,
                              edge_ps)], drain=False)
        case.model.ready = False
        # Traffic presented during the reset is accepted only once the tables are clear.
        fresh = [case.flow(n % SLICES) for n in range(8)]
        for flow in flows[:8] + fresh:
            case.fwd(after, flow, 1)
        for flow in flows[:8] + fresh:
            case.rev(after, flow)
        case.model.ready = True
        case.run(after, during=[("raw", OP_WAIT_READY, 20000)])
        for register in (REG_CTRL, REG_EPOCH_LENGTH, REG_FWD_COUNT, REG_REV_COUNT, REG_HIT_COUNT):
            case.read(register)
        case.read(REG_MAP + 8 * 1 + 4)
        chains = start_again(case, chains)
        ph = case.phase()
        for flow in flows:
            case.fwd(ph, flow, chain_of[flow.key])
        case.run(ph)

    # A core reset while slice 0 holds ten pending learns behind lookups that take its port. No
    # entry may outlive the reset, so none of these keys may hit after it.
    hot = [case.flow(0, 200 + n) for n in range(16)]
    ph = case.phase()
    for flow in hot:
        case.fwd(ph, flow, 1 + rng.randrange(4))
    case.run(ph)
    pending = [case.flow(0, 220 + n) for n in range(PENDING_LEARNS)]
    ph = case.phase()
    for n, flow in enumerate(pending):
        case.fwd(ph, flow, 1 + n % 4, gap=20 if n == 0 else 0)
    for n in range(600):
        case.rev(ph, hot[rng.randrange(len(hot))])
    after = case.phase()
    case.run(ph, during=[("raw", OP_WAIT, 45), ("core_reset", 20, after.number, 0, 0, 0)], drain=False)
    case.model.ready = False
    for flow in pending + hot:
        case.rev(after, flow)
    case.model.ready = True
    case.run(after, during=[("raw", OP_WAIT_READY, 20000)])
    chains = start_again(case, chains)
    ph = case.phase()
    for flow in pending + hot:
        case.rev(ph, flow)
    case.run(ph)

    # A core reset at every phase of the register handshake
    for delay in range(0, 24, 1):
        write = delay % 2
        addr = REG_MAP + 8 * 2 + 4 if write else REG_CTRL
        expected = case.model.register_read(addr)[1]
        case.op(OP_CORE_RESET_AHB, write, addr, chains[2] >> 32 if write else 0, delay,
                12 + delay % 5, expected)
        case.model.reset_core()
        case.wait_ready()
        case.read(REG_CTRL)
        case.read(REG_MAP + 8 * 2 + 4)
        chains = start_again(case, chains)
    ph = case.phase()
    for flow in flows[:16]:
        case.fwd(ph, flow, 2)
        case.rev(ph, flow)
    case.run(ph)
    ph = case.phase()
    for flow in flows[:16]:
        case.rev(ph, flow)
    case.run(ph)
    return case


def start_again(case, chains):
    for chain, bind in chains.items():
        case.map_entry(chain, bind)
    return chains


def case_fab_reset(seed):
    case = Case("fab_reset", seed)
    chains = start(case, 4)
    rng = case.rng
    case.write(REG_CTRL, 1)
    case.write(REG_EPOCH_LENGTH, 0x0ABCDE)
    flows = spread_flows(case, 64)
    ph = case.phase()
    for n, flow in enumerate(flows):
        case.fwd(ph, flow, 1 + n % 4)
    case.run(ph)

    # Fabric resets in mid-access while traffic keeps flowing through the core
    for delay in range(0, 12):
        write = delay % 3 != 2
        if delay % 3 == 0:
            addr, data = REG_CTRL, 1
        elif delay % 3 == 1:
            addr, data = REG_EPOCH_LENGTH, 0x000777
        else:
            addr, data = REG_CTRL, 0
        old = case.model.register_read(addr)[1]
        ph = case.phase()
        for n in range(120):
            case.fwd(ph, flows[n % len(flows)], 1 + (n % 4))
            case.rev(ph, flows[(n * 7) % len(flows)], wait=n)
        case.run(ph, during=[("raw", OP_WAIT, 30),
                             ("raw", OP_FAB_RESET_AHB, int(write), addr, data, delay, 3 + delay % 4)])
        # A write caught by the reset is done whole or not at all.
        if write:
            case.read(addr, alt=data)
            case.write(addr, old)
        case.read(REG_CTRL)
        case.read(REG_EPOCH_LENGTH)
        for chain in (1, 2, 3, 4):
            case.read(REG_MAP + 8 * chain)
            case.read(REG_MAP + 8 * chain + 4)

    # A fabric reset during a chain map commit: the entry reads back whole, both words old or
    # both new. Then a plain reset between accesses.
    target = 3
    new = binding(rng.getrandbits(24), rng.randrange(1, 256), rng.getrandbits(32))
    for delay in range(0, 8):
        case.write(REG_MAP + 8 * target, new & MASK32)
        case.op(OP_FAB_RESET_AHB, 1, REG_MAP + 8 * target + 4, new >> 32, delay, 2 + delay % 3)
        case.read(REG_MAP + 8 * target + 4, alt=new >> 32, pair="first")
        case.read(REG_MAP + 8 * target, alt=new & MASK32, pair="second")
        case.map_entry(target, chains[target])
        case.read(REG_MAP + 8 * target + 4)
    # Resets of one fab_clk cycle around the core's acknowledge of a read, then a read of
    # another register whose value differs from the one cut off
    cut = case.model.register_read(REG_CTRL)[1]
    expected = case.model.register_read(REG_EPOCH_LENGTH)[1]
    assert cut != expected
    for delay in range(1, 9):
        for offset_ps in range(0, 2000, 250):
            case.op(OP_FAB_RESET_AHB, 0, REG_CTRL, 0, delay | (offset_ps << 16), 1,
                    (1 << 31) | REG_EPOCH_LENGTH, expected)
            case.checked_ahb += 1
    # Fabric resets 5 ps and 950 ps before, and 5 ps after, the edge that ends an access
    for edge, edge_ps in ((EDGE_BEFORE, 5), (EDGE_BEFORE, 950), (EDGE_AFTER, 5)):
        for write in (1, 0):
            data = 0x0B0000 + 16 * edge_ps + edge
            if write:
                case.model.register_write(REG_EPOCH_LENGTH, data)
            expected = case.model.register_read(REG_EPOCH_LENGTH)[1]
            case.op(OP_FAB_RESET_END, write, REG_EPOCH_LENGTH, data, edge, edge_ps, expected, 3)
            case.checked_ahb += 2
            case.read(REG_EPOCH_LENGTH)
    case.op(OP_FAB_RESET, 5, 0)
    case.read(REG_STATUS)
    case.read(REG_CTRL)
    case.read(REG_EPOCH_LENGTH)
    ph = case.phase()
    for flow in flows:
        case.rev(ph, flow)
    case.run(ph)
    return case


def case_pending_full(seed):
    case = Case("pending_full", seed)
    chains = start(case, 8)
    rng = case.rng
    unmapped = 9

    # Four keys in one set of every slice at epoch 0, spaced so that each is written before the next
    ph = case.phase()
    full_sets = []
    for slice_index in range(SLICES):
        for set_index, gap in ((240, 8), (241, 0)):
            members = [case.flow(slice_index, set_index) for _ in range(WAYS)]
            for flow in members:
                case.fwd(ph, flow, rng.randrange(1, 9), gap=gap)
            full_sets.append(members)
    case.run(ph)
    ph = case.phase()
    for members in full_sets:
        for flow in members:
            case.rev(ph, flow)
    case.run(ph)

    # A fifth key right behind the fourth. Only the first three can be replaced, because the
    # fourth holds its claim until its write and every older entry has written before it.
    ph = case.phase()
    crowded = []
    for slice_index in range(SLICES):
        for gap in range(4):
            members = [case.flow(slice_index, 244 + gap) for _ in range(WAYS + 1)]
            for n, flow in enumerate(members):
                case.fwd(ph, flow, rng.randrange(1, 9), gap=8 if n < WAYS else gap)
            crowded.append(members)
    case.run(ph)
    for members in crowded:
        for flow in members[WAYS - 1:]:
            case.model.entries_of(flow.key)[flow.key].outcomes.discard(None)
    ph = case.phase()
    for members in crowded:
        for flow in members:
            case.rev(ph, flow)
    case.run(ph)

    known = []
    for slice_index in range(SLICES):
        # Hot lookups to one slice hold its learns back while the pending table fills
        hot = [case.flow(slice_index, n) for n in range(16)]
        known += hot
        ph = case.phase()
        for flow in hot:
            case.fwd(ph, flow, rng.randrange(1, 9))
        case.run(ph)

        # Each key three times in a row, so joins change the binding or the flag of every entry,
        # then a later round over the first ten keys that finds them in any phase
        fresh = [case.flow(slice_index, 32 + n) for n in range(30)]
        ph = case.phase()
        for n, flow in enumerate(fresh):
            chain = rng.randrange(1, 9)
            case.fwd(ph, flow, chain)
            case.fwd(ph, flow, chain % 8 + 1)
            case.fwd(ph, flow, unmapped if n % 4 == 3 else (chain + 1) % 8 + 1)
        for n, flow in enumerate(fresh[:10]):
            case.fwd(ph, flow, unmapped if n % 4 == 1 else rng.randrange(1, 9))
        for n in range(800):
            case.rev(ph, hot[rng.randrange(len(hot))])
        case.run(ph, during=[("raw", OP_MEASURE, 20, 700, MEASURE_PROGRESS, 20, 200)], timeout=40000)
        ph = case.phase()
        for flow in fresh + hot:
            case.rev(ph, flow)
        case.run(ph)
        case.wait(400)

        # With every credit back, ten learns pass F4 without a hold even though none can be written
        later = [case.flow(slice_index, 96 + n) for n in range(PENDING_LEARNS + 2)]
        ph = case.phase()
        for n, flow in enumerate(later):
            case.fwd(ph, flow, rng.randrange(1, 9), gap=40 if n == 0 else 0)
        for n in range(300):
            case.rev(ph, hot[rng.randrange(len(hot))])
        case.run(ph, during=[("raw", OP_MEASURE, 40, 25, MEASURE_PROGRESS, PENDING_LEARNS, 30)], timeout=40000)
        ph = case.phase()
        for flow in later:
            case.rev(ph, flow)
        case.run(ph)
        case.wait(400)

        # Invalidates of keys that sit in the table with no entry pending
        ph = case.phase()
        for flow in later[:6]:
            case.fwd(ph, flow, unmapped, gap=8)
        case.run(ph)
        case.wait(100)
        ph = case.phase()
        for flow in later:
            case.rev(ph, flow)
        case.run(ph)

    # An older entry that joins keep sending back to its set read, while four younger learns
    # claim every way of the same set
    ph = case.phase()
    churned = []
    for slice_index in range(SLICES):
        members = [case.flow(slice_index, 250) for _ in range(WAYS + 1)]
        for flow in members:
            case.fwd(ph, flow, 1 + slice_index)
        for n in range(24):
            case.fwd(ph, members[0], 1 + (slice_index + 1 + n % 2) % 8)
        churned.append(members)
    case.run(ph)
    ph = case.phase()
    for members in churned:
        for flow in members:
            case.rev(ph, flow)
    case.run(ph)

    # Fill the buffer from row 0 with rev_out stopped, then drain it slowly so that it stays full
    # and every row waits while the row 60 places behind it is answered
    ph = case.phase()
    for _ in range(-case.model.rev_count % 64):
        case.rev(ph, case.flow(), ihl=8)
    case.run(ph)
    case.ready_mode(READY_ALWAYS, 0, READY_LOW, 0)
    ph = case.phase()
    for n in range(400):
        if rng.random() < 0.5:
            case.rev(ph, known[rng.randrange(len(known))], ihl=rng.choice((5, 6, 7)))
        else:
            case.rev(ph, case.flow(), ihl=rng.choice((5, 6, 7, 8)))
    case.run(ph, during=[("raw", OP_WAIT, 300), ("raw", OP_READY_MODE, READY_ALWAYS, 0, READY_RANDOM, 32)],
             timeout=40000)
    case.ready_mode(READY_ALWAYS, 0, READY_ALWAYS, 0)

    # New bindings for the key in way 0 or 1 of ten full sets, back to back while lookups take the
    # slice's port, so that every entry holds its claim for many cycles before it writes. A write
    # into any other way would replace a live key of the set.
    for slice_index in range(SLICES):
        sets = [160 + n for n in range(PENDING_LEARNS)]
        members = {}
        chain_of = {}
        ph = case.phase()
        for set_index in sets:
            members[set_index] = [case.flow(slice_index, set_index) for _ in range(WAYS)]
            for flow in members[set_index]:
                chain_of[flow.key] = rng.randrange(1, 9)
                case.fwd(ph, flow, chain_of[flow.key], gap=8)
        hot = [case.flow(slice_index, 140 + n) for n in range(8)]
        for flow in hot:
            case.fwd(ph, flow, 1)
        case.run(ph)
        ph = case.phase()
        for n, set_index in enumerate(sets):
            flow = members[set_index][n % 2]
            chain_of[flow.key] = chain_of[flow.key] % 8 + 1
            case.fwd(ph, flow, chain_of[flow.key], gap=20 if n == 0 else 0)
        for n in range(800):
            case.rev(ph, hot[rng.randrange(len(hot))])
        case.run(ph, timeout=40000)
        ph = case.phase()
        for set_index in sets:
            for flow in members[set_index]:
                case.rev(ph, flow)
        case.run(ph)
    return case


def ager_wrap_walk(case):
    """Slice 0's ager at the stamp wrap, then a walk over scattered sets of every slice."""
    model = case.model
    rng = case.rng

    # Lookups of unknown keys, first on the other slices, so that slice 0's ager walks on into
    # the sets from 64, whose index has bit 6 set, and then on slice 0, so that its ager stops
    # there and gets no macro cycle until they end. Record 3700 comes one cycle late, at about
    # epoch 75, and in that idle cycle the ager reads its set, finds the two ways aged and then
    # waits to clear them.
    walk_lookups = 216
    candidates = range(64, 72)
    flood = case.phase()
    for n in range(6400):
        slice_index = 1 + n % 3 if n < walk_lookups else 0
        case.rev(flood, case.flow(slice_index), gap=1 if n == 3700 else 0)
    # The flood runs beside the ops that follow, so it leaves the model's clock alone.
    clock = list(model.time)
    case.run(flood, drain=False)
    model.time = clock
    start(case, 4)

    # A filler in way 0 and a key in way 1 of each candidate set, all at epoch 0. The learns
    # take only the cycles that lrn_wait frees.
    fillers = [case.flow(0, set_index) for set_index in candidates]
    keys = [case.flow(0, set_index) for set_index in candidates]
    ph = case.phase()
    for flow in fillers:
        case.fwd(ph, flow, 1)
    for flow in keys:
        case.fwd(ph, flow, 2, gap=4)
    case.run(ph, drain=False)
    case.wait(1200)

    # After 128 epochs the stamps equal the epoch again, and the epoch is then held there.
    # The second write takes effect about half an epoch after its schedule point, midway
    # between the 128th and the 129th tick.
    length = 32
    case.write(REG_EPOCH_LENGTH, length)
    case.mark()
    case.until(128 * length)
    case.write(REG_EPOCH_LENGTH, 0xFFFFFF)

    # Learns with the same bindings. The key in the way that the ager waits to clear must be
    # rewritten, not refreshed, and all eight must hit once the ager has had its write cycle.
    ph = case.phase()
    for flow in keys:
        case.fwd(ph, flow, 2)
    case.run(ph, drain=False)
    ph = case.phase()
    for n, flow in enumerate(keys):
        case.rev(ph, flow, gap=32 if n == 0 else 0)
    case.run(ph, timeout=40000)

    # The walk. Keys in odd sets 31 to 45 and even sets 48 to 62 of every slice, and two epochs
    # later in set 47. A walk that left the set order at one of the older sets would jump over
    # set 47, once for each of them.
    length = 256
    case.write(REG_EPOCH_LENGTH, length)
    case.mark()
    case.read(REG_EPOCH_LENGTH)
    early = [31 + 2 * n for n in range(8)] + [48 + 2 * n for n in range(8)]
    groups = []
    ph = case.phase()
    for slice_index in range(SLICES):
        members = [case.flow(slice_index, set_index) for set_index in early]
        for flow in members:
            case.fwd(ph, flow, rng.randrange(1, 5))
        groups.append(members)
    case.run(ph)
    case.until(2 * length + 128)
    ph = case.phase()
    for slice_index in range(SLICES):
        flow = case.flow(slice_index, 47)
        case.fwd(ph, flow, rng.randrange(1, 5))
        groups[slice_index].append(flow)
    case.run(ph)

    # Every key hits before it turns 64
    case.until(40 * length)
    ph = case.phase()
    for members in groups:
        for flow in members:
            case.rev(ph, flow)
    case.run(ph)

    # The slices stay idle, so every key is gone a few passes after the last one turns 64
    case.until(82 * length)
    ph = case.phase()
    for members in groups:
        for flow in members:
            case.rev(ph, flow)
    case.run(ph)


def held_claim_phases(case):
    """A fifth key in a full set of slice 1, held in entry 1 with its claim while joins restart it."""
    rng = case.rng
    target = 1
    for attempt, (set_index, gaps) in enumerate(((20, (3, 9)), (60, (2, 6)))):
        # Four keys in one set, each written before the next
        members = [case.flow(target, set_index) for _ in range(WAYS)]
        ph = case.phase()
        for flow in members:
            case.fwd(ph, flow, rng.randrange(1, 9), gap=8)
        case.run(ph)
        case.wait(200)

        # Lookups of the set hold the slice's learns back. An older learn takes entry 0, so the
        # fifth key takes entry 1, claims the oldest way and is then joined with a new binding
        # every few cycles. The evicted key misses from the claim on and must never hit again.
        ph = case.phase()
        older = case.flow(target, set_index + 1)
        fifth = case.flow(target, set_index)
        case.fwd(ph, older, rng.randrange(1, 9), gap=40)
        case.fwd(ph, fifth, 1)
        for n in range(30):
            case.fwd(ph, fifth, 2 + n % 2, gap=rng.randrange(*gaps))
        for n in range(600):
            which = 0 if n % 2 == 0 else rng.randrange(1, WAYS)
            case.rev(ph, members[which], group=attempt * WAYS + which + 1)
        case.run(ph, timeout=40000)

        ph = case.phase()
        for flow in members + [older, fifth]:
            case.rev(ph, flow)
        case.run(ph)


def fab_quiet_reads(case):
    """Fabric resets, each followed by a read in the first cycle after it."""
    case.write(REG_EPOCH_LENGTH, 0x05A5A5)
    case.write(REG_CTRL, 1)

    # Counted in fab_clk edges after fab_rst_n rises, the first access after a fabric reset sees
    # two in the reset synchronizer and three quiet cycles, raises its request at the sixth, and
    # its acknowledge takes two more to be seen, so HREADYOUT can rise at the ninth at the earliest.
    earliest = 9
    for behind in (0, 1):
        for hold in range(1, 7):
            addr = REG_EPOCH_LENGTH if hold % 2 else REG_CTRL
            response, data, mask = case.model.register_read(addr)
            assert response == RESP_OKAY
            case.op(OP_FAB_RESET_FIRST, hold, addr, data, mask, earliest, behind)
            case.checked_ahb += 1 + behind
    case.read(REG_STATUS)
    case.read(REG_EPOCH_LENGTH)

    # Both descriptor paths still work
    flows = spread_flows(case, 16)
    ph = case.phase()
    for n, flow in enumerate(flows):
        case.fwd(ph, flow, 1 + n % 2)
    case.run(ph)
    ph = case.phase()
    for flow in flows:
        case.rev(ph, flow)
    case.run(ph)


# The bench takes twelve runs at most, so the ager, pending table and register crossing checks
# share one.
def case_ager_pending_fabric(seed):
    case = Case("ager_pending_fabric", seed)

    # The ager checks go first, because they count from the first ready cycle after power-up.
    ager_wrap_walk(case)

    # After the core reset we map the chains and write CTRL and EPOCH_LENGTH again, so that the
    # checks below never rely on the values that the reset leaves.
    case.core_reset(20)
    start(case, 8)
    case.write(REG_CTRL, 0)
    case.write(REG_EPOCH_LENGTH, EPOCH_DEFAULT)

    held_claim_phases(case)
    fab_quiet_reads(case)
    return case


CASES = [case_workload, case_latency, case_backpressure, case_learn_order, case_hot_slice,
         case_headers, case_aging, case_chain_map, case_core_reset, case_fab_reset,
         case_pending_full, case_ager_pending_fabric]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    command = "make bench-cases (python3 refmodel/rpm_ref.py)"
    for number, builder in enumerate(CASES):
        case = builder(args.seed * 100 + number)
        if args.only and case.name not in args.only:
            continue
        case.write_files(args.out, command)
        print(f"{case.name}: {len(case.fwd_records)} forward, {len(case.rev_records)} reverse, "
              f"{len(case.ops)} ops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
