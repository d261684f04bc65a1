#!/usr/bin/env python3
# Como-WBD reference model tests

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wbd_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def lanes_from(pairs):
    lanes = [0] * m.LANES
    for lane, weight in pairs.items():
        lanes[lane] = weight
    return lanes


def one_word(record_bytes):
    return [bytes(record_bytes) + bytes(m.WORD_BYTES - len(record_bytes))]


class KnownRecords(unittest.TestCase):
    def test_bitmask_record_by_hand(self):
        # Lanes 0, 2 and 31 set: mask bytes 05 00 00 80, weights in lane order
        record = bytes([0x03, 0x05, 0x00, 0x00, 0x80, 0x11, 0x22, 0x33])
        result = m.decode_tile(one_word(record), 1)
        self.assertIsNone(result.error)
        self.assertEqual(result.vectors[0], lanes_from({0: 0x11, 2: 0x22, 31: 0x33}))
        self.assertEqual(m.encode_vector(result.vectors[0], m.BITMASK), record)

    def test_run_length_record_by_hand(self):
        # Pairs (0, 0x7F) (3, 0x80) (27, 0x01) place lanes 0, 4 and 31
        record = bytes([0x43, 0x00, 0x7F, 0x03, 0x80, 0x1A, 0x01])
        result = m.decode_tile(one_word(record), 1)
        self.assertIsNone(result.error)
        self.assertEqual(result.vectors[0], lanes_from({0: 0x7F, 4: 0x80, 31: 0x01}))
        self.assertEqual(m.encode_vector(result.vectors[0]), record)

    def test_raw_record_by_hand(self):
        lanes = list(range(1, 33))
        record = bytes([0xA0]) + bytes(lanes)
        words = m.pack_tile([record])
        self.assertEqual(len(words), 2)
        result = m.decode_tile(words, 1)
        self.assertEqual(result.vectors[0], lanes)
        self.assertEqual(result.cycles, [2])

    def test_empty_vectors(self):
        self.assertEqual(m.encode_vector([0] * 32), bytes([0x40]))
        result = m.decode_tile(one_word(bytes([0x00, 0, 0, 0, 0, 0x40])), 2)
        self.assertEqual(result.vectors, [[0] * 32, [0] * 32])

    def test_record_spanning_words(self):
        first = m.encode_vector(lanes_from({lane: lane + 1 for lane in range(20)}))
        second = m.encode_vector(lanes_from({5: 9}))
        self.assertEqual(len(first), 25)
        words = m.pack_tile([first, first, second])
        self.assertEqual(len(words), 2)
        result = m.decode_tile(words, 3)
        self.assertIsNone(result.error)
        self.assertEqual(result.vectors[2], lanes_from({5: 9}))


class Encoder(unittest.TestCase):
    def test_shortest_type(self):
        generator = m.Sequence(3)
        expected = {0: (m.RUN_LENGTH, 1), 1: (m.RUN_LENGTH, 3), 3: (m.RUN_LENGTH, 7),
                    4: (m.BITMASK, 9), 24: (m.BITMASK, 29), 28: (m.BITMASK, 33),
                    29: (m.RAW, 33), 32: (m.RAW, 33)}
        for count, (kind, length) in expected.items():
            record = m.encode_vector(m.vector_with_count(generator, count))
            self.assertEqual(record[0] >> 6, kind, count)
            self.assertEqual(len(record), length, count)

    def test_round_trip(self):
        generator = m.Sequence(11)
        for density in (0.0, 0.05, 0.3, 0.6, 0.9, 1.0):
            vectors = [m.random_vector(generator, density) for _ in range(40)]
            words = m.build_tile(vectors)
            result = m.decode_tile(words, len(vectors))
            self.assertIsNone(result.error)
            self.assertEqual(result.vectors, vectors)

    def test_every_type_forced(self):
        generator = m.Sequence(5)
        lanes = m.vector_with_count(generator, 10)
        for kind in (m.BITMASK, m.RAW):
            self.assertEqual(m.decode_tile(m.pack_tile([m.encode_vector(lanes, kind)]), 1).vectors, [lanes])
        with self.assertRaises(ValueError):
            m.encode_vector(m.vector_with_count(generator, 16), m.RUN_LENGTH)
        with self.assertRaises(ValueError):
            m.encode_vector(m.vector_with_count(generator, 29), m.BITMASK)

    def test_cycles_at_extraction_width(self):
        generator = m.Sequence(9)
        for width in (16, 24, 27):
            inside = m.encode_vector(m.vector_with_count(generator, width), m.BITMASK)
            over = m.encode_vector(m.vector_with_count(generator, width + 1), m.BITMASK)
            self.assertEqual(m.record_cycles(inside, width), 1)
            self.assertEqual(m.record_cycles(over, width), 2)
            self.assertLessEqual(len(inside), 32)
        self.assertEqual(m.record_cycles(bytes([0x4F]), 16), 1)


