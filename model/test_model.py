"""fec_slice reference model tests"""

import random
import sys

import fec_model as model

WORD = model.WORD_BITS
ALL_ONES = (1 << WORD) - 1
FLAT_RELIABILITY = [[2] * WORD for _ in range(WORD)]


def random_info_rows(rng):
    return [rng.getrandbits(model.INFO_BITS) for _ in range(model.INFO_BITS)]


def with_errors(rows, errors):
    hard = list(rows)
    for r, c in errors:
        hard[r] ^= 1 << c
    return hard


def evaluate(polynomial, element):
    value = 0
    for degree in range(polynomial.bit_length() - 1, -1, -1):
        value = model.gf_mul(value, element) ^ (polynomial >> degree & 1)
    return value


def test_field():
    assert model.EXP[8] == 0x1D
    assert model.EXP[255] == 1
    assert sorted(model.EXP[:255]) == list(range(1, 256))
    for a in range(1, 256):
        for b in range(1, 256):
            assert model.gf_div(model.gf_mul(a, b), b) == a
    for k in range(256):
        assert model.gf_trace(k) in (0, 1)
        assert (model.QUADRATIC_ROOT[k] is None) == (model.gf_trace(k) == 1)
    assert sum(root is not None for root in model.QUADRATIC_ROOT) == 128


def test_generator():
    assert model.GENERATOR == 0x16F63
    assert evaluate(model.GENERATOR, model.EXP[1]) == 0
    assert evaluate(model.GENERATOR, model.EXP[3]) == 0


def test_brute_force_every_syndrome():
    # Tabulate every pattern of up to two errors by its syndromes
    table = {(0, 0, 0): ()}
    for i in range(WORD):
        table[model.syndromes(1 << i)] = (i,)
        for j in range(i + 1, WORD):
            table[model.syndromes(1 << i | 1 << j)] = (i, j)
    assert len(table) == 1 + WORD + WORD * (WORD - 1) // 2

    # Compare the decoder with the table over all 2^17 syndromes
    for s1 in range(256):
        for s3 in range(256):
            for parity in (0, 1):
                assert model.decode_syndromes(s1, s3, parity) == table.get((s1, s3, parity))


def test_single_and_double_errors():
    rng = random.Random(11)
    codeword = model.encode_word(rng.getrandbits(model.INFO_BITS))
    assert model.decode_word(codeword) == ()
    for position in range(WORD):
        assert model.decode_word(codeword ^ 1 << position) == (position,)
    for _ in range(5000):
        pair = tuple(sorted(rng.sample(range(WORD), 2)))
        assert model.decode_word(codeword ^ 1 << pair[0] ^ 1 << pair[1]) == pair


def test_triple_errors_fail():
    rng = random.Random(12)
    codeword = model.encode_word(rng.getrandbits(model.INFO_BITS))
    for _ in range(5000):
        pattern = 0
        for position in rng.sample(range(WORD), 3):
            pattern |= 1 << position
        assert model.decode_word(codeword ^ pattern) is None


def test_position_255():
    assert model.syndromes(1 << 255) == (0, 0, 1)
    assert model.decode_syndromes(0, 0, 1) == (255,)
    for position in range(255):
        assert model.decode_word(1 << position | 1 << 255) == (position, 255)
    assert model.LANE_TERM[255] == 1 << 16
    assert model.LANE_TERM[0] == 1 | 1 << 8 | 1 << 16


def test_all_ones_codeword():
    assert model.syndromes(ALL_ONES) == (0, 0, 0)
    assert model.encode_word((1 << model.INFO_BITS) - 1) == ALL_ONES
    rows = model.encode_frame([(1 << model.INFO_BITS) - 1] * model.INFO_BITS)
    assert rows == [ALL_ONES] * WORD
    result = model.decode_frame(rows, FLAT_RELIABILITY, True)
    assert not result.failing and result.corrections == 0
    assert result.rows == [(1 << model.INFO_BITS) - 1] * model.INFO_BITS


def test_encoded_frame_decodes_clean():
    rng = random.Random(13)
    info = random_info_rows(rng)
    rows = model.encode_frame(info)
    assert all(row & (1 << model.INFO_BITS) - 1 == info[r] for r, row in enumerate(rows[: model.INFO_BITS]))
    assert all(model.syndromes(row) == (0, 0, 0) for row in rows)
    assert not any(model.column_syndromes(rows))
    result = model.decode_frame(rows, FLAT_RELIABILITY, True)
    assert result.rows == info
    assert (result.corrections, result.failed_rows, result.failed_columns, result.failing) == (0, 0, 0, False)


def test_correctable_frame_returns_codeword():
    rng = random.Random(14)
    rows = model.encode_frame(random_info_rows(rng))

    # Put two errors in each of rows 0 to 39 and three in row 50, all in distinct columns
    columns = rng.sample(range(WORD), 83)
    errors = [(r, columns[2 * r + k]) for r in range(40) for k in range(2)]
    errors += [(50, column) for column in columns[80:]]
    result = model.decode_frame(with_errors(rows, errors), FLAT_RELIABILITY, True)
    assert result.word == rows
    assert result.rows == [row & (1 << model.INFO_BITS) - 1 for row in rows[: model.INFO_BITS]]
    assert result.corrections == len(errors)
    assert result.row_failures[0] == [50] and result.row_failures[1] == []
    assert not result.failing


def test_row_255_fixed_by_lanes():
    rng = random.Random(15)
    rows = model.encode_frame(random_info_rows(rng))
    errors = [(255, 7), (255, 128), (255, 254)]
    result = model.decode_frame(with_errors(rows, errors), FLAT_RELIABILITY, False)
    assert result.row_failures[0] == [255]
    assert result.column_corrections[0] == {7: (255,), 128: (255,), 254: (255,)}
    assert result.word == rows and result.corrections == 3


def test_soft_aided_step():
    rng = random.Random(16)
    rows = model.encode_frame(random_info_rows(rng))
    square_rows = (20, 120, 220)
    square_columns = (9, 99, 199)
    hard = with_errors(rows, [(r, c) for r in square_rows for c in square_columns])

    # Hard decoding cannot break the square
    result = model.decode_frame(hard, FLAT_RELIABILITY, False)
    assert result.failing and (result.failed_rows, result.failed_columns) == (3, 3)
    assert result.soft_flips == [[], [], []]

    # Equal reliabilities send every flip to the lowest failed column
    result = model.decode_frame(hard, FLAT_RELIABILITY, True)
    assert result.soft_flips[1] == [(r, 9) for r in square_rows]
    assert result.column_failures[1] == [99, 199]
    assert result.word == rows and result.corrections == 9

    # The lowest reliability among failed columns wins
    reliability = [list(row) for row in FLAT_RELIABILITY]
    reliability[20][199] = 1
    reliability[20][150] = 0
    result = model.decode_frame(hard, reliability, True)
    assert result.soft_flips[1][0] == (20, 199)


def test_failing_columns_only():
    rng = random.Random(17)
    rows = model.encode_frame(random_info_rows(rng))
    hard = list(rows)
    for r in (3, 4, 5):
        hard[r] ^= ALL_ONES
    result = model.decode_frame(hard, FLAT_RELIABILITY, True)
    assert (result.failed_rows, result.failed_columns, result.corrections) == (0, 256, 0)
    assert result.failing


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
