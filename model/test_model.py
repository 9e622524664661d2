"""Hand-worked checks of the reference model."""

import sys
import traceback

from dtwa_model import QueueEntry, insert_entry, run_tile

DEFAULTS = {"sweeps": 4, "window": 48, "floors": [40, 20, 10, 1]}
FULL_ROW = (1 << 64) - 1


def mask_of(pixels):
    rows = [0] * 64
    for row, col in pixels:
        rows[row] |= 1 << col
    return rows


def rectangle(top, left, bottom, right):
    return {(row, col) for row in range(top, bottom + 1) for col in range(left, right + 1)}


def labelled(result):
    return {(row, col) for row in range(64) for col in range(64) if result.label[row][col]}


def test_empty_tile():
    result = run_tile([0] * 64, DEFAULTS)
    assert result.seeds == []
    assert result.unlabelled == 0
    assert result.beats == [0] * 512


def test_lone_pixel():
    result = run_tile(mask_of([(20, 30)]), DEFAULTS)
    assert result.d1[20][30] == 5
    assert result.d[20][30] == 5
    assert result.seeds == [(1, 20, 30)]
    assert result.unlabelled == 0

    # pixel 6 of beat 20 * 8 + 3
    expected = [0] * 512
    expected[163] = 0x0105 << 96
    assert result.beats == expected


def test_full_tile():
    result = run_tile([FULL_ROW] * 64, DEFAULTS)
    assert all(value == 255 for line in result.d for value in line)
    assert result.seeds == [(1, 0, 0)]
    assert len(labelled(result)) == 4096
    assert all(beat == int("01ff" * 8, 16) for beat in result.beats)


def test_chamfer_weights_forward():
    rows = [FULL_ROW] * 64
    rows[0] = FULL_ROW - 1
    d = run_tile(rows, DEFAULTS).d
    assert d[0][1] == 5
    assert d[1][1] == 7
    assert d[1][2] == 11
    assert d[2][1] == 11
    assert d[2][2] == 14
    assert d[2][4] == 22
    assert d[0][50] == 250
    assert d[0][51] == 255
    assert d[0][52] == 255
    assert d[63][63] == 255


def test_chamfer_backward_reach():
    rows = [FULL_ROW] * 64
    rows[63] = FULL_ROW >> 1
    result = run_tile(rows, DEFAULTS)
    assert result.d1[63][62] == 255
    assert result.d[63][62] == 5
    assert result.d[62][61] == 11
    assert result.d[60][60] == 21
    assert result.d[63][0] == 255


def test_three_wide_bar():
    pixels = rectangle(10, 5, 12, 30)
    result = run_tile(mask_of(pixels), DEFAULTS)
    assert [result.d[11][col] for col in range(4, 32)] == [0, 5] + [10] * 24 + [5, 0]
    assert all(result.d[10][col] == 5 and result.d[12][col] == 5 for col in range(5, 31))
    assert result.seeds == [(1, 11, 6)]

    # sweep 2 labels the middle row, sweep 3 and its drain the rest
    assert result.pushes[2] == []
    assert [(entry.row, entry.group) for entry in result.drained[3]] == [(12, 1), (11, 1), (12, 0)]
    assert labelled(result) == pixels
    assert result.unlabelled == 0


def test_three_wide_bar_short_window():
    pixels = rectangle(10, 5, 12, 30)
    result = run_tile(mask_of(pixels), dict(DEFAULTS, window=16))
    assert [(entry.row, entry.group) for entry in result.drained[3]] == [(12, 1), (11, 1)]
    assert pixels - labelled(result) == {(12, col) for col in range(5, 16)}
    assert result.unlabelled == 11


def test_three_wide_bar_two_sweeps():
    pixels = rectangle(10, 5, 12, 30)
    result = run_tile(mask_of(pixels), dict(DEFAULTS, sweeps=2))
    assert labelled(result) == {(11, 6)}
    assert result.unlabelled == len(pixels) - 1


def test_entry_resolves_together():
    pixels = rectangle(10, 5, 12, 20) | {(12, 21), (12, 22)}
    result = run_tile(mask_of(pixels), DEFAULTS)
    assert [(entry.row, entry.group) for entry in result.drained[3]] == [(12, 1), (11, 1), (12, 0)]
    assert pixels - labelled(result) == {(12, 21), (12, 22)}


def test_seed_numbering_order():
    result = run_tile(mask_of([(4, 60), (20, 3), (40, 36), (40, 33)]), DEFAULTS)
    assert result.seeds == [(1, 40, 33), (2, 40, 36), (3, 20, 3), (4, 4, 60)]


