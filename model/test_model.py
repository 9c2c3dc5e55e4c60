import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bbe_model import (ALL_ONES, RESET_DEFMASK, BbeModel, clamp_vector, decode_result,
                       effective_default, lowest, majority, one_pass, pack_descriptor,
                       pack_result, pack_tag, run_block, unpack_descriptor, unpack_window,
                       window_beats)
import gen_cases

HERE = os.path.dirname(os.path.abspath(__file__))
LEFT_HALF = 0x0F0F0F0F0F0F0F0F


def column_errors(values):
    """64 errors that depend on the column only."""
    return [values[n % 8] for n in range(64)]


def flat_window(level=0):
    return [[level] * 48 for _ in range(24)], [[level] * 8 for _ in range(8)]


class Stream:
    """Feeds a model with windows of constant pixels."""

    def __init__(self, model=None):
        self.model = model or BbeModel()

    def window(self, tag, beats=76, last_at=None, level=0):
        window, block = flat_window(level)
        payloads = window_beats(window, block)
        last_at = beats - 1 if last_at is None else last_at
        for index in range(beats):
            self.model.beat(int(index == last_at), tag, payloads[min(index, 75)])

    def descriptor(self, tag, vectors=((0, 0),) * 6):
        self.model.descriptor(pack_descriptor(tag, list(vectors)))

    def block(self, frame, row, column, **options):
        tag = pack_tag(frame, row, column)
        self.window(tag, **options)
        self.descriptor(tag)

    def placed(self):
        return [(decode_result(word)["row"], decode_result(word)["column"]) for word in self.model.results]

    def counters(self):
        return self.model.counters.as_tuple()


class WindowLayout(unittest.TestCase):
    def test_beats_follow_interface_table(self):
        window = [[(7 * x + 3 * y) & 0xFF for x in range(48)] for y in range(24)]
        block = [[(11 * c + 5 * r + 1) & 0xFF for c in range(8)] for r in range(8)]
        beats = window_beats(window, block)
        self.assertEqual(len(beats), 76)
        # beat 4 is line y = -7, pixels x = 0 to 15
        self.assertEqual(beats[4] & 0xFF, window[-7 + 8][0 + 16])
        self.assertEqual(beats[4] >> 120, window[-7 + 8][15 + 16])
        # beat 71 is line y = 15, pixels x = 16 to 31
        self.assertEqual(beats[71] >> 8 & 0xFF, window[15 + 8][17 + 16])
        # beat 73 holds rows 2 and 3
        self.assertEqual(beats[73] >> 8 * 5 & 0xFF, block[2][5])
        self.assertEqual(beats[73] >> (64 + 8 * 6) & 0xFF, block[3][6])
        self.assertEqual(unpack_window(beats), (window, block))


class Vectors(unittest.TestCase):
    def test_descriptor_fields(self):
        vectors = [(-32, -16), (31, 15), (16, 8), (-16, -8), (0, 0), (-1, 1)]
        word = pack_descriptor(pack_tag(7, 8, 9), vectors)
        self.assertEqual(word & 0xFFFFFF, 0x090807)
        self.assertEqual(word >> 24 & 0x7FF, 0b10000_100000)
        self.assertEqual(word >> 79, 0b00001_111111)
        self.assertEqual(unpack_descriptor(word), (0x090807, vectors))

    def test_clamp(self):
        self.assertEqual(clamp_vector(25, 12), (16, 8))
        self.assertEqual(clamp_vector(-32, -16), (-16, -8))
        self.assertEqual(clamp_vector(-17, 9), (-16, 8))
        self.assertEqual(clamp_vector(16, -8), (16, -8))

    def test_result_fields(self):
        word = pack_result(0x8000000000000001, (-16, 8), (3, -2), 134, 239, 3, 6, 7, True, False)
        self.assertEqual(word >> 64 & 0x7FF, 0b01000_110000)
        self.assertEqual(word >> 75 & 0x7FF, 0b11110_000011)
        self.assertEqual(word >> 86 & 0xFF, 134)
        self.assertEqual(word >> 94 & 0xFF, 239)
        self.assertEqual(word >> 102 & 3, 3)
        self.assertEqual(word >> 104 & 7, 6)
        self.assertEqual(word >> 107 & 7, 7)
        self.assertEqual(word >> 110, 1)


class Majority(unittest.TestCase):
    def test_corner_needs_replication(self):
        # a corner pixel with one horizontal neighbor gets 4 + 2 votes, its neighbor only 2 + 2
        self.assertEqual(majority(0b11), 0b01)
        self.assertEqual(majority(0b1), 0)

    def test_top_row_survives(self):
        # row 0 is counted twice at the top edge, so 6 votes
        self.assertEqual(majority(0xFF), 0xFF)

    def test_single_pixel_removed(self):
        self.assertEqual(majority(1 << 27), 0)
        self.assertEqual(majority(ALL_ONES & ~(1 << 27)), ALL_ONES)

    def test_left_columns(self):
        self.assertEqual(majority(0x1F1F1F1F1F1F1F1F), 0x1F1F1F1F1F1F1F1F)
        self.assertEqual(majority(0x0101010101010101), 0x0101010101010101)


