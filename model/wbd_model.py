#!/usr/bin/env python3
# Como-WBD reference model

import argparse
import os
import sys

LANES = 32
WORD_BYTES = 32
STORE_WORDS = 1024
HALF_WORDS = 512
SLICES = 4
PORTS_PER_SLICE = 4
LEAF_PORTS = SLICES * PORTS_PER_SLICE
FIFO_WORDS = 64
MASK_LAYERS = 64
STATUS_DEPTH = 8

BITMASK = 0
RUN_LENGTH = 1
RAW = 2
RESERVED = 3

MAX_BITMASK_COUNT = 28
MAX_PAIRS = 15

FILL_WEIGHT = 0
FILL_REGISTER_WRITE = 1
FILL_READBACK = 2
FILL_TABLE_WRITE = 3

REG_ID = 0x00
REG_CAPABILITY = 0x01
REG_SCRATCH = 0x02
REG_HALF_STATE = 0x03
REG_DONE_COUNT = 0x04
REG_ERROR_COUNT = 0x05
REG_CREDITS = 0x06
ID_VALUE = 0x57424401
CREDITS_IDLE = 0x40404040

STATUS_COMPLETION = 1
STATUS_READBACK = 2
STATUS_CONFIG_ERROR = 3

CODE_DONE = 0
CODE_FIELD = 1
CODE_EPOCH = 2
CODE_FORMAT = 3
CODE_UNKNOWN_REGISTER = 4
CODE_READ_ONLY = 5
CODE_EMPTY_SLICE_MASK = 6

MASK32 = (1 << 32) - 1


class FormatError(Exception):
    pass


# Record encoding

def nonzero_lanes(lanes):
    return [index for index, weight in enumerate(lanes) if weight]


def bitmask_record(lanes):
    present = nonzero_lanes(lanes)
    if len(present) > MAX_BITMASK_COUNT:
        raise ValueError("bitmask record holds at most 28 nonzeros")
    mask = 0
    for lane in present:
        mask |= 1 << lane
    body = mask.to_bytes(4, "little") + bytes(lanes[lane] for lane in present)
    return bytes([(BITMASK << 6) | len(present)]) + body


def run_length_record(lanes):
    present = nonzero_lanes(lanes)
    if len(present) > MAX_PAIRS:
        raise ValueError("run-length record holds at most 15 pairs")
    body = bytearray()
    next_lane = 0
    for lane in present:
        body += bytes([lane - next_lane, lanes[lane]])
        next_lane = lane + 1
    return bytes([(RUN_LENGTH << 6) | len(present)]) + bytes(body)


def raw_record(lanes):
    return bytes([(RAW << 6) | LANES]) + bytes(lanes)


def encode_vector(lanes, kind=None):
    """Return the shortest record for a vector, or the record of the given type.

    Ties go to the bitmask record, then to run-length.
    """
    if len(lanes) != LANES or any(not 0 <= weight <= 255 for weight in lanes):
        raise ValueError("a vector is 32 bytes")
    builders = {BITMASK: bitmask_record, RUN_LENGTH: run_length_record, RAW: raw_record}
    if kind is not None:
        return builders[kind](lanes)
    count = len(nonzero_lanes(lanes))
    candidates = []
    if count <= MAX_BITMASK_COUNT:
        candidates.append(bitmask_record(lanes))
    if count <= MAX_PAIRS:
        candidates.append(run_length_record(lanes))
    candidates.append(raw_record(lanes))
    return min(candidates, key=len)


def record_cycles(record, extract_width):
    kind = record[0] >> 6
    count = record[0] & 0x3F
    if kind == RAW:
        return 2
    if kind == BITMASK and count > extract_width:
        return 2
    return 1


# Tile packing

def pack_tile(records, extra_words=0):
    """Concatenate records into 32-byte words, zero-padding the last one."""
    stream = b"".join(records)
    words = (len(stream) + WORD_BYTES - 1) // WORD_BYTES + extra_words
    stream += bytes(words * WORD_BYTES - len(stream))
    return [stream[index * WORD_BYTES:(index + 1) * WORD_BYTES] for index in range(words)]


