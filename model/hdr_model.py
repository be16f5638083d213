# ----------------------------------------------------------------------
# hdr_model.py
# Bit-exact reference model of hdr_recon
# ----------------------------------------------------------------------

import numpy as np

DX_LIMIT = 48
DY_LIMIT = 24
SAMPLE_MAX = 4095
LUMA_MAX = 255
HDR_MAX = 65535

UPDATE_TABLE = ((1, 0), (-1, 0), (0, 1), (0, -1),
                (2, 0), (-2, 0), (0, 2), (0, -2))

RAW_TILE_BYTES = 128
LUMA_TILE_BYTES = 16
LUMA_BEAT_BYTES = 32
VECTOR_BYTES = 4


# ----------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------

def clamp(value, low, high):
    return min(max(value, low), high)


def med3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def med3_array(a, b, c):
    return np.maximum(np.minimum(a, b), np.minimum(np.maximum(a, b), c))


def to_signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def clip_vector(vector):
    dx, dy = vector
    return (clamp(dx, -DX_LIMIT, DX_LIMIT), clamp(dy, -DY_LIMIT, DY_LIMIT))


def add_vectors(a, b):
    return (a[0] + b[0], a[1] + b[1])


# ----------------------------------------------------------------------
# Update generator
# ----------------------------------------------------------------------

def lfsr_start(seed):
    seed &= 0xFFFF
    return seed if seed else 1


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def updates(state):
    return UPDATE_TABLE[state & 7], UPDATE_TABLE[(state >> 3) & 7]


# ----------------------------------------------------------------------
# Luma
# ----------------------------------------------------------------------

def luma_sample(quad_sum, gain):
    return min(LUMA_MAX, (quad_sum * gain) >> 12)


def luma_frame(raw, gain):
    raw = raw.astype(np.int64)
    quad_sum = raw[0::2, 0::2] + raw[0::2, 1::2] + raw[1::2, 0::2] + raw[1::2, 1::2]
    return np.minimum(LUMA_MAX, (quad_sum * gain) >> 12)


# ----------------------------------------------------------------------
# Motion estimation
# ----------------------------------------------------------------------

def block_at(plane, origin_x, origin_y):
    height, width = plane.shape
    rows = np.clip(origin_y + np.arange(8), 0, height - 1)
    columns = np.clip(origin_x + np.arange(8), 0, width - 1)
    return plane[np.ix_(rows, columns)]


def support(luma_cur, tx, ty):
    return block_at(luma_cur, 4 * tx - 4, 4 * ty - 4)


def sad(luma_cur, luma_prev, tx, ty, vector):
    dx, dy = vector
    current = support(luma_cur, tx, ty).astype(np.int64)
    previous = block_at(luma_prev, 4 * tx - 4 + dx, 4 * ty - 4 + dy).astype(np.int64)
    return int(np.abs(current - previous).sum())


def vector_at(vectors, tx, ty):
    height, width = len(vectors), len(vectors[0])
    if 0 <= tx < width and 0 <= ty < height and vectors[ty][tx] is not None:
        return vectors[ty][tx]
    return (0, 0)


def estimated_vector(vectors, tx, ty):
    height, width = len(vectors), len(vectors[0])
    if 0 <= tx < width and 0 <= ty < height and vectors[ty][tx] is None:
        raise ValueError("spatial candidate (%d, %d) is not estimated yet" % (tx, ty))
    return vector_at(vectors, tx, ty)


def walk_order(width, height):
    """Tile positions in processing order: passes of two tile rows, a column at a time."""
    order = []
    for top in range(0, height, 2):
        rows = range(top, min(top + 2, height))
        for tx in range(width):
            order.extend((tx, ty) for ty in rows)
    return order


def spatial_positions(tx, ty, height):
    """Positions of S0, S1 and S2. S0 is the tile estimated just before in the pass."""
    two_rows = (ty | 1) < height
    if not two_rows:
        return (tx - 1, ty), (tx - 1, ty - 1), (tx + 1, ty - 1)
    if ty % 2 == 0:
        return (tx - 1, ty + 1), (tx - 1, ty - 1), (tx + 1, ty - 1)
    return (tx, ty - 1), (tx - 1, ty - 1), (tx - 1, ty)


