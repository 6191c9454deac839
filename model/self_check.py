#!/usr/bin/env python3
# ============================================================================
# self_check.py : hand-derived checks of the ipr model
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
import traceback

import intra
from dequant import chroma_dc, dequant_4x4, dequant_8x8, level_scale_4x4, level_scale_8x8
from gen_cases import CASE_NAMES
from ipr_model import (expect_words, luma4x4_neighbors, luma8x8_neighbors, run, run_case,
                       status_words)
from picture import CB, LUMA, MacroblockContext, Picture
from stream import (I16X16, I4X4, SKIP, CASE_FILES, STATUS_FILE, Header, StreamError,
                    beats_from_levels, inter_fields, inter_word, mask_luma,
                    read_case, write_case)
from tables import FIELD_4X4, FIELD_8X8, ZIGZAG_4X4, ZIGZAG_8X8
from transform import ConformanceError, inverse_4x4, inverse_8x8

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))


class CheckFailure(Exception):
    pass


class Checker:
    """Runs the checks. With flip set to a check's name, that check's first
    expected value is altered, which must make the check fail."""

    def __init__(self, flip=None):
        self.flip = flip
        self.current = None
        self.flipped = False

    def want(self, value):
        if self.current != self.flip or self.flipped:
            return value
        self.flipped = True
        return _altered(value)

    def equal(self, what, got, wanted):
        wanted = self.want(wanted)
        if got != wanted:
            raise CheckFailure(f"{what}: got {got}, expected {wanted}")

    def raises(self, what, function, exception):
        expected = self.want(True)
        try:
            function()
            raised = False
        except exception:
            raised = True
        if raised != expected:
            raise CheckFailure(f"{what}: {'raised' if raised else 'did not raise'} {exception.__name__}")


def _altered(value):
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value ^ 1
    if isinstance(value, bytes):
        return value + b"0"
    if not value:
        return ["altered"]
    return [_altered(value[0])] + list(value[1:])


CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# ============================================================================
# Scans and scaling
# ============================================================================

@check
def scan_tables(checker, options):
    # First entries typed from tables 8-13 and 8-14 as (x, y)
    checker.equal("4x4 zigzag", list(ZIGZAG_4X4[:6]), [0, 1, 4, 8, 5, 2])
    checker.equal("4x4 field", list(FIELD_4X4[:6]), [0, 4, 1, 8, 12, 5])
    zigzag_8 = [(0, 0), (1, 0), (0, 1), (0, 2), (1, 1), (2, 0), (3, 0), (2, 1), (1, 2), (0, 3), (0, 4)]
    checker.equal("8x8 zigzag", list(ZIGZAG_8X8[:11]), [x + 8 * y for x, y in zigzag_8])
    field_8 = [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (0, 3), (0, 4), (1, 2), (2, 0), (1, 3), (0, 5)]
    checker.equal("8x8 field", list(FIELD_8X8[:11]), [x + 8 * y for x, y in field_8])
    checker.equal("8x8 field tail", list(FIELD_8X8[-4:]), [7 + 8 * 4, 7 + 8 * 5, 7 + 8 * 6, 7 + 8 * 7])
    for table in (ZIGZAG_4X4, FIELD_4X4, ZIGZAG_8X8, FIELD_8X8):
        checker.equal("scan is a permutation", sorted(table), list(range(len(table))))


@check
def level_scale_4x4_flat(checker, options):
    # 16 x normAdjust4x4 for positions (0,0), (1,1) and (0,1) at QP % 6 = 0 to 5
    corner = [level_scale_4x4([16] * 16, m)[0] for m in range(6)]
    odd = [level_scale_4x4([16] * 16, m)[5] for m in range(6)]
    mixed = [level_scale_4x4([16] * 16, m)[1] for m in range(6)]
    checker.equal("LevelScale4x4 (0,0)", corner, [160, 176, 208, 224, 256, 288])
    checker.equal("LevelScale4x4 (1,1)", odd, [256, 288, 320, 368, 400, 464])
    checker.equal("LevelScale4x4 (0,1)", mixed, [208, 224, 256, 288, 320, 368])