def test_seed_overflow_on_lattice():
    pixels = [(row, col) for row in range(64) for col in range(64) if col % 5 == 2 * row % 5]
    result = run_tile(mask_of(pixels), DEFAULTS)
    assert len(result.seeds) == 819
    assert result.seed_overflow == 756
    assert result.seeds[:4] == [(1, 63, 51), (2, 63, 56), (3, 63, 61), (4, 62, 49)]
    assert sorted(value for line in result.label for value in line if value) == list(range(1, 64))
    assert result.unlabelled == 756


def test_raster_push_order():
    pixels = [(row, col) for row in range(64) for col in range(64) if col % 5 == 2 * row % 5]
    result = run_tile(mask_of(pixels), dict(DEFAULTS, floors=[1, 1, 1, 1]))
    assert [(entry.row, entry.group) for entry in result.drain_lists[0]] == [
        (0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (0, 1), (6, 0)]


def test_neck_between_squares():
    pixels = rectangle(10, 10, 12, 12) | {(11, 13)} | rectangle(10, 14, 12, 16)
    result = run_tile(mask_of(pixels), DEFAULTS)
    assert [result.d[11][col] for col in range(10, 17)] == [5, 10, 7, 5, 7, 10, 5]
    assert result.seeds == [(1, 11, 11), (2, 11, 15)]

    # one entry of level 7 ahead of three of level 5 in push order
    assert [(entry.row, entry.group, entry.level) for entry in result.drain_lists[3]] == [
        (11, 0, 7), (12, 1, 5), (11, 1, 5), (12, 0, 5)]

    # group 1 pixels see no label across the group edge
    first = {(row, col) for row, col in pixels if col <= 12}
    second = {(row, col) for row, col in pixels if col >= 13} - {(12, 16)}
    assert {pixel for pixel in pixels if result.label[pixel[0]][pixel[1]] == 1} == first
    assert {pixel for pixel in pixels if result.label[pixel[0]][pixel[1]] == 2} == second
    assert result.unlabelled == 1

    flagged = {(row, col) for row in range(64) for col in range(64) if result.flag[row][col]}
    assert flagged == {(11, 12), (11, 13)}
    assert result.beats[89] >> 64 & 0xffffffff == 0x4205_4107


def test_first_among_equals():
    pixels = [(5, 5), (5, 7), (6, 6)]
    raster = run_tile(mask_of(pixels), dict(DEFAULTS, floors=[1, 1, 1, 1]))
    assert raster.seeds == [(1, 5, 5), (2, 5, 7)]
    assert raster.pushes[0] == []
    assert raster.label[6][6] == 1

    drained = run_tile(mask_of(pixels), DEFAULTS)
    assert drained.drained[3] == [QueueEntry(6, 0, 1 << 6, 5)]
    assert drained.label[6][6] == 1


def test_reverse_priority():
    pixels = rectangle(8, 4, 10, 6) | rectangle(8, 8, 10, 10) | {(6, 6), (7, 7)}
    result = run_tile(mask_of(pixels), {"sweeps": 2, "window": 0, "floors": [11, 1, 0, 0]})
    assert result.seeds == [(1, 9, 5), (2, 9, 9), (3, 6, 6)]
    assert result.label[8][6] == 1
    assert result.label[8][8] == 2
    assert result.label[7][7] == 2


def test_floor_zero_leaves_background():
    pixels = rectangle(10, 10, 12, 12) | {(11, 13)} | rectangle(10, 14, 12, 16)
    result = run_tile(mask_of(pixels), dict(DEFAULTS, floors=[0, 0, 0, 0]))
    assert labelled(result) <= pixels


def test_sweeps_above_four():
    rows = mask_of(rectangle(3, 3, 40, 9) | rectangle(20, 5, 50, 60))
    four = run_tile(rows, DEFAULTS)
    seven = run_tile(rows, dict(DEFAULTS, sweeps=7))
    assert len(seven.pushes) == 4
    assert seven.beats == four.beats


def test_pending_groups():
    result = run_tile(mask_of(rectangle(10, 10, 14, 14)), {"sweeps": 1, "window": 0, "floors": [1, 1, 1, 1]})
    assert result.seeds == [(1, 12, 12)]
    assert result.pushes[0] == [
        QueueEntry(10, 0, 0x7c00, 5), QueueEntry(11, 0, 0x7c00, 10),
        QueueEntry(12, 0, 0x0c00, 10), QueueEntry(13, 0, 0x0400, 5)]
    assert [entry.row for entry in result.drain_lists[0]] == [11, 12, 10, 13]
    assert result.drained[0] == []


def test_queue_list_order():
    listed = []
    for index, level in enumerate((3, 7, 5, 7, 9, 1, 5, 6, 2, 8, 4)):
        insert_entry(listed, QueueEntry(index, 0, 1, level))
    assert [entry.row for entry in listed] == [4, 9, 1, 3, 7, 2, 6, 10]


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=-1)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
