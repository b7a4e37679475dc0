#!/usr/bin/env python3
# Complex multiplier test vectors

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import render_model as rm  # noqa: E402

VECTORS = 20000
MINIMUM_TIES = 200
EXTREMES = [rm.SAMPLE_MIN, rm.SAMPLE_MIN + 1, -4096, -1, 0, 1, 4096, rm.SAMPLE_MAX]


def wrap14(value):
    """Bring a value into the sample range by whole multiples of 4096."""
    return (value - rm.SAMPLE_MIN) % 16384 + rm.SAMPLE_MIN


def tie_vector(rng, part):
    """Operands whose real or imaginary sum lies exactly halfway at bit 12."""
    w_re = rng.randrange(-4095, 4096) | 1
    w_im = rng.randint(rm.SAMPLE_MIN, rm.SAMPLE_MAX)
    other = rng.randint(rm.SAMPLE_MIN, rm.SAMPLE_MAX)
    inverse = pow(w_re, -1, 4096)
    if part == 0:
        # a_re * w_re = 0x800 + a_im * w_im (mod 4096)
        a_im = other
        a_re = (0x800 + a_im * w_im) * inverse % 4096
        a_re = wrap14(a_re + 4096 * rng.randrange(4))
    else:
        # a_im * w_re = 0x800 - a_re * w_im (mod 4096)
        a_re = other
        a_im = (0x800 - a_re * w_im) * inverse % 4096
        a_im = wrap14(a_im + 4096 * rng.randrange(4))
    return a_re, a_im, w_re, w_im


def operand(rng):
    if rng.random() < 0.3:
        return rng.choice(EXTREMES)
    return rng.randint(rm.SAMPLE_MIN, rm.SAMPLE_MAX)


def main():
    rng = random.Random(7)
    vectors = []
    ties = {"up": 0, "down": 0}

    # Draw random, extreme and halfway operands
    for index in range(VECTORS):
        kind = index % 4
        if kind == 3:
            vector = tie_vector(rng, rng.randrange(2))
        else:
            vector = tuple(operand(rng) for _ in range(4))
        vectors.append(vector)

    # Count the ties, so a generator fault cannot pass unseen
    for a_re, a_im, w_re, w_im in vectors:
        for total in (a_re * w_re - a_im * w_im, a_re * w_im + a_im * w_re):
            if total % 4096 == 2048:
                ties["up" if (total >> 12) & 1 else "down"] += 1
    if min(ties.values()) < MINIMUM_TIES:
        sys.exit(f"multiplier_vectors: too few ties: {ties}")

    # Write operands and products as 14-bit hex fields
    lines = []
    for a_re, a_im, w_re, w_im in vectors:
        z_re, z_im = rm.multiply((a_re, a_im), (w_re, w_im))
        fields = (a_re, a_im, w_re, w_im, z_re, z_im)
        lines.append(" ".join(f"{field & 0x3FFF:04x}" for field in fields))
    Path(sys.argv[1]).write_text("\n".join(lines) + "\n")
    print(f"multiplier_vectors: {len(vectors)} vectors, ties rounded up {ties['up']}, down {ties['down']}")


if __name__ == "__main__":
    main()
