#!/usr/bin/env python3
"""Arithmetic unit test vectors."""

import argparse
import os
import random
import sys

POLYNOMIAL = 0x11D
DECODER_LATENCY = 4
TREE_LATENCY = 2
SELECT_LATENCY = 6


# Field arithmetic

def gf_multiply(a, b):
    product = 0
    for i in range(8):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(15, 7, -1):
        if (product >> i) & 1:
            product ^= POLYNOMIAL << (i - 8)
    return product


def gf_power(a, n):
    result = 1
    for _ in range(n):
        result = gf_multiply(result, a)
    return result


ANTILOG = [gf_power(2, i) for i in range(255)]
LOG = {value: i for i, value in enumerate(ANTILOG)}
assert len(LOG) == 255, "alpha is not primitive"


# Component code

def syndrome_of_positions(positions):
    s1 = 0
    s3 = 0
    parity = 0
    for j in positions:
        parity ^= 1
        if j < 255:
            s1 ^= ANTILOG[j]
            s3 ^= ANTILOG[(3 * j) % 255]
    return s1 | (s3 << 8) | (parity << 16)


def syndrome_of_word(word):
    return syndrome_of_positions([j for j in range(256) if (word >> j) & 1])


def polynomial_multiply_gf2(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def polynomial_mod_gf2(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(exponent):
    conjugates = []
    e = exponent % 255
    while e not in conjugates:
        conjugates.append(e)
        e = (2 * e) % 255
    coefficients = [1]
    for e in conjugates:
        root = ANTILOG[e]
        shifted = [0] + coefficients
        scaled = [gf_multiply(c, root) for c in coefficients] + [0]
        coefficients = [x ^ y for x, y in zip(shifted, scaled)]
    assert all(c in (0, 1) for c in coefficients)
    return sum(c << i for i, c in enumerate(coefficients))


GENERATOR = polynomial_multiply_gf2(minimal_polynomial(1), minimal_polynomial(3))
assert GENERATOR.bit_length() - 1 == 16


def encode(information):
    """Codeword with information on positions 0 to 238, BCH parity on 239 to 254, overall parity on 255."""
    parity = polynomial_mod_gf2(information << 16, GENERATOR)
    word = information | (parity << 239)
    word |= (bin(word).count("1") & 1) << 255
    return word


def build_pattern_table():
    """Syndrome of every pattern of at most two errors, the bounded-distance reference."""
    table = {0: ()}
    for a in range(256):
        table[syndrome_of_positions([a])] = (a,)
    for a in range(256):
        for b in range(a + 1, 256):
            syndrome = syndrome_of_positions([a, b])
            assert syndrome not in table, "two patterns share a syndrome"
            table[syndrome] = (a, b)
    return table


PATTERNS = build_pattern_table()
assert len(PATTERNS) == 1 + 256 + 256 * 255 // 2


def decode_reference(syndrome):
    """(fail, positions), by lookup over all patterns of two or fewer errors."""
    if syndrome in PATTERNS:
        return 0, PATTERNS[syndrome]
    return 1, ()


QUADRATIC_ROOTS = {}
for y in range(256):
    QUADRATIC_ROOTS.setdefault(gf_multiply(y, y) ^ y, []).append(y)


def trace(value):
    total = 0
    conjugate = value
    for _ in range(8):
        total ^= conjugate
        conjugate = gf_multiply(conjugate, conjugate)
    assert total in (0, 1)
    return total


def gf_inverse(value):
    return ANTILOG[(255 - LOG[value]) % 255]


def decode_rules(syndrome):
    """(fail, positions), by the rules of the component decoder."""
    s1 = syndrome & 0xFF
    s3 = (syndrome >> 8) & 0xFF
    parity = syndrome >> 16
    if s1 == 0 and s3 == 0:
        return (0, (255,)) if parity else (0, ())
    if s1 == 0:
        return 1, ()
    s1_cubed = gf_multiply(s1, gf_multiply(s1, s1))
    if s3 == s1_cubed:
        return (0, (LOG[s1],)) if parity else (0, (LOG[s1], 255))
    if parity:
        return 1, ()
    k = gf_multiply(s3, gf_inverse(s1_cubed)) ^ 1
    if trace(k):
        assert k not in QUADRATIC_ROOTS
        return 1, ()
    y0, y1 = QUADRATIC_ROOTS[k]
    assert y0 != 0 and y1 != 0 and y0 ^ y1 == 1
    x1 = gf_multiply(s1, y0)
    x2 = x1 ^ s1
    return 0, tuple(sorted((LOG[x1], LOG[x2])))


def decoder_fields(syndrome):
    fail, positions = decode_reference(syndrome)
    padded = list(positions) + [0, 0]
    return fail, len(positions), padded[0], padded[1]


# Pipeline model

def expectations(inputs, latency):
    """Per cycle, (code, value) seen at a pipeline output; inputs are (reset, valid, value) per cycle.

    Code 0: out_valid must be low. Code 1: out_valid high and value checked. Code 2: not checked.
    """
    stages = [(None, None)] * latency
    result = []
    for reset, valid, value in inputs:
        stage_valid, stage_value = stages[-1]
        if stage_valid is None or (stage_valid == 1 and stage_value is None):
            result.append((2, None))
        elif stage_valid == 0:
            result.append((0, None))
        else:
            result.append((1, stage_value))
        if reset:
            stages = [(0, None)] * latency
        else:
            stages = [(valid, value)] + stages[:-1]
    return result


# Decoder vectors

def random_pattern(rng, weight):
    return sorted(rng.sample(range(256), weight))


def decoder_vectors(rng, log):
    groups = []

    exhaustive = list(range(1 << 17))
    rng.shuffle(exhaustive)
    groups.append(("every 17-bit syndrome", exhaustive))

    groups.append(("single errors at every position", [syndrome_of_positions([j]) for j in range(256)]))

    doubles = [syndrome_of_positions(random_pattern(rng, 2)) for _ in range(4000)]
    doubles += [syndrome_of_positions([j, 255]) for j in range(255)]
    groups.append(("double errors, random and with position 255", doubles))

    for weight, count in ((3, 2000), (4, 2000), (5, 1000)):
        groups.append(("%d errors" % weight, [syndrome_of_positions(random_pattern(rng, weight)) for _ in range(count)]))

    all_ones = (1 << 256) - 1
    groups.append(("zero word and all-ones word", [syndrome_of_word(0), syndrome_of_word(all_ones)]))

    # check the injected patterns against the reference
    for syndrome in groups[1][1] + groups[2][1]:
        fail, positions = decode_reference(syndrome)
        assert not fail and syndrome_of_positions(positions) == syndrome
    for syndrome in groups[3][1]:
        assert decode_reference(syndrome)[0] == 1, "three errors must fail in a distance-6 code"
    for name, syndromes in groups[4:6]:
        wrong = sum(1 for s in syndromes if decode_reference(s)[0] == 0)
        log("decoder: %s, %d of %d miscorrect" % (name, wrong, len(syndromes)))
    assert groups[6][1] == [0, 0], "the all-ones word must be a codeword"

    # check the decoding rules against the reference everywhere
    for syndrome in range(1 << 17):
        assert decode_rules(syndrome) == decode_reference(syndrome), "rules differ at %05x" % syndrome
    log("decoder: rules agree with the pattern table on every syndrome")

    # lay out cycles with bubbles and reset pulses
    inputs = [(1, 0, rng.getrandbits(17))]
    reset_points = [(20000, 1), (70000, 3), (120000, 2)]
    cycle = 1
    for name, syndromes in groups:
        first = cycle
        for syndrome in syndromes:
            while rng.random() < 0.1:
                inputs.append((0, 0, rng.getrandbits(17)))
                cycle += 1
            inputs.append((0, 1, syndrome))
            cycle += 1
            if reset_points and cycle >= reset_points[0][0]:
                for _ in range(reset_points.pop(0)[1]):
                    inputs.append((1, rng.getrandbits(1), rng.getrandbits(17)))
                    cycle += 1
        log("decoder: cycles %d to %d, %s (%d)" % (first, cycle - 1, name, len(syndromes)))
    inputs += [(0, 0, 0)] * (DECODER_LATENCY + 2)

    lines = []
    for (reset, valid, syndrome), (code, expected) in zip(inputs, expectations(inputs, DECODER_LATENCY)):
        fail, count, position0, position1 = decoder_fields(expected) if code == 1 else (0, 0, 0, 0)
        lines.append("%x %x %05x %x %x %x %02x %02x" % (reset, valid, syndrome, code, fail, count, position0, position1))
    return lines


# Syndrome tree vectors

def tree_vectors(rng, log):
    rows = []
    notes = []

    def add(name, words):
        notes.append((name, len(rows), len(words)))
        rows.extend(words)

    all_ones = (1 << 256) - 1
    add("zero row and all-ones row", [0, all_ones])
    add("single bit at every position", [1 << j for j in range(256)])
    add("random rows", [rng.getrandbits(256) for _ in range(1500)])
    add("random codewords", [encode(rng.getrandbits(239)) for _ in range(500)])
    corrupted = []
    for _ in range(1500):
        word = encode(rng.getrandbits(239))
        weight = rng.choice((1, 2, 2, 3, 4))
        positions = random_pattern(rng, weight)
        for j in positions:
            word ^= 1 << j
        if weight <= 2:
            fail, found = decode_reference(syndrome_of_word(word))
            assert not fail and list(found) == positions
        corrupted.append(word)
    add("codewords with one to four errors", corrupted)

    for name, first, count in notes:
        log("tree: cycles %d to %d, %s (%d)" % (first, first + count - 1, name, count))

    for j in range(256):
        assert syndrome_of_word(1 << j) == syndrome_of_positions([j])
    for word in rows[1:2] + rows[258 + 1500:258 + 2000]:
        assert syndrome_of_word(word) == 0

    rows += [0] * (TREE_LATENCY + DECODER_LATENCY + 2)
    syndromes = [syndrome_of_word(word) for word in rows]
    tree_inputs = [(0, 1, s) for s in syndromes]
    tree_expect = expectations(tree_inputs, TREE_LATENCY)
    chain_inputs = [(n == 0, 1, syndromes[n - TREE_LATENCY] if n >= TREE_LATENCY else None) for n in range(len(rows))]
    chain_expect = expectations(chain_inputs, DECODER_LATENCY)

    lines = []
    for n, word in enumerate(rows):
        tree_code, tree_value = tree_expect[n]
        chain_code, chain_value = chain_expect[n]
        fail, count, position0, position1 = decoder_fields(chain_value) if chain_code == 1 else (0, 0, 0, 0)
        lines.append("%x %064x %x %05x %x %x %x %02x %02x" % (
            n == 0, word, tree_code, tree_value if tree_code == 1 else 0, chain_code, fail, count, position0, position1))
    return lines


# Soft select vectors

def select_reference(reliability, mask):
    candidates = [(reliability[c], c) for c in range(256) if mask[c]]
    if not candidates:
        return 0, 0
    return 1, min(candidates)[1]


def select_vectors(rng, log):
    cases = []
    notes = []

    def add(name, items):
        notes.append((name, len(cases), len(items)))
        cases.extend(items)

    def levels(choices):
        return [rng.choice(choices) for _ in range(256)]

    def density(p):
        return [1 if rng.random() < p else 0 for _ in range(256)]

    add("empty mask", [(levels((0, 1, 2, 3)), [0] * 256) for _ in range(50)])
    add("full mask", [(levels((0, 1, 2, 3)), [1] * 256) for _ in range(200)])
    add("full mask, one level", [([v] * 256, [1] * 256) for v in range(4)])
    add("one masked position at every index", [(levels((0, 1, 2, 3)), [int(c == j) for c in range(256)]) for j in range(256)])
    for p in (0.005, 0.02, 0.1, 0.3, 0.5, 0.9):
        add("random mask, density %.3f" % p, [(levels((0, 1, 2, 3)), density(p)) for _ in range(400)])
    for choices in ((1, 2, 3), (2, 3), (3,), (0, 3)):
        add("levels %s only" % (choices,), [(levels(choices), density(rng.choice((0.01, 0.1, 0.5)))) for _ in range(250)])
    ties = []
    for _ in range(500):
        reliability = [3] * 256
        mask = density(0.02)
        level = rng.randrange(4)
        for c in rng.sample(range(256), rng.randint(2, 4)):
            reliability[c] = level
            mask[c] = 1
        ties.append((reliability, mask))
    add("ties across quarters", ties)
    edges = []
    for j in (0, 7, 8, 63, 64, 127, 128, 191, 192, 254, 255):
        reliability = levels((1, 2, 3))
        reliability[j] = 0
        edges.append((reliability, density(0.5)[:j] + [1] + density(0.5)[j + 1:]))
    add("minimum at quarter and group edges", edges)

    for name, first, count in notes:
        log("select: cycles %d to %d, %s (%d)" % (first, first + count - 1, name, count))

    cases += [([0] * 256, [0] * 256)] * (SELECT_LATENCY + 2)
    inputs = [(0, 1, select_reference(r, m)) for r, m in cases]
    expect = expectations(inputs, SELECT_LATENCY)

    lines = []
    for (reliability, mask), (code, value) in zip(cases, expect):
        packed_reliability = sum(level << (2 * c) for c, level in enumerate(reliability))
        packed_mask = sum(bit << c for c, bit in enumerate(mask))
        found, position = value if code == 1 else (0, 0)
        lines.append("%0128x %064x %x %x %02x" % (packed_reliability, packed_mask, code, found, position))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for decoder.txt, tree.txt and select.txt")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    def log(message):
        print(message, flush=True)

    rng = random.Random(arguments.seed)
    os.makedirs(arguments.output, exist_ok=True)
    for name, build in (("decoder", decoder_vectors), ("tree", tree_vectors), ("select", select_vectors)):
        lines = build(rng, log)
        with open(os.path.join(arguments.output, name + ".txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log("%s: %d cycles written" % (name, len(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
