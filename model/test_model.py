# ============================================================================
# test_model.py  Known answers and cross-checks of the model
# ============================================================================

import contextlib
import io
import math
import random
import tempfile
import unittest

from model import ecf_model as model
from model import gen_cases
from model.ecf_model import Constituent, Counters, Jet, Registers

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def evaluate(constituents, tag=0, registers=None):
    return model.evaluate_jet(Jet(tag, 0, len(constituents), list(constituents)), registers)


def stream(*groups):
    beats = []
    for group in groups:
        beats.extend(group)
    return beats


def header(count, tag=0):
    return [model.header_beat(count, tag)]


def beats_of(constituents):
    return [model.constituent_beat(constituent) for constituent in constituents]


PASS_FIELDS = (1 << 3) | (1 << 2)


def unpack_fields(word, *names):
    fields = model.unpack_result(word)
    return tuple(fields[name] for name in names)


def triangle():
    return [Constituent(800, 0, 0), Constituent(400, 20, 10), Constituent(200, -10, 250)]


def grid_jet(pts):
    places = [(eta, phi) for eta in (-128, -64, 0, 64) for phi in (0, 64, 128, 192)]
    return [Constituent(pt, eta, phi) for pt, (eta, phi) in zip(pts, places)]


def exact_log_d2(constituents, scaled=False):
    pts = [constituent.pt for constituent in constituents]
    pt_total = sum(pts)
    e3_pts = pts
    if scaled:
        scale = model.pt_scale(pt_total)
        e3_pts = [model.pt_operand(pt, scale) << scale for pt in pts]

    e3 = 0
    for i, j, k in model.TRIPLE_LIST:
        if k < len(constituents):
            e3 += e3_pts[i] * e3_pts[j] * e3_pts[k] \
                * model.pair_distance(constituents[i], constituents[j]) \
                * model.pair_distance(constituents[i], constituents[k]) \
                * model.pair_distance(constituents[j], constituents[k])
    e2 = model.e2_sum(constituents)
    return math.log2(e3) + 3 * math.log2(pt_total) - 3 * math.log2(e2)


# ----------------------------------------------------------------------------
# Hand-worked jets
# ----------------------------------------------------------------------------
class HandWorkedJet(unittest.TestCase):

    def test_pairs(self):
        first, second, third = triangle()
        self.assertEqual(model.pair_delta(first, second), (-20, -10))
        self.assertEqual(model.pair_delta(first, third), (10, 6))
        self.assertEqual(model.pair_delta(second, third), (30, 16))
        self.assertEqual(model.pair_distance(first, second), 400 + 100)
        self.assertEqual(model.pair_distance(first, third), 100 + 36)
        self.assertEqual(model.pair_distance(second, third), 900 + 256)

    def test_e2_and_pt_sum(self):
        self.assertEqual(model.e2_sum(triangle()), 800 * 400 * 500 + 800 * 200 * 136 + 400 * 200 * 1156)
        self.assertEqual(model.e2_sum(triangle()), 274240000)
        self.assertEqual(model.pt_sum(triangle()), 1400)

    def test_operands(self):
        self.assertEqual(model.pt_scale(1400), 3)
        self.assertEqual([model.pt_operand(pt, 3) for pt in (800, 400, 200)], [100, 50, 25])
        self.assertEqual(model.pt_operand(803, 3), 100)
        self.assertEqual(model.pt_operand(804, 3), 101)

    def test_e3_steps(self):
        self.assertEqual(model.n12(500 * 136), (2125, 5))
        self.assertEqual(model.n12(100 * 50 * 25), (3906, 5))
        self.assertEqual(model.n12(2125 * 1156), (2398, 10))
        self.assertEqual(2398 * 3906, 9366588)
        self.assertEqual((9366588 << (5 + 10 + 5)) >> 18, 9366588 << 2)
        self.assertEqual(model.triple_term(500, 136, 1156, 800, 400, 200, 3), 37466352)
        self.assertEqual(model.e3_sum(triangle()), 37466352)

    def test_logs_and_ratio(self):
        self.assertEqual(model.FRACTION_TABLE[14], 38)
        self.assertEqual(model.FRACTION_TABLE[47], 116)
        self.assertEqual(model.FRACTION_TABLE[2], 6)
        self.assertEqual(model.log2_table(37466352), 256 * 25 + 38)
        self.assertEqual(model.log2_table(1400), 256 * 10 + 116)
        self.assertEqual(model.log2_table(274240000), 256 * 28 + 6)
        self.assertEqual(model.d2_offset(1400), (18 + 9) * 256)
        self.assertEqual(model.d2_log(37466352, 1400, 274240000), 6438 + 6912 + 3 * 2676 - 3 * 7174)
        self.assertEqual(model.d2_log(37466352, 1400, 274240000), -144)
        self.assertEqual(model.d2_clamp(-144), -18)

    def test_result_word(self):
        result = evaluate(triangle(), tag=0x5A)
        self.assertEqual((result.d2, result.pt_bin, result.d2_pass, result.empty), (-18, 3, True, False))
        self.assertEqual(result.word, (0x5A << 24) | ((1024 - 18) << 14) | (1 << 3))
        self.assertEqual(result.word, 0x5AFB8008)

    def test_soft_jet_keeps_its_e3(self):
        jet = [Constituent(40, 2, 10), Constituent(20, 0, 12), Constituent(12, -1, 9)]
        self.assertEqual([model.pair_distance(jet[0], jet[1]),
                          model.pair_distance(jet[0], jet[2]),
                          model.pair_distance(jet[1], jet[2])], [8, 10, 10])
        self.assertEqual(model.e2_sum(jet), 40 * 20 * 8 + 40 * 12 * 10 + 20 * 12 * 10)
        self.assertEqual(model.pt_scale(72), 0)
        self.assertEqual(model.n12(40 * 20 * 12), (2400, 2))
        self.assertEqual(model.triple_term(8, 10, 10, 40, 20, 12, 0), ((80 * 10 * 2400) << 2) >> 18)
        self.assertEqual(model.e3_sum(jet), 29)
        self.assertEqual([model.log2_table(29), model.log2_table(72), model.log2_table(13600)],
                         [256 * 4 + 220, 256 * 6 + 44, 256 * 13 + 186])
        self.assertEqual(model.d2_log(29, 72, 13600), 1244 + 4608 + 3 * 1580 - 3 * 3514)
        result = evaluate(jet, tag=7)
        self.assertEqual((result.log_value, result.d2, result.pt_bin, result.d2_pass), (50, 6, 0, True))
        self.assertEqual(result.word, 0x07018008)


# ----------------------------------------------------------------------------
# Pair quantities
# ----------------------------------------------------------------------------
class PairQuantities(unittest.TestCase):

    def test_phi_wrap(self):
        self.assertEqual(model.pair_delta(Constituent(1, 0, 250), Constituent(1, 0, 5)), (0, -11))
        self.assertEqual(model.pair_delta(Constituent(1, 0, 5), Constituent(1, 0, 250)), (0, 11))
        self.assertEqual(model.pair_delta(Constituent(1, 0, 255), Constituent(1, 0, 0)), (0, -1))
        self.assertEqual(model.pair_delta(Constituent(1, 0, 0), Constituent(1, 0, 128)), (0, -128))
        self.assertEqual(model.pair_delta(Constituent(1, 0, 128), Constituent(1, 0, 0)), (0, -128))
        self.assertEqual(model.pair_distance(Constituent(1, 3, 250), Constituent(1, 0, 5)), 9 + 121)

    def test_distance_saturates(self):
        self.assertEqual(model.pair_delta(Constituent(1, 127, 0), Constituent(1, -128, 0)), (255, 0))
        self.assertEqual(model.pair_distance(Constituent(1, 127, 0), Constituent(1, -128, 128)), 4095)
        self.assertEqual(model.pair_distance(Constituent(1, 64, 0), Constituent(1, 0, 0)), 4095)
        self.assertEqual(model.pair_distance(Constituent(1, 63, 10), Constituent(1, 0, 0)), 4069)
        self.assertEqual(model.pair_distance(Constituent(1, 63, 0), Constituent(1, 0, 9)), 4050)

    def test_table_layout(self):
        self.assertEqual(model.pair_location(0, 1), (0, 0))
        self.assertEqual(model.pair_location(0, 2), (0, 1))
        self.assertEqual(model.pair_location(1, 2), (1, 0))
        self.assertEqual(model.pair_location(14, 15), (59, 1))
        entry = model.pair_entry(Constituent(1023, 0, 0), Constituent(5, 1, 1))
        self.assertEqual(entry, (2 << 20) | (1023 << 10) | 5)
        table = model.pair_table([Constituent(index, index, 0) for index in range(16)])
        self.assertEqual(len(table), model.PAIRS)
        self.assertEqual({word for word, half in table}, set(range(model.PAIR_WORDS)))


