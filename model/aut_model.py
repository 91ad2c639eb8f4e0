#!/usr/bin/env python3
import argparse
import random
import sys

N = 65536
ROWS = 8192
LANES = 8
TILES = ROWS // LANES
PROGRESS_BITS = 16


# DESCRIPTOR CONSTANTS

def constants(g, fault=False):
    a = g % N
    b = ((g - 1) // 2) % N
    q = [((a * l + b) >> 3) % ROWS for l in range(LANES)]
    m = [(a * l + b) % LANES for l in range(LANES)]
    if fault:
        q[3] = (q[3] + 1) % ROWS
    return a, b, q, m


# INPUT ORDER

def source_row(pass_number, n):
    if pass_number == 1:
        return ((n & 7) << 10) | (n >> 3)
    return n


def request_rows(desc):
    for limb in range(desc["limbs"]):
        for n in range(ROWS):
            yield (desc["src"] + ROWS * limb + source_row(desc["pass"], n)) % N


# OUTPUT OF ONE TILE

def tile_outputs(pass_number, consts, tile, rows):
    """Return the eight (row, lanes) output beats of one tile.

    rows holds the tile's eight input beats, each a list of eight lane values,
    and the returned rows count from the limb's own output base.
    """
    a, _, q, m = consts
    beats = []
    for x in range(LANES):
        lanes = [None] * LANES
        if pass_number == 1:
            big_x = (a * tile + q[x]) % ROWS
            column = big_x % 1024
            h = big_x >> 10
            row = 8 * column + x
            for t in range(LANES):
                lanes[(a * t + h) % LANES] = rows[t][x]
        else:
            row = tile + 1024 * x
            for t in range(LANES):
                lanes[m[t]] = rows[t][x]
        if None in lanes:
            raise ValueError("lane map is not a permutation")
        beats.append((row, lanes))
    return beats


def run_descriptor(memory, desc, fault=False):
    """Stream one descriptor through a scratchpad and return its output beats.

    Each tile is written back as soon as its eight rows are read, which is the
    earliest the unit can write it, so an overlap hazard in a layout shows here.
    """
    consts = constants(desc["g"], fault)
    rows = list(request_rows(desc))
    outputs = []
    for limb in range(desc["limbs"]):
        base = (desc["dst"] + ROWS * limb) % N
        for tile in range(TILES):
            start = limb * ROWS + tile * LANES
            tile_rows = [list(memory[rows[start + t]]) for t in range(LANES)]
            for row, lanes in tile_outputs(desc["pass"], consts, tile, tile_rows):
                address = (base + row) % N
                memory[address] = lanes
                outputs.append(address)
    return outputs


# PROGRESS

def progress_after_beats(limbs):
    """Return PROGRESS after each output beat of a descriptor, in beat order.

    The count rises by one on each accepted beat and returns to 0 on the
    descriptor's last, so it runs from 0 to limbs x 8,192 - 1.
    """
    total = limbs * ROWS
    return [(beat + 1) % total for beat in range(total)]


def progress_of_stream(limb_counts):
    """Return PROGRESS after each output beat of descriptors run back to back.

    A beat of the next descriptor on the edge after the last beat of one is
    counted from 0 again.
    """
    values = []
    for limbs in limb_counts:
        values += progress_after_beats(limbs)
    return values


def check_progress(limbs):
    problems = []
    total = limbs * ROWS
    values = progress_after_beats(limbs)
    if len(values) != total:
        problems.append("%d values for %d output beats" % (len(values), total))
    if values[-1] != 0:
        problems.append("PROGRESS %d after the last beat, expected 0" % values[-1])
    if max(values) != total - 1 or max(values) >= 1 << PROGRESS_BITS:
        problems.append("maximum %d, expected %d within %d bits" % (max(values), total - 1, PROGRESS_BITS))
    steps = [b - a for a, b in zip([0] + values[:-1], values[:-1])]
    if any(step != 1 for step in steps):
        problems.append("PROGRESS does not rise by one on every beat before the last")
    if limbs == 7:
        rises = 0
        falls = 0
        for a, b in zip([0] + values[:-1], values):
            rises |= ~a & b
            falls |= a & ~b
        full = (1 << PROGRESS_BITS) - 1
        if rises & full != full or falls & full != full:
            problems.append("bits that never rise %04x, never fall %04x" % (full & ~rises, full & ~falls))
    stream = progress_of_stream([limbs, 1])
    if stream[total - 1] != 0 or stream[total] != 1:
        problems.append("back to back: %d after the last beat and %d after the next descriptor's first"
                        % (stream[total - 1], stream[total]))
    return problems


# CHECKS

def direct_slot(g, i):
    return (g * i + (g - 1) // 2) % N


def check_automorphism(g, limbs, src, mid, dst, fault=False):
    memory = [[None] * LANES for _ in range(N)]
    for limb in range(limbs):
        for i in range(N):
            row = (src + ROWS * limb + (i >> 3)) % N
            memory[row][i & 7] = (limb, i)

    first = {"g": g, "limbs": limbs, "pass": 1, "src": src, "dst": mid}
    second = {"g": g, "limbs": limbs, "pass": 2, "src": mid, "dst": dst}
    problems = []

    for desc in (first, second):
        requested = list(request_rows(desc))
        for limb in range(limbs):
            part = requested[limb * ROWS:(limb + 1) * ROWS]
            expected = {(desc["src"] + ROWS * limb + s) % N for s in range(ROWS)}
            if set(part) != expected:
                problems.append("pass %d limb %d does not request every source row once" % (desc["pass"], limb))
        written = run_descriptor(memory, desc, fault)
        for limb in range(limbs):
            part = written[limb * ROWS:(limb + 1) * ROWS]
            expected = {(desc["dst"] + ROWS * limb + r) % N for r in range(ROWS)}
            if set(part) != expected:
                problems.append("pass %d limb %d does not write every output row once" % (desc["pass"], limb))

    wrong = 0
    for limb in range(limbs):
        for i in range(N):
            j = direct_slot(g, i)
            row = (dst + ROWS * limb + (j >> 3)) % N
            if memory[row][j & 7] != (limb, i):
                if wrong < 3:
                    problems.append("limb %d slot %d expected in row %d lane %d, found %r"
                                    % (limb, i, row, j & 7, memory[row][j & 7]))
                wrong += 1
    if wrong:
        problems.append("%d residues out of place" % wrong)
    return problems


def check_lane_maps(g):
    a, _, q, m = constants(g)
    problems = []
    if sorted(m) != list(range(LANES)):
        problems.append("m_l is not a permutation")
    for h in range(LANES):
        if sorted((a * t + h) % LANES for t in range(LANES)) != list(range(LANES)):
            problems.append("pass 1 lane map for h = %d is not a permutation" % h)
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true",
                        help="perturb q_3 by one row to show that the checks fail")
    options = parser.parse_args()
    generator = random.Random(options.seed)

    fixed = [1, 3, 5, 25, N - 1, N + 1, 2 * N - 1]
    drawn = [2 * generator.randrange(N) + 1 for _ in range(5)]
    layouts = [
        (1, 0x0000, 0x2000, 0x4000),
        (2, 0x3000, 0xB000, 0xF000),
        (3, 0xE7F8, 0x4803, 0xA805),
    ]
    cases = []
    for g in fixed + drawn:
        for layout in layouts:
            cases.append((g,) + layout)
    # seven limbs with each pass writing 8,192 rows below its input
    for g in (5, drawn[0]):
        cases.append((g, 7, 0x2000, 0x0000, 0xE000))

    failures = 0
    for g, limbs, src, mid, dst in cases:
        problems = check_lane_maps(g)
        problems += check_automorphism(g, limbs, src, mid, dst, options.fault)
        state = "ok" if not problems else "FAIL"
        print("g=%-6d limbs=%d src=0x%04x mid=0x%04x dst=0x%04x  %s" % (g, limbs, src, mid, dst, state))
        for problem in problems:
            print("    " + problem)
        failures += bool(problems)

    for limbs in range(1, 8):
        problems = check_progress(limbs)
        state = "ok" if not problems else "FAIL"
        print("PROGRESS limbs=%d max=%d  %s" % (limbs, limbs * ROWS - 1, state))
        for problem in problems:
            print("    " + problem)
        failures += bool(problems)
        cases.append(("progress", limbs))

    print("model: %d cases, %d failed" % (len(cases), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
