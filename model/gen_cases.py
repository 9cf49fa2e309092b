#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench input and expected-output files
# ============================================================================
"""Writes tests/cases/NAME.in.hex and NAME.exp.hex from the reference model.

Each line of NAME.in.hex is 33 hex digits: a kind nibble, then a 128-bit
beat. Kinds 0 to 3 are beats (header, R, vector, dropped beat); kind 8 is
an idle gap whose length in cycles is the beat's low 32 bits; kind 9 asks
the testbench to wait for every expected output and then reset the core;
kind 15 ends the file. NAME.exp.hex holds one 160-bit output beat for each
kind-2 line, in order. NAME.alt.hex holds the outputs of the cases in
ALTERNATE under the alternate configuration SCALE = ALT_SCALE, CLIP =
ALT_CLIP.

Usage: gen_cases.py [OUTPUT_FOLDER]
"""

import os
import random
import sys

import mdet_model as model

ALT_SCALE = 0x15
ALT_CLIP  = 0x0B

KIND_GAP   = 8
KIND_RESET = 9
KIND_END   = 15


# ----------------------------------------------------------------------------
# Batches
# ----------------------------------------------------------------------------

def automatic_gain(r_float_rows, mod):
    """Largest gain that keeps every noiseless y within 6000 LSBs."""
    worst = max(sum(abs(value) for value in row) for row in r_float_rows)
    return 6000.0 / (worst * (model.LEVEL_SIZE[mod] - 1))


def random_r(rng, mod):
    r = model.channel_r(rng, mod)
    size = model.LEVEL_SIZE[mod]
    rows = [[abs(r[i][j]) for j in range(8)] for i in range(8)]
    gain = min(4.0, automatic_gain(rows, mod))
    for i in range(8):
        for j in range(i, 8):
            r[i][j] = model.saturate(round(r[i][j] * gain), model.R_BITS)
    return r


def batch(rng, count, mod, r=None, vectors=None, sigma=0.1, filler=False):
    if r is None:
        r = random_r(rng, mod)
    header_filler = rng.getrandbits(122) if filler else 0
    r_filler = rng.getrandbits(8) if filler else 0
    beats = [model.header_beat(count, mod, header_filler)]
    beats += model.r_beats(r, model.reciprocals(r), r_filler)
    for index in range(count):
        if vectors is not None:
            y = vectors[index]
        else:
            y, _ = model.receive(rng, r, mod, sigma)
        beats.append(model.vector_beat(y, rng.getrandbits(16)))
    return beats


# ----------------------------------------------------------------------------
# Directed tie and saturation batches
# ----------------------------------------------------------------------------

def zero_diagonal_batch(rng, mod):
    """R[6][6] and R[2][2] zero: every child of a parent ties there."""
    r = random_r(rng, mod)
    r[6][6] = 0
    r[2][2] = 0
    return batch(rng, 6, mod, r=r)


def small_diagonal_batch(rng, mod):
    """Diagonals of 12 to 40 LSBs: distances tie after narrowing."""
    r = [[0] * 8 for _ in range(8)]
    for i in range(8):
        r[i][i] = rng.randrange(12, 41)
        for j in range(i + 1, 8):
            r[i][j] = rng.randrange(-30, 31)
    vectors = []
    for _ in range(6):
        vectors.append([rng.randrange(-300, 301) for _ in range(8)])
    return batch(rng, 6, mod, r=r, vectors=vectors)


def midpoint_batch(rng, mod):
    """Residuals exactly halfway between two symbols at several levels."""
    r = [[0] * 8 for _ in range(8)]
    for i in range(8):
        r[i][i] = 512
        for j in range(i + 1, 8):
            r[i][j] = rng.choice([0, 0, 256, -256])
    vectors = []
    for _ in range(6):
        vectors.append([512 * rng.choice([-6, -4, -2, 0, 2, 4, 6]) for _ in range(8)])
    return batch(rng, 6, mod, r=r, vectors=vectors)


