#!/usr/bin/env python3
# Veena-CRG reference model

import argparse
import random
import sys
import zlib

# CRC constants
POLYNOMIAL = 0xEDB88320
CRC_SEED = 0xFFFFFFFF
CRC_RESIDUE = 0xDEBB20E3
CRC_INVERSION = 0xFFFFFFFF
VARIANT_BYTES = (0, 1, 2, 3, 4, 5, 6, 7, 9, 15, 44)

# status bits
STATUS_BAD = 1
STATUS_POISON = 2
STATUS_NO_VERDICT = 4
STATUS_FORMAT = 8

# latencies in cycles
VERDICT_POST = 11
VERDICT_TAKEN = 7
RESIDUE_LATENCY = 4
RECORD_LATENCY = 15
SWEEP_READY = 259

# ingress packets carry their CRC field, output packets do not
MIN_LENGTH = 64
MAX_CHUNKS = 32
OUTPUT_MIN_LENGTH = 60
OUTPUT_MAX_LENGTH = 2044
COUNTER_WRAP = 1 << 16

# CRC register
#
# Bit i of the reflected register holds the coefficient of x^(31-i), so x^0 is
# 0x80000000 and a multiplication by x is a right shift with reduction.

X_ONE = 0x80000000


def times_x(value):
    return (value >> 1) ^ (POLYNOMIAL if value & 1 else 0)


def gf_multiply(left, right):
    product = 0

    # add right * x^i for every term x^i of left
    for power in range(32):
        if left & (X_ONE >> power):
            product ^= right
        right = times_x(right)
    return product


# divide one by x
X_MINUS_ONE = ((X_ONE ^ POLYNOMIAL) << 1 | 1) & 0xFFFFFFFF
_power_cache = {}


def x_power(exponent):
    if exponent in _power_cache:
        return _power_cache[exponent]

    # square and multiply from x or x^-1
    base = times_x(X_ONE) if exponent >= 0 else X_MINUS_ONE
    remaining = abs(exponent)
    result = X_ONE
    while remaining:
        if remaining & 1:
            result = gf_multiply(result, base)
        base = gf_multiply(base, base)
        remaining >>= 1
    _power_cache[exponent] = result
    return result


def multiply_rows(constant):
    # build the 32x32 matrix of a constant multiplier, one row per output bit
    columns = [gf_multiply(constant, 1 << bit) for bit in range(32)]
    rows = []
    for output in range(32):
        row = 0
        for bit in range(32):
            if columns[bit] >> output & 1:
                row |= 1 << bit
        rows.append(row)
    return rows


def apply_rows(rows, value):
    result = 0
    for output, row in enumerate(rows):
        result |= (bin(row & value).count("1") & 1) << output
    return result


# byte table for the register from zero
_byte_table = []
for _byte in range(256):
    _value = _byte
    for _ in range(8):
        _value = times_x(_value)
    _byte_table.append(_value)


def raw_crc(register, data):
    for byte in data:
        register = (register >> 8) ^ _byte_table[(register ^ byte) & 0xFF]
    return register


# data units
ROWS_256 = multiply_rows(x_power(256))
ROWS_512 = multiply_rows(x_power(512))


def mask_first_chunk(chunk):
    masked = bytearray(chunk)
    for offset in VARIANT_BYTES:
        if offset < len(masked):
            masked[offset] = 0xFF
    return bytes(masked)


def mask_packet(packet):
    return mask_first_chunk(packet[:64]) + bytes(packet[64:])


def beat_crc(beat):
    return raw_crc(0, beat)


def chunk_crc(chunk):
    # combine two beats by x^256
    return apply_rows(ROWS_256, beat_crc(chunk[0:32])) ^ beat_crc(chunk[32:64])


def pad_chunk(data):
    return bytes(data) + bytes(64 - len(data))


def invariant_crc(packet):
    return zlib.crc32(mask_packet(packet))


def ingress_register(packet):
    # fold every chunk into the running state, first chunk masked
    state = CRC_SEED
    chunks = [packet[offset:offset + 64] for offset in range(0, len(packet), 64)]
    for index, chunk in enumerate(chunks):
        unit = pad_chunk(chunk)
        if index == 0:
            unit = mask_first_chunk(unit)
        state = apply_rows(ROWS_512, state) ^ chunk_crc(unit)

    # remove the padding of the last chunk
    padding = 64 - len(chunks[-1])
    return gf_multiply(state, x_power(-8 * padding))


def ingress_good(packet):
    return ingress_register(packet) == CRC_RESIDUE


def segment_term(segment, data):
    unit = pad_chunk(data)
    if segment == 0:
        unit = mask_first_chunk(unit)
    return gf_multiply(chunk_crc(unit), x_power(-512 * (segment + 1)))


def finalize(partial, length):
    return gf_multiply(partial ^ CRC_SEED, x_power(8 * length)) ^ CRC_INVERSION


def fold_packet(packet, order=None):
    segments = [packet[offset:offset + 64] for offset in range(0, len(packet), 64)]
    if order is None:
        order = range(len(segments))

    # fold segments in the given order
    partial = 0
    for segment in order:
        partial ^= segment_term(segment, segments[segment])
    return finalize(partial, len(packet))


def residues(beat):
    value = 0
    for element in range(8):
        word = int.from_bytes(beat[4 * element:4 * element + 4], "little")
        value |= (word % 3) << (2 * element)
    return value


def with_crc(payload):
    return bytes(payload) + invariant_crc(payload).to_bytes(4, "little")


def valid_bytes(count):
    # take 0 and values above 32 as 32
    return 32 if count == 0 or count > 32 else count


def keep_bytes(beat, count):
    return bytes(beat[:count]) + bytes(32 - count)


# port-level model

