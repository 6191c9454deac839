# ============================================================================
# stream.py : header, level beats and case files of ipr
# ============================================================================

import os
from dataclasses import dataclass, field as dataclass_field

# Macroblock kinds
I4X4, I8X8, I16X16, PCM, INTER, SKIP = range(6)
KIND_NAMES = ("intra 4x4", "intra 8x8", "intra 16x16", "PCM", "inter", "skip")
INTRA_KINDS = (I4X4, I8X8, I16X16, PCM)

# Coded-block mask bits
MASK_LUMA_DC = 1 << 0
MASK_CHROMA_DC = 1 << 17
MASK_ALL = (1 << 26) - 1


def mask_luma(block):
    return 1 << (1 + block)


def mask_chroma_ac(block):
    return 1 << (18 + block)


class StreamError(ValueError):
    """The beats break the stream format of the interface."""


@dataclass
class Header:
    kind: int = I4X4
    field: int = 0
    bottom: int = 0
    pic_first: int = 0
    pic_last: int = 0
    t8x8: int = 0
    chroma_mode: int = 0
    modes: list = dataclass_field(default_factory=lambda: [0] * 16)
    coded: int = 0
    qp_y: int = 26
    qp_cb: int = 26
    qp_cr: int = 26
    av_left_top: int = 0
    av_left_bot: int = 0
    av_above: int = 0
    av_above_r: int = 0
    av_above_l: int = 0
    left_field: int = 0
    above_field: int = 0
    pic_id: int = 0

    def pack(self):
        value = self.kind | self.field << 3 | self.bottom << 4
        value |= self.pic_first << 5 | self.pic_last << 6 | self.t8x8 << 7
        value |= self.chroma_mode << 8
        for block, mode in enumerate(self.modes):
            value |= mode << (10 + 4 * block)
        value |= self.coded << 74
        value |= self.qp_y << 100 | self.qp_cb << 106 | self.qp_cr << 112
        value |= self.av_left_top << 118 | self.av_left_bot << 119 | self.av_above << 120
        value |= self.av_above_r << 121 | self.av_above_l << 122
        value |= self.left_field << 123 | self.above_field << 124
        value |= self.pic_id << 125
        return value

    @classmethod
    def unpack(cls, value):
        if value >> 128:
            raise StreamError(f"header {value:x} is wider than 128 bits")

        def bits(low, width):
            return (value >> low) & ((1 << width) - 1)

        header = cls(
            kind=bits(0, 3), field=bits(3, 1), bottom=bits(4, 1),
            pic_first=bits(5, 1), pic_last=bits(6, 1), t8x8=bits(7, 1),
            chroma_mode=bits(8, 2),
            modes=[bits(10 + 4 * block, 4) for block in range(16)],
            coded=bits(74, 26),
            qp_y=bits(100, 6), qp_cb=bits(106, 6), qp_cr=bits(112, 6),
            av_left_top=bits(118, 1), av_left_bot=bits(119, 1), av_above=bits(120, 1),
            av_above_r=bits(121, 1), av_above_l=bits(122, 1),
            left_field=bits(123, 1), above_field=bits(124, 1), pic_id=bits(125, 3),
        )
        header.validate()
        return header

    def validate(self):
        if self.kind > SKIP:
            raise StreamError(f"kind {self.kind} is not sent")
        for name in ("qp_y", "qp_cb", "qp_cr"):
            if getattr(self, name) > 51:
                raise StreamError(f"{name} {getattr(self, name)} is above 51")
        if not 0 <= self.pic_id <= 7:
            raise StreamError(f"picture number {self.pic_id} does not fit 3 bits")

        # Transform size
        if self.kind == I8X8 and not self.t8x8:
            raise StreamError("intra 8x8 without t8x8")
        if self.t8x8 and self.kind not in (I8X8, INTER):
            raise StreamError(f"t8x8 set on {KIND_NAMES[self.kind]}")

        # Modes
        used = {I4X4: 16, I8X8: 4, I16X16: 1}.get(self.kind, 0)
        limit = 3 if self.kind == I16X16 else 8
        for block, mode in enumerate(self.modes):
            if block >= used and mode:
                raise StreamError(f"unused mode field {block} is {mode}")
            if block < used and mode > limit:
                raise StreamError(f"mode {mode} of block {block} is out of range")
        if self.kind not in (I4X4, I8X8, I16X16) and self.chroma_mode:
            raise StreamError("chroma mode set on a macroblock without intra prediction")

        # Coded-block mask
        if self.kind in (PCM, SKIP) and self.coded:
            raise StreamError(f"{KIND_NAMES[self.kind]} with a coded-block mask")
        if self.kind != I16X16 and self.coded & MASK_LUMA_DC:
            raise StreamError("luma DC coded outside intra 16x16")
        if self.t8x8:
            for block8 in range(4):
                group = (self.coded >> (1 + 4 * block8)) & 0xF
                if group not in (0, 0xF):
                    raise StreamError(f"mask bits of 8x8 block {block8} differ")

    def luma_coded(self, block):
        return bool(self.coded & mask_luma(block))

    def chroma_ac_coded(self, block):
        return bool(self.coded & mask_chroma_ac(block))


# Levels after the header
@dataclass
class Payload:
    luma_dc: list = None
    luma: list = dataclass_field(default_factory=lambda: [None] * 16)
    chroma_dc: list = None
    chroma_ac: list = dataclass_field(default_factory=lambda: [None] * 8)
    pcm: list = None


