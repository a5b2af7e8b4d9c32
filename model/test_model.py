import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import schedule
from gen_cases import CASES, generate, texture
from unadilla_model import (
    Core,
    best_position,
    clamp_center,
    legal_range,
    reference_words,
    tile_words,
)


def shifted(canvas, dx, dy, height, width, margin=40):
    return canvas[margin + dy:margin + dy + height, margin + dx:margin + dx + width]


def run_sequence(pictures, blocks_wide, blocks_high, threshold=4):
    # picture 0 is the first reference, later ones follow the controller's hold rule
    core = Core()
    results = []
    for k in range(1, len(pictures)):
        reference = k - 1
        if results and results[-1].ref_hold:
            reference = k - 2
        results.append(core.run_frame(reference_words(pictures[reference]), tile_words(pictures[k]),
                                      blocks_wide, blocks_high, threshold, 16, 4))
    return results


@pytest.mark.parametrize("vector", [(-7, 5), (13, -9), (-24, -16), (20, 12), (0, 0)])
def test_shift_gives_vector(vector):
    dx, dy = vector
    blocks_wide, blocks_high = 7, 5
    height, width = 16 * blocks_high, 16 * blocks_wide
    canvas = texture(5, height + 80, width + 80)
    reference = shifted(canvas, 0, 0, height, width)
    current = shifted(canvas, dx, dy, height, width)
    result = Core().run_frame(reference_words(reference), tile_words(current), blocks_wide, blocks_high, 4, 16, 4)

    checked = 0
    for by in range(blocks_high):
        for bx in range(blocks_wide):
            x0, y0 = 16 * bx, 16 * by
            inside = min(x0, y0, x0 + dx, y0 + dy) >= 4 and max(x0, x0 + dx) <= width - 20 and \
                max(y0, y0 + dy) <= height - 20
            if inside:
                b = blocks_wide * by + bx
                assert result.vectors[b] == vector, (bx, by)
                assert result.costs[b] == 0, (bx, by)
                checked += 1
    assert checked >= 3


def test_flat_picture_ties_to_zero():
    picture = np.full((48, 80), 117, dtype=np.uint8)
    result = Core().run_frame(reference_words(picture), tile_words(picture), 5, 3, 0, 16, 4)
    assert result.vectors == [(0, 0)] * 15
    assert result.costs == [0] * 15
    for winner in result.winners:
        assert winner["coarse"] == (0, 0)
        assert winner["half"] == (0, 0)


def test_tie_order():
    assert best_position({(3, 3): 1, (0, 0): 2}) == (3, 3)
    assert best_position({(1, 0): 5, (0, 1): 5, (-1, 0): 5, (0, -1): 5, (1, 1): 5}) == (0, -1)
    assert best_position({(2, -1): 3, (-1, 2): 3, (1, -2): 3}) == (1, -2)
    assert best_position({(1, 0): 2, (-1, 0): 2}) == (-1, 0)


def test_clamps_at_frame_edges():
    assert legal_range(1, 0, 64, 24) == (0, 24)
    assert legal_range(1, 48, 64, 24) == (-24, 0)
    assert legal_range(4, 16, 64, 24) == (-4, 6)
    assert legal_range(2, 0, 32, 16) == (0, 8)
    assert clamp_center(-30, (-24, 0)) == -23
    assert clamp_center(5, (-24, 0)) == -1
    assert clamp_center(0, (0, 8)) == 1

    blocks_wide, blocks_high = 5, 3
    height, width = 48, 80
    canvas = texture(9, height + 80, width + 80)
    for dx, dy in ((-24, -16), (24, 16)):
        reference = shifted(canvas, 0, 0, height, width)
        current = shifted(canvas, dx, dy, height, width)
        result = Core().run_frame(reference_words(reference), tile_words(current), blocks_wide, blocks_high, 4, 16, 4)
        for b, (vx, vy) in enumerate(result.vectors):
            by, bx = divmod(b, blocks_wide)
            low_x, high_x = legal_range(1, 16 * bx, width, 24)
            low_y, high_y = legal_range(1, 16 * by, height, 16)
            assert low_x <= vx <= high_x and low_y <= vy <= high_y, (bx, by)
        assert result.vectors[0][0] >= 0 and result.vectors[0][1] >= 0
        assert result.vectors[-1][0] <= 0 and result.vectors[-1][1] <= 0


def still_sequence(frames, flash=None, cut=None):
    scene = texture(21, 32, 64)
    other = texture(22, 32, 64) // 2
    pictures = []
    for k in range(frames):
        picture = (other if cut is not None and k >= cut else scene).astype(np.int64)
        if k == flash:
            picture = picture * 20 // 16 + 50
        pictures.append(np.clip(picture, 0, 255).astype(np.uint8))
    return pictures


def test_flash_flags_only_the_flash_frame():
    results = run_sequence(still_sequence(7, flash=4), 4, 2)
    flags = [result.flash for result in results]
    assert flags == [False, False, False, True, False, False]
    assert results[3].words[-1] >> 31 == 1
    assert results[4].drop_temporal and not results[5].drop_temporal
    assert results[3].status == 3 and results[4].status == 0


def test_lasting_scene_change_flags_at_most_its_first_frame():
    results = run_sequence(still_sequence(9, cut=4), 4, 2)
    flags = [result.flash for result in results]
    assert flags[3]
    assert not any(flags[4:])


def test_restart_starts_the_count_again():
    pictures = still_sequence(6, flash=4)
    core = Core()
    results = []
    for k in range(1, 6):
        if k == 3:
            core.restart()
        results.append(core.run_frame(reference_words(pictures[k - 1]), tile_words(pictures[k]), 4, 2, 4, 16, 4))
    assert [result.restart for result in results] == [True, False, True, False, False]
    assert [result.flash for result in results] == [False] * 5


def test_block_schedule():
    assert schedule.block_schedule(100, [(0, 0)] * 3, (0, 0)) == (48, 60, 72)
    assert schedule.check_ring_maps()
    assert schedule.worst_coarse_row() == 4
    assert schedule.worst_fine_row() == 4
    assert schedule.VECTOR_READY <= schedule.SEARCH_BOUND


def test_half_ring_wrap_needs_six_cycles():
    straddle = schedule.words_by_macro(schedule.half_location, schedule.HALF_RING, 0, 37, 10)
    inside = schedule.words_by_macro(schedule.half_location, schedule.HALF_RING, 0, 11, 10)
    assert sorted(straddle.values()) == [2, 4]
    assert sorted(inside.values()) == [3, 3]
    candidate_words, shared_row = schedule.worst_half_pass()
    assert candidate_words == 4
    assert shared_row == 6


def test_frame_time():
    figures = schedule.frame_figures(120, 68, search=schedule.VECTOR_READY)
    assert figures["within"] == 240
    assert figures["frame"] <= 2_000_000
    assert figures["ready"] < 698
    narrow = schedule.frame_figures(120, 68, ring=80, search=schedule.VECTOR_READY)
    assert narrow["frame"] > 2_000_000
    assert narrow["within"] > 240


def test_cases_match_generator():
    outputs, text, _ = generate()
    assert (CASES / "README.rst").read_text() == text
    for name, files in outputs.items():
        for file_name, content in files.items():
            assert (CASES / name / file_name).read_text() == content, (name, file_name)
