import itertools
import math
import sys

BLOCK_PERIOD = 240
SEARCH_BOUND = 216
FRAME_BOUND = 2_000_000
VECTOR_LATENCY = 700
STATUS_LATENCY = 300
COLUMN_WORDS = 14
TILE_WORDS = 144
VECTORS_OWED = 3

# cycles from a tile's last word to its search start, and from a column's last word to its codes in the rings
SEARCH_START = 8
ENCODE_DELAY = 6

# cycles from a search start to the first reference word let in by the ring slots that the search frees,
# from a frame's strobe to the next frame's first reference word, and from the row-end flush line to the
# next row's first word
RING_FREE = 207
STROBE_GAP = 3
FLUSH_GAP = 3

FULL_RING = 84
HALF_RING = 42
QUARTER_RING = 20
LANE_ROWS = 4
LANES_PER_ROW = 18

# the scheduler's timeline, in cycles after block_start: first read, reads, winner ready
COARSE = (1, 48, 58)
HALF = (57, 60, 129)
FINE = (132, 72, 213)
VECTOR_READY = 214

# a half row gives each candidate two cycles on both ports of both half macros
HALF_ROW_CYCLES = 6
HALF_CANDIDATE_CYCLES = 2


# ring slots

def full_location(row, slot):
    pair = slot // 2
    macro = (pair + row) % 4
    if pair < 40:
        return macro, 10 * row + pair // 4
    return macro, 480 + 12 * (pair - 40) + row // 4


def half_location(row, slot):
    pair = slot // 2
    macro = (pair + row) % 2
    if pair < 20:
        return macro, 10 * row + pair // 2
    return macro, 240 + row // 2


def quarter_location(row, slot):
    return 0, 10 * row + slot // 2


def check_ring_maps():
    for location, rows, slots, macros, depth in (
        (full_location, 48, FULL_RING, 4, 512),
        (half_location, 24, HALF_RING, 2, 256),
        (quarter_location, 12, QUARTER_RING, 1, 256),
    ):
        words = set()
        for row in range(rows):
            for slot in range(0, slots, 2):
                macro, address = location(row, slot)
                if not (0 <= macro < macros and 0 <= address < depth) or (macro, address) in words:
                    return False
                words.add((macro, address))
    return True


def words_by_macro(location, ring, row, first, count):
    words = {location(row, (first + j) % ring) for j in range(count)}
    macros = {}
    for macro, _ in words:
        macros[macro] = macros.get(macro, 0) + 1
    return macros


# passes of one block

def coarse_rows(block):
    steps = []
    for row in range(12):
        macros = words_by_macro(quarter_location, QUARTER_RING, row, 4 * block - 6, 16)
        ports = math.ceil(max(macros.values()) / 2)
        dy_indices = [d for d in range(9) if 0 <= row - d <= 3]
        lanes = math.ceil(len(dy_indices) * 13 * 4 / (LANE_ROWS * 13))
        current = math.ceil(2 * len(dy_indices) / 2)
        steps.append(max(ports, lanes, current))
    return steps


def half_rows(block, centers):
    steps = []
    for k in range(10):
        step = 0
        for cx, cy in centers:
            counts = words_by_macro(half_location, HALF_RING, cy + 7 + k, 8 * block + cx - 1, 10)
            step += max(HALF_CANDIDATE_CYCLES, math.ceil(max(counts.values()) / 2))
        steps.append(max(step, HALF_ROW_CYCLES))
    return steps


def fine_rows(block, center):
    cx, cy = center
    steps = []
    for k in range(18):
        macros = words_by_macro(full_location, FULL_RING, cy + 15 + k, 16 * block + cx - 1, 18)

        # full macros are read on port A alone, since port B takes the stream's code writes
        ports = max(macros.values())
        lanes = math.ceil(9 * 16 / (2 * LANES_PER_ROW))

        # a current row of 8 words from the searched tile buffer's two ports
        current = math.ceil(8 / 2)
        steps.append(max(ports, lanes, current))
    return steps


