"""Self-test of the reference model (pytest, or run as a script)."""

import ctypes
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rcb_model
from rcb_model import fp32_add, Beat, Core

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(ROOT, "tests", "cases", "fp32_add.hex")

KNOWN = [
    # a, b, sum
    (0x3F800000, 0x3F800000, 0x40000000),   # 1 + 1
    (0x3F800000, 0xBF800000, 0x00000000),   # 1 - 1 is +0
    (0x80000000, 0x80000000, 0x80000000),   # -0 + -0
    (0x00000000, 0x80000000, 0x00000000),   # +0 + -0
    (0x3F800000, 0x33800000, 0x3F800000),   # tie to even, down
    (0x3F800001, 0x33800000, 0x3F800002),   # tie to even, up
    (0x3F800000, 0x33800001, 0x3F800001),   # just above the tie
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),   # overflow to infinity
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),   # tie at the top rounds to infinity
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0x7F800000, 0xFF800000, 0x7FFFFFFF),   # inf - inf
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7FC00000, 0x3F800000, 0x7FFFFFFF),   # quiet NaN
    (0xFF800001, 0x00000000, 0x7FFFFFFF),   # signalling NaN, negative
    (0x00000001, 0x80000000, 0x00000000),   # subnormal in reads as zero
    (0x807FFFFF, 0x3F800000, 0x3F800000),
    (0x00400000, 0x00400000, 0x00000000),   # both subnormal: +0 + +0
    (0x80400000, 0x80000001, 0x80000000),   # -0 + -0
    (0x00800001, 0x80800000, 0x00000000),   # result 2^-149 flushes
    (0x80800001, 0x00800000, 0x80000000),   # result -2^-149 flushes to -0
    (0x00800000, 0x00800000, 0x01000000),   # smallest normals add up
    (0x01000000, 0x80800000, 0x00800000),   # result is the smallest normal
    (0x3F800000, 0x80000000, 0x3F800000),   # x + -0
    (0x4B7FFFFF, 0x3F000000, 0x4B800000),   # 16777215 + 0.5 ties up to even
    (0x4B800000, 0x3F800000, 0x4B800000),   # 16777216 + 1 ties down to even
    (0x4B800001, 0x3F800000, 0x4B800002),
]


def reference(a, b):
    # Independent reference through double precision, which rounds a float sum correctly
    def value(word):
        if (word >> 23) & 0xFF == 0:
            return -0.0 if word >> 31 else 0.0
        return struct.unpack("<f", struct.pack("<I", word))[0]

    def is_nan(word):
        return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF

    if is_nan(a) or is_nan(b):
        return 0x7FFFFFFF
    total = ctypes.c_float(value(a) + value(b)).value
    if total != total:
        return 0x7FFFFFFF
    word = struct.unpack("<I", struct.pack("<f", total))[0]
    if (word >> 23) & 0xFF == 0:
        word &= 0x80000000
    return word


def read_vectors(path):
    vectors = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("//") or not line.strip():
                continue
            vectors.append(tuple(int(word, 16) for word in line.split()))
    return vectors


def mismatches(vectors):
    return [(a, b, expected) for a, b, expected in vectors if fp32_add(a, b) != expected]


def test_known_cases():
    assert mismatches(KNOWN) == []


def test_known_cases_agree_with_reference():
    assert [(a, b) for a, b, expected in KNOWN if reference(a, b) != expected] == []


def test_random_against_reference():
    generator = random.Random(7)
    for _ in range(20000):
        a = generator.getrandbits(32)
        exponent = (a >> 23) & 0xFF
        spread = generator.choice([0, 1, 2, 24, 25, 26, 40])
        b = (generator.getrandbits(1) << 31) | (max(0, min(0xFF, exponent - spread)) << 23) | generator.getrandbits(23)
        assert fp32_add(a, b) == reference(a, b), "%08x + %08x" % (a, b)
        assert fp32_add(a, b) == fp32_add(b, a)


def test_vector_file():
    vectors = read_vectors(VECTORS)
    assert len(vectors) > 1000
    assert mismatches(vectors) == []


def test_vector_check_rejects_a_wrong_sum():
    vectors = read_vectors(VECTORS)[:50]
    a, b, expected = vectors[10]
    vectors[10] = (a, b, expected ^ 1)
    assert mismatches(vectors) == [(a, b, expected ^ 1)]


def test_same_entry_order_and_spacing():
    # Three ports to one entry: every beat added once, and grants at least four cycles apart
    streams = [[Beat(port, number, 0x1040, 0xF, (0x3F800000 + port,) * 4) for number in range(5)]
               for port in range(3)] + [[]]
    core = Core(streams).run()
    cycles = [cycle for cycle, _, _, _ in core.grants]
    assert all(later - earlier >= 4 for earlier, later in zip(cycles, cycles[1:]))
    expected = rcb_model.NEGATIVE_ZERO
    for _, _, port, _ in core.grants:
        expected = fp32_add(expected, 0x3F800000 + port)
    assert core.lines[0][1].data[0] == expected


def test_other_half_is_not_starved():
    # Ports 0 and 1 stream to one entry, port 2 to the other half of that line
    streams = [[Beat(port, number, 0x0000, 0xF, (0x3F800000,) * 4) for number in range(40)] for port in range(2)]
    streams.append([Beat(2, 0, 0x0010, 0xF, (0x3F800000,) * 4, offer=3)])
    streams.append([])
    core = Core(streams).run()
    assert core.longest_open_wait <= 31
    granted = [cycle for cycle, _, port, _ in core.grants if port == 2]
    assert granted and granted[0] < 40


def test_eviction_sends_the_old_line():
    streams = [[Beat(0, 0, 0x0000, 0x1, (0x40000000,) * 4),
                Beat(0, 1, 0x0010, 0x8, (0x40400000,) * 4),
                Beat(0, 2, 0x1000, 0xF, (0x3F800000,) * 4)], [], [], []]
    core = Core(streams).run()
    assert len(core.requests) == 1
    request = core.requests[0]
    assert request.address == 0 and request.mask == 0x81
    assert request.data[0] == 0x40000000 and request.data[7] == 0x40400000
    assert sum(request.data) == 0x40000000 + 0x40400000


if __name__ == "__main__":
    failed = 0
    tests = [name for name in dir() if name.startswith("test_")]
    for name in tests:
        try:
            globals()[name]()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
