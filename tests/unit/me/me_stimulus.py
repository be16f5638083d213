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

STRIP_SLOTS = 36
WINDOW_ROWS_ABOVE = 7
WINDOW_ROWS_BELOW = 6
FRAME_WORDS = 16

# Each frame: size, penalties, seed, content, previous vectors and stream timing
FRAMES = [
    dict(width=24, height=3,  pens=(4, 8, 12),      seed=0x1234, content="pan",   vectors="wild",  valid=70,  ready=70,  latency=30),
    dict(width=24, height=16, pens=(0, 0, 0),       seed=0x0000, content="flat",  vectors="wild",  valid=80,  ready=60,  latency=60),
    dict(width=24, height=16, pens=(255, 200, 1),   seed=0xBEEF, content="split", vectors="chain", valid=90,  ready=90,  latency=10),
    dict(width=32, height=1,  pens=(3, 5, 7),       seed=0x8001, content="split", vectors="wild",  valid=50,  ready=50,  latency=0),
    dict(width=24, height=5,  pens=(9, 1, 4),       seed=0xA5A5, content="flat",  vectors="wild",  valid=25,  ready=20,  latency=90),
    dict(width=40, height=9,  pens=(6, 2, 9),       seed=0x00FF, content="pan",   vectors="small", valid=100, ready=100, latency=0),
    dict(width=48, height=4,  pens=(2, 2, 2),       seed=0x4321, content="split", vectors="wild",  valid=100, ready=100, latency=200),
    dict(width=960, height=2, pens=(1, 3, 2),       seed=0x7777, content="pan",   vectors="wild",  valid=85,  ready=85,  latency=40),
]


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


def current_luma(rng, previous, content):
    if content == "pan":
        return displaced(rng, previous, [(13, -6)], 3)
    if content == "split":
        return displaced(rng, previous, [(30, 11), (-2, 1), (-45, -20)], 4)
    current = displaced(rng, previous, [(2, 2), (-7, 3)], 2)
    rows, cols = current.shape
    current[rows // 4:rows // 2, :] = 90
    return current


def previous_words(rng, width, height, kind, chained):
    if kind == "chain" and chained is not None:
        return chained
    words = []
    for _ in range(width * height):
        if kind == "small":
            dx, dy = rng.integers(-6, 7), rng.integers(-4, 5)
        else:
            dx, dy = rng.integers(-128, 128), rng.integers(-128, 128)
        sad_value = int(rng.integers(0, 65536))
        words.append(model.pack_vector((int(dx), int(dy)), sad_value))
    return words


def luma_tile_word(plane, tx, ty):
    tile = plane[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4].astype(np.uint8)
    return int.from_bytes(tile.tobytes(), "little")


def window_beats(rng, plane, width, height):
    beats = []
    for strip in range(width * height):
        row, column = divmod(strip, width)
        first = max(0, row - WINDOW_ROWS_ABOVE)
        last = min(height - 1, row + WINDOW_ROWS_BELOW)
        pairs = list(range(first >> 1, (last >> 1) + 1))
        for position, pair in enumerate(pairs):
            upper = luma_tile_word(plane, column, 2 * pair)
            if 2 * pair + 1 < height:
                lower = luma_tile_word(plane, column, 2 * pair + 1)
            else:
                lower = int.from_bytes(rng.integers(0, 256, 16, dtype=np.uint8).tobytes(), "little")
            tile_row = 2 * pair - (row - WINDOW_ROWS_ABOVE)
            is_last = position == len(pairs) - 1
            info = (strip << 12) | (int(is_last) << 11) | ((tile_row & 0x1F) << 6) | (strip % STRIP_SLOTS)
            beats.append((upper | (lower << 128), info))
    return beats


def vector_beats(words, width, height):
    beats = []
    for ty in range(height):
        for beat in range(width // 8):
            value = 0
            for k in range(8):
                value |= words[ty * width + 8 * beat + k] << (32 * k)
            beats.append(value)
    return beats


def half_vector(vector):
    dx, dy = vector
    return (dx & 0xFF) | ((dy & 0xFF) << 8)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    table, luma, win_data, win_info, pvec, expect = [], [], [], [], [], []
    chained = None
    chained_size = None
    chained_luma = None

    for spec in FRAMES:
        width, height = spec["width"], spec["height"]
        if spec["vectors"] == "chain" and chained_size == (width, height):
            luma_prev = chained_luma
        else:
            luma_prev = texture(rng, 4 * height, 4 * width)
        luma_cur = current_luma(rng, luma_prev, spec["content"])
        words = previous_words(rng, width, height, spec["vectors"],
                               chained if chained_size == (width, height) else None)
        vectors_prev = [[model.unpack_vector(words[ty * width + tx])[0] for tx in range(width)]
                        for ty in range(height)]

        regs = dict(W=width, H=height, PEN_S=spec["pens"][0], PEN_T=spec["pens"][1],
                    PEN_U=spec["pens"][2], SEED=spec["seed"])
        vectors_cur, sads_cur = model.estimate_motion(luma_cur, luma_prev, vectors_prev, regs)

        beats = window_beats(rng, luma_prev, width, height)
        row = [width, height, spec["pens"][0], spec["pens"][1], spec["pens"][2], spec["seed"],
               len(luma), len(win_data), len(beats), len(pvec), len(expect),
               spec["valid"], spec["ready"], spec["latency"]]
        table.extend(row + [0] * (FRAME_WORDS - len(row)))

        for ty in range(height):
            for tx in range(width):
                luma.append(luma_tile_word(luma_cur, tx, ty))
        for data, info in beats:
            win_data.append(data)
            win_info.append(info)
        pvec.extend(vector_beats(words, width, height))
        out_words = []
        for ty in range(height):
            for tx in range(width):
                word = model.pack_vector(vectors_cur[ty][tx], sads_cur[ty][tx])
                nbr = model.neighbour_vector(vectors_cur, tx, ty)
                expect.append(word | (half_vector(vectors_cur[ty][tx]) << 32) | (half_vector(nbr) << 48))
                out_words.append(word)

        chained, chained_size, chained_luma = out_words, (width, height), luma_cur

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "frames.hex"), table, 8)
    write_hex(os.path.join(args.out, "luma.hex"), luma, 32)
    write_hex(os.path.join(args.out, "win_data.hex"), win_data, 64)
    write_hex(os.path.join(args.out, "win_info.hex"), win_info, 8)
    write_hex(os.path.join(args.out, "pvec.hex"), pvec, 64)
    write_hex(os.path.join(args.out, "expect.hex"), expect, 16)
    print("frames %d tiles %d beats %d" % (len(FRAMES), len(luma), len(win_data)))


if __name__ == "__main__":
    main()
