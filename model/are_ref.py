#!/usr/bin/env python3
# ============================================================================
# are_ref.py  Bit-exact reference model of the merge engine
# ============================================================================
import argparse
import random
import struct
import sys

NAN32 = 0x7FC00000
NAN16 = 0x7FC0
END_INDEX = 0xFFFFFFFF

KIND_END = 0x00
KIND_ROUND = 0x01
KIND_FLIT = 0x02

# Lane inputs (N0, N1, S0, S1) of each lane
LANE_STREAMS = [(2 * k, 2 * k + 1, 8 + 2 * k, 9 + 2 * k) for k in range(4)]


# ============================================================================
# Floating point
# ============================================================================

def fp32_decode(bits):
    """Return (kind, sign, significand, exponent), value = significand * 2**exponent."""
    sign = bits >> 31
    field = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if field == 0xFF:
        return ("nan" if mantissa else "inf", sign, 0, 0)
    if field == 0:
        # Subnormal inputs are taken as zero of the same sign
        return ("zero", sign, 0, 0)
    return ("num", sign, (1 << 23) | mantissa, field - 150)


def round_binary(sign, significand, exponent, precision):
    """Round sign * significand * 2**exponent to a format with an 8-bit
    exponent field and the given precision, ties to even.

    Returns (field, mantissa) of the result. A result below 2**-126 after
    rounding becomes a zero of the exact result's sign, and an overflow an
    infinity. Both the 8-bit BF16 and the 24-bit FP32 precision use it.
    """
    assert significand > 0
    length = significand.bit_length()
    shift = length - precision
    if shift > 0:
        quotient, remainder = divmod(significand, 1 << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
            if quotient == 1 << precision:
                quotient >>= 1
                shift += 1
    else:
        quotient = significand << -shift
    leading = exponent + shift + precision - 1
    if leading > 127:
        return (0xFF, 0)
    if leading < -126:
        return (0, 0)
    return (leading + 127, quotient - (1 << (precision - 1)))


def fp32_add(a, b):
    """FP32 addition with the engine's rules (flush to zero, canonical NaN)."""
    kind_a, sign_a, sig_a, exp_a = fp32_decode(a)
    kind_b, sign_b, sig_b, exp_b = fp32_decode(b)

    if kind_a == "nan" or kind_b == "nan":
        return NAN32
    if kind_a == "inf" and kind_b == "inf":
        return (sign_a << 31) | 0x7F800000 if sign_a == sign_b else NAN32
    if kind_a == "inf":
        return (sign_a << 31) | 0x7F800000
    if kind_b == "inf":
        return (sign_b << 31) | 0x7F800000
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31

    # Exact sum, in units of the smaller operand's last place
    terms = [(sign_a, sig_a, exp_a), (sign_b, sig_b, exp_b)]
    terms = [term for term, kind in zip(terms, (kind_a, kind_b)) if kind == "num"]
    base = min(exponent for _, _, exponent in terms)
    total = sum((-1) ** sign * (significand << (exponent - base)) for sign, significand, exponent in terms)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    field, mantissa = round_binary(sign, abs(total), base, 24)
    return (sign << 31) | (field << 23) | mantissa


def fp32_to_bf16(bits):
    """Final rounding of an FP32 sum to BF16."""
    kind, sign, significand, exponent = fp32_decode(bits)
    if kind == "nan":
        return NAN16
    if kind == "inf":
        return (sign << 15) | 0x7F80
    if kind == "zero":
        return sign << 15
    field, mantissa = round_binary(sign, significand, exponent, 8)
    return (sign << 15) | (field << 7) | mantissa


def bf16_ingress(value):
    """Flush a BF16 subnormal to a signed zero and make a NaN canonical."""
    field = (value >> 7) & 0xFF
    mantissa = value & 0x7F
    if field == 0xFF and mantissa:
        return NAN16
    if field == 0 and mantissa:
        return value & 0x8000
    return value


# ============================================================================
# Merge tree
# ============================================================================

def tree_node(left, right):
    """Merge two ascending lists of (index, fp32); None is an absent input."""
    if left is None:
        return right
    if right is None:
        return left
    merged = []
    i = j = 0
    while i < len(left) and j < len(right):
        if left[i][0] < right[j][0]:
            merged.append(left[i])
            i += 1
        elif right[j][0] < left[i][0]:
            merged.append(right[j])
            j += 1
        else:
            merged.append((left[i][0], fp32_add(left[i][1], right[j][1])))
            i += 1
            j += 1
    merged.extend(left[i:])
    merged.extend(right[j:])
    return merged


def stream_pairs(flits):
    """Pairs of one stream's round after the ingress and the ascending check."""
    pairs = []
    last = None
    for index, value in flits:
        if last is not None and index <= last:
            continue
        pairs.append((index, bf16_ingress(value) << 16))
        last = index
    return pairs


def merge_round(segments, enable):
    """Merged pairs of one round.

    segments maps each enabled stream to its flits before the end marker.
    Returns a list of (index, bf16).
    """
    lanes = []
    for streams in LANE_STREAMS:
        inputs = [stream_pairs(segments[s]) if enable >> s & 1 else None for s in streams]
        north = tree_node(inputs[0], inputs[1])
        south = tree_node(inputs[2], inputs[3])
        lanes.append(tree_node(north, south))
    left = tree_node(lanes[0], lanes[1])
    right = tree_node(lanes[2], lanes[3])
    root = tree_node(left, right) or []
    return [(index, fp32_to_bf16(value)) for index, value in root]


def pack_flits(pairs, round_number):
    """Multicast flit bodies (bits [127:16] shifted into place, tag 0)."""
    flits = []
    header = (round_number & 0xFF) << 20
    full = len(pairs) // 2
    for k in range(full):
        p0, p1 = pairs[2 * k], pairs[2 * k + 1]
        flits.append((p1[0] << 96) | (p1[1] << 80) | (p0[0] << 48) | (p0[1] << 32)
                     | header | (2 << 16))
    if len(pairs) % 2:
        p0 = pairs[-1]
        flits.append((p0[0] << 48) | (p0[1] << 32) | (1 << 31) | header | (1 << 16))
    else:
        flits.append((1 << 31) | header)
    return flits


# ============================================================================
# Cases
# ============================================================================

# A case file holds one 64-bit hex word a line, as $readmemh reads it:
#   [63:56] record kind: 0x01 round, 0x02 stream flit, 0x00 end of the case
#   [55:48] stream number of a flit
#   [47:16] index of a flit (0xFFFFFFFF is the end marker)
#   [15:0]  BF16 value of a flit, or the enable set of a round
# Rounds are listed in order, and each stream's flits in tag order.

def read_case(path):
    """Return (enable sets, flits of each stream in tag order)."""
    rounds = []
    streams = {s: [] for s in range(16)}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            kind = word >> 56
            if kind == KIND_END:
                break
            if kind == KIND_ROUND:
                rounds.append(word & 0xFFFF)
            elif kind == KIND_FLIT:
                stream = (word >> 48) & 0xFF
                if stream > 15:
                    raise ValueError(f"{path}:{line_number}: stream {stream}")
                streams[stream].append(((word >> 16) & 0xFFFFFFFF, word & 0xFFFF))
            else:
                raise ValueError(f"{path}:{line_number}: record kind {kind:#x}")
    return rounds, streams


def run_case(rounds, streams):
    """Expected flits of every round, as (round, pairs, flit bodies)."""
    position = {s: 0 for s in range(16)}
    results = []
    for round_number, enable in enumerate(rounds):
        if enable == 0:
            raise ValueError(f"round {round_number} has no stream enabled")
        segments = {}
        for s in range(16):
            if not enable >> s & 1:
                continue
            flits = streams[s]
            start = position[s]
            stop = start
            while stop < len(flits) and flits[stop][0] != END_INDEX:
                stop += 1
            if stop == len(flits):
                raise ValueError(f"stream {s} has no end marker for round {round_number}")
            segments[s] = flits[start:stop]
            position[s] = stop + 1
        pairs = merge_round(segments, enable)
        results.append((round_number, pairs, pack_flits(pairs, round_number)))
    return results


def write_expected(case_path, out, results, with_tag, command):
    flits = [flit for _, _, bodies in results for flit in bodies]
    tag_text = "the tag of a port enabled since reset" if with_tag else "tag 0"
    out.write(f"// Expected multicast flits of {case_path}\n")
    out.write(f"// Generated by: {command}\n")
    out.write(f"// Word 0 is the flit count, then each flit as bits [127:0] with {tag_text}\n")
    out.write(f"{len(flits):032x}\n")
    tag = 0
    for round_number, pairs, bodies in results:
        noun = "pair" if len(pairs) == 1 else "pairs"
        out.write(f"// round {round_number}: {len(pairs)} {noun}\n")
        for body in bodies:
            out.write(f"{body | (tag if with_tag else 0):032x}\n")
            tag = (tag + 1) & 0xFFFF


def random_value(rng):
    """A BF16 value, biased toward sums that round, cancel or overflow."""
    choice = rng.random()
    if choice < 0.02:
        return rng.choice([0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFFF,
                           0x0001, 0x807F, 0x7F7F, 0xFF7F, 0x0080, 0x8080])
    sign = rng.getrandbits(1) << 15
    if choice < 0.10:
        field = rng.choice([1, 2, 3, 253, 254])
    else:
        field = rng.randrange(112, 142)
    return sign | (field << 7) | rng.getrandbits(7)


def cancelling_values(rng, count):
    """A large value, its negation and small values far below it, so that the
    sum depends on the order of the additions."""
    field = rng.randrange(128, 150)
    large = rng.getrandbits(1) << 15 | field << 7 | rng.getrandbits(7)
    values = [large, large ^ 0x8000]
    while len(values) < count:
        small_field = field - rng.randrange(17, 27)
        values.append(rng.getrandbits(1) << 15 | small_field << 7 | rng.getrandbits(7))
    rng.shuffle(values)
    return values


def write_random_case(path, seed, pair_count, command):
    """Three rounds of dense overlaps: all streams, all but one, then lanes 0 and 1."""
    rng = random.Random(seed)
    enables = [0xFFFF, 0xFFFF & ~(1 << rng.randrange(16)), 0x0F0F]
    streams = {s: [] for s in range(16)}
    for enable in enables:
        present = [s for s in range(16) if enable >> s & 1]
        index = rng.randrange(0, 64)
        for _ in range(pair_count):
            index += rng.choice([1, 1, 1, 2, 3, 1000])
            members = rng.sample(present, rng.choice([1, 2, 2, 3, 4, 8, len(present)]))
            values = [random_value(rng) for _ in members]
            if len(members) >= 3 and rng.random() < 0.3:
                values = cancelling_values(rng, len(members))
            for s, value in zip(members, values):
                streams[s].append((index, value))
        for s in present:
            streams[s].append((END_INDEX, 0))
    with open(path, "w") as out:
        out.write(f"// Random case, seed {seed}, {pair_count} indices a round\n")
        out.write(f"// Generated by: {command}\n")
        for number, enable in enumerate(enables):
            out.write(f"{KIND_ROUND << 56 | enable:016x}  // round {number}\n")
        for s in range(16):
            for index, value in streams[s]:
                out.write(f"{KIND_FLIT << 56 | s << 48 | index << 16 | value:016x}\n")
        out.write(f"{0:016x}\n")


# ============================================================================
# Self-test
# ============================================================================

FP32_ADDITIONS = [
    # a           b           sum         case
    (0x3F800000, 0x3F800000, 0x40000000, "1 + 1, exponent carry"),
    (0x3F800000, 0x33800000, 0x3F800000, "1 + 2^-24, tie to even (down)"),
    (0x3F800001, 0x33800000, 0x3F800002, "odd + half ulp, tie to even (up)"),
    (0x3F800000, 0x33C00000, 0x3F800001, "1 + 1.5 * 2^-24, above the tie"),
    (0x3F800000, 0x33000000, 0x3F800000, "1 + 2^-25, below the tie"),
    (0x3FFFFFFF, 0x33800000, 0x40000000, "rounding carries into the exponent"),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF, "1 - 2^-24, exact below 1"),
    (0x3F800000, 0xB3000000, 0x3F800000, "1 - 2^-25, tie below 1 rounds to even 1"),
    (0x3F800000, 0xB3400000, 0x3F7FFFFF, "1 - 1.5 * 2^-25, nearest below 1"),
    (0x3F800000, 0xB4000000, 0x3F7FFFFE, "1 - 2^-23, exact"),
    (0x3F800000, 0xBF800000, 0x00000000, "x - x cancels to +0"),
    (0xBF800000, 0x3F800000, 0x00000000, "-x + x cancels to +0"),
    (0x80000000, 0x80000000, 0x80000000, "-0 + -0 = -0"),
    (0x00000000, 0x80000000, 0x00000000, "+0 + -0 = +0"),
    (0x80000000, 0x00000000, 0x00000000, "-0 + +0 = +0"),
    (0x80000000, 0xC0400000, 0xC0400000, "-0 + y = y"),
    (0x7F800000, 0xFF800000, NAN32, "inf - inf"),
    (0xFF800000, 0x7F800000, NAN32, "-inf + inf"),
    (0x7F800000, 0x7F800000, 0x7F800000, "inf + inf"),
    (0xFF800000, 0x42000000, 0xFF800000, "-inf + finite"),
    (0x7F800001, 0x3F800000, NAN32, "signaling NaN input"),
    (0xFFC12345, 0x7F800000, NAN32, "negative NaN with payload, and inf"),
    (0x3F800000, 0x7FFFFFFF, NAN32, "NaN second operand"),
    (0x00000001, 0x3F800000, 0x3F800000, "subnormal input flushed"),
    (0x807FFFFF, 0x00000000, 0x00000000, "-subnormal + +0 = +0"),
    (0x80400000, 0x80000000, 0x80000000, "-subnormal + -0 = -0"),
    (0x007FFFFF, 0x007FFFFF, 0x00000000, "two subnormals give +0"),
    (0x00C00000, 0x80800000, 0x00000000, "result below 2^-126 flushed to +0"),
    (0x80C00000, 0x00800000, 0x80000000, "result below 2^-126 flushed to -0"),
    (0x00800001, 0x80800000, 0x00000000, "2^-149 result flushed"),
    (0x00800000, 0x00800000, 0x01000000, "2^-126 + 2^-126"),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000, "overflow to +inf"),
    (0xFF7FFFFF, 0xFF000000, 0xFF800000, "overflow to -inf"),
    (0x7F7FFFFF, 0x73000000, 0x7F800000, "max + half ulp, tie rounds to inf"),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF, "max + under half ulp stays max"),
    (0x4B800000, 0x3F800000, 0x4B800000, "2^24 + 1, tie to even"),
    (0x4B800001, 0x3F800000, 0x4B800002, "(2^24 + 2) + 1, tie to even (up)"),
    (0x3F800000, 0x00800000, 0x3F800000, "1 + 2^-126"),
    (0x4B000000, 0xBF000000, 0x4AFFFFFF, "2^23 - 0.5, exact"),
    (0x3F800001, 0xBF800000, 0x34000000, "cancellation to one ulp"),
]