def word_to_int(word):
    return int.from_bytes(word, "little")


def int_to_word(value):
    return value.to_bytes(WORD_BYTES, "little")


# Record decoding

def decode_record(stream, offset):
    """Decode the record at offset in the tile's bytes; return (lanes, length)."""
    limit = len(stream)
    if offset >= limit:
        raise FormatError("record past the tile")
    header = stream[offset]
    kind = header >> 6
    count = header & 0x3F
    if kind == RESERVED:
        raise FormatError("reserved record type")
    if kind == BITMASK and count > MAX_BITMASK_COUNT:
        raise FormatError("bitmask count above 28")
    if kind == RUN_LENGTH and count > MAX_PAIRS:
        raise FormatError("run-length count above 15")
    if kind == RAW and count != LANES:
        raise FormatError("raw count other than 32")
    length = {BITMASK: 5 + count, RUN_LENGTH: 1 + 2 * count, RAW: 33}[kind]
    if offset + length > limit:
        raise FormatError("record past the tile")
    body = stream[offset + 1:offset + length]
    lanes = [0] * LANES
    if kind == BITMASK:
        mask = int.from_bytes(body[0:4], "little")
        present = [lane for lane in range(LANES) if mask >> lane & 1]
        if len(present) != count:
            raise FormatError("bitmask count differs from the mask")
        for position, lane in enumerate(present):
            lanes[lane] = body[4 + position]
    elif kind == RUN_LENGTH:
        pairs = [(body[2 * index], body[2 * index + 1]) for index in range(count)]
        if sum(run + 1 for run, _ in pairs) > LANES:
            raise FormatError("run-length pairs past lane 31")
        lane = 0
        for run, weight in pairs:
            lane += run
            lanes[lane] = weight
            lane += 1
    else:
        lanes = list(body)
    return lanes, length


class TileResult:
    def __init__(self, vectors, error, cycles):
        self.vectors = vectors
        self.error = error
        self.cycles = cycles

    @property
    def failed(self):
        return self.error is not None


def decode_tile(words, vectors, extract_width=27):
    """Decode a tile of 32-byte words into at most `vectors` vectors.

    A format error keeps the vectors of the records before it and ends the tile.
    """
    stream = b"".join(words)
    decoded = []
    cycles = []
    offset = 0
    for _ in range(vectors):
        try:
            lanes, length = decode_record(stream, offset)
        except FormatError as error:
            return TileResult(decoded, str(error), cycles)
        cycles.append(record_cycles(stream[offset:offset + 1], extract_width))
        decoded.append(lanes)
        offset += length
    return TileResult(decoded, None, cycles)


# Masks and leaf ports

def mask_entry(body, tail):
    entry = 0
    for port in range(PORTS_PER_SLICE):
        entry |= (body[port] & MASK32) << (32 * port)
        entry |= (tail[port] & MASK32) << (128 + 32 * port)
    return entry


def split_mask_entry(entry):
    body = [(entry >> (32 * port)) & MASK32 for port in range(PORTS_PER_SLICE)]
    tail = [(entry >> (128 + 32 * port)) & MASK32 for port in range(PORTS_PER_SLICE)]
    return body, tail


def leaf_vector(lanes, lane_valid):
    data = 0
    for lane in range(LANES):
        if lane_valid >> lane & 1:
            data |= lanes[lane] << (8 * lane)
    return lane_valid, data


def tile_leaf_outputs(result, vectors, entry):
    """Per delivered vector, the (lane_valid, data) of slice leaf ports 0 to 3."""
    body, tail = split_mask_entry(entry)
    outputs = []
    for index, lanes in enumerate(result.vectors):
        masks = tail if index == vectors - 1 else body
        outputs.append([leaf_vector(lanes, masks[port]) for port in range(PORTS_PER_SLICE)])
    return outputs


def die_leaf_port(slice_index, port):
    return PORTS_PER_SLICE * slice_index + port


