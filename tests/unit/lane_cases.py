#!/usr/bin/env python3
# ============================================================================
# lane_cases.py : lane bench inputs and expected candidates
# ============================================================================
"""Writes batches.hex, vectors.hex and expect.hex for lane_tb.sv.

batches.hex: one line a batch, {count[3:0], mod[3:0], R fields 35..0}, with
field j*(j+1)/2+i holding R[i][j]. vectors.hex: y[7..0], 14 bits each.
expect.hex: twelve lines a vector, {path[23:0], distance[15:0]}.

Usage: lane_cases.py OUTPUT_FOLDER SEED BATCHES
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import mdet_model as model


def random_batch(rng):
    mod = rng.randrange(3)
    count = rng.randint(1, 12)
    style = rng.randrange(6)
    r = model.channel_r(rng, mod)
    if style == 1:
        # equal children at two levels
        r[6][6] = 0
        r[2][2] = 0
    if style == 2:
        # full-scale values: saturated distances
        for i in range(8):
            for j in range(i, 8):
                r[i][j] = rng.choice([-2048, 2047, rng.randint(-2048, 2047)])
    if style == 3:
        # every entry zero: every child of every parent ties
        r = [[0] * 8 for _ in range(8)]
    vectors = []
    for _ in range(count):
        if style in (2, 3):
            y = [rng.choice([-8192, 8191, rng.randint(-8192, 8191)]) for _ in range(8)]
        else:
            y, _ = model.receive(rng, r, mod, rng.choice([0.02, 0.1, 0.4]))
        vectors.append(y)
    return mod, r, vectors


def main():
    folder = sys.argv[1]
    rng = random.Random(int(sys.argv[2]))
    batches = int(sys.argv[3])
    with open(os.path.join(folder, "batches.hex"), "w") as batch_file, \
         open(os.path.join(folder, "vectors.hex"), "w") as vector_file, \
         open(os.path.join(folder, "expect.hex"), "w") as expect_file:
        for _ in range(batches):
            mod, r, vectors = random_batch(rng)
            word = (len(vectors) << 436) | (mod << 432)
            for j in range(8):
                for i in range(j + 1):
                    word |= (r[i][j] & 0xFFF) << (12 * model.r_field(i, j))
            batch_file.write("%0110x\n" % word)
            for y in vectors:
                packed = 0
                for k in range(8):
                    packed |= (y[k] & 0x3FFF) << (14 * k)
                vector_file.write("%028x\n" % packed)
                found = model.detect(r, y, mod)
                assert len(found.final) == 12
                for survivor in found.final:
                    path = 0
                    for k in range(8):
                        path |= survivor.path[k] << (3 * k)
                    expect_file.write("%010x\n" % ((path << 16) | survivor.dist))


if __name__ == "__main__":
    main()
