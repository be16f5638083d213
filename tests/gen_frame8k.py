#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_frame8k.py
# Expected outputs of the product-size frame
# ----------------------------------------------------------------------

import argparse
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import hdr_model as model
from gen_cases import HEADER, REG_SENTINEL, register_writes

CASE_DIR = os.path.join(HERE, "cases", "frame8k")

# ======================================================================
# Frame
# ======================================================================

# The buffers lie around address bit 39, the highest that the base
# registers hold. RAW_CUR crosses 2^39 at tile 16,384 and HDR_OUT a 64 MB
# boundary at tile 8,192, so the carries into the upper address bits are
# taken within the first passes.
REGS = dict(W=960, H=540, CUR_LONG=1, IRQ_EN=1,
            RAW_PREV=0x7F_F000_0000, LUMA_PREV=0x7F_F800_0000, VEC_PREV=0x7F_FC00_0000,
            RAW_CUR=0x7F_FFE0_0000, HDR_OUT=0x80_07F0_0000, LUMA_CUR=0x80_0FC0_0000,
            VEC_CUR=0x80_1FFF_F000,
            LUMA_GAIN=64, XGAIN=64, GAIN_L=1024, GAIN_S=4096, SAT_HI=3600, SAT_SLOPE=8, TOL=160,
            PEN_S=2, PEN_T=4, PEN_U=8, SEED=0xACE1)

# Tile rows of the planes that the first pass reads: the search reaches 24
# luma rows and a compensation block 48 raw rows below the pass.
FIRST_PASS_ROWS = 8

LINE_SENTINEL = "f" * 18
DIGEST_START = 0x811C9DC5
DIGEST_PRIME = 0x01000193
MASK32 = 0xFFFFFFFF

# ======================================================================
# Generated memory
# ======================================================================