def reverse_bits(value, width):
    return int(format(value, "0{}b".format(width))[::-1], 2)


def slice_pin_view(logical_ports, mirror):
    """What a slice drives on its own leaf pins 0 to 3, given logical ports 0 to 3."""
    if not mirror:
        return list(logical_ports)
    pins = [None] * PORTS_PER_SLICE
    for port, (lane_valid, data) in enumerate(logical_ports):
        pins[PORTS_PER_SLICE - 1 - port] = (reverse_bits(lane_valid, 32), reverse_bits(data, 256))
    return pins


def die_view(slice_index, pins, mirror):
    """Die leaf ports 4s to 4s+3 as the top wires the slice's pins to them."""
    die = {}
    for pin, (lane_valid, data) in enumerate(pins):
        if mirror:
            die[die_leaf_port(slice_index, PORTS_PER_SLICE - 1 - pin)] = (
                reverse_bits(lane_valid, 32), reverse_bits(data, 256))
        else:
            die[die_leaf_port(slice_index, pin)] = (lane_valid, data)
    return die


# Descriptors, fill headers and status records

def pack_descriptor(start, length, vectors, layer=0, data_format=0, epoch=0, release=0,
                    slices=0xF, release_only=0, tag=0):
    return ((start & 0x3FF)
            | (length & 0x3FF) << 10
            | (vectors & 0xFFFF) << 20
            | (layer & 0x3F) << 36
            | (data_format & 0x3) << 42
            | (epoch & 1) << 44
            | (release & 1) << 45
            | (slices & 0xF) << 46
            | (release_only & 1) << 50
            | (tag & 0xFF) << 56)


def unpack_descriptor(value):
    return {
        "start": value & 0x3FF,
        "length": (value >> 10) & 0x3FF,
        "vectors": (value >> 20) & 0xFFFF,
        "layer": (value >> 36) & 0x3F,
        "format": (value >> 42) & 0x3,
        "epoch": (value >> 44) & 1,
        "release": (value >> 45) & 1,
        "slices": (value >> 46) & 0xF,
        "release_only": (value >> 50) & 1,
        "tag": (value >> 56) & 0xFF,
    }


def field_error(fields):
    if fields["release_only"]:
        return False
    return (fields["slices"] == 0
            or fields["length"] == 0
            or fields["length"] > HALF_WORDS
            or (fields["start"] & 0x1FF) + fields["length"] > HALF_WORDS
            or fields["vectors"] == 0
            or fields["format"] >= 2)


def weight_header(address, publish=0):
    return (FILL_WEIGHT << 14) | (publish & 1) << 13 | (address & 0x3FF)


def register_write_header(address):
    return (FILL_REGISTER_WRITE << 14) | (address & 0xFF)


def readback_header(address):
    return (FILL_READBACK << 14) | (address & 0xFF)


def table_header(layer, slices):
    return (FILL_TABLE_WRITE << 14) | (slices & 0xF) << 8 | (layer & 0x3F)


def completion_record(tag, code, error_slices, half, epoch, released):
    return (STATUS_COMPLETION << 60
            | (released & 1) << 18
            | (epoch & 1) << 17
            | (half & 1) << 16
            | (error_slices & 0xF) << 12
            | (code & 0xF) << 8
            | (tag & 0xFF))


def readback_record(address, value):
    return STATUS_READBACK << 60 | (address & 0xFF) << 32 | (value & MASK32)


def config_error_record(code, address, fill_kind):
    return STATUS_CONFIG_ERROR << 60 | (fill_kind & 3) << 40 | (address & 0xFF) << 32 | (code & 0xF) << 8


# Order model of the top level

class Half:
    def __init__(self):
        self.epoch = 0
        self.published = False


