#!/usr/bin/env python3
"""Golden vectors for the vpc_slice testbench.

Each file tests/cases/golden_<case>.hex is read with $readmemh into an array
of 128-bit words. Its first line is a comment naming this generator, the case
and the seed. Every other line holds one word, zero-extended to 128 bits, in
this order (N is the anchor count, 128/S + 3):

    word               contents
    0                  header: spacing S in [31:0], 1 (cubic) or 0 (linear)
                       in [63:32], N in [95:64], zero above
    1 + 16j + e        anchor j, element e, as the APB data word written to
                       0x2000 + 64j + 4e (I in [15:0], Q in [31:16]),
                       j = 0 to N-1 and e = 0 to 15
    1 + 16N + 4r + t   weight of row r, tap t in [15:0], written to
                       0x1000 + 4(4r + t), r = 0 to 15 and t = 0 to 3
    65 + 16N + n       tone vector of tone n (96 bits), n = 0 to 127
    193 + 16N + n      expected output vector of tone n (128 bits)

The anchors are full-scale random values, and about a quarter of them hold
only -32768 and 32767 so that cubic interpolation saturates at both ends.
Anchor 2 holds (-32768, -32768) and anchor N-3 holds (-32768, 32767) in every
element.
Their tones at phase 0 carry -2048 on every line and component, which drives
the Q and the I output into positive saturation.

The spacing 4 case uses Catmull-Rom weights. The spacing 8 case holds linear
weights on taps 1 and 2 and random values on taps 0 and 3, which linear mode
must ignore. The spacing 16 case uses random weights, with row 0 at
(0, 16384, 0, 0) and rows 14 and 15 at 32767 and -32768 on every tap.
"""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

import vpc_model as model

CASES = (
    ("s4_cubic", 4, True, "catmull_rom", 4),
    ("s8_linear", 8, False, "linear", 8),
    ("s16_cubic", 16, True, "random", 16),
)

HEADER_WORDS = 1
ONE = 1 << model.FRACTION_BITS
FULL_SCALE = (-(1 << 15), (1 << 15) - 1)
SYMBOL_FULL_SCALE = (-(1 << 11), (1 << 11) - 1)

DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


# WEIGHT TABLES

def catmull_rom_table():
    table = []
    for row in range(model.WEIGHT_ROWS):
        f = Fraction(row, model.WEIGHT_ROWS)
        weights = [
            (-f**3 + 2 * f**2 - f) / 2,
            (3 * f**3 - 5 * f**2 + 2) / 2,
            (-3 * f**3 + 4 * f**2 + f) / 2,
            (f**3 - f**2) / 2,
        ]
        table.append([int(weight * ONE) for weight in weights])
    return table


def linear_table(rng):
    # Taps 0 and 3 get random values because linear mode must ignore them.
    table = []
    for row in range(model.WEIGHT_ROWS):
        inner = row * ONE // model.WEIGHT_ROWS
        table.append([random_signed(rng, 16), ONE - inner, inner, random_signed(rng, 16)])
    return table


def random_table(rng):
    table = [[random_signed(rng, 16) for tap in range(model.TAPS)] for row in range(model.WEIGHT_ROWS)]
    table[0] = [0, ONE, 0, 0]
    table[14] = [FULL_SCALE[1]] * model.TAPS
    table[15] = [FULL_SCALE[0]] * model.TAPS
    return table


# RANDOM DATA

def random_signed(rng, bits):
    return model.to_signed(rng.getrandbits(bits), bits)


def random_extreme(rng, extremes):
    return extremes[rng.getrandbits(1)]


def random_anchor(rng):
    if rng.getrandbits(2) == 0:
        draw = lambda: random_extreme(rng, FULL_SCALE)
    else:
        draw = lambda: random_signed(rng, 16)
    return [(draw(), draw()) for element in range(model.ELEMENTS)]


def random_symbols(rng):
    if rng.getrandbits(3) == 0:
        draw = lambda: random_extreme(rng, SYMBOL_FULL_SCALE)
    else:
        draw = lambda: random_signed(rng, 12)
    return [(draw(), draw()) for line in range(model.LINES)]