class FormatErrors(unittest.TestCase):
    def setUp(self):
        generator = m.Sequence(21)
        self.good = [m.encode_vector(m.random_vector(generator, 0.3)) for _ in range(6)]
        self.vectors = [m.decode_tile(m.pack_tile([record]), 1).vectors[0] for record in self.good]

    def decode_with(self, bad, vectors=6, place=2):
        records = list(self.good)
        records[place] = bytes(bad)
        return m.decode_tile(m.pack_tile(records), vectors)

    def assert_fails_at(self, result, place, reason):
        self.assertIsNotNone(result.error)
        self.assertIn(reason, result.error)
        self.assertEqual(result.vectors, self.vectors[:place])

    def test_reserved_type(self):
        self.assert_fails_at(self.decode_with([0xC0]), 2, "reserved")

    def test_bitmask_count_above_28(self):
        self.assert_fails_at(self.decode_with([0x1D] + [0xFF] * 4 + [1] * 29), 2, "above 28")

    def test_run_length_count_above_15(self):
        self.assert_fails_at(self.decode_with([0x50] + [0, 1] * 16), 2, "above 15")

    def test_raw_count(self):
        self.assert_fails_at(self.decode_with([0x9F] + [1] * 33), 2, "raw count")

    def test_popcount_mismatch(self):
        self.assert_fails_at(self.decode_with([0x02, 0x07, 0, 0, 0, 1, 2]), 2, "differs")

    def test_run_past_lane_31(self):
        self.assert_fails_at(self.decode_with([0x41, 32, 5]), 2, "past lane 31")
        self.assert_fails_at(self.decode_with([0x42, 30, 5, 1, 6]), 2, "past lane 31")
        exactly = self.decode_with([0x42, 29, 5, 1, 6])
        self.assertIsNone(exactly.error)
        self.assertEqual(exactly.vectors[2], lanes_from({29: 5, 31: 6}))

    def test_wide_run_sum(self):
        self.assert_fails_at(self.decode_with([0x42, 255, 1, 255, 1]), 2, "past lane 31")

    def test_record_past_tile(self):
        # A 31-byte record, then a run-length header in the tile's last byte
        generator = m.Sequence(4)
        first = m.encode_vector(m.vector_with_count(generator, 26))
        self.assertEqual(len(first), 31)
        result = m.decode_tile(m.pack_tile([first + bytes([0x41])]), 2)
        self.assertIn("past the tile", result.error)
        self.assertEqual(len(result.vectors), 1)

    def test_header_past_tile(self):
        generator = m.Sequence(6)
        record = m.encode_vector(m.vector_with_count(generator, 27))
        self.assertEqual(len(record), 32)
        result = m.decode_tile(m.pack_tile([record]), 2)
        self.assertIn("past the tile", result.error)
        self.assertEqual(len(result.vectors), 1)

    def test_tile_one_word_short_and_long(self):
        words = m.pack_tile(self.good)
        short = m.decode_tile(words[:-1], 6)
        self.assertIn("past the tile", short.error)
        self.assertLess(len(short.vectors), 6)
        long = m.decode_tile(words + [bytes([0xC0] * 32)], 6)
        self.assertIsNone(long.error)
        self.assertEqual(long.vectors, self.vectors)

    def test_vector_count_ends_tile(self):
        result = m.decode_tile(m.pack_tile(self.good + [bytes([0xC0])]), 6)
        self.assertIsNone(result.error)
        self.assertEqual(result.vectors, self.vectors)