# ----------------------------------------------------------------------------
# Triple terms
# ----------------------------------------------------------------------------
class TripleTerms(unittest.TestCase):

    def test_n12(self):
        self.assertEqual(model.n12(0), (0, 0))
        self.assertEqual(model.n12(4095), (4095, 0))
        self.assertEqual(model.n12(4096), (2048, 1))
        self.assertEqual(model.n12(8191), (4095, 1))
        self.assertEqual(model.n12((1 << 24) - 1), (4095, 12))
        self.assertEqual(model.n12(68000), (2125, 5))

    def test_scale(self):
        self.assertEqual([model.pt_scale(pt) for pt in (0, 1, 255, 256, 511, 512, 8191, 8192, 16368)],
                         [0, 0, 0, 1, 1, 2, 5, 6, 6])

    def test_operand_rounds_half_up(self):
        self.assertEqual([model.pt_operand(pt, 6) for pt in (0, 31, 32, 95, 96, 1023)], [0, 0, 1, 1, 2, 16])
        self.assertEqual([model.pt_operand(pt, 1) for pt in (0, 1, 2, 3, 508, 509)], [0, 1, 1, 2, 254, 255])
        self.assertEqual([model.pt_operand(pt, 0) for pt in (0, 1, 200, 255)], [0, 1, 200, 255])

    def test_operand_is_capped(self):
        self.assertEqual([model.pt_operand(pt, 2) for pt in (1017, 1018, 1021, 1022, 1023)],
                         [254, 255, 255, 255, 255])
        self.assertEqual(model.pt_operand(511, 1), 255)
        self.assertEqual(model.triple_term(3000, 3000, 3000, 1023, 1023, 1023, 2),
                         model.triple_term(3000, 3000, 3000, 1018, 1018, 1018, 2))

    def test_soft_operands(self):
        self.assertEqual(model.triple_term(4095, 4095, 4095, 1023, 1023, 31, 6), 0)
        self.assertEqual(model.triple_term(2000, 2000, 2000, 1023, 1023, 32, 6),
                         model.triple_term(2000, 2000, 2000, 1008, 1000, 95, 6))
        self.assertNotEqual(model.triple_term(2000, 2000, 2000, 1023, 1023, 96, 6),
                            model.triple_term(2000, 2000, 2000, 1023, 1023, 95, 6))

    def test_triple_order(self):
        self.assertEqual(len(model.TRIPLE_LIST), 560)
        self.assertEqual(model.TRIPLE_LIST[:3], [(0, 1, 2), (0, 1, 3), (0, 1, 4)])
        self.assertEqual(model.TRIPLE_LIST[14], (0, 2, 3))
        self.assertEqual(model.TRIPLE_LIST[-1], (13, 14, 15))


# ----------------------------------------------------------------------------
# E3 width
# ----------------------------------------------------------------------------
# Rounding adds at most half a step to each operand, so the 16 operands of a
# jet sum to at most (2**(r + 8) - 1 + 16 * 2**(r - 1)) >> r = 263 (255 at
# r = 0). The sum of
# a_i * a_j * a_k over triples is largest for operands as equal as possible,
# and every w is at most 4095, which bounds E3 below 2**40.
OPERAND_SUM_LIMIT = 263
E3_LIMIT          = 1 << 40


class E3Width(unittest.TestCase):

    def test_rounding_adds_at_most_half_a_step(self):
        for scale in range(7):
            half = (1 << scale) >> 1
            for pt in range(1024):
                self.assertLessEqual(model.pt_operand(pt, scale) << scale, pt + half, (pt, scale))

    def test_operand_sum(self):
        for scale in range(7):
            largest_pt_total = (1 << (scale + 8)) - 1
            largest_sum = (largest_pt_total + 16 * ((1 << scale) >> 1)) >> scale
            self.assertEqual(largest_sum, 255 if scale == 0 else OPERAND_SUM_LIMIT)

    def test_bound(self):
        operands = [17] * 7 + [16] * 9
        self.assertEqual(sum(operands), OPERAND_SUM_LIMIT)
        largest_product_sum = sum(operands[i] * operands[j] * operands[k] for i, j, k in model.TRIPLE_LIST)
        self.assertEqual(largest_product_sum, 2486659)
        self.assertLess((largest_product_sum * 4095 ** 3) >> model.TERM_SHIFT, E3_LIMIT)

    def test_sixteen_hardest_constituents(self):
        grid = grid_jet([1023] * 16)
        self.assertEqual(model.pt_sum(grid), 16368)
        self.assertEqual(model.pt_operand(1023, model.pt_scale(16368)), 16)
        self.assertEqual(model.n12(16 * 16 * 16), (2048, 1))
        self.assertEqual(model.n12(4095 * 4095), (4094, 12))
        self.assertEqual(model.n12(4094 * 4095), (4093, 12))
        self.assertEqual(model.triple_term(4095, 4095, 4095, 1023, 1023, 1023, 6), (4093 * 2048) << 7)
        self.assertEqual(model.e2_sum(grid), 120 * 1023 * 1023 * 4095)
        self.assertEqual(model.e3_sum(grid), 560 * ((4093 * 2048) << 7))
        self.assertEqual(model.e3_sum(grid), 600855019520)
        self.assertLess(model.e2_sum(grid), 1 << 39)
        self.assertLess(model.e3_sum(grid), E3_LIMIT)

    def test_largest_operand_sum(self):
        jet = grid_jet([528] * 7 + [496] * 9)
        scale = model.pt_scale(model.pt_sum(jet))
        self.assertEqual((model.pt_sum(jet), scale), (8160, 5))
        self.assertEqual([model.pt_operand(constituent.pt, scale) for constituent in jet], [17] * 7 + [16] * 9)
        self.assertEqual(model.e3_sum(jet), 651376130048)
        self.assertLess(model.e3_sum(jet), E3_LIMIT)
        self.assertGreater(model.e3_sum(jet), model.e3_sum(grid_jet([1023] * 16)))

    def test_capped_operand_leaves_the_rest_zero(self):
        capped_scales = set()
        for scale in range(1, 7):
            half = (1 << scale) >> 1
            for pt in range(max(0, (256 << scale) - half), min(1024, 1 << (scale + 8))):
                rest = (1 << (scale + 8)) - 1 - pt
                self.assertEqual(model.pt_operand(rest, scale), 0, (pt, scale))
                capped_scales.add(scale)
        self.assertEqual(capped_scales, {1, 2})

        jet = grid_jet([1022, 1] + [0] * 14)
        self.assertEqual(model.pt_operand(1022, model.pt_scale(1023)), 255)
        self.assertEqual(model.e3_sum(jet), 0)
        self.assertTrue(evaluate(jet).empty)

    def test_one_constituent_carries_the_jet(self):
        jet = grid_jet([1018, 2, 2, 1] + [0] * 12)
        scale = model.pt_scale(model.pt_sum(jet))
        self.assertEqual((model.pt_sum(jet), scale), (1023, 2))
        self.assertEqual([model.pt_operand(constituent.pt, scale) for constituent in jet[:4]], [255, 1, 1, 0])
        self.assertEqual(model.n12(255), (255, 0))
        self.assertEqual(model.e3_sum(jet), (4093 * 255) << 6)
        self.assertLess(model.e3_sum(jet), E3_LIMIT)


# ----------------------------------------------------------------------------
# Lane split
# ----------------------------------------------------------------------------
class LaneSplit(unittest.TestCase):

    def test_slices_cover_every_triple_once(self):
        expected = {4: [140] * 4, 5: [112] * 5, 6: [94] * 5 + [90]}
        for lanes in model.LANES_RANGE:
            slices = model.lane_slices(lanes)
            self.assertEqual([len(triples) for triples in slices], expected[lanes])
            covered = [index for triples in slices for index in triples]
            self.assertEqual(covered, list(range(model.TRIPLES)))

    def test_sum_does_not_depend_on_lanes(self):
        rng = random.Random(11)
        jets = [grid_jet([1023] * 16), grid_jet([528] * 7 + [496] * 9)]
        for number in range(80):
            size = 3 + number % 14
            jets.append(gen_cases.realistic_jet(rng, size, gen_cases.STYLES[number % len(gen_cases.STYLES)]))

        scales = set()
        for jet in jets:
            scales.add(model.pt_scale(model.pt_sum(jet)))
            totals = {lanes: sum(model.e3_lane_partials(jet, lanes)) for lanes in model.LANES_RANGE}
            self.assertEqual(len(set(totals.values())), 1, totals)
            self.assertEqual(totals[5], model.e3_sum(jet))
        self.assertEqual(scales, set(range(7)))

    def test_lanes_use_the_jet_scale(self):
        term = (4093 * 2048) << 7
        self.assertEqual(model.e3_lane_partials(grid_jet([1023] * 16), 5), [112 * term] * 5)
        self.assertEqual(model.e3_lane_partials(grid_jet([1023] * 16), 6), [94 * term] * 5 + [90 * term])

    def test_partials_of_short_jet(self):
        partials = model.e3_lane_partials(triangle(), 5)
        self.assertEqual(partials, [37466352, 0, 0, 0, 0])