BF16_ROUNDINGS = [
    (0x3F808000, 0x3F80, "tie to even (down)"),
    (0x3F818000, 0x3F82, "tie to even (up)"),
    (0x3F808001, 0x3F81, "above the tie"),
    (0x3F807FFF, 0x3F80, "below the tie"),
    (0x3FFF8000, 0x4000, "carry into the exponent"),
    (0x7F7F8000, 0x7F80, "overflow to +inf"),
    (0xFF7FFFFF, 0xFF80, "overflow to -inf"),
    (0x7F7F7FFF, 0x7F7F, "largest finite"),
    (0x7FC00000, 0x7FC0, "canonical NaN"),
    (0x7F800001, 0x7FC0, "other NaN"),
    (0x80000000, 0x8000, "-0"),
    (0x00800000, 0x0080, "smallest normal"),
    (0x008FFFFF, 0x0090, "near the smallest normal"),
    (0x00000001, 0x0000, "subnormal flushed"),
]

BF16_INGRESS = [
    (0x0001, 0x0000), (0x007F, 0x0000), (0x8001, 0x8000), (0x8050, 0x8000),
    (0x7F81, 0x7FC0), (0xFFC0, 0x7FC0), (0xFF81, 0x7FC0), (0x7F80, 0x7F80),
    (0xFF80, 0xFF80), (0x0080, 0x0080), (0x8000, 0x8000), (0x3F80, 0x3F80),
]