class Pass(unittest.TestCase):
    def candidates(self):
        errors = [column_errors([50] * 8) for _ in range(8)]
        errors[2] = column_errors([0, 0, 0, 0, 10, 10, 10, 10])
        errors[5] = column_errors([10, 10, 10, 10, 0, 0, 0, 0])
        return errors

    def test_two_regions(self):
        foreground, background, mask, _ = one_pass(self.candidates(), LEFT_HALF)
        self.assertEqual((foreground, background, mask), (2, 5, LEFT_HALF))

    def test_selection_ties_to_lower_index(self):
        errors = self.candidates()
        errors[6] = list(errors[5])
        errors[1] = list(errors[2])
        foreground, background, _, _ = one_pass(errors, LEFT_HALF)
        self.assertEqual((foreground, background), (1, 5))
        self.assertEqual(lowest([4, 2, 9, 2, 2]), 1)

    def test_assignment_ties_to_foreground(self):
        errors = self.candidates()
        errors[5] = column_errors([10, 10, 10, 10, 10, 0, 0, 0])
        _, _, mask, _ = one_pass(errors, LEFT_HALF)
        self.assertEqual(mask, 0x1F1F1F1F1F1F1F1F)

    def test_equal_candidates_give_all_ones(self):
        errors = self.candidates()
        errors[1] = column_errors([0] * 8)
        foreground, background, mask, _ = one_pass(errors, LEFT_HALF)
        self.assertEqual((foreground, background, mask), (1, 1, ALL_ONES))


class OneSided(unittest.TestCase):
    def test_effective_default(self):
        self.assertEqual(effective_default(ALL_ONES), RESET_DEFMASK)
        self.assertEqual(effective_default(0), RESET_DEFMASK)
        self.assertEqual(effective_default(0x00000000FFFFFFFF), 0x00000000FFFFFFFF)

    def test_every_pass_starts_two_sided(self):
        window, block = flat_window()
        block[0][0] = 200
        candidates = [(0, 0)] * 8
        _, _, mask, passes, _, trace = run_block(window, block, candidates, ALL_ONES, 255, 3, ALL_ONES)
        self.assertEqual(passes, 3)
        self.assertEqual([step[0] for step in trace], [RESET_DEFMASK] * 3)
        self.assertEqual(mask, ALL_ONES)

    def test_zero_passes_run_one(self):
        window, block = flat_window()
        _, _, _, passes, _, trace = run_block(window, block, [(0, 0)] * 8, LEFT_HALF, 255, 0, LEFT_HALF)
        self.assertEqual((passes, len(trace)), (1, 1))

    def test_one_sided_mask_above(self):
        stream = Stream(BbeModel(defmask=0x00000000FFFFFFFF))
        stream.block(1, 4, 9)
        stream.block(1, 5, 9)
        first, second = [decode_result(word) for word in stream.model.results]
        self.assertEqual(first["mask"], ALL_ONES)
        self.assertEqual((first["above_valid"], first["default_start"]), (0, 1))
        self.assertEqual((second["above_valid"], second["default_start"]), (1, 1))
        start_mask = stream.model.events[-1][4][0][0]
        self.assertEqual(start_mask, 0x00000000FFFFFFFF)


class EntryAbove(unittest.TestCase):
    def above(self, stream):
        return [decode_result(word)["above_valid"] for word in stream.model.results]

    def test_row_and_flag(self):
        stream = Stream()
        stream.block(3, 0, 5)
        stream.block(3, 1, 5)
        stream.block(3, 3, 5)
        stream.block(3, 0, 245)
        stream.block(3, 1, 245)
        self.assertEqual(self.above(stream), [0, 1, 0, 0, 0])

    def test_new_frame_clears(self):
        stream = Stream()
        stream.block(3, 0, 5)
        stream.block(4, 2, 9)
        stream.block(4, 1, 5)
        stream.block(5, 7, 9)
        stream.block(5, 2, 5)
        self.assertEqual(self.above(stream), [0, 0, 0, 0, 0])

    def test_rst_n_clears(self):
        stream = Stream()
        stream.block(3, 0, 5)
        stream.model.reset_clk()
        stream.block(3, 1, 5)
        stream.block(3, 2, 5)
        self.assertEqual(self.above(stream), [0, 0, 1])

    def test_candidates_from_above(self):
        stream = Stream()
        stream.block(3, 0, 5)
        stream.block(3, 1, 5)
        candidates = stream.model.events[-1][2]
        self.assertEqual(candidates[6:], [(0, 0), (0, 0)])