class Leaves(unittest.TestCase):
    def test_masks_gate_lanes(self):
        lanes = list(range(1, 33))
        body = [0xFFFFFFFF, 0x0000000F, 0x80000001, 0]
        tail = [0x1, 0x2, 0x4, 0x8]
        entry = m.mask_entry(body, tail)
        self.assertEqual(m.split_mask_entry(entry), (body, tail))
        result = m.TileResult([lanes, lanes], None, [2, 2])
        outputs = m.tile_leaf_outputs(result, 2, entry)
        self.assertEqual(outputs[0][1], (0xF, 0x04030201))
        self.assertEqual(outputs[0][2], (0x80000001, 32 << 248 | 1))
        self.assertEqual(outputs[0][3], (0, 0))
        self.assertEqual([port[0] for port in outputs[1]], tail)
        self.assertEqual(outputs[1][3], (0x8, 4 << 24))

    def test_tail_only_on_last_vector(self):
        entry = m.mask_entry([1] * 4, [2] * 4)
        lanes = [5] * 32
        early_end = m.TileResult([lanes, lanes], "reserved record type", [1, 1])
        outputs = m.tile_leaf_outputs(early_end, 3, entry)
        self.assertEqual([ports[0][0] for ports in outputs], [1, 1])
        single = m.tile_leaf_outputs(m.TileResult([lanes], None, [1]), 1, entry)
        self.assertEqual(single[0][0][0], 2)

    def test_die_ports_and_mirror(self):
        logical = [(1 << port, (port + 1) | 0x80 << 8) for port in range(4)]
        for slice_index in range(4):
            mirror = slice_index >= 2
            pins = m.slice_pin_view(logical, mirror)
            if mirror:
                self.assertEqual(pins[3], (1 << 31, 1 << 255 | 1 << 240))
            die = m.die_view(slice_index, pins, mirror)
            for port in range(4):
                self.assertEqual(die[4 * slice_index + port], logical[port])

    def test_reverse_bits(self):
        self.assertEqual(m.reverse_bits(0x1, 8), 0x80)
        self.assertEqual(m.reverse_bits(0x3, 32), 0xC0000000)


class Descriptors(unittest.TestCase):
    def test_layout(self):
        value = m.pack_descriptor(515, 512, 65535, 63, 1, 1, 1, 0xA, 1, 0xC3)
        fields = m.unpack_descriptor(value)
        self.assertEqual(fields, {"start": 515, "length": 512, "vectors": 65535, "layer": 63, "format": 1,
                                  "epoch": 1, "release": 1, "slices": 0xA, "release_only": 1, "tag": 0xC3})
        self.assertEqual(value >> 51 & 0x1F, 0)

    def test_field_checks(self):
        good = dict(start=0, length=4, vectors=3, slices=1)
        self.assertFalse(m.field_error(m.unpack_descriptor(m.pack_descriptor(**good))))
        for change in (dict(slices=0), dict(length=0), dict(length=513), dict(start=509, length=4),
                       dict(start=1000, length=30), dict(vectors=0), dict(data_format=2), dict(data_format=3)):
            fields = dict(good, **change)
            self.assertTrue(m.field_error(m.unpack_descriptor(m.pack_descriptor(**fields))), change)
        self.assertFalse(m.field_error(m.unpack_descriptor(m.pack_descriptor(511, 1, 1, slices=1))))
        self.assertFalse(m.field_error(m.unpack_descriptor(m.pack_descriptor(0, 0, 0, slices=0, release_only=1))))


