#!/usr/bin/env python3
# Jackdaw-PRC model self-test

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import prc_decode
import prc_model

DICT_SIZES = (16, 24, 32)
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def same_index(word, index):
    """Changes the low seven bits so that the word folds to index."""
    word &= ~0x7F
    return word | (index ^ prc_model.fold(word))


def table_entries(bank):
    return [(True, bank.value[i], bank.count[i]) if bank.valid[i] else (False, 0, 0)
            for i in range(prc_model.TABLE_INDICES)]


class ClassTest(unittest.TestCase):
    def test_class_edges(self):
        expected = {
            0x00000000: 0, 0x00000007: 1, 0xFFFFFFF8: 1, 0xFFFFFFFF: 1, 0x00000008: 2,
            0xFFFFFFF7: 2, 0x0000007F: 2, 0xFFFFFF80: 2, 0x00000080: 3, 0xFFFFFF7F: 3,
            0x00007FFF: 3, 0xFFFF8000: 3, 0x00008000: 7, 0x00010000: 4, 0xFFFF0000: 4,
            0x80000000: 4, 0x007F007F: 5, 0xFF80FF80: 5, 0x007FFF80: 5, 0x00800000: 4,
            0x007F0080: 7, 0x01010101: 6, 0x80808080: 6, 0x00FF00FF: 7, 0x12345678: 7,
        }
        for word, word_class in expected.items():
            with self.subTest(word="%08x" % word):
                self.assertEqual(prc_model.classify(word), word_class)

    def test_payload_expands_back(self):
        rng = random.Random(5)
        for _ in range(20000):
            word = rng.choice([rng.getrandbits(32), rng.getrandbits(8) * 0x01010101,
                               rng.randint(-200, 200) & 0xFFFFFFFF, rng.getrandbits(16) << 16,
                               gen_cases.random_of_class(rng, prc_model.BYTEPAIR)])
            word_class = prc_model.classify(word)
            field = prc_model.payload(word, word_class)
            self.assertLess(field, 1 << prc_model.PAYLOAD_BITS[word_class] if word_class else 1)
            self.assertEqual(prc_decode.expand(word_class, field), word)
            self.assertEqual(prc_decode.first_class(word), word_class)

    def test_fold(self):
        self.assertEqual(prc_model.fold(0), 0)
        self.assertEqual(prc_model.fold(0xF0000000), 0x0F)
        self.assertEqual(prc_model.fold(0x00000081), 0x00)
        self.assertEqual(prc_model.fold(0x12345678), 0x78 ^ 0x2C ^ 0x51 ^ 0x11 ^ 0x1)


