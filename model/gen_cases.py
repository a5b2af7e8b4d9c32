import pathlib
import sys

import numpy as np

from unadilla_model import Core, edge_vectors, reference_words, tile_words

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

CORE_OWNS = 1
RESTART = 2
DROP_TEMPORAL = 4


# pictures

def binomial(array):
    array = array[:-2] + 2 * array[1:-1] + array[2:]
    return (array[:, :-2] + 2 * array[:, 1:-1] + array[:, 2:]) >> 4


def texture(seed, height, width, flat=None):
    rng = np.random.default_rng(seed)
    fine = binomial(rng.integers(0, 256, size=(height + 2, width + 2), dtype=np.int64))

    coarse = rng.integers(-40, 41, size=(height // 4 + 4, width // 4 + 4), dtype=np.int64)
    coarse = binomial(binomial(np.repeat(np.repeat(coarse, 4, axis=0), 4, axis=1)))
    picture = fine + coarse[:height, :width]

    # smooth discs
    rows, columns = np.mgrid[0:height, 0:width]
    for _ in range(6):
        y = int(rng.integers(0, height))
        x = int(rng.integers(0, width))
        radius = int(rng.integers(8, 40))
        amplitude = int(rng.integers(-70, 71))
        inside = radius * radius - (rows - y) ** 2 - (columns - x) ** 2
        picture += amplitude * np.clip(inside, 0, 4 * radius) // (4 * radius)

    # a flat patch has all codes zero, so every position ties
    if flat is not None:
        top, left, size = flat
        picture[top:top + size, left:left + size] = 96
    return np.clip(picture, 0, 255).astype(np.uint8)


# picture t at (x, y) shows picture t-1 at (x + dx, y + dy), from picture -1 on
def offsets(vectors):
    result = [(0, 0)]
    for dx, dy in vectors:
        x, y = result[-1]
        result.append((x + dx, y + dy))
    return result


def margin_for(vectors):
    return max(max(abs(x), abs(y)) for x, y in offsets(vectors)) + 8


class Pan:
    def __init__(self, seed, height, width, vectors, flat=None):
        self.margin = margin_for(vectors)
        self.canvas = texture(seed, height + 2 * self.margin, width + 2 * self.margin, flat)
        self.offsets = offsets(vectors)

    def view(self, t, height, width, top=0, left=0):
        x, y = self.offsets[t + 1]
        row = self.margin + y + top
        column = self.margin + x + left
        return self.canvas[row:row + height, column:column + width].astype(np.int64)


class Scene:
    def __init__(self, background):
        self.background = background
        self.sprites = []
        self.bands = []
        self.effects = {}
        self.cuts = []

    def picture(self, t, height, width):
        scene = self
        for start, later in self.cuts:
            if t >= start:
                scene = later
        picture = scene.layers(t, height, width)
        if t in self.effects:
            gain, lift = self.effects[t]
            picture = picture * gain // 16 + lift
        return np.clip(picture, 0, 255).astype(np.uint8)

    def layers(self, t, height, width):
        picture = self.background.view(t, height, width)

        for left, right, pan in self.bands:
            picture[:, left:right] = pan.view(t, height, right - left, left=left)

        rows, columns = np.mgrid[0:height, 0:width]
        for pan, center, radius in self.sprites:
            x, y = pan.offsets[t + 1]
            cy = center[1] - y
            cx = center[0] - x
            inside = (rows - cy) ** 2 + (columns - cx) ** 2 <= radius * radius
            picture[inside] = pan.view(t, height, width)[inside]
        return picture


# cases

class Frame:
    def __init__(self, size, owner="c", event=None, threshold=4, flash_cost=16, flash_luma=4, cut=False):
        self.blocks_wide, self.blocks_high = size
        self.core = owner == "c"
        self.event = event
        self.threshold = threshold
        self.flash_cost = flash_cost
        self.flash_luma = flash_luma
        self.cut = cut


def frames(size, owners, **settings):
    result = []
    for owner in owners:
        event = None
        if owner.endswith("R"):
            event = "restart"
            owner = owner[0]
        result.append(Frame(size, owner, event, **settings))
    return result


# textured everywhere, so that every block's search works on busy codes
def case_workload():
    vectors = [(3, -2), (5, -1), (2, 3), (-4, 2), (6, -3)]
    scene = Scene(Pan(11, 64, 160, vectors))
    scene.sprites.append((Pan(12, 64, 160, [(-9, 5), (-11, 4), (-8, 6), (-10, -3), (-7, 5)]), (80, 34), 15))
    return scene, frames((10, 4), ["cR", "c", "c", "c", "c"])


def case_reset_clk():
    scene = Scene(Pan(21, 32, 64, [(4, -3), (-6, 2), (5, 5), (-2, -7)]))
    sequence = frames((4, 2), ["cR", "c", "cR", "c"])
    sequence[1].cut = True
    return scene, sequence


# the edge stage's small frames between frames 2 and 3 each end with the frame done that the
# bench's presetn sweep places presetn after, for three pclk phases of seven frames
EVENT_FRAMES = 21


def case_reset_apb():
    scene = Scene(Pan(31, 32, 64, [(2, 1), (-3, 4), (6, -2)] + [(0, 0)] * EVENT_FRAMES + [(-1, -5)]))
    settings = {"threshold": 6, "flash_cost": 12, "flash_luma": 3}
    return scene, (frames((4, 2), ["cR", "c", "e"], **settings) + frames((2, 2), ["e"] * EVENT_FRAMES) +
                   frames((4, 2), ["cR"], **settings))


def case_backpressure():
    scene = Scene(Pan(41, 32, 64, [(7, 3), (-5, -6), (10, 1)], flat=(8, 36, 20)))
    return scene, frames((4, 2), ["cR", "c", "c"], threshold=5)


def case_geometry_small():
    scene = Scene(Pan(51, 32, 48, [(12, 9), (-14, -10), (18, 12), (-20, -14), (22, 15), (0, 0), (0, 0)]))
    sequence = frames((2, 2), ["cR", "c", "c"]) + frames((3, 2), ["cR", "c"], threshold=3)

    # the size change alone restarts the core
    sequence[3].event = None

    # two uniform frames, so that every position of the second ties and the clamps at
    # the bottom and right edges decide the vectors; the luma floor keeps them from
    # being taken for a flash
    sequence += frames((3, 2), ["c", "c"], threshold=3, flash_luma=255)
    scene.effects[5] = (0, 96)
    scene.effects[6] = (0, 96)
    return scene, sequence


def case_geometry_wide():
    scene = Scene(Pan(61, 32, 1920, [(6, -4), (-5, 3)]))
    return scene, frames((120, 2), ["cR", "c"])


def case_geometry_tall():
    scene = Scene(Pan(71, 1088, 32, [(-5, 7)]))
    return scene, frames((2, 68), ["cR"], threshold=2)


def case_flash():
    still = [(0, 0)] * 8
    scene = Scene(Pan(81, 32, 64, still))
    scene.sprites.append((Pan(82, 32, 64, [(-3, 0)] * 8), (20, 9), 10))

    # bright flash with clipping, then a lasting and darker scene
    scene.effects[3] = (20, 50)
    cut = Scene(Pan(83, 32, 64, still * 2))
    cut.sprites.append((Pan(84, 32, 64, [(0, 2)] * 8 + [(0, -2)] * 7), (40, 20), 9))
    scene.cuts.append((6, cut))
    for t in (6, 7, 8, 9):
        scene.effects[t] = (8, 0)

    # after the size change, a fade in growing steps raises the luma average far above the
    # quiet frame 9 that set it, so the costly cut at its end, whose luma change is below
    # twice that average, is no flash. the sprite's way back keeps the canvas of frames 0 to 7.
    lift = 0
    for t, step in zip(range(10, 14), (20, 25, 30, 35)):
        lift += step
        scene.effects[t] = (8, lift)
    scene.cuts.append((14, Scene(Pan(85, 32, 48, still * 2))))
    scene.effects[14] = (16, 30)
    return scene, frames((4, 2), ["cR", "c", "c", "c", "c", "c", "c", "c"]) + frames((3, 2), ["c"] * 7)


def case_power():
    scene = Scene(Pan(91, 32, 48, [(3, 3), (-4, 2), (5, -3), (1, 1), (-6, -2)]))
    return scene, frames((3, 2), ["e", "cR", "c", "e", "cR"], threshold=3)


# the power case's frames, then six frames that presetn cuts between their two starts, three
# frames whose tiles run ahead of their reference in OFF with a fourth in ON, and 21 frames that
# start around the ON entry, each after a wake
def case_power_owners():
    steps = [(3, 3), (-4, 2), (5, -3), (1, 1), (-6, -2)]
    steps += [((5 * k) % 11 - 5, (3 * k) % 7 - 3) for k in range(31)]
    scene = Scene(Pan(92, 32, 48, steps))
    sequence = frames((3, 2), ["e", "cR", "c", "e", "cR"], threshold=3)
    sequence += frames((2, 2), ["cR"] * 6 + ["e", "e", "e", "cR"] + ["cR"] * 21)
    return scene, sequence


def case_bist():
    scene = Scene(Pan(101, 32, 48, [(4, -4), (-3, 6), (7, 2)]))
    return scene, frames((3, 2), ["cR", "cR", "c"], threshold=5)


def case_candidates_far():
    scene = Scene(Pan(111, 32, 96, [(0, 0), (0, 0), (0, 0)]))
    scene.bands.append((0, 32, Pan(112, 32, 96, [(18, 10), (-20, 8), (16, -12)])))
    scene.bands.append((32, 64, Pan(113, 32, 96, [(-18, -10), (20, -12), (-16, 12)])))
    scene.bands.append((64, 96, Pan(114, 32, 96, [(4, 14), (-6, -14), (22, 6)])))
    return scene, frames((6, 2), ["cR", "c", "c"])


# the narrow frames after the first three have a row start every second and fourth block
def case_edges():
    scene = Scene(Pan(121, 48, 80, [(2, -1), (-24, -16), (24, 16), (-20, 12), (16, -8)]))
    return scene, frames((5, 3), ["cR", "c", "c"]) + frames((2, 3), ["cR"]) + frames((4, 3), ["cR"])


CASE_TABLE = {
    "workload": case_workload,
    "reset_clk": case_reset_clk,
    "reset_apb": case_reset_apb,
    "backpressure": case_backpressure,
    "geometry_small": case_geometry_small,
    "geometry_wide": case_geometry_wide,
    "geometry_tall": case_geometry_tall,
    "flash": case_flash,
    "power": case_power,
    "power_owners": case_power_owners,
    "bist": case_bist,
    "candidates_far": case_candidates_far,
    "edges": case_edges,
}


def build(name):
    scene, sequence = CASE_TABLE[name]()
    core = Core()
    frame_words = [len(sequence)]
    ref = []
    tiles = []
    vectors = []
    status = []
    summary = []
    hold = [False] * len(sequence)

    for k, frame in enumerate(sequence):
        height = 16 * frame.blocks_high
        width = 16 * frame.blocks_wide

        # the controller holds the pre-flash frame as reference after a flagged strobe
        reference = k - 1
        if k > 0 and hold[k - 1]:
            reference = k - 2
        current_words = tile_words(scene.picture(k, height, width))
        reference_stream = reference_words(scene.picture(reference, height, width))

        flags = 0
        word = 0
        if frame.core:
            if frame.event:
                core.restart()
            result = core.run_frame(reference_stream, current_words, frame.blocks_wide, frame.blocks_high,
                                    frame.threshold, frame.flash_cost, frame.flash_luma)
            if result.restart != (frame.event is not None or k == 0 or
                                  (frame.blocks_wide, frame.blocks_high) !=
                                  (sequence[k - 1].blocks_wide, sequence[k - 1].blocks_high)):
                raise RuntimeError(f"{name} frame {k}: restart differs from the case table")
            flags = CORE_OWNS | RESTART * result.restart | DROP_TEMPORAL * result.drop_temporal
            words = result.words
            word = 0 if frame.cut else result.status
            hold[k] = result.ref_hold and not frame.cut
        else:
            words = edge_vectors(frame.blocks_wide, frame.blocks_high)

        frame_words += [
            frame.blocks_wide,
            frame.blocks_high,
            frame.threshold,
            frame.flash_cost | frame.flash_luma << 8,
            flags,
            sum(len(part) for part in ref),
            sum(len(part) for part in tiles),
            len(vectors),
        ]
        ref.append(reference_stream)
        tiles.append(current_words)
        vectors += words
        status.append(word)
        summary.append(("c" if frame.core else "e") + ("R" if flags & RESTART else "") +
                       ("D" if flags & DROP_TEMPORAL else "") + ("F" if word & 1 else ""))

    files = {
        "frames.hex": frame_words,
        "ref.hex": np.concatenate(ref).tolist(),
        "tile.hex": np.concatenate(tiles).tolist(),
        "mv.hex": vectors,
        "status.hex": status,
    }
    return files, summary, sequence


def hex_text(words):
    return "".join(f"{int(word) & 0xFFFFFFFF:08x}\n" for word in words)


RULE = "  ".join("=" * width for width in (20, 14, 8, 8, 8, 24))


def readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "These files are generated by ``model/gen_cases.py`` and must not be edited by",
        "hand. Run ``python3 model/gen_cases.py`` to write them again. Each case folder",
        "holds five files of 32-bit words, one word a line in eight hexadecimal digits,",
        "for ``$readmemh``.",
        "",
        "==============  ==============================================================",
        "file            contents",
        "==============  ==============================================================",
        "``frames.hex``  the frame count, then eight words for each frame, which are",
        "                blocks wide, blocks high, the threshold, ``flash_cost`` with",
        "                ``flash_luma`` in bits 15:8, the flags and the offsets of the",
        "                frame's first word in ``ref.hex``, ``tile.hex`` and ``mv.hex``",
        "``ref.hex``     reference stream words of all frames in order",
        "``tile.hex``    tile stream words of all frames in order",
        "``mv.hex``      expected ``mv_data`` words, one a block in raster order",
        "``status.hex``  one word a frame, bit 0 ``stat_flash`` and bit 1",
        "                ``stat_ref_hold`` with the frame's ``stat_frame_done``",
        "==============  ==============================================================",
        "",
        "Flag bit 0 is set when the core owns the frame, bit 1 when the frame is the",
        "first after a restart and bit 2 when its temporal candidate is dropped.",
        "",
        "The reference of frame k is frame k-1, or frame k-2 when frame k-1 raised",
        "``stat_ref_hold``. The first frame's reference is an extra picture made before",
        "it. A frame cut by a reset raises no strobe and has a zero status word.",
        "",
        "In the frames column, ``c`` is a frame that the core owns and ``e`` one that the",
        "edge stage owns. ``R`` marks a restart, ``D`` a dropped temporal candidate and",
        "``F`` a frame flagged as a flash.",
        "",
        "The ``workload`` pictures are textured everywhere, with no flat area, so that",
        "every block of its five frames is a full search on busy codes. The 2x2 frames",
        "of ``reset_apb`` go to the edge stage and only end in a frame done, one for",
        "each ``presetn`` of the bench's sweep. The last two frames of ``edges`` are 2",
        "and 4 blocks wide, so that row starts come every second and fourth block.",
        "",
        "The bench's run of each name plays that case, apart from the run ``power``,",
        "which plays ``power_owners``. The case ``power`` is kept for the power-cycle",
        "simulation, and ``power_owners`` starts with five frames of the same sizes and",
        "owners. Its last 21 frames start around the entry into ON, so the bench takes",
        "the owner of each from its first vector, and their vectors in ``mv.hex`` are",
        "those of the core.",
        "",
        RULE,
        f"{'case':<20}  {'blocks':<14}  {'ref':<8}  {'tile':<8}  {'vectors':<8}  frames",
        RULE,
    ]
    for name, blocks, ref, tile, vectors, marks in rows:
        lines.append(f"{'``' + name + '``':<20}  {blocks:<14}  {ref:<8}  {tile:<8}  {vectors:<8}  {marks}")
    lines.append(RULE)
    return "\n".join(lines) + "\n"


def generate():
    outputs = {}
    rows = []
    lines = []
    for name in CASE_TABLE:
        files, summary, sequence = build(name)
        outputs[name] = {file_name: hex_text(words) for file_name, words in files.items()}
        sizes = sorted({f"{frame.blocks_wide}x{frame.blocks_high}" for frame in sequence},
                       key=lambda size: [int(v) for v in size.split("x")])
        blocks = ", ".join(sizes)
        marks = " ".join(summary)
        rows.append((name, blocks, len(files["ref.hex"]), len(files["tile.hex"]), len(files["mv.hex"]), marks))
        lines.append(f"{name}: {blocks}, {len(sequence)} frames ({marks}), {len(files['ref.hex'])} reference words, "
                     f"{len(files['tile.hex'])} tile words, {len(files['mv.hex'])} vectors")
    return outputs, readme(rows), lines


def main():
    outputs, text, lines = generate()
    CASES.mkdir(parents=True, exist_ok=True)
    for name, files in outputs.items():
        folder = CASES / name
        folder.mkdir(exist_ok=True)
        for file_name, content in files.items():
            (folder / file_name).write_text(content)
    (CASES / "README.rst").write_text(text)
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