def candidate_vectors(vectors_cur, vectors_prev, tx, ty, state):
    r0, r1 = updates(state)

    s0, s1, s2 = [clip_vector(estimated_vector(vectors_cur, x, y)) for x, y in spatial_positions(tx, ty, len(vectors_cur))]

    temporal = clip_vector(vector_at(vectors_prev, tx, ty))
    below_right = clip_vector(vector_at(vectors_prev, tx + 1, ty + 1))
    below_left = clip_vector(vector_at(vectors_prev, tx - 1, ty + 1))

    update_s2 = clip_vector(add_vectors(s2, r0))
    update_s0 = clip_vector(add_vectors(s0, r1))

    return [s0, s1, s2,
            temporal, below_right, below_left,
            update_s2, update_s0]


def candidate_penalties(regs):
    return [regs["PEN_S"]] * 3 + [regs["PEN_T"]] * 3 + [regs["PEN_U"]] * 2


def best_vector(candidates, sads, penalties):
    best_index = 0
    best_cost = None
    for index, (value, penalty) in enumerate(zip(sads, penalties)):
        cost = value + 4 * penalty
        if best_cost is None or cost < best_cost:
            best_index = index
            best_cost = cost
    return candidates[best_index], sads[best_index]


def estimate_tile(luma_cur, luma_prev, vectors_cur, vectors_prev, tx, ty, state, penalties):
    candidates = candidate_vectors(vectors_cur, vectors_prev, tx, ty, state)
    sads = [sad(luma_cur, luma_prev, tx, ty, v) for v in candidates]
    return best_vector(candidates, sads, penalties)


def estimate_motion(luma_cur, luma_prev, vectors_prev, regs):
    width, height = regs["W"], regs["H"]
    penalties = candidate_penalties(regs)
    vectors_cur = [[None] * width for _ in range(height)]
    sads_cur = [[0] * width for _ in range(height)]
    state = lfsr_start(regs["SEED"])

    for tx, ty in walk_order(width, height):
        vectors_cur[ty][tx], sads_cur[ty][tx] = estimate_tile(luma_cur, luma_prev, vectors_cur, vectors_prev,
                                                              tx, ty, state, penalties)
        state = lfsr_step(state)

    return vectors_cur, sads_cur


# ----------------------------------------------------------------------
# Compensation
# ----------------------------------------------------------------------

def compensation_block(raw_prev, tx, ty, vector):
    dx, dy = vector
    return block_at(raw_prev, 8 * tx + 2 * dx, 8 * ty + 2 * dy)


def neighbour_vector(vectors_cur, tx, ty):
    if tx > 0:
        return vectors_cur[ty][tx - 1]
    if ty > 0:
        return vectors_cur[ty - 1][tx]
    return vectors_cur[ty][tx]


def compensate(current, previous_self, previous_nbr, xgain, tolerance):
    current = current.astype(np.int64)
    scaled = np.minimum(SAMPLE_MAX, (current * xgain) >> 8)
    first = med3_array(previous_self.astype(np.int64), previous_nbr.astype(np.int64), scaled)
    low = np.maximum(0, scaled - tolerance)
    high = np.minimum(SAMPLE_MAX, scaled + tolerance)
    return med3_array(first, low, high)


def block_fetch(width, height, tx, ty, vector):
    """Tile columns a and b and the four raw row pairs of a compensation block."""
    dx, dy = vector
    origin_x = 8 * tx + 2 * dx
    first = clamp(origin_x, 0, 8 * width - 1) >> 3
    second = clamp(origin_x + 7, 0, 8 * width - 1) >> 3
    pairs = [clamp(4 * ty + dy + k, 0, 4 * height - 1) for k in range(4)]
    return first, second, pairs