class Wbd:
    """The outcome of a fill stream and a descriptor stream, which the
    specification makes independent of when beats reach the two ports.

    Beats are taken in this order: table, register and readback beats at the
    head of the fill stream, then descriptors until one waits, then one
    weight word. A tile reads its words when it is accepted.
    """

    def __init__(self, extract_width=27):
        self.extract_width = extract_width
        self.store = [None] * STORE_WORDS
        self.tables = [[None] * MASK_LAYERS for _ in range(SLICES)]
        self.halves = [Half(), Half()]
        self.scratch = 0
        self.done_count = 0
        self.error_count = 0
        self.leaf = [[] for _ in range(LEAF_PORTS)]
        self.completions = []
        self.fill_records = []

    # Registers
    def capability(self):
        return self.extract_width | SLICES << 8 | FIFO_WORDS << 16

    def half_state(self):
        value = 0
        for index, half in enumerate(self.halves):
            bits = half.epoch | int(half.published) << 1 | int(not half.published) << 2
            value |= bits << (16 * index)
        return value

    def register(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_CAPABILITY: self.capability(),
            REG_SCRATCH: self.scratch,
            REG_HALF_STATE: self.half_state(),
            REG_DONE_COUNT: self.done_count,
            REG_ERROR_COUNT: self.error_count,
            REG_CREDITS: CREDITS_IDLE,
        }
        return values.get(address)

    # Fill beats
    def fill_ready(self, header):
        kind = header >> 14
        if kind != FILL_WEIGHT:
            return True
        return not self.halves[(header >> 9) & 1].published

    def fill(self, header, data):
        kind = header >> 14
        if kind == FILL_WEIGHT:
            address = header & 0x3FF
            half = self.halves[address >> 9]
            if half.published:
                raise RuntimeError("weight word into a published half")
            self.store[address] = data
            if header >> 13 & 1:
                half.epoch ^= 1
                half.published = True
        elif kind == FILL_REGISTER_WRITE:
            address = header & 0xFF
            if address == REG_SCRATCH:
                self.scratch = data & MASK32
            elif self.register(address) is None:
                self.fill_records.append(config_error_record(CODE_UNKNOWN_REGISTER, address, kind))
            else:
                self.fill_records.append(config_error_record(CODE_READ_ONLY, address, kind))
        elif kind == FILL_READBACK:
            address = header & 0xFF
            value = self.register(address)
            if value is None:
                self.fill_records.append(config_error_record(CODE_UNKNOWN_REGISTER, address, kind))
            else:
                self.fill_records.append(readback_record(address, value))
        else:
            slices = (header >> 8) & 0xF
            if slices == 0:
                self.fill_records.append(config_error_record(CODE_EMPTY_SLICE_MASK, 0, kind))
            for slice_index in range(SLICES):
                if slices >> slice_index & 1:
                    self.tables[slice_index][header & 0x3F] = data

    # Descriptors
    def descriptor_waits(self, value):
        fields = unpack_descriptor(value)
        if field_error(fields):
            return False
        half = self.halves[(fields["start"] >> 9) & 1]
        return not half.published and fields["epoch"] != half.epoch

    def complete(self, fields, code, error_slices=0, released=0):
        if code == CODE_DONE:
            self.done_count = (self.done_count + 1) & MASK32
        else:
            self.error_count = (self.error_count + 1) & MASK32
        self.completions.append(completion_record(
            fields["tag"], code, error_slices, fields["start"] >> 9, fields["epoch"], released))

    def descriptor(self, value):
        fields = unpack_descriptor(value)
        if field_error(fields):
            self.complete(fields, CODE_FIELD)
            return
        half = self.halves[(fields["start"] >> 9) & 1]
        if half.published != (fields["epoch"] == half.epoch):
            self.complete(fields, CODE_EPOCH)
            return
        if not half.published:
            raise RuntimeError("descriptor decided before its half is published")
        released = fields["release"] | fields["release_only"]
        if fields["release_only"]:
            half.published = False
            self.complete(fields, CODE_DONE, 0, 1)
            return
        start = fields["start"]
        words = []
        for address in range(start, start + fields["length"]):
            if self.store[address] is None:
                raise RuntimeError("tile reads word {} that was never written".format(address))
            words.append(int_to_word(self.store[address]))
        result = decode_tile(words, fields["vectors"], self.extract_width)
        for slice_index in range(SLICES):
            if not fields["slices"] >> slice_index & 1:
                continue
            entry = self.tables[slice_index][fields["layer"]]
            if entry is None:
                raise RuntimeError("layer {} of slice {} never written".format(fields["layer"], slice_index))
            for ports in tile_leaf_outputs(result, fields["vectors"], entry):
                for port, output in enumerate(ports):
                    self.leaf[die_leaf_port(slice_index, port)].append(output)
        if released:
            half.published = False
        if result.failed:
            self.complete(fields, CODE_FORMAT, fields["slices"], released)
        else:
            self.complete(fields, CODE_DONE, 0, released)

    def run(self, fill_beats, descriptors):
        """Take both streams in the order the class describes; raise on a deadlock."""
        fill_beats = list(fill_beats)
        descriptors = list(descriptors)
        while fill_beats or descriptors:
            progress = False
            while fill_beats and fill_beats[0][0] >> 14 != FILL_WEIGHT:
                self.fill(*fill_beats.pop(0))
                progress = True
            while descriptors and not self.descriptor_waits(descriptors[0]):
                self.descriptor(descriptors.pop(0))
                progress = True
            if fill_beats and self.fill_ready(fill_beats[0][0]):
                self.fill(*fill_beats.pop(0))
                progress = True
            if not progress:
                raise RuntimeError("the two streams wait for each other")


