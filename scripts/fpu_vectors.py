#!/usr/bin/env python3
"""Write the FP64 multiplier and adder test vectors from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import trsv_fp64 as fp  # noqa: E402

BIAS = 1023
MAX_FRACTION = (1 << 52) - 1
MIN_NORMAL = 0x0010000000000000
PLUS_INFINITY = 0x7FF0000000000000


def pack(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def random_fraction(rng):
    # Mix dense, sparse and extreme fractions
    kind = rng.randrange(6)
    if kind == 0:
        return 0
    if kind == 1:
        return MAX_FRACTION
    if kind == 2:
        return rng.getrandbits(52) | rng.getrandbits(52)
    if kind == 3:
        return rng.getrandbits(52) & rng.getrandbits(52)
    return rng.getrandbits(52)


def random_normal(rng, low=1, high=2046):
    return pack(rng.getrandbits(1), rng.randint(low, high), random_fraction(rng))


def random_subnormal(rng):
    return pack(rng.getrandbits(1), 0, rng.randint(1, MAX_FRACTION))


def random_nan(rng):
    quiet = rng.getrandbits(1) << 51
    payload = rng.randint(1, (1 << 51) - 1) if rng.getrandbits(1) else 1
    return pack(rng.getrandbits(1), 2047, quiet | payload)


def random_special(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return pack(rng.getrandbits(1), 0, 0)
    if kind == 1:
        return random_subnormal(rng)
    if kind == 2:
        return pack(rng.getrandbits(1), 2047, 0)
    if kind == 3:
        return random_nan(rng)
    return random_normal(rng)


def significand(bits):
    return (1 << 52) | (bits & MAX_FRACTION)


def near_reciprocal(rng, target_exponent):
    """Return a pair whose exact product lies within an ulp of 2 * 2**target_exponent."""
    a_sig = rng.randint(1 << 52, (1 << 53) - 1)
    b_sig = ((1 << 105) + a_sig // 2) // a_sig
    b_sig = min(max(b_sig, 1 << 52), (1 << 53) - 1)
    b_sig += rng.randint(-1, 1)
    b_sig = min(max(b_sig, 1 << 52), (1 << 53) - 1)
    a_exponent = rng.randint(max(1, target_exponent + BIAS - 1020), min(2046, target_exponent + BIAS + 1020))
    b_exponent = target_exponent + 2 * BIAS - a_exponent
    if not 1 <= b_exponent <= 2046:
        return None
    a = pack(rng.getrandbits(1), a_exponent, a_sig & MAX_FRACTION)
    b = pack(rng.getrandbits(1), b_exponent, b_sig & MAX_FRACTION)
    return a, b


def multiplier_pairs(rng, count):
    pairs = []

    # Add random normal operands
    for _ in range(count // 4):
        pairs.append((random_normal(rng), random_normal(rng)))
    for _ in range(count // 8):
        pairs.append((random_normal(rng, 900, 1150), random_normal(rng, 900, 1150)))

    # Add edge exponents
    edges = [1, 2, 511, 512, 1022, 1023, 1024, 1535, 1536, 2045, 2046]
    for _ in range(count // 8):
        a = pack(rng.getrandbits(1), rng.choice(edges), random_fraction(rng))
        b = pack(rng.getrandbits(1), rng.choice(edges), random_fraction(rng))
        pairs.append((a, b))

    # Add ties from 1.5 times an odd significand
    while len(pairs) < count // 2 + count // 16:
        b_sig = rng.randint(1 << 52, ((1 << 54) // 3) - 1) | 1
        a_exponent = rng.randint(300, 1700)
        b_exponent = rng.randint(max(1, 1100 - a_exponent), min(2046, 3000 - a_exponent))
        a = pack(rng.getrandbits(1), a_exponent, 1 << 51)
        b = pack(rng.getrandbits(1), b_exponent, b_sig & MAX_FRACTION)
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))

    # Add products that round to the smallest normal or overflow
    while len(pairs) < count // 2 + count // 4:
        target = rng.choice([-1023, -1024, -1022, 1023, 1022, 1024])
        pair = near_reciprocal(rng, target)
        if pair is not None:
            pairs.append(pair)

    # Add specials against everything
    while len(pairs) < count - count // 16:
        a = random_special(rng)
        b = random_special(rng) if rng.getrandbits(1) else random_normal(rng)
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))

    # Add 0 x infinity and fixed corners
    corners = [0, 1 << 63, MIN_NORMAL, PLUS_INFINITY, PLUS_INFINITY | (1 << 63), fp.QNAN, 0x7FF0000000000001,
               0x0000000000000001, 0x800FFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF, 0x3FF0000000000000]
    while len(pairs) < count:
        pairs.append((rng.choice(corners), rng.choice(corners)))

    return pairs


def adder_pairs(rng, count):
    pairs = []

    # Add random normal operands
    for _ in range(count // 4):
        pairs.append((random_normal(rng), random_normal(rng)))

    # Add close exponents of both signs
    for _ in range(count // 8):
        a = random_normal(rng, 2, 2045)
        exponent = min(2046, max(1, ((a >> 52) & 0x7FF) + rng.randint(-3, 3)))
        b = pack(rng.getrandbits(1), exponent, random_fraction(rng))
        pairs.append((a, b))

    # Add cancellation within a few ulps
    for _ in range(count // 8):
        a = random_normal(rng)
        b = a ^ (1 << 63)
        b = (b & ~MAX_FRACTION) | ((b + rng.randint(-4, 4)) & MAX_FRACTION)
        if rng.getrandbits(2) == 0:
            b = pack((b >> 63) & 1, max(1, ((b >> 52) & 0x7FF) - 1), MAX_FRACTION - rng.randint(0, 3))
        pairs.append((a, b))

    # Add large alignment shifts
    for _ in range(count // 8):
        a = random_normal(rng, 100, 2046)
        distance = rng.choice([50, 51, 52, 53, 54, 55, 56, 57, 63, 64, 65, 100, rng.randint(1, 99)])
        exponent = max(1, ((a >> 52) & 0x7FF) - distance)
        b = pack(rng.getrandbits(1), exponent, random_fraction(rng))
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))

    # Add ties with the smaller operand's ulp half the larger's
    for _ in range(count // 16):
        a = random_normal(rng, 2, 2046)
        exponent = ((a >> 52) & 0x7FF) - 1
        b = pack(rng.getrandbits(1), exponent, random_fraction(rng) | 1)
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))

    # Add sums near the smallest normal and near overflow
    for _ in range(count // 16):
        a = pack(rng.getrandbits(1), rng.randint(1, 3), random_fraction(rng))
        b = pack(((a >> 63) & 1) ^ 1, rng.randint(1, 3), random_fraction(rng))
        pairs.append((a, b))
    for _ in range(count // 16):
        a = pack(0, rng.randint(2044, 2046), random_fraction(rng))
        b = pack(0, rng.randint(1990, 2046), random_fraction(rng))
        sign = rng.getrandbits(1) << 63
        pairs.append((a | sign, b | sign))

    # Add specials against everything
    while len(pairs) < count - count // 16:
        a = random_special(rng)
        b = random_special(rng) if rng.getrandbits(1) else random_normal(rng)
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))

    # Add infinity - infinity, signed zeros and fixed corners
    corners = [0, 1 << 63, MIN_NORMAL, MIN_NORMAL | (1 << 63), PLUS_INFINITY, PLUS_INFINITY | (1 << 63), fp.QNAN,
               0x7FF0000000000001, 0x0000000000000001, 0x800FFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF, 0x0020000000000000]
    while len(pairs) < count:
        pairs.append((rng.choice(corners), rng.choice(corners)))

    return pairs


def write_vectors(path, operation, name, pairs):
    tally = {"overflow": 0, "invalid": 0, "nan": 0, "zero": 0, "infinity": 0, "smallest normal": 0}
    lines = [
        f"# Generated by scripts/fpu_vectors.py from model/trsv_fp64.py ({name})",
        "# a b result flags, flags bit 1 invalid and bit 0 overflow",
    ]

    for a, b in pairs:
        result, invalid, overflow = operation(a, b)
        flags = (int(invalid) << 1) | int(overflow)
        lines.append(f"{a:016x} {b:016x} {result:016x} {flags:x}")

        # Count the outcomes
        magnitude = result & ~(1 << 63)
        tally["overflow"] += overflow
        tally["invalid"] += invalid
        tally["nan"] += result == fp.QNAN
        tally["zero"] += magnitude == 0
        tally["infinity"] += magnitude == PLUS_INFINITY
        tally["smallest normal"] += magnitude == MIN_NORMAL

    path.write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{key} {value}" for key, value in tally.items())
    print(f"{name}: {len(pairs)} vectors to {path} ({summary})")
    return tally


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=3000, help="vectors a unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "fpu")
    args = parser.parse_args()

    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    # Generate both units' vectors
    print(f"fpu_vectors: seed {args.seed}, {args.count} vectors a unit")
    multiplier_tally = write_vectors(args.out / "fmul.vec", fp.fmul, "fmul", multiplier_pairs(rng, args.count))
    adder_tally = write_vectors(args.out / "fadd.vec", fp.fadd, "fadd", adder_pairs(rng, args.count))

    # Check that every outcome class is present
    missing = [f"fmul {key}" for key, value in multiplier_tally.items() if value == 0]
    missing += [f"fadd {key}" for key, value in adder_tally.items() if value == 0]
    if missing:
        print(f"fpu_vectors: no vector gives {', '.join(missing)}")
        return 1
    print("fpu_vectors: every outcome class present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
