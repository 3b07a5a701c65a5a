"""fec_slice test-case generator"""

import argparse
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

import fec_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ROWS = model.WORD_BITS
INFO_MASK = (1 << model.INFO_BITS) - 1

# Error positions mostly get a low reliability, as a soft demapper would give
ERROR_RELIABILITY = (0, 0, 0, 1, 1, 2, 3)


@dataclass
class Frame:
    codeword: list
    hard: list
    reliability: list


def random_codeword(rng):
    return model.encode_frame([rng.getrandbits(model.INFO_BITS) for _ in range(model.INFO_BITS)])


def build_frame(rng, errors, overrides=None, codeword=None):
    if codeword is None:
        codeword = random_codeword(rng)
    hard = list(codeword)
    for r, c in errors:
        hard[r] ^= 1 << c

    # Draw reliabilities, then bias the error positions low
    reliability = []
    for r in range(ROWS):
        word = rng.getrandbits(2 * ROWS)
        reliability.append([word >> 2 * c & 3 for c in range(ROWS)])
    for r, c in sorted(errors):
        reliability[r][c] = rng.choice(ERROR_RELIABILITY)
    for (r, c), value in sorted((overrides or {}).items()):
        reliability[r][c] = value

    return Frame(codeword, hard, reliability)


def random_errors(rng, count, rows=range(ROWS), columns=range(ROWS), exclude=()):
    errors = set()
    while len(errors) < count:
        position = (rng.choice(rows), rng.choice(columns))
        if position not in exclude:
            errors.add(position)
    return errors


def block_errors(rows, columns):
    return {(r, c) for r in rows for c in columns}


def decodes_to_codeword(frame, result):
    return not result.failing and result.word == frame.codeword


# Row and column sets of a frame that needs all three iterations. Rows E fail the first row pass and are
# fixed in the second, once the first column pass has cleared their columns F. Columns D are then fixed by
# the second column pass, rows B by the third row pass, and columns A, which hold three errors until then,
# by the third column pass. Row X keeps its three errors in A up to the last row pass.
STAIR_X = 40
STAIR_A = (17, 90, 160)
STAIR_B = (60, 61, 62)
STAIR_B_COLUMNS = ((17, 90), (90, 160), (17, 160))
STAIR_D = (30, 110, 200)
STAIR_E = ((80, 81), (82, 83), (84, 85))
STAIR_F = (5, 45, 70, 100, 125, 140, 175, 190, 215, 230, 245, 250)


def staircase_errors():
    errors = {(STAIR_X, c) for c in STAIR_A}
    free_columns = iter(STAIR_F)
    for row, pair, d_column, e_rows in zip(STAIR_B, STAIR_B_COLUMNS, STAIR_D, STAIR_E):
        errors |= {(row, pair[0]), (row, pair[1]), (row, d_column)}
        for e_row in e_rows:
            errors |= {(e_row, d_column), (e_row, next(free_columns)), (e_row, next(free_columns))}
    return errors


def staircase_reliability():
    """Steer the soft-aided flips of the second row pass onto columns D.

    Row X then gains an error in D[0] that the second column pass removes again, and each row B drops its
    error in D, so columns A still fail the second column pass and the last column pass has work.
    """
    overrides = {}
    for row in (STAIR_X,) + STAIR_B:
        for column in STAIR_A + STAIR_D:
            overrides[(row, column)] = 3
    overrides[(STAIR_X, STAIR_D[0])] = 0
    for row, d_column in zip(STAIR_B, STAIR_D):
        overrides[(row, d_column)] = 0
    return overrides