def cutoff_tie_batch(rng):
    """64-QAM: a parent's tied children straddle the 12th place at level 6.

    R[6][6] = 0 makes all children of a parent equal at level 6. Parent 0
    fills eight places and parent 1 competes for four, and level 5 then
    favours parent 1's subtree, so the kept symbols decide the LLRs.
    """
    r = [[0] * 8 for _ in range(8)]
    r[7][7] = 400
    r[5][7] = 1000
    r[5][5] = 100
    for level in range(5):
        r[level][level] = 300
    vectors = []
    for _ in range(4):
        y = [0] * 8
        y[7] = -2700 + rng.randrange(-40, 41)
        y[5] = -5000 + rng.randrange(-30, 31)
        for level in range(5):
            y[level] = rng.choice([0, 0, rng.randrange(-200, 201)])
        vectors.append(y)
    return batch(rng, 4, 2, r=r, vectors=vectors)


def searched_batch(rng, wanted, zero_diagonal):
    """64-QAM batch of six vectors on one R, each drawn until `wanted` holds."""
    best_r = None
    best = []
    for _ in range(60):
        r = random_r(rng, 2)
        if zero_diagonal:
            level = rng.randrange(1, 6)
            r[level][level] = 0
        vectors = []
        for _ in range(60):
            y, _ = model.receive(rng, r, 2, 0.3)
            if wanted(model.detect(r, y, 2)):
                vectors.append(y)
        if len(vectors) > len(best):
            best_r = r
            best = vectors[:6]
        if len(best) == 6:
            break
    if not best:
        raise RuntimeError("no vector found for " + wanted.__name__)
    return batch(rng, len(best), 2, r=best_r, vectors=best)


def deep_parent(found):
    """A parent with index 8 or more gives six or more survivors."""
    for survivors in found.levels:
        counts = {}
        for child in survivors:
            counts[child.parent] = counts.get(child.parent, 0) + 1
        if any(parent >= 8 and count >= 6 for parent, count in counts.items()):
            return True
    return False


def full_parent_batches(rng, parent, wanted_vectors):
    """64-QAM batches in which `parent` gives seven or more survivors."""
    beats = []
    found = 0
    while found < wanted_vectors:
        r = random_r(rng, 2)
        level = rng.randrange(1, 6)
        r[level][level] = 0
        vectors = []
        for _ in range(40):
            y, _ = model.receive(rng, r, 2, 0.3)
            for survivors in model.detect(r, y, 2).levels:
                if sum(child.parent == parent for child in survivors) >= 7:
                    vectors.append(y)
                    break
        vectors = vectors[:wanted_vectors - found]
        if vectors:
            beats += batch(rng, len(vectors), 2, r=r, vectors=vectors)
            found += len(vectors)
    return beats


def late_parent(found):
    """The last survivor of a level is the first parent popped at the next."""
    return any(survivors[0].parent == 11 for survivors in found.levels[1:])


def saturated_batch(rng, mod):
    """Large receive values on small R: distances saturate at 65535."""
    r = [[0] * 8 for _ in range(8)]
    for i in range(8):
        r[i][i] = rng.randrange(1, 20)
        for j in range(i + 1, 8):
            r[i][j] = rng.randrange(-10, 11)
    vectors = []
    for _ in range(6):
        vectors.append([rng.choice([-8192, 8191, rng.randrange(-8192, 8192)]) for _ in range(8)])
    return batch(rng, 6, mod, r=r, vectors=vectors)


def sixth_child_batch(rng):
    """64-QAM: parent 9 keeps eight tied children at levels 5, 3 and 1.

    Every diagonal below level 7 is zero, so all children of a parent tie
    and the sixth one popped is symbol 5. Two entries tie at level 7, and
    their children fill places 0 to 7 and 8 to 11 of level 6. At levels 5,
    3 and 1 only parent 9, child 1 of the second group, sees a small
    residual. At levels 4, 2 and 0 parents 4 and 5 tie in the same way, so
    symbol 5 of the level above decides the paths below it and the LLRs.
    The three levels use all three parent sets, whatever turn the vector
    starts in.
    """
    pam      = lambda symbol: model.pam_value(symbol, 2)
    coupling = 2 * rng.randrange(150, 251)
    diagonal = 2 * rng.randrange(100, 301)
    jitter   = coupling // 4

    r = [[0] * 8 for _ in range(8)]
    r[7][7] = diagonal
    for level in (5, 3, 1):
        r[level][level + 1] = coupling
        r[level][level + 2] = coupling // 2
    for level in (4, 2, 0):
        r[level][level + 1] = coupling

    vectors = []
    for _ in range(12):
        first = rng.randrange(7)
        y = [0] * 8
        y[7] = diagonal * (pam(first) + pam(first + 1)) // 2
        y[5] = coupling * pam(1) + coupling // 2 * pam(first + 1) + rng.randrange(-jitter, jitter + 1)
        for level in (3, 1):
            y[level] = coupling * pam(1) + coupling // 2 * pam(5) + rng.randrange(-jitter, jitter + 1)
        for level in (4, 2, 0):
            y[level] = coupling * (pam(4) + pam(5)) // 2
        found = model.detect(r, y, 2)
        for level in (5, 3, 1):
            children = [child for child in found.levels[7 - level] if child.parent == 9]
            if len(children) != 8 or children[5].symbol != 5:
                raise RuntimeError("parent 9 lost its tied children at level %d" % level)
        vectors.append(y)
    return batch(rng, 12, 2, r=r, vectors=vectors)


