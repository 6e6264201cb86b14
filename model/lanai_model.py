from dataclasses import dataclass, field

import numpy as np

CTU = 64
BLOCK = 8
SLOTS = 8
SAMPLE_MAX = 1023
SUM_BITS = 36

# TABLES AT 8 BITS
BETA_TABLE = (
    [0] * 16
    + list(range(6, 19))
    + list(range(20, 65, 2))
)
TC_TABLE = (
    [0] * 18
    + [1] * 9
    + [2] * 4
    + [3] * 4
    + [4] * 3
    + [5] * 2
    + [6] * 2
    + [7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24]
)
BIT_DEPTH_SCALE = 1 << (10 - 8)

CHROMA_QP_TABLE = {30: 29, 31: 30, 32: 31, 33: 32, 34: 33, 35: 33, 36: 34, 37: 34,
                   38: 35, 39: 35, 40: 36, 41: 36, 42: 37, 43: 37}


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip_sample(value):
    return clip3(0, SAMPLE_MAX, value)


def chroma_qp(qpi):
    if qpi < 30:
        return qpi
    if qpi > 43:
        return qpi - 6
    return CHROMA_QP_TABLE[qpi]


# FILTER PARAMETERS
def luma_beta(qp_p, qp_q, beta_offset_div2):
    qpl = (qp_q + qp_p + 1) >> 1
    q = clip3(0, 51, qpl + (beta_offset_div2 << 1))
    return BETA_TABLE[q] * BIT_DEPTH_SCALE


def luma_tc(qp_p, qp_q, bs, tc_offset_div2):
    qpl = (qp_q + qp_p + 1) >> 1
    q = clip3(0, 53, qpl + 2 * (bs - 1) + (tc_offset_div2 << 1))
    return TC_TABLE[q] * BIT_DEPTH_SCALE


def chroma_tc(qp_p, qp_q, chroma_qp_offset, tc_offset_div2):
    qpi = ((qp_q + qp_p + 1) >> 1) + chroma_qp_offset
    q = clip3(0, 53, chroma_qp(qpi) + 2 + (tc_offset_div2 << 1))
    return TC_TABLE[q] * BIT_DEPTH_SCALE


# EDGE WORDS
@dataclass(frozen=True)
class EdgeWord:
    bs_left: tuple
    bs_top: tuple
    qp: int
    no_filter: bool

    @classmethod
    def decode(cls, word):
        def bs(shift):
            value = (word >> shift) & 3
            return 2 if value == 3 else value

        qp = (word >> 8) & 0x7F
        if qp >= 64:
            qp -= 128
        return cls((bs(0), bs(2)), (bs(4), bs(6)), qp, bool((word >> 15) & 1))


def encode_edge_word(bs_left, bs_top, qp, no_filter, reserved=0):
    return ((bs_left[0] & 3) | (bs_left[1] & 3) << 2 | (bs_top[0] & 3) << 4
            | (bs_top[1] & 3) << 6 | (qp & 0x7F) << 8 | int(no_filter) << 15
            | (reserved & 0xFFFF) << 16)


# LUMA SEGMENT
def _strong_line_allowed(line, dpq, beta, tc):
    p3, p0, q0, q3 = line[0], line[3], line[4], line[7]
    return (dpq < (beta >> 2)
            and abs(p3 - p0) + abs(q0 - q3) < (beta >> 3)
            and abs(p0 - q0) < ((5 * tc + 1) >> 1))


def _second_differences(line):
    p2, p1, p0, q0, q1, q2 = line[1:7]
    return abs(p2 - 2 * p1 + p0), abs(q2 - 2 * q1 + q0)


@dataclass
class SegmentResult:
    lines: list
    kind: str                   # "off", "strong" or "normal"
    side_p: bool = False        # dEp
    side_q: bool = False        # dEq
    lines_filtered: int = 0