# ----------------------------------------------------------------------------
# Log tables and ratio
# ----------------------------------------------------------------------------
class LogAndRatio(unittest.TestCase):

    def test_fraction_table_ends(self):
        self.assertEqual(model.FRACTION_TABLE[0], 0)
        self.assertEqual(model.FRACTION_TABLE[127], 255)
        self.assertEqual(model.FRACTION_TABLE[64], 150)
        rounded = [math.floor(256 * math.log2(1 + mantissa / 128) + 0.5) for mantissa in range(128)]
        self.assertEqual(model.FRACTION_TABLE, rounded)

    def test_log_values(self):
        self.assertEqual(model.log2_table(0), 0)
        self.assertEqual(model.log2_table(1), 0)
        self.assertEqual(model.log2_table(2), 256)
        self.assertEqual(model.log2_table(3), 256 + 150)
        self.assertEqual(model.log2_table(128), 7 * 256)
        self.assertEqual(model.log2_table(255), 7 * 256 + 255)
        self.assertEqual(model.log2_table(256), 8 * 256)
        self.assertEqual(model.log2_table(511), 8 * 256 + 255)
        self.assertEqual(model.log2_table(1 << 39), 39 * 256)
        self.assertEqual(model.log2_table((1 << 40) - 1), 39 * 256 + 255)

    def test_clamp(self):
        self.assertEqual(model.d2_clamp(4087), 510)
        self.assertEqual(model.d2_clamp(4088), 511)
        self.assertEqual(model.d2_clamp(30204), 511)
        self.assertEqual(model.d2_clamp(-1), -1)
        self.assertEqual(model.d2_clamp(-9), -2)
        self.assertEqual(model.d2_clamp(-4096), -512)
        self.assertEqual(model.d2_clamp(-4097), -512)
        self.assertEqual(model.d2_log((1 << 40) - 1, 16368, 1), 10239 + (18 + 18) * 256 + 3 * 3583)
        self.assertEqual(model.d2_clamp(model.d2_log((1 << 40) - 1, 16368, 1)), 511)
        self.assertEqual(model.d2_log(1, 1, (1 << 39) - 1), 18 * 256 - 3 * 9983)
        self.assertEqual(model.d2_clamp(model.d2_log(1, 1, (1 << 39) - 1)), -512)

    def test_clamp_from_a_jet(self):
        prongs = [Constituent(527, 10, 20)] * 8 + [Constituent(527, 10, 84)] * 7
        jet = prongs + [Constituent(16, 11, 20)]
        self.assertEqual((model.pt_sum(jet), model.pt_operand(527, 5), model.pt_operand(16, 5)), (7921, 16, 1))
        self.assertEqual(model.triple_term(4095, 1, 4095, 527, 527, 16, 5), (4094 * 256) >> 6)
        self.assertEqual(model.e3_sum(jet), 56 * 16376)
        self.assertEqual(model.e2_sum(jet), 56 * 527 * 527 * 4095 + 8 * 16 * 527 + 7 * 16 * 527 * 4095)
        result = evaluate(jet)
        self.assertEqual(result.log_value, 5069 + (18 + 15) * 256 + 3 * 3315 - 3 * 9189)
        self.assertEqual(result.log_value >> 3, -514)
        self.assertEqual(result.d2, -512)
        self.assertEqual(model.unpack_result(result.word)["d2"], -512)

    def test_bins_and_thresholds(self):
        self.assertEqual([model.pt_bin(pt, (200, 400, 800)) for pt in (0, 199, 200, 399, 400, 800, 16383)],
                         [0, 0, 1, 1, 2, 3, 3])
        registers = Registers((200, 400, 1400), (16, 16, 0x3EE, -17 & 0x3FF))
        result = evaluate(triangle(), registers=registers)
        self.assertEqual((result.pt_bin, result.d2, result.d2_pass), (3, -18, True))
        registers = Registers((200, 400, 1401), (16, 16, 0x3EE, 16))
        result = evaluate(triangle(), registers=registers)
        self.assertEqual((result.pt_bin, result.d2_pass), (2, False))

    def test_empty_has_no_d2(self):
        for jet in ([Constituent(700, -5, 3)] * 5,
                    [Constituent(0, 0, 0), Constituent(0, 10, 10), Constituent(0, 20, 30)],
                    [Constituent(600, 5, 5), Constituent(300, 5, 5), Constituent(200, 20, 30)],
                    [Constituent(1000, 0, 0), Constituent(1000, 40, 0), Constituent(3, 0, 40)]):
            result = evaluate(jet, registers=Registers(d2_thresholds=(511, 511, 511, 511)))
            self.assertTrue(result.empty)
            self.assertEqual(result.word & 0x00FFFFFF, 0b10)


# ----------------------------------------------------------------------------
# Stream rules
# ----------------------------------------------------------------------------
class StreamRules(unittest.TestCase):

    def setUp(self):
        self.jet = triangle()

    def test_ordinary_jets(self):
        outcome = model.run_stream(stream(header(3, 1), beats_of(self.jet), header(0, 2)))
        self.assertEqual(outcome.words(), [0x01FB8008, 0x02000002])
        self.assertEqual((outcome.counters.jet_count, outcome.counters.result_count), (2, 2))
        self.assertEqual(outcome.counters.error_count(), 0)
        self.assertIsNone(outcome.open_jet)

    def test_small_counts_are_empty(self):
        for size in range(3):
            outcome = model.run_stream(stream(header(size, 9), beats_of(self.jet[:size])))
            self.assertEqual(outcome.words(), [(9 << 24) | 0b10])
            self.assertEqual(outcome.counters.error_count(), 0)

    def test_count_above_16(self):
        sixteen = [Constituent(100 + index, index, 3 * index) for index in range(16)]
        extra = beats_of(self.jet[:2])
        outcome = model.run_stream(stream(header(20, 4), beats_of(sixteen), extra, header(3, 5),
                                          beats_of(self.jet)))
        self.assertEqual(len(outcome.results), 2)
        first = outcome.results[0]
        self.assertEqual((len(first.jet.constituents), first.word & 1), (16, 1))
        self.assertEqual(first.word, (evaluate(sixteen, tag=4).word & ~PASS_FIELDS) | 1)
        self.assertEqual(outcome.results[1].word, 0x05FB8008)
        self.assertEqual(outcome.counters.error_count(), (2 << 16) | 1)

    def test_stray_constituent(self):
        outcome = model.run_stream(stream(beats_of(self.jet), header(0, 1), beats_of(self.jet[:1])))
        self.assertEqual(outcome.words(), [0x01000002])
        self.assertEqual(outcome.counters.error_count(), 4 << 16)
        self.assertEqual(outcome.counters.jet_count, 1)

    def test_header_closes_jet(self):
        outcome = model.run_stream(stream(header(8, 1), beats_of(self.jet), header(3, 2), beats_of(self.jet)))
        self.assertEqual(outcome.words(), [0x01FB8001, 0x02FB8008])
        self.assertEqual(outcome.counters.error_count(), 1)

    def test_header_closes_jet_early_with_nothing(self):
        outcome = model.run_stream(stream(header(5, 1), header(2, 2), beats_of(self.jet[:1]), header(0, 3)))
        self.assertEqual(outcome.words(), [0x01000003, 0x02000003, 0x03000002])
        self.assertEqual(outcome.counters.error_count(), 2)

    def test_long_jet_closed_early_counts_once(self):
        outcome = model.run_stream(stream(header(31, 1), beats_of(self.jet), header(0, 2)))
        self.assertEqual(outcome.words(), [0x01FB8001, 0x02000002])
        self.assertEqual(outcome.counters.error_count(), 1)

    def test_reserved_bits_ignored(self):
        plain = stream(header(3, 6), beats_of(self.jet))
        noisy = [model.header_beat(3, 6, rho=0xA5, reserved_high=3, reserved_low=0xFF)]
        noisy += [model.constituent_beat(constituent, 0x1F) for constituent in self.jet]
        self.assertEqual(model.run_stream(noisy).words(), model.run_stream(plain).words())

    def test_open_jet_at_end(self):
        outcome = model.run_stream(stream(header(3, 1), beats_of(self.jet[:2])))
        self.assertEqual(outcome.words(), [])
        self.assertEqual(outcome.counters.jet_count, 1)
        self.assertEqual(len(outcome.open_jet.constituents), 2)

    def test_counters_wrap_and_saturate(self):
        counters = Counters(jet_count=0xFFFFFFFF, result_count=0xFFFFFFFF,
                            malformed_jets=0xFFFF, stray_beats=0xFFFE)
        beats = stream(beats_of(self.jet[:2]), header(4, 1), header(0, 2))
        outcome = model.run_stream(beats, counters=counters)
        self.assertEqual((outcome.counters.jet_count, outcome.counters.result_count), (1, 1))
        self.assertEqual(outcome.counters.error_count(), 0xFFFFFFFF)


