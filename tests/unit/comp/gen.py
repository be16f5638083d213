#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen.py
# Stimulus and expected samples for the hdr_comp testbench
# ----------------------------------------------------------------------

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import hdr_model as model


def hex_word(value, bits):
    return format(value, "0{}x".format(bits // 4))


def write_hex(path, words, bits):
    with open(path, "w") as handle:
        handle.writelines(hex_word(int(word), bits) + "\n" for word in words)


def make_vectors(rng, width, height, motion):
    vectors = [[None] * width for _ in range(height)]
    for ty in range(height):
        for tx in range(width):
            if motion == "coherent":
                vectors[ty][tx] = (3, -2)
                continue
            left = vectors[ty][tx - 1] if tx > 0 else None
            if motion == "mixed" and left is not None and rng.random() < 0.5:
                vectors[ty][tx] = left
                continue
            if rng.random() < 0.3:
                dx = int(rng.choice([-48, -47, -40, -33, 33, 40, 47, 48]))
                dy = int(rng.choice([-24, -23, -17, 17, 23, 24]))
            else:
                dx = int(rng.integers(-48, 49))
                dy = int(rng.integers(-24, 25))
            if left is not None and (dx, dy) == left:
                dx = -dx if dx else 1
            vectors[ty][tx] = (dx, dy)
    return vectors


def tile_beats(frame, tx, ty, rng):
    beats = []
    for b in range(4):
        word = 0
        for s in range(2):
            for c in range(8):
                noise = int(rng.integers(0, 16)) << 12
                word |= (int(frame[8 * ty + 2 * b + s][8 * tx + c]) | noise) << (16 * (8 * s + c))
        beats.append(word)
    return beats


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2])
    motion = sys.argv[3]
    width = int(sys.argv[4])
    height = int(sys.argv[5])
    rng = np.random.default_rng(seed)
    os.makedirs(out_dir, exist_ok=True)

    base = int(rng.integers(0, 1 << 28)) << 12
    xgain = int(rng.integers(0, 1 << 16)) if seed % 3 else 0x0400
    tol = int(rng.integers(0, 4096)) if seed % 2 else int(rng.integers(0, 200))

    previous = rng.integers(0, 4096, size=(8 * height, 8 * width))
    current = rng.integers(0, 4096, size=(8 * height, 8 * width))
    vectors = make_vectors(rng, width, height, motion)

    prev_beats = []
    for ty in range(height):
        for tx in range(width):
            prev_beats.extend(tile_beats(previous, tx, ty, rng))

    cur_rows = []
    for ty in range(height):
        for tx in range(width):
            for row in range(8):
                word = 0
                for c in range(8):
                    noise = int(rng.integers(0, 16)) << 12
                    word |= (int(current[8 * ty + row][8 * tx + c]) | noise) << (16 * c)
                cur_rows.append(word)

    mvs = []
    addresses = []
    kept = None
    px_cur = []
    px_syn = []
    for ty in range(height):
        for tx in range(width):
            v_self = vectors[ty][tx]
            v_nbr = model.neighbour_vector(vectors, tx, ty)
            mvs.append(((v_self[1] & 0xFF) << 24) | ((v_self[0] & 0xFF) << 16)
                       | ((v_nbr[1] & 0xFF) << 8) | (v_nbr[0] & 0xFF))

            # Neighbour's block first. A beat row whose first beat is the
            # kept second-column beat of the last block is not fetched,
            # and a block within one column fetches each row once.
            blocks = [v_self] if v_nbr == v_self else [v_nbr, v_self]
            for dx, dy in blocks:
                bx = 8 * tx + 2 * dx
                pair0 = 4 * ty + dy
                column_a = model.clamp(bx, 0, 8 * width - 1) >> 3
                column_b = model.clamp(bx + 7, 0, 8 * width - 1) >> 3
                pairs = [model.clamp(pair0 + k, 0, 4 * height - 1) for k in range(4)]
                for k, pair in enumerate(pairs):
                    reuse = kept is not None and kept[0] == column_a and kept[1][k] == pair
                    wanted = [column_b] if reuse else ([column_a] if column_a == column_b else [column_a, column_b])
                    for column in wanted:
                        addresses.append(base + ((pair >> 2) * width + column) * 128 + (pair & 3) * 32)
                kept = (column_b, pairs)

            cur = current[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8]
            first = model.compensation_block(previous, tx, ty, v_self)
            second = model.compensation_block(previous, tx, ty, v_nbr)
            syn = model.compensate(cur, first, second, xgain, tol)
            for i in range(8):
                for h in range(2):
                    word_cur = 0
                    word_syn = 0
                    for q in range(4):
                        word_cur |= int(cur[i][4 * h + q]) << (12 * q)
                        word_syn |= int(syn[i][4 * h + q]) << (12 * q)
                    px_cur.append(word_cur)
                    px_syn.append(word_syn)

    write_hex(os.path.join(out_dir, "prev.hex"), prev_beats, 256)
    write_hex(os.path.join(out_dir, "cur.hex"), cur_rows, 128)
    write_hex(os.path.join(out_dir, "mv.hex"), mvs, 32)
    write_hex(os.path.join(out_dir, "addr.hex"), addresses, 40)
    write_hex(os.path.join(out_dir, "px_cur.hex"), px_cur, 48)
    write_hex(os.path.join(out_dir, "px_syn.hex"), px_syn, 48)
    with open(os.path.join(out_dir, "cfg.hex"), "w") as handle:
        for value in (width, height, base, xgain, tol, len(addresses)):
            handle.write(hex_word(value, 40) + "\n")


if __name__ == "__main__":
    main()