def random_rows(rng, r, levels):
    """Random diagonal and off-diagonal entries of the rows below LEVELS."""
    for level in range(levels):
        r[level][level] = rng.randrange(100, 400)
        for j in range(level + 1, 8):
            r[level][j] = rng.randrange(-100, 101)


def zero_channel_batch(rng, count):
    """64-QAM with R = 0: every child has distance 0 at every level."""
    r = [[0] * 8 for _ in range(8)]
    vectors = [[rng.randrange(-15, 16) for _ in range(8)] for _ in range(count)]
    return batch(rng, count, 2, r=r, vectors=vectors)


def four_parent_batch(rng, count, mod):
    """16-QAM or QPSK: parent 0 runs out first at the level with four parents.

    That level is 6 for 16-QAM and 5 for QPSK. Parent 0 is far ahead of the
    other three, so its children are popped first and the bank then pops
    with three valid entries. An offset of 6000 to 7000 LSBs in y at that
    level puts every real candidate above 29000, far above the distance-0
    keys that the zero-channel batches leave in the bank's unused entries.
    A stale entry that turned valid would then be popped ahead of a real
    survivor.
    """
    size  = model.LEVEL_SIZE[mod]
    first = 6 if mod == 1 else 5

    r = [[0] * 8 for _ in range(8)]
    if mod == 1:
        r[7][7] = rng.randrange(1400, 1801)
        r[6][6] = rng.randrange(40, 81)
    else:
        r[7][7] = rng.randrange(1000, 1401)
        r[6][6] = rng.randrange(1000, 1401)
        r[5][5] = rng.randrange(40, 81)
    random_rows(rng, r, first)

    vectors = []
    for _ in range(count):
        y = [0] * 8
        for level in range(first + 1, 8):
            y[level] = r[level][level] * model.pam_value(rng.randrange(size), mod)
        offset = rng.choice([-1, 1]) * rng.randrange(6000, 7001)
        y[first] = r[first][first] * model.pam_value(rng.randrange(size), mod) + offset
        for level in range(first):
            y[level] = rng.randrange(-1500, 1501)
        found = model.detect(r, y, mod)
        survivors = found.levels[7 - first]
        if any(child.parent != 0 for child in survivors[:size]):
            raise RuntimeError("parent 0 is not popped first at level %d" % first)
        vectors.append(y)
    return batch(rng, count, mod, r=r, vectors=vectors)


# ----------------------------------------------------------------------------
# Batches that reach every sorter bank entry
# ----------------------------------------------------------------------------

def chain_batch(rng, count):
    """64-QAM: below level 6 every survivor is the first child of its own parent.

    R[7][7] and R[6][6] are 16, so the 12 level-6 survivors lie within a few
    LSBs. The lower diagonals give every second child 225 or more, with each
    y on a symbol and no coupling. Each level from 5 down then loads 12 first
    children, pops all of them in parent order and leaves their second
    children in the bank. A bank entry that loses its key brings a second
    child into the final list, which moves the LLRs of that level's bits off
    the clip, whichever bank and lane the level uses. The second children
    left behind are the small keys that the staircase batches need.
    """
    r = [[0] * 8 for _ in range(8)]
    r[7][7] = 16
    r[6][6] = 16
    for level in range(6):
        r[level][level] = rng.randrange(240, 321)

    vectors = []
    for _ in range(count):
        y = [r[level][level] * model.pam_value(rng.randrange(8), 2) for level in range(8)]
        found = model.detect(r, y, 2)
        for above, below in zip(found.levels[1:], found.levels[2:]):
            same = all(child.dist == parent.dist for child, parent in zip(below, above))
            if [child.parent for child in below] != list(range(12)) or not same:
                raise RuntimeError("a chain level keeps a second child")
        vectors.append(y)
    return batch(rng, count, 2, r=r, vectors=vectors)