class TableTest(unittest.TestCase):
    def test_update_rule(self):
        first = 0x12345678
        second = same_index(0xCAFE0000, prc_model.fold(first))
        bank = prc_model.CountBank()
        steps = [bank.update(word) for word in [first] * 3 + [second] * 3]
        self.assertEqual(steps, ["fill", "hit", "hit", "decrement", "decrement", "takeover"])
        index = prc_model.fold(first)
        self.assertEqual((bank.value[index], bank.count[index]), (second, 1))

    def test_sorted_list_ties_and_drops(self):
        sorted_list = []
        for value, count in [(1, 3), (2, 5), (3, 3), (4, 5), (5, 2)]:
            prc_model.offer(sorted_list, value, count, 3)
        self.assertEqual(sorted_list, [(2, 5), (4, 5), (1, 3)])
        self.assertFalse(prc_model.offer(sorted_list, 6, 3, 3))
        self.assertTrue(prc_model.offer(sorted_list, 7, 4, 3))
        self.assertEqual(sorted_list, [(2, 5), (4, 5), (7, 4)])

    def test_merge_takes_lowest_bank_place(self):
        index = 9
        shared = same_index(0xAAAA0000, index)
        other = same_index(0xBBBB0000, index)
        words = []
        for _ in range(2):
            words += [other, shared, shared, other]
        table = prc_model.CountTable()
        table.count_page(words)
        slots, candidates = prc_model.scan_table(table, 16)
        self.assertEqual(candidates, [(index, other, 4), (index, shared, 4)])
        self.assertEqual(slots, [(other, 4), (shared, 4)])
        self.assertTrue(table.is_clear())

    def test_bank_pipeline_distances(self):
        # Check forwarding at lane distances 1 to 4, with fillers at other indices
        rng = random.Random(3)
        for distance in range(1, 6):
            value = rng.getrandbits(32) | 1
            fillers = [same_index(rng.getrandbits(32), (prc_model.fold(value) + 1 + k) % 128)
                       for k in range(distance - 1)]
            sequence = [value] + fillers + [value] + fillers + [value]
            bank = prc_model.CountBank()
            for word in sequence:
                bank.update(word)
            with self.subTest(distance=distance):
                self.assertEqual(prc_model.bank_pipeline(sequence), table_entries(bank))
                self.assertEqual(prc_model.bank_pipeline(sequence + [None] * 3 + sequence),
                                 table_entries(self.replay(sequence * 2)))

    def test_register_before_compare_breaks_distance_three(self):
        value = 0x13572468
        fillers = [same_index(0x0F0F0000, 1), same_index(0x0E0E0000, 2)]
        with self.assertRaises(RuntimeError):
            prc_model.bank_pipeline([value] + fillers + [value], read_register=True)
        prc_model.bank_pipeline([value] + fillers[:1] + [value], read_register=True)

    def test_bank_pipeline_on_generated_lanes(self):
        for index, kind in enumerate(["lane_distance", "takeover", "merge_collide"]):
            words = gen_cases.make_page(kind, 1, index)
            for lane in range(prc_model.LANES):
                sequence = [word for word in words[lane::prc_model.LANES] if word]
                with self.subTest(kind=kind, lane=lane):
                    self.assertEqual(prc_model.bank_pipeline(sequence),
                                     table_entries(self.replay(sequence)))

    @staticmethod
    def replay(sequence):
        bank = prc_model.CountBank()
        for word in sequence:
            if word is not None:
                bank.update(word)
        return bank


class CodeTest(unittest.TestCase):
    def test_canonical_example(self):
        codes = prc_model.canonical_codes([3, 3, 3, 3, 3, 2, 4, 4])
        self.assertEqual(codes, [0b010, 0b011, 0b100, 0b101, 0b110, 0b00, 0b1110, 0b1111])

    def test_two_queue_ties(self):
        lengths = prc_model.tree_depths({0: 1, 1: 1, 2: 2, 3: 4, 4: 8})
        self.assertEqual(lengths, {0: 4, 1: 4, 2: 3, 3: 2, 4: 1})
        lengths = prc_model.tree_depths({0: 2, 1: 2, 2: 2, 3: 2})
        self.assertEqual(lengths, {0: 2, 1: 2, 2: 2, 3: 2})

    def test_length_limit_halves(self):
        weights = {symbol: weight for symbol, weight in
                   enumerate([1, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233, 415])}
        lengths, halvings, first = prc_model.limited_lengths(weights)
        self.assertEqual(max(first.values()), 13)
        self.assertEqual(halvings, 1)
        self.assertLessEqual(max(lengths.values()), prc_model.MAX_CODE_LENGTH)
        self.assertEqual(sum(2.0 ** -length for length in lengths.values()), 1.0)