def filter_luma_segment(lines, beta, tc, keep_p=False, keep_q=False):
    """Lines hold p3, p2, p1, p0, q0, q1, q2, q3 each, line 0 first."""
    dp0, dq0 = _second_differences(lines[0])
    dp3, dq3 = _second_differences(lines[3])
    dpq0 = dp0 + dq0
    dpq3 = dp3 + dq3
    out = [list(line) for line in lines]
    if dpq0 + dpq3 >= beta:
        return SegmentResult(out, "off")

    strong = (_strong_line_allowed(lines[0], 2 * dpq0, beta, tc)
              and _strong_line_allowed(lines[3], 2 * dpq3, beta, tc))
    side = (beta + (beta >> 1)) >> 3
    side_p = dp0 + dp3 < side
    side_q = dq0 + dq3 < side

    if strong:
        for line, new in zip(lines, out):
            p3, p2, p1, p0, q0, q1, q2, q3 = line
            filtered = [
                (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3,
                (p2 + p1 + p0 + q0 + 2) >> 2,
                (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3,
                (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3,
                (p0 + q0 + q1 + q2 + 2) >> 2,
                (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3,
            ]
            for position, value in zip(range(1, 7), filtered):
                if (position < 4 and keep_p) or (position >= 4 and keep_q):
                    continue
                original = line[position]
                new[position] = clip3(original - 2 * tc, original + 2 * tc, value)
        return SegmentResult(out, "strong", side_p, side_q, 4)

    filtered_lines = 0
    for line, new in zip(lines, out):
        p3, p2, p1, p0, q0, q1, q2, q3 = line
        delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
        if abs(delta) >= tc * 10:
            continue
        filtered_lines += 1
        delta = clip3(-tc, tc, delta)
        if not keep_p:
            new[3] = clip_sample(p0 + delta)
            if side_p:
                delta_p = clip3(-(tc >> 1), tc >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1)
                new[2] = clip_sample(p1 + delta_p)
        if not keep_q:
            new[4] = clip_sample(q0 - delta)
            if side_q:
                delta_q = clip3(-(tc >> 1), tc >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1)
                new[5] = clip_sample(q1 + delta_q)
    return SegmentResult(out, "normal", side_p, side_q, filtered_lines)


# CHROMA LINE
def filter_chroma_line(line, tc, keep_p=False, keep_q=False):
    """The line holds p1, p0, q0, q1."""
    p1, p0, q0, q1 = line
    delta = clip3(-tc, tc, ((((q0 - p0) << 2) + p1 - q1 + 4) >> 3))
    return [p1,
            p0 if keep_p else clip_sample(p0 + delta),
            q0 if keep_q else clip_sample(q0 - delta),
            q1]


# PICTURES
@dataclass
class Planes:
    luma: np.ndarray            # rows x columns
    cb: np.ndarray
    cr: np.ndarray

    def copy(self):
        return Planes(self.luma.copy(), self.cb.copy(), self.cr.copy())


@dataclass
class Picture:
    width: int                  # CTUs
    height: int                 # CTUs
    rec: Planes
    src: Planes
    edges: np.ndarray           # edge words, one per 8x8 block, block rows x block columns
    cb_qp_offset: int = 0
    cr_qp_offset: int = 0
    slots: list = field(default_factory=lambda: [(0, 0)] * SLOTS)   # (beta, tc) div2

    @property
    def luma_size(self):
        return self.height * CTU, self.width * CTU


@dataclass
class FilterStats:
    strong: int = 0
    normal: int = 0
    normal_p1q1: int = 0        # normal segments with dEp and dEq
    normal_one_side: int = 0    # normal segments with dEp or dEq, not both
    off: int = 0                # bS > 0 but dE 0
    normal_lines_skipped: int = 0
    chroma_lines: int = 0
    luma_changed: int = 0
    chroma_changed: int = 0


def _decode_edges(edges):
    return [[EdgeWord.decode(int(word)) for word in row] for row in edges]


def _luma_pass(rows, blocks, vertical, beta_offset, tc_offset, stats):
    # rows is the picture (vertical pass) or its transpose (horizontal pass), so the edge's
    # lines are always slices of rows
    block_rows = len(blocks)
    block_columns = len(blocks[0])
    edge_count = block_columns if vertical else block_rows
    segment_count = block_rows if vertical else block_columns
    for edge in range(1, edge_count):
        x = edge * BLOCK
        for segment_block in range(segment_count):
            if vertical:
                q_word = blocks[segment_block][edge]
                p_word = blocks[segment_block][edge - 1]
                bs_pair = q_word.bs_left
            else:
                q_word = blocks[edge][segment_block]
                p_word = blocks[edge - 1][segment_block]
                bs_pair = q_word.bs_top
            for half, bs in enumerate(bs_pair):
                if bs == 0:
                    continue
                beta = luma_beta(p_word.qp, q_word.qp, beta_offset)
                tc = luma_tc(p_word.qp, q_word.qp, bs, tc_offset)
                first = segment_block * BLOCK + half * 4
                lines = [rows[first + k][x - 4:x + 4] for k in range(4)]
                result = filter_luma_segment(lines, beta, tc, p_word.no_filter, q_word.no_filter)
                if result.kind == "off":
                    stats.off += 1
                    continue
                if result.kind == "strong":
                    stats.strong += 1
                else:
                    stats.normal += 1
                    stats.normal_p1q1 += int(result.side_p and result.side_q)
                    stats.normal_one_side += int(result.side_p != result.side_q)
                    stats.normal_lines_skipped += 4 - result.lines_filtered
                for k in range(4):
                    rows[first + k][x - 4:x + 4] = result.lines[k]


def _chroma_pass(planes, blocks, vertical, offsets, tc_offset, stats):
    block_rows = len(blocks)
    block_columns = len(blocks[0])
    edge_count = block_columns if vertical else block_rows
    segment_count = block_rows if vertical else block_columns
    for edge in range(2, edge_count, 2):
        x = edge * BLOCK // 2
        for segment_block in range(segment_count):
            if vertical:
                q_word = blocks[segment_block][edge]
                p_word = blocks[segment_block][edge - 1]
                bs_pair = q_word.bs_left
            else:
                q_word = blocks[edge][segment_block]
                p_word = blocks[edge - 1][segment_block]
                bs_pair = q_word.bs_top
            for half, bs in enumerate(bs_pair):
                if bs != 2:
                    continue
                first = segment_block * BLOCK // 2 + half * 2
                for plane, offset in zip(planes, offsets):
                    tc = chroma_tc(p_word.qp, q_word.qp, offset, tc_offset)
                    for k in range(2):
                        plane[first + k][x - 2:x + 2] = filter_chroma_line(
                            plane[first + k][x - 2:x + 2], tc, p_word.no_filter, q_word.no_filter)
                        stats.chroma_lines += 1


def _transpose(rows):
    return [list(column) for column in zip(*rows)]


def deblock(picture, beta_offset, tc_offset, stats=None):
    """Deblocks the reconstructed picture with one slot's offsets, picture-wide passes."""
    if stats is None:
        stats = FilterStats()
    blocks = _decode_edges(picture.edges)
    chroma_offsets = (picture.cb_qp_offset, picture.cr_qp_offset)
    luma = picture.rec.luma.tolist()
    chroma = [picture.rec.cb.tolist(), picture.rec.cr.tolist()]

    # vertical edges
    _luma_pass(luma, blocks, True, beta_offset, tc_offset, stats)
    _chroma_pass(chroma, blocks, True, chroma_offsets, tc_offset, stats)

    # horizontal edges
    luma = _transpose(luma)
    chroma = [_transpose(plane) for plane in chroma]
    _luma_pass(luma, blocks, False, beta_offset, tc_offset, stats)
    _chroma_pass(chroma, blocks, False, chroma_offsets, tc_offset, stats)
    luma = _transpose(luma)
    chroma = [_transpose(plane) for plane in chroma]

    out = Planes(np.array(luma, dtype=np.int64), np.array(chroma[0], dtype=np.int64),
                 np.array(chroma[1], dtype=np.int64))
    stats.luma_changed += int(np.count_nonzero(out.luma != picture.rec.luma))
    stats.chroma_changed += int(np.count_nonzero(out.cb != picture.rec.cb)
                                + np.count_nonzero(out.cr != picture.rec.cr))
    return out, stats


# BEAT PACKING
def pack_beat(luma, chroma):
    value = 0
    for lane, sample in enumerate(luma):
        value |= int(sample) << (10 * lane)
    for lane, sample in enumerate(chroma):
        value |= int(sample) << (80 + 10 * lane)
    return value


def unpack_beat(value):
    luma = [(value >> (10 * lane)) & 0x3FF for lane in range(8)]
    chroma = [(value >> (80 + 10 * lane)) & 0x3FF for lane in range(4)]
    return luma, chroma


# INPUT STREAMS
def ctu_input_beats(planes, row, column, rows_above=False):
    luma_y, luma_x = row * CTU, column * CTU
    chroma_y, chroma_x = row * CTU // 2, column * CTU // 2
    beats = []
    if rows_above:
        for j in range(32):
            line = j >> 3
            chroma = planes.cb if line % 2 == 0 else planes.cr
            luma_row = luma_y - 4 + line
            chroma_row = chroma_y - 2 + (j >> 4)
            k = j & 7
            beats.append(pack_beat(planes.luma[luma_row, luma_x + 8 * k:luma_x + 8 * k + 8],
                                   chroma[chroma_row, chroma_x + 4 * k:chroma_x + 4 * k + 4]))
    for k in range(512):
        line = k >> 3
        chroma = planes.cb if line % 2 == 0 else planes.cr
        i = k & 7
        beats.append(pack_beat(planes.luma[luma_y + line, luma_x + 8 * i:luma_x + 8 * i + 8],
                               chroma[chroma_y + (k >> 4), chroma_x + 4 * i:chroma_x + 4 * i + 4]))
    return beats


def ctu_edge_words(picture, row, column):
    block = CTU // BLOCK
    words = picture.edges[row * block:(row + 1) * block, column * block:(column + 1) * block]
    return [int(word) for word in words.flatten()]


# WINDOW UNITS
def ctu_units(picture, row, column):
    unit_rows = 8 + int(row == picture.height - 1)
    unit_columns = 8 + int(column == picture.width - 1)
    return [(i, j) for j in range(unit_rows) for i in range(unit_columns)]


def _padded(plane, margin):
    rows, columns = plane.shape
    out = np.zeros((rows + 2 * margin, columns + 2 * margin), dtype=np.int64)
    out[margin:margin + rows, margin:margin + columns] = plane
    return out


def output_beats(picture, planes):
    """Beats of every CTU in port order, lanes outside the picture at 0."""
    luma = _padded(planes.luma, 8)
    cb = _padded(planes.cb, 4)
    cr = _padded(planes.cr, 4)
    beats = []
    for row in range(picture.height):
        for column in range(picture.width):
            for i, j in ctu_units(picture, row, column):
                luma_x = CTU * column + 8 * i - 4 + 8
                luma_y = CTU * row + 8 * j - 4 + 8
                chroma_x = CTU // 2 * column + 4 * i - 2 + 4
                chroma_y = CTU // 2 * row + 4 * j - 2 + 4
                luma_window = luma[luma_y:luma_y + 8, luma_x:luma_x + 8]
                cb_window = cb[chroma_y:chroma_y + 4, chroma_x:chroma_x + 4]
                cr_window = cr[chroma_y:chroma_y + 4, chroma_x:chroma_x + 4]
                for k in range(8):
                    chroma = cb_window[:, k] if k < 4 else cr_window[:, k - 4]
                    beats.append(pack_beat(luma_window[:, k], chroma))
    return beats


# SUMS
def ctu_regions(picture, row, column):
    """Luma and chroma (rows, columns) slices of the CTU's units inside the picture."""
    height, width = picture.luma_size

    def span(index, count, size, reach, total):
        start = max(0, index * size - reach)
        end = total if index == count - 1 else (index + 1) * size - reach
        return slice(start, end)

    luma = (span(row, picture.height, CTU, 4, height),
            span(column, picture.width, CTU, 4, width))
    chroma = (span(row, picture.height, CTU // 2, 2, height // 2),
              span(column, picture.width, CTU // 2, 2, width // 2))
    return luma, chroma


def ctu_sums(picture, deblocked):
    """Per CTU in raster order: (luma sum, chroma sum)."""
    sums = []
    for row in range(picture.height):
        for column in range(picture.width):
            luma, chroma = ctu_regions(picture, row, column)
            luma_sum = int(np.sum((deblocked.luma[luma] - picture.src.luma[luma]) ** 2))
            chroma_sum = int(np.sum((deblocked.cb[chroma] - picture.src.cb[chroma]) ** 2)
                             + np.sum((deblocked.cr[chroma] - picture.src.cr[chroma]) ** 2))
            assert luma_sum < 1 << SUM_BITS and chroma_sum < 1 << SUM_BITS
            sums.append((luma_sum, chroma_sum))
    return sums


def pack_sums(luma_sum, chroma_sum):
    return luma_sum | chroma_sum << SUM_BITS


# WHOLE PICTURE
@dataclass
class PictureResult:
    rec_beats: list
    src_beats: list
    edge_words: list
    dbk_beats: list
    sums: list                  # per CTU, a list of SLOTS (luma, chroma) pairs
    stats: list                 # FilterStats per slot


def run_picture(picture):
    rec_beats, src_beats, edge_words = [], [], []
    for row in range(picture.height):
        for column in range(picture.width):
            rec_beats += ctu_input_beats(picture.rec, row, column)
            src_beats += ctu_input_beats(picture.src, row, column, rows_above=row > 0)
            edge_words += ctu_edge_words(picture, row, column)

    per_slot_sums = []
    stats = []
    dbk_beats = None
    for slot, (beta_offset, tc_offset) in enumerate(picture.slots):
        deblocked, slot_stats = deblock(picture, beta_offset, tc_offset)
        if slot == 0:
            dbk_beats = output_beats(picture, deblocked)
        per_slot_sums.append(ctu_sums(picture, deblocked))
        stats.append(slot_stats)
    sums = [list(ctu) for ctu in zip(*per_slot_sums)]
    return PictureResult(rec_beats, src_beats, edge_words, dbk_beats, sums, stats)


def picture_word(picture):
    word = (picture.width & 0x7F) | (picture.height & 0x7F) << 8
    word |= (picture.cb_qp_offset & 0x1F) << 16 | (picture.cr_qp_offset & 0x1F) << 24
    for slot, (beta_offset, tc_offset) in enumerate(picture.slots):
        word |= (beta_offset & 0xF) << (32 + 8 * slot) | (tc_offset & 0xF) << (36 + 8 * slot)
    return word


def unpack_picture_word(word):
    return word & 0x7F, (word >> 8) & 0x7F
