"""Worked examples of the interface specification, run through the model."""

import random
import unittest

from tok_model import (Beat, Config, Offset, Record, batch_results, decode_stream, encode_batch, lane_model,
                       padding_beat, record_beats, split_merged, split_part)


def records_of(text):
    """Records from the examples' notation: T ends a record, N ends a NULL record."""
    records = []
    current = ""
    for char in text.replace(" ", ""):
        if char in "TN":
            records.append(Record(current.encode(), char == "N"))
            current = ""
        else:
            current += char
    return records


class WorkedExamples(unittest.TestCase):
    comma = Config.make(b",", 2)

    def check(self, text, values, offsets):
        got_values, got_offsets = batch_results(records_of(text), self.comma)
        self.assertEqual(got_values, values)
        self.assertEqual([entry.value for entry in got_offsets], offsets)
        self.assertEqual([entry.batch_end for entry in got_offsets], [False] * (len(offsets) - 1) + [True])

    def test_two_records(self):
        self.check("ab,cd T x,y T", b"cdy", [2, 3])

    def test_empty_field_null_and_empty_record(self):
        self.check("a,,b T N T", b"", [0, 0, 0])
        _, offsets = batch_results(records_of("a,,b T N T"), self.comma)
        self.assertEqual([entry.null for entry in offsets], [False, True, False])

    def test_leading_delimiter(self):
        self.check(",z T", b"z", [1])

    def test_first_line_as_beats(self):
        beat_data = b"ab,cdTx,yT" + bytes(22)
        beat = Beat(beat_data, 1 << 5 | 1 << 9, 0, True)
        result = lane_model([beat], self.comma)
        self.assertEqual(bytes(result.values), b"cdy")
        self.assertEqual(result.offsets, [Offset(2, False, False), Offset(3, False, True)])

    def test_two_byte_delimiter(self):
        bars = Config.make(b"||", 2)
        self.assertEqual(split_part(Record(b"a||b"), bars), b"b")
        self.assertEqual(split_part(Record(b"a|||b"), bars), b"|b")
        self.assertEqual(split_part(Record(b"|||"), bars), b"|")

    def test_self_overlapping_delimiters(self):
        self.assertEqual(split_part(Record(b"aaaaaab"), Config.make(b"aaaa", 2)), b"aab")
        self.assertEqual(split_part(Record(b"aaa"), Config.make(b"aa", 2)), b"a")

    def test_part_past_last_field(self):
        self.assertEqual(split_part(Record(b"a,b"), Config.make(b",", 3)), b"")

    def test_null_text_ignored(self):
        self.assertIsNone(split_part(Record(b"x,y", True), self.comma))


class Encoding(unittest.TestCase):
    def test_round_trip_with_padding(self):
        rng = random.Random(1)
        batches = []
        beats = []
        for _ in range(20):
            records = [Record(b"", True) if rng.random() < 0.2 else
                       Record(bytes(rng.choice(b"ab,") for _ in range(rng.randrange(70))))
                       for _ in range(rng.randrange(1, 9))]
            batches.append(records)
            beats += encode_batch(records, rng)
        self.assertEqual(decode_stream(beats), batches)

    def test_null_record_without_text(self):
        with self.assertRaises(ValueError):
            encode_batch([Record(b"a"), Record(b"x", True)])
        beats = encode_batch([Record(b"", True), Record(b"a,b"), Record(b"", True)])
        self.assertEqual(beats[0].term & 0b111111, 0b110001)
        self.assertEqual(beats[0].null & 0b110001, 0b100001)

    def test_padding_after_last_terminator(self):
        beats = encode_batch([Record(b"a|b")], padding=b"||||")
        self.assertEqual(beats[0].data[4:8], b"||||")
        self.assertEqual(decode_stream(beats), [[Record(b"a|b")]])
        with self.assertRaises(ValueError):
            encode_batch([Record(b"x" * 20)], padding=b"|" * 12)

    def test_tlast_beat_without_terminator(self):
        lone = padding_beat(b"|" * 32)
        following = encode_batch([Record(b"|a|b")])
        self.assertEqual(decode_stream([lone] + following), [[], [Record(b"|a|b")]])
        result = lane_model([lone] + following, Config.make(b"||", 2))
        self.assertEqual(bytes(result.values), b"")
        self.assertEqual(result.offsets, [Offset(0, False, True)])
        unterminated = Beat(b"abc" + bytes(29), 0, 0, False)
        with self.assertRaises(ValueError):
            decode_stream([unterminated, lone])

    def test_null_only_batch(self):
        values, offsets = batch_results([Record(b"", True)] * 3, Config.make(b",", 2))
        self.assertEqual(values, b"")
        self.assertEqual(offsets, [Offset(0, True, False), Offset(0, True, False), Offset(0, True, True)])

    def test_terminator_beats(self):
        records = [Record(b"x" * 31), Record(b""), Record(b"y" * 40)]
        self.assertEqual(record_beats(records), [0, 1, 2])

    def test_invalid_configs(self):
        self.assertFalse(Config.make(b",", 0).valid)
        self.assertFalse(Config.make(b",", 1, enable=0).valid)
        self.assertFalse(Config(ord(","), 0, 5, 1, 1).valid)
        self.assertEqual(lane_model(encode_batch([Record(b"a")]), Config.make(b",", 0)).offsets, [])

    def test_merged_split(self):
        lanes = split_merged([(3, b"abcdef", 0b111), (1, b"xy", 0b1), (3, b"gh", 0b11)],
                             [(3, [3, 5], 0xFF, 0x200), (1, [1], 0xF, 0x100)])
        self.assertEqual(bytes(lanes[3].values), b"abcgh")
        self.assertEqual(lanes[3].offsets, [Offset(3, False, False), Offset(5, False, True)])
        self.assertEqual(bytes(lanes[1].values), b"x")
        with self.assertRaises(ValueError):
            split_merged([(0, b"ab", 0b10)], [])


if __name__ == "__main__":
    unittest.main()