def block_schedule(block, centers, fine_center):
    coarse = sum(coarse_rows(block))
    half = sum(half_rows(block, centers))
    fine = sum(fine_rows(block, fine_center))
    return coarse, half, fine


def worst_coarse_row():
    return max(max(coarse_rows(block)) for block in range(QUARTER_RING))


def worst_fine_row():
    worst = 0
    for phase in range(0, FULL_RING, 4):
        for cx in range(-23, 24):
            for row in range(4):
                macros = words_by_macro(full_location, FULL_RING, row + 15, phase + cx - 1, 18)
                worst = max(worst, max(macros.values()))
    return max(worst, math.ceil(8 / 2))


def worst_half_pass():
    # a span's words per macro depend only on its first slot and its row's parity, which flips every row
    pattern = {}
    for start in range(HALF_RING):
        for parity in range(2):
            macros = words_by_macro(half_location, HALF_RING, parity, start, 10)
            pattern[(start, parity)] = (macros.get(0, 0), macros.get(1, 0))

    # one candidate alone: the most words that one macro gives it in a row
    candidate = max(max(words) for words in pattern.values())

    # three candidates sharing the ports of a row, as a five-cycle row would need
    shared = 0
    choices = list(itertools.product(range(-11, 12), range(2)))
    for phase in range(0, HALF_RING, 2):
        for candidates in itertools.combinations_with_replacement(choices, 3):
            words = [pattern[((phase + cx - 1) % HALF_RING, parity)] for cx, parity in candidates]
            shared = max(shared, math.ceil(max(sum(w[0] for w in words), sum(w[1] for w in words)) / 2))
    return candidate, shared


# frame at full rate

def simulate(blocks_wide, blocks_high, frames, ring=FULL_RING, search=210):
    width = 16 * blocks_wide
    blocks = blocks_wide * blocks_high
    last_word = []
    search_end = []
    released = []
    strobe = []
    column_in = {}
    stream = {"free": 0, "frame": 0, "row": 0, "column": 0}

    def allowed(count):
        # every code write of the column lands in a slot that block m no longer reads
        oldest = math.ceil((count - ring + 24) / 16)
        if oldest <= 0:
            return 0
        return released[oldest - 1]

    def advance():
        frame = stream["frame"]
        row = stream["row"]
        column = stream["column"]
        start = stream["free"]
        if column == 0 and row == 0 and frame > 0:
            start = max(start, strobe[frame - 1] + STROBE_GAP)

        # the core makes the four replicated right-edge columns itself and codes them as one
        # flush line, which takes no stream words but a column's cycles
        if column == width:
            column_in[(frame, row, column)] = start + COLUMN_WORDS
            stream["free"] = start + COLUMN_WORDS + FLUSH_GAP
            stream["column"] = 0
            stream["row"] += 1
            if stream["row"] == blocks_high:
                stream["row"] = 0
                stream["frame"] += 1
            return

        # the row's last column is let in with its flush line
        reach = width + 3 if column == width - 1 else column
        start = max(start, allowed((frame * blocks_high + row) * width + reach))
        stream["free"] = start + COLUMN_WORDS
        column_in[(frame, row, column)] = start + COLUMN_WORDS
        stream["column"] += 1

    def columns_in(frame, row, last):
        while (frame, row, last) not in column_in:
            advance()
        return column_in[(frame, row, last)]

    for n in range(frames * blocks):
        frame, index = divmod(n, blocks)
        by, bx = divmod(index, blocks_wide)
        needed = min(16 * bx + 43, width - 1)
        if needed == width - 1:
            needed = width
        earliest = columns_in(frame, by, needed) + ENCODE_DELAY
        if n > 0:
            earliest = max(earliest, last_word[n - 1] + BLOCK_PERIOD, last_word[n - 1] + TILE_WORDS)
        if n >= 2:
            earliest = max(earliest, search_end[n - 2] + TILE_WORDS - 1)
        if n >= VECTORS_OWED:
            earliest = max(earliest, last_word[n - VECTORS_OWED] + VECTOR_LATENCY)
        last_word.append(earliest)
        start = earliest + SEARCH_START
        if n > 0:
            start = max(start, search_end[n - 1])
        search_end.append(start + search)
        released.append(start + RING_FREE)
        if index == blocks - 1:
            strobe.append(earliest + STATUS_LATENCY)
    return last_word, search_end, strobe


