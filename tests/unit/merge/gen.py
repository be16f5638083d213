#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen.py
# Stimulus and expected beats for the hdr_merge testbench
# ----------------------------------------------------------------------

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import hdr_model as model

TILES = 96


def hex_word(value, bits):
    return format(value, "0{}x".format(bits // 4))


def write_hex(path, words, bits):
    with open(path, "w") as handle:
        handle.writelines(hex_word(int(word), bits) + "\n" for word in words)


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2])
    rng = np.random.default_rng(seed)
    os.makedirs(out_dir, exist_ok=True)

    regs = {
        "CUR_LONG": int(seed % 2),
        "GAIN_L": int(rng.integers(0, 1 << 16 if seed % 4 == 1 else 1 << 12)),
        "GAIN_S": int(rng.integers(0, 1 << 16 if seed % 4 == 1 else 1 << 13)),
        "SAT_HI": int(rng.integers(0, 4096)),
        "SAT_SLOPE": int(rng.integers(0, 256)),
    }
    if seed % 3 == 0:
        regs["GAIN_L"] = 0x0100
        regs["GAIN_S"] = 0x1000
        regs["SAT_HI"] = 3500
        regs["SAT_SLOPE"] = 4

    raw = rng.integers(0, 1 << 16, size=(TILES, 8, 8))
    cur = raw & 0xFFF
    syn = rng.integers(0, 4096, size=(TILES, 8, 8))
    hdr = model.merge(cur, syn, regs)

    raw_beats = []
    hdr_beats = []
    rows = []
    px_cur = []
    px_syn = []
    for t in range(TILES):
        for b in range(4):
            raw_word = 0
            hdr_word = 0
            for s in range(2):
                for c in range(8):
                    raw_word |= int(raw[t][2 * b + s][c]) << (16 * (8 * s + c))
                    hdr_word |= int(hdr[t][2 * b + s][c]) << (16 * (8 * s + c))
            raw_beats.append(raw_word)
            hdr_beats.append(hdr_word)
        for r in range(8):
            rows.append(sum(int(cur[t][r][c]) << (16 * c) for c in range(8)))
            for h in range(2):
                px_cur.append(sum(int(cur[t][r][4 * h + q]) << (12 * q) for q in range(4)))
                px_syn.append(sum(int(syn[t][r][4 * h + q]) << (12 * q) for q in range(4)))

    write_hex(os.path.join(out_dir, "raw.hex"), raw_beats, 256)
    write_hex(os.path.join(out_dir, "rows.hex"), rows, 128)
    write_hex(os.path.join(out_dir, "px_cur.hex"), px_cur, 48)
    write_hex(os.path.join(out_dir, "px_syn.hex"), px_syn, 48)
    write_hex(os.path.join(out_dir, "hdr.hex"), hdr_beats, 256)
    write_hex(os.path.join(out_dir, "cfg.hex"),
              [regs[name] for name in ("CUR_LONG", "GAIN_L", "GAIN_S", "SAT_HI", "SAT_SLOPE")], 16)


if __name__ == "__main__":
    main()