@check
def level_scale_8x8_full(checker, options):
    # Weight 255 at (2,2) and QP % 6 = 5 is 255 x 58 = 14790, a 14-bit value
    scale = level_scale_8x8([255] * 64, 5)[2 * 8 + 2]
    checker.equal("LevelScale8x8 (2,2) at QP 29", scale, 14790)
    checker.equal("bits of that scale", scale.bit_length(), 14)
    c = [0] * 64
    c[2 * 8 + 2] = 1
    checker.equal("d at QP 29 for level 1", dequant_8x8(c, 29, [255] * 64)[18], (14790 + 2) >> 2)
    checker.raises("QP 51 level 1 gives 59160", lambda: inverse_8x8(dequant_8x8(c, 51, [255] * 64)),
                   ConformanceError)


@check
def conformance_limit_4x4(checker, options):
    # QP 51, flat: d = c x 224 << 4, so level 9 gives 32256 and level 10 gives 35840
    c = [9] + [0] * 15
    checker.equal("d at QP 51, level 9", dequant_4x4(c, 51, [16] * 16)[0], 32256)
    checker.raises("level 10 at QP 51", lambda: inverse_4x4(dequant_4x4([10] + [0] * 15, 51, [16] * 16)),
                   ConformanceError)


# ============================================================================
# Transforms
# ============================================================================

@check
def dc_only_4x4(checker, options):
    # Level 5 at QP 28: d = 5 x 256 = 1280, r = (1280 + 32) >> 6 = 20
    d = dequant_4x4([5] + [0] * 15, 28, [16] * 16)
    checker.equal("d00", d[0], 1280)
    checker.equal("residual", inverse_4x4(d), [20] * 16)


@check
def single_coefficient_4x4(checker, options):
    # d01 = 64: every row of h is 64, 32, -32, -64
    d = [0] * 16
    d[1] = 64
    checker.equal("residual rows", inverse_4x4(d), [1, 1, 0, -1] * 4)


@check
def dc_only_8x8(checker, options):
    d = [0] * 64
    d[0] = 64 * 7
    checker.equal("8x8 residual", inverse_8x8(d), [7] * 64)


@check
def residual_512(checker, options):
    # Weight 131 at QP 24 and level 25: d = 25 x 131 x 10 = 32750, r = 512
    weights = [131] + [16] * 15
    d = dequant_4x4([25] + [0] * 15, 24, weights)
    checker.equal("d00", d[0], 32750)
    checker.equal("residual", inverse_4x4(d)[0], 512)
    checker.equal("negative residual", inverse_4x4(dequant_4x4([-25] + [0] * 15, 24, weights))[0], -512)


@check
def chroma_dc_2x2(checker, options):
    # c00 = 32 at QP 30: f = 32 everywhere, dcC = ((32 x 160) << 5) >> 5 = 5120
    checker.equal("dcC", chroma_dc([32, 0, 0, 0], 30, [16] * 16), [5120] * 4)
    checker.equal("residual", inverse_4x4([5120] + [0] * 15)[0], 80)


# ============================================================================
# Prediction
# ============================================================================

@check
def flat_prediction(checker, options):
    top, left = [77] * 8, [77] * 4
    for mode in range(9):
        checker.equal(f"4x4 mode {mode}", intra.predict_4x4(mode, top, left, 77), [77] * 16)
        checker.equal(f"8x8 mode {mode}", intra.predict_8x8(mode, [77] * 16, [77] * 8, 77), [77] * 64)
    for mode in range(4):
        checker.equal(f"16x16 mode {mode}", intra.predict_16x16(mode, [77] * 16, [77] * 16, 77), [77] * 256)
        checker.equal(f"chroma mode {mode}", intra.predict_chroma(mode, [77] * 8, [77] * 8, 77), [77] * 64)


@check
def diagonal_down_left_ramp(checker, options):
    # p[x, -1] = 4x: pred = 4(x + y + 1), except (3,3) = (24 + 3 x 28 + 2) >> 2 = 27
    prediction = intra.predict_4x4(intra.DIAGONAL_DOWN_LEFT, [4 * x for x in range(8)], [None] * 4, None)
    checker.equal("(0,0)", prediction[0], 4)
    checker.equal("(2,1)", prediction[4 + 2], 16)
    checker.equal("(3,3)", prediction[15], 27)

    # Above-right missing: p[3, -1] = 12 is repeated
    prediction = intra.predict_4x4(intra.DIAGONAL_DOWN_LEFT, [0, 4, 8, 12, None, None, None, None],
                                   [None] * 4, None)
    checker.equal("substituted (3,3)", prediction[15], 12)
    checker.equal("substituted (1,0)", prediction[1], (4 + 16 + 12 + 2) >> 2)