def frame_figures(blocks_wide, blocks_high, ring=FULL_RING, search=210):
    last_word, search_end, strobe = simulate(blocks_wide, blocks_high, 3, ring, search)
    blocks = blocks_wide * blocks_high
    within = 0
    row_start = 0
    for n in range(1, len(last_word)):
        interval = last_word[n] - last_word[n - 1]
        if n % blocks_wide > 0:
            within = max(within, interval)
        elif n % blocks > 0:
            row_start = max(row_start, interval)
    return {
        "within": within,
        "row_start": row_start,
        "frame": strobe[-1] - strobe[-2],
        "ready": max(end - word for end, word in zip(search_end, last_word)),
    }


def main():
    failures = []
    if not check_ring_maps():
        failures.append("ring address maps")

    coarse, half, fine = block_schedule(100, [(0, 0)] * 3, (0, 0))
    print(f"block schedule: coarse reads {coarse} (winner at {COARSE[2]}), half reads {half} (winner at {HALF[2]}), "
          f"fine reads {fine} (winner at {FINE[2]}), vector in the output stage at {VECTOR_READY}")
    if (coarse, half, fine) != (COARSE[1], HALF[1], FINE[1]):
        failures.append("nominal block schedule")
    if not (COARSE[0] + COARSE[1] <= HALF[0] + HALF[1] and HALF[2] <= FINE[0] and FINE[2] < VECTOR_READY):
        failures.append("pass order")

    coarse_row = worst_coarse_row()
    fine_row = worst_fine_row()
    candidate_words, shared_row = worst_half_pass()
    candidate_cycles = math.ceil(candidate_words / 2)
    print(f"longest rows with port accounting: coarse {coarse_row}, half {candidate_cycles} a candidate "
          f"({candidate_words} words from one macro), fine {fine_row} cycles")
    print(f"half rows shared by three candidates would need up to {shared_row} cycles, so each candidate "
          f"gets {HALF_CANDIDATE_CYCLES} cycles and a row {HALF_ROW_CYCLES}")
    if coarse_row > COARSE[1] // 12 or candidate_cycles > HALF_CANDIDATE_CYCLES or fine_row > FINE[1] // 18:
        failures.append("a row does not fit its cycles")
    print(f"cycles a block: {VECTOR_READY} (bound {SEARCH_BOUND})")
    if VECTOR_READY > SEARCH_BOUND:
        failures.append(f"block schedule {VECTOR_READY} > {SEARCH_BOUND}")

    figures = frame_figures(120, 68, search=VECTOR_READY)
    print(f"1920x1088: longest interval between vectors within a row {figures['within']}, "
          f"row-start interval {figures['row_start']}, vector ready {figures['ready']} cycles after its tile")
    print(f"frame time {figures['frame']} cycles (bound {FRAME_BOUND})")
    if figures["within"] != BLOCK_PERIOD:
        failures.append("interval within a row")
    if figures["row_start"] != BLOCK_PERIOD:
        failures.append("interval at row starts")

    # every width, three block rows
    longest = max(max(frame_figures(wide, 3, search=VECTOR_READY)[key] for key in ("within", "row_start"))
                  for wide in range(2, 121))
    print(f"frames 2 to 120 blocks wide and 3 high: longest interval between vectors within a frame {longest}")
    if longest != BLOCK_PERIOD:
        failures.append("interval in narrow frames")
    if figures["frame"] > FRAME_BOUND:
        failures.append("frame time")
    if figures["ready"] > VECTOR_LATENCY - 2:
        failures.append("vector ready")

    narrow = frame_figures(120, 68, ring=80, search=VECTOR_READY)
    print(f"ring of 84 columns {figures['frame']} cycles a frame and {figures['within']} a block, "
          f"ring of 80 columns {narrow['frame']} and {narrow['within']}")
    if narrow["frame"] <= figures["frame"]:
        failures.append("ring comparison")

    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
