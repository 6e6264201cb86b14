import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lanai_model as model  # noqa: E402
import make_cases  # noqa: E402


def expect_line(actual, expected):
    assert list(actual) == list(expected), f"got {list(actual)}, expected {list(expected)}"


def segment(line, count=4):
    return [list(line) for _ in range(count)]


# TABLES
def test_beta_table_ends():
    assert len(model.BETA_TABLE) == 52
    assert [model.BETA_TABLE[q] for q in (0, 15, 16, 28, 29, 51)] == [0, 0, 6, 18, 20, 64]


def test_tc_table_ends():
    assert len(model.TC_TABLE) == 54
    assert [model.TC_TABLE[q] for q in (0, 15, 16, 17, 18, 51, 53)] == [0, 0, 0, 0, 1, 20, 24]


def test_luma_parameters_clip_and_scale():
    assert model.luma_beta(51, 51, 6) == 64 * 4
    assert model.luma_beta(-12, -12, -6) == 0
    assert model.luma_beta(16, 16, 0) == 6 * 4
    assert model.luma_beta(15, 16, 0) == 6 * 4              # (15 + 16 + 1) >> 1 = 16
    assert model.luma_beta(15, 15, 0) == 0
    assert model.luma_tc(51, 51, 2, 6) == 24 * 4            # Q 65 clipped to 53
    assert model.luma_tc(51, 51, 1, 0) == 20 * 4
    assert model.luma_tc(-12, -12, 1, -6) == 0
    assert model.luma_tc(16, 17, 2, 0) == 1 * 4             # qPL 17, Q 19


def test_chroma_qp_mapping():
    expected = {29: 29, 30: 29, 31: 30, 32: 31, 33: 32, 34: 33, 35: 33, 36: 34, 37: 34,
                38: 35, 39: 35, 40: 36, 41: 36, 42: 37, 43: 37, 44: 38, 51: 45, -24: -24}
    assert {qpi: model.chroma_qp(qpi) for qpi in expected} == expected


def test_offsets_are_doubled():
    assert model.luma_beta(30, 30, 3) == 34 * 4              # Q 36
    assert model.luma_beta(30, 30, -2) == 16 * 4             # Q 26
    assert model.luma_tc(30, 30, 1, -2) == 1 * 4             # Q 26
    assert model.luma_tc(40, 40, 2, 1) == 9 * 4              # Q 44
    assert model.chroma_tc(37, 37, 0, 2) == 6 * 4            # QpC 34, Q 40


def test_chroma_tc():
    assert model.chroma_tc(37, 37, 3, 0) == 5 * 4            # qPi 40, QpC 36, Q 38
    assert model.chroma_tc(37, 37, -12, 0) == 2 * 4          # qPi 25, Q 27
    assert model.chroma_tc(-12, -12, -12, 6) == 0            # qPi -24, Q clipped to 0
    assert model.chroma_tc(51, 51, 12, 6) == 24 * 4          # qPi 63, QpC 57, Q 53


# LUMA SEGMENTS
def test_strong_filter():
    beta = model.luma_beta(37, 37, 0)
    tc = model.luma_tc(37, 37, 2, 0)
    assert (beta, tc) == (144, 20)
    result = model.filter_luma_segment(segment([100] * 4 + [110] * 4), beta, tc)
    assert result.kind == "strong"
    for line in result.lines:
        expect_line(line, [100, 101, 103, 104, 106, 108, 109, 110])


def test_strong_filter_rounding():
    result = model.filter_luma_segment(segment([100] * 4 + [112] * 4), 144, 20)
    assert result.kind == "strong"
    expect_line(result.lines[2], [100, 102, 103, 105, 108, 109, 111, 112])


def test_strong_filter_clips_to_two_tc():
    result = model.filter_luma_segment(segment([110, 180, 140, 100, 105, 105, 105, 105]), 256, 4)
    assert result.kind == "strong"
    expect_line(result.lines[3], [110, 172, 132, 108, 108, 104, 104, 105])


