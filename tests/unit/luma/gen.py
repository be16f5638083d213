#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen.py
# Stimulus and expected luma tiles for the hdr_luma testbench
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


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    os.makedirs(out_dir, exist_ok=True)

    # Most gains keep luma below saturation; seed 1 saturates every sample
    gain = int(rng.integers(8, 130))
    if seed == 1:
        gain = 0xFFFF
    # Upper nibbles carry noise, which the luma must ignore
    tiles = rng.integers(0, 1 << 16, size=(TILES, 8, 8))

    beats = []
    lumas = []
    for tile in tiles:
        for b in range(4):
            word = 0
            for s in range(2):
                for c in range(8):
                    word |= int(tile[2 * b + s][c]) << (16 * (8 * s + c))
            beats.append(word)
        raw = tile & 0xFFF
        luma = 0
        for r in range(4):
            for c in range(4):
                quad = int(raw[2 * r][2 * c] + raw[2 * r][2 * c + 1]
                           + raw[2 * r + 1][2 * c] + raw[2 * r + 1][2 * c + 1])
                luma |= model.luma_sample(quad, gain) << (8 * (4 * r + c))
        lumas.append(luma)

    with open(os.path.join(out_dir, "raw.hex"), "w") as handle:
        handle.writelines(hex_word(word, 256) + "\n" for word in beats)
    with open(os.path.join(out_dir, "luma.hex"), "w") as handle:
        handle.writelines(hex_word(word, 128) + "\n" for word in lumas)
    with open(os.path.join(out_dir, "gain.hex"), "w") as handle:
        handle.write(hex_word(gain, 16) + "\n")


if __name__ == "__main__":
    main()
