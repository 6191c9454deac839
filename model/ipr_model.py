# ============================================================================
# ipr_model.py : bit-exact reference model of ipr
# ============================================================================

"""Reconstruction of ITU-T H.264 High profile, 8-bit 4:2:0, as ipr performs it."""

import collections
import sys
from dataclasses import dataclass

from dequant import chroma_dc, dequant_4x4, dequant_8x8, luma_dc
from intra import clip1, predict_16x16, predict_4x4, predict_8x8, predict_chroma
from picture import CB, CR, LUMA, MacroblockContext, Picture
from stream import (I16X16, I8X8, INTER, PCM, SKIP, Header, StreamError,
                    expect_word, inter_fields, parse_payload, payload_beat_count,
                    read_case, read_status)
from tables import (BLOCKS_PER_MB, chroma_block_origin, inverse_scan,
                    luma_block_origin)
from transform import inverse_4x4, inverse_8x8

# Registers
REG_PIC_CFG = 0x03
REG_LIST_BASE = 0x40
REG_LIST_LAST = 0x77
PIC_CFG_RESET = 0x177
PIC_CFG_MASK = 0x17F
STATUS_TRUNCATED = 5
STATUS_INTER_LOST = 7


class Settings:
    """Register state that the datapath reads: PIC_CFG and the eight lists.
    lists4 are intra Y, Cb, Cr and inter Y, Cb, Cr, lists8 intra and inter."""

    def __init__(self):
        self.pic_cfg = PIC_CFG_RESET
        self.lists4 = [[16] * 16 for _ in range(6)]
        self.lists8 = [[16] * 64 for _ in range(2)]

    @property
    def width(self):
        return (self.pic_cfg & 0x7F) + 1

    @property
    def mbaff(self):
        return bool(self.pic_cfg >> 8 & 1)

    def weight_location(self, address):
        """List and first weight index that a word address writes."""
        word = address - REG_LIST_BASE
        if word < 24:
            return self.lists4[word // 4], 4 * (word % 4)
        word -= 24
        return self.lists8[word // 16], 4 * (word % 16)

    def write(self, address, data):
        if address == REG_PIC_CFG:
            self.pic_cfg = data & PIC_CFG_MASK
        elif REG_LIST_BASE <= address <= REG_LIST_LAST:
            weights, start = self.weight_location(address)
            for byte in range(4):
                weight = data >> (8 * byte) & 0xFF
                if weight == 0:
                    raise StreamError(f"weight 0 written at address 0x{address:02x}")
                weights[start + byte] = weight

    def read(self, address):
        if address == REG_PIC_CFG:
            return self.pic_cfg
        if REG_LIST_BASE <= address <= REG_LIST_LAST:
            weights, start = self.weight_location(address)
            return sum(weights[start + byte] << (8 * byte) for byte in range(4))
        return 0


# Residual
def _place(target, stride, x0, y0, size, block):
    for y in range(size):
        target[stride * (y0 + y) + x0:stride * (y0 + y) + x0 + size] = block[size * y:size * y + size]


def macroblock_residual(header, payload, settings):
    """Residual samples (luma 16x16, Cb 8x8, Cr 8x8 in raster order) of one
    macroblock. Raises ConformanceError for a stream that no encoder may send."""
    luma = [0] * 256
    chroma = ([0] * 64, [0] * 64)
    if header.kind in (PCM, SKIP):
        return luma, chroma[0], chroma[1]

    intra = header.kind != INTER
    field = header.field
    weights_y = settings.lists4[0 if intra else 3]

    # Luma
    if header.kind == I16X16:
        levels = payload.luma_dc
        dc = luma_dc(inverse_scan(levels, 4, field), header.qp_y, weights_y) if levels else [0] * 16
        for block in range(16):
            x0, y0 = luma_block_origin(block)
            levels = payload.luma[block]
            c = inverse_scan(levels, 4, field) if levels else [0] * 16
            d = dequant_4x4(c, header.qp_y, weights_y, has_dc=False)
            d[0] = dc[y0 + x0 // 4]
            _place(luma, 16, x0, y0, 4, inverse_4x4(d))
    elif header.t8x8:
        weights_8 = settings.lists8[0 if intra else 1]
        for block8 in range(4):
            levels = payload.luma[4 * block8]
            if levels:
                d = dequant_8x8(inverse_scan(levels, 8, field), header.qp_y, weights_8)
                _place(luma, 16, 8 * (block8 & 1), 8 * (block8 >> 1), 8, inverse_8x8(d))
    else:
        for block in range(16):
            levels = payload.luma[block]
            if levels:
                d = dequant_4x4(inverse_scan(levels, 4, field), header.qp_y, weights_y)
                x0, y0 = luma_block_origin(block)
                _place(luma, 16, x0, y0, 4, inverse_4x4(d))

    # Chroma
    for component in range(2):
        weights = settings.lists4[(1 if intra else 4) + component]
        qp = (header.qp_cb, header.qp_cr)[component]
        levels = payload.chroma_dc[4 * component:4 * component + 4] if payload.chroma_dc else [0] * 4
        dc = chroma_dc(levels, qp, weights)
        for block in range(4):
            levels = payload.chroma_ac[4 * component + block]
            c = inverse_scan(levels, 4, field) if levels else [0] * 16
            d = dequant_4x4(c, qp, weights, has_dc=False)
            d[0] = dc[block]
            x0, y0 = chroma_block_origin(block)
            _place(chroma[component], 8, x0, y0, 4, inverse_4x4(d))
    return luma, chroma[0], chroma[1]


# Neighbor sets of each prediction block
def luma4x4_neighbors(context, block):
    x0, y0 = luma_block_origin(block)
    top, left, corner = context.neighbors(LUMA, x0, y0, 4, 8)
    if block in (3, 11):
        # Above-right of blocks 3 and 11 is decoded later, clause 8.3.1.2
        top[4:] = [None] * 4
    return top, left, corner


def luma8x8_neighbors(context, block8):
    return context.neighbors(LUMA, 8 * (block8 & 1), 8 * (block8 >> 1), 8, 16)


def luma16x16_neighbors(context):
    return context.neighbors(LUMA, 0, 0, 16, 16)


def chroma_neighbors(context, plane):
    return context.neighbors(plane, 0, 0, 8, 8)


# Decoder
def _add(prediction, residual):
    return [clip1(p + r) for p, r in zip(prediction, residual)]


def blocks_of(luma, cb, cr):
    """Split a macroblock into the 24 output blocks in block index order."""
    blocks = []
    for block in range(16):
        x0, y0 = luma_block_origin(block)
        blocks.append([luma[16 * (y0 + y) + x0 + x] for y in range(4) for x in range(4)])
    for plane in (cb, cr):
        for block in range(4):
            x0, y0 = chroma_block_origin(block)
            blocks.append([plane[8 * (y0 + y) + x0 + x] for y in range(4) for x in range(4)])
    return blocks


def samples_of(blocks):
    """Join 24 blocks in block index order into luma, Cb and Cr planes."""
    luma, cb, cr = [0] * 256, [0] * 64, [0] * 64
    for block in range(16):
        x0, y0 = luma_block_origin(block)
        _place(luma, 16, x0, y0, 4, blocks[block])
    for block in range(4):
        x0, y0 = chroma_block_origin(block)
        _place(cb, 8, x0, y0, 4, blocks[16 + block])
        _place(cr, 8, x0, y0, 4, blocks[20 + block])
    return luma, cb, cr


class Decoder:
    def __init__(self):
        self.settings = Settings()
        self.picture = None
        self.column = 0
        self.row = 0
        self.next_bottom = 0
        self.picture_field = None

    # Pictures
    def open_picture(self):
        self.picture = Picture(self.settings.width, self.settings.mbaff)
        self.column = 0
        self.row = 0
        self.next_bottom = 0
        self.picture_field = None

    def close_picture(self):
        self.picture = None

    # Macroblock position and header checks
    def context(self, header):
        """Context of the macroblock that header describes, as the next one
        in the open picture. Checks the header against the picture."""
        picture = self.picture
        if picture is None:
            raise StreamError("macroblock outside a picture")
        column, row = self.column, self.row
        key = (column, row, self.next_bottom)

        if picture.mbaff:
            if header.bottom != self.next_bottom:
                raise StreamError(f"bottom flag {header.bottom} where {self.next_bottom} is due")
            if header.bottom and header.field != picture.pair_field[(column, row)]:
                raise StreamError("the macroblocks of a pair differ in field flag")
        else:
            if header.bottom:
                raise StreamError("bottom flag set in a picture that is not MBAFF")
            if self.picture_field is not None and header.field != self.picture_field:
                raise StreamError("field flag changes inside a picture that is not MBAFF")
            if header.av_left_bot != header.av_left_top:
                raise StreamError("left availability bits differ in a picture that is not MBAFF")

        self._check_availability(header, column, row)
        return MacroblockContext(picture, header, key)

    def _check_availability(self, header, column, row):
        picture = self.picture
        frame_bottom = picture.mbaff and header.bottom and not header.field
        left = header.av_left_top or header.av_left_bot
        if left and column == 0:
            raise StreamError("left neighbor marked available in column 0")
        if header.av_above and row == 0 and not frame_bottom:
            raise StreamError("above neighbor marked available in the first row")
        if header.av_above_r and (row == 0 or column == picture.width - 1 or frame_bottom):
            raise StreamError("above-right neighbor marked available where the standard has none")
        if header.av_above_l and (column == 0 or (row == 0 and not frame_bottom)):
            raise StreamError("above-left neighbor marked available where the standard has none")
        if not picture.mbaff:
            return

        if left and header.left_field != picture.pair_field[(column - 1, row)]:
            raise StreamError("left_field differs from the left pair")
        if header.av_above and not frame_bottom and \
                header.above_field != picture.pair_field[(column, row - 1)]:
            raise StreamError("above_field differs from the above pair")
        if frame_bottom and column > 0:
            corner = header.av_left_bot if header.left_field else header.av_left_top
            if header.av_above_l != corner:
                raise StreamError("above-left bit of a bottom frame macroblock differs from its left macroblock")

    def _advance(self, header, key):
        picture = self.picture
        if picture.mbaff:
            if header.bottom:
                self.next_bottom = 0
                self._next_column()
            else:
                self.next_bottom = 1
        else:
            self.picture_field = header.field
            self._next_column()

    def _next_column(self):
        self.column += 1
        if self.column == self.picture.width:
            self.column = 0
            self.row += 1

    def decode(self, header, payload, inter_blocks=None):
        """Reconstruct one macroblock. Returns its 24 blocks in block index
        order. inter_blocks holds the 24 inter blocks of an inter or skip
        macroblock."""
        context = self.context(header)
        residual = macroblock_residual(header, payload, self.settings)
        luma, cb, cr = context.current

        if header.kind == PCM:
            luma[:], cb[:], cr[:] = samples_of([payload.pcm[16 * block:16 * block + 16]
                                                for block in range(BLOCKS_PER_MB)])
        elif header.kind in (INTER, SKIP):
            if inter_blocks is None or len(inter_blocks) != BLOCKS_PER_MB:
                raise StreamError("inter or skip macroblock without its 24 inter blocks")
            prediction = samples_of(inter_blocks)
            for target, predicted, added in zip((luma, cb, cr), prediction, residual):
                target[:] = _add(predicted, added)
        else:
            self._predict_luma(header, context, residual[0])
            for plane in (CB, CR):
                top, left, corner = chroma_neighbors(context, plane)
                prediction = predict_chroma(header.chroma_mode, top, left, corner)
                context.current[plane][:] = _add(prediction, residual[plane])

        self.picture.pair_field[context.key[:2]] = bool(header.field)
        for plane in (LUMA, CB, CR):
            self.picture.write(plane, context.key, context.current[plane])
        self.picture.decoded.add(context.key)
        self._advance(header, context.key)
        return blocks_of(luma, cb, cr)

    def _predict_luma(self, header, context, residual):
        luma = context.current[LUMA]
        if header.kind == I16X16:
            top, left, corner = luma16x16_neighbors(context)
            luma[:] = _add(predict_16x16(header.modes[0], top, left, corner), residual)
        elif header.kind == I8X8:
            for block8 in range(4):
                top, left, corner = luma8x8_neighbors(context, block8)
                prediction = predict_8x8(header.modes[block8], top, left, corner)
                x0, y0 = 8 * (block8 & 1), 8 * (block8 >> 1)
                part = [residual[16 * (y0 + y) + x0 + x] for y in range(8) for x in range(8)]
                _place(luma, 16, x0, y0, 8, _add(prediction, part))
        else:
            for block in range(16):
                top, left, corner = luma4x4_neighbors(context, block)
                prediction = predict_4x4(header.modes[block], top, left, corner)
                x0, y0 = luma_block_origin(block)
                part = [residual[16 * (y0 + y) + x0 + x] for y in range(4) for x in range(4)]
                _place(luma, 16, x0, y0, 4, _add(prediction, part))


# Whole streams
@dataclass
class MacroblockOutput:
    header: Header
    blocks: list
    pic_end: bool
    pic_start: bool
    inter_lost: bool = False
    truncates: bool = False
    inter_discards: int = 0


def _inter_block(data):
    return [(data >> (8 * index)) & 0xFF for index in range(16)]


@dataclass
class InterMacroblock:
    tag: int
    blocks: list
    discarded: int = 0

    @property
    def cut_short(self):
        return len(self.blocks) < BLOCKS_PER_MB


def inter_macroblocks(inter_beats):
    """Split the inter stream into macroblocks, each tagged with the picture
    number of its first beat. Every beat with inter_mb_start or
    inter_pic_start begins a macroblock, however few blocks the one before
    it holds. An unflagged beat after 24 blocks is dropped and counted in
    `discarded` of the next macroblock."""
    macroblocks = []
    current = None
    discarded = 0
    for index, (pic_start, mb_start, pic_id, data) in enumerate(inter_beats):
        if pic_start or mb_start:
            previous = current.tag if current else None
            if pic_start != (pic_id != previous):
                raise StreamError(f"inter beat {index} has inter_pic_start {pic_start} after a macroblock of {previous}")
            current = InterMacroblock(pic_id, [], discarded)
            macroblocks.append(current)
            discarded = 0
        elif current is None:
            raise StreamError("inter stream does not begin with inter_pic_start")
        elif len(current.blocks) == BLOCKS_PER_MB:
            discarded += 1
            continue
        if pic_id != current.tag:
            raise StreamError(f"inter beat {index} has picture number {pic_id} in a macroblock of {current.tag}")
        current.blocks.append(_inter_block(data))
    if current and current.cut_short:
        raise StreamError("inter stream ends inside a macroblock")
    if discarded:
        raise StreamError(f"inter stream ends with {discarded} beats that no macroblock follows")
    return macroblocks


def _zero_inter():
    return [[0] * 16 for _ in range(BLOCKS_PER_MB)]


def pair_inter(buffered, picture):
    """Inter blocks for an inter or skip macroblock of picture number
    `picture`, taken from the deque `buffered` of InterMacroblock. Returns
    (blocks, lost, discarded). A macroblock of an earlier picture is
    discarded, one of a later picture is kept and zero samples are used
    instead, and so are they for one that was cut short. `discarded` counts
    the beats dropped ahead of every macroblock looked at."""
    discarded = 0
    while buffered:
        macroblock = buffered[0]
        discarded += macroblock.discarded
        macroblock.discarded = 0
        distance = (macroblock.tag - picture) % 8
        if distance == 0:
            buffered.popleft()
            if macroblock.cut_short:
                return _zero_inter(), True, discarded
            return macroblock.blocks, False, discarded
        if distance <= 3:
            return _zero_inter(), True, discarded
        buffered.popleft()
    raise StreamError(f"no inter macroblock is left for picture number {picture}, so the unit waits")


def run(coef_beats, inter_beats, reg_writes):
    """coef_beats: (is_header, data) pairs. inter_beats: (pic_start, mb_start,
    pic_id, data) tuples. reg_writes: (picture, address, data) triples,
    picture counted by pic_first headers. Returns a MacroblockOutput per
    macroblock in header order."""
    decoder = Decoder()
    outputs = []
    picture_index = -1
    picture_number = None
    pending_writes = sorted(reg_writes, key=lambda write: write[0])
    buffered = collections.deque(inter_macroblocks(inter_beats))
    position = 0

    while position < len(coef_beats):
        is_header, data = coef_beats[position]
        position += 1
        header = Header.unpack(data) if is_header else None

        # Outside a picture every beat up to a pic_first header is dropped
        if header is None or (decoder.picture is None and not header.pic_first):
            if decoder.picture is not None:
                raise StreamError(f"coefficient beat {position - 1} is levels where a header is due")
            continue

        # A pic_first header ends an open picture, which is then truncated
        truncates = False
        if header.pic_first:
            if picture_number is not None and header.pic_id != (picture_number + 1) % 8:
                raise StreamError(f"picture number {header.pic_id} follows {picture_number}")
            truncates = decoder.picture is not None
            picture_number = header.pic_id
            picture_index += 1
            while pending_writes and pending_writes[0][0] == picture_index:
                decoder.settings.write(*pending_writes.pop(0)[1:])
            decoder.open_picture()
        elif header.pic_id != picture_number:
            raise StreamError(f"picture number {header.pic_id} inside picture {picture_number}")

        count = payload_beat_count(header)
        level_beats = coef_beats[position:position + count]
        if len(level_beats) != count or any(flag for flag, _ in level_beats):
            raise StreamError(f"header at beat {position - 1} is not followed by {count} level beats")
        position += count
        payload = parse_payload(header, [data for _, data in level_beats])

        inter_blocks = None
        lost = False
        discards = 0
        if header.kind in (INTER, SKIP):
            inter_blocks, lost, discards = pair_inter(buffered, header.pic_id)

        blocks = decoder.decode(header, payload, inter_blocks)
        outputs.append(MacroblockOutput(header, blocks, bool(header.pic_last), bool(header.pic_first),
                                        lost, truncates, discards))
        if header.pic_last:
            decoder.close_picture()

    if pending_writes:
        raise StreamError(f"register writes for picture {pending_writes[0][0]}, which never opens")
    if buffered:
        raise StreamError(f"{len(buffered)} inter macroblocks are left over")
    return outputs


def status_words(outputs):
    """STATUS bits that each picture sets, one word per picture: INTER_LOST
    for samples lost or beats discarded while its macroblocks were paired,
    TRUNCATED when its first header cut the picture before."""
    words = []
    for output in outputs:
        if output.pic_start:
            words.append(0)
        if output.inter_lost or output.inter_discards:
            words[-1] |= 1 << STATUS_INTER_LOST
        if output.truncates:
            words[-1] |= 1 << STATUS_TRUNCATED
    return words


def expect_words(outputs):
    words = []
    for output in outputs:
        for block, samples in enumerate(output.blocks):
            words.append(expect_word(samples, block, output.pic_end, output.pic_start))
    return words


def run_case(folder):
    """Run the model on a case folder. Returns (model words, expect.hex
    words, model STATUS words, status.hex words or None)."""
    coef, inter, expect, regs = read_case(folder)
    coef_beats = [(word >> 128 & 1, word & ((1 << 128) - 1)) for word in coef]
    inter_beats = [inter_fields(word) for word in inter]
    reg_writes = [(word >> 40 & 0xF, word >> 32 & 0xFF, word & 0xFFFFFFFF) for word in regs]
    outputs = run(coef_beats, inter_beats, reg_writes)
    return expect_words(outputs), expect, status_words(outputs), read_status(folder)


def main(arguments):
    if len(arguments) < 1:
        print("usage: ipr_model.py CASE_FOLDER...", file=sys.stderr)
        return 2
    failures = 0
    for folder in arguments:
        model, expect, status, status_file = run_case(folder)
        if status_file is not None and status != status_file:
            failures += 1
            print(f"{folder}: STATUS words {status} from the model, {status_file} in status.hex")
        if model == expect:
            print(f"{folder}: {len(model)} blocks match")
            continue
        failures += 1
        if len(model) != len(expect):
            print(f"{folder}: model gives {len(model)} blocks, expect.hex holds {len(expect)}")
        for line, (ours, theirs) in enumerate(zip(model, expect), 1):
            if ours != theirs:
                print(f"{folder}: expect.hex line {line} differs: model {ours:034x}, file {theirs:034x}")
                break
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