def test_strong_decision_limits():
    # step of exactly (5 tc + 1) >> 1
    assert model.filter_luma_segment(segment([100] * 4 + [150] * 4), 144, 20).kind == "normal"
    assert model.filter_luma_segment(segment([100] * 4 + [149] * 4), 144, 20).kind == "strong"

    # 2 dpq0 at beta >> 2 while dpq0 is below it
    assert model.filter_luma_segment(segment([100, 100, 90, 100] + [110] * 4), 144, 20).kind == "normal"
    assert model.filter_luma_segment(segment([100, 100, 91, 100] + [110] * 4), 144, 20).kind == "normal"
    assert model.filter_luma_segment(segment([100, 100, 92, 100] + [110] * 4), 144, 20).kind == "strong"
    for textured in (0, 3):
        lines = segment([100] * 4 + [110] * 4)
        lines[textured] = [100, 100, 90, 100] + [110] * 4
        assert model.filter_luma_segment(lines, 144, 20).kind == "normal"


def test_strong_filter_keeps_no_filter_side():
    result = model.filter_luma_segment(segment([100] * 4 + [110] * 4), 144, 20, keep_p=True)
    for line in result.lines:
        expect_line(line, [100, 100, 100, 100, 106, 108, 109, 110])
    result = model.filter_luma_segment(segment([100] * 4 + [110] * 4), 144, 20, keep_q=True)
    for line in result.lines:
        expect_line(line, [100, 101, 103, 104, 110, 110, 110, 110])


def test_normal_filter_both_sides():
    result = model.filter_luma_segment(segment([100] * 4 + [160] * 4), 144, 20)
    assert (result.kind, result.side_p, result.side_q) == ("normal", True, True)
    for line in result.lines:
        expect_line(line, [100, 100, 110, 120, 140, 150, 160, 160])


def test_normal_filter_q_side_only():
    result = model.filter_luma_segment(segment([100, 130, 100, 130, 150, 150, 150, 150]), 144, 20)
    assert (result.kind, result.side_p, result.side_q) == ("normal", False, True)
    for line in result.lines:
        expect_line(line, [100, 130, 100, 132, 148, 149, 150, 150])


def test_normal_filter_without_side_changes():
    beta = model.luma_beta(45, 45, 0)
    tc = model.luma_tc(45, 45, 2, 0)
    assert (beta, tc) == (208, 52)
    result = model.filter_luma_segment(segment([100, 120, 100, 120, 160, 140, 160, 140]), beta, tc)
    assert (result.kind, result.side_p, result.side_q) == ("normal", False, False)
    for line in result.lines:
        expect_line(line, [100, 120, 100, 135, 145, 140, 160, 140])


def test_normal_filter_clips_to_tc():
    beta = model.luma_beta(22, 22, 0)
    tc = model.luma_tc(22, 22, 1, 0)
    assert (beta, tc) == (48, 4)
    result = model.filter_luma_segment(segment([100] * 4 + [180] * 4), beta, tc)
    for line in result.lines:
        expect_line(line, [100, 100, 102, 104, 176, 178, 180, 180])


def test_side_threshold():
    # dp 2 * 14 = 28 against (144 + 72) >> 3 = 27, then 2 * 13 = 26
    above = model.filter_luma_segment(segment([100, 114, 100, 100] + [160] * 4), 144, 20)
    below = model.filter_luma_segment(segment([100, 113, 100, 100] + [160] * 4), 144, 20)
    assert (above.side_p, above.side_q, below.side_p) == (False, True, True)


def test_normal_side_change_clips_to_half_tc():
    result = model.filter_luma_segment(segment([100, 100, 90, 100, 140, 140, 140, 140]), 256, 4)
    assert (result.kind, result.side_p, result.side_q) == ("normal", True, True)
    expect_line(result.lines[0], [100, 100, 92, 104, 136, 138, 140, 140])


def test_normal_filter_keeps_no_filter_side():
    lines = segment([100] * 4 + [160] * 4)
    expect_line(model.filter_luma_segment(lines, 144, 20, keep_p=True).lines[1],
                [100, 100, 100, 100, 140, 150, 160, 160])
    expect_line(model.filter_luma_segment(lines, 144, 20, keep_q=True).lines[1],
                [100, 100, 110, 120, 160, 160, 160, 160])