class Framing(unittest.TestCase):
    def test_lengths(self):
        stream = Stream()
        tag = pack_tag(1, 0, 0)
        stream.descriptor(tag)
        stream.window(tag, beats=75)
        stream.window(tag, beats=77)
        self.assertEqual(stream.counters(), (0, 2, 0))
        stream.window(tag)
        self.assertEqual(stream.counters(), (1, 2, 0))

    def test_full_length_without_last(self):
        stream = Stream()
        stream.window(pack_tag(1, 0, 0), beats=76, last_at=-1)
        stream.block(1, 0, 1)
        self.assertEqual(stream.counters(), (1, 1, 0))

    def test_tag_change(self):
        stream = Stream()
        stream.window(pack_tag(1, 0, 0), beats=40, last_at=-1)
        stream.block(1, 0, 1)
        self.assertEqual(stream.counters(), (1, 1, 0))
        self.assertEqual(stream.placed(), [(0, 1)])

    def test_cut_window_after_rst_n(self):
        stream = Stream()
        cut = pack_tag(9, 2, 4)
        stream.block(9, 2, 3)
        stream.window(cut, beats=40, last_at=-1)
        stream.model.reset_clk()
        stream.window(cut, beats=36)
        stream.descriptor(cut)
        self.assertEqual(stream.counters(), (0, 1, 0))
        stream.block(9, 2, 5)
        self.assertEqual(stream.counters(), (1, 1, 1))
        self.assertEqual(stream.placed(), [(2, 3), (2, 5)])


class AgeRule(unittest.TestCase):
    def pair(self, window_tag, descriptor_tag):
        stream = Stream()
        stream.window(pack_tag(*window_tag))
        stream.descriptor(pack_tag(*descriptor_tag))
        return stream

    def test_window_older(self):
        stream = self.pair((5, 1, 2), (5, 1, 3))
        self.assertEqual(stream.counters(), (0, 1, 0))

    def test_descriptor_older_then_next(self):
        stream = self.pair((5, 1, 2), (5, 0, 200))
        self.assertEqual(stream.counters(), (0, 0, 1))
        stream.descriptor(pack_tag(5, 1, 2))
        self.assertEqual(stream.counters(), (1, 0, 1))

    def test_row_before_column(self):
        stream = self.pair((5, 2, 0), (5, 1, 9))
        self.assertEqual(stream.counters(), (0, 0, 1))

    def test_frames_one_apart(self):
        self.assertEqual(self.pair((6, 0, 0), (5, 9, 9)).counters(), (0, 0, 1))
        self.assertEqual(self.pair((5, 9, 9), (6, 0, 0)).counters(), (0, 1, 0))

    def test_frame_wrap(self):
        self.assertEqual(self.pair((0, 0, 0), (255, 9, 9)).counters(), (0, 0, 1))
        self.assertEqual(self.pair((255, 9, 9), (0, 0, 0)).counters(), (0, 1, 0))

    def test_frame_gap_drops_both(self):
        stream = self.pair((5, 1, 2), (7, 1, 2))
        self.assertEqual(stream.counters(), (0, 1, 1))
        stream.block(5, 1, 3)
        self.assertEqual(stream.counters(), (1, 1, 1))
        self.assertEqual(self.pair((200, 0, 0), (5, 0, 0)).counters(), (0, 1, 1))

    def test_window_waits_for_descriptor(self):
        stream = Stream()
        stream.window(pack_tag(5, 1, 2))
        self.assertEqual(stream.counters(), (0, 0, 0))
        stream.descriptor(pack_tag(5, 1, 2))
        self.assertEqual(stream.counters(), (1, 0, 0))


class Generator(unittest.TestCase):
    def test_adder_tree_is_majority(self):
        votes = [sum(1 << pattern for pattern in range(512) if pattern >> i & 1) for i in range(9)]
        output = gen_cases.MajorityTree().output(votes)
        for pattern in range(512):
            self.assertEqual(output >> pattern & 1, int(bin(pattern).count("1") >= 5))

    def test_vote_cells_follow_model(self):
        rng = random.Random(3)
        for _ in range(20):
            assign = rng.getrandbits(64)
            self.assertEqual(gen_cases.quick_majority(assign), majority(assign))

    def test_single_pixel_walks(self):
        walks = gen_cases.single_pixel_walks(35)
        self.assertEqual(set().union(*walks), set(range(64)))
        self.assertEqual(sorted(walk[-1] for walk in walks), list(gen_cases.CORNERS))
        for walk in walks:
            for start, target in zip(walk, walk[1:]):
                chosen = gen_cases.single_pixel_set(start, target)
                self.assertTrue(chosen >> start & 1)
                self.assertEqual(majority(chosen), 1 << target)


class Cases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        cases = os.path.join(HERE, "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), scratch],
                           check=True, stdout=subprocess.DEVNULL)
            names = sorted(name for name in os.listdir(scratch))
            self.assertTrue(names)
            match, mismatch, errors = filecmp.cmpfiles(scratch, cases, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))


if __name__ == "__main__":
    unittest.main()
