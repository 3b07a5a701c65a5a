#!/usr/bin/env python3
"""Column test vectors for the lane array testbench."""

import argparse
import os
import random

LANES = 256
POLYNOMIAL = 0x11D


# Build the field tables
def field_tables():
    antilog = [0] * 255
    log = [0] * 256
    value = 1
    for exponent in range(255):
        antilog[exponent] = value
        log[value] = exponent
        value <<= 1
        if value & 0x100:
            value ^= POLYNOMIAL
    return antilog, log


ANTILOG, LOG = field_tables()


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return ANTILOG[(LOG[a] + LOG[b]) % 255]


def divide(a, b):
    if a == 0:
        return 0
    return ANTILOG[(LOG[a] - LOG[b]) % 255]


# Multiply polynomials over GF(2^8), lowest coefficient first
def poly_multiply(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= multiply(x, y)
    return product


def minimal_polynomial(exponent):
    conjugates = []
    power = exponent % 255
    while power not in conjugates:
        conjugates.append(power)
        power = (power * 2) % 255
    poly = [1]
    for power in conjugates:
        poly = poly_multiply(poly, [ANTILOG[power], 1])
    assert all(coefficient in (0, 1) for coefficient in poly)
    return poly


# Generator of the BCH(255,239) code, binary coefficients
GENERATOR = poly_multiply(minimal_polynomial(1), minimal_polynomial(3))
assert len(GENERATOR) == 17


def syndromes(bits):
    s1 = 0
    s3 = 0
    parity = 0
    for position, bit in enumerate(bits):
        if not bit:
            continue
        parity ^= 1
        if position < 255:
            s1 ^= ANTILOG[position]
            s3 ^= ANTILOG[(3 * position) % 255]
    return s1, s3, parity


def random_codeword(rng):
    message = [rng.getrandbits(1) for _ in range(239)]
    word = [0] * 255
    for i, bit in enumerate(message):
        if bit:
            for j, g in enumerate(GENERATOR):
                word[i + j] ^= g
    word.append(sum(word) & 1)
    assert syndromes(word) == (0, 0, 0)
    return word


# Decode by the rules of the component code, independently of the construction
def decode(s1, s3, parity):
    if s1 == 0:
        if s3 != 0:
            return None
        return [255] if parity else []
    cube = multiply(s1, multiply(s1, s1))
    if s3 == cube:
        return [LOG[s1]] if parity else sorted([LOG[s1], 255])
    if parity:
        return None
    k = divide(s3, cube) ^ 1
    roots = [y for y in range(1, 256) if multiply(y, y) ^ y == k]
    if not roots:
        return None
    return sorted(LOG[multiply(s1, y)] for y in roots)


def error_positions(rng, weight):
    positions = set()
    if weight and rng.random() < 0.15:
        positions.add(255)
    while len(positions) < weight:
        positions.add(rng.randrange(LANES))
    return sorted(positions)


def make_case(rng, kind):
    columns = []
    results = []
    for column in range(LANES):
        if kind == "junk":
            word = [rng.getrandbits(1) for _ in range(LANES)]
            errors = None
        else:
            word = random_codeword(rng) if kind != "row255" else [0] * LANES
            if kind == "clean":
                errors = []
            elif kind == "fail":
                errors = error_positions(rng, 3)
            elif kind == "row255":
                errors = [255] if column == 77 else []
            elif kind == "edge":
                errors = [[], [255], [0], [0, 255], [254, 255], [0, 254], [254], [1, 255]][column % 8]
            else:
                errors = error_positions(rng, rng.choices([0, 1, 2, 3], [20, 25, 30, 25])[0])
            for position in errors:
                word[position] ^= 1
        columns.append(word)
        if errors is None:
            results.append(0)
            continue

        # Check the construction against the decoding rules
        decoded = decode(*syndromes(word))
        if len(errors) <= 2:
            assert decoded == errors, (kind, column, errors, decoded)
            padded = errors + [0] * (2 - len(errors))
            results.append((len(errors) << 16) | (padded[1] << 8) | padded[0])
        else:
            assert decoded is None, (kind, column, errors, decoded)
            results.append(1 << 24)
    rows = []
    for row in range(LANES):
        value = 0
        for column in range(LANES):
            value |= columns[column][row] << column
        rows.append(value)
    return rows, results


CASES = ["clean", "random", "random", "fail", "row255", "edge", "junk", "random", "random", "edge"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    row_lines = []
    result_lines = []
    for index, kind in enumerate(CASES):
        print(f"vectors: case {index} {kind}")
        rows, results = make_case(rng, kind)
        row_lines += [f"{value:064x}" for value in rows]
        result_lines += [f"{value:08x}" for value in results]
    with open(os.path.join(args.out, "lane_rows.hex"), "w") as handle:
        handle.write("\n".join(row_lines) + "\n")
    with open(os.path.join(args.out, "lane_results.hex"), "w") as handle:
        handle.write("\n".join(result_lines) + "\n")
    print(f"vectors: {len(CASES)} cases written to {args.out}")


if __name__ == "__main__":
    main()