def compensation_reads(vectors_cur, width, height):
    """Beats (row pair, tile column) that each block reads, block by block in walk order.

    A tile reads the neighbour's block, then its own unless the vectors are
    equal. Each row of a pass keeps column b and the row pairs of its last
    block. A block compares with the set of its tile's row and then replaces
    it, so the first block of a tile meets the left tile's last block and the
    second meets the first. A beat row whose column a and pair match the set
    reads column b alone.
    """
    kept = [None, None]
    blocks = []
    for tx, ty in walk_order(width, height):
        v_self = vectors_cur[ty][tx]
        v_nbr = neighbour_vector(vectors_cur, tx, ty)
        vectors = [v_self] if v_nbr == v_self else [v_nbr, v_self]
        for vector in vectors:
            first, second, pairs = block_fetch(width, height, tx, ty, vector)
            row_set = kept[ty % 2]
            beats = []
            for k, pair in enumerate(pairs):
                if row_set is not None and row_set[0] == first and row_set[1][k] == pair:
                    beats.append((pair, second))
                elif first == second:
                    beats.append((pair, first))
                else:
                    beats += [(pair, first), (pair, second)]
            blocks.append(beats)
            kept[ty % 2] = (second, pairs)
    return blocks


def beat_address(base, width, pair, column):
    return raw_tile_address(base, width, column, pair >> 2) + (pair & 3) * 32


# ----------------------------------------------------------------------
# HDR merge
# ----------------------------------------------------------------------

def merge_weight(long_sample, sat_hi, sat_slope):
    long_sample = np.asarray(long_sample, dtype=np.int64)
    ramp = np.minimum(256, ((sat_hi - long_sample) * sat_slope) >> 4)
    return np.where(long_sample >= sat_hi, 0, ramp)


def merge(current, synthesized, regs):
    current = np.asarray(current, dtype=np.int64)
    synthesized = np.asarray(synthesized, dtype=np.int64)
    if regs["CUR_LONG"]:
        long_sample, short_sample = current, synthesized
    else:
        long_sample, short_sample = synthesized, current

    long_hdr = np.minimum(HDR_MAX, (long_sample * regs["GAIN_L"]) >> 8)
    short_hdr = np.minimum(HDR_MAX, (short_sample * regs["GAIN_S"]) >> 8)
    weight = merge_weight(long_sample, regs["SAT_HI"], regs["SAT_SLOPE"])
    return (long_hdr * weight + short_hdr * (256 - weight) + 128) >> 8


# ----------------------------------------------------------------------
# Memory layouts
# ----------------------------------------------------------------------

def luma_pairs(height):
    return (height + 1) // 2


def raw_tile_address(base, width, tx, ty):
    return base + (ty * width + tx) * RAW_TILE_BYTES


def luma_tile_address(base, height, tx, ty):
    return base + (tx * luma_pairs(height) + (ty >> 1)) * LUMA_BEAT_BYTES + (ty & 1) * LUMA_TILE_BYTES


def vector_address(base, width, tx, ty):
    return base + (ty * width + tx) * VECTOR_BYTES


def pack_vector(vector, sad_value):
    dx, dy = vector
    return (dx & 0xFF) | ((dy & 0xFF) << 8) | ((sad_value & 0xFFFF) << 16)


def unpack_vector(word):
    return (to_signed8(word & 0xFF), to_signed8((word >> 8) & 0xFF)), word >> 16