# ----------------------------------------------------------------------------
# Error jets never pass
# ----------------------------------------------------------------------------
def edges_for_bin(pt_total, bin_index):
    return tuple(pt_total if index < bin_index else pt_total + 1 for index in range(3))


# The jet's own bin gets a threshold one above its value, every other bin the
# value itself, so the jet passes only in the bin that the edges give it
def thresholds_for_bin(value, bin_index):
    return tuple((value + 1 if index == bin_index else value) & 0x3FF for index in range(4))


def sixteen_jet():
    return [Constituent(100 + index, index, 3 * index) for index in range(16)]


def closed_early(constituents):
    return stream(header(len(constituents) + 5, 1), beats_of(constituents),
                  header(len(constituents), 2), beats_of(constituents))


# Two constituent beats past the 16th arrive where a header is due
def count_above_16(constituents):
    return stream(header(20, 1), beats_of(constituents), beats_of(constituents[:2]),
                  header(16, 2), beats_of(constituents))


class ErrorGate(unittest.TestCase):

    def releases(self, beats, **fields):
        current = model.run_stream(beats, Registers(**fields))
        earlier = model.run_stream(beats, Registers(pass_on_error=True, **fields))
        return current, earlier

    def check_cause(self, constituents, make_stream, strays):
        reference = evaluate(constituents)
        self.assertFalse(reference.empty)
        self.assertLess(reference.d2, model.D2_MAX)
        for bin_index in range(4):
            fields = dict(bin_edges=edges_for_bin(reference.pt_total, bin_index),
                          d2_thresholds=thresholds_for_bin(reference.d2, bin_index))
            current, earlier = self.releases(make_stream(constituents), **fields)
            malformed, twin = current.results
            self.assertEqual((malformed.pt_bin, twin.pt_bin), (bin_index, bin_index))
            self.assertEqual(unpack_fields(malformed.word, "d2", "d2_pass", "empty", "error"),
                             (reference.d2, 0, 0, 1))
            self.assertEqual(unpack_fields(twin.word, "d2", "d2_pass", "empty", "error"),
                             (reference.d2, 1, 0, 0))

            # Releases 1.0 and 1.1 differ in d2_pass alone
            self.assertEqual(earlier.words(), [malformed.word | (1 << 3), twin.word])
            self.assertEqual(current.counters, earlier.counters)
            self.assertEqual((current.counters.jet_count, current.counters.result_count), (2, 2))
            self.assertEqual(current.counters.error_count(), (strays << 16) | 1)

    def test_closed_early_in_every_bin(self):
        self.check_cause(triangle(), closed_early, 0)
        self.check_cause(sixteen_jet()[:15], closed_early, 0)

    def test_count_above_16_in_every_bin(self):
        self.check_cause(sixteen_jet(), count_above_16, 2)

    def test_empty_error_jet_is_unchanged(self):
        beats = stream(header(5, 1), beats_of(triangle()[:2]), header(0, 2))
        current, earlier = self.releases(beats, d2_thresholds=(511,) * 4)
        self.assertEqual(current.words(), [0x01000003, 0x02000002])
        self.assertEqual(earlier.words(), current.words())

    def test_c2_pass_in_every_bin(self):
        reference = evaluate_pileup(triangle())
        for bin_index in range(4):
            registers = {release: pileup(bin_edges=edges_for_bin(1400, bin_index),
                                         d2_thresholds=thresholds_for_bin(reference.d2, bin_index),
                                         c2_thresholds=thresholds_for_bin(reference.c2, bin_index),
                                         pass_on_error=release)
                         for release in (False, True)}
            current = model.run_stream(closed_early(triangle()), registers[False])
            earlier = model.run_stream(closed_early(triangle()), registers[True])
            malformed, twin = current.words()
            self.assertEqual(unpack_fields(malformed, "d2", "c2", "d2_pass", "c2_pass", "error"),
                             (reference.d2, reference.c2, 0, 0, 1))
            self.assertEqual(unpack_fields(twin, "d2", "c2", "d2_pass", "c2_pass", "error"),
                             (reference.d2, reference.c2, 1, 1, 0))
            self.assertEqual(earlier.words(), [malformed | PASS_FIELDS, twin])

    def test_bench_streams_change_in_pass_bits_alone(self):
        cases = ((gen_cases.BEATS_FILE, Registers(), Registers(pass_on_error=True)),
                 (gen_cases.PILEUP_BEATS_FILE, gen_cases.pileup_registers(),
                  gen_cases.pileup_registers(pass_on_error=True)))
        for name, registers, earlier_registers in cases:
            beats = model.read_memory_file(gen_cases.CASES_FOLDER / name)
            current = model.run_stream(beats, registers)
            earlier = model.run_stream(beats, earlier_registers)
            self.assertEqual(current.counters, earlier.counters)
            changed = 0
            for now, before in zip(current.results, earlier.results):
                if now.jet.error:
                    self.assertEqual(now.word, before.word & ~PASS_FIELDS)
                    self.assertEqual(now.word & PASS_FIELDS, 0)
                    changed += now.word != before.word
                else:
                    self.assertEqual(now.word, before.word)
            self.assertGreater(changed, 0, name)

    def test_command_line_switch(self):
        beats = closed_early(triangle())
        with tempfile.TemporaryDirectory() as folder:
            path = f"{folder}/beats.hex"
            with open(path, "w") as handle:
                handle.write(model.format_memory_file("beats.hex", "closed early", beats))
            printed = {}
            for switch in ((), ("--pass-on-error",)):
                output = io.StringIO()
                with contextlib.redirect_stdout(output):
                    model.main([*switch, "--thresholds", "511", "511", "511", "511", "stream", path, "--words"])
                printed[switch] = output.getvalue().split()
        self.assertEqual(printed[()], ["01fb8001", "02fb8008"])
        self.assertEqual(printed[("--pass-on-error",)], ["01fb8009", "02fb8008"])


# ----------------------------------------------------------------------------
# Bench cases
# ----------------------------------------------------------------------------
class BenchCases(unittest.TestCase):

    def test_committed_cases_are_current(self):
        files, outcome = gen_cases.case_files()
        for name, text in files.items():
            with open(gen_cases.CASES_FOLDER / name) as handle:
                self.assertEqual(handle.read(), text, f"{name} is stale, run {gen_cases.GENERATOR}")

    def test_release_1_2_results_follow_from_the_beats(self):
        folder = gen_cases.CASES_FOLDER
        beats = model.read_memory_file(folder / gen_cases.BEATS_FILE)
        results = model.read_memory_file(folder / gen_cases.ECO1_RESULTS_FILE)
        self.assertEqual(model.run_stream(beats).words(), results)
        self.assertNotEqual(results, model.read_memory_file(folder / gen_cases.RESULTS_FILE))

    def test_cases_cover_the_rules(self):
        beats = model.read_memory_file(gen_cases.CASES_FOLDER / gen_cases.BEATS_FILE)
        results = model.read_memory_file(gen_cases.CASES_FOLDER / gen_cases.RESULTS_FILE)
        outcome = model.run_stream(beats, Registers(pass_on_error=True))
        self.assertEqual(outcome.words(), results)

        sizes = {len(result.jet.constituents) for result in outcome.results}
        self.assertEqual(sizes, set(range(17)))
        self.assertIn(-512, {result.d2 for result in outcome.results})
        scales = {model.pt_scale(result.pt_total) for result in outcome.results if not result.empty}
        self.assertEqual(scales, set(range(7)))
        self.assertGreater(outcome.counters.malformed_jets, 5)
        self.assertGreater(outcome.counters.stray_beats, 2)
        self.assertFalse(model.is_header(beats[0]))
        for bin_index in range(4):
            outcomes = {result.d2_pass for result in outcome.results
                        if result.pt_bin == bin_index and not result.empty}
            self.assertEqual(outcomes, {False, True})