# Inputs that the interface leaves without an outcome raise this, so that a
# testbench never checks against a guess.
class SpecificationGap(Exception):
    pass


# The CRC of a record that saw a segment above the last or a length out of
# range is not specified, so crc_defined is false and cp_crc must not be compared.
class Record:
    def __init__(self, slot, crc, status, cycle, crc_defined):
        self.slot = slot
        self.crc = crc
        self.status = status
        self.cycle = cycle
        self.crc_defined = crc_defined

    def __repr__(self):
        return (f"Record(slot={self.slot}, crc=0x{self.crc:08X}, status={self.status}, "
                f"cycle={self.cycle}, crc_defined={self.crc_defined})")


class IngressPacket:
    def __init__(self, slot):
        self.state = CRC_SEED
        self.chunks = 0
        self.slot = slot


class Lane:
    def __init__(self, block, index):
        self.block = block
        self.index = index
        self.contexts = {}
        self.first_beat = None

    def count(self, name):
        self.block.count(f"LANE{self.index}_{name}")

    def post(self, cycle, slot, bad):
        # post a verdict decided by the beat of this cycle
        self.block.verdicts.append((self.index, slot, bad, cycle + VERDICT_POST))
        if slot >= self.block.slots:
            self.count("SLOT_RANGE")
            return
        self.block.pending_verdicts.append((cycle + VERDICT_POST, slot, bad))

    def abandon(self, cycle, context):
        # post bad to the slot of the start beat
        packet = self.contexts.pop(context)
        self.count("FRAMING")
        self.post(cycle, packet.slot, True)

    def settle(self, cycle):
        # end a chunk whose second beat did not come, decided by its first beat
        if self.first_beat is not None and cycle > self.first_beat["cycle"] + 1:
            if not self.first_beat["dropped"]:
                self.abandon(self.first_beat["cycle"], self.first_beat["context"])
            self.first_beat = None

    def beat(self, cycle, start, end, count, context, slot, data):
        self.settle(cycle)
        if self.first_beat is not None:
            self.second(cycle, end, count, slot, data)
        else:
            self.first(cycle, start, end, count, context, slot, data)

    def first(self, cycle, start, end, count, context, slot, data):
        # open, continue or drop the context
        dropped = False
        if start:
            if context in self.contexts:
                self.abandon(cycle, context)
            self.contexts[context] = IngressPacket(slot)
        elif context not in self.contexts:
            dropped = True
            self.count("DROPPED")

        if end:
            if dropped:
                self.post(cycle, slot, True)
            else:
                count = valid_bytes(count)
                self.chunk(cycle, context, keep_bytes(data, count) + bytes(32), count, slot, True)
            return
        self.first_beat = {"cycle": cycle, "context": context, "data": bytes(data), "dropped": dropped}

    def second(self, cycle, end, count, slot, data):
        first_beat = self.first_beat
        self.first_beat = None
        if first_beat["dropped"]:
            if end:
                self.post(cycle, slot, True)
            return
        if end:
            count = valid_bytes(count)
            chunk = first_beat["data"] + keep_bytes(data, count)
            self.chunk(cycle, first_beat["context"], chunk, 32 + count, slot, True)
        else:
            self.chunk(cycle, first_beat["context"], first_beat["data"] + bytes(data), 64, slot, False)

    def chunk(self, cycle, context, data, count, slot, end):
        packet = self.contexts[context]

        # fold the chunk into the context state
        packet.chunks += 1
        if packet.chunks == 1:
            data = mask_first_chunk(data)
        packet.state = apply_rows(ROWS_512, packet.state) ^ chunk_crc(data)
        if not end:
            return

        # decide the verdict
        del self.contexts[context]
        length = 64 * (packet.chunks - 1) + count
        register = gf_multiply(packet.state, x_power(-8 * (64 - count)))
        bad = register != self.block.residue_constant or length < MIN_LENGTH or packet.chunks > MAX_CHUNKS
        if bad:
            self.count("BAD")
        self.post(cycle, slot, bad)


class SlotState:
    def __init__(self):
        self.present = set()
        self.partial = 0
        self.last = None
        self.length = None
        self.poison = False
        self.format = False
        self.crc_defined = True
        self.parity_bad = False


COUNTER_NAMES = [f"LANE{lane}_{name}" for lane in range(4)
                 for name in ("BAD", "DROPPED", "FRAMING", "SLOT_RANGE")] + [
    "RS_SLOT_RANGE", "RS_FRAMING", "RESIDUE_MISMATCH", "DUPLICATE",
    "PARITY_ERRORS", "NO_VERDICT", "FORMAT_ERRORS", "COMPLETIONS"]

REGISTER_ADDRESSES = {0x00: "ID", 0x01: "CONFIG", 0x02: "CONTROL", 0x03: "STATUS"}
for _lane in range(4):
    for _offset, _name in enumerate(("BAD", "DROPPED", "FRAMING", "SLOT_RANGE")):
        REGISTER_ADDRESSES[0x10 + 4 * _lane + _offset] = f"LANE{_lane}_{_name}"
for _offset, _name in enumerate(COUNTER_NAMES[16:]):
    REGISTER_ADDRESSES[0x20 + _offset] = _name