class OrderModel(unittest.TestCase):
    def setUp(self):
        self.model = m.Wbd()
        self.generator = m.Sequence(17)
        self.model.fill(m.table_header(0, 0xF), m.mask_entry([m.MASK32] * 4, [m.MASK32] * 4))

    def publish_tile(self, start, count=3):
        vectors = [m.random_vector(self.generator, 0.3) for _ in range(count)]
        words = m.build_tile(vectors)
        beats = [(m.weight_header(start + index, index == len(words) - 1), m.word_to_int(word))
                 for index, word in enumerate(words)]
        return beats, len(words), vectors

    def codes(self):
        return [record >> 8 & 0xF for record in self.model.completions]

    def test_reset_state(self):
        self.assertEqual(self.model.register(m.REG_HALF_STATE), 0x00040004)
        self.assertEqual(self.model.register(m.REG_CREDITS), 0x40404040)
        self.assertEqual(self.model.register(m.REG_ID), 0x57424401)

    def test_epoch_rules(self):
        beats, length, vectors = self.publish_tile(0)
        released_epoch = m.pack_descriptor(0, length, 3, epoch=0, tag=1)
        waiting = m.pack_descriptor(0, length, 3, epoch=1, tag=2)
        not_released = m.pack_descriptor(0, length, 3, epoch=0, tag=3)
        rejected_release = m.pack_descriptor(0, length, 0, epoch=1, release=1, tag=4)
        still_published = m.pack_descriptor(0, length, 3, epoch=1, tag=5)
        release_only = m.pack_descriptor(0, 0, 0, epoch=1, slices=0, release_only=1, tag=6)
        self.model.run(beats, [released_epoch, waiting, not_released, rejected_release, still_published,
                               release_only])
        self.assertEqual(self.codes(), [2, 0, 2, 1, 0, 0])
        self.assertEqual(self.model.completions[5] >> 18 & 1, 1)
        self.assertEqual(self.model.completions[3] >> 18 & 1, 0)
        self.assertEqual(self.model.register(m.REG_HALF_STATE) & 0xFFFF, 0x5)
        self.assertEqual(len(self.model.leaf[0]), 6)

    def test_fill_waits_for_release(self):
        first, length, _ = self.publish_tile(0)
        second, _, new_vectors = self.publish_tile(0)
        descriptors = [m.pack_descriptor(0, length, 3, epoch=1, release=1, slices=1, tag=1),
                       m.pack_descriptor(0, length, 3, epoch=0, slices=1, tag=2)]
        self.model.run(first + second, descriptors)
        self.assertEqual(self.codes(), [0, 0])
        delivered = [data for _, data in self.model.leaf[0][3:]]
        self.assertEqual(delivered, [m.leaf_vector(lanes, m.MASK32)[1] for lanes in new_vectors])

    def test_deadlock_is_reported(self):
        beats, length, _ = self.publish_tile(0)
        refill, _, _ = self.publish_tile(0)
        with self.assertRaises(RuntimeError):
            self.model.run(beats + refill, [m.pack_descriptor(0, length, 3, epoch=0, tag=1)])

    def test_table_write_precedes_publishing_word(self):
        beats, length, vectors = self.publish_tile(0)
        new_entry = m.mask_entry([0xF0] * 4, [0x0F] * 4)
        fill = beats[:-1] + [(m.table_header(0, 0x2), new_entry)] + beats[-1:]
        self.model.run(fill, [m.pack_descriptor(0, length, 3, epoch=1, slices=0x3, tag=1)])
        self.assertEqual([lane_valid for lane_valid, _ in self.model.leaf[0]], [m.MASK32] * 3)
        self.assertEqual([lane_valid for lane_valid, _ in self.model.leaf[4]], [0xF0, 0xF0, 0x0F])

    def test_configuration_records(self):
        self.model.fill(m.register_write_header(m.REG_SCRATCH), 0xABCDEF0123456789)
        self.model.fill(m.readback_header(m.REG_SCRATCH), 0)
        self.model.fill(m.register_write_header(m.REG_CREDITS), 0)
        self.model.fill(m.register_write_header(0x07), 0)
        self.model.fill(m.readback_header(0xFF), 0)
        self.model.fill(m.table_header(3, 0), 0)
        self.assertEqual(self.model.fill_records, [
            0x2 << 60 | 0x02 << 32 | 0x23456789,
            0x3 << 60 | 1 << 40 | 0x06 << 32 | 5 << 8,
            0x3 << 60 | 1 << 40 | 0x07 << 32 | 4 << 8,
            0x3 << 60 | 2 << 40 | 0xFF << 32 | 4 << 8,
            0x3 << 60 | 3 << 40 | 6 << 8,
        ])

    def test_completion_layout(self):
        self.assertEqual(m.completion_record(0x5A, 3, 0x9, 1, 0, 1), 0x1 << 60 | 0x5 << 16 | 0x9 << 12 | 0x3 << 8 | 0x5A)


class Golden(unittest.TestCase):
    def test_committed_files_match(self):
        directory = os.path.join(ROOT, "tests", "cases")
        if not os.path.exists(os.path.join(directory, m.GOLDEN_FILES[0])):
            self.fail("golden files missing; run: python3 model/wbd_model.py golden tests/cases")
        self.assertTrue(m.check_golden(directory))

    def test_first_line_names_the_generator(self):
        for text in m.golden_files().values():
            self.assertTrue(text.startswith("// Generated by model/wbd_model.py"))


if __name__ == "__main__":
    unittest.main(verbosity=2)
