#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# Hand-computed checks of the reference model
# ----------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hdr_model as model

WINDOW = 0x00_8000_0000


def test_med3():
    assert model.med3(3, 1, 2) == 2
    assert model.med3(5, 5, 1) == 5
    assert model.med3(0, 4095, 4095) == 4095
    assert list(model.med3_array(np.array([9, 1]), np.array([4, 7]), np.array([6, 3]))) == [6, 3]


def test_lfsr():
    assert model.lfsr_start(0) == 1
    assert model.lfsr_start(0x1234) == 0x1234

    state = 1
    for _ in range(10):
        state = model.lfsr_step(state)
    assert state == 0x0400

    sequence = []
    for _ in range(6):
        state = model.lfsr_step(state)
        sequence.append(state)
    assert sequence == [0x0801, 0x1002, 0x2005, 0x400B, 0x8016, 0x002D]


def test_lfsr_period():
    state, steps = 1, 0
    while True:
        state = model.lfsr_step(state)
        steps += 1
        if state == 1:
            break
    assert steps == 65535


def test_updates():
    assert model.updates(0x0013) == ((0, -1), (0, 1))
    assert model.updates(0x002D) == ((-2, 0), (-2, 0))


def test_luma_sample():
    raw = np.array([[1000, 1001], [1002, 1003]])
    assert model.luma_frame(raw, 64)[0, 0] == 62
    assert model.luma_frame(np.full((2, 2), 4095), 256)[0, 0] == 255


def test_clip():
    assert model.clip_vector((127, -128)) == (48, -24)
    assert model.clip_vector((-49, 25)) == (-48, 24)
    assert model.clip_vector((5, -7)) == (5, -7)


def test_vector_word():
    assert model.pack_vector((-3, 2), 300) == 0x012C02FD
    assert model.unpack_vector(0xBEEF807F) == ((127, -128), 0xBEEF)


def test_addresses():
    assert model.luma_tile_address(0x1000, 5, 2, 3) == 0x10F0
    assert model.luma_tile_address(0x1000, 4, 0, 1) == 0x1010
    assert model.raw_tile_address(0x2000, 24, 1, 1) == 0x2000 + 25 * 128
    assert model.vector_address(0x3000, 24, 3, 2) == 0x3000 + 51 * 4


def test_neighbour_vector():
    vectors = [[(1, 0), (2, 0)], [(3, 0), (4, 0)]]
    assert model.neighbour_vector(vectors, 0, 0) == (1, 0)
    assert model.neighbour_vector(vectors, 1, 0) == (1, 0)
    assert model.neighbour_vector(vectors, 0, 1) == (1, 0)
    assert model.neighbour_vector(vectors, 1, 1) == (3, 0)


def test_walk_order():
    assert model.walk_order(3, 3) == [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (0, 2), (1, 2), (2, 2)]
    assert model.walk_order(2, 1) == [(0, 0), (1, 0)]


def test_candidates():
    vectors_cur = [[(5, 1), (6, 2), (7, 3)], [(8, 4), None, None]]
    vectors_prev = [[(0, 0), (40, -20), (0, 0)], [(0, 0), (0, 0), (100, 30)]]
    # lower tile (1, 1) of a 3 x 2 frame with the updates (0, -1) and (0, +1)
    assert model.candidate_vectors(vectors_cur, vectors_prev, 1, 1, 0x0013) == [
        (6, 2), (5, 1), (8, 4), (0, 0), (0, 0), (0, 0), (8, 3), (6, 3)]
    # upper tile (1, 0): S0 is the lower tile of the column before
    vectors_cur = [[(5, 1), None, None], [(8, 4), None, None]]
    assert model.candidate_vectors(vectors_cur, vectors_prev, 1, 0, 0x0013) == [
        (8, 4), (0, 0), (0, 0), (40, -20), (48, 24), (0, 0), (0, -1), (8, 5)]


def test_candidates_one_row_pass():
    vectors_cur = [[(1, 1), (2, 2), (3, 3)], [(4, 4), (5, 5), (6, 6)], [(7, 7), None, None]]
    vectors_prev = [[(0, 0)] * 3 for _ in range(3)]
    assert model.candidate_vectors(vectors_cur, vectors_prev, 1, 2, 0x0013)[:3] == [(7, 7), (4, 4), (6, 6)]


def test_candidates_order_checked():
    vectors_cur = [[(5, 1), None, None], [None, None, None]]
    vectors_prev = [[(0, 0)] * 3 for _ in range(2)]
    try:
        model.candidate_vectors(vectors_cur, vectors_prev, 1, 0, 0x0013)
    except ValueError:
        return
    assert False