class Block:
    def __init__(self, slots=1536):
        self.slots = slots
        self.residue_constant = CRC_RESIDUE
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.records = []
        self.residue_outputs = [[] for _ in range(4)]
        self.verdicts = []
        self.parity_inject = False
        self.clear_state()
        self.ignore_until = None
        self.ready_from = None
        self.cycle = None

    def clear_state(self):
        self.lanes = [Lane(self, index) for index in range(4)]
        self.slot_store = {}
        self.verdict_table = {}
        self.pending_verdicts = []
        self.half_zero = None

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) % COUNTER_WRAP

    # Take events in cycle order across lanes and the reduced stream, because
    # verdicts, completions and the reset window are ordered by cycle.
    def advance(self, cycle):
        if self.cycle is not None and cycle < self.cycle:
            raise ValueError(f"events must come in cycle order ({cycle} after {self.cycle})")
        self.cycle = cycle
        for lane in self.lanes:
            lane.settle(cycle)

    # ingress lanes

    def ingress_beat(self, lane, cycle, start, end, count, context, slot, data):
        self.advance(cycle)
        if self.ignore_until is not None and cycle <= self.ignore_until:
            return None

        # send the residues of every valid beat
        value = residues(data)
        self.residue_outputs[lane].append((cycle + RESIDUE_LATENCY, value))
        self.lanes[lane].beat(cycle, start, end, count, context, slot, data)
        return value

    def post_verdicts(self, edge):
        # write verdicts posted up to this edge into the table
        remaining = []
        for post, slot, bad in sorted(self.pending_verdicts, key=lambda item: item[0]):
            if post <= edge:
                seen, was_bad = self.verdict_table.get(slot, (False, False))
                self.verdict_table[slot] = (True, was_bad or bad)
            else:
                remaining.append((post, slot, bad))
        self.pending_verdicts = remaining

    # reduced stream

    def reduced_beat(self, cycle, data, residue, slot, segment, half, last, count):
        self.advance(cycle)
        if self.ready_from is not None and cycle < self.ready_from:
            raise ValueError(f"rs_ready is low in cycle {cycle}")

        # check the predicted residues
        mismatch = residues(data) != residue
        if mismatch:
            self.count("RESIDUE_MISMATCH")

        # pair the halves
        if half == 0:
            if self.half_zero is not None:
                self.count("RS_FRAMING")
            self.half_zero = {"data": bytes(data), "slot": slot, "segment": segment, "last": last,
                              "count": count, "mismatch": mismatch}
            return None
        if self.half_zero is None:
            self.count("RS_FRAMING")
            return None
        first = self.half_zero
        self.half_zero = None
        return self.segment(cycle, first, bytes(data), count, first["mismatch"] or mismatch)

    def segment(self, cycle, first, second_data, second_count, poisoned):
        slot = first["slot"]
        segment = first["segment"]
        last = bool(first["last"])
        if slot >= self.slots:
            self.count("RS_SLOT_RANGE")
            return None

        # trim the last segment to its valid bytes
        length = None
        if last:
            first_count = first["count"]
            if not 1 <= first_count <= 32 or not 0 <= second_count <= 32:
                raise SpecificationGap(f"rs_bytes {first_count}, {second_count} in a last segment")
            if first_count < 32 and second_count:
                raise SpecificationGap("half 1 carries bytes while half 0 is short")
            data = keep_bytes(first["data"], first_count) + keep_bytes(second_data, second_count)
            length = 64 * segment + first_count + second_count
        else:
            data = first["data"] + second_data

        state = self.slot_store.setdefault(slot, SlotState())

        # check the stored parity
        if state.parity_bad:
            self.count("PARITY_ERRORS")
            state.format = True
            state.parity_bad = False
        state.poison = state.poison or poisoned

        # fold a new segment, flag a repeated one
        if segment in state.present:
            self.count("DUPLICATE")
            state.format = True
        else:
            if last and state.last is not None:
                raise SpecificationGap(f"slot {slot} has two last segments ({state.last} and {segment})")
            state.present.add(segment)
            state.partial ^= segment_term(segment, data)
            if last:
                state.last = segment
                state.length = length

            # check the segment number and length
            if state.last is not None:
                above = any(number > state.last for number in state.present)
                out_of_range = not OUTPUT_MIN_LENGTH <= state.length <= OUTPUT_MAX_LENGTH
                if (last and (above or out_of_range)) or (not last and segment > state.last):
                    self.count("FORMAT_ERRORS")
                    state.format = True
                    state.crc_defined = False

        # complete the slot
        if state.last is not None and all(number in state.present for number in range(state.last + 1)):
            return self.complete(cycle, slot, state)

        # plant a parity error in the written partial
        if self.parity_inject:
            state.parity_bad = True
            self.parity_inject = False
        return None

    def complete(self, cycle, slot, state):
        # take the verdicts posted up to edge n+7
        self.post_verdicts(cycle + VERDICT_TAKEN)
        seen, bad = self.verdict_table.pop(slot, (False, False))
        del self.slot_store[slot]

        # build the status
        status = 0
        if bad:
            status |= STATUS_BAD
        if state.poison:
            status |= STATUS_POISON
        if not seen:
            status |= STATUS_NO_VERDICT
            self.count("NO_VERDICT")
        if state.format:
            status |= STATUS_FORMAT

        record = Record(slot, finalize(state.partial, state.length), status,
                        cycle + RECORD_LATENCY, state.crc_defined)
        self.records.append(record)
        self.count("COMPLETIONS")
        return record

    # core reset

    def core_reset(self, assert_edge, release_edge):
        self.advance(assert_edge)

        # drop records and residues that cannot leave
        self.records = [record for record in self.records if record.cycle <= assert_edge + 3]
        for outputs in self.residue_outputs:
            outputs[:] = [item for item in outputs if item[0] < assert_edge + RESIDUE_LATENCY]

        # discard all core state
        self.clear_state()
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.parity_inject = False
        self.ignore_until = release_edge + 2
        self.ready_from = release_edge + SWEEP_READY

    # registers

    def read_register(self, address):
        name = REGISTER_ADDRESSES.get(address)
        if name is None:
            return None
        if name == "ID":
            return 0x56435247
        if name == "CONFIG":
            return self.slots
        if name == "CONTROL":
            return int(self.parity_inject)
        if name == "STATUS":
            return int(self.ready_from is not None and self.cycle < self.ready_from)
        return self.counters[name]

    def write_register(self, address, value):
        name = REGISTER_ADDRESSES.get(address)
        if name in (None, "ID", "CONFIG", "STATUS"):
            return False
        if name == "CONTROL":
            if value & 1:
                self.parity_inject = True
        else:
            self.counters[name] = 0
        return True


