#!/usr/bin/env python3
# ----------------------------------------------------------------------
# me_stimulus.py
# Stimulus and expected vectors for the estimator bench
# ----------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import hdr_model as model  # noqa: E402

STRIP_SLOTS = 32
WINDOW_PAIRS_ABOVE = 4
WINDOW_PAIRS_BELOW = 3
FRAME_WORDS = 32

# Each frame: size, penalties, seed, content, previous vectors and stream
# timing: valid and ready percentages, the round trip of every read and
# the return of strip credits in cycles (latency), and extra cycles on the
# tiles above and the previous vectors (lags)
FRAMES = [
    dict(width=24,  height=1,  pens=(3, 5, 7),     seed=0x8001, content="split",      vectors="wild",   valid=60,  ready=60,  latency=20),
    dict(width=24,  height=2,  pens=(4, 8, 12),    seed=0x1234, content="pan",        vectors="wild",   valid=70,  ready=70,  latency=30),
    dict(width=24,  height=3,  pens=(9, 1, 4),     seed=0xA5A5, content="flat",       vectors="wild",   valid=80,  ready=50,  latency=90),
    dict(width=24,  height=5,  pens=(2, 6, 3),     seed=0x0F0F, content="limits",     vectors="limits", valid=90,  ready=80,  latency=10),
    dict(width=24,  height=20, pens=(255, 0, 255), seed=0x5EED, content="incoherent", vectors="spread", valid=85,  ready=85,  latency=40),
    dict(width=24,  height=20, pens=(0, 0, 0),     seed=0x0000, content="limits",     vectors="limits", valid=50,  ready=40,  latency=150),
    dict(width=24,  height=20, pens=(255, 200, 1), seed=0xBEEF, content="split",      vectors="chain",  valid=100, ready=100, latency=0),
    dict(width=24,  height=20, pens=(6, 2, 9),     seed=0x00FF, content="pan",        vectors="small",  valid=100, ready=100, latency=0),
    dict(width=24,  height=20, pens=(255, 0, 255), seed=0x7E57, content="incoherent", vectors="spread", valid=100, ready=100, latency=0),
    dict(width=40,  height=7,  pens=(200, 0, 180), seed=0x4242, content="incoherent", vectors="spread", valid=95,  ready=90,  latency=60),
    dict(width=48,  height=4,  pens=(2, 2, 2),     seed=0x4321, content="split",      vectors="wild",   valid=100, ready=100, latency=200),
    dict(width=960, height=2,  pens=(1, 3, 2),     seed=0x7777, content="pan",        vectors="wild",   valid=85,  ready=85,  latency=40),
    dict(width=32,  height=9,  pens=(7, 4, 1),     seed=0x1357, content="limits",     vectors="limits", valid=100, ready=100, latency=0),
    dict(width=24,  height=6,  pens=(0, 9, 9),     seed=0x2468, content="right",      vectors="limits", valid=100, ready=100, latency=250),
    dict(width=24,  height=8,  pens=(255, 0, 255), seed=0x9753, content="incoherent", vectors="spread", valid=100, ready=100, latency=100, above_lag=200),
    dict(width=32,  height=7,  pens=(3, 3, 3),     seed=0x8642, content="split",      vectors="wild",   valid=100, ready=100, latency=100, pvec_lag=200),
]


# ----------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------