def test_normal_filter_limit_of_ten_tc():
    # delta (6 * 88 + 8) >> 4 = 33 is below 10 tc = 40, so the line is filtered
    result = model.filter_luma_segment(segment([100] * 4 + [188] * 4), 48, 4)
    assert result.lines_filtered == 4
    expect_line(result.lines[0], [100, 100, 102, 104, 184, 186, 188, 188])


def test_normal_filter_skips_large_delta():
    lines = segment([100] * 4 + [300] * 4)
    result = model.filter_luma_segment(lines, 48, 4)
    assert (result.kind, result.lines_filtered) == ("normal", 0)
    assert result.lines == lines


def test_no_filter_when_activity_reaches_beta():
    lines = segment([100, 120, 100, 120, 160, 140, 160, 140])
    result = model.filter_luma_segment(lines, model.luma_beta(30, 30, 0), 8)
    assert result.kind == "off"
    assert result.lines == lines


def test_decision_uses_lines_0_and_3_only():
    lines = segment([100] * 4 + [110] * 4)
    lines[1] = [100, 180, 20, 100, 110, 200, 30, 110]
    result = model.filter_luma_segment(lines, 144, 20)
    assert result.kind == "strong"
    expect_line(result.lines[1][3:5], [(180 + 40 + 200 + 220 + 200 + 4) >> 3,
                                       (20 + 200 + 220 + 400 + 30 + 4) >> 3])


# CHROMA LINES
def test_chroma_filter():
    expect_line(model.filter_chroma_line([100, 100, 140, 140], 16), [100, 115, 125, 140])
    expect_line(model.filter_chroma_line([100, 100, 140, 140], 8), [100, 108, 132, 140])
    expect_line(model.filter_chroma_line([100, 100, 140, 140], 8, keep_q=True), [100, 108, 140, 140])
    expect_line(model.filter_chroma_line([100, 100, 110, 104], 16), [100, 105, 105, 104])


# A WRONG VALUE IS REJECTED
def test_wrong_expected_value_fails():
    result = model.filter_luma_segment(segment([100] * 4 + [110] * 4), 144, 20)
    with pytest.raises(AssertionError):
        expect_line(result.lines[0], [100, 101, 103, 105, 106, 108, 109, 110])


# EDGE WORDS AND PACKING
def test_edge_word_decode():
    word = model.encode_edge_word((3, 1), (0, 2), -12, True, reserved=0xBEEF)
    decoded = model.EdgeWord.decode(word)
    assert decoded == model.EdgeWord((2, 1), (0, 2), -12, True)
    assert model.EdgeWord.decode(51 << 8).qp == 51


def test_picture_word():
    picture = tiny_picture(1, 1)
    picture.cb_qp_offset, picture.cr_qp_offset = -12, 12
    picture.slots = [(0, 0), (-6, -6), (6, 6), (-3, 3), (3, -3), (-6, 6), (6, -6), (2, 1)]
    assert f"{model.picture_word(picture):024x}" == "12a66ad33d66aa000c140101"