@check
def plane_16x16_ramp(checker, options):
    # p[x, -1] = 2x + 40 and p[-1, y] = 3y + 41 (corner 38): H = 816, V = 1224,
    # b = 64, c = 96, a = 16 x (86 + 70) = 2496
    top = [2 * x + 40 for x in range(16)]
    left = [3 * y + 41 for y in range(16)]
    prediction = intra.predict_16x16(intra.PLANE, top, left, 38)
    checker.equal("(0,0)", prediction[0], (2496 - 7 * 64 - 7 * 96 + 16) >> 5)
    checker.equal("(15,15)", prediction[255], (2496 + 8 * 64 + 8 * 96 + 16) >> 5)
    checker.equal("(0,0) value", prediction[0], 43)


@check
def reference_filter_8x8(checker, options):
    # Corner present, top and left present: p'[-1,-1] = (10 + 2 x 20 + 30 + 2) >> 2
    top, left, corner = intra.filter_8x8([10] * 16, [30] * 8, 20)
    checker.equal("filtered corner", corner, 20)
    checker.equal("filtered top 0", top[0], (20 + 2 * 10 + 10 + 2) >> 2)
    checker.equal("filtered left 7", left[7], 30)
    top, left, corner = intra.filter_8x8([None] * 16, [30] * 8, 20)
    checker.equal("corner without top", corner, (3 * 20 + 30 + 2) >> 2)


# ============================================================================
# Neighbors
# ============================================================================

def _context(mbaff, width, key, field, bits, pair_fields):
    picture = Picture(width, mbaff)
    picture.pair_field.update(pair_fields)
    header = Header(field=field, bottom=key[2])
    for name in ("av_left_top", "av_left_bot", "av_above", "av_above_r", "av_above_l"):
        setattr(header, name, bits)
    return MacroblockContext(picture, header, key)


@check
def above_right_order(checker, options):
    # Above-right exists for blocks 0, 1, 2, 4, 5 (from C), 6, 8, 9, 10, 12, 14
    context = _context(False, 3, (1, 1, 0), 0, 1, {})
    for column in range(3):
        for plane, size in ((LUMA, 16), (CB, 8)):
            context.picture.write(plane, (column, 0, 0), [0] * size * size)
        context.picture.decoded.add((column, 0, 0))
    context.picture.write(LUMA, (0, 1, 0), [0] * 256)
    context.picture.decoded.add((0, 1, 0))
    missing = [block for block in range(16) if luma4x4_neighbors(context, block)[0][4] is None]
    checker.equal("4x4 blocks without above-right", missing, [3, 7, 11, 13, 15])
    missing = [block for block in range(4) if luma8x8_neighbors(context, block)[0][8] is None]
    checker.equal("8x8 blocks without above-right", missing, [3])

    context.header.av_above_r = 0
    missing = [block for block in range(16) if luma4x4_neighbors(context, block)[0][4] is None]
    checker.equal("without macroblock C", missing, [3, 5, 7, 11, 13, 15])


