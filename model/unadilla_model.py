import numpy as np

BLOCK = 16
REACH_X = 24
REACH_Y = 16
COLUMN_ROWS = 56
COLUMN_WORDS = 14
TILE = 24
TILE_WORDS = 144
REPLICATED = 4

NO_MOTION = 1 << 29
FRAME_END = 1 << 30
FLASH = 1 << 31

NEIGHBORS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))

POPCOUNT = np.unpackbits(np.arange(1 << 16, dtype=">u2").view(np.uint8)).reshape(-1, 16).sum(axis=1).astype(np.int32)


# word packing

def pack(samples):
    samples = np.asarray(samples, dtype=np.uint32).reshape(-1, 4)
    return samples[:, 0] | samples[:, 1] << 8 | samples[:, 2] << 16 | samples[:, 3] << 24


def unpack(words):
    words = np.asarray(words, dtype=np.uint32)
    return np.stack([(words >> (8 * k)) & 0xFF for k in range(4)], axis=-1).astype(np.int32)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# streams from pictures

def clamped(start, count, limit):
    return np.clip(np.arange(start, start + count), 0, limit - 1)


def reference_row_words(picture, by):
    height, width = picture.shape
    rows = clamped(BLOCK * by - 20, COLUMN_ROWS, height)
    columns = picture[rows, :].T
    return pack(columns.reshape(-1))


def reference_words(picture):
    blocks_high = picture.shape[0] // BLOCK
    return np.concatenate([reference_row_words(picture, by) for by in range(blocks_high)])


def tile_pixels(picture, bx, by):
    height, width = picture.shape
    rows = clamped(BLOCK * by - 4, TILE, height)
    columns = clamped(BLOCK * bx - 4, TILE, width)
    return picture[np.ix_(rows, columns)]


def tile_words(picture):
    blocks_high = picture.shape[0] // BLOCK
    blocks_wide = picture.shape[1] // BLOCK
    tiles = [pack(tile_pixels(picture, bx, by).reshape(-1)) for by in range(blocks_high) for bx in range(blocks_wide)]
    return np.concatenate(tiles)


# coding

def decimate(level):
    level = level.astype(np.int32)
    return (level[0::2, 0::2] + level[0::2, 1::2] + level[1::2, 0::2] + level[1::2, 1::2]) >> 2


def ltp_codes(level, threshold):
    level = level.astype(np.int32)
    height, width = level.shape
    center = level[1:-1, 1:-1]
    codes = np.zeros(center.shape, dtype=np.int32)
    for k, (dy, dx) in enumerate(NEIGHBORS):
        neighbor = level[1 + dy:height - 1 + dy, 1 + dx:width - 1 + dx]
        codes |= (neighbor > center + threshold).astype(np.int32) << (2 * k)
        codes |= (neighbor < center - threshold).astype(np.int32) << (2 * k + 1)
    return codes


