"""fec_slice reference model"""

from dataclasses import dataclass

FIELD_POLY = 0x11D
WORD_BITS = 256
INFO_BITS = 239
PARITY_POSITION = 255
ITERATIONS = 3

# Build the GF(2^8) tables
EXP = [0] * 510
LOG = [0] * 256
_element = 1
for _power in range(255):
    EXP[_power] = _element
    LOG[_element] = _power
    _element <<= 1
    if _element & 0x100:
        _element ^= FIELD_POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_trace(a):
    total = a
    square = a
    for _ in range(7):
        square = gf_mul(square, square)
        total ^= square
    return total


# Tabulate one root of y^2 + y = k for every k of trace 0
QUADRATIC_ROOT = [None] * 256
for _y in range(255, -1, -1):
    QUADRATIC_ROOT[gf_mul(_y, _y) ^ _y] = _y


def _gf2_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def _gf2_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def _minimal_polynomial(power):
    conjugates = []
    exponent = power % 255
    while exponent not in conjugates:
        conjugates.append(exponent)
        exponent = exponent * 2 % 255
    coefficients = [1]
    for exponent in conjugates:
        root = EXP[exponent]
        shifted = [0] + coefficients
        scaled = [gf_mul(root, c) for c in coefficients] + [0]
        coefficients = [s ^ t for s, t in zip(shifted, scaled)]
    polynomial = 0
    for degree, coefficient in enumerate(coefficients):
        if coefficient not in (0, 1):
            raise ArithmeticError("minimal polynomial left GF(2)")
        polynomial |= coefficient << degree
    return polynomial


# Form the BCH generator m1(x) m3(x)
GENERATOR = _gf2_mul(_minimal_polynomial(1), _minimal_polynomial(3))
PARITY_BITS = GENERATOR.bit_length() - 1

# Lane term of each row: s1 in bits 7:0, s3 in bits 15:8, p in bit 16
LANE_TERM = [EXP[r] | EXP[3 * r % 255] << 8 | 1 << 16 for r in range(255)] + [1 << 16]


def syndromes(word):
    """Return (s1, s3, p) of a 256-bit word, bit j being position j."""
    s1 = 0
    s3 = 0
    parity = 0
    bits = word
    while bits:
        low = bits & -bits
        position = low.bit_length() - 1
        bits ^= low
        parity ^= 1
        if position < PARITY_POSITION:
            s1 ^= EXP[position]
            s3 ^= EXP[3 * position % 255]
    return s1, s3, parity


def decode_syndromes(s1, s3, parity):
    """Return the error positions, lowest first, or None on failure."""
    if s1 == 0:
        if s3 != 0:
            return None
        return (PARITY_POSITION,) if parity else ()

    cube = gf_mul(gf_mul(s1, s1), s1)
    if s3 == cube:
        if parity:
            return (LOG[s1],)
        return (LOG[s1], PARITY_POSITION)
    if parity:
        return None

    # Solve the locator by x = s1 y
    k = gf_div(s3, cube) ^ 1
    if gf_trace(k):
        return None
    first = gf_mul(s1, QUADRATIC_ROOT[k])
    second = first ^ s1
    return tuple(sorted((LOG[first], LOG[second])))


def decode_word(word):
    return decode_syndromes(*syndromes(word))


def encode_word(info):
    """Return the codeword of 239 information bits, bit j being position j."""
    if info >> INFO_BITS:
        raise ValueError("information word wider than 239 bits")

    # Place the remainder of x^16 m(x) at positions 239 to 254, because x^255 = 1 modulo g(x)
    remainder = _gf2_mod(info << PARITY_BITS, GENERATOR)
    word = info | remainder << INFO_BITS

    parity = bin(word).count("1") & 1
    return word | parity << PARITY_POSITION