def texture(rng, rows, cols):
    coarse = rng.integers(0, 256, size=(rows // 8 + 2, cols // 8 + 2)).astype(np.float64)
    plane = np.kron(coarse, np.ones((8, 8)))[:rows, :cols]
    plane = plane + rng.normal(0, 18, size=(rows, cols))
    return np.clip(plane, 0, 255).astype(np.int64)


def displaced(rng, previous, motions, noise):
    rows, cols = previous.shape
    current = np.zeros_like(previous)
    bands = len(motions)
    for y in range(rows):
        for x in range(cols):
            dx, dy = motions[min(bands - 1, x * bands // cols)]
            current[y, x] = previous[min(max(y + dy, 0), rows - 1), min(max(x + dx, 0), cols - 1)]
    current = current + rng.integers(-noise, noise + 1, size=current.shape)
    return np.clip(current, 0, 255)


def tile_displaced(rng, previous, vectors_prev):
    """Each luma tile moves by its own previous-frame vector."""
    rows, cols = previous.shape
    current = np.zeros_like(previous)
    for y in range(rows):
        for x in range(cols):
            dx, dy = model.clip_vector(vectors_prev[y // 4][x // 4])
            current[y, x] = previous[min(max(y + dy, 0), rows - 1), min(max(x + dx, 0), cols - 1)]
    current = current + rng.integers(-2, 3, size=current.shape)
    return np.clip(current, 0, 255)


def current_luma(rng, previous, content, vectors_prev):
    if content == "pan":
        return displaced(rng, previous, [(13, -6)], 3)
    if content == "split":
        return displaced(rng, previous, [(30, 11), (-2, 1), (-45, -20)], 4)
    if content == "right":
        return displaced(rng, previous, [(48, 5), (48, -24), (47, 24)], 1)
    if content == "limits":
        return displaced(rng, previous, [(48, 24), (-48, -24), (48, -24), (-48, 24)], 2)
    if content == "incoherent":
        return tile_displaced(rng, previous, vectors_prev)
    current = displaced(rng, previous, [(2, 2), (-7, 3)], 2)
    rows, cols = current.shape
    current[rows // 4:rows // 2, :] = 90
    return current


def previous_words(rng, width, height, kind, chained):
    if kind == "chain" and chained is not None:
        return chained
    limits = [(48, 24), (-48, -24), (48, -24), (-48, 24), (127, -128), (-128, 127), (49, 25), (-49, -25)]
    words = []
    for _ in range(width * height):
        if kind == "small":
            dx, dy = rng.integers(-6, 7), rng.integers(-4, 5)
        elif kind == "spread":
            dx, dy = rng.integers(-48, 49), rng.integers(-24, 25)
        elif kind == "limits":
            dx, dy = limits[rng.integers(0, len(limits))]
        else:
            dx, dy = rng.integers(-128, 128), rng.integers(-128, 128)
        sad_value = int(rng.integers(0, 65536))
        words.append(model.pack_vector((int(dx), int(dy)), sad_value))
    return words


# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

def luma_tile_word(plane, tx, ty):
    tile = plane[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4].astype(np.uint8)
    return int.from_bytes(tile.tobytes(), "little")


def random_tile(rng):
    return int.from_bytes(rng.integers(0, 256, 16, dtype=np.uint8).tobytes(), "little")


def pass_count(height):
    return (height + 1) // 2


def window_beats(rng, plane, width, height):
    """Strips in running order, each the luma pairs of its pass's window."""
    pairs = model.luma_pairs(height)
    beats = []
    for p in range(pass_count(height)):
        first = max(0, p - WINDOW_PAIRS_ABOVE)
        last = min(pairs - 1, p + WINDOW_PAIRS_BELOW)
        for s in range(width):
            strip = p * width + s
            for q in range(first, last + 1):
                upper = luma_tile_word(plane, s, 2 * q)
                # The memory beyond an odd frame's last row holds anything
                lower = luma_tile_word(plane, s, 2 * q + 1) if 2 * q + 1 < height else random_tile(rng)
                trow = 2 * (q - p + WINDOW_PAIRS_ABOVE)
                info = (strip << 10) | (int(q == last) << 9) | (trow << 5) | (strip % STRIP_SLOTS)
                beats.append((upper | (lower << 128), info))
    return beats


def pass_rows(p, height):
    rows = [0, 1, 2] if p == 0 else [2 * p + 1, 2 * p + 2]
    return [r for r in rows if r < height]


def vector_beats(words, width, height, index):
    """Groups of eight positions, pass by pass, with their request keys."""
    beats = []
    for p in range(pass_count(height)):
        rows = pass_rows(p, height)
        if p > 0 and 2 * p + 1 >= height:
            continue
        for b in range(width // 8):
            key = index[(max(8 * b - 1, 0), 2 * p)]
            for position, r in enumerate(rows):
                value = 0
                for k in range(8):
                    value |= words[r * width + 8 * b + k] << (32 * k)
                is_last = position == len(rows) - 1
                info = (key << 10) | (int(is_last) << 9) | (b << 2) | (r % 3)
                beats.append((value, info))
    return beats


def above_tiles(plane, walk, index):
    """Luma tile above each upper tile below row 0, with its request key."""
    tiles = []
    for tx, ty in walk:
        if ty % 2 == 0 and ty > 0:
            tiles.append((luma_tile_word(plane, tx, ty - 1), index[(tx, ty)]))
    return tiles


def half_vector(vector):
    dx, dy = vector
    return (dx & 0xFF) | ((dy & 0xFF) << 8)


def incoherence(vectors):
    height, width = len(vectors), len(vectors[0])
    count = 0
    for ty in range(height):
        for tx in range(width):
            left = vectors[ty][tx - 1] if tx > 0 else None
            upper = vectors[ty - 1][tx] if ty > 0 else None
            if vectors[ty][tx] != left and vectors[ty][tx] != upper:
                count += 1
    return count


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# ----------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    table, luma, above, above_key = [], [], [], []
    win_data, win_info, pvec, pvec_info, expect = [], [], [], [], []
    chained = None
    chained_size = None
    chained_luma = None

    for number, spec in enumerate(FRAMES):
        width, height = spec["width"], spec["height"]
        if spec["vectors"] == "chain" and chained_size == (width, height):
            luma_prev = chained_luma
        elif spec["content"] == "incoherent":
            luma_prev = rng.integers(0, 256, size=(4 * height, 4 * width)).astype(np.int64)
        else:
            luma_prev = texture(rng, 4 * height, 4 * width)
        words = previous_words(rng, width, height, spec["vectors"],
                               chained if chained_size == (width, height) else None)
        vectors_prev = [[model.unpack_vector(words[ty * width + tx])[0] for tx in range(width)]
                        for ty in range(height)]
        luma_cur = current_luma(rng, luma_prev, spec["content"], vectors_prev)

        regs = dict(W=width, H=height, PEN_S=spec["pens"][0], PEN_T=spec["pens"][1],
                    PEN_U=spec["pens"][2], SEED=spec["seed"])
        vectors_cur, sads_cur = model.estimate_motion(luma_cur, luma_prev, vectors_prev, regs)

        walk = model.walk_order(width, height)
        index = {position: t for t, position in enumerate(walk)}
        strips = window_beats(rng, luma_prev, width, height)
        vectors = vector_beats(words, width, height, index)
        tiles_above = above_tiles(luma_cur, walk, index)

        row = [width, height, spec["pens"][0], spec["pens"][1], spec["pens"][2], spec["seed"],
               len(luma), len(win_data), len(strips), len(pvec), len(vectors), len(above), len(tiles_above),
               len(expect), spec["valid"], spec["ready"], spec["latency"],
               spec.get("above_lag", 0), spec.get("pvec_lag", 0)]
        table.extend(row + [0] * (FRAME_WORDS - len(row)))

        for tx, ty in walk:
            luma.append(luma_tile_word(luma_cur, tx, ty))
            word = model.pack_vector(vectors_cur[ty][tx], sads_cur[ty][tx])
            nbr = model.neighbour_vector(vectors_cur, tx, ty)
            expect.append(word | (half_vector(vectors_cur[ty][tx]) << 32) | (half_vector(nbr) << 48))
        for data, info in strips:
            win_data.append(data)
            win_info.append(info)
        for data, info in vectors:
            pvec.append(data)
            pvec_info.append(info)
        for data, key in tiles_above:
            above.append(data)
            above_key.append(key)

        print("frame %d: %dx%d tiles, %s, %d of %d vectors differ from their left and upper neighbours"
              % (number, width, height, spec["content"], incoherence(vectors_cur), width * height))

        chained = [model.pack_vector(vectors_cur[ty][tx], sads_cur[ty][tx])
                   for ty in range(height) for tx in range(width)]
        chained_size, chained_luma = (width, height), luma_cur

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "frames.hex"), table, 8)
    write_hex(os.path.join(args.out, "luma.hex"), luma, 32)
    write_hex(os.path.join(args.out, "above.hex"), above, 32)
    write_hex(os.path.join(args.out, "above_key.hex"), above_key, 8)
    write_hex(os.path.join(args.out, "win_data.hex"), win_data, 64)
    write_hex(os.path.join(args.out, "win_info.hex"), win_info, 8)
    write_hex(os.path.join(args.out, "pvec.hex"), pvec, 64)
    write_hex(os.path.join(args.out, "pvec_info.hex"), pvec_info, 8)
    write_hex(os.path.join(args.out, "expect.hex"), expect, 16)
    print("frames %d tiles %d window beats %d vector beats %d tiles above %d"
          % (len(FRAMES), len(luma), len(win_data), len(pvec), len(above)))


if __name__ == "__main__":
    main()