# PICTURES
def tiny_picture(width, height, luma=100, chroma=500, qp=32):
    rows, columns = height * 64, width * 64
    planes = model.Planes(np.full((rows, columns), luma, dtype=np.int64),
                          np.full((rows // 2, columns // 2), chroma, dtype=np.int64),
                          np.full((rows // 2, columns // 2), chroma, dtype=np.int64))
    edges = np.full((height * 8, width * 8), model.encode_edge_word((0, 0), (0, 0), qp, False),
                    dtype=np.int64)
    return model.Picture(width, height, planes, planes.copy(), edges)


def test_picture_boundary_bs_is_forced_to_zero():
    picture = tiny_picture(1, 1)
    picture.rec.luma[:, :] = np.arange(64)[None, :] * 7 % 50 + 300
    picture.rec.cb[:, :] = np.arange(32)[:, None] * 11 % 40 + 400
    for row in range(8):
        picture.edges[row, 0] = model.encode_edge_word((2, 2), (0, 0), 40, False)
        picture.edges[0, row] = model.encode_edge_word((0, 0), (2, 2), 40, False)
    picture.edges[0, 0] = model.encode_edge_word((2, 2), (2, 2), 40, False)
    deblocked, stats = model.deblock(picture, 6, 6)
    assert stats.luma_changed == 0 and stats.chroma_changed == 0
    assert stats.strong + stats.normal + stats.off + stats.chroma_lines == 0


def filter_columns(luma, edge_row, first_column):
    lines = [list(luma[edge_row - 4:edge_row + 4, first_column + k]) for k in range(4)]
    result = model.filter_luma_segment(lines, 144, 20)
    for k in range(4):
        luma[edge_row - 4:edge_row + 4, first_column + k] = result.lines[k]


def filter_rows(luma, edge_column, first_row):
    lines = [list(luma[first_row + k, edge_column - 4:edge_column + 4]) for k in range(4)]
    result = model.filter_luma_segment(lines, 144, 20)
    for k in range(4):
        luma[first_row + k, edge_column - 4:edge_column + 4] = result.lines[k]


def test_vertical_edges_before_horizontal():
    picture = tiny_picture(1, 1, qp=37)
    picture.rec.luma[:, 8:] = 110
    picture.rec.luma[8:, :] += 5
    picture.edges[0, 1] = model.encode_edge_word((2, 2), (0, 0), 37, False)
    picture.edges[1, 1] = model.encode_edge_word((2, 2), (2, 2), 37, False)
    deblocked, stats = model.deblock(picture, 0, 0)
    assert (stats.strong, stats.normal) == (6, 0)

    expected = picture.rec.luma.copy()
    for first_row in (0, 4, 8, 12):
        filter_rows(expected, 8, first_row)
    for first_column in (8, 12):
        filter_columns(expected, 8, first_column)
    assert np.array_equal(deblocked.luma, expected)

    swapped = picture.rec.luma.copy()
    for first_column in (8, 12):
        filter_columns(swapped, 8, first_column)
    for first_row in (0, 4, 8, 12):
        filter_rows(swapped, 8, first_row)
    assert not np.array_equal(deblocked.luma, swapped)


def test_sums_split_between_ctus():
    picture = tiny_picture(2, 1)
    picture.rec.luma[0, 61] += 3          # CTU 1 starts at luma column 60
    picture.rec.luma[5, 59] += 1
    picture.rec.cr[0, 29] += 2            # CTU 1 starts at chroma column 30
    picture.rec.cb[31, 30] -= 5
    result = model.run_picture(picture)
    assert [ctu[0] for ctu in result.sums] == [(1, 4), (9, 25)]
    assert all(ctu[slot] == ctu[0] for ctu in result.sums for slot in range(8))


def test_sums_split_between_ctu_rows():
    picture = tiny_picture(1, 2)
    picture.rec.luma[59, 0] += 1          # CTU row 1 starts at luma row 60
    picture.rec.luma[60, 63] += 2
    picture.rec.cb[29, 5] += 3            # and at chroma row 30
    picture.rec.cr[30, 31] += 4
    result = model.run_picture(picture)
    assert [ctu[0] for ctu in result.sums] == [(1, 9), (4, 16)]


def test_sums_of_flat_picture():
    picture = tiny_picture(1, 1, luma=10, chroma=20)
    picture.src = model.Planes(np.full((64, 64), 7), np.full((32, 32), 22), np.full((32, 32), 22))
    assert model.run_picture(picture).sums[0][0] == (4096 * 9, 2048 * 4)


def test_output_beats_layout():
    picture = tiny_picture(1, 1)
    rows, columns = np.mgrid[0:64, 0:64]
    picture.rec.luma[:, :] = (rows * 64 + columns) % 1000 + 1
    picture.rec.cb[:, :] = (rows[:32, :32] * 32 + columns[:32, :32]) % 900 + 1
    picture.rec.cr[:, :] = picture.rec.cb + 100
    beats = model.output_beats(picture, picture.rec)
    assert len(beats) == 81 * 8

    assert beats[0] == 0                                      # unit (0, 0), luma column -4
    luma, chroma = model.unpack_beat(beats[4])               # unit (0, 0), column 0
    assert luma == [0] * 4 + [1, 65, 129, 193]
    assert chroma == [0] * 4                                 # Cr column -2
    luma, chroma = model.unpack_beat(beats[6])               # Cr column 0, rows -2 to 1
    assert chroma == [0, 0, 1 + 100, 33 + 100]
    luma, chroma = model.unpack_beat(beats[(9 + 1) * 8 + 2])  # unit (1, 1), column 6
    assert luma == [(row * 64 + 6) % 1000 + 1 for row in range(4, 12)]
    assert chroma == [row * 32 + 4 + 1 for row in range(2, 6)]

    rebuilt = np.zeros((64, 64), dtype=np.int64)
    seen = np.zeros((64, 64), dtype=np.int64)
    for index, (i, j) in enumerate(model.ctu_units(picture, 0, 0)):
        for k in range(8):
            luma, _ = model.unpack_beat(beats[8 * index + k])
            x = 8 * i - 4 + k
            for lane in range(8):
                y = 8 * j - 4 + lane
                if 0 <= x < 64 and 0 <= y < 64:
                    rebuilt[y, x] = luma[lane]
                    seen[y, x] += 1
                else:
                    assert luma[lane] == 0
    assert np.array_equal(seen, np.ones((64, 64)))
    assert np.array_equal(rebuilt, picture.rec.luma)


def test_input_beats_layout():
    picture = tiny_picture(1, 2)
    rows, columns = np.mgrid[0:128, 0:64]
    picture.src.luma[:, :] = (rows * 64 + columns) % 1000
    picture.src.cb[:, :] = rows[:64, :32] * 10 + columns[:64, :32] % 8
    picture.src.cr[:, :] = picture.src.cb + 1
    first = model.ctu_input_beats(picture.src, 0, 0)
    second = model.ctu_input_beats(picture.src, 1, 0, rows_above=True)
    assert (len(first), len(second)) == (512, 544)
    luma, chroma = model.unpack_beat(first[9])               # luma row 1, Cr row 0
    assert luma == [(64 + column) % 1000 for column in range(8, 16)]
    assert chroma == [0 * 10 + column % 8 + 1 for column in range(4, 8)]
    luma, chroma = model.unpack_beat(second[17])              # luma row 62, Cb row 31
    assert luma == [(62 * 64 + column) % 1000 for column in range(8, 16)]
    assert chroma == [31 * 10 + column % 8 for column in range(4, 8)]
    assert second[32:] == model.ctu_input_beats(picture.src, 1, 0)


# UNIT ORDER
def deblock_unit(picture, luma, cb, cr, blocks, x, y, beta_offset, tc_offset):
    """Filters the unit at crossing (x, y) in place: its vertical edge, then its horizontal one."""
    height, width = picture.luma_size
    chroma_offsets = (picture.cb_qp_offset, picture.cr_qp_offset)

    def word(bx, by):
        return blocks[by // 8][bx // 8]

    def apply(lines, p_word, q_word, bs):
        if bs == 0:
            return lines
        beta = model.luma_beta(p_word.qp, q_word.qp, beta_offset)
        tc = model.luma_tc(p_word.qp, q_word.qp, bs, tc_offset)
        return model.filter_luma_segment(lines, beta, tc, p_word.no_filter, q_word.no_filter).lines

    def apply_chroma(plane_rows, offset, p_word, q_word, bs):
        if bs != 2:
            return plane_rows
        tc = model.chroma_tc(p_word.qp, q_word.qp, offset, tc_offset)
        return [model.filter_chroma_line(line, tc, p_word.no_filter, q_word.no_filter)
                for line in plane_rows]

    # vertical edge, upper and lower segments
    if 0 < x < width:
        for first, block_y, half in ((y - 4, y - 8, 1), (y, y, 0)):
            if not 0 <= first < height:
                continue
            p_word, q_word = word(x - 8, block_y), word(x, block_y)
            bs = q_word.bs_left[half]
            rows = [list(luma[first + k, x - 4:x + 4]) for k in range(4)]
            luma[first:first + 4, x - 4:x + 4] = apply(rows, p_word, q_word, bs)
            if x % 16 == 0:
                for plane, offset in zip((cb, cr), chroma_offsets):
                    rows = [list(plane[first // 2 + k, x // 2 - 2:x // 2 + 2]) for k in range(2)]
                    plane[first // 2:first // 2 + 2, x // 2 - 2:x // 2 + 2] = apply_chroma(
                        rows, offset, p_word, q_word, bs)

    # horizontal edge, left and right segments
    if 0 < y < height:
        for first, block_x, half in ((x - 4, x - 8, 1), (x, x, 0)):
            if not 0 <= first < width:
                continue
            p_word, q_word = word(block_x, y - 8), word(block_x, y)
            bs = q_word.bs_top[half]
            columns = [list(luma[y - 4:y + 4, first + k]) for k in range(4)]
            luma[y - 4:y + 4, first:first + 4] = np.array(apply(columns, p_word, q_word, bs)).T
            if y % 16 == 0:
                for plane, offset in zip((cb, cr), chroma_offsets):
                    columns = [list(plane[y // 2 - 2:y // 2 + 2, first // 2 + k]) for k in range(2)]
                    plane[y // 2 - 2:y // 2 + 2, first // 2:first // 2 + 2] = np.array(
                        apply_chroma(columns, offset, p_word, q_word, bs)).T


def deblock_by_units(picture, beta_offset, tc_offset):
    blocks = [[model.EdgeWord.decode(int(w)) for w in row] for row in picture.edges]
    out = picture.rec.copy()
    for row in range(picture.height):
        for column in range(picture.width):
            for i, j in model.ctu_units(picture, row, column):
                deblock_unit(picture, out.luma, out.cb, out.cr, blocks,
                             64 * column + 8 * i, 64 * row + 8 * j, beta_offset, tc_offset)
    return out


@pytest.mark.parametrize("name", ["pic_2x2", "qp_limits", "config_change"])
def test_unit_order_matches_picture_passes(name):
    for spec in make_cases.cases()[name]:
        picture = make_cases.make_picture(spec)
        for beta_offset, tc_offset in picture.slots[:3]:
            by_passes, _ = model.deblock(picture, beta_offset, tc_offset)
            by_units = deblock_by_units(picture, beta_offset, tc_offset)
            assert np.array_equal(by_units.luma, by_passes.luma)
            assert np.array_equal(by_units.cb, by_passes.cb)
            assert np.array_equal(by_units.cr, by_passes.cr)


def test_locate_beat():
    specs = make_cases.cases()["config_change"]
    assert make_cases.locate(specs, 0).startswith("beat 0: picture 0, CTU row 0 column 0, unit i 0 j 0")
    last_of_first = 8 * (17 * 17) - 1
    assert "picture 0, CTU row 1 column 1, unit i 8 j 8, beat 7: luma column 131 rows 124 to 131" \
        in make_cases.locate(specs, last_of_first)
    assert "picture 1, CTU row 0 column 0, unit i 0 j 0, beat 0" in make_cases.locate(specs, last_of_first + 1)


# COMMITTED CASES
@pytest.mark.parametrize("name", list(make_cases.cases()))
def test_committed_cases_match_generator(name, tmp_path):
    pictures, results = make_cases.build_case(make_cases.cases()[name])
    make_cases.write_case(tmp_path / name, pictures, results)
    committed = make_cases.CASES_DIR / name
    for path in sorted((tmp_path / name).iterdir()):
        assert path.read_text() == (committed / path.name).read_text(), path.name


@pytest.mark.parametrize("name", list(make_cases.cases()))
def test_committed_counts(name):
    folder = make_cases.CASES_DIR / name

    def words(file_name):
        lines = (folder / file_name).read_text().splitlines()
        assert lines[0] == make_cases.HEADER
        return [int(line, 16) for line in lines[1:]]

    pictures = [model.unpack_picture_word(word) for word in words("pictures.hex")]
    ctus = sum(width * height for width, height in pictures)
    rows_above = sum(width * (height - 1) for width, height in pictures)
    units = sum((8 * width + 1) * (8 * height + 1) for width, height in pictures)
    expected = [len(pictures), 512 * ctus, 512 * ctus + 32 * rows_above, 64 * ctus, 8 * units,
                8 * ctus, ctus]
    assert words("counts.hex") == expected
    actual = [len(pictures)] + [len(words(f)) for f in ("rec.hex", "src.hex", "edge.hex",
                                                          "dbk.hex", "sse.hex")] + [ctus]
    assert actual == expected