def payload_groups(header):
    """Level groups in stream order as (name, index, count)."""
    if header.kind == PCM:
        return [("pcm", 0, 384)]
    groups = []
    if header.coded & MASK_LUMA_DC:
        groups.append(("luma_dc", 0, 16))
    for block in range(16):
        if not header.luma_coded(block):
            continue
        if header.t8x8:
            if block % 4 == 0:
                groups.append(("luma", block, 64))
        else:
            groups.append(("luma", block, 16))
    if header.coded & MASK_CHROMA_DC:
        groups.append(("chroma_dc", 0, 8))
    for block in range(8):
        if header.chroma_ac_coded(block):
            groups.append(("chroma_ac", block, 16))
    return groups


def payload_beat_count(header):
    return sum(count for _, _, count in payload_groups(header)) // 8


def _to_signed(value):
    return value - (1 << 16) if value & 0x8000 else value


def levels_from_beats(beats):
    levels = []
    for data in beats:
        levels.extend(_to_signed((data >> (16 * j)) & 0xFFFF) for j in range(8))
    return levels


def beats_from_levels(levels):
    if len(levels) % 8:
        raise StreamError("levels do not fill whole beats")
    beats = []
    for start in range(0, len(levels), 8):
        data = 0
        for j, level in enumerate(levels[start:start + 8]):
            if not -32768 <= level <= 32767:
                raise StreamError(f"level {level} does not fit 16 bits")
            data |= (level & 0xFFFF) << (16 * j)
        beats.append(data)
    return beats


def parse_payload(header, beats):
    levels = levels_from_beats(beats)
    payload = Payload()
    position = 0
    for name, index, count in payload_groups(header):
        group = levels[position:position + count]
        position += count
        if name == "pcm":
            if any(not 0 <= sample <= 255 for sample in group):
                raise StreamError("PCM sample outside 0 to 255")
            payload.pcm = group
        elif name in ("luma_dc", "chroma_dc"):
            setattr(payload, name, group)
        else:
            getattr(payload, name)[index] = group
    return payload


def payload_beats(header, payload):
    levels = []
    for name, index, count in payload_groups(header):
        if name in ("pcm", "luma_dc", "chroma_dc"):
            group = getattr(payload, name)
        else:
            group = getattr(payload, name)[index]
        if group is None or len(group) != count:
            raise StreamError(f"{name} {index} needs {count} levels")
        levels.extend(group)
    return beats_from_levels(levels)


# Case files
COEF_DIGITS, INTER_DIGITS, EXPECT_DIGITS, REGS_DIGITS = 33, 34, 34, 11
CASE_FILES = ("coef.hex", "inter.hex", "expect.hex", "regs.hex")

# Only a case whose inter stream breaks the framing has it
STATUS_FILE, STATUS_DIGITS = "status.hex", 8


def coef_word(is_header, data):
    return int(is_header) << 128 | data


def inter_word(pic_start, mb_start, pic_id, data):
    return pic_id << 130 | int(pic_start) << 129 | int(mb_start) << 128 | data


def inter_fields(word):
    """(pic_start, mb_start, pic_id, data) of an inter.hex word."""
    return word >> 129 & 1, word >> 128 & 1, word >> 130 & 7, word & ((1 << 128) - 1)


def expect_word(samples, block, pic_end, pic_start):
    data = 0
    for index, sample in enumerate(samples):
        data |= sample << (8 * index)
    return int(pic_start) << 134 | int(pic_end) << 133 | block << 128 | data


def regs_word(picture, address, data):
    return picture << 40 | address << 32 | data


def write_case(folder, coef, inter, expect, regs, status=None):
    """Each argument is a list of integer words as the *_word functions build,
    status one STATUS word per picture or None for no status.hex."""
    os.makedirs(folder, exist_ok=True)
    contents = ((coef, COEF_DIGITS), (inter, INTER_DIGITS), (expect, EXPECT_DIGITS), (regs, REGS_DIGITS))
    for name, (words, digits) in zip(CASE_FILES, contents):
        with open(os.path.join(folder, name), "w") as handle:
            handle.writelines(f"{word:0{digits}x}\n" for word in words)
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.writelines(f"{len(words):08x}\n" for words, _ in contents)
    if status is not None:
        with open(os.path.join(folder, STATUS_FILE), "w") as handle:
            handle.writelines(f"{word:0{STATUS_DIGITS}x}\n" for word in status)


def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise StreamError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
            try:
                words.append(int(text, 16))
            except ValueError:
                raise StreamError(f"{path}:{number}: not hexadecimal: {text!r}") from None
    return words


def read_case(folder):
    """Return (coef, inter, expect, regs) word lists, checked against count.hex."""
    digits = (COEF_DIGITS, INTER_DIGITS, EXPECT_DIGITS, REGS_DIGITS)
    lists = [read_hex(os.path.join(folder, name), width) for name, width in zip(CASE_FILES, digits)]
    counts = read_hex(os.path.join(folder, "count.hex"), 8)
    if counts != [len(words) for words in lists]:
        raise StreamError(f"{folder}/count.hex {counts} does not match the files")
    return lists


def read_status(folder):
    """STATUS words of status.hex, or None for a case without one."""
    path = os.path.join(folder, STATUS_FILE)
    return read_hex(path, STATUS_DIGITS) if os.path.exists(path) else None