# traffic generation

def ingress_beats(packet, context, slot, random_source):
    # split a packet into chunks of one or two beats
    beats = []
    chunk_count = (len(packet) + 63) // 64
    for index in range(chunk_count):
        chunk = packet[64 * index:64 * index + 64]
        halves = [chunk[0:32], chunk[32:64]] if len(chunk) > 32 else [chunk]
        for half, data in enumerate(halves):
            end = index == chunk_count - 1 and half == len(halves) - 1

            # fill bytes past the end and unread fields with noise
            noise = bytes(random_source.randrange(256) for _ in range(32 - len(data)))
            beats.append({
                "start": index == 0 and half == 0,
                "end": end,
                "count": len(data) if end else random_source.randrange(64),
                "context": context if half == 0 else random_source.randrange(64),
                "slot": slot if end else random_source.randrange(2048),
                "data": bytes(data) + noise,
            })

            # name the slot on the start beat too
            if beats[-1]["start"]:
                beats[-1]["slot"] = slot
        beats[-len(halves)]["chunk_start"] = True
    return beats


def interleave(streams, random_source):
    # take whole chunks from the streams in random order
    chunks = []
    cursors = [0] * len(streams)
    while any(cursor < len(stream) for cursor, stream in zip(cursors, streams)):
        live = [index for index, stream in enumerate(streams) if cursors[index] < len(stream)]
        index = random_source.choice(live)
        stream = streams[index]
        length = 2 if cursors[index] + 1 < len(stream) and not stream[cursors[index] + 1].get("chunk_start") else 1
        chunks.append(stream[cursors[index]:cursors[index] + length])
        cursors[index] += length
    return [beat for chunk in chunks for beat in chunk]


def drive_ingress(block, lane, beats, cycle):
    for beat in beats:
        block.ingress_beat(lane, cycle, beat["start"], beat["end"], beat["count"],
                           beat["context"], beat["slot"], beat["data"])
        cycle += 1
    return cycle


def drive_segment(block, cycle, packet, slot, segment, random_source, residue_error=False):
    # send one segment as two beats
    data = packet[64 * segment:64 * segment + 64]
    last = 64 * segment + 64 >= len(packet)
    halves = [data[0:32], data[32:64]]
    for half, valid in enumerate(halves):
        noise = bytes(random_source.randrange(256) for _ in range(32 - len(valid)))
        beat = bytes(valid) + noise
        residue = residues(beat) ^ (1 if residue_error and half == 1 else 0)
        count = len(valid) if last else random_source.randrange(64)
        block.reduced_beat(cycle, beat, residue, slot, segment, half, last, count)
        cycle += 1
    return cycle


def drive_packet(block, cycle, packet, slot, order, random_source):
    for segment in order:
        cycle = drive_segment(block, cycle, packet, slot, segment, random_source)
    return cycle


def random_packet(random_source, length):
    return bytes(random_source.randrange(256) for _ in range(length))


# self-test

class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            if self.failures <= 20:
                print(f"  FAIL {message}")

    def section(self, title):
        print(f"{title} ...", flush=True)


def test_arithmetic(checker, random_source):
    checker.section("GF(2) arithmetic")
    checker.expect(gf_multiply(times_x(X_ONE), X_MINUS_ONE) == X_ONE, "x * x^-1")
    for _ in range(200):
        first = random_source.randrange(-5000, 5000)
        second = random_source.randrange(-5000, 5000)
        checker.expect(gf_multiply(x_power(first), x_power(second)) == x_power(first + second),
                       f"x^{first} * x^{second}")
    for _ in range(200):
        constant = random_source.getrandbits(32)
        value = random_source.getrandbits(32)
        checker.expect(apply_rows(multiply_rows(constant), value) == gf_multiply(constant, value),
                       "matrix against multiply")


def test_beats(checker, random_source):
    checker.section("beat CRC and combine")
    for _ in range(200):
        data = random_packet(random_source, random_source.randrange(1, 200))
        state = random_source.getrandbits(32)
        expected = raw_crc(state, data)
        checker.expect(gf_multiply(state, x_power(8 * len(data))) ^ raw_crc(0, data) == expected,
                       "register linearity")
        chunk = random_packet(random_source, 64)
        checker.expect(chunk_crc(chunk) == raw_crc(0, chunk), "x^256 combine")
    checker.expect(zlib.crc32(b"123456789") == raw_crc(CRC_SEED, b"123456789") ^ CRC_INVERSION,
                   "check value 0xCBF43926")