# ----------------------------------------------------------------------------
# Floating-point cross-check
# ----------------------------------------------------------------------------
# Bounds in log2 of D2. Against the ratio of the scaled operands, the three N12
# cuts cost up to 0.002, the term floor up to 560/E3 (0.013 at E3 >= 2**16), the
# log tables 0.059 down and 0.048 up, and the final shift 0.031 down. Against
# the exact ratio, operands of at least 8 add a factor within 1 +- 1/16 each.
SCALED_BOUNDS    = (-0.11, 0.05)
EXACT_BOUNDS     = (-0.39, 0.32)
SMALLEST_OPERAND = 8
SMALLEST_E3      = 1 << 16

# Realistic jets: rounding of the soft constituents dominates. Operands that
# round to zero drop their triples, and those just above half a step double.
# Large samples give a median of -0.005 and percentiles of -0.35 (5th) and
# +0.57 (95th); the limits leave room for the spread of a 1200-jet sample.
REALISTIC_JETS   = 1200
EMPTY_SHARE      = 0.02
MEDIAN_LIMIT     = 0.05
LOW_PERCENTILE   = (0.05, -0.55)
HIGH_PERCENTILE  = (0.95, 0.8)


def realistic_jets(seed, sizes, count):
    rng = random.Random(seed)
    for number in range(count):
        style = gen_cases.STYLES[number % len(gen_cases.STYLES)]
        jet = gen_cases.realistic_jet(rng, sizes[number % len(sizes)], style)
        yield jet, evaluate(jet)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[round(share * (len(ordered) - 1))]