class Memory:
    """Byte image of an address window, with the frame layouts on top."""

    def __init__(self, image, window):
        self.image = image
        self.window = window

    def read(self, address, count):
        offset = address - self.window
        if offset < 0 or offset + count > len(self.image):
            raise IndexError("access at 0x%010x outside the window" % address)
        return bytes(self.image[offset:offset + count])

    def write(self, address, data):
        offset = address - self.window
        if offset < 0 or offset + len(data) > len(self.image):
            raise IndexError("access at 0x%010x outside the window" % address)
        self.image[offset:offset + len(data)] = data

    def read_raw_frame(self, base, width, height):
        frame = np.zeros((8 * height, 8 * width), dtype=np.int64)
        for ty in range(height):
            for tx in range(width):
                data = self.read(raw_tile_address(base, width, tx, ty), RAW_TILE_BYTES)
                tile = np.frombuffer(data, dtype="<u2").reshape(8, 8) & 0xFFF
                frame[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8] = tile
        return frame

    def write_raw_frame(self, base, frame):
        height, width = frame.shape[0] // 8, frame.shape[1] // 8
        for ty in range(height):
            for tx in range(width):
                tile = frame[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8].astype("<u2")
                self.write(raw_tile_address(base, width, tx, ty), tile.tobytes())

    def read_luma_frame(self, base, width, height):
        plane = np.zeros((4 * height, 4 * width), dtype=np.int64)
        for ty in range(height):
            for tx in range(width):
                data = self.read(luma_tile_address(base, height, tx, ty), LUMA_TILE_BYTES)
                plane[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4] = np.frombuffer(data, dtype=np.uint8).reshape(4, 4)
        return plane

    def write_luma_frame(self, base, plane):
        height, width = plane.shape[0] // 4, plane.shape[1] // 4
        for ty in range(height):
            for tx in range(width):
                tile = plane[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4].astype(np.uint8)
                self.write(luma_tile_address(base, height, tx, ty), tile.tobytes())

    def read_vectors(self, base, width, height):
        vectors = [[None] * width for _ in range(height)]
        sads = [[0] * width for _ in range(height)]
        for ty in range(height):
            for tx in range(width):
                data = self.read(vector_address(base, width, tx, ty), VECTOR_BYTES)
                vectors[ty][tx], sads[ty][tx] = unpack_vector(int.from_bytes(data, "little"))
        return vectors, sads

    def write_vectors(self, base, vectors, sads):
        for ty, row in enumerate(vectors):
            for tx, vector in enumerate(row):
                word = pack_vector(vector, sads[ty][tx])
                self.write(vector_address(base, len(row), tx, ty), word.to_bytes(VECTOR_BYTES, "little"))


# ----------------------------------------------------------------------
# Whole frame
# ----------------------------------------------------------------------

def hdr_frame(raw_cur, raw_prev, vectors_cur, regs):
    width, height = regs["W"], regs["H"]
    hdr = np.zeros_like(raw_cur)

    for ty in range(height):
        for tx in range(width):
            v_self = vectors_cur[ty][tx]
            v_nbr = neighbour_vector(vectors_cur, tx, ty)
            current = raw_cur[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8]
            synthesized = compensate(current,
                                     compensation_block(raw_prev, tx, ty, v_self),
                                     compensation_block(raw_prev, tx, ty, v_nbr),
                                     regs["XGAIN"], regs["TOL"])
            hdr[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8] = merge(current, synthesized, regs)

    return hdr


def run_frame(image, window, regs):
    """Return a copy of image after one frame; image[0] is at address window."""
    memory = Memory(bytearray(image), window)
    width, height = regs["W"], regs["H"]

    raw_cur = memory.read_raw_frame(regs["RAW_CUR"], width, height)
    raw_prev = memory.read_raw_frame(regs["RAW_PREV"], width, height)
    luma_prev = memory.read_luma_frame(regs["LUMA_PREV"], width, height)
    vectors_prev, _ = memory.read_vectors(regs["VEC_PREV"], width, height)

    luma_cur = luma_frame(raw_cur, regs["LUMA_GAIN"])
    vectors_cur, sads_cur = estimate_motion(luma_cur, luma_prev, vectors_prev, regs)
    hdr = hdr_frame(raw_cur, raw_prev, vectors_cur, regs)

    memory.write_raw_frame(regs["HDR_OUT"], hdr)
    memory.write_luma_frame(regs["LUMA_CUR"], luma_cur)
    memory.write_vectors(regs["VEC_CUR"], vectors_cur, sads_cur)
    return memory.image
