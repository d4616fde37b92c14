import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_golden
import vpc_model as model

ONE = 1 << model.FRACTION_BITS
HALF = ONE // 2
IDENTITY_ROW = [0, ONE, 0, 0]
UNIT_ROW = [0, 1, 0, 0]


def constant_matrix(coefficient):
    return [coefficient] * model.ELEMENTS


def single_element_matrix(element, coefficient):
    matrix = constant_matrix((0, 0))
    matrix[element] = coefficient
    return matrix


def numbered_anchors(count):
    # Element e of anchor j holds (100j + e, -100j - e), so a result names its source.
    anchors = []
    for anchor_index in range(count):
        anchors.append([(100 * anchor_index + element, -100 * anchor_index - element) for element in range(model.ELEMENTS)])
    return anchors


def random_anchors(rng, count):
    anchors = []
    for anchor_index in range(count):
        anchors.append([(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for element in range(model.ELEMENTS)])
    return anchors


def random_symbols(rng):
    symbols = []
    for tone in range(model.TONES):
        symbols.append([(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for line in range(model.LINES)])
    return symbols


def one_hot_table(tap):
    return [[ONE if column == tap else 0 for column in range(model.TAPS)] for row in range(model.WEIGHT_ROWS)]


# ROUNDING

class RoundingTest(unittest.TestCase):

    def test_interpolator_rounds_positive_half_up(self):
        cases = [(HALF - 1, 0), (HALF, 1), (ONE + HALF - 1, 1), (ONE + HALF, 2), (3 * HALF, 2)]
        for value, expected in cases:
            with self.subTest(value=value):
                self.assertEqual(model.interpolate_value(UNIT_ROW, [0, value, 0, 0], True), expected)

    def test_interpolator_rounds_negative_half_up(self):
        cases = [(-HALF, 0), (-HALF - 1, -1), (-3 * HALF, -1), (-3 * HALF - 1, -2), (-1, 0)]
        for value, expected in cases:
            with self.subTest(value=value):
                self.assertEqual(model.interpolate_value(UNIT_ROW, [0, value, 0, 0], True), expected)

    def test_output_rounds_half_up_at_both_signs(self):
        # C[0][0] = 0.5 with x0 = n gives n/2 on line 0 I and Q.
        matrix = single_element_matrix(0, (HALF, 0))
        cases = [(1, 1), (3, 2), (-1, 0), (-3, -1), (2, 1), (-2, -1)]
        for symbol, expected in cases:
            with self.subTest(symbol=symbol):
                samples = model.precode_tone(matrix, [(symbol, symbol), (0, 0), (0, 0), (0, 0)])
                self.assertEqual(samples, [(expected, expected), (0, 0), (0, 0), (0, 0)])

    def test_output_rounds_half_of_complex_sum(self):
        # yI = 0.5 * 1 - (-0.5) * 0 and yQ = 0.5 * 0 + (-0.5) * 1 = -0.5.
        matrix = single_element_matrix(model.element_index(2, 3), (HALF, -HALF))
        samples = model.precode_tone(matrix, [(0, 0), (0, 0), (0, 0), (1, 0)])
        self.assertEqual(samples[2], (1, 0))


# SATURATION

class SaturationTest(unittest.TestCase):

    def test_interpolator_saturates_high(self):
        cases = [
            (IDENTITY_ROW, [0, 32767, 0, 0], 32767),
            ([0, ONE, ONE, 0], [0, 32767, 1, 0], 32767),
            ([0, 32767, 0, 0], [0, 32767, 0, 0], 32767),
            ([-32768] * 4, [-32768] * 4, 32767),
            ([32767] * 4, [32767] * 4, 32767),
        ]
        for weights, values, expected in cases:
            with self.subTest(weights=weights, values=values):
                self.assertEqual(model.interpolate_value(weights, values, True), expected)

        # 32767.5 rounds to 32768 and is then clamped
        self.assertEqual(model.interpolate_value([1, ONE, 0, 0], [HALF, 32767, 0, 0], True), 32767)

    def test_interpolator_saturates_low(self):
        cases = [
            ([-32768] * 4, [32767] * 4, -32768),
            ([32767] * 4, [-32768] * 4, -32768),
            ([0, ONE, ONE, 0], [0, -32768, -1, 0], -32768),
        ]
        for weights, values, expected in cases:
            with self.subTest(weights=weights, values=values):
                self.assertEqual(model.interpolate_value(weights, values, True), expected)

        # -32768.5 rounds up to -32768 exactly, one more below is clamped
        self.assertEqual(model.interpolate_value([1, ONE, 0, 0], [-HALF, -32768, 0, 0], True), -32768)
        self.assertEqual(model.interpolate_value([1, ONE, 0, 0], [-HALF - 1, -32768, 0, 0], True), -32768)
        self.assertEqual(model.round_half_up(-32768 * ONE - HALF - 1), -32769)

    def test_interpolator_sum_needs_34_bits(self):
        total = model.interpolation_sum([-32768] * 4, [-32768] * 4, True)
        self.assertEqual(total, 1 << 32)
        self.assertEqual(model.interpolate_element([-32768] * 4, [(-32768, 32767)] * 4, True), (32767, -32768))

    def test_output_saturates_high(self):
        # yQ = 8 * 2^26 = 2^29 and yI = 4 * (2^26 + 32767 * 2048) = 2^29 - 2^13.
        symbols = [(-2048, -2048)] * model.LINES
        samples = model.precode_tone(constant_matrix((-32768, -32768)), symbols)
        self.assertEqual(samples, [(0, 32767)] * model.LINES)
        samples = model.precode_tone(constant_matrix((-32768, 32767)), symbols)
        self.assertEqual(samples, [(32767, 1)] * model.LINES)

    def test_output_saturates_low(self):
        # The most negative reachable sum is -2^29 + 2^13, which rounds to -32767,
        # so the low clamp is checked on the output rounding itself.
        symbols = [(-2048, -2048)] * model.LINES
        sums = model.output_sums(constant_matrix((32767, -32768)), symbols)
        self.assertEqual(sums[0][0], -(1 << 29) + (1 << 13))
        self.assertEqual(model.precode_tone(constant_matrix((32767, -32768)), symbols)[0][0], -32767)
        self.assertEqual(model.round_and_saturate(-(1 << 29) - HALF), -32768)
        self.assertEqual(model.round_and_saturate(-(1 << 29) - HALF - 1), -32768)
        self.assertEqual(model.round_and_saturate(-(1 << 30)), -32768)
        self.assertEqual(model.round_and_saturate((1 << 29) - HALF - 1), 32767)
        self.assertEqual(model.round_and_saturate(1 << 30), 32767)


# PACKING AND ADDRESSES

class PackingTest(unittest.TestCase):

    def test_tone_vector_layout(self):
        symbols = [(1, -1), (-2048, 2047), (0x123, -0x123), (0, 0)]
        word = model.pack_tone_vector(symbols)
        self.assertEqual(word & 0xFFFFFF, 0xFFF001)
        self.assertEqual(word >> 24 & 0xFFFFFF, 0x7FF800)
        self.assertEqual(word >> 48 & 0xFFFFFF, 0xEDD123)
        self.assertEqual(word >> 72, 0)
        self.assertEqual(model.unpack_tone_vector(word), symbols)

    def test_output_vector_layout(self):
        samples = [(1, -1), (-32768, 32767), (0, 0), (0x1234, -2)]
        word = model.pack_output_vector(samples)
        self.assertEqual(word & 0xFFFFFFFF, 0xFFFF0001)
        self.assertEqual(word >> 32 & 0xFFFFFFFF, 0x7FFF8000)
        self.assertEqual(word >> 96, 0xFFFE1234)
        self.assertEqual(model.unpack_output_vector(word), samples)

    def test_anchor_word_layout(self):
        anchor = numbered_anchors(4)[3]
        word = model.pack_anchor_word(anchor, 5)
        self.assertEqual(model.unpack_coefficient(word), (310, -310))
        self.assertEqual(model.unpack_coefficient(word >> 32), (311, -311))
        self.assertEqual(model.pack_coefficient((-2, 3)), 0x0003FFFE)
        self.assertEqual(model.anchor_from_words(model.anchor_words(anchor)), anchor)

    def test_out_of_range_values_are_refused(self):
        with self.assertRaises(ValueError):
            model.pack_tone_vector([(2048, 0)] * model.LINES)
        with self.assertRaises(ValueError):
            model.pack_coefficient((0, -32769))

    def test_anchor_apb_mapping(self):
        cases = [
            (0, 0, 0x2000, 0, 0, 0),
            (0, 15, 0x203C, 0, 7, 1),
            (5, 11, 0x216C, 1, 13, 1),
            (66, 2, 0x3088, 2, 129, 0),
            (127, 15, 0x3FFC, 3, 255, 1),
        ]
        for anchor_index, element, address, bank, sram_address, half in cases:
            with self.subTest(anchor=anchor_index, element=element):
                self.assertEqual(model.anchor_apb_address(anchor_index, element), address)
                self.assertEqual(model.decode_anchor_apb_address(address), (anchor_index, element))
                self.assertEqual(model.anchor_apb_target(address), (bank, sram_address, half))
        with self.assertRaises(ValueError):
            model.anchor_apb_address(128, 0)

    def test_weight_apb_mapping(self):
        self.assertEqual(model.weight_apb_address(0, 0), 0x1000)
        self.assertEqual(model.weight_apb_address(4, 1), 0x1044)
        self.assertEqual(model.weight_apb_address(15, 3), 0x10FC)
        self.assertEqual(model.decode_weight_apb_address(0x1044), (4, 1))
        self.assertEqual(model.pack_weight(-16384), 0xC000)
        self.assertEqual(model.unpack_weight(0xFFFF8000), -32768)


# TAP ROTATION AND BANKS

class AnchorMappingTest(unittest.TestCase):

    # tone, spacing, segment, weight row, anchors of taps 0 to 3
    EDGE_CASES = [
        (0, 4, 0, 0, [0, 1, 2, 3]),
        (3, 4, 0, 12, [0, 1, 2, 3]),
        (4, 4, 1, 0, [1, 2, 3, 4]),
        (127, 4, 31, 12, [31, 32, 33, 34]),
        (0, 8, 0, 0, [0, 1, 2, 3]),
        (13, 8, 1, 10, [1, 2, 3, 4]),
        (127, 8, 15, 14, [15, 16, 17, 18]),
        (0, 16, 0, 0, [0, 1, 2, 3]),
        (37, 16, 2, 5, [2, 3, 4, 5]),
        (127, 16, 7, 15, [7, 8, 9, 10]),
    ]

    def test_segment_phase_and_anchors(self):
        for tone, spacing, segment, row, anchors in self.EDGE_CASES:
            with self.subTest(tone=tone, spacing=spacing):
                found_segment, phase = model.segment_and_phase(tone, spacing)
                self.assertEqual(found_segment, segment)
                self.assertEqual(model.weight_row(phase, spacing), row)
                self.assertEqual(model.segment_anchor_indices(segment), anchors)

    def test_anchor_counts(self):
        self.assertEqual([model.anchor_count(spacing) for spacing in model.SPACINGS], [35, 19, 11])
        for spacing in model.SPACINGS:
            last_segment, phase = model.segment_and_phase(model.TONES - 1, spacing)
            self.assertEqual(model.segment_anchor_indices(last_segment)[-1], model.anchor_count(spacing) - 1)

    def test_bank_addresses_at_band_edges(self):
        # bank addresses for word 5, then the tap that each bank feeds
        cases = [
            (0, [5, 5, 5, 5], [0, 1, 2, 3]),
            (1, [13, 5, 5, 5], [3, 0, 1, 2]),
            (2, [13, 13, 5, 5], [2, 3, 0, 1]),
            (15, [37, 37, 37, 29], [1, 2, 3, 0]),
            (31, [69, 69, 69, 61], [1, 2, 3, 0]),
            (7, [21, 21, 21, 13], [1, 2, 3, 0]),
        ]
        for segment, addresses, taps in cases:
            with self.subTest(segment=segment):
                self.assertEqual(model.segment_bank_addresses(segment, 5), addresses)
                self.assertEqual([model.tap_of_bank(bank, segment) for bank in range(model.BANKS)], taps)
                for bank, tap in enumerate(taps):
                    anchor_index = segment + tap
                    self.assertEqual(model.anchor_sram_location(anchor_index, 5), (bank, addresses[bank]))

    def test_segment_reads_four_banks(self):
        for segment in range(model.TONES // 4):
            for word_index in range(model.WORDS_PER_ANCHOR):
                anchor_indices = model.segment_anchor_indices(segment)
                banks = [model.anchor_sram_location(anchor_index, word_index)[0] for anchor_index in anchor_indices]
                self.assertEqual(sorted(banks), [0, 1, 2, 3])

    def test_each_tap_reads_its_anchor(self):
        for spacing in model.SPACINGS:
            anchors = numbered_anchors(model.anchor_count(spacing))
            for tap in range(model.TAPS):
                table = one_hot_table(tap)
                for tone in (0, spacing - 1, spacing, model.TONES - spacing, model.TONES - 1):
                    with self.subTest(spacing=spacing, tap=tap, tone=tone):
                        segment = tone // spacing
                        matrix = model.interpolate_matrix(anchors, table, tone, spacing, True)
                        self.assertEqual(matrix, anchors[segment + tap])

    def test_weight_row_follows_phase(self):
        # Row r holds weight r on tap 1, so the result names the row used.
        table = [[0, row, 0, 0] for row in range(model.WEIGHT_ROWS)]
        anchors = [constant_matrix((ONE, -ONE))] * model.anchor_count(4)
        for spacing in model.SPACINGS:
            for tone in (0, 1, spacing - 1, model.TONES - 1):
                with self.subTest(spacing=spacing, tone=tone):
                    row = (tone % spacing) * (model.WEIGHT_ROWS // spacing)
                    matrix = model.interpolate_matrix(anchors, table, tone, spacing, True)
                    self.assertEqual(matrix[0], (row, -row))


# LINEAR MODE

class LinearModeTest(unittest.TestCase):

    def test_linear_ignores_outer_taps(self):
        values = [32767, 1000, -3000, -32768]
        weights = [-32768, 12288, 4096, 32767]
        expected = model.round_and_saturate(12288 * 1000 + 4096 * -3000)
        self.assertEqual(model.interpolate_value(weights, values, False), expected)
        self.assertEqual(model.interpolate_value([0, 12288, 4096, 0], values, False), expected)
        self.assertNotEqual(model.interpolate_value(weights, values, True), expected)

    def test_linear_symbol_ignores_outer_taps(self):
        rng = random.Random(2)
        spacing = 8
        anchors = random_anchors(rng, model.anchor_count(spacing))
        tone_vectors = [model.pack_tone_vector(tone_symbols) for tone_symbols in random_symbols(rng)]
        clean = [[0, ONE - row * 1024, row * 1024, 0] for row in range(model.WEIGHT_ROWS)]
        noisy = [[rng.randint(-32768, 32767), row[1], row[2], rng.randint(-32768, 32767)] for row in clean]
        expected = model.precode_symbol(anchors, clean, spacing, False, tone_vectors)
        self.assertEqual(model.precode_symbol(anchors, noisy, spacing, False, tone_vectors), expected)
        self.assertNotEqual(model.precode_symbol(anchors, noisy, spacing, True, tone_vectors), expected)


# FLOATING-POINT REFERENCE

def clamp(value, low, high):
    return min(max(value, low), high)


def float_symbol(anchors, weight_table, spacing, cubic, symbols):
    # Unrounded real arithmetic, clamped where the hardware saturates.
    coefficient_low, coefficient_high = -2.0, 32767 / ONE
    outputs = []
    for tone in range(model.TONES):
        segment = tone // spacing
        weights = [weight / ONE for weight in weight_table[(tone % spacing) * (16 // spacing)]]
        taps = range(model.TAPS) if cubic else (1, 2)
        matrix = []
        for element in range(model.ELEMENTS):
            value = sum(weights[tap] * complex(*anchors[segment + tap][element]) / ONE for tap in taps)
            real = clamp(value.real, coefficient_low, coefficient_high)
            imag = clamp(value.imag, coefficient_low, coefficient_high)
            matrix.append(complex(real, imag))
        samples = []
        for row in range(model.LINES):
            value = sum(matrix[4 * row + column] * complex(*symbols[tone][column]) for column in range(model.LINES))
            samples.append((clamp(value.real, -32768, 32767), clamp(value.imag, -32768, 32767)))
        outputs.append(samples)
    return outputs


class FloatReferenceTest(unittest.TestCase):

    def run_random_symbol(self, seed, spacing, cubic, weight_scale):
        rng = random.Random(seed)
        anchors = random_anchors(rng, model.anchor_count(spacing))
        weights = [[rng.randint(-weight_scale, weight_scale) for tap in range(model.TAPS)] for row in range(model.WEIGHT_ROWS)]
        symbols = random_symbols(rng)
        tone_vectors = [model.pack_tone_vector(tone_symbols) for tone_symbols in symbols]

        outputs = model.precode_symbol(anchors, weights, spacing, cubic, tone_vectors)
        exact = [model.unpack_output_vector(word) for word in outputs]
        reference = float_symbol(anchors, weights, spacing, cubic, symbols)

        worst = 0.0
        for tone in range(model.TONES):
            for line in range(model.LINES):
                for component in range(2):
                    error = exact[tone][line][component] - reference[tone][line][component]
                    worst = max(worst, abs(error))
        self.assertLessEqual(worst, 1.0, f"seed {seed} spacing {spacing}")
        return worst

    def test_matches_float_within_one_lsb(self):
        errors = []
        runs = [(11, 4, True, 8192), (12, 8, False, 16384), (13, 16, True, 32767), (14, 4, False, 32767)]
        for seed, spacing, cubic, weight_scale in runs:
            with self.subTest(seed=seed, spacing=spacing, cubic=cubic):
                errors.append(self.run_random_symbol(seed, spacing, cubic, weight_scale))
        self.assertGreater(max(errors), 0.0)


# GOLDEN FILES

class GoldenFileTest(unittest.TestCase):

    def test_golden_files_match_model(self):
        folder = gen_golden.DEFAULT_OUTPUT
        for name, spacing, cubic, table_kind, seed in gen_golden.CASES:
            with self.subTest(case=name):
                case = gen_golden.read_golden(folder / f"golden_{name}.hex")
                self.assertEqual((case["spacing"], case["cubic"]), (spacing, cubic))
                self.assertEqual(len(case["anchors"]), model.anchor_count(spacing))
                anchors, weights, tone_vectors = case["anchors"], case["weights"], case["tone_vectors"]
                outputs = model.precode_symbol(anchors, weights, spacing, cubic, tone_vectors)
                self.assertEqual(outputs, case["outputs"])


if __name__ == "__main__":
    unittest.main()