def reference_codes(words, blocks_wide, threshold):
    width = BLOCK * blocks_wide
    columns = unpack(words).reshape(width, COLUMN_ROWS).T

    # columns left of 0 and right of Wp-1 are never streamed
    left = np.repeat(columns[:, :1], REPLICATED, axis=1)
    right = np.repeat(columns[:, -1:], REPLICATED, axis=1)
    full = np.concatenate([left, columns, right], axis=1)
    half = decimate(full)
    quarter = decimate(half)

    full_codes = ltp_codes(full, threshold)[3:51, 3:3 + width]
    half_codes = ltp_codes(half, threshold)[1:25, 1:1 + width // 2]
    quarter_codes = ltp_codes(quarter, threshold)[0:12, 0:width // 4]
    return full_codes, half_codes, quarter_codes


def block_codes(words, threshold):
    tile = unpack(words).reshape(TILE, TILE)
    half = decimate(tile)
    quarter = decimate(half)
    full_codes = ltp_codes(tile, threshold)[3:19, 3:19]
    half_codes = ltp_codes(half, threshold)[1:9, 1:9]
    quarter_codes = ltp_codes(quarter, threshold)
    return full_codes, half_codes, quarter_codes


def central_luma(words):
    return int(unpack(words).reshape(TILE, TILE)[4:20, 4:20].sum())


# search

def legal_range(scale, origin, size, reach):
    low = max(-reach // scale, -origin // scale)
    high = min(reach // scale, (size - BLOCK - origin) // scale)
    return low, high


def clamp_center(value, bounds):
    low, high = bounds
    return min(max(value, low + 1), high - 1)


def tie_key(position, cost):
    dx, dy = position
    return (cost, abs(dx) + abs(dy), dy, dx)


def best_position(costs):
    return min(costs, key=lambda position: tie_key(position, costs[position]))


def position_cost(block, reference, scale, bx, dx, dy):
    size = BLOCK // scale
    top = dy + BLOCK // scale
    left = bx * size + dx
    window = reference[top:top + size, left:left + size]
    return int(POPCOUNT[block ^ window].sum())


def search_block(blocks, references, bx, by, blocks_wide, blocks_high, left, temporal):
    width = BLOCK * blocks_wide
    height = BLOCK * blocks_high
    x0 = BLOCK * bx
    y0 = BLOCK * by
    full_block, half_block, quarter_block = blocks
    full_reference, half_reference, quarter_reference = references

    # coarse
    range_x = legal_range(4, x0, width, REACH_X)
    range_y = legal_range(4, y0, height, REACH_Y)
    costs = {}
    for dy in range(range_y[0], range_y[1] + 1):
        for dx in range(range_x[0], range_x[1] + 1):
            costs[(dx, dy)] = position_cost(quarter_block, quarter_reference, 4, bx, dx, dy)
    coarse = best_position(costs)

    # half
    range_x = legal_range(2, x0, width, REACH_X)
    range_y = legal_range(2, y0, height, REACH_Y)
    candidates = [
        (2 * coarse[0], 2 * coarse[1]),
        (left[0] >> 1, left[1] >> 1),
        (temporal[0] >> 1, temporal[1] >> 1),
    ]
    costs = {}
    centers = []
    for cx, cy in candidates:
        cx = clamp_center(cx, range_x)
        cy = clamp_center(cy, range_y)
        centers.append((cx, cy))
        for dy in range(cy - 1, cy + 2):
            for dx in range(cx - 1, cx + 2):
                costs[(dx, dy)] = position_cost(half_block, half_reference, 2, bx, dx, dy)
    half = best_position(costs)

    # fine
    range_x = legal_range(1, x0, width, REACH_X)
    range_y = legal_range(1, y0, height, REACH_Y)
    cx = clamp_center(2 * half[0], range_x)
    cy = clamp_center(2 * half[1], range_y)
    costs = {}
    for dy in range(cy - 1, cy + 2):
        for dx in range(cx - 1, cx + 2):
            costs[(dx, dy)] = position_cost(full_block, full_reference, 1, bx, dx, dy)
    final = best_position(costs)
    return final, costs[final], {"coarse": coarse, "centers": centers, "half": half}


# vector words

def vector_word(dx, dy, cost, frame_end=False, flash=False, no_motion=False):
    word = (dx & 0xFF) | (dy & 0xFF) << 8 | cost << 16
    if no_motion:
        word |= NO_MOTION
    if frame_end:
        word |= FRAME_END
    if flash:
        word |= FLASH
    return word


def edge_vectors(blocks_wide, blocks_high):
    count = blocks_wide * blocks_high
    return [vector_word(0, 0, 0, frame_end=(b == count - 1), no_motion=True) for b in range(count)]


class FrameResult:
    def __init__(self, vectors, costs, words, flash, restart, drop_temporal, winners):
        self.vectors = vectors
        self.costs = costs
        self.words = words
        self.flash = flash
        self.ref_hold = flash
        self.restart = restart
        self.drop_temporal = drop_temporal
        self.winners = winners

    @property
    def status(self):
        return int(self.flash) | int(self.ref_hold) << 1


class Core:
    def __init__(self):
        self.field = {}
        self.size = None
        self.pending_restart = True
        self.previous_flash = False
        self.frame_index = 0
        self.cost_average = 0
        self.luma_average = 0
        self.previous_luma = 0

    def restart(self):
        self.pending_restart = True

    def run_frame(self, ref, tiles, blocks_wide, blocks_high, threshold, flash_cost, flash_luma):
        ref = np.asarray(ref, dtype=np.uint32)
        tiles = np.asarray(tiles, dtype=np.uint32)
        assert len(ref) == COLUMN_WORDS * BLOCK * blocks_wide * blocks_high
        assert len(tiles) == TILE_WORDS * blocks_wide * blocks_high

        restart = self.pending_restart or self.size != (blocks_wide, blocks_high)
        drop_temporal = restart or self.previous_flash
        self.pending_restart = False
        self.size = (blocks_wide, blocks_high)
        if restart:
            self.frame_index = 0

        row_words = COLUMN_WORDS * BLOCK * blocks_wide
        vectors = []
        costs = []
        winners = []
        luma = 0
        for by in range(blocks_high):
            references = reference_codes(ref[by * row_words:(by + 1) * row_words], blocks_wide, threshold)
            left = (0, 0)
            for bx in range(blocks_wide):
                b = blocks_wide * by + bx
                words = tiles[b * TILE_WORDS:(b + 1) * TILE_WORDS]
                blocks = block_codes(words, threshold)
                luma += central_luma(words)

                # field entry read before this block's own vector overwrites it
                if drop_temporal:
                    temporal = (0, 0)
                else:
                    entry = self.field.get(b, 0)
                    temporal = (signed8(entry), signed8(entry >> 8))
                final, cost, winner = search_block(blocks, references, bx, by, blocks_wide, blocks_high, left, temporal)
                self.field[b] = (final[0] & 0xFF) | (final[1] & 0xFF) << 8
                left = final
                vectors.append(final)
                costs.append(cost)
                winner["temporal"] = temporal
                winners.append(winner)

        flash = self.classify(sum(costs), luma, blocks_wide * blocks_high, flash_cost, flash_luma)
        self.previous_flash = flash

        count = blocks_wide * blocks_high
        words = [vector_word(dx, dy, cost, frame_end=(b == count - 1), flash=(flash and b == count - 1))
                 for b, ((dx, dy), cost) in enumerate(zip(vectors, costs))]
        return FrameResult(vectors, costs, words, flash, restart, drop_temporal, winners)

    def classify(self, cost_sum, luma_sum, blocks, flash_cost, flash_luma):
        cost_floor = flash_cost * blocks
        luma_floor = 256 * flash_luma * blocks
        # y' is taken from the frame before in time, a flagged one too, not from the held reference
        change = abs(luma_sum - self.previous_luma)
        flash = False
        if self.frame_index == 0:
            self.cost_average = cost_sum
        elif self.frame_index == 1:
            self.luma_average = change
            self.cost_average += (cost_sum - self.cost_average) >> 2
        else:
            flash = cost_sum > 2 * self.cost_average + cost_floor and change > 2 * self.luma_average + luma_floor
            self.cost_average += (cost_sum - self.cost_average) >> 2
            self.luma_average += (change - self.luma_average) >> 2
        self.previous_luma = luma_sum
        self.frame_index += 1
        return flash