def test_best_vector_tie():
    candidates = [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0)]
    sads = [40, 36, 100, 28, 20, 100, 100, 100]
    penalties = [2, 2, 2, 3, 5, 5, 8, 8]
    # costs 48, 44, 108, 40, 40, ...: T0 and T1 tie, the lower index wins
    assert model.best_vector(candidates, sads, penalties) == ((3, 0), 28)


def test_compensate():
    current = np.array([1000, 1000])
    first = np.array([900, 600])
    second = np.array([10, 500])
    # Cs is 250 for both samples; the second median pulls 500 down to 350.
    assert list(model.compensate(current, first, second, 64, 100)) == [250, 350]
    assert list(model.compensate(np.array([4000]), np.array([0]), np.array([0]), 512, 10)) == [4085]


def test_compensation_reads():
    vectors = [[(1, 0), (5, 0)] + [(1, 0)] * 4, [(1, 0)] * 6]
    blocks = model.compensation_reads(vectors, 6, 2)

    # Tiles (0, 0) and (0, 1) find their sets empty
    assert blocks[0] == [(pair, column) for pair in range(4) for column in (0, 1)]
    assert blocks[1] == [(pair, column) for pair in range(4, 8) for column in (0, 1)]

    # Tile (1, 0): the neighbour's block meets tile (0, 0), its own block the neighbour's
    assert blocks[2] == [(pair, 2) for pair in range(4)]
    assert blocks[3] == [(pair, 3) for pair in range(4)]

    # Tile (1, 1) meets the set of its own row, kept by tile (0, 1)
    assert blocks[4] == [(pair, 2) for pair in range(4, 8)]

    # Tile (2, 0): the own block at columns 2 and 3 finds column 4 kept
    assert blocks[5] == [(pair, 4) for pair in range(4)]
    assert blocks[6] == [(pair, column) for pair in range(4) for column in (2, 3)]
    assert len(blocks) == 14


def test_merge_weight():
    assert model.merge_weight(3500, 3600, 8) == 50
    assert model.merge_weight(3600, 3600, 8) == 0
    assert model.merge_weight(0, 3600, 8) == 256


def test_merge():
    regs = dict(CUR_LONG=1, GAIN_L=1024, GAIN_S=4096, SAT_HI=3600, SAT_SLOPE=8)
    assert model.merge(np.array([3500]), np.array([870]), regs)[0] == 13936
    assert model.merge(np.array([1000]), np.array([300]), regs)[0] == 4000
    regs["CUR_LONG"] = 0
    assert model.merge(np.array([300]), np.array([1000]), regs)[0] == 4000


def static_frame_regs():
    regs = dict(W=24, H=1, LUMA_GAIN=64, XGAIN=256, GAIN_L=256, GAIN_S=256,
                SAT_HI=3000, SAT_SLOPE=4, TOL=50, PEN_S=1, PEN_T=2, PEN_U=3,
                SEED=0, CUR_LONG=1)
    names = ("RAW_CUR", "RAW_PREV", "LUMA_CUR", "LUMA_PREV", "VEC_CUR", "VEC_PREV", "HDR_OUT")
    for slot, name in enumerate(names):
        regs[name] = WINDOW + slot * 0x4000
    return regs


def test_static_frame():
    regs = static_frame_regs()
    rng = np.random.default_rng(7)
    raw = rng.integers(0, 4096, size=(8, 192))

    image = bytearray(0x20000)
    memory = model.Memory(image, WINDOW)
    memory.write_raw_frame(regs["RAW_CUR"], raw | 0xF000)
    memory.write_raw_frame(regs["RAW_PREV"], raw)
    memory.write_luma_frame(regs["LUMA_PREV"], model.luma_frame(raw, regs["LUMA_GAIN"]))
    memory.write(regs["LUMA_CUR"] + 16, b"\x5a" * 16)

    result = model.Memory(model.run_frame(image, WINDOW, regs), WINDOW)

    vectors, sads = result.read_vectors(regs["VEC_CUR"], 24, 1)
    assert vectors == [[(0, 0)] * 24]
    assert sads == [[0] * 24]
    assert np.array_equal(result.read_raw_frame(regs["HDR_OUT"], 24, 1), raw)
    assert result.read(regs["LUMA_CUR"] + 16, 16) == b"\x5a" * 16
    assert result.read(regs["RAW_CUR"], 2) == bytes(image[0:2])


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except AssertionError:
            failed += 1
            print("FAIL %s" % name)
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