def encode_frame(info_rows):
    """Return the 256 rows of the product codeword of 239 information rows."""
    if len(info_rows) != INFO_BITS:
        raise ValueError("a frame has 239 information rows")
    rows = [encode_word(info) for info in info_rows] + [0] * (WORD_BITS - INFO_BITS)

    # Encode every column, rows 0 to 238 being its information
    for column in range(WORD_BITS):
        info = 0
        for r in range(INFO_BITS):
            info |= (rows[r] >> column & 1) << r
        parity_rows = encode_word(info) >> INFO_BITS
        for r in range(INFO_BITS, WORD_BITS):
            rows[r] |= (parity_rows >> (r - INFO_BITS) & 1) << column
    return rows


def column_syndromes(rows):
    """Accumulate the 17-bit lane syndrome of every column from 256 rows."""
    lanes = [0] * WORD_BITS
    for r, row in enumerate(rows):
        term = LANE_TERM[r]
        bits = row
        while bits:
            low = bits & -bits
            lanes[low.bit_length() - 1] ^= term
            bits ^= low
    return lanes


def decode_lane(syndrome):
    return decode_syndromes(syndrome & 0xFF, syndrome >> 8 & 0xFF, syndrome >> 16 & 1)


def correction_masks(pending):
    """Return, for every row, the mask of the lanes that hold it as a pending position."""
    masks = [0] * WORD_BITS
    for column, positions in enumerate(pending):
        for r in positions:
            masks[r] |= 1 << column
    return masks


@dataclass
class FrameResult:
    rows: list
    corrections: int
    failed_rows: int
    failed_columns: int
    failing: bool
    word: list
    row_failures: list
    column_failures: list
    column_corrections: list
    soft_flips: list


def decode_frame(hard_rows, reliability, soft_aided):
    """Decode one frame.

    hard_rows holds 256 row words (bit c = position c of the row), and reliability[r][c] is the 2-bit
    reliability of row r, position c. The result keeps, per iteration, the rows that failed their decode,
    the lanes that failed, the lanes' corrections and the soft-aided flips.
    """
    copy = list(hard_rows)
    pending = [()] * WORD_BITS
    column_failed = [False] * WORD_BITS
    row_failed = [False] * WORD_BITS
    corrections = 0
    row_failures = []
    column_failures = []
    column_corrections = []
    soft_flips = []

    for iteration in range(1, ITERATIONS + 1):
        flip_enabled = soft_aided and iteration >= 2
        flagged_columns = [c for c in range(WORD_BITS) if column_failed[c]]
        masks = correction_masks(pending)
        written = []
        flips = []

        # Run the row pass
        for r in range(WORD_BITS):
            row = copy[r] ^ masks[r]
            positions = decode_word(row)
            if positions is not None:
                for position in positions:
                    row ^= 1 << position
                row_failed[r] = False
                corrections += len(positions)
            else:
                row_failed[r] = True
                if flip_enabled and flagged_columns:
                    column = min(flagged_columns, key=lambda c: (reliability[r][c], c))
                    row ^= 1 << column
                    corrections += 1
                    flips.append((r, column))
            written.append(row)
        copy = written

        # Run the column pass
        lane_results = [decode_lane(syndrome) for syndrome in column_syndromes(copy)]
        column_failed = [positions is None for positions in lane_results]
        pending = [positions or () for positions in lane_results]
        corrections += sum(len(positions) for positions in pending)

        row_failures.append([r for r in range(WORD_BITS) if row_failed[r]])
        column_failures.append([c for c in range(WORD_BITS) if column_failed[c]])
        column_corrections.append({c: positions for c, positions in enumerate(pending) if positions})
        soft_flips.append(flips)

    # Run the output pass
    masks = correction_masks(pending)
    word = [copy[r] ^ masks[r] for r in range(WORD_BITS)]
    failing = any(syndromes(row) != (0, 0, 0) for row in word) or any(column_syndromes(word))
    info_mask = (1 << INFO_BITS) - 1

    return FrameResult(
        rows=[row & info_mask for row in word[:INFO_BITS]],
        corrections=corrections,
        failed_rows=sum(row_failed),
        failed_columns=sum(column_failed),
        failing=failing,
        word=word,
        row_failures=row_failures,
        column_failures=column_failures,
        column_corrections=column_corrections,
        soft_flips=soft_flips,
    )