def _geometric(key, field, pair_fields, size, xN, yN):
    """Sample position by picture geometry: a field macroblock's rows are
    every other row of its pair, and its neighbors lie in the same field."""
    column, row, bottom = key
    if field:
        picture_row = 2 * size * row + 2 * yN + bottom
    else:
        picture_row = 2 * size * row + size * bottom + yN
    picture_x = size * column + xN
    pair_column, x = divmod(picture_x, size)
    pair_row, line = divmod(picture_row, 2 * size)
    if pair_fields[(pair_column, pair_row)]:
        return (pair_column, pair_row, line & 1), x, line >> 1
    return (pair_column, pair_row, line // size), x, line % size


@check
def mbaff_neighbor_geometry(checker, options):
    mismatches = []
    checked = 0
    for combination in range(64):
        field = combination & 1
        bottom = combination >> 1 & 1
        left, above, above_right, above_left = (combination >> shift & 1 for shift in (2, 3, 4, 5))
        pair_fields = {(1, 1): field, (0, 1): left, (1, 0): above, (2, 0): above_right, (0, 0): above_left}
        context = _context(True, 3, (1, 1, bottom), field, 1, pair_fields)
        for plane, size in ((LUMA, 16), (CB, 8)):
            for xN in range(-1, 2 * size):
                for yN in range(-1, size):
                    if xN >= 0 and yN >= 0:
                        continue
                    found = context.locate(plane, xN, yN)
                    if found is None:
                        if not (xN >= size and (yN >= 0 or (not field and bottom))):
                            mismatches.append((combination, xN, yN, "missing"))
                        continue
                    checked += 1
                    if found[1:] != _geometric((1, 1, bottom), field, pair_fields, size, xN, yN):
                        mismatches.append((combination, xN, yN, found[1:]))
    checker.equal("table 6-4 against picture geometry", mismatches[:3], [])
    checker.equal("positions compared", checked > 3000, True)


# ============================================================================
# Whole macroblocks
# ============================================================================

@check
def decoded_macroblocks(checker, options):
    # Intra 4x4, DC everywhere, level 5 at QP 28 in block 0 only: block 0 is
    # 128 + 20, and block 1 takes the DC of its left neighbor, 148
    header = Header(kind=I4X4, pic_first=1, pic_last=1, modes=[2] * 16, coded=mask_luma(0), qp_y=28)
    beats = [(1, header.pack())] + [(0, beat) for beat in beats_from_levels([5] + [0] * 15)]
    blocks = run(beats, [], [(0, 0x03, 0x000)])[0].blocks
    checker.equal("block 0", blocks[0], [148] * 16)
    checker.equal("block 1", blocks[1], [148] * 16)
    checker.equal("block 2 from block 0 above", blocks[2], [148] * 16)

    # Intra 16x16 DC with c00 = 1 at QP 36: dcY = 160, residual 3 in every block
    header = Header(kind=I16X16, pic_first=1, pic_last=1, coded=1, qp_y=36, modes=[2] + [0] * 15)
    beats = [(1, header.pack())] + [(0, beat) for beat in beats_from_levels([1] + [0] * 15)]
    blocks = run(beats, [], [(0, 0x03, 0x000)])[0].blocks
    checker.equal("intra 16x16 blocks", [block[0] for block in blocks[:16]], [131] * 16)
    checker.equal("chroma untouched", blocks[16], [128] * 16)


# ============================================================================
# Pictures and picture numbers
# ============================================================================

def _skip_header(pic_id, first=1, last=1):
    return (1, Header(kind=SKIP, pic_first=first, pic_last=last, pic_id=pic_id).pack())


def _inter_macroblock(tag, value, first, beats=24):
    data = int.from_bytes(bytes([value]) * 16, "little")
    return [(int(first and block == 0), int(block == 0), tag, data) for block in range(beats)]


@check
def picture_number_fields(checker, options):
    header = Header(kind=SKIP, pic_first=1, pic_last=1, pic_id=5)
    checker.equal("pic_id in header bits [127:125]", header.pack() >> 125, 5)
    checker.equal("pic_id read back", Header.unpack(header.pack()).pic_id, 5)
    word = inter_word(1, 1, 6, 0x1234)
    checker.equal("inter_pic_id in bits [132:130]", word >> 130, 6)
    checker.equal("inter word fields", list(inter_fields(word)), [1, 1, 6, 0x1234])


@check
def picture_pairing(checker, options):
    # Skip macroblocks show their inter samples unchanged. Picture 2 discards
    # the macroblocks of pictures 1 and 6, (2 - 6) mod 8 = 4 being earlier.
    settings = [(0, 0x03, 0x001)]
    inter = _inter_macroblock(1, 11, True) + _inter_macroblock(6, 66, True) + _inter_macroblock(2, 22, True)
    outputs = run([_skip_header(2)], inter, settings)
    checker.equal("earlier pictures discarded", outputs[0].blocks[0][0], 22)
    checker.equal("no samples lost", outputs[0].inter_lost, False)

    # Picture 2 meets picture 3's macroblock, (3 - 2) mod 8 = 1: zero
    # samples for picture 2, and picture 3 then uses the kept macroblock
    outputs = run([_skip_header(2), _skip_header(3)], _inter_macroblock(3, 33, True), settings)
    checker.equal("later picture kept", [output.blocks[5][0] for output in outputs], [0, 33])
    checker.equal("INTER_LOST", [output.inter_lost for output in outputs], [True, False])

    # Picture 7 meets picture 2's macroblock, (2 - 7) mod 8 = 3: kept
    outputs = run([_skip_header(7), _skip_header(0), _skip_header(1), _skip_header(2)],
                  _inter_macroblock(2, 44, True), settings)
    checker.equal("later across the wrap", [output.blocks[0][0] for output in outputs], [0, 0, 0, 44])

    # With nothing left after the discards the unit waits, which the model rejects
    checker.raises("no inter macroblock left", lambda: run([_skip_header(2)], _inter_macroblock(1, 11, True),
                                                          settings), StreamError)


@check
def inter_framing(checker, options):
    # Macroblock 1 is cut after 10 blocks, and 5 unflagged beats follow
    # macroblock 2. The cut one gives zero samples, and both set INTER_LOST.
    settings = [(0, 0x03, 0x003)]
    skips = [_skip_header(0, 1, 0), _skip_header(0, 0, 0), _skip_header(0, 0, 0), _skip_header(0, 0, 1)]
    extra = [(0, 0, 0, int.from_bytes(bytes([99]) * 16, "little"))] * 5
    inter = _inter_macroblock(0, 11, True) + _inter_macroblock(0, 22, False, 10) + \
        _inter_macroblock(0, 33, False) + extra + _inter_macroblock(0, 44, False)
    outputs = run(skips, inter, settings)
    checker.equal("samples after a cut and after discarded beats",
                  [output.blocks[23][15] for output in outputs], [11, 0, 33, 44])
    checker.equal("cut macroblock lost", [output.inter_lost for output in outputs], [False, True, False, False])
    checker.equal("discards counted at the next macroblock", [output.inter_discards for output in outputs],
                  [0, 0, 0, 5])
    checker.equal("STATUS of the picture", status_words(outputs), [0x80])

    # inter_pic_start alone starts a macroblock after 24 blocks
    twenty = int.from_bytes(bytes([20]) * 16, "little")
    inter = _inter_macroblock(0, 10, True) + [(1, 0, 1, twenty)] + [(0, 0, 1, twenty)] * 23
    outputs = run([_skip_header(0), _skip_header(1)], inter, [(0, 0x03, 0x000)])
    checker.equal("inter_pic_start alone", [output.blocks[0][0] for output in outputs], [10, 20])

    # A cut macroblock of an earlier picture is discarded by rule 1, no status
    inter = _inter_macroblock(1, 11, True, 5) + _inter_macroblock(2, 22, True)
    outputs = run([_skip_header(2)], inter, [(0, 0x03, 0x000)])
    checker.equal("earlier cut macroblock discarded", (outputs[0].blocks[0][0], status_words(outputs)), (22, [0]))

    # The unit would wait for the rest of the stream, which the model rejects
    checker.raises("stream ends inside a macroblock",
                   lambda: run([_skip_header(0)], _inter_macroblock(0, 11, True, 23), settings), StreamError)
    checker.raises("stream ends with discarded beats",
                   lambda: run([_skip_header(0)], _inter_macroblock(0, 11, True) + extra, settings), StreamError)


@check
def truncated_picture(checker, options):
    # Picture 0 of two macroblocks sends only its first, picture 1 follows
    settings = [(0, 0x03, 0x001)]
    beats = [_skip_header(0, 1, 0), _skip_header(1, 1, 1)]
    inter = _inter_macroblock(0, 10, True) + _inter_macroblock(1, 20, True)
    outputs = run(beats, inter, settings)
    checker.equal("picture ends", [output.pic_end for output in outputs], [False, True])
    checker.equal("picture starts", [output.pic_start for output in outputs], [True, True])
    checker.equal("truncation by the second header", [output.truncates for output in outputs], [False, True])
    checker.equal("TRUNCATED set by the second picture", status_words(outputs), [0x00, 0x20])
    words = expect_words(outputs)
    checker.equal("expect.hex bit 134 on every block", [word >> 134 & 1 for word in words], [1] * 48)
    checker.equal("expect.hex bit 133", [word >> 133 & 1 for word in words], [0] * 24 + [1] * 24)

    # Picture numbers are one apart from picture to picture and equal inside one
    checker.raises("picture number skipped", lambda: run([_skip_header(0), _skip_header(2)], inter, settings),
                   StreamError)
    checker.raises("picture number changes inside a picture",
                   lambda: run([_skip_header(0, 1, 0), _skip_header(1, 0, 1)], inter, settings), StreamError)


# ============================================================================
# Case files
# ============================================================================

@check
def hex_format(checker, options):
    with tempfile.TemporaryDirectory(dir=options.build) as folder:
        write_case(folder, [1 << 128 | 5], [], [3 << 128], [0x00300000103])
        coef, inter, expect, regs = read_case(folder)
        checker.equal("coef word", coef, [1 << 128 | 5])
        checker.equal("regs word", regs, [0x00300000103])
        with open(os.path.join(folder, "coef.hex"), "a") as handle:
            handle.write("xyz\n")
        checker.raises("unparsed line", lambda: read_case(folder), StreamError)


@check
def case_replay(checker, options):
    for name in CASE_NAMES:
        folder = os.path.join(options.cases, name)
        model, expect, status, status_file = run_case(folder)
        checker.equal(f"{name}: model against expect.hex", len(model), len(expect))
        checker.equal(f"{name}: first differing line", next(
            (line for line, pair in enumerate(zip(model, expect), 1) if pair[0] != pair[1]), None), None)
        if status_file is not None:
            checker.equal(f"{name}: model against status.hex", status, status_file)


@check
def case_regeneration(checker, options):
    target = os.path.join(options.build, "regenerated")
    environment = dict(os.environ, PYTHONHASHSEED="12345")
    command = [sys.executable, os.path.join(MODEL_FOLDER, "gen_cases.py"), "--out", target]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    if result.returncode:
        raise CheckFailure(f"gen_cases.py failed:\n{result.stderr}")
    for name in CASE_NAMES:
        for file_name in CASE_FILES + ("count.hex", STATUS_FILE):
            path = os.path.join(options.cases, name, file_name)
            if not os.path.exists(path) and not os.path.exists(os.path.join(target, name, file_name)):
                continue
            if not os.path.exists(path):
                raise CheckFailure(f"{path} is missing, the generator writes it")
            with open(os.path.join(target, name, file_name), "rb") as handle:
                fresh = handle.read()
            with open(path, "rb") as handle:
                committed = handle.read()
            checker.equal(f"{path} regenerates identically", fresh == checker.want(committed), True)


def main(arguments):
    parser = argparse.ArgumentParser(description="Self-checks of the ipr model.")
    parser.add_argument("--cases", required=True, help="folder of the committed cases")
    parser.add_argument("--build", required=True, help="scratch folder")
    parser.add_argument("--flip", help="alter one expected value of this check, or 'all' for each in turn")
    options = parser.parse_args(arguments)
    os.makedirs(options.build, exist_ok=True)

    if options.flip == "all":
        escaped = []
        for function in CHECKS:
            if run_checks([function], Checker(function.__name__), options, quiet=False) == 0:
                escaped.append(function.__name__)
        for name in escaped:
            print(f"FLIP NOT CAUGHT {name}")
        print(f"{len(CHECKS) - len(escaped)} of {len(CHECKS)} checks fail on a flipped expected value")
        return 1 if escaped else 0

    names = [function.__name__ for function in CHECKS]
    if options.flip and options.flip not in names:
        print(f"self_check: no check {options.flip}", file=sys.stderr)
        return 2
    return run_checks(CHECKS, Checker(options.flip), options)


def run_checks(functions, checker, options, quiet=False):
    failures = 0
    for function in functions:
        checker.current = function.__name__
        try:
            function(checker, options)
            status = "PASS"
        except CheckFailure as error:
            status = f"FAIL {error}"
            failures += 1
        except Exception:
            status = "FAIL with an exception\n" + traceback.format_exc()
            failures += 1
        if not quiet:
            print(f"{status.split(chr(10))[0][:4]:4} {function.__name__}" + (
                "" if status == "PASS" else f": {status[5:]}"))
    if not quiet:
        print(f"MODEL CHECK {'PASS' if failures == 0 else 'FAIL'} ({len(functions) - failures} of {len(functions)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
