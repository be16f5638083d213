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

# Compensation beats of a tile in the row interior, for the motions that
# have one figure
INTERIOR_BEATS = {"coherent": 4, "aligned": 8, "incoherent": 12}


def hex_word(value, bits):
    return format(value, "0{}x".format(bits // 4))


def write_hex(path, words, bits):
    with open(path, "w") as handle:
        handle.writelines(hex_word(int(word), bits) + "\n" for word in words)


# ----------------------------------------------------------------------
# Vector fields
# ----------------------------------------------------------------------

def random_vector(rng, motion):
    if rng.random() < 0.3:
        dx = int(rng.choice([-48, -47, -40, -33, 33, 40, 47, 48]))
        dy = int(rng.choice([-24, -23, -17, 17, 23, 24]))
    else:
        dx = int(rng.integers(-48, 49))
        dy = int(rng.integers(-24, 25))
    if motion == "aligned":
        dx = 4 * (dx // 4)
    elif motion == "incoherent" and dx % 4 == 0:
        dx = dx + 1 if dx < 48 else 47
    return dx, dy


def block_columns(width, tx, vector):
    bx = 8 * tx + 2 * vector[0]
    return model.clamp(bx, 0, 8 * width - 1) >> 3, model.clamp(bx + 7, 0, 8 * width - 1) >> 3


def fits(width, tx, ty, vectors, vector, motion):
    left = vectors[ty][tx - 1] if tx > 0 else None
    above = vectors[ty - 1][tx] if ty > 0 else None
    if vector in (left, above):
        return False
    # The worst case fetches the whole own block: its first column is not
    # the kept second column of the neighbour's block.
    if motion == "incoherent":
        nbr = model.neighbour_vector(vectors, tx, ty) if (tx, ty) != (0, 0) else vector
        return block_columns(width, tx, vector)[0] != block_columns(width, tx, nbr)[1]
    return True


def make_vectors(rng, width, height, motion):
    vectors = [[None] * width for _ in range(height)]
    # A coherent vector spans two tile columns, so that its tiles take the
    # kept beats of the left tile.
    if motion == "coherent":
        vector = random_vector(rng, "incoherent")
        return [[vector] * width for _ in range(height)]
    for ty in range(height):
        for tx in range(width):
            left = vectors[ty][tx - 1] if tx > 0 else None
            if motion == "mixed" and left is not None and rng.random() < 0.5:
                vectors[ty][tx] = left
                continue
            vector = random_vector(rng, motion)
            while not fits(width, tx, ty, vectors, vector, motion):
                vector = random_vector(rng, motion)
            vectors[ty][tx] = vector
    return vectors


# ----------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------

def interior(width, tx, blocks):
    """A tile away from the frame edges: a left tile, and no block column clamped."""
    if tx == 0:
        return False
    for dx, _ in blocks:
        bx = 8 * tx + 2 * dx
        if bx < 0 or bx + 7 > 8 * width - 1:
            return False
    return True


def tile_requests(base, width, height, tx, ty, blocks, kept):
    """Beat addresses of one tile's blocks. kept holds the column and row pairs
    of the last block of each tile row parity and is updated."""
    addresses = []
    parity = ty & 1
    for dx, dy in blocks:
        column_a, column_b = block_columns(width, tx, (dx, dy))
        pairs = [model.clamp(4 * ty + dy + k, 0, 4 * height - 1) for k in range(4)]
        for k, pair in enumerate(pairs):
            last = kept[parity]
            reuse = last is not None and last[0] == column_a and last[1][k] == pair
            if reuse:
                wanted = [column_b]
            elif column_a == column_b:
                wanted = [column_a]
            else:
                wanted = [column_a, column_b]
            for column in wanted:
                addresses.append(base + ((pair >> 2) * width + column) * 128 + (pair & 3) * 32)
        kept[parity] = (column_b, pairs)
    return addresses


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


def summary(counts, flags):
    picked = [c for c, f in zip(counts, flags) if f]
    if not picked:
        return "none"
    return "%.2f (%d..%d, %d tiles)" % (sum(picked) / len(picked), min(picked), max(picked), len(picked))


# ----------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------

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
    regs = {"W": width, "H": height, "XGAIN": xgain, "TOL": tol, "CUR_LONG": seed % 2,
            "GAIN_L": int(rng.integers(1, 1 << 16)), "GAIN_S": int(rng.integers(1, 1 << 16)),
            "SAT_HI": int(rng.integers(0, 4096)), "SAT_SLOPE": int(rng.integers(0, 256))}

    previous = rng.integers(0, 4096, size=(8 * height, 8 * width))
    current = rng.integers(0, 4096, size=(8 * height, 8 * width))
    vectors = make_vectors(rng, width, height, motion)
    order = model.walk_order(width, height)

    prev_beats = []
    for ty in range(height):
        for tx in range(width):
            prev_beats.extend(tile_beats(previous, tx, ty, rng))

    cur_rows = []
    for tx, ty in order:
        for row in range(8):
            word = 0
            for c in range(8):
                noise = int(rng.integers(0, 16)) << 12
                word |= (int(current[8 * ty + row][8 * tx + c]) | noise) << (16 * c)
            cur_rows.append(word)

    # Tiles in walk order, each with its expected requests and samples
    hdr = model.hdr_frame(current, previous, vectors, regs)
    mvs = []
    addresses = []
    counts = []
    flags = []
    tile_info = []
    kept = [None, None]
    px_cur = []
    px_syn = []
    for tx, ty in order:
        v_self = vectors[ty][tx]
        v_nbr = model.neighbour_vector(vectors, tx, ty)
        mvs.append(((v_self[1] & 0xFF) << 24) | ((v_self[0] & 0xFF) << 16)
                   | ((v_nbr[1] & 0xFF) << 8) | (v_nbr[0] & 0xFF))

        blocks = [v_self] if v_nbr == v_self else [v_nbr, v_self]
        requests = tile_requests(base, width, height, tx, ty, blocks, kept)
        inside = interior(width, tx, blocks)
        if inside and motion in INTERIOR_BEATS and len(requests) != INTERIOR_BEATS[motion]:
            sys.exit("tile (%d, %d): %d beats in the row interior, %s motion takes %d"
                     % (tx, ty, len(requests), motion, INTERIOR_BEATS[motion]))
        addresses.extend(requests)
        counts.append(len(requests))
        flags.append(inside)
        tile_info.append((int(inside) << 9) | ((ty & 1) << 8) | len(requests))

        cur = current[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8]
        first = model.compensation_block(previous, tx, ty, v_self)
        second = model.compensation_block(previous, tx, ty, v_nbr)
        syn = model.compensate(cur, first, second, xgain, tol)
        if not np.array_equal(model.merge(cur, syn, regs), hdr[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8]):
            sys.exit("tile (%d, %d): samples differ from the model's frame" % (tx, ty))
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
    write_hex(os.path.join(out_dir, "tile.hex"), tile_info, 12)
    write_hex(os.path.join(out_dir, "px_cur.hex"), px_cur, 48)
    write_hex(os.path.join(out_dir, "px_syn.hex"), px_syn, 48)
    with open(os.path.join(out_dir, "cfg.hex"), "w") as handle:
        for value in (width, height, base, xgain, tol, len(addresses)):
            handle.write(hex_word(value, 40) + "\n")

    edge = [not f for f in flags]
    print("beats a tile: interior %s, edge %s, all %s"
          % (summary(counts, flags), summary(counts, edge), summary(counts, [True] * len(counts))))


if __name__ == "__main__":
    main()