def workload_set():
    rng = random.Random(1001)
    frames = []

    # Add two frames with a few errors
    for count in (3, 6):
        frame = build_frame(rng, random_errors(rng, count))
        assert decodes_to_codeword(frame, model.decode_frame(frame.hard, frame.reliability, True))
        frames.append(frame)

    # Add two frames whose dense rows need the column passes
    for _ in range(2):
        count = rng.randint(10, 40)
        first = rng.randrange(ROWS - count // 3)
        frame = build_frame(rng, random_errors(rng, count, rows=range(first, first + count // 3)))
        soft_on = model.decode_frame(frame.hard, frame.reliability, True)
        soft_off = model.decode_frame(frame.hard, frame.reliability, False)
        assert soft_on.row_failures[0], "dense frame decodes in its first row pass"
        assert decodes_to_codeword(frame, soft_on) and decodes_to_codeword(frame, soft_off)
        frames.append(frame)

    # Add a 3 x 3 error square, which hard decoding cannot break
    square_rows = (70, 140, 210)
    square_columns = (33, 99, 180)
    square = block_errors(square_rows, square_columns)
    crossing = block_errors(square_rows, range(ROWS)) | block_errors(range(ROWS), square_columns)
    frame = build_frame(rng, square | random_errors(rng, 5, exclude=crossing))
    assert decodes_to_codeword(frame, model.decode_frame(frame.hard, frame.reliability, True))
    assert model.decode_frame(frame.hard, frame.reliability, False).failing
    frames.append(frame)

    # Add a frame that leaves failing
    block = block_errors(range(100, 106), (12, 50, 77, 130, 201, 222))
    frame = build_frame(rng, block | random_errors(rng, 20))
    assert model.decode_frame(frame.hard, frame.reliability, True).failing
    frames.append(frame)

    return "workload", True, frames


def random_set():
    rng = random.Random(2002)
    frames = [build_frame(rng, random_errors(rng, rng.randint(0, 60))) for _ in range(6)]
    return "random", True, frames


def hard_set():
    rng = random.Random(3003)
    frames = []

    # Crowd the errors into 16 rows so that some rows need the column passes
    for _ in range(3):
        count = rng.randint(20, 50)
        first = rng.randrange(ROWS - 16)
        frames.append(build_frame(rng, random_errors(rng, count, rows=range(first, first + 16))))
    return "hard", False, frames


def directed_set():
    rng = random.Random(4004)
    frames = []

    # Add the all-ones codeword
    ones = model.encode_frame([INFO_MASK] * model.INFO_BITS)
    assert ones == [(1 << ROWS) - 1] * ROWS
    frames.append(build_frame(rng, set(), codeword=ones))

    # Add single errors in row 255, in column 255, and beside position 255
    for errors in ({(255, 77)}, {(123, 255)}, {(45, 200), (45, 255)}):
        frame = build_frame(rng, errors)
        result = model.decode_frame(frame.hard, frame.reliability, True)
        assert decodes_to_codeword(frame, result) and result.corrections == len(errors)
        frames.append(frame)

    # Add a frame with every column failing, then a clean frame
    frame = build_frame(rng, block_errors((10, 100, 200), range(ROWS)))
    result = model.decode_frame(frame.hard, frame.reliability, True)
    assert result.failing and result.failed_columns == ROWS
    frames.append(frame)
    frames.append(build_frame(rng, set()))

    # Add a frame corrected in its last column pass, then a clean frame
    frame = build_frame(rng, staircase_errors(), staircase_reliability())
    result = model.decode_frame(frame.hard, frame.reliability, True)
    assert result.column_corrections[2] and result.soft_flips[1] and decodes_to_codeword(frame, result)
    frames.append(frame)
    frames.append(build_frame(rng, set()))

    return "directed", True, frames


def directed_off_set():
    rng = random.Random(5005)
    frames = []

    # Add a row that fails the last row pass and is fixed by the last column pass
    frame = build_frame(rng, staircase_errors())
    result = model.decode_frame(frame.hard, frame.reliability, False)
    fixed_late = {r for positions in result.column_corrections[2].values() for r in positions}
    assert STAIR_X in result.row_failures[2] and STAIR_X in fixed_late
    assert decodes_to_codeword(frame, result)
    frames.append(frame)

    # Add errors in parity rows and columns only
    errors = block_errors((245, 255), (239, 240, 241, 245))
    errors |= {(250, 10), (250, 20), (250, 30), (255, 60), (255, 64)}
    errors |= {(5, 255), (6, 255), (7, 255), (100, 239), (100, 255)}
    errors |= {(30, 242), (30, 244), (30, 248)}
    assert all(r >= model.INFO_BITS or c >= model.INFO_BITS for r, c in errors)
    frame = build_frame(rng, errors)
    result = model.decode_frame(frame.hard, frame.reliability, False)
    lane_results = set(result.column_corrections[0].values())
    assert {30, 245, 250, 255} <= set(result.row_failures[0])
    assert {(255,), (245, 255), (250,)} <= lane_results
    assert decodes_to_codeword(frame, result)
    frames.append(frame)

    return "directed_off", False, frames


# Frames aimed at single lanes and at the levels of the soft-aided selection
def row_codeword(rng):
    """Return six information rows whose lane terms cancel, so a column with errors in exactly these rows decodes clean."""
    while True:
        rows = rng.sample(range(model.INFO_BITS), 4)
        syndrome = 0
        for r in rows:
            syndrome ^= model.LANE_TERM[r]
        pair = model.decode_lane(syndrome)
        if pair and len(pair) == 2 and all(r < model.INFO_BITS and r not in rows for r in pair):
            return sorted(rows + list(pair))


def lane_errors(rng, rows, exclude=()):
    """Give every column outside four block columns one error in a row that never decodes.

    The block columns hold errors in all six rows, which form a codeword of the column code, so they decode clean
    and the rows keep four errors each after the first column pass. Every other column holds a single error, so
    the whole frame hangs on each lane decoding that error in the first column pass.
    """
    while True:
        block = sorted(rng.sample([c for c in range(ROWS) if c not in exclude], 4))
        if model.decode_word(sum(1 << c for c in block)) is None:
            break
    singles = [c for c in range(ROWS) if c not in block]

    # Keep every row's first-pass weight odd, which only a rare single-error pattern can pass for
    while True:
        rng.shuffle(singles)
        errors = block_errors(rows, block)
        first = 0
        for row, count in zip(rows, (41, 43, 41, 43, 41, 43)):
            errors |= {(row, c) for c in singles[first:first + count]}
            first += count
        words = [sum(1 << c for r, c in errors if r == row) for row in rows]
        if all(model.decode_word(word) is None for word in words):
            return block, errors


def square_errors(rng):
    """Place 85 squares of 3 x 3 errors on 255 rows and 255 columns, every row and column failing alone."""
    while True:
        rows = rng.sample(range(ROWS), 3 * 85)
        columns = rng.sample(range(ROWS), 3 * 85)
        squares = [(rows[3 * k:3 * k + 3], columns[3 * k:3 * k + 3]) for k in range(85)]
        if all(model.decode_word(sum(1 << c for c in square_columns)) is None
               and model.decode_word(sum(1 << r for r in square_rows)) is None
               for square_rows, square_columns in squares):
            return squares


def square_frame(rng, squares):
    """Steer every flip of the second row pass onto the row's own square column.

    That column holds reliability 2 and every other position 3, so each column is the lowest entry of a row
    once, alone at level 2 in its group of eight, with groups holding only level 3 on either side.
    """
    errors = set()
    reliability = [[3] * ROWS for _ in range(ROWS)]
    for square_rows, square_columns in squares:
        errors |= block_errors(square_rows, square_columns)
        for row, column in zip(square_rows, square_columns):
            reliability[row][column] = 2
    codeword = random_codeword(rng)
    hard = list(codeword)
    for r, c in errors:
        hard[r] ^= 1 << c
    return Frame(codeword, hard, reliability)


def targeted_set():
    rng = random.Random(6006)
    frames = []

    # Add two frames with a single error in every lane, block columns apart
    used = ()
    for _ in range(2):
        rows = row_codeword(rng)
        block, errors = lane_errors(rng, rows, exclude=used)
        used = tuple(block)
        frame = build_frame(rng, errors)
        result = model.decode_frame(frame.hard, frame.reliability, True)
        assert result.failing and result.failed_rows == 6 and result.failed_columns == 0
        assert len(result.column_corrections[0]) == ROWS - 4 and not any(result.soft_flips)
        frames.append(frame)

    # Add two frames of squares broken by flips at level 2, missing different columns
    missing = None
    while len(frames) < 4:
        squares = square_errors(rng)
        left = set(range(ROWS)) - {c for _, square_columns in squares for c in square_columns}
        if left == missing:
            continue
        missing = left
        frame = square_frame(rng, squares)
        result = model.decode_frame(frame.hard, frame.reliability, True)
        own = {(r, c) for square_rows, square_columns in squares for r, c in zip(square_rows, square_columns)}
        assert set(result.soft_flips[1]) == own and decodes_to_codeword(frame, result)
        frames.append(frame)

    # Add a square whose rows hold reliability 3 in every failed column, none at the start of a group
    while True:
        square_rows = rng.sample(range(ROWS), 3)
        square_columns = sorted(rng.sample([c for c in range(ROWS) if c % 8], 3))
        if len({c // 8 for c in square_columns}) == 3:
            break
    square = block_errors(square_rows, square_columns)
    crossing = block_errors(square_rows, range(ROWS)) | block_errors(range(ROWS), square_columns)
    overrides = {(r, c): 3 for r, c in square}
    frame = build_frame(rng, square | random_errors(rng, 5, exclude=crossing), overrides)
    result = model.decode_frame(frame.hard, frame.reliability, True)
    assert set(result.soft_flips[1]) == {(r, square_columns[0]) for r in square_rows}
    assert decodes_to_codeword(frame, result)
    frames.append(frame)

    return "targeted", True, frames


def input_lines(frame):
    for r in range(ROWS):
        for quarter in range(4):
            hard = frame.hard[r] >> 64 * quarter & (1 << 64) - 1
            reliability = 0
            for i in range(64):
                reliability |= frame.reliability[r][64 * quarter + i] << 2 * i
            yield f"{reliability << 64 | hard:048x}"


def result_word(result):
    return result.corrections << 32 | int(result.failing) << 31 | result.failed_rows << 16 | result.failed_columns


def write_set(folder, name, soft_aided, frames, results):
    with open(folder / f"{name}.in.hex", "w") as stream:
        for frame in frames:
            stream.writelines(line + "\n" for line in input_lines(frame))
    with open(folder / f"{name}.out.hex", "w") as stream:
        for result in results:
            stream.writelines(f"{row:060x}\n" for row in result.rows)
    with open(folder / f"{name}.res.hex", "w") as stream:
        stream.writelines(f"{result_word(result):016x}\n" for result in results)
    with open(folder / f"{name}.cfg.hex", "w") as stream:
        stream.write(f"{len(frames) | int(soft_aided) << 16:08x}\n")


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for builder in (workload_set, random_set, hard_set, directed_set, directed_off_set, targeted_set):
        name, soft_aided, frames = builder()
        results = [model.decode_frame(frame.hard, frame.reliability, soft_aided) for frame in frames]
        write_set(folder, name, soft_aided, frames, results)
        failing = sum(result.failing for result in results)
        print(f"{name}: {len(frames)} frames, {failing} failing, soft-aided {'on' if soft_aided else 'off'}")


def check(reference):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        expected = {path.name for path in fresh.glob("*.hex")}
        present = {path.name for path in reference.glob("*.hex")}
        problems = [f"missing: {name}" for name in sorted(expected - present)]
        problems += [f"not generated: {name}" for name in sorted(present - expected)]
        for name in sorted(expected & present):
            if (fresh / name).read_bytes() != (reference / name).read_bytes():
                problems.append(f"differs from a fresh run: {name}")
    for problem in problems:
        print(problem)
    if problems:
        return 1
    print(f"{len(expected)} case files match a fresh run")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the case files with a fresh run")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.cases)
    generate(arguments.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