def test_lengths(checker, random_source):
    checker.section("fold and ingress against zlib, lengths 64 to 2048")
    for length in range(64, 2049):
        packet = random_packet(random_source, length)
        expected = zlib.crc32(mask_packet(packet))

        # fold in a random order
        segments = list(range((length + 63) // 64))
        random_source.shuffle(segments)
        checker.expect(fold_packet(packet, segments) == expected, f"fold of {length} bytes")

        # check the ingress verdict and a flipped carried CRC
        carried = with_crc(packet[:length - 4])
        checker.expect(ingress_good(carried), f"good ingress packet of {length} bytes")
        flipped = bytearray(carried)
        flipped[length - 4 + random_source.randrange(4)] ^= 1 << random_source.randrange(8)
        checker.expect(not ingress_good(bytes(flipped)), f"flipped ingress packet of {length} bytes")


def test_residues(checker, random_source):
    checker.section("mod-3 residues")
    beats = [bytes(32), bytes([0xFF] * 32)] + [random_packet(random_source, 32) for _ in range(500)]
    for beat in beats:
        value = residues(beat)
        for element in range(8):
            word = int.from_bytes(beat[4 * element:4 * element + 4], "little")
            checker.expect(value >> (2 * element) & 3 == word % 3, "residue of one element")


def test_dr1(checker, random_source):
    checker.section("DR-1 ingress verdicts, interleaved over contexts")
    lengths = [64, 65, 66, 67, 68, 96, 97, 99, 2047, 2048]
    block = Block()
    streams = []
    expected = {}
    for index, length in enumerate(lengths):
        for flip in (False, True):
            packet = bytearray(with_crc(random_packet(random_source, length - 4)))
            if flip:
                packet[length - 1 - random_source.randrange(4)] ^= 1 << random_source.randrange(8)
            slot = 2 * index + flip
            expected[slot] = flip
            streams.append(ingress_beats(bytes(packet), 2 * index + flip, slot, random_source))
    drive_ingress(block, 0, interleave(streams, random_source), 100)
    verdicts = {slot: bad for lane, slot, bad, edge in block.verdicts}
    checker.expect(verdicts == expected, f"verdicts {verdicts}")
    checker.expect(block.counters["LANE0_BAD"] == len(lengths), "LANE0_BAD")
    checker.expect(block.counters["LANE0_FRAMING"] == 0, "LANE0_FRAMING")


def test_lane_cases(checker, random_source):
    checker.section("lane framing, drops, length and slot range")
    block = Block(slots=1280)
    cycle = 10

    # drop a chunk on a context without a packet, bad to the slot of its end beat
    packet = with_crc(random_packet(random_source, 124))
    beats = ingress_beats(packet, 3, 1, random_source)
    cycle = drive_ingress(block, 1, beats[2:], cycle)
    checker.expect(block.counters["LANE1_DROPPED"] == 1, "dropped chunk")
    checker.expect(block.verdicts == [(1, 1, True, cycle - 1 + VERDICT_POST)], "verdict of a dropped end beat")

    # abandon an open packet on a new start, bad to the slot of its start beat
    opened = ingress_beats(packet, 3, 12, random_source)
    cycle = drive_ingress(block, 1, opened[:2], cycle)
    decided = cycle
    cycle = drive_ingress(block, 1, beats, cycle)
    checker.expect(block.counters["LANE1_FRAMING"] == 1, "start on an open context")
    checker.expect([item[1:] for item in block.verdicts[1:]] ==
                   [(12, True, decided + VERDICT_POST), (1, False, cycle - 1 + VERDICT_POST)], "verdicts after restart")

    # abandon a chunk whose second beat does not come, decided by its first beat
    decided = cycle
    cycle = drive_ingress(block, 1, opened[:1], cycle) + 1
    cycle = drive_ingress(block, 1, beats, cycle)
    checker.expect(block.counters["LANE1_FRAMING"] == 2, "missing second beat")
    checker.expect([item[1:] for item in block.verdicts[3:]] ==
                   [(12, True, decided + VERDICT_POST), (1, False, cycle - 1 + VERDICT_POST)],
                   "verdicts after a missing second beat")

    # judge short and long packets bad
    short = with_crc(random_packet(random_source, 56))
    cycle = drive_ingress(block, 1, ingress_beats(short, 4, 2, random_source), cycle)
    long = with_crc(random_packet(random_source, 2048 + 60))
    cycle = drive_ingress(block, 1, ingress_beats(long, 5, 3, random_source), cycle)
    checker.expect([item[2] for item in block.verdicts[5:]] == [True, True], "short and long packets")
    checker.expect(block.counters["LANE1_BAD"] == 2, "LANE1_BAD counts only the CRC and length checks")

    # count a slot out of range without posting it, a bad packet in both counters
    cycle = drive_ingress(block, 1, ingress_beats(packet, 6, 1280, random_source), cycle)
    checker.expect(block.counters["LANE1_SLOT_RANGE"] == 1, "slot range count")
    checker.expect(all(item[1] != 1280 for item in block.pending_verdicts), "slot range not posted")
    flipped = bytearray(packet)
    flipped[-1] ^= 0x01
    cycle = drive_ingress(block, 1, ingress_beats(bytes(flipped), 6, 2047, random_source), cycle)
    checker.expect(block.counters["LANE1_SLOT_RANGE"] == 2 and block.counters["LANE1_BAD"] == 3,
                   "bad packet out of range")

    # decide two verdicts with a start beat that also ends its packet
    tiny = with_crc(random_packet(random_source, 28))
    cycle = drive_ingress(block, 1, ingress_beats(packet, 8, 20, random_source)[:2], cycle)
    decided = cycle
    cycle = drive_ingress(block, 1, ingress_beats(tiny, 8, 21, random_source), cycle)
    checker.expect([item[1:] for item in block.verdicts[-2:]] ==
                   [(20, True, decided + VERDICT_POST), (21, True, decided + VERDICT_POST)],
                   "two verdicts of a start beat with its end")
    checker.expect(block.counters["LANE1_FRAMING"] == 3 and block.counters["LANE1_BAD"] == 4,
                   "counts of a start beat with its end")

    # and with a start beat that is not followed by a valid beat
    cycle = drive_ingress(block, 1, ingress_beats(packet, 8, 20, random_source)[:2], cycle)
    decided = cycle
    cycle = drive_ingress(block, 1, ingress_beats(packet, 8, 22, random_source)[:1], cycle) + 1
    block.advance(cycle)
    checker.expect([item[1:] for item in block.verdicts[-2:]] ==
                   [(20, True, decided + VERDICT_POST), (22, True, decided + VERDICT_POST)],
                   "two verdicts of a start beat without a second beat")
    checker.expect(block.counters["LANE1_FRAMING"] == 5, "counts of a start beat without a second beat")

    # count both verdicts of one beat out of range
    cycle = drive_ingress(block, 1, ingress_beats(packet, 9, 1300, random_source)[:2], cycle)
    cycle = drive_ingress(block, 1, ingress_beats(tiny, 9, 1400, random_source), cycle)
    checker.expect(block.counters["LANE1_SLOT_RANGE"] == 4, "two verdicts out of range in one cycle")
    checker.expect(all(item[1] < 1280 for item in block.pending_verdicts), "verdicts out of range not posted")


def test_unverified_packets(checker, random_source):
    checker.section("packets that a lane sees but cannot verify, at 1,280 and 2,048 slots")
    cases = [
        ("second beat lost, nothing after", 7, [0, 1, 2], True, 1, 0, [2]),
        ("one beat lost, the rest sent", 9, [0, 1, 2, 4, 5, 6, 7], True, 1, 2, [2, 7]),
        ("start lost", 11, list(range(8)), False, 0, 4, [7]),
    ]
    for slots in (1280, 2048):
        for name, context, sent, start, framing, dropped, deciding in cases:
            block = Block(slots=slots)
            slot = random_source.randrange(slots)

            # send a good 192-byte packet on lane 0, every beat naming the slot
            good = ingress_beats(with_crc(random_packet(random_source, 188)), 5, slot, random_source)
            cycle = drive_ingress(block, 0, [dict(beat, slot=slot) for beat in good], 100) + 2

            # send the beats of a good 256-byte packet that lane 1 sees
            faulty = ingress_beats(with_crc(random_packet(random_source, 252)), context, slot, random_source)
            for index in sent:
                beat = faulty[index]
                block.ingress_beat(1, cycle + index, start and index == 0, beat["end"], beat["count"],
                                   beat["context"], slot, beat["data"])
            last = cycle + sent[-1]

            # return a 200-byte output packet, segments in order
            output = random_packet(random_source, 200)
            drive_packet(block, last + 17, output, slot, [0, 1, 2, 3], random_source)
            record = block.records[-1]
            label = f"{name}, {slots} slots"
            checker.expect(record.slot == slot and record.status == STATUS_BAD and record.crc == invariant_crc(output),
                           f"{label}: {record}")
            checker.expect([item[1:] for item in block.verdicts if item[0] == 1] ==
                           [(slot, True, cycle + index + VERDICT_POST) for index in deciding],
                           f"{label}: verdicts of lane 1")
            checker.expect((block.counters["LANE1_FRAMING"], block.counters["LANE1_DROPPED"],
                            block.counters["LANE1_BAD"]) == (framing, dropped, 0), f"{label}: counters")


def post_good(block, lane, cycle, slot, context, random_source):
    packet = with_crc(random_packet(random_source, 64))
    return drive_ingress(block, lane, ingress_beats(packet, context, slot, random_source), cycle)


def test_dr3(checker, random_source):
    checker.section("DR-3 short last segments back to back")
    block = Block()
    cycle = post_good(block, 0, 0, 5, 1, random_source)
    cycle = post_good(block, 1, cycle, 6, 1, random_source)
    cycle = post_good(block, 2, cycle, 7, 1, random_source)
    cycle += 20

    # send a full segment and the short last one of slot 5
    first = random_packet(random_source, 97)
    cycle = drive_packet(block, cycle, first, 5, [0, 1], random_source)

    # send short last segments of slots 6 and 7 in bank 0
    second = random_packet(random_source, 64 + 5)
    third = random_packet(random_source, 64 + 33)
    cycle = drive_packet(block, cycle, second, 6, [1], random_source)
    cycle = drive_packet(block, cycle, third, 7, [1], random_source)
    cycle = drive_packet(block, cycle, second, 6, [0], random_source)
    cycle = drive_packet(block, cycle, third, 7, [0], random_source)

    expected = [(5, invariant_crc(first), 0), (6, invariant_crc(second), 0), (7, invariant_crc(third), 0)]
    observed = [(record.slot, record.crc, record.status) for record in block.records]
    checker.expect(observed == expected, f"records {observed}")


def test_dr4(checker, random_source):
    checker.section("DR-4 variant fields on segment 0, sent last")
    block = Block()
    cycle = post_good(block, 0, 0, 40, 1, random_source) + 20
    packet = bytearray(random_packet(random_source, 128))
    for offset in VARIANT_BYTES:
        packet[offset] = 0x40
    cycle = drive_packet(block, cycle, bytes(packet), 40, [1, 0], random_source)
    record = block.records[-1]
    checker.expect(record.crc == invariant_crc(bytes(packet)) and record.status == 0, f"record {record}")
    checker.expect(record.crc != zlib.crc32(bytes(packet)), "mask changes the CRC")


def test_dr9(checker, random_source):
    checker.section("DR-9 core reset in mid-traffic")
    block = Block()

    # post a bad verdict for slot 7 and fold half of it
    bad = bytearray(with_crc(random_packet(random_source, 124)))
    bad[-1] ^= 0x10
    cycle = drive_ingress(block, 0, ingress_beats(bytes(bad), 2, 7, random_source), 0) + 20
    open_packet = random_packet(random_source, 128)
    cycle = drive_packet(block, cycle, open_packet, 7, [0], random_source)

    # start a packet that the reset cuts
    long = with_crc(random_packet(random_source, 316))
    long_beats = ingress_beats(long, 9, 8, random_source)
    cycle = drive_ingress(block, 1, long_beats[:4], cycle)
    block.post_verdicts(cycle)
    checker.expect(block.verdict_table.get(7) == (True, True), "bad verdict posted")

    # reset the core
    assert_edge = cycle
    release_edge = assert_edge + 8
    block.core_reset(assert_edge, release_edge)
    cycle = release_edge + 3

    # split a chunk across the release edge
    block.ingress_beat(2, release_edge + 2, True, False, 0, 1, 3, long[0:32])
    block.ingress_beat(2, release_edge + 3, False, False, 0, 1, 3, long[32:64])
    checker.expect(block.counters["LANE2_DROPPED"] == 1, "beat after the window taken as a first beat")

    # continue the cut packet, whose dropped end beat posts bad to slot 8, and start a new one in the first cycle
    fresh = with_crc(random_packet(random_source, 124))
    cycle = drive_ingress(block, 0, ingress_beats(fresh, 2, 7, random_source), cycle)
    cycle = drive_ingress(block, 1, long_beats[4:], cycle)
    checker.expect(block.counters["LANE1_DROPPED"] == 3, "dropped chunks counted")
    checker.expect(block.counters["LANE0_BAD"] == 0 and block.counters["LANE1_BAD"] == 0, "no packet checked bad")
    checker.expect(sorted(item[1:] for item in block.pending_verdicts) == [(7, False), (8, True)],
                   "fresh verdict and the dropped end beat's")

    # refill slot 7 after the sweep
    cycle = max(cycle, release_edge + SWEEP_READY)
    packet = random_packet(random_source, 128)
    cycle = drive_packet(block, cycle, packet, 7, [1, 0], random_source)
    observed = [(record.slot, record.crc, record.status) for record in block.records]
    checker.expect(observed == [(7, invariant_crc(packet), 0)], f"records {observed}")

    # reject a reduced beat before rs_ready rises
    try:
        block.core_reset(cycle + 1, cycle + 9)
        block.reduced_beat(cycle + 100, bytes(32), 0, 1, 0, 0, False, 0)
        checker.expect(False, "beat accepted while rs_ready is low")
    except ValueError:
        checker.expect(True, "")


def test_dr10(checker, random_source):
    checker.section("DR-10 stray events after completion")
    block = Block()

    # complete slot 9 and repeat its last segment
    cycle = post_good(block, 0, 0, 9, 1, random_source) + 20
    first = random_packet(random_source, 128)
    cycle = drive_packet(block, cycle, first, 9, [0, 1, 1], random_source)
    checker.expect(len(block.records) == 1 and block.counters["DUPLICATE"] == 0, "stray not a duplicate")

    # reuse slot 9, which completes early on the stray segment
    cycle = post_good(block, 0, cycle, 9, 1, random_source) + 20
    second = random_packet(random_source, 128)
    cycle = drive_packet(block, cycle, second, 9, [0], random_source)
    expected = invariant_crc(second[:64] + first[64:])
    record = block.records[-1]
    checker.expect(record.crc == expected and record.status == 0, f"early record {record}")

    # fold the remaining segment into the following use
    cycle = drive_packet(block, cycle, second, 9, [1], random_source)
    checker.expect(len(block.records) == 2 and 9 in block.slot_store, "segment held for the next use")

    # complete slot 11 with a verdict on each side of the edge rule
    block = Block()
    cycle = post_good(block, 0, 0, 11, 1, random_source) + 40
    packet = random_packet(random_source, 64)
    late = bytearray(with_crc(random_packet(random_source, 124)))
    late[-2] ^= 4
    half_one = cycle + 1
    block.ingress_beat(2, half_one - 5, True, False, 0, 3, 11, late[0:32])
    block.ingress_beat(2, half_one - 4, False, True, 32, 0, 11, late[32:64])
    block.ingress_beat(1, half_one - 4, True, False, 0, 3, 11, late[0:32])
    block.ingress_beat(1, half_one - 3, False, True, 32, 0, 11, late[32:64])
    checker.expect(block.pending_verdicts[-1][0] == half_one + 8, "late verdict posted at n+8")
    cycle = drive_packet(block, cycle, packet, 11, [0], random_source)
    record = block.records[-1]
    checker.expect(record.status == STATUS_BAD, f"verdict at n+7 taken by the completion {record}")

    # send the next use, which takes the late verdict
    cycle = post_good(block, 0, cycle, 11, 1, random_source) + 20
    cycle = drive_packet(block, cycle, packet, 11, [0], random_source)
    record = block.records[-1]
    checker.expect(record.status == STATUS_BAD and record.crc == invariant_crc(packet),
                   f"late verdict folded into the next use {record}")
    checker.expect(block.counters["COMPLETIONS"] == 2 and block.counters["NO_VERDICT"] == 0, "counters")


def test_reduced_cases(checker, random_source):
    checker.section("duplicates, format, poison, verdicts, framing and parity")
    block = Block()
    cycle = 0
    for slot in (20, 21, 22, 23, 24):
        cycle = post_good(block, slot % 4, cycle, slot, 1, random_source)
    cycle += 20

    # repeat a segment inside one packet
    packet = random_packet(random_source, 192)
    cycle = drive_packet(block, cycle, packet, 20, [1, 1, 0, 2], random_source)
    record = block.records[-1]
    checker.expect(record.status == STATUS_FORMAT and record.crc == invariant_crc(packet) and record.crc_defined,
                   f"duplicate {record}")
    checker.expect(block.counters["DUPLICATE"] == 1, "DUPLICATE")

    # send a segment above the last
    stray = random_packet(random_source, 64 * 5)
    cycle = drive_segment(block, cycle, stray, 21, 3, random_source)
    short_packet = random_packet(random_source, 128)
    cycle = drive_packet(block, cycle, short_packet, 21, [0, 1], random_source)
    record = block.records[-1]
    checker.expect(record.slot == 21 and record.status == STATUS_FORMAT and not record.crc_defined,
                   f"segment above the last {record}")
    checker.expect(block.counters["FORMAT_ERRORS"] == 1, "FORMAT_ERRORS after segment above the last")

    # send a packet shorter than 60 bytes
    cycle = drive_packet(block, cycle, random_packet(random_source, 40), 22, [0], random_source)
    record = block.records[-1]
    checker.expect(record.slot == 22 and record.status == STATUS_FORMAT, f"short length {record}")
    checker.expect(block.counters["FORMAT_ERRORS"] == 2, "FORMAT_ERRORS after short length")

    # poison a slot
    packet = random_packet(random_source, 100)
    cycle = drive_segment(block, cycle, packet, 23, 1, random_source, residue_error=True)
    cycle = drive_segment(block, cycle, packet, 23, 0, random_source)
    record = block.records[-1]
    checker.expect(record.status == STATUS_POISON and record.crc == invariant_crc(packet), f"poison {record}")
    checker.expect(block.counters["RESIDUE_MISMATCH"] == 1, "RESIDUE_MISMATCH")

    # complete a slot without a verdict
    cycle = drive_packet(block, cycle, packet, 30, [0, 1], random_source)
    record = block.records[-1]
    checker.expect(record.status == STATUS_NO_VERDICT and block.counters["NO_VERDICT"] == 1,
                   f"missing verdict {record}")

    # break the half order
    block.reduced_beat(cycle, bytes(32), 0, 24, 0, 1, False, 0)
    block.reduced_beat(cycle + 1, bytes(32), 0, 24, 0, 0, False, 0)
    cycle = drive_packet(block, cycle + 2, packet, 24, [0, 1], random_source)
    checker.expect(block.counters["RS_FRAMING"] == 2 and block.records[-1].status == 0, "RS_FRAMING")

    # drop a segment to a slot out of range
    cycle = drive_segment(block, cycle, packet, 1536, 0, random_source)
    checker.expect(block.counters["RS_SLOT_RANGE"] == 1, "RS_SLOT_RANGE")

    # plant a parity error
    cycle = post_good(block, 0, cycle, 25, 1, random_source) + 20
    checker.expect(block.write_register(0x02, 1) and block.read_register(0x02) == 1, "PARITY_INJECT set")
    cycle = drive_packet(block, cycle, packet, 25, [1, 0], random_source)
    record = block.records[-1]
    checker.expect(record.status == STATUS_FORMAT and block.counters["PARITY_ERRORS"] == 1,
                   f"parity error {record}")
    checker.expect(block.read_register(0x02) == 0, "PARITY_INJECT cleared once used")

    # read and clear the registers
    checker.expect(block.read_register(0x00) == 0x56435247 and block.read_register(0x01) == 1536, "ID and CONFIG")
    checker.expect(block.read_register(0x27) == 7, "COMPLETIONS")
    checker.expect(block.write_register(0x27, 5) and block.read_register(0x27) == 0, "counter clear")
    checker.expect(not block.write_register(0x00, 1) and block.read_register(0x04) is None, "register errors")


def test_output_lengths(checker, random_source):
    checker.section("output lengths 60 to 2044, CRC field appended for the next hop")
    block = Block()
    cycle = 0
    lengths = [59, 60, 61, 124, 2044, 2045, 2048] + [random_source.randrange(60, 2045) for _ in range(4)]
    for index, length in enumerate(lengths):
        slot = 100 + index
        cycle = post_good(block, index % 4, cycle, slot, 1, random_source) + 20

        # fold the output packet in a random order
        packet = random_packet(random_source, length)
        order = list(range((length + 63) // 64))
        random_source.shuffle(order)
        cycle = drive_packet(block, cycle, packet, slot, order, random_source)
        record = block.records[-1]
        if not OUTPUT_MIN_LENGTH <= length <= OUTPUT_MAX_LENGTH:
            checker.expect(record.status == STATUS_FORMAT and not record.crc_defined, f"length {length}: {record}")
            continue
        checker.expect(record.status == 0 and record.crc == invariant_crc(packet), f"length {length}: {record}")

        # append the record's CRC, least significant byte first, and check it on a lane
        carried = packet + record.crc.to_bytes(4, "little")
        cycle = drive_ingress(block, 1, ingress_beats(carried, 7, 1000 + index, random_source), cycle)
        checker.expect(block.verdicts[-1][1:3] == (1000 + index, False), f"next hop verdict, length {length}")
    checker.expect(block.counters["FORMAT_ERRORS"] == 3, "FORMAT_ERRORS of the lengths out of range")
    checker.expect(block.counters["LANE1_BAD"] == 0, "LANE1_BAD")


def self_test(broken):
    global CRC_RESIDUE
    if broken == "residue":
        CRC_RESIDUE ^= 1
        print("breaking the CRC residue constant")

    checker = Checker()
    random_source = random.Random(20240611)
    tests = [test_arithmetic, test_beats, test_lengths, test_residues, test_dr1, test_lane_cases,
             test_unverified_packets, test_dr3, test_dr4, test_dr9, test_dr10, test_reduced_cases, test_output_lengths]
    for test in tests:
        before = checker.failures
        try:
            test(checker, random_source)
        except Exception as error:
            checker.failures += 1
            print(f"  FAIL {test.__name__} raised {error!r}")
        print(f"  {'ok' if checker.failures == before else 'failed'}", flush=True)

    verdict = "PASS" if checker.failures == 0 and checker.checks else "FAIL"
    print(f"self-test {verdict}: {checker.checks} checks, {checker.failures} failures")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Veena-CRG reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--break", dest="broken", choices=["residue"],
                        help="corrupt a constant to see the self-test fail")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2
    return self_test(arguments.broken)


if __name__ == "__main__":
    sys.exit(main())