# Vector and tile generation

class Sequence:
    """A small xorshift generator, so that generated files do not depend on
    the Python version."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & ((1 << 64) - 1)

    def getrandbits(self, bits):
        value = 0
        for shift in range(0, bits, 32):
            self.state ^= (self.state << 13) & ((1 << 64) - 1)
            self.state ^= self.state >> 7
            self.state ^= (self.state << 17) & ((1 << 64) - 1)
            value |= (self.state >> 32) << shift
        return value & ((1 << bits) - 1)

    def randrange(self, low, high):
        return low + self.getrandbits(32) % (high - low)

    def random(self):
        return self.getrandbits(32) / float(1 << 32)

    def choice(self, items):
        return items[self.randrange(0, len(items))]

    def sample(self, items, count):
        pool = list(items)
        for index in range(count):
            pick = self.randrange(index, len(pool))
            pool[index], pool[pick] = pool[pick], pool[index]
        return pool[:count]


def random_vector(generator, density):
    return [generator.randrange(1, 256) if generator.random() < density else 0 for _ in range(LANES)]


def vector_with_count(generator, count):
    lanes = [0] * LANES
    for lane in generator.sample(range(LANES), count):
        lanes[lane] = generator.randrange(1, 256)
    return lanes


def build_tile(vectors, kinds=None, extra_words=0):
    records = [encode_vector(lanes, kinds[index] if kinds else None) for index, lanes in enumerate(vectors)]
    return pack_tile(records, extra_words)


# Golden case

GOLDEN_FILES = ("golden_fill.hex", "golden_desc.hex", "golden_leaf.hex", "golden_status.hex")
GOLDEN_SEED = 20260
GOLDEN_BANNER = "// Generated by model/wbd_model.py golden; do not edit, regenerate with: python3 model/wbd_model.py golden tests/cases"


def golden_scenario():
    """Fill beats and descriptors of the golden run, free of waits on timing."""
    generator = Sequence(GOLDEN_SEED)
    fill = []
    descriptors = []
    tag = [0]

    def next_tag():
        tag[0] = (tag[0] + 1) & 0xFF
        return tag[0]

    def masks(style):
        if style == "all":
            return mask_entry([MASK32] * 4, [MASK32] * 4)
        if style == "halves":
            return mask_entry([0x0000FFFF, 0xFFFF0000, 0x00FF00FF, 0xFF00FF00],
                              [0x0000000F, 0xF0000000, 0x00018000, 0x80000001])
        body = [generator.getrandbits(32) for _ in range(4)]
        tail = [generator.getrandbits(32) for _ in range(4)]
        return mask_entry(body, tail)

    def place(start, words, publish_last):
        for index, word in enumerate(words):
            publish = publish_last and index == len(words) - 1
            fill.append((weight_header(start + index, publish), word_to_int(word)))

    # Configuration beats and their errors
    fill.append((register_write_header(REG_SCRATCH), 0xFEED_5A5A_1234_ABCD))
    fill.append((readback_header(REG_SCRATCH), 0))
    fill.append((readback_header(REG_ID), 0))
    fill.append((register_write_header(REG_ID), 1))
    fill.append((register_write_header(0x2A), 7))
    fill.append((readback_header(0x80), 0))
    fill.append((table_header(5, 0), masks("all")))

    # Mask tables
    fill.append((table_header(0, 0xF), masks("all")))
    fill.append((table_header(1, 0xF), masks("halves")))
    for layer in range(2, 6):
        fill.append((table_header(layer, 0xF), masks("random")))
    fill.append((table_header(6, 0x5), masks("random")))
    fill.append((table_header(6, 0xA), masks("random")))

    # Half 0, first epoch
    tiles_half0 = []
    address = 0
    plans = [
        ([random_vector(generator, 0.3) for _ in range(12)], None, 0),
        ([random_vector(generator, 0.05) for _ in range(9)], None, 0),
        ([random_vector(generator, 0.95) for _ in range(5)], None, 0),
        ([vector_with_count(generator, count) for count in (25, 26, 27, 28, 24, 3, 4, 0)], None, 0),
        ([random_vector(generator, 0.5) for _ in range(10)], None, 1),
        ([random_vector(generator, 0.3) for _ in range(14)], None, 0),
        ([vector_with_count(generator, count) for count in (4, 7, 10, 13, 15, 15, 9)], [RUN_LENGTH] * 7, 0),
    ]
    for vectors, kinds, extra in plans:
        words = build_tile(vectors, kinds, extra)
        tiles_half0.append((address, len(words), len(vectors)))
        place(address, words, False)
        address += len(words)

    # A tile whose fourth record carries a wrong popcount
    bad_vectors = [random_vector(generator, 0.3) for _ in range(7)]
    records = [encode_vector(lanes) for lanes in bad_vectors]
    damaged = bytearray(bitmask_record(vector_with_count(generator, 9)))
    damaged[0] = (BITMASK << 6) | 8
    records[3] = bytes(damaged)
    bad_words = pack_tile(records)
    bad_tile = (address, len(bad_words), len(bad_vectors))
    place(address, bad_words, False)
    address += len(bad_words)

    # The publishing word is a one-word tile of its own, in bank 3
    address = 99
    last_words = build_tile([vector_with_count(generator, count) for count in (2, 5, 1)])
    assert len(last_words) == 1
    last_tile = (address, 1, 3)
    place(address, last_words, True)

    # Half 1, first epoch
    tiles_half1 = []
    address = 512 + 40
    for count in (16, 20, 13):
        vectors = [random_vector(generator, generator.choice((0.1, 0.3, 0.6))) for _ in range(count)]
        words = build_tile(vectors)
        tiles_half1.append((address, len(words), len(vectors)))
        place(address, words, len(tiles_half1) == 3)
        address += len(words)

    # Half 0, second epoch; layer 1 is rewritten once half 0 is open again
    tiles_again = []
    address = 200
    for index, count in enumerate((11, 15)):
        vectors = [random_vector(generator, 0.3) for _ in range(count)]
        words = build_tile(vectors)
        tiles_again.append((address, len(words), len(vectors)))
        place(address, words, index == 1)
        if index == 0:
            fill.append((table_header(1, 0x9), masks("random")))
        address += len(words)

    # Descriptors of half 0, first epoch
    def tile_descriptor(tile, length=None, vectors=None, **fields):
        start, tile_length, tile_vectors = tile
        length = tile_length if length is None else length
        vectors = tile_vectors if vectors is None else vectors
        return pack_descriptor(start, length, vectors, tag=next_tag(), **fields)

    descriptors.append(tile_descriptor(tiles_half0[0], layer=0, epoch=1, slices=0xF))
    descriptors.append(tile_descriptor(tiles_half0[1], layer=1, epoch=1, slices=0x1))
    descriptors.append(tile_descriptor(tiles_half0[2], layer=2, epoch=1, slices=0x6, data_format=1))
    descriptors.append(tile_descriptor(tiles_half0[3], layer=3, epoch=1, slices=0x8))
    descriptors.append(tile_descriptor(tiles_half0[4], layer=4, epoch=1, slices=0xF, vectors=7))
    descriptors.append(tile_descriptor(tiles_half0[6], layer=2, epoch=1, slices=0xF))
    descriptors.append(tile_descriptor(bad_tile, layer=0, epoch=1, slices=0x3))
    descriptors.append(tile_descriptor(tiles_half0[5], layer=6, epoch=1, slices=0xF, length=tiles_half0[5][1] - 1))
    descriptors.append(tile_descriptor(tiles_half0[0], layer=1, epoch=1, slices=0x0))
    descriptors.append(tile_descriptor(tiles_half0[0], layer=1, epoch=0, slices=0xF))
    descriptors.append(tile_descriptor(last_tile, layer=5, epoch=1, slices=0xF))
    descriptors.append(tile_descriptor(tiles_half0[5], layer=1, epoch=1, slices=0xC, release=1))

    # Descriptors of half 1, first epoch
    descriptors.append(tile_descriptor(tiles_half1[0], layer=2, epoch=1, slices=0xF))
    descriptors.append(tile_descriptor(tiles_half1[1], layer=3, epoch=1, slices=0x5))
    descriptors.append(tile_descriptor(tiles_half1[2], layer=0, epoch=1, slices=0xA, vectors=0, release=1))
    descriptors.append(tile_descriptor(tiles_half1[2], layer=0, epoch=1, slices=0xA))
    descriptors.append(pack_descriptor(512, 0, 0, epoch=1, release_only=1, slices=0, tag=next_tag()))

    # Descriptors of half 0, second epoch
    descriptors.append(tile_descriptor(tiles_again[0], layer=1, epoch=0, slices=0xF))
    descriptors.append(tile_descriptor(tiles_again[1], layer=1, epoch=0, slices=0x9, release=1))
    return fill, descriptors


def hex_lines(values, digits):
    return ["{:0{}x}".format(value, digits) for value in values]


def golden_files(extract_width=27):
    fill, descriptors = golden_scenario()
    model = Wbd(extract_width)
    model.run(fill, descriptors)
    leaf = []
    for port in range(LEAF_PORTS):
        for lane_valid, data in model.leaf[port]:
            leaf.append(port << 288 | lane_valid << 256 | data)
    status = model.completions + model.fill_records
    contents = {
        "golden_fill.hex": (68, [header << 256 | data for header, data in fill]),
        "golden_desc.hex": (16, descriptors),
        "golden_leaf.hex": (74, leaf),
        "golden_status.hex": (16, status),
    }
    texts = {}
    for name, (digits, values) in contents.items():
        lines = [GOLDEN_BANNER, "// entries, then one entry a line"]
        lines += hex_lines([len(values)], digits)
        lines += hex_lines(values, digits)
        texts[name] = "\n".join(lines) + "\n"
    return texts


def write_golden(directory):
    os.makedirs(directory, exist_ok=True)
    for name, text in golden_files().items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
        print("wrote {}".format(os.path.join(directory, name)))


def check_golden(directory):
    stale = []
    for name, text in golden_files().items():
        path = os.path.join(directory, name)
        if not os.path.exists(path) or open(path).read() != text:
            stale.append(path)
    for path in stale:
        print("stale or missing: {}".format(path))
    return not stale


def main(arguments):
    parser = argparse.ArgumentParser(description="Como-WBD reference model")
    parser.add_argument("command", choices=("golden", "check"))
    parser.add_argument("directory", nargs="?", default="tests/cases")
    options = parser.parse_args(arguments)
    if options.command == "golden":
        write_golden(options.directory)
        return 0
    if check_golden(options.directory):
        print("golden files match the model")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