# Every 32-bit word outside the testbench's stored window reads as this
# hash of its byte address, as the NoC model returns it.
def generated_words(addresses):
    with np.errstate(over="ignore"):
        mixed = addresses.astype(np.uint64) + np.uint64(0x9E3779B97F4A7C15)
        mixed = (mixed ^ (mixed >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        mixed = (mixed ^ (mixed >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        mixed = mixed ^ (mixed >> np.uint64(31))
    return (mixed & np.uint64(MASK32)).astype(np.int64)


def raw_plane(base, width, rows):
    """Samples of the first rows tile rows of a raw frame, bits 11:0 of each word."""
    y = np.arange(8 * rows, dtype=np.int64)[:, None]
    x = np.arange(0, 8 * width, 2, dtype=np.int64)[None, :]
    addresses = (base + ((y >> 3) * width + (x >> 3)) * model.RAW_TILE_BYTES
                 + 32 * ((y & 7) >> 1) + 16 * (y & 1) + 2 * (x & 7))
    words = generated_words(addresses)
    plane = np.empty((8 * rows, 8 * width), dtype=np.int64)
    plane[:, 0::2] = words & 0xFFF
    plane[:, 1::2] = (words >> 16) & 0xFFF
    return plane


def luma_plane(base, width, height, rows):
    pairs = model.luma_pairs(height)
    y = np.arange(4 * rows, dtype=np.int64)[:, None]
    x = np.arange(4 * width, dtype=np.int64)[None, :]
    ty = y >> 2
    addresses = (base + ((x >> 2) * pairs + (ty >> 1)) * model.LUMA_BEAT_BYTES
                 + (ty & 1) * model.LUMA_TILE_BYTES + 4 * (y & 3) + (x & 3))
    words = generated_words(addresses & ~3)
    return (words >> (8 * (addresses & 3))) & 0xFF


def vector_rows(base, width, rows):
    tiles = np.arange(rows * width, dtype=np.int64)
    words = generated_words(base + 4 * tiles).reshape(rows, width)
    vectors = []
    for ty in range(rows):
        vectors.append([model.unpack_vector(int(word))[0] for word in words[ty]])
    return vectors


# ======================================================================
# Reference model
# ======================================================================

def estimate_rows(luma_cur, luma_prev, vectors_prev, regs, rows):
    """Vectors and SADs of the passes within the first rows tile rows."""
    width = regs["W"]
    penalties = model.candidate_penalties(regs)
    vectors_cur = [[None] * width for _ in range(len(vectors_prev))]
    sads_cur = [[0] * width for _ in range(len(vectors_prev))]
    state = model.lfsr_start(regs["SEED"])
    for tx, ty in model.walk_order(width, regs["H"]):
        if ty >= rows:
            break
        vectors_cur[ty][tx], sads_cur[ty][tx] = model.estimate_tile(luma_cur, luma_prev, vectors_cur, vectors_prev,
                                                                    tx, ty, state, penalties)
        state = model.lfsr_step(state)
    return vectors_cur, sads_cur


def hdr_rows(raw_cur, raw_prev, vectors_cur, regs, rows):
    width = regs["W"]
    hdr = np.zeros((8 * rows, 8 * width), dtype=np.int64)
    for ty in range(rows):
        for tx in range(width):
            v_self = vectors_cur[ty][tx]
            v_nbr = model.neighbour_vector(vectors_cur, tx, ty)
            current = raw_cur[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8]
            synthesized = model.compensate(current,
                                           model.compensation_block(raw_prev, tx, ty, v_self),
                                           model.compensation_block(raw_prev, tx, ty, v_nbr),
                                           regs["XGAIN"], regs["TOL"])
            hdr[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8] = model.merge(current, synthesized, regs)
    return hdr


# ======================================================================
# Output beats
# ======================================================================

def digests(words):
    """Digest of each row of eight 32-bit words, as the testbench folds a beat."""
    digest = np.full(words.shape[0], DIGEST_START, dtype=np.int64)
    for w in range(8):
        digest = ((digest ^ words[:, w]) * DIGEST_PRIME) & MASK32
    return digest


def hdr_beats(regs, hdr, rows):
    width = regs["W"]
    tiles = hdr.reshape(rows, 8, width, 8).transpose(0, 2, 1, 3).reshape(rows * width, 4, 2, 8)
    words = (tiles[..., 0::2] | (tiles[..., 1::2] << 16)).reshape(rows * width * 4, 8)
    tile_index = np.arange(rows * width, dtype=np.int64)
    addresses = (regs["HDR_OUT"] + tile_index[:, None] * model.RAW_TILE_BYTES
                 + 32 * np.arange(4, dtype=np.int64)[None, :]).reshape(-1)
    return addresses, digests(words)


def luma_beats(regs, luma, rows):
    width, pairs = regs["W"], model.luma_pairs(regs["H"])
    tiles = luma[:4 * rows].reshape(rows // 2, 2, 4, width, 4).transpose(3, 0, 1, 2, 4)
    data = tiles.reshape(width, rows // 2, 32)
    words = (data[..., 0::4] | (data[..., 1::4] << 8) | (data[..., 2::4] << 16) | (data[..., 3::4] << 24))
    tx = np.arange(width, dtype=np.int64)[:, None]
    pair = np.arange(rows // 2, dtype=np.int64)[None, :]
    addresses = (regs["LUMA_CUR"] + (tx * pairs + pair) * model.LUMA_BEAT_BYTES).reshape(-1)
    return addresses, digests(words.reshape(-1, 8))


def vector_beats(regs, vectors_cur, sads_cur, rows):
    width = regs["W"]
    words = np.array([[model.pack_vector(vectors_cur[ty][tx], sads_cur[ty][tx]) for tx in range(width)]
                      for ty in range(rows)], dtype=np.int64)
    addresses = regs["VEC_CUR"] + 4 * (np.arange(rows, dtype=np.int64)[:, None] * width
                                       + 8 * np.arange(width // 8, dtype=np.int64)[None, :])
    return addresses.reshape(-1), digests(words.reshape(-1, 8))


# ======================================================================
# Files
# ======================================================================

def write_expected(path, parts):
    with open(path, "w", newline="\n") as handle:
        handle.write(HEADER.replace("gen_cases", "gen_frame8k"))
        for addresses, values in parts:
            for address, value in zip(addresses.tolist(), values.tolist()):
                handle.write("%010x%08x\n" % (address, value))
        handle.write(LINE_SENTINEL + "\n")


def write_registers(path, regs):
    with open(path, "w", newline="\n") as handle:
        handle.write(HEADER.replace("gen_cases", "gen_frame8k"))
        for address, data in register_writes(regs):
            handle.write("%08x%08x\n" % (address, data))
        handle.write(REG_SENTINEL + "\n")


def expected_rows(regs, plane_rows, rows):
    """Expected output beats of the first rows tile rows, from planes of plane_rows tile rows."""
    width, height = regs["W"], regs["H"]
    started = time.time()
    raw_cur = raw_plane(regs["RAW_CUR"], width, plane_rows)
    raw_prev = raw_plane(regs["RAW_PREV"], width, plane_rows)
    luma_prev = luma_plane(regs["LUMA_PREV"], width, height, plane_rows)
    vectors_prev = vector_rows(regs["VEC_PREV"], width, plane_rows)
    luma_cur = model.luma_frame(raw_cur, regs["LUMA_GAIN"])
    print("inputs of %d tile rows in %.0f s" % (plane_rows, time.time() - started), flush=True)

    vectors_cur, sads_cur = estimate_rows(luma_cur, luma_prev, vectors_prev, regs, rows)
    print("estimate of %d tile rows in %.0f s" % (rows, time.time() - started), flush=True)
    hdr = hdr_rows(raw_cur, raw_prev, vectors_cur, regs, rows)
    print("merge of %d tile rows in %.0f s" % (rows, time.time() - started), flush=True)
    return [hdr_beats(regs, hdr, rows), luma_beats(regs, luma_cur, rows),
            vector_beats(regs, vectors_cur, sads_cur, rows)]


def main():
    parser = argparse.ArgumentParser(description="Expected outputs of the product-size frame.")
    parser.add_argument("--whole", metavar="FILE", help="write the expected beats of the whole frame to FILE")
    parser.add_argument("--rows", type=int, default=REGS["H"], help="tile rows that --whole computes (even)")
    arguments = parser.parse_args()

    if arguments.whole:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.whole)), exist_ok=True)
        write_expected(arguments.whole, expected_rows(REGS, REGS["H"], arguments.rows))
        return

    # The committed case holds the first pass, which is computed from the
    # first tile rows alone because the search and the compensation blocks
    # of its tiles never reach further down.
    os.makedirs(CASE_DIR, exist_ok=True)
    write_registers(os.path.join(CASE_DIR, "regs.hex"), REGS)
    write_expected(os.path.join(CASE_DIR, "expect.hex"), expected_rows(REGS, FIRST_PASS_ROWS, 2))


if __name__ == "__main__":
    main()