class FloatingPointCrossCheck(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.realistic = list(realistic_jets(7, range(3, 17), REALISTIC_JETS))

    def check(self, jets, bounds, scaled):
        self.assertGreaterEqual(len(jets), 100)
        for jet, result in jets:
            error = result.d2 / 32 - exact_log_d2(jet, scaled)
            self.assertGreaterEqual(error, bounds[0], jet)
            self.assertLessEqual(error, bounds[1], jet)

    def test_against_scaled_operands(self):
        jets = [(jet, result) for jet, result in self.realistic
                if not result.empty and result.e3 >= SMALLEST_E3]
        self.check(jets, SCALED_BOUNDS, scaled=True)

    def test_against_exact_ratio(self):
        jets = []
        for jet, result in realistic_jets(5, range(3, 9), 2000):
            scale = model.pt_scale(result.pt_total)
            smallest = min(model.pt_operand(constituent.pt, scale) for constituent in jet)
            if smallest >= SMALLEST_OPERAND and result.e3 >= SMALLEST_E3:
                jets.append((jet, result))
        self.check(jets, EXACT_BOUNDS, scaled=False)

    def test_few_realistic_jets_are_empty(self):
        empty = sum(1 for jet, result in self.realistic if result.empty)
        self.assertLessEqual(empty / len(self.realistic), EMPTY_SHARE)

    def test_typical_error(self):
        errors = [result.d2 / 32 - exact_log_d2(jet) for jet, result in self.realistic if not result.empty]
        self.assertLessEqual(abs(percentile(errors, 0.5)), MEDIAN_LIMIT)
        self.assertGreaterEqual(percentile(errors, LOW_PERCENTILE[0]), LOW_PERCENTILE[1])
        self.assertLessEqual(percentile(errors, HIGH_PERCENTILE[0]), HIGH_PERCENTILE[1])



# ----------------------------------------------------------------------------
# Pileup revision: helpers
# ----------------------------------------------------------------------------
def pileup(**fields):
    return Registers(revision=model.PILEUP, **fields)


def evaluate_pileup(constituents, rho=0, tag=0, registers=None):
    jet = Jet(tag, rho, len(constituents), list(constituents))
    return model.evaluate_jet(jet, registers or pileup())


def areas_with(entries):
    return tuple(entries.get(index, 0) for index in range(model.AREA_ENTRIES))


def low_c2_jet():
    return [Constituent(300, 0, 0), Constituent(200, 1, 0), Constituent(100, 0, 2)]


C2_FIELDS = (0x3FF << 4) | (1 << 2)


# ----------------------------------------------------------------------------
# Pileup revision: reset values give the base results
# ----------------------------------------------------------------------------
class PileupAtReset(unittest.TestCase):

    def test_stream_matches_base_but_for_c2(self):
        for name in (gen_cases.BEATS_FILE, gen_cases.PILEUP_BEATS_FILE):
            beats = model.read_memory_file(gen_cases.CASES_FOLDER / name)
            base = model.run_stream(beats)
            revised = model.run_stream(beats, pileup())
            self.assertEqual([word & ~C2_FIELDS for word in revised.words()], base.words(), name)
            self.assertEqual([word & C2_FIELDS for word in base.words()], [0] * len(base.words()))
            self.assertEqual(revised.counters, base.counters)

            filled = [result for result in revised.results if not result.empty]
            self.assertTrue(any(result.c2 > 16 for result in filled))
            self.assertTrue(any(result.c2_pass for result in filled))

    def test_base_ignores_pileup_fields(self):
        registers = Registers(c2_thresholds=(511,) * 4, dr2_cut=0, areas=(255,) * 16)
        jet = Jet(1, 255, 3, triangle())
        self.assertEqual(model.evaluate_jet(jet, registers).word, 0x01FB8008)


# ----------------------------------------------------------------------------
# Pileup revision: area correction
# ----------------------------------------------------------------------------
class AreaCorrection(unittest.TestCase):

    def test_index_is_top_of_eta(self):
        self.assertEqual([model.area_index(eta) for eta in (0, 15, 16, 127, -128, -113, -112, -17, -16, -1)],
                         [0, 0, 1, 7, 8, 8, 9, 14, 15, 15])

    def test_correction_width(self):
        self.assertEqual(model.area_correction(255, 255), 1016)
        self.assertEqual(model.area_correction(64, 10), 10)
        self.assertEqual(model.area_correction(3, 21), 0)
        self.assertEqual(model.area_correction(65, 1), 1)
        self.assertEqual(model.area_correction(0, 255), 0)

    def test_clips_to_zero(self):
        areas = areas_with({3: 10, 8: 255})
        corrected = [model.corrected_constituent(Constituent(pt, 50, 0), 64, areas).pt
                     for pt in (0, 1, 9, 10, 11, 1023)]
        self.assertEqual(corrected, [0, 0, 0, 0, 1, 1013])
        corrected = [model.corrected_constituent(Constituent(pt, -120, 0), 255, areas).pt
                     for pt in (1023, 1017, 1016, 500)]
        self.assertEqual(corrected, [7, 1, 0, 0])
        self.assertEqual(model.corrected_constituent(Constituent(600, 0, 0), 255, areas).pt, 600)

    def test_corrected_pt_reaches_every_sum(self):
        areas = areas_with({0: 32, 1: 64, 15: 8})
        result = evaluate_pileup(triangle(), rho=100, registers=pileup(areas=areas))
        self.assertEqual([constituent.pt for constituent in result.constituents], [750, 300, 188])
        self.assertEqual(result.pt_total, 1238)
        self.assertEqual(result.e2, 750 * 300 * 500 + 750 * 188 * 136 + 300 * 188 * 1156)
        self.assertEqual(result.e3, model.triple_term(500, 136, 1156, 750, 300, 188, 3))
        self.assertEqual(model.pair_table(result.constituents)[(0, 0)], (500 << 20) | (750 << 10) | 300)

    def test_clipping_makes_jets_empty(self):
        areas = areas_with({0: 32, 1: 64, 15: 128})
        result = evaluate_pileup(triangle(), rho=100, tag=3, registers=pileup(areas=areas))
        self.assertEqual([constituent.pt for constituent in result.constituents], [750, 300, 0])
        self.assertEqual((result.e2, result.e3, result.pt_total), (750 * 300 * 500, 0, 1050))
        self.assertTrue(result.empty)
        self.assertEqual(result.word, 0x03000002)

        result = evaluate_pileup(triangle(), rho=255, tag=4, registers=pileup(areas=(255,) * 16))
        self.assertEqual((result.e2, result.e3, result.pt_total, result.pt_bin), (0, 0, 0, 0))
        self.assertEqual(result.word, 0x04000002)

    def test_constituents_use_the_rho_of_their_jet(self):
        areas = (16,) * 16
        beats = stream(header(5, 1), beats_of(triangle()),
                       [model.header_beat(3, 2, rho=128)], beats_of(triangle()),
                       [model.header_beat(3, 3, rho=64)], beats_of(triangle()))
        outcome = model.run_stream(beats, pileup(areas=areas))
        self.assertEqual([[constituent.pt for constituent in result.constituents] for result in outcome.results],
                         [[800, 400, 200], [768, 368, 168], [784, 384, 184]])
        self.assertEqual(outcome.results[0].word & 1, 1)


# ----------------------------------------------------------------------------
# Pileup revision: dR^2 cut
# ----------------------------------------------------------------------------
def cut_jet():
    return [Constituent(500, 0, 0), Constituent(400, -4, 0), Constituent(300, 0, 3),
            Constituent(200, 4, 0), Constituent(100, 0, -3)]


class DistanceCut(unittest.TestCase):

    def test_cut_removes_one_pair_and_its_triples(self):
        jet = cut_jet()
        distances = {(i, j): model.pair_distance(jet[i], jet[j]) for j in range(5) for i in range(j)}
        self.assertEqual(sorted(distances.values())[-2:], [36, 64])
        self.assertEqual(distances[(1, 3)], 64)

        result = evaluate_pileup(jet, registers=pileup(dr2_cut=50))
        full = evaluate_pileup(jet)
        self.assertEqual(result.e2, full.e2 - 400 * 200 * 64)

        # (1, 3) is pair ij of (1, 3, 4), ik of (1, 2, 3) and jk of (0, 1, 3)
        scale = model.pt_scale(model.pt_sum(jet))
        kept = 0
        for i, j, k in model.TRIPLE_LIST:
            if k < 5 and (1, 3) not in ((i, j), (i, k), (j, k)):
                kept += model.triple_term(distances[(i, j)], distances[(i, k)], distances[(j, k)],
                                          jet[i].pt, jet[j].pt, jet[k].pt, scale)
        self.assertEqual(result.e3, kept)
        self.assertLess(result.e3, full.e3)
        self.assertFalse(result.empty)

    def test_far_pair_in_each_place(self):
        near = [Constituent(500, 0, 0), Constituent(400, 3, 0), Constituent(300, 0, 3)]
        far = Constituent(300, 30, 30)
        for place in range(3):
            jet = near[:place] + [far] + near[place + 1:]
            full = evaluate_pileup(jet)
            result = evaluate_pileup(jet, registers=pileup(dr2_cut=100))
            i, j = [pair for pair in ((0, 1), (0, 2), (1, 2)) if place not in pair][0]
            self.assertGreater(full.e3, 0)
            self.assertEqual(result.e2, jet[i].pt * jet[j].pt * model.pair_distance(jet[i], jet[j]))
            self.assertEqual(result.e3, 0, place)
            self.assertTrue(result.empty)

    def test_cut_is_inclusive(self):
        jet = [Constituent(500, 0, 0), Constituent(400, 40, 0), Constituent(300, 0, 40),
               Constituent(200, 40, 1), Constituent(100, 20, 0)]
        self.assertEqual(model.pair_distance(jet[0], jet[1]), 1600)
        self.assertEqual(model.pair_distance(jet[0], jet[3]), 1601)
        kept = evaluate_pileup(jet, registers=pileup(dr2_cut=1600))
        self.assertEqual(kept.e2, 500 * 400 * 1600 + 500 * 300 * 1600 + 500 * 100 * 400
                         + 400 * 200 * 1 + 400 * 100 * 400 + 200 * 100 * 401)
        self.assertEqual(model.e2_sum(jet, 1599), 500 * 100 * 400 + 400 * 200 * 1 + 400 * 100 * 400
                         + 200 * 100 * 401)

    def test_cut_zero_and_reset(self):
        grid = grid_jet([1023] * 16)
        self.assertEqual(evaluate_pileup(grid).word & ~C2_FIELDS, evaluate(grid).word)
        self.assertEqual(evaluate_pileup(grid, registers=pileup(dr2_cut=4094)).word, 0x00000002)
        same_place = [Constituent(300, 5, 5), Constituent(200, 5, 5), Constituent(100, 5, 5)]
        self.assertEqual(model.e2_sum(same_place, 0), 0)
        self.assertEqual(model.e2_sum(cut_jet(), 0), 0)

    def test_lanes_share_the_cut(self):
        jet = gen_cases.realistic_jet(random.Random(3), 16, "wide")
        for cut in (0, 500, 1600, 4094, 4095):
            totals = {sum(model.e3_lane_partials(jet, lanes, cut)) for lanes in model.LANES_RANGE}
            self.assertEqual(totals, {model.e3_sum(jet, cut=cut)})


# ----------------------------------------------------------------------------
# Pileup revision: C2 and its decision
# ----------------------------------------------------------------------------
class C2Ratio(unittest.TestCase):

    def test_hand_worked(self):
        self.assertEqual(model.c2_log(37466352, 1400, 274240000), 6438 + 6912 + 2676 - 2 * 7174)
        self.assertEqual(model.c2_log(37466352, 1400, 274240000), 1678)
        result = evaluate_pileup(triangle(), tag=0x5A)
        self.assertEqual((result.c2_log_value, result.c2, result.c2_pass), (1678, 209, False))
        self.assertEqual(result.word, 0x5AFB8008 | (209 << 4))
        self.assertEqual(result.word, 0x5AFB8D18)

    def test_negative_c2_rounds_down(self):
        jet = low_c2_jet()
        self.assertEqual((model.e2_sum(jet), model.pt_sum(jet), model.pt_scale(600)), (280000, 600, 2))
        self.assertEqual(model.triple_term(1, 4, 5, 300, 200, 100, 2), (20 * 2929 << 5) >> 18)
        self.assertEqual(model.e3_sum(jet), 7)
        self.assertEqual([model.log2_table(7), model.log2_table(600), model.log2_table(280000)], [719, 2363, 4630])
        result = evaluate_pileup(jet, tag=1)
        self.assertEqual((result.c2_log_value, result.c2, result.pt_bin), (719 + 6144 + 2363 - 2 * 4630, -5, 2))
        self.assertEqual(result.c2_log_value, -34)
        self.assertEqual(model.unpack_result(result.word)["c2"], -5)
        self.assertEqual(result.word & C2_FIELDS, (1019 << 4) | (1 << 2))

    def test_clamp(self):
        self.assertEqual(model.c2_clamp(4087), 510)
        self.assertEqual(model.c2_clamp(4088), 511)
        self.assertEqual(model.c2_clamp(-4096), -512)
        self.assertEqual(model.c2_clamp(-4097), -512)
        self.assertEqual(model.c2_clamp(-1), -1)

        highest = model.c2_log((1 << 40) - 1, 16368, 1)
        lowest = model.c2_log(1, 1, (1 << 39) - 1)
        self.assertEqual(highest, 10239 + (18 + 18) * 256 + 3583)
        self.assertEqual(lowest, 18 * 256 - 2 * 9983)
        self.assertLess(highest, 1 << 15)
        self.assertGreaterEqual(lowest, -(1 << 15))
        self.assertEqual((model.c2_clamp(highest), model.c2_clamp(lowest)), (511, -512))

        for c2 in (511, -512):
            word = model.result_word(0xFF, -512, True, False, True, c2, True)
            self.assertEqual(model.unpack_result(word)["c2"], c2)
            self.assertEqual(model.unpack_result(word)["d2"], -512)

    def test_pass_in_each_bin(self):
        edges_for_bin = {0: (1401, 1402, 1403), 1: (1400, 1401, 1402), 2: (1, 1400, 1401), 3: (1, 2, 1400)}
        for bin_index, edges in edges_for_bin.items():
            for threshold, passes in ((209, False), (210, True)):
                thresholds = [511 if not passes else -512 & 0x3FF] * 4
                thresholds[bin_index] = threshold
                registers = pileup(bin_edges=edges, c2_thresholds=tuple(thresholds))
                result = evaluate_pileup(triangle(), registers=registers)
                self.assertEqual((result.pt_bin, result.c2, result.c2_pass), (bin_index, 209, passes))
                self.assertEqual((result.word >> 2) & 1, int(passes))
                self.assertEqual(result.d2_pass, True)

    def test_signed_threshold(self):
        for threshold, passes in ((-5, False), (-4, True), (-512, False), (16, True)):
            registers = pileup()
            registers.write(model.ADDRESS_C2_THR0 + 2, threshold & 0xFFFFFFFF)
            result = evaluate_pileup(low_c2_jet(), registers=registers)
            self.assertEqual((result.c2, result.c2_pass), (-5, passes), threshold)

    def test_empty_jets_have_no_c2(self):
        registers = pileup(c2_thresholds=(511,) * 4)
        for jet in ([Constituent(700, -5, 3)] * 5, triangle()[:2], []):
            result = evaluate_pileup(jet, registers=registers)
            self.assertTrue(result.empty)
            self.assertEqual((result.c2, result.c2_pass), (0, False))

    def test_error_jets_get_c2(self):
        beats = stream(header(20, 9), beats_of(low_c2_jet()), header(0, 10))
        earlier = model.run_stream(beats, pileup(c2_thresholds=(511,) * 4, pass_on_error=True))
        self.assertEqual(earlier.words()[0], 0x09000000 | (7 << 14) | (1 << 3) | (1019 << 4) | (1 << 2) | 1)
        self.assertEqual(earlier.words()[1], 0x0A000002)
        outcome = model.run_stream(beats, pileup(c2_thresholds=(511,) * 4))
        self.assertEqual(outcome.words()[0], 0x09000000 | (7 << 14) | (1019 << 4) | 1)


# ----------------------------------------------------------------------------
# Pileup revision: registers
# ----------------------------------------------------------------------------
BASE_READS = {0x00: 0xECF00001, 0x08: 200, 0x09: 400, 0x0A: 800,
              0x0C: 16, 0x0D: 16, 0x0E: 16, 0x0F: 16}
PILEUP_READS = {**BASE_READS, 0x00: 0xECF00002, 0x10: 16, 0x11: 16, 0x12: 16, 0x13: 16, 0x14: 4095}
BASE_MASKS = {0x00: 0xECF00001, 0x08: 0x3FFF, 0x09: 0x3FFF, 0x0A: 0x3FFF,
              0x0C: 0x3FF, 0x0D: 0x3FF, 0x0E: 0x3FF, 0x0F: 0x3FF}
PILEUP_MASKS = {**BASE_MASKS, 0x00: 0xECF00002, 0x10: 0x3FF, 0x11: 0x3FF, 0x12: 0x3FF, 0x13: 0x3FF,
                0x14: 0xFFF, **{address: 0xFF for address in range(0x20, 0x30)}}


class PileupRegisters(unittest.TestCase):

    def reads(self, registers, counters=None):
        return {address: registers.read(address, counters) for address in range(256)
                if registers.read(address, counters)}

    def test_reset_values(self):
        self.assertEqual(self.reads(Registers()), BASE_READS)
        self.assertEqual(self.reads(pileup()), PILEUP_READS)

    def test_read_back_masks(self):
        for registers, masks in ((Registers(), BASE_MASKS), (pileup(), PILEUP_MASKS)):
            for address in range(256):
                registers.write(address, 0xFFFFFFFF)
            self.assertEqual(self.reads(registers), masks)
            for address in range(256):
                registers.write(address, 0)
            self.assertEqual(self.reads(registers), {0x00: masks[0x00]})

    def test_fields_land_in_their_place(self):
        registers = pileup()
        for index in range(16):
            registers.write(model.ADDRESS_AREA0 + index, 0x100 | (index * 16 + 1))
        registers.write(model.ADDRESS_DR2_CUT, 0x1234)
        registers.write(model.ADDRESS_C2_THR0 + 1, 0xFFFFFE00)
        self.assertEqual(registers.area_values(), tuple(index * 16 + 1 for index in range(16)))
        self.assertEqual(registers.cut(), 0x234)
        self.assertEqual(registers.c2_limits(), (16, -512, 16, 16))
        self.assertEqual(registers.read(model.ADDRESS_C2_THR0 + 1), 0x200)
        self.assertEqual(registers.read(0x30), 0)
        self.assertEqual(registers.read(0x1F), 0)

    def test_counters_read_in_both_revisions(self):
        counters = Counters(jet_count=7, result_count=6, malformed_jets=2, stray_beats=3)
        for registers in (Registers(), pileup()):
            self.assertEqual([registers.read(address, counters) for address in range(1, 5)],
                             [0, 7, 6, (3 << 16) | 2])


# ----------------------------------------------------------------------------
# Pileup revision: bench cases
# ----------------------------------------------------------------------------
class PileupBenchCases(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        folder = gen_cases.CASES_FOLDER
        cls.writes = model.read_config_file(folder / gen_cases.PILEUP_CONFIG_FILE)
        cls.beats = model.read_memory_file(folder / gen_cases.PILEUP_BEATS_FILE)
        cls.results = model.read_memory_file(folder / gen_cases.PILEUP_RESULTS_FILE)
        cls.registers = model.apply_writes(pileup(pass_on_error=True), cls.writes)
        cls.outcome = model.run_stream(cls.beats, cls.registers)

    def test_committed_cases_are_current(self):
        files, outcome = gen_cases.pileup_case_files()
        for name, text in files.items():
            with open(gen_cases.CASES_FOLDER / name) as handle:
                self.assertEqual(handle.read(), text, f"{name} is stale, run {gen_cases.GENERATOR}")

    def test_results_follow_from_the_files(self):
        self.assertEqual(self.outcome.words(), self.results)
        self.assertEqual(self.registers, gen_cases.pileup_registers(pass_on_error=True))
        self.assertEqual(len(self.writes), 21)
        self.assertLess(abs(len(self.results) - 262), 20)

    def test_release_1_2_results_follow_from_the_files(self):
        folder = gen_cases.CASES_FOLDER
        results = model.read_memory_file(folder / gen_cases.PILEUP_ECO1_RESULTS_FILE)
        registers = model.apply_writes(pileup(), self.writes)
        self.assertEqual(model.run_stream(self.beats, registers).words(), results)
        self.assertNotEqual(results, self.results)

    def test_area_correction_is_covered(self):
        results = self.outcome.results
        self.assertGreater(sum(1 for result in results if result.jet.rho), 0.8 * len(results))
        self.assertIn(0, {result.jet.rho for result in results})
        self.assertIn(255, {result.jet.rho for result in results})
        clipped = sum(1 for result in results
                      for raw, corrected in zip(result.jet.constituents, result.constituents)
                      if raw.pt and not corrected.pt)
        self.assertGreater(clipped, 100)
        emptied = [result for result in results if result.jet.constituents and result.pt_total == 0]
        self.assertGreaterEqual(len(emptied), 2)
        self.assertTrue(all(result.empty for result in emptied))
        areas = self.registers.area_values()
        corrections = {model.area_correction(result.jet.rho, areas[model.area_index(constituent.eta)])
                       for result in results for constituent in result.jet.constituents}
        self.assertIn(1016, corrections)

    def test_cut_is_covered(self):
        uncut = model.apply_writes(pileup(), self.writes)
        uncut.dr2_cut = 4095
        whole = model.run_stream(self.beats, uncut).results
        e2_changed = sum(1 for cut, full in zip(self.outcome.results, whole) if cut.e2 != full.e2)
        e3_changed = sum(1 for cut, full in zip(self.outcome.results, whole) if 0 < cut.e3 < full.e3)
        emptied = sum(1 for cut, full in zip(self.outcome.results, whole) if cut.empty and not full.empty)
        self.assertGreater(e2_changed, 20)
        self.assertGreater(e3_changed, 20)
        self.assertGreater(emptied, 0)

    def test_c2_pass_in_every_bin(self):
        limits = self.registers.c2_limits()
        self.assertLess(min(limits), 0)
        for bin_index in range(4):
            filled = [result for result in self.outcome.results
                      if result.pt_bin == bin_index and not result.empty]
            self.assertEqual({result.c2_pass for result in filled}, {False, True})
            self.assertIn(limits[bin_index], {result.c2 for result in filled})

    def test_malformed_sequences_are_kept(self):
        counters = self.outcome.counters
        self.assertGreater(counters.malformed_jets, 5)
        self.assertGreater(counters.stray_beats, 2)
        self.assertFalse(model.is_header(self.beats[0]))
        sizes = {len(result.jet.constituents) for result in self.outcome.results}
        self.assertEqual(sizes, set(range(17)))


# ----------------------------------------------------------------------------
# Pileup revision: floating-point cross-check of C2
# ----------------------------------------------------------------------------
# Bounds in log2 of C2 against the scaled operands. E3 loses up to 0.002 to
# the N12 cuts and up to 0.013 to the term floor (E3 >= 2**16). Each table
# log is 0.0132 low to 0.002 high, so L(E3) + L(PT) - 2 L(E2) is within
# 0.0304 either way, and the final shift takes up to 0.031 more.
C2_BOUNDS        = (-0.077, 0.031)
CROSS_CHECK_JETS = 400
AREAS_BY_ETA     = (6, 6, 7, 8, 10, 12, 16, 24, 40, 24, 16, 12, 10, 8, 7, 6)
CUTS             = (4095, 2500, 1600, 900)


def float_log_c2(constituents, rho, areas, cut):
    # Correction, distances and enables are formed here again to stay apart from the model
    pts = []
    for constituent in constituents:
        correction = rho * areas[(constituent.eta % 256) // 16] // 64
        pts.append(max(constituent.pt - correction, 0))
    count = len(pts)

    def distance(i, j):
        delta_phi = (constituents[i].phi - constituents[j].phi + 128) % 256 - 128
        return min((constituents[i].eta - constituents[j].eta) ** 2 + delta_phi ** 2, 4095)

    enabled = {(i, j): distance(i, j) for j in range(count) for i in range(j) if distance(i, j) <= cut}
    pt_total = sum(pts)
    scale = max(0, pt_total.bit_length() - 8)
    operands = [min(255, math.floor(pt / 2 ** scale + 0.5)) * 2 ** scale for pt in pts]

    e2 = sum(pts[i] * pts[j] * w for (i, j), w in enabled.items())
    e3 = 0
    for k in range(count):
        for j in range(k):
            for i in range(j):
                if (i, j) in enabled and (i, k) in enabled and (j, k) in enabled:
                    e3 += operands[i] * operands[j] * operands[k] \
                        * enabled[(i, j)] * enabled[(i, k)] * enabled[(j, k)]
    return math.log2(e3) + math.log2(pt_total) - 2 * math.log2(e2)


class C2FloatingPointCrossCheck(unittest.TestCase):

    def test_against_scaled_operands(self):
        rng = random.Random(23)
        registers = {cut: pileup(dr2_cut=cut, areas=AREAS_BY_ETA) for cut in CUTS}
        checked = 0
        cuts_seen = set()
        for number in range(CROSS_CHECK_JETS):
            style = gen_cases.STYLES[number % len(gen_cases.STYLES)]
            jet = gen_cases.realistic_jet(rng, 3 + number % 14, style)
            rho = rng.randrange(64)
            cut = CUTS[number % len(CUTS)]
            result = evaluate_pileup(jet, rho=rho, registers=registers[cut])
            if result.empty or result.e3 < SMALLEST_E3:
                continue
            error = result.c2 / 32 - float_log_c2(jet, rho, AREAS_BY_ETA, cut)
            self.assertGreaterEqual(error, C2_BOUNDS[0], (jet, rho, cut))
            self.assertLessEqual(error, C2_BOUNDS[1], (jet, rho, cut))
            checked += 1
            cuts_seen.add(cut)
        self.assertGreater(checked, 200)
        self.assertEqual(cuts_seen, set(CUTS))


# ----------------------------------------------------------------------------
# Release 1.4: tag enable
# ----------------------------------------------------------------------------
def release_1_4(revision=model.BASE, **fields):
    return Registers(revision=revision, control=True, **fields)


def control_writes(value):
    return [(model.ADDRESS_CONTROL, value)]


def run_words(switches, path):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        model.main([*switches, "--thresholds", "511", "511", "511", "511", "stream", path, "--words"])
    return output.getvalue().split()


class TagEnable(unittest.TestCase):

    def reads(self, registers):
        return {address: registers.read(address) for address in range(256) if registers.read(address)}

    def test_reset_values(self):
        self.assertEqual(self.reads(release_1_4()), {**BASE_READS, 0x05: 1})
        self.assertEqual(self.reads(release_1_4(model.PILEUP)), {**PILEUP_READS, 0x05: 1})

    def test_only_bit_0_is_stored(self):
        for revision, masks in ((model.BASE, BASE_MASKS), (model.PILEUP, PILEUP_MASKS)):
            registers = release_1_4(revision)
            for address in range(256):
                registers.write(address, 0xFFFFFFFF)
            self.assertEqual(self.reads(registers), {**masks, 0x05: 1})
            registers.write(model.ADDRESS_CONTROL, 0xFFFFFFFE)
            self.assertEqual(registers.read(model.ADDRESS_CONTROL), 0)
            self.assertFalse(registers.tags_enabled())
            registers.write(model.ADDRESS_CONTROL + 0x100, 1)
            self.assertEqual(registers.read(model.ADDRESS_CONTROL), 1)
            self.assertTrue(registers.tags_enabled())

    def test_released_maps_keep_0x05_unlisted(self):
        for registers in (Registers(), pileup(), Registers(pass_on_error=True)):
            passing = evaluate(triangle(), registers=registers)
            self.assertEqual(registers.read(model.ADDRESS_CONTROL), 0)
            registers.write(model.ADDRESS_CONTROL, 1)
            self.assertEqual(registers.read(model.ADDRESS_CONTROL), 0)
            registers.write(model.ADDRESS_CONTROL, 0)
            self.assertTrue(registers.tags_enabled())
            self.assertEqual(evaluate(triangle(), registers=registers).word, passing.word)

        # The field alone does nothing without the release 1.4 map
        self.assertTrue(Registers(tag_enable=0).tags_enabled())

    def test_pass_bits_clear_in_every_bin(self):
        for revision in (model.BASE, model.PILEUP):
            reference = model.evaluate_jet(Jet(5, 0, 3, triangle()), Registers(revision=revision))
            for bin_index in range(4):
                fields = dict(bin_edges=edges_for_bin(reference.pt_total, bin_index),
                              d2_thresholds=thresholds_for_bin(reference.d2, bin_index),
                              c2_thresholds=thresholds_for_bin(reference.c2, bin_index))
                jet = Jet(5, 0, 3, triangle())
                enabled = model.evaluate_jet(jet, release_1_4(revision, **fields))
                disabled = model.evaluate_jet(jet, release_1_4(revision, tag_enable=0, **fields))
                passes = (1, 1) if revision == model.PILEUP else (1, 0)
                self.assertEqual(unpack_fields(enabled.word, "d2_pass", "c2_pass"), passes)
                self.assertEqual(disabled.word, enabled.word & ~PASS_FIELDS)
                self.assertEqual((disabled.d2_pass, disabled.c2_pass), (False, False))
                self.assertEqual((disabled.e2, disabled.e3, disabled.pt_bin, disabled.d2, disabled.c2),
                                 (enabled.e2, enabled.e3, bin_index, enabled.d2, enabled.c2))

    def test_error_and_empty_jets(self):
        beats = closed_early(triangle()) + stream(header(2, 3), beats_of(triangle()[:2]))
        for revision in (model.BASE, model.PILEUP):
            fields = dict(d2_thresholds=(511,) * 4, c2_thresholds=(511,) * 4)
            enabled = model.run_stream(beats, release_1_4(revision, **fields))
            disabled = model.run_stream(beats, release_1_4(revision, tag_enable=0, **fields))
            self.assertEqual([word & PASS_FIELDS for word in disabled.words()], [0, 0, 0])
            self.assertEqual(disabled.words(), [word & ~PASS_FIELDS for word in enabled.words()])
            self.assertNotEqual(enabled.words()[1] & PASS_FIELDS, 0)
            self.assertEqual(disabled.counters, enabled.counters)

    def test_bench_streams_change_in_pass_bits_alone(self):
        folder = gen_cases.CASES_FOLDER
        writes = model.read_config_file(folder / gen_cases.PILEUP_CONFIG_FILE)
        cases = ((gen_cases.BEATS_FILE, gen_cases.ECO1_RESULTS_FILE, model.BASE, []),
                 (gen_cases.PILEUP_BEATS_FILE, gen_cases.PILEUP_ECO1_RESULTS_FILE, model.PILEUP, writes))
        for beats_name, results_name, revision, setup in cases:
            beats = model.read_memory_file(folder / beats_name)
            enabled = model.run_stream(beats, model.apply_writes(release_1_4(revision), setup))
            disabled = model.run_stream(beats, model.apply_writes(release_1_4(revision),
                                                                  setup + control_writes(0)))

            # At reset release 1.4 gives release 1.2's results
            self.assertEqual(enabled.words(), model.read_memory_file(folder / results_name))

            self.assertEqual(disabled.counters, enabled.counters)
            self.assertEqual(disabled.words(), [word & ~PASS_FIELDS for word in enabled.words()])
            self.assertGreater(sum(1 for word in enabled.words() if word & PASS_FIELDS), 10, beats_name)

    def test_command_line(self):
        beats = closed_early(triangle())
        with tempfile.TemporaryDirectory() as folder:
            beats_path = f"{folder}/beats.hex"
            config_path = f"{folder}/control.hex"
            with open(beats_path, "w") as handle:
                handle.write(model.format_memory_file("beats.hex", "closed early", beats))
            with open(config_path, "w") as handle:
                handle.write(model.format_config_file("control.hex", "tags off", control_writes(0xFFFFFFFE)))
            printed = {switches: run_words(switches, beats_path)
                       for switches in ((), ("--control",), ("--config", config_path),
                                        ("--control", "--config", config_path),
                                        ("--control", "--tag-enable", "0"))}
        self.assertEqual(printed[()], ["01fb8001", "02fb8008"])
        self.assertEqual(printed[("--control",)], printed[()])
        self.assertEqual(printed[("--config", config_path)], printed[()])
        self.assertEqual(printed[("--control", "--config", config_path)], ["01fb8001", "02fb8000"])
        self.assertEqual(printed[("--control", "--tag-enable", "0")], ["01fb8001", "02fb8000"])


if __name__ == "__main__":
    unittest.main()