def build_case(spacing, cubic, table_kind, seed):
    rng = random.Random(seed)
    count = model.anchor_count(spacing)

    anchors = [random_anchor(rng) for anchor_index in range(count)]
    saturating_anchors = {2: (FULL_SCALE[0], FULL_SCALE[0]), count - 3: (FULL_SCALE[0], FULL_SCALE[1])}
    for anchor_index, coefficient in saturating_anchors.items():
        anchors[anchor_index] = [coefficient] * model.ELEMENTS

    if table_kind == "catmull_rom":
        weights = catmull_rom_table()
    elif table_kind == "linear":
        weights = linear_table(rng)
    else:
        weights = random_table(rng)

    symbols = [random_symbols(rng) for tone in range(model.TONES)]
    for anchor_index in saturating_anchors:
        symbols[(anchor_index - 1) * spacing] = [(SYMBOL_FULL_SCALE[0], SYMBOL_FULL_SCALE[0])] * model.LINES
    tone_vectors = [model.pack_tone_vector(tone_symbols) for tone_symbols in symbols]

    outputs = model.precode_symbol(anchors, weights, spacing, cubic, tone_vectors)
    return anchors, weights, tone_vectors, outputs


# FILE FORMAT

def case_words(spacing, cubic, anchors, weights, tone_vectors, outputs):
    words = [spacing | int(cubic) << 32 | len(anchors) << 64]
    for anchor in anchors:
        words.extend(model.pack_coefficient(coefficient) for coefficient in anchor)
    for row in weights:
        words.extend(model.pack_weight(weight) for weight in row)
    words.extend(tone_vectors)
    words.extend(outputs)
    return words


def case_text(name, seed, words):
    lines = [f"// Generated by model/gen_golden.py, case {name}, seed {seed}"]
    lines.extend(f"{word:032x}" for word in words)
    return "\n".join(lines) + "\n"


def read_golden(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))

    header = words[0]
    spacing = header & 0xFFFFFFFF
    cubic = bool(header >> 32 & 0xFFFFFFFF)
    count = header >> 64 & 0xFFFFFFFF
    position = HEADER_WORDS

    anchors = []
    for anchor_index in range(count):
        anchor_data = words[position:position + model.ELEMENTS]
        anchors.append([model.unpack_coefficient(data) for data in anchor_data])
        position += model.ELEMENTS

    weights = []
    for row in range(model.WEIGHT_ROWS):
        weights.append([model.unpack_weight(data) for data in words[position:position + model.TAPS]])
        position += model.TAPS

    tone_vectors = words[position:position + model.TONES]
    position += model.TONES
    outputs = words[position:position + model.TONES]
    position += model.TONES

    if position != len(words):
        raise ValueError(f"{path} holds {len(words)} words, the layout needs {position}")
    return {
        "spacing": spacing,
        "cubic": cubic,
        "anchors": anchors,
        "weights": weights,
        "tone_vectors": tone_vectors,
        "outputs": outputs,
    }


# STATISTICS

def saturation_counts(anchors, weights, spacing, cubic, tone_vectors):
    counts = {"interpolated high": 0, "interpolated low": 0, "output high": 0, "output low": 0}
    low, high = model.signed_range(model.SAMPLE_BITS)

    for tone, tone_vector in enumerate(tone_vectors):
        segment, phase = model.segment_and_phase(tone, spacing)
        row = weights[model.weight_row(phase, spacing)]
        taps = [anchors[anchor_index] for anchor_index in model.segment_anchor_indices(segment)]
        for element in range(model.ELEMENTS):
            for component in range(2):
                values = [anchor[element][component] for anchor in taps]
                rounded = model.round_half_up(model.interpolation_sum(row, values, cubic))
                counts["interpolated high"] += rounded > high
                counts["interpolated low"] += rounded < low

        matrix = model.interpolate_matrix(anchors, weights, tone, spacing, cubic)
        for sums in model.output_sums(matrix, model.unpack_tone_vector(tone_vector)):
            for value in sums:
                rounded = model.round_half_up(value)
                counts["output high"] += rounded > high
                counts["output low"] += rounded < low
    return counts


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Write or check the golden vectors of vpc_slice.")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT, help="folder of the .hex files")
    parser.add_argument("--check", action="store_true", help="compare the files instead of writing them")
    arguments = parser.parse_args()

    stale = []
    for name, spacing, cubic, table_kind, seed in CASES:
        anchors, weights, tone_vectors, outputs = build_case(spacing, cubic, table_kind, seed)
        text = case_text(name, seed, case_words(spacing, cubic, anchors, weights, tone_vectors, outputs))
        path = arguments.output / f"golden_{name}.hex"

        if arguments.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(str(path))
            continue

        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        counts = saturation_counts(anchors, weights, spacing, cubic, tone_vectors)
        summary = ", ".join(f"{label} {value}" for label, value in counts.items())
        print(f"{path}: {len(text.splitlines()) - 1} words, saturated {summary}")

    if stale:
        print("golden files differ from the model: " + " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
