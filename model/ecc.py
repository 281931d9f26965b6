#!/usr/bin/env python3
"""Reference model of the (64,57) extended Hamming code of the header store and function state.

The code is the extended Hamming code of "Kodér a dekodér samoopravného kódu pro programovatelné
paměti typu ROM", section 3.4. Codeword bit i (1..63) is Hamming position i. Check bits sit at
positions 1, 2, 4, 8, 16 and 32, the 57 data bits fill the other positions in increasing order,
and bit 0 is the overall parity.
"""

import argparse
import os
import random
import sys

DATA_BITS = 57
CODE_BITS = 64
CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS = tuple(p for p in range(3, CODE_BITS) if p & (p - 1))


def syndrome(word):
    result = 0
    for position in range(1, CODE_BITS):
        if word >> position & 1:
            result ^= position
    return result


def parity(word):
    return bin(word).count("1") & 1


def encode(data):
    word = 0
    for index, position in enumerate(DATA_POSITIONS):
        word |= (data >> index & 1) << position
    check = syndrome(word)
    for k, position in enumerate(CHECK_POSITIONS):
        word |= (check >> k & 1) << position
    return word | parity(word)


def decode(word):
    """Return (data, err_corr, err_uncorr)."""
    s = syndrome(word)
    odd = parity(word)
    corrected = word ^ (1 << s) if odd else word
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        data |= (corrected >> position & 1) << index
    return data, odd, int(not odd and s != 0)


# Payload of a stored header and the two codewords of its SRAM word
def header_payload(cls, hdr):
    return cls << 112 | (hdr >> 96) << 80 | (hdr >> 64 & 0xFFFF) << 64 | (hdr & (1 << 64) - 1)


def state_data(last_tag, recip):
    return recip << 32 | last_tag


def self_check(words):
    """Every single error is corrected and every double error flagged, for each data word."""
    failures = 0
    for data in words:
        code = encode(data)
        if decode(code) != (data, 0, 0):
            failures += 1
        for i in range(CODE_BITS):
            if decode(code ^ 1 << i) != (data, 1, 0):
                failures += 1
            for j in range(i + 1, CODE_BITS):
                if decode(code ^ 1 << i ^ 1 << j)[1:] != (0, 1):
                    failures += 1
    return failures


def corner_words():
    ones = (1 << DATA_BITS) - 1
    words = [0, ones, 0x0AAAAAAAAAAAAAA & ones, 0x1555555555555555 & ones]
    words += [1 << k for k in range(0, DATA_BITS, 7)]
    return words


def header_cases(rng, count):
    ones = (1 << 114) - 1
    cases = [0, ones, int("10" * 57, 2), int("01" * 57, 2)]
    for fmt in range(8):
        hdr = rng.getrandbits(128) & ~(0x7 << 125) & ~(0x3FF << 96)
        cases.append(header_payload(rng.randrange(3), hdr | fmt << 125 | (0, 1, 1023, 4)[fmt % 4] << 96))
    while len(cases) < count:
        cases.append(header_payload(rng.randrange(3), rng.getrandbits(128)))
    return cases


def state_cases(rng, count):
    cases = [state_data(0, 65280), state_data(0, 0), state_data(0xFFFFFFFF, 0xFFFF)]
    cases += [state_data(0xFFFFFFFF, 1), state_data(0x80000000, 255)]
    while len(cases) < count:
        cases.append(state_data(rng.getrandbits(32), 65280 // rng.randint(1, 255)))
    return cases


def vector_line(use, data, rng):
    """One codeword: use, data, code, a single and a double error and the model's decode of both."""
    code = encode(data)
    i, j = rng.sample(range(CODE_BITS), 2)
    single = code ^ 1 << i
    double = code ^ 1 << i ^ 1 << j
    fields = [use << 60 | data, code, single, double]
    for word in (single, double):
        decoded, corr, uncorr = decode(word)
        fields.append(corr << 63 | uncorr << 62 | decoded)
    return "".join(f"{field:016x}" for field in fields)


def write_vectors(path, seed):
    rng = random.Random(seed)
    lines = []
    for payload in header_cases(rng, 32):
        lines.append(vector_line(0, payload >> 57, rng))
        lines.append(vector_line(1, payload & (1 << 57) - 1, rng))
    for data in state_cases(rng, 32):
        lines.append(vector_line(2, data, rng))
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="sweep every single and double error")
    parser.add_argument("--vectors", metavar="FILE", help="write test vectors for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    status = 0
    if args.check:
        rng = random.Random(args.seed)
        words = corner_words() + [rng.getrandbits(DATA_BITS) for _ in range(4)]
        failures = self_check(words)
        print(f"ecc model: {len(words)} words, {failures} failures")
        status = 1 if failures else 0
    if args.vectors:
        count = write_vectors(args.vectors, args.seed)
        print(f"ecc model: {count} vectors in {args.vectors}")
    return status


if __name__ == "__main__":
    sys.exit(main())