def float_add(a, b):
    """FP32 sum through binary64, correct for two FP32 operands."""
    x = struct.unpack("<f", struct.pack("<I", a))[0]
    y = struct.unpack("<f", struct.pack("<I", b))[0]
    try:
        return struct.unpack("<I", struct.pack("<f", x + y))[0]
    except OverflowError:
        return 0x7F800000 | (0x80000000 if x + y < 0 else 0)


def selftest():
    failures = 0
    for a, b, want, case in FP32_ADDITIONS:
        for x, y in ((a, b), (b, a)):
            got = fp32_add(x, y)
            if got != want:
                print(f"FAIL fp32_add({x:08x}, {y:08x}) = {got:08x}, want {want:08x}: {case}")
                failures += 1
    for x, want, case in BF16_ROUNDINGS:
        got = fp32_to_bf16(x)
        if got != want:
            print(f"FAIL fp32_to_bf16({x:08x}) = {got:04x}, want {want:04x}: {case}")
            failures += 1
    for x, want in BF16_INGRESS:
        got = bf16_ingress(x)
        if got != want:
            print(f"FAIL bf16_ingress({x:04x}) = {got:04x}, want {want:04x}")
            failures += 1

    # Random normal operands whose sum stays normal, against binary64
    rng = random.Random(1)
    compared = 0
    while compared < 20000:
        a = rng.getrandbits(1) << 31 | rng.randrange(40, 215) << 23 | rng.getrandbits(23)
        spread = rng.choice([0, 1, 2, 23, 24, 25, 26, 30])
        field = min(max(((a >> 23) & 0xFF) - spread, 1), 254)
        b = rng.getrandbits(1) << 31 | field << 23 | rng.getrandbits(23)
        want = float_add(a, b)
        if want & 0x7FFFFFFF and ((want >> 23) & 0xFF) in (0, 0xFF):
            continue
        got = fp32_add(a, b)
        if got != want:
            print(f"FAIL random fp32_add({a:08x}, {b:08x}) = {got:08x}, want {want:08x}")
            failures += 1
        compared += 1

    # Tree grouping: ((1 + 2^-24) + 2^-24) + -1 is +0, in stream order it is 2^-24
    grouped = merge_round({0: [(5, 0x3F80)], 1: [(5, 0x3380)], 8: [(5, 0x3380)],
                           2: [(5, 0xBF80)]}, 0x0107)
    if grouped != [(5, 0x0000)]:
        print(f"FAIL tree grouping: {grouped}")
        failures += 1
    lone = merge_round({3: [(7, 0x8000), (9, 0x0001)]}, 0x0008)
    if lone != [(7, 0x8000), (9, 0x0000)]:
        print(f"FAIL lone values: {lone}")
        failures += 1
    order = stream_pairs([(4, 0x3F80), (4, 0x4000), (2, 0x4000), (6, 0x4040), (0, 1)])
    if order != [(4, 0x3F800000), (6, 0x40400000)]:
        print(f"FAIL ascending check: {order}")
        failures += 1
    flits = pack_flits([(1, 0x3F80), (2, 0x4000), (3, 0x4040)], 0x1FF)
    want_flits = [(2 << 96) | (0x4000 << 80) | (1 << 48) | (0x3F80 << 32) | (0xFF << 20) | (2 << 16),
                  (3 << 48) | (0x4040 << 32) | (1 << 31) | (0xFF << 20) | (1 << 16)]
    if flits != want_flits:
        print("FAIL packing")
        failures += 1
    if pack_flits([], 3) != [(1 << 31) | (3 << 20)]:
        print("FAIL empty round")
        failures += 1

    checks = 2 * len(FP32_ADDITIONS) + len(BF16_ROUNDINGS) + len(BF16_INGRESS) + compared + 5
    print(f"selftest: {checks - failures} passed, {failures} failed")
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

def main(argv):
    parser = argparse.ArgumentParser(description="Daruma-ARE reference model")
    parser.add_argument("case", nargs="?", help="case file (hex records)")
    parser.add_argument("-o", "--output", help="expected flits file (default: standard output)")
    parser.add_argument("--no-tag", action="store_true", help="leave the tag field at 0")
    parser.add_argument("--selftest", action="store_true", help="run the arithmetic self-test")
    parser.add_argument("--random-case", metavar="OUT", help="write a random case file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=200, help="indices a round of a random case")
    args = parser.parse_args(argv[1:])
    command = "python3 model/are_ref.py " + " ".join(argv[1:])

    if args.selftest:
        return selftest()
    if args.random_case:
        write_random_case(args.random_case, args.seed, args.pairs, command)
        return 0
    if not args.case:
        parser.error("a case file, --random-case or --selftest is needed")
    rounds, streams = read_case(args.case)
    results = run_case(rounds, streams)
    if args.output:
        with open(args.output, "w") as out:
            write_expected(args.case, out, results, not args.no_tag, command)
    else:
        write_expected(args.case, sys.stdout, results, not args.no_tag, command)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