class PageTest(unittest.TestCase):
    def encode_and_check(self, words, dict_size, page_number=0):
        beats, payload_length, details = prc_model.encode_page(words, page_number, dict_size)
        decoded_page, decoded, info = prc_decode.decode_stream(beats, dict_size)
        self.assertEqual(decoded_page, page_number)
        self.assertEqual(decoded, words)
        self.assertEqual(info["payload_length"], payload_length)
        self.assertEqual(sum(details["word_bits"]), payload_length)
        return beats, payload_length, details

    def test_every_kind_round_trip(self):
        for index, kind in enumerate(gen_cases.ALL_KINDS):
            words = gen_cases.make_page(kind, 7, index)
            for dict_size in DICT_SIZES:
                with self.subTest(kind=kind, dict_size=dict_size):
                    print("  round trip %-14s D=%d" % (kind, dict_size), flush=True)
                    self.encode_and_check(words, dict_size, page_number=0xABCDE00 + index)

    def test_header_beats(self):
        self.assertEqual([prc_model.header_beats(size) for size in DICT_SIZES], [7, 8, 9])
        for dict_size in range(prc_model.DICT_MIN, prc_model.DICT_MAX + 1):
            beats, payload_length, details = prc_model.encode_page([0] * 1024, 1, dict_size)
            self.assertEqual(len(beats), details["header_beats"] + 4)

    def test_all_zero_page(self):
        for dict_size in DICT_SIZES:
            beats, payload_length, details = self.encode_and_check([0] * 1024, dict_size)
            self.assertEqual(details["fill"], 0)
            self.assertEqual(details["lengths"][prc_model.CLASS_COUNT:], [0] * dict_size)
            self.assertEqual(details["lengths"][prc_model.ZERO], 1)
            self.assertEqual(payload_length, 1024 * details["lengths"][prc_model.ZERO])

    def test_fewer_repeats_than_slots(self):
        words = gen_cases.make_page("few_repeats", 1, 3)
        for dict_size in DICT_SIZES:
            beats, payload_length, details = self.encode_and_check(words, dict_size)
            self.assertEqual(details["fill"], 6)
            self.assertTrue(all(length == 0 for length in details["lengths"][8 + 6:]))
            self.assertTrue(all(value == 0 for value in details["dictionary"][6:]))

    def test_length_limit_page(self):
        words = gen_cases.make_page("length_limit", 1, 4)
        for dict_size in DICT_SIZES:
            beats, payload_length, details = self.encode_and_check(words, dict_size)
            self.assertGreater(max(details["first_lengths"].values()), 12)
            self.assertGreaterEqual(details["halvings"], 1)

    def test_close_weights_page(self):
        words = gen_cases.make_page("close_weights", 1, 48)
        for dict_size in DICT_SIZES:
            beats, payload_length, details = self.encode_and_check(words, dict_size)
            self.assertEqual(details["fill"], 8)
            self.assertEqual([count for _, count in details["slots"]], [2] * 8)
            self.assertEqual(details["class_count"], [1001, 4, 0, 0, 0, 0, 0, 19])
            sign4_lanes = [prc_model.classify(word) for word in words[1::prc_model.LANES]].count(prc_model.SIGN4)
            self.assertEqual(sign4_lanes, 4)
            self.assertEqual([word & 0xFFFF for word in words[0::prc_model.LANES] if word], [0x0080, 0x0080])

    def test_class_weights_never_negative(self):
        for index, kind in enumerate(gen_cases.ALL_KINDS):
            words = gen_cases.make_page(kind, 11, index)
            beats, payload_length, details = prc_model.encode_page(words, 0, 32)
            remaining = list(details["class_count"])
            for value, count in details["slots"]:
                remaining[prc_model.classify(value)] -= count
            self.assertGreaterEqual(min(remaining), 0, kind)

    def test_page_alone_decides_stream(self):
        # Run pages back to back through one table
        table = prc_model.CountTable()
        pages = [gen_cases.make_page(kind, 13, index) for index, kind in enumerate(gen_cases.ALL_KINDS)]
        for words in pages + pages[::-1]:
            shared = prc_model.encode_page(words, 5, 24, table=table)
            fresh = prc_model.encode_page(words, 5, 24)
            self.assertEqual(shared[:2], fresh[:2])
            self.assertTrue(table.is_clear())

    def test_beat_and_word_input_agree(self):
        words = gen_cases.make_page("text", 1, 0)
        beats_in = prc_model.words_to_beats(words)
        self.assertEqual(prc_model.encode_page(beats_in, 3, 24)[:2],
                         prc_model.encode_page(words, 3, 24)[:2])