def staircase_batch(rng, count):
    """QPSK: the parents at levels 5 and 4 are popped one after another.

    Levels 7 to 5 have no coupling, y on a symbol and second-child gaps of
    12000, 6000 and 3000, so the four parents at level 5 and the eight at
    level 4 lie 3000 or more apart. A small R[4][4] with an offset of 3500
    to 4500 LSBs in y puts every candidate from level 4 down above 11000 and
    keeps the two children of a parent together. While the parents run out,
    the bank pops and inserts with exactly e valid entries, for e = 4 to 1
    at level 5 and 8 to 6 at level 4, early enough in the turn that an entry
    e that wrongly turned valid would reach the head. Its key, left there by
    an earlier batch such as a chain batch, lies below the real candidates,
    so it would be popped as a survivor.
    """
    gaps = {7: 12000, 6: 6000, 5: 3000}

    r = [[0] * 8 for _ in range(8)]
    for level in (7, 6, 5):
        r[level][level] = round(16 * gaps[level] ** 0.5)
    r[4][4] = rng.randrange(40, 81)
    random_rows(rng, r, 4)

    vectors = []
    for _ in range(count):
        y = [0] * 8
        for level in (7, 6, 5):
            y[level] = r[level][level] * rng.choice([-1, 1])
        offset = rng.choice([-1, 1]) * rng.randrange(3500, 4501)
        y[4] = r[4][4] * rng.choice([-1, 1]) + offset
        for level in range(4):
            y[level] = rng.randrange(-1500, 1501)
        found = model.detect(r, y, 0)
        for level, parents in ((5, 4), (4, 6)):
            survivors = found.levels[7 - level]
            if [child.parent for child in survivors] != [index // 2 for index in range(2 * parents)]:
                raise RuntimeError("the parents at level %d are not popped one after another" % level)
        if found.levels[3][0].dist < 11000:
            raise RuntimeError("a level-4 candidate lies below 11000")
        vectors.append(y)
    return batch(rng, count, 0, r=r, vectors=vectors)


def eight_parent_batch(rng, count):
    """64-QAM: parent 0 is popped out at level 6 while the bank holds eight entries.

    R[7][7] of 1400 to 1800 puts the root's other children 7000 or more
    above its first, and R[6][6] of 10 to 20 with an offset of 3200 to 4000
    LSBs in y keeps the children of parent 0 together above 8000. The bank
    pops parent 0's eight children with eight valid entries, so an entry 8
    that wrongly turned valid with a small key is popped within the turn.
    """
    r = [[0] * 8 for _ in range(8)]
    r[7][7] = rng.randrange(1400, 1801)
    r[6][6] = rng.randrange(10, 21)
    random_rows(rng, r, 6)

    vectors = []
    for _ in range(count):
        y = [0] * 8
        y[7] = r[7][7] * model.pam_value(rng.randrange(2, 6), 2)
        offset = rng.choice([-1, 1]) * rng.randrange(3200, 4001)
        y[6] = r[6][6] * model.pam_value(rng.randrange(8), 2) + offset
        for level in range(6):
            y[level] = rng.randrange(-1500, 1501)
        survivors = model.detect(r, y, 2).levels[1]
        if any(child.parent != 0 for child in survivors[:8]) or survivors[0].dist < 8000:
            raise RuntimeError("parent 0 is not popped out first at level 6")
        vectors.append(y)
    return batch(rng, count, 2, r=r, vectors=vectors)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload(rng):
    beats = []
    for mod in [2, 0, 1, 2, 1, 0, 2, 2, 1]:
        beats += batch(rng, 12, mod)
    return [("beats", beats)]


def sizes(rng):
    beats = []
    for size in [1, 4, 6, 12, 1, 12, 4, 6, 1, 1, 4]:
        beats += batch(rng, size, rng.randrange(3), filler=True)
    return [("beats", beats)]


def ties(rng):
    beats = []
    for mod in [2, 1, 0]:
        beats += zero_diagonal_batch(rng, mod)
        beats += small_diagonal_batch(rng, mod)
        beats += midpoint_batch(rng, mod)
        beats += saturated_batch(rng, mod)
    beats += cutoff_tie_batch(rng)
    for _ in range(3):
        beats += searched_batch(rng, deep_parent, True)
    beats += searched_batch(rng, late_parent, False)
    for parent in range(8, 12):
        beats += full_parent_batches(rng, parent, 24)
    for _ in range(2):
        beats += sixth_child_batch(rng)
    for _ in range(10):
        for mod in [1, 0]:
            beats += zero_channel_batch(rng, 3)
            beats += four_parent_batch(rng, 2, mod)
    return [("beats", beats)]


def entries(rng):
    beats = []
    for _ in range(4):
        for probe in ("staircase", "16-QAM", "staircase", "64-QAM", "staircase"):
            beats += chain_batch(rng, 4)
            if probe == "staircase":
                beats += staircase_batch(rng, 4)
            elif probe == "16-QAM":
                beats += four_parent_batch(rng, 4, 1)
            else:
                beats += eight_parent_batch(rng, 4)
    return [("beats", beats)]


def reset_beats(rng):
    """For each modulation a batch to cut, a batch to check and a short batch."""
    beats = []
    for mod in [0, 1, 2]:
        beats += batch(rng, 12, mod)
        beats += batch(rng, 12, mod)
        beats += batch(rng, 1, mod)
    return [("beats", beats)]


def modulations(rng):
    beats = []
    for mod in [0, 1, 0, 1, 0, 1]:
        beats += batch(rng, rng.randrange(6, 13), mod, sigma=0.25)
    return [("beats", beats)]


def errors(rng):
    steps = []
    steps.append(("beats", batch(rng, 3, 2)))
    reserved = batch(rng, 4, 1)
    reserved[0] = model.header_beat(4, model.MOD_RESERVED)
    steps.append(("beats", reserved))
    steps.append(("beats", batch(rng, 2, 0)))
    steps.append(("beats", [model.header_beat(13, 2)] + batch(rng, 3, 1)))
    steps.append(("reset", None))
    steps.append(("beats", batch(rng, 5, 2)))
    steps.append(("beats", [model.header_beat(0, 0)] + batch(rng, 2, 2)))
    steps.append(("reset", None))
    steps.append(("beats", batch(rng, 4, 1)))
    return steps


def traffic(rng):
    beats = []
    for _ in range(12):
        beats += batch(rng, rng.randrange(1, 13), rng.randrange(3))
    return [("beats", beats)]


# Each case keeps its own seed, so that a new case leaves the others as they are.
CASES = {
    "errors":      (errors,      1000),
    "modulations": (modulations, 1001),
    "sizes":       (sizes,       1002),
    "ties":        (ties,        1003),
    "traffic":     (traffic,     1004),
    "workload":    (workload,    1005),
    "entries":     (entries,     1006),
    "reset_beats": (reset_beats, 1007),
}

ALTERNATE = ["traffic", "reset_beats"]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def expand(steps, scale, clip):
    stream = model.Stream(scale, clip)
    lines = []
    outputs = []
    for step, beats in steps:
        if step == "reset":
            lines.append((KIND_RESET, 0))
            stream.reset()
            continue
        for beat in beats:
            kind, output = stream.beat(beat)
            lines.append((kind, beat))
            if output is not None:
                outputs.append(output)
    lines.append((KIND_END, 0))
    return lines, outputs


def write(path, title, rows, digits):
    with open(path, "w") as handle:
        handle.write("// %s, generated by model/gen_cases.py; do not edit\n" % title)
        for row in rows:
            handle.write("%0*x\n" % (digits, row))


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    os.makedirs(folder, exist_ok=True)
    for name in sorted(CASES):
        generate, seed = CASES[name]
        steps = generate(random.Random(seed))
        lines, outputs = expand(steps, model.SCALE_RESET, model.CLIP_RESET)
        write(os.path.join(folder, name + ".in.hex"), name + " input beats",
              [(kind << 128) | beat for kind, beat in lines], 33)
        write(os.path.join(folder, name + ".exp.hex"), name + " expected outputs",
              outputs, 40)
        if name in ALTERNATE:
            _, alternate = expand(steps, ALT_SCALE, ALT_CLIP)
            write(os.path.join(folder, name + ".alt.hex"),
                  name + " expected outputs, SCALE 0x%02x CLIP 0x%02x" % (ALT_SCALE, ALT_CLIP),
                  alternate, 40)
        print("%-12s %4d lines %4d outputs" % (name, len(lines), len(outputs)))


if __name__ == "__main__":
    main()
