LINES = 4
ELEMENTS = LINES * LINES
TONES = 128
SPACINGS = (4, 8, 16)
TAPS = 4
LINEAR_TAPS = (1, 2)
WEIGHT_ROWS = 16

SYMBOL_BITS = 12
COEFFICIENT_BITS = 16
SAMPLE_BITS = 16
FRACTION_BITS = 14

BANKS = 4
WORDS_PER_ANCHOR = 8
ANCHORS_PER_COPY = 128
SRAM_WORDS = 256

WEIGHT_APB_BASE = 0x1000
ANCHOR_APB_BASE = 0x2000
ANCHOR_APB_STRIDE = 64


# BIT FIELDS

def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    low, high = signed_range(bits)
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def round_half_up(value):
    return (value + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS


def saturate(value, bits=SAMPLE_BITS):
    low, high = signed_range(bits)
    return min(max(value, low), high)


def round_and_saturate(value):
    return saturate(round_half_up(value), SAMPLE_BITS)


# TONE AND OUTPUT VECTORS

def pack_tone_vector(symbols):
    word = 0
    for line, (real, imag) in enumerate(symbols):
        field = to_unsigned(real, SYMBOL_BITS) | to_unsigned(imag, SYMBOL_BITS) << SYMBOL_BITS
        word |= field << (2 * SYMBOL_BITS * line)
    return word


def unpack_tone_vector(word):
    symbols = []
    for line in range(LINES):
        field = word >> (2 * SYMBOL_BITS * line)
        symbols.append((to_signed(field, SYMBOL_BITS), to_signed(field >> SYMBOL_BITS, SYMBOL_BITS)))
    return symbols


def pack_output_vector(samples):
    word = 0
    for line, (real, imag) in enumerate(samples):
        field = to_unsigned(real, SAMPLE_BITS) | to_unsigned(imag, SAMPLE_BITS) << SAMPLE_BITS
        word |= field << (2 * SAMPLE_BITS * line)
    return word


def unpack_output_vector(word):
    samples = []
    for line in range(LINES):
        field = word >> (2 * SAMPLE_BITS * line)
        samples.append((to_signed(field, SAMPLE_BITS), to_signed(field >> SAMPLE_BITS, SAMPLE_BITS)))
    return samples


# COEFFICIENTS AND ANCHOR WORDS

def pack_coefficient(coefficient):
    real, imag = coefficient
    return to_unsigned(real, COEFFICIENT_BITS) | to_unsigned(imag, COEFFICIENT_BITS) << COEFFICIENT_BITS


def unpack_coefficient(word):
    return to_signed(word, COEFFICIENT_BITS), to_signed(word >> COEFFICIENT_BITS, COEFFICIENT_BITS)


def pack_anchor_word(anchor, word_index):
    low = pack_coefficient(anchor[2 * word_index])
    high = pack_coefficient(anchor[2 * word_index + 1])
    return high << 32 | low


def unpack_anchor_word(word):
    return [unpack_coefficient(word), unpack_coefficient(word >> 32)]


def anchor_words(anchor):
    return [pack_anchor_word(anchor, word_index) for word_index in range(WORDS_PER_ANCHOR)]


def anchor_from_words(words):
    anchor = []
    for word in words:
        anchor.extend(unpack_anchor_word(word))
    return anchor


def element_index(row, column):
    return LINES * row + column


def anchor_sram_location(anchor_index, word_index):
    if not 0 <= anchor_index < ANCHORS_PER_COPY:
        raise ValueError(f"anchor {anchor_index} is outside a copy")
    bank = anchor_index % BANKS
    address = (anchor_index // BANKS) * WORDS_PER_ANCHOR + word_index
    return bank, address


# APB ADDRESSES

def anchor_apb_address(anchor_index, element):
    if not 0 <= anchor_index < ANCHORS_PER_COPY or not 0 <= element < ELEMENTS:
        raise ValueError(f"no anchor element ({anchor_index}, {element})")
    return ANCHOR_APB_BASE + anchor_index * ANCHOR_APB_STRIDE + element * 4


def decode_anchor_apb_address(address):
    offset = address - ANCHOR_APB_BASE
    if not 0 <= offset < ANCHORS_PER_COPY * ANCHOR_APB_STRIDE or offset % 4:
        raise ValueError(f"{address:#06x} is not an anchor element")
    return offset // ANCHOR_APB_STRIDE, (offset % ANCHOR_APB_STRIDE) // 4


def anchor_apb_target(address):
    anchor_index, element = decode_anchor_apb_address(address)
    bank, sram_address = anchor_sram_location(anchor_index, element // 2)
    return bank, sram_address, element % 2


def weight_apb_address(row, tap):
    if not 0 <= row < WEIGHT_ROWS or not 0 <= tap < TAPS:
        raise ValueError(f"no weight ({row}, {tap})")
    return WEIGHT_APB_BASE + (row * TAPS + tap) * 4


def decode_weight_apb_address(address):
    offset = address - WEIGHT_APB_BASE
    if not 0 <= offset < WEIGHT_ROWS * TAPS * 4 or offset % 4:
        raise ValueError(f"{address:#06x} is not a weight")
    return divmod(offset // 4, TAPS)


def pack_weight(weight):
    return to_unsigned(weight, COEFFICIENT_BITS)


def unpack_weight(data):
    return to_signed(data, COEFFICIENT_BITS)


# SEQUENCING

def check_spacing(spacing):
    if spacing not in SPACINGS:
        raise ValueError(f"spacing {spacing} is not one of {SPACINGS}")


def anchor_count(spacing):
    check_spacing(spacing)
    return TONES // spacing + 3


def segment_and_phase(tone, spacing):
    check_spacing(spacing)
    if not 0 <= tone < TONES:
        raise ValueError(f"tone {tone} is outside the band")
    return divmod(tone, spacing)


def weight_row(phase, spacing):
    return phase * (WEIGHT_ROWS // spacing)


def segment_anchor_indices(segment):
    return [segment + tap for tap in range(TAPS)]


def tap_of_bank(bank, segment):
    return (bank - segment) % TAPS


def segment_bank_addresses(segment, word_index):
    addresses = [None] * BANKS
    for anchor_index in segment_anchor_indices(segment):
        bank, address = anchor_sram_location(anchor_index, word_index)
        addresses[bank] = address
    return addresses


def tap_enabled(tap, cubic):
    return cubic or tap in LINEAR_TAPS


# INTERPOLATION

def interpolation_sum(weights, values, cubic):
    return sum(weights[tap] * values[tap] for tap in range(TAPS) if tap_enabled(tap, cubic))


def interpolate_value(weights, values, cubic):
    return round_and_saturate(interpolation_sum(weights, values, cubic))


def interpolate_element(weights, coefficients, cubic):
    real = interpolate_value(weights, [coefficient[0] for coefficient in coefficients], cubic)
    imag = interpolate_value(weights, [coefficient[1] for coefficient in coefficients], cubic)
    return real, imag


def interpolate_matrix(anchors, weight_table, tone, spacing, cubic):
    segment, phase = segment_and_phase(tone, spacing)
    weights = weight_table[weight_row(phase, spacing)]
    taps = [anchors[anchor_index] for anchor_index in segment_anchor_indices(segment)]
    return [
        interpolate_element(weights, [anchor[element] for anchor in taps], cubic)
        for element in range(ELEMENTS)
    ]


# PRECODING

def output_sums(matrix, symbols):
    sums = []
    for row in range(LINES):
        real = 0
        imag = 0
        for column in range(LINES):
            coefficient_real, coefficient_imag = matrix[element_index(row, column)]
            symbol_real, symbol_imag = symbols[column]
            real += coefficient_real * symbol_real - coefficient_imag * symbol_imag
            imag += coefficient_real * symbol_imag + coefficient_imag * symbol_real
        sums.append((real, imag))
    return sums


def precode_tone(matrix, symbols):
    return [(round_and_saturate(real), round_and_saturate(imag)) for real, imag in output_sums(matrix, symbols)]


def precode_symbol(anchors, weight_table, spacing, cubic, tone_vectors):
    if len(anchors) < anchor_count(spacing):
        raise ValueError(f"spacing {spacing} needs {anchor_count(spacing)} anchors, got {len(anchors)}")
    if len(tone_vectors) != TONES:
        raise ValueError(f"a symbol has {TONES} tone vectors, got {len(tone_vectors)}")

    outputs = []
    for tone, tone_vector in enumerate(tone_vectors):
        matrix = interpolate_matrix(anchors, weight_table, tone, spacing, cubic)
        samples = precode_tone(matrix, unpack_tone_vector(tone_vector))
        outputs.append(pack_output_vector(samples))
    return outputs