class CorruptionTest(unittest.TestCase):
    def setUp(self):
        self.words = gen_cases.make_page("pointers", 1, 11)
        self.beats, self.payload_length, self.details = prc_model.encode_page(self.words, 9, 24)

    def flipped(self, bit):
        beats = list(self.beats)
        beats[bit // 256] ^= 1 << (bit % 256)
        return beats

    def test_header_flips_rejected(self):
        positions = [40, 60, 64 + 4 * 3, 64 + 4 * 20, 64 + 128 + 32 * 30, 64 + 128 + 768 + 16 * 5 + 3,
                     2020]
        for bit in positions:
            with self.subTest(bit=bit):
                with self.assertRaises(prc_decode.DecodeError):
                    prc_decode.decode_stream(self.flipped(bit), 24)

    def test_format_field_flips_rejected(self):
        # Flip bits of the size, length and reserved fields, the code lengths and the offsets
        rng = random.Random(19)
        fields = list(range(28, 64)) + list(range(64, 64 + 4 * 32))
        offsets = list(range(64 + 128 + 768, 64 + 128 + 768 + 1024))
        for bit in fields + rng.sample(offsets, 100):
            with self.subTest(bit=bit):
                with self.assertRaises(prc_decode.DecodeError):
                    prc_decode.decode_stream(self.flipped(bit), 24)

    def test_any_flip_never_passes_unseen(self):
        rng = random.Random(17)
        total = 256 * len(self.beats)
        rejected = 0
        for bit in rng.sample(range(total), 300):
            try:
                page_number, words, info = prc_decode.decode_stream(self.flipped(bit), 24)
            except prc_decode.DecodeError:
                rejected += 1
                continue
            self.assertNotEqual((page_number, words), (9, self.words), "bit %d" % bit)
        print("  %d of 300 flips rejected by the decoder, the rest change the page" % rejected)

    def test_truncated_stream_rejected(self):
        with self.assertRaises(prc_decode.DecodeError):
            prc_decode.decode_stream(self.beats[:-1], 24)
        with self.assertRaises(prc_decode.DecodeError):
            prc_decode.decode_stream(self.beats, 16)


class VectorTest(unittest.TestCase):
    def read_memh(self, name):
        path = os.path.join(CASES, name)
        with open(path) as handle:
            lines = handle.read().split("\n")
        self.assertTrue(lines[0].startswith("// generated by model/gen_cases.py"), name)
        return [int(line, 16) for line in lines[1:] if line]

    def test_vectors_match_model(self):
        pages = self.read_memh("pages.memh")
        self.assertEqual(len(pages) % 128, 0)
        with open(os.path.join(CASES, "kinds.txt")) as handle:
            lines = handle.read().splitlines()
        seed = int(lines[0].split("--seed")[1].split()[0])
        kinds = [line.split() for line in lines[1:]]
        self.assertEqual(len(kinds), len(pages) // 128)
        for dict_size in DICT_SIZES:
            print("  vectors D=%d" % dict_size, flush=True)
            stream = self.read_memh("expect_d%d.memh" % dict_size)
            index = self.read_memh("expect_d%d_index.memh" % dict_size)
            self.assertEqual(len(index), len(kinds))
            for page, entry in enumerate(index):
                start, count, payload_length = entry >> 32, (entry >> 16) & 0xFFFF, entry & 0xFFFF
                beats = stream[start:start + count]
                expected = prc_model.encode_page(pages[128 * page:128 * page + 128], 0, dict_size)
                self.assertEqual((beats, payload_length), expected[:2], "page %d" % page)
                self.assertEqual(gen_cases.make_page(kinds[page][1], seed, page),
                                 prc_model.beats_to_words(pages[128 * page:128 * page + 128]))
            self.assertEqual(start + count, len(stream))


if __name__ == "__main__":
    unittest.main(verbosity=2)
