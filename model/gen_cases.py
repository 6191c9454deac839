#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : test case generator for the ipr testbench
# ============================================================================

import argparse
import collections
import os
import random
import sys
from dataclasses import dataclass

import intra
from ipr_model import (STATUS_INTER_LOST, Decoder, Settings, chroma_neighbors,
                       expect_words, luma16x16_neighbors, luma4x4_neighbors,
                       luma8x8_neighbors, macroblock_residual, run, status_words)
from picture import CB
from stream import (I16X16, I4X4, I8X8, INTER, INTRA_KINDS, MASK_ALL,
                    MASK_LUMA_DC, PCM, SKIP, Header, Payload, StreamError,
                    coef_word, inter_fields, inter_word, mask_luma, payload_beats,
                    payload_groups, regs_word, write_case)
from tables import scan_order
from transform import ConformanceError

CASE_NAMES = ("small", "workload", "mbaff_edges", "wide", "block_modes",
              "iq_extremes", "nonmbaff", "inter", "rate", "inter_framing")

# Chroma QP for qPI of 30 to 51, ITU-T H.264 table 8-15
CHROMA_QP_HIGH = (29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36,
                  36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39)

MAX_PICTURES = 16
DIRECTIONAL = (intra.DIAGONAL_DOWN_LEFT, intra.DIAGONAL_DOWN_RIGHT, intra.VERTICAL_RIGHT,
               intra.HORIZONTAL_DOWN, intra.VERTICAL_LEFT, intra.HORIZONTAL_UP)


def chroma_qp(qp_y):
    return qp_y if qp_y < 30 else CHROMA_QP_HIGH[qp_y - 30]


# ============================================================================
# Macroblock plans
# ============================================================================

@dataclass
class Place:
    """Where the next macroblock sits, as a plan function sees it."""
    column: int
    row: int
    bottom: int
    width: int
    address: int


@dataclass
class Plan:
    kind: int
    t8x8: int = 0
    qp_y: int = 28
    qp_cb: int = None
    qp_cr: int = None
    coded: int = None
    amplitude: int = 12
    luma_modes: object = None
    chroma_mode: object = None
    levels: object = None
    inter: object = None
    inter_beats: int = 24
    extra_beats: int = 0


@dataclass
class PictureSpec:
    width: int
    rows: int
    mbaff: bool = False
    field_picture: bool = False
    pair_field: object = None
    slice_starts: tuple = ()
    constrained: bool = False
    plan: object = None
    lists4: list = None
    lists8: list = None
    prefer: object = None


# ============================================================================
# Case builder
# ============================================================================

class CaseBuilder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.decoder = Decoder()
        self.registers = Settings()
        self.coef = []
        self.inter = []
        self.regs = []
        self.pictures = 0
        self.macroblocks = 0
        self.picture_first = 0
        self.blocks = []
        self.coverage = collections.Counter()
        self.records = {}
        self.pair_fields = {}
        self.status = []
        self.framing_broken = False

    # Registers
    def _configure(self, spec):
        wanted = Settings()
        wanted.pic_cfg = (spec.width - 1) | (0x100 if spec.mbaff else 0)
        wanted.lists4 = [list(weights) for weights in (spec.lists4 or self.registers.lists4)]
        wanted.lists8 = [list(weights) for weights in (spec.lists8 or self.registers.lists8)]
        addresses = [0x03] + list(range(0x40, 0x78))
        for address in addresses:
            data = wanted.read(address)
            if data != self.registers.read(address):
                self.regs.append(regs_word(self.pictures, address, data))
                self.registers.write(address, data)
                self.decoder.settings.write(address, data)

    # Pictures
    def picture(self, spec):
        if self.pictures == MAX_PICTURES:
            raise StreamError("a case holds at most 16 pictures")
        self._configure(spec)
        self.decoder.open_picture()
        self.picture_first = self.macroblocks
        self.records = {}
        self.pair_fields = {}
        first_inter = True
        self.status.append(0)
        total = spec.width * spec.rows * (2 if spec.mbaff else 1)

        for index in range(total):
            if spec.mbaff:
                address, bottom = divmod(index, 2)
            else:
                address, bottom = index, 0
            row, column = divmod(address, spec.width)
            place = Place(column, row, bottom, spec.width, address)
            if spec.mbaff and not bottom:
                pattern = spec.pair_field or (lambda where: self.rng.random() < 0.5)
                self.pair_fields[(column, row)] = int(pattern(place))
            field = self.pair_fields[(column, row)] if spec.mbaff else int(spec.field_picture)

            plan = spec.plan(self, place)
            header = self._header(spec, place, plan, field)
            header.pic_first = int(index == 0)
            header.pic_last = int(index == total - 1)
            header.pic_id = self.pictures % 8
            header.validate()
            context = self.decoder.context(header)
            self._choose_modes(spec, place, plan, header, context)

            payload = self._payload(header, plan)
            inter_blocks = None
            if header.kind in (INTER, SKIP):
                inter_blocks = plan.inter(self, place) if plan.inter else self._inter_blocks()
                for block, samples in enumerate(inter_blocks[:plan.inter_beats]):
                    data = sum(sample << (8 * position) for position, sample in enumerate(samples))
                    self.inter.append(inter_word(first_inter and block == 0, block == 0, header.pic_id, data))
                first_inter = False

                # Cut short or followed by unflagged beats, so INTER_LOST
                for _ in range(plan.extra_beats):
                    self.inter.append(inter_word(0, 0, header.pic_id, self.rng.getrandbits(128)))
                if plan.inter_beats < 24:
                    inter_blocks = [[0] * 16 for _ in range(24)]
                if plan.inter_beats < 24 or plan.extra_beats:
                    self.status[-1] |= 1 << STATUS_INTER_LOST
                    self.framing_broken = True

            blocks = self.decoder.decode(header, payload, inter_blocks)
            self.blocks.append((blocks, bool(header.pic_last), bool(header.pic_first)))
            self.coef.append(coef_word(1, header.pack()))
            self.coef.extend(coef_word(0, data) for data in payload_beats(header, payload))
            self.records[(column, row, bottom)] = (header.kind, self._slice(spec, address))
            self.macroblocks += 1

        self.decoder.close_picture()
        self.pictures += 1

    # Header
    def _slice(self, spec, address):
        return sum(1 for start in spec.slice_starts if start <= address)

    def _available(self, spec, key, current_slice):
        record = self.records.get(key)
        if record is None:
            return 0
        kind, slice_number = record
        if slice_number != current_slice:
            return 0
        if spec.constrained and kind not in INTRA_KINDS:
            return 0
        return 1

    def _header(self, spec, place, plan, field):
        header = Header(kind=plan.kind, field=field, bottom=place.bottom, t8x8=plan.t8x8)
        header.qp_y = plan.qp_y
        header.qp_cb = plan.qp_cb if plan.qp_cb is not None else chroma_qp(plan.qp_y)
        header.qp_cr = plan.qp_cr if plan.qp_cr is not None else chroma_qp(plan.qp_y)
        header.coded = self._mask(plan)

        column, row, bottom = place.column, place.row, place.bottom
        current = self._slice(spec, place.address)

        def ok(key):
            return self._available(spec, key, current)

        if not spec.mbaff:
            header.av_left_top = header.av_left_bot = ok((column - 1, row, 0))
            header.av_above = ok((column, row - 1, 0))
            header.av_above_r = ok((column + 1, row - 1, 0)) if column + 1 < spec.width else 0
            header.av_above_l = ok((column - 1, row - 1, 0))
            return header

        def pair_field(column, row):
            return self.pair_fields.get((column, row), 1)

        def mb(column, row, top_if_field):
            return (column, row, 0 if top_if_field and pair_field(column, row) else 1)

        header.av_left_top = ok((column - 1, row, 0))
        header.av_left_bot = ok((column - 1, row, 1))
        if not field and not bottom:
            above, above_right, above_left = (column, row - 1, 1), (column + 1, row - 1, 1), (column - 1, row - 1, 1)
        elif not field:
            above, above_right = (column, row, 0), None
            above_left = (column - 1, row, 1 if pair_field(column - 1, row) else 0)
        elif not bottom:
            above, above_right, above_left = mb(column, row - 1, True), mb(column + 1, row - 1, True), \
                mb(column - 1, row - 1, True)
        else:
            above, above_right, above_left = (column, row - 1, 1), (column + 1, row - 1, 1), (column - 1, row - 1, 1)
        header.av_above = ok(above)
        header.av_above_r = ok(above_right) if above_right and column + 1 < spec.width else 0
        header.av_above_l = ok(above_left)
        header.left_field = self.pair_fields.get((column - 1, row), 0) if column else 0
        header.above_field = self.pair_fields.get((column, row - 1), 0) if row else 0
        return header

    def _mask(self, plan):
        if plan.kind in (PCM, SKIP):
            return 0
        if plan.coded is not None:
            mask = plan.coded
        else:
            mask = 0
            for bit in range(26):
                if self.rng.random() < 0.6:
                    mask |= 1 << bit
        if plan.kind != I16X16:
            mask &= ~MASK_LUMA_DC
        if plan.t8x8:
            for block8 in range(4):
                group = 0xF << (1 + 4 * block8)
                mask = mask | group if mask & group else mask
        return mask

    # Modes
    def _pick(self, allowed, preferred, dc=intra.DC):
        favored = [mode for mode in allowed if mode in preferred]
        if favored and self.rng.random() < 0.8:
            return self.rng.choice(favored)
        others = [mode for mode in allowed if mode != dc] or allowed
        return self.rng.choice(others if self.rng.random() < 0.85 else allowed)

    def _choose_modes(self, spec, place, plan, header, context):
        if header.kind not in (I4X4, I8X8, I16X16):
            return
        preferred = spec.prefer(place) if spec.prefer else ()
        chooser = plan.luma_modes

        if header.kind == I4X4:
            for block in range(16):
                top, left, corner = luma4x4_neighbors(context, block)
                allowed = intra.allowed_modes_nxn(intra.substitute_above_right(top, 4), left, corner)
                mode = chooser(self, place, block, allowed) if chooser else None
                header.modes[block] = mode if mode is not None else self._pick(allowed, preferred)
        elif header.kind == I8X8:
            for block8 in range(4):
                top, left, corner = luma8x8_neighbors(context, block8)
                allowed = intra.allowed_modes_nxn(intra.substitute_above_right(top, 8), left, corner)
                mode = chooser(self, place, block8, allowed) if chooser else None
                header.modes[block8] = mode if mode is not None else self._pick(allowed, preferred)
        else:
            allowed = intra.allowed_modes_16x16(*luma16x16_neighbors(context))
            mode = chooser(self, place, 0, allowed) if chooser else None
            header.modes[0] = mode if mode is not None else \
                self._pick(allowed, (intra.PLANE,) if preferred else ())

        allowed = intra.allowed_modes_chroma(*chroma_neighbors(context, CB))
        mode = plan.chroma_mode(self, place, allowed) if plan.chroma_mode else None
        header.chroma_mode = mode if mode is not None else \
            self._pick(allowed, (intra.CHROMA_PLANE,) if preferred else (), intra.CHROMA_DC)

    # Levels
    def random_levels(self, count, amplitude, skip_dc=False):
        levels = []
        for index in range(count):
            if (index == 0 and skip_dc) or self.rng.random() < min(0.85, 0.15 + index * 0.7 / count):
                levels.append(0)
                continue
            limit = max(1, int(amplitude / (1 + 4 * index / count)))
            value = self.rng.randint(1, limit)
            levels.append(value if self.rng.random() < 0.5 else -value)
        return levels

    def _payload(self, header, plan):
        if plan.levels:
            payload = plan.levels(self, header)
        else:
            payload = Payload()
            if header.kind == PCM:
                payload.pcm = self.pcm_samples()
            for name, index, count in payload_groups(header):
                if name == "pcm":
                    continue
                skip_dc = name == "chroma_ac" or (name == "luma" and header.kind == I16X16)
                amplitude = plan.amplitude * (3 if name in ("luma_dc", "chroma_dc") else 1)
                levels = self.random_levels(count, amplitude, skip_dc)
                if name in ("luma_dc", "chroma_dc"):
                    setattr(payload, name, levels)
                else:
                    getattr(payload, name)[index] = levels

        # A stream that leaves the 16-bit range is no conforming stream
        for attempt in range(40):
            try:
                macroblock_residual(header, payload, self.decoder.settings)
                return payload
            except ConformanceError:
                halve(payload)
        raise StreamError("levels stay out of range after halving")

    def pcm_samples(self):
        base = self.rng.randint(0, 255)
        return [min(255, max(0, base + self.rng.randint(-40, 40))) for _ in range(384)]

    def _inter_blocks(self):
        blocks = []
        for block in range(24):
            base = self.rng.randint(0, 255)
            spread = self.rng.choice((4, 16, 64))
            blocks.append([min(255, max(0, base + self.rng.randint(-spread, spread))) for _ in range(16)])
        return blocks

    # Output
    def write(self, folder):
        coef_beats = [(word >> 128, word & ((1 << 128) - 1)) for word in self.coef]
        inter_beats = [inter_fields(word) for word in self.inter]
        reg_writes = [(word >> 40, word >> 32 & 0xFF, word & 0xFFFFFFFF) for word in self.regs]
        outputs = run(coef_beats, inter_beats, reg_writes)
        if [(output.blocks, output.pic_end, output.pic_start) for output in outputs] != self.blocks:
            raise StreamError(f"{self.name}: the stream decodes differently from the macroblocks it was built from")
        if status_words(outputs) != self.status:
            raise StreamError(f"{self.name}: the model's status bits differ from the framing faults it was built with")
        expect = expect_words(outputs)
        write_case(os.path.join(folder, self.name), self.coef, self.inter, expect, self.regs,
                   self.status if self.framing_broken else None)
        return self.macroblocks


def halve(payload):
    def smaller(levels):
        return [int(level / 2) for level in levels] if levels else levels

    payload.luma_dc = smaller(payload.luma_dc)
    payload.chroma_dc = smaller(payload.chroma_dc)
    payload.luma = [smaller(levels) for levels in payload.luma]
    payload.chroma_ac = [smaller(levels) for levels in payload.chroma_ac]


# ============================================================================
# Plans
# ============================================================================

KIND_CHOICES = {
    "i4": (I4X4, 0), "i8": (I8X8, 1), "i16": (I16X16, 0), "pcm": (PCM, 0),
    "inter4": (INTER, 0), "inter8": (INTER, 1), "skip": (SKIP, 0),
}


def mixed_plan(weights, qp_range=(20, 36), coded=None, amplitude=12):
    """Plan with kinds drawn by weight, names as in KIND_CHOICES."""
    names = list(weights)
    totals = [weights[name] for name in names]

    def plan(builder, place):
        kind, t8x8 = KIND_CHOICES[builder.rng.choices(names, totals)[0]]
        qp = builder.rng.randint(*qp_range)
        return Plan(kind=kind, t8x8=t8x8, qp_y=qp, coded=coded, amplitude=amplitude)
    return plan


def sequence_plan(names, qp_range=(20, 36), coded=None, amplitude=12):
    """Plan that takes kinds from names in turn."""
    def plan(builder, place):
        kind, t8x8 = KIND_CHOICES[names[builder.macroblocks % len(names)]]
        qp = builder.rng.randint(*qp_range)
        return Plan(kind=kind, t8x8=t8x8, qp_y=qp, coded=coded, amplitude=amplitude)
    return plan


def edge_prefer(place):
    """Directional and plane modes at the first two and last two columns."""
    if place.column in (0, 1, place.width - 2, place.width - 1):
        return DIRECTIONAL + (intra.VERTICAL,)
    return ()


def always_prefer(place):
    return DIRECTIONAL


def ramp_list(size, base, slope):
    return [min(255, base + slope * (x + y)) for y in range(size) for x in range(size)]


def random_list(rng, size, low=1, high=255):
    return [rng.randint(low, high) for _ in range(size * size)]


# ============================================================================
# Cases
# ============================================================================

def case_small(builder):
    # Pair fields frame, field, frame, field
    kinds = ["i4", "i8", "i16", "pcm", "inter4", "skip", "inter8", "i4"]
    builder.picture(PictureSpec(width=4, rows=1, mbaff=True,
                                pair_field=lambda place: place.column % 2,
                                plan=sequence_plan(kinds, (24, 32))))
    kinds = ["i16", "i4", "inter8", "i8", "skip", "pcm", "i4", "inter4"]
    intra_y = ramp_list(4, 12, 3)
    builder.picture(PictureSpec(width=4, rows=2,
                                lists4=[intra_y] + builder.registers.lists4[1:],
                                plan=sequence_plan(kinds, (24, 32))))


def case_workload(builder):
    lists4 = [ramp_list(4, 14, 2), ramp_list(4, 16, 2), ramp_list(4, 16, 2),
              ramp_list(4, 16, 1), ramp_list(4, 18, 1), ramp_list(4, 18, 1)]
    lists8 = [ramp_list(8, 12, 2), ramp_list(8, 14, 1)]
    weights = {"i4": 3, "i8": 2, "i16": 2, "pcm": 1, "inter4": 2, "inter8": 2, "skip": 1}
    for _ in range(2):
        builder.picture(PictureSpec(width=8, rows=5, mbaff=True, lists4=lists4, lists8=lists8,
                                    plan=mixed_plan(weights, (22, 34), coded=MASK_ALL)))


def case_mbaff_edges(builder):
    # One pair column: field under frame, frame under field, and same kinds
    columns_one = (0, 1, 0, 0, 1, 1)
    builder.picture(PictureSpec(width=1, rows=6, mbaff=True,
                                pair_field=lambda place: columns_one[place.row], plan=coverage_plan))

    # Two pair columns: all four left combinations and all above combinations
    columns_two = ((0, 1), (1, 0), (1, 1), (0, 0), (0, 1))
    builder.picture(PictureSpec(width=2, rows=5, mbaff=True,
                                pair_field=lambda place: columns_two[place.row][place.column],
                                plan=coverage_plan))

    # Slice edges and constrained intra with inter neighbors
    mixed = {"i4": 3, "i8": 2, "i16": 2, "pcm": 1, "inter4": 1, "inter8": 1, "skip": 1}
    builder.picture(PictureSpec(width=2, rows=4, mbaff=True, slice_starts=(3, 6), constrained=True,
                                plan=mixed_plan(mixed), prefer=always_prefer))
    builder.picture(PictureSpec(width=3, rows=3, mbaff=True, slice_starts=(4,), constrained=True,
                                plan=mixed_plan(mixed), prefer=always_prefer))

    # Every kind and above-reading mode where frame and field pairs alternate
    builder.picture(PictureSpec(width=3, rows=6, mbaff=True,
                                pair_field=lambda place: (place.column + place.row) % 2,
                                plan=coverage_plan))

    # Frame pair beside a field pair whose bottom macroblock is inter
    def split_left(builder, place):
        if place.column == 0:
            kind = (I4X4, INTER)[place.bottom] if place.row % 2 else (INTER, I16X16)[place.bottom]
        else:
            kind = (I4X4, I8X8, I16X16)[(place.row + place.bottom) % 3]
        return Plan(kind=kind, t8x8=int(kind == I8X8), qp_y=builder.rng.randint(20, 34))
    builder.picture(PictureSpec(width=2, rows=4, mbaff=True, constrained=True,
                                pair_field=lambda place: (place.column + place.row) % 2 == 0,
                                plan=split_left, prefer=always_prefer))

    # Field pairs on the left with one macroblock available, the top one in
    # even rows and the bottom one in odd rows, beside two rows of frame pairs
    # and then two rows of field pairs whose blocks on the left edge take DC
    def one_left(builder, place):
        if place.column == 0:
            kinds = (I16X16, INTER) if place.row % 2 == 0 else (INTER, I16X16)
            return Plan(kind=kinds[place.bottom], qp_y=builder.rng.randint(20, 34))
        kind = (I4X4, I8X8, I16X16)[(place.row + place.bottom) % 3]

        def luma(builder, place, block, allowed):
            on_edge = block in (0, 2, 8, 10) if kind == I4X4 else block in (0, 2)
            return intra.DC if kind == I16X16 or on_edge else None
        return Plan(kind=kind, t8x8=int(kind == I8X8), qp_y=builder.rng.randint(20, 34), luma_modes=luma,
                    chroma_mode=lambda builder, place, allowed: intra.CHROMA_DC)
    builder.picture(PictureSpec(width=2, rows=4, mbaff=True, constrained=True,
                                pair_field=lambda place: place.column == 0 or place.row >= 2,
                                plan=one_left, prefer=always_prefer))


def _least_used(candidates, kind):
    """Chooser that takes the mode used least so far in the same MBAFF
    situation (field flags of the macroblock, its above and left pairs)."""
    def chooser(builder, place, block, allowed):
        usable = [mode for mode in candidates if mode in allowed]
        if not usable:
            return None
        situation = (builder.pair_fields.get((place.column, place.row)), place.bottom,
                     builder.pair_fields.get((place.column, place.row - 1)),
                     builder.pair_fields.get((place.column - 1, place.row)), kind)
        mode = min(usable, key=lambda mode: (builder.coverage[situation + (mode,)], candidates.index(mode)))
        builder.coverage[situation + (mode,)] += 1
        return mode
    return chooser


def coverage_plan(builder, place):
    kind = (I4X4, I8X8, I16X16)[(2 * place.row + place.bottom + place.column) % 3]
    if kind == I16X16:
        luma = _least_used((intra.PLANE, intra.VERTICAL, intra.HORIZONTAL, intra.DC), kind)
    else:
        luma = _least_used((intra.VERTICAL, intra.DIAGONAL_DOWN_LEFT, intra.DIAGONAL_DOWN_RIGHT,
                            intra.VERTICAL_RIGHT, intra.HORIZONTAL_DOWN, intra.VERTICAL_LEFT,
                            intra.HORIZONTAL, intra.HORIZONTAL_UP, intra.DC), kind)
    chroma = _least_used((intra.CHROMA_PLANE, intra.CHROMA_VERTICAL, intra.CHROMA_DC, intra.CHROMA_HORIZONTAL),
                         "chroma")
    return Plan(kind=kind, t8x8=int(kind == I8X8), qp_y=builder.rng.randint(20, 34), luma_modes=luma,
                chroma_mode=lambda builder, place, allowed: chroma(builder, place, 0, allowed))


def case_wide(builder):
    weights = {"i4": 4, "i8": 3, "i16": 3, "pcm": 1, "inter4": 1, "inter8": 1, "skip": 1}
    builder.picture(PictureSpec(width=120, rows=3, plan=mixed_plan(weights), prefer=edge_prefer))
    builder.picture(PictureSpec(width=128, rows=2, field_picture=True,
                                plan=mixed_plan(weights), prefer=edge_prefer))


def _target_modes(blocks):
    def chooser(builder, place, block, allowed):
        if block in blocks:
            wanted = [mode for mode in (intra.DIAGONAL_DOWN_LEFT, intra.VERTICAL_LEFT) if mode in allowed]
            return builder.rng.choice(wanted) if wanted else None
        return None
    return chooser


def case_block_modes(builder):
    on_4x4 = _target_modes((1, 3, 4, 5, 7, 11, 13, 15))
    on_8x8 = _target_modes((0, 1, 2, 3))

    def plan(builder, place):
        kind = (I4X4, I8X8)[builder.macroblocks % 2] if builder.rng.random() < 0.9 else INTER
        return Plan(kind=kind, t8x8=int(kind == I8X8), qp_y=builder.rng.randint(22, 34),
                    luma_modes=on_8x8 if kind == I8X8 else on_4x4)

    # Above-right present inside a slice, absent at slice edges and the right edge
    builder.picture(PictureSpec(width=4, rows=3, slice_starts=(6,), plan=plan, prefer=always_prefer))
    builder.picture(PictureSpec(width=5, rows=3, plan=plan, prefer=always_prefer))
    builder.picture(PictureSpec(width=3, rows=2, mbaff=True, plan=plan, prefer=always_prefer))
    builder.picture(PictureSpec(width=3, rows=3, constrained=True, plan=plan, prefer=always_prefer))
    builder.picture(PictureSpec(width=3, rows=2, mbaff=True, slice_starts=(2, 4), constrained=True,
                                plan=plan, prefer=always_prefer))


def _search_levels(builder, header, payload, groups, pattern):
    """Grow each group in turn to the largest scale of its pattern that stays
    conforming, with the groups before it already fixed."""
    for name, index, count in groups:
        skip_dc = name == "chroma_ac" or (name == "luma" and header.kind == I16X16)
        shape = pattern(name, count)
        if skip_dc:
            shape[0] = 0

        def apply(scale):
            levels = [max(-32768, min(32767, scale * value)) for value in shape]
            if name in ("luma_dc", "chroma_dc"):
                setattr(payload, name, levels)
            else:
                getattr(payload, name)[index] = levels

        low, high = 0, 32768
        while low < high:
            middle = (low + high + 1) // 2
            apply(middle)
            try:
                macroblock_residual(header, payload, builder.decoder.settings)
                low = middle
            except ConformanceError:
                high = middle - 1
        apply(low)
    return payload


def peak_pattern(name, count, field, all_four):
    """Levels in scan order with a one where normAdjust is largest: (1,1) of a
    4x4 block and (2,2) of an 8x8 block, or with all_four also (2,6), (6,2)
    and (6,6), in alternating signs."""
    shape = [0] * count
    if name in ("luma_dc", "chroma_dc"):
        shape[0] = 1
    elif count == 16:
        shape[scan_order(4, field).index(5)] = 1
    else:
        places = ((1, 18), (-1, 22), (-1, 50), (1, 54)) if all_four else ((1, 18),)
        for sign, raster in places:
            shape[scan_order(8, field).index(raster)] = sign
    return shape


def extreme_levels(kind_of_pattern):
    """Level plan that drives every coded group to its conforming maximum."""
    def levels(builder, header):
        payload = Payload()
        groups = payload_groups(header)
        if kind_of_pattern == "dc":
            pattern = lambda name, count: [1] + [0] * (count - 1)
        elif kind_of_pattern == "flat":
            pattern = lambda name, count: [1] * count
        elif kind_of_pattern == "alternating":
            pattern = lambda name, count: [(-1) ** index for index in range(count)]
        elif kind_of_pattern == "negative":
            pattern = lambda name, count: [-1] + [0] * (count - 1)
        elif kind_of_pattern in ("peak", "peaks"):
            pattern = lambda name, count: peak_pattern(name, count, header.field, kind_of_pattern == "peaks")
        else:
            pattern = lambda name, count: [builder.rng.choice((-1, 0, 1)) for _ in range(count)]
        for name, index, count in groups:
            if name in ("luma_dc", "chroma_dc"):
                setattr(payload, name, [0] * count)
            else:
                getattr(payload, name)[index] = [0] * count
        return _search_levels(builder, header, payload, groups, pattern)
    return levels


def case_iq_extremes(builder):
    patterns = ("dc", "flat", "alternating", "negative", "random")

    def extreme_plan(entries):
        """entries: (kind name, qp_y, qp_c) or (kind name, qp_y, qp_c, pattern)
        in macroblock order."""
        def plan(builder, place):
            entry = entries[builder.macroblocks % len(entries)]
            name, qp_y, qp_c = entry[:3]
            kind, t8x8 = KIND_CHOICES[name]
            pattern = entry[3] if len(entry) > 3 else patterns[builder.macroblocks % len(patterns)]
            return Plan(kind=kind, t8x8=t8x8, qp_y=qp_y, qp_cb=qp_c, qp_cr=qp_c, coded=MASK_ALL,
                        levels=extreme_levels(pattern))
        return plan

    # Every weight 255, 8x8 at QP 29 and 51
    full4 = [[255] * 16 for _ in range(6)]
    full8 = [[255] * 64 for _ in range(2)]
    entries = [("i8", 29, 29, "peak"), ("i8", 51, 39, "peak"), ("inter8", 29, 29, "peaks"),
               ("inter8", 51, 51), ("i4", 51, 51), ("i4", 0, 0), ("i16", 0, 0), ("i16", 51, 51),
               ("inter4", 0, 51, "peak"), ("i8", 29, 0), ("inter8", 29, 29, "dc"), ("i16", 29, 39)]
    builder.picture(PictureSpec(width=4, rows=3, lists4=full4, lists8=full8, plan=extreme_plan(entries)))

    # Flat lists, QP 0 and 51 on luma and chroma, PCM at 0 and 255
    flat4 = [[16] * 16 for _ in range(6)]
    flat8 = [[16] * 64 for _ in range(2)]
    entries = [("i16", 0, 0), ("i16", 51, 51), ("i4", 0, 51), ("i4", 51, 0),
               ("i8", 0, 0), ("i8", 51, 51), ("inter4", 51, 39), ("inter8", 0, 0)]

    def with_pcm(builder, place):
        if place.address in (2, 5, 9):
            samples = ([0] * 384, [255] * 384, [255 * ((index + index // 4) % 2) for index in range(384)])
            chosen = samples[(2, 5, 9).index(place.address)]

            def levels(builder, header):
                return Payload(pcm=list(chosen))
            return Plan(kind=PCM, levels=levels)
        return extreme_plan(entries)(builder, place)
    builder.picture(PictureSpec(width=4, rows=3, lists4=flat4, lists8=flat8, plan=with_pcm))

    # Random lists at extreme and middle QPs, field macroblocks in MBAFF
    lists4 = [random_list(builder.rng, 4) for _ in range(6)]
    lists8 = [random_list(builder.rng, 8) for _ in range(2)]
    entries = [("i4", 0, 0), ("i8", 51, 39), ("i16", 51, 51), ("inter8", 29, 29),
               ("inter4", 36, 30), ("i16", 23, 24), ("i8", 35, 35), ("i4", 24, 23)]
    builder.picture(PictureSpec(width=2, rows=2, mbaff=True, lists4=lists4, lists8=lists8,
                                plan=extreme_plan(entries)))

    # Weights of 1 at QP 0 to 5 let levels reach -32768 and the DC transforms
    # reach the ends of the 16-bit range
    ones4 = [[1] * 16 for _ in range(6)]
    ones8 = [[1] * 64 for _ in range(2)]
    entries = [("i16", 0, 0, "dc"), ("i4", 0, 0, "negative"), ("i8", 2, 2, "negative"),
               ("inter4", 5, 0, "dc"), ("i16", 5, 5, "negative"), ("inter8", 0, 3, "flat"),
               ("i4", 3, 0, "alternating"), ("i16", 1, 1, "random")]
    builder.picture(PictureSpec(width=4, rows=2, lists4=ones4, lists8=ones8, plan=extreme_plan(entries)))

    # Residual of +512 and -512: weight 131 at QP 24 and a DC level of 25 give
    # d = 32750, so r = (32750 + 32) >> 6 = 512, one past a 10-bit signed range
    edge4 = [list(weights) for weights in flat4]
    for number in (0, 3):
        edge4[number][0] = 131
    edge8 = [list(weights) for weights in flat8]

    def edge_plan(builder, place):
        sign = 1 if place.address % 2 == 0 else -1
        kind = (I4X4, INTER)[place.address // 2 % 2]

        def levels(builder, header):
            payload = Payload()
            for name, index, count in payload_groups(header):
                group = [0] * count
                if name == "luma":
                    group[0] = 25 * sign
                if name in ("luma_dc", "chroma_dc"):
                    setattr(payload, name, group)
                else:
                    getattr(payload, name)[index] = group
            return payload
        return Plan(kind=kind, qp_y=24, coded=sum(mask_luma(block) for block in range(16)), levels=levels,
                    inter=lambda builder, place: [[255 if sign < 0 else 0] * 16 for _ in range(24)])
    builder.picture(PictureSpec(width=4, rows=1, lists4=edge4, lists8=edge8, plan=edge_plan))


def case_nonmbaff(builder):
    weights = {"i4": 4, "i8": 3, "i16": 3, "pcm": 1, "inter4": 1, "inter8": 1, "skip": 1}
    builder.picture(PictureSpec(width=1, rows=4, plan=mixed_plan(weights), prefer=edge_prefer))
    builder.picture(PictureSpec(width=3, rows=3, slice_starts=(2, 5), plan=mixed_plan(weights),
                                prefer=always_prefer))
    builder.picture(PictureSpec(width=5, rows=3, field_picture=True, slice_starts=(7,),
                                plan=mixed_plan(weights), prefer=always_prefer))
    builder.picture(PictureSpec(width=11, rows=2, field_picture=True, constrained=True,
                                plan=mixed_plan(weights), prefer=edge_prefer))
    builder.picture(PictureSpec(width=6, rows=2, slice_starts=(1, 4, 9), plan=mixed_plan(weights),
                                prefer=always_prefer))


def case_inter(builder):
    inter_lists4 = builder.registers.lists4[:3] + [ramp_list(4, 10, 4), ramp_list(4, 20, 2),
                                                   random_list(builder.rng, 4, 8, 64)]
    inter_lists8 = [builder.registers.lists8[0], ramp_list(8, 8, 3)]
    heavy = {"i4": 1, "i8": 1, "i16": 1, "inter4": 3, "inter8": 3, "skip": 2}
    builder.picture(PictureSpec(width=4, rows=2, mbaff=True, lists4=inter_lists4, lists8=inter_lists8,
                                plan=mixed_plan(heavy)))
    builder.picture(PictureSpec(width=5, rows=3, constrained=True, plan=mixed_plan(heavy)))
    builder.picture(PictureSpec(width=4, rows=2, field_picture=True,
                                plan=mixed_plan({"inter4": 1, "inter8": 1, "skip": 1})))
    builder.picture(PictureSpec(width=3, rows=2, mbaff=True,
                                plan=mixed_plan({"i4": 1, "i8": 1, "i16": 1, "pcm": 1})))
    builder.picture(PictureSpec(width=4, rows=1, plan=mixed_plan({"skip": 1})))
    builder.picture(PictureSpec(width=2, rows=2, mbaff=True, constrained=True, slice_starts=(1,),
                                plan=mixed_plan(heavy)))


def case_rate(builder):
    for name in ("i4", "i8", "i16", "pcm", "inter4", "inter8", "skip"):
        builder.picture(PictureSpec(width=6, rows=4, mbaff=True,
                                    plan=sequence_plan([name], (22, 34), coded=MASK_ALL)))


def case_inter_framing(builder):
    def framed(kinds, faults):
        """Plan of kinds in turn, with (inter beats sent, unflagged beats
        after them) for the macroblock numbers of faults."""
        def plan(builder, place):
            number = builder.macroblocks - builder.picture_first
            kind, t8x8 = KIND_CHOICES[kinds[number % len(kinds)]]
            beats, extra = faults.get(number, (24, 0))
            return Plan(kind=kind, t8x8=t8x8, qp_y=builder.rng.randint(22, 34),
                        inter_beats=beats, extra_beats=extra)
        return plan

    # Inter macroblock 4 cut after 10 blocks
    kinds = ["inter4", "i4", "inter8", "skip", "inter4", "inter8", "i16", "inter4", "skip", "inter8", "i8", "inter4"]
    builder.picture(PictureSpec(width=3, rows=2, mbaff=True, plan=framed(kinds, {4: (10, 0)})))

    # Inter macroblock 3 followed by 5 unflagged beats
    kinds = ["inter8", "skip", "inter4", "inter4", "i4", "inter8", "skip", "i16"]
    builder.picture(PictureSpec(width=4, rows=2, plan=framed(kinds, {3: (24, 5)})))

    # Well-formed picture after the faults
    kinds = ["inter4", "inter8", "i8", "skip", "inter8", "inter4"]
    builder.picture(PictureSpec(width=3, rows=2, plan=framed(kinds, {})))

    # Cut after 23 blocks and after 1, one unflagged beat, in a field picture
    kinds = ["inter4", "skip", "inter8", "i8", "inter4", "skip", "inter8", "inter4"]
    builder.picture(PictureSpec(width=4, rows=2, field_picture=True,
                                plan=framed(kinds, {1: (23, 0), 2: (1, 0), 4: (24, 1)})))

    # Nine short macroblocks in a row, more than the buffer holds at once
    kinds = ["inter4", "skip", "inter8", "inter4", "skip", "inter8"]
    shorts = {number: (1 + number % 3, 0) for number in range(1, 10)}
    builder.picture(PictureSpec(width=6, rows=2, plan=framed(kinds, shorts)))


CASES = {
    "small": (case_small, 101),
    "workload": (case_workload, 102),
    "mbaff_edges": (case_mbaff_edges, 103),
    "wide": (case_wide, 104),
    "block_modes": (case_block_modes, 105),
    "iq_extremes": (case_iq_extremes, 106),
    "nonmbaff": (case_nonmbaff, 107),
    "inter": (case_inter, 108),
    "rate": (case_rate, 109),
    "inter_framing": (case_inter_framing, 110),
}


def generate(name, folder):
    function, seed = CASES[name]
    builder = CaseBuilder(name, seed)
    function(builder)
    return builder.write(folder)


def main(arguments):
    parser = argparse.ArgumentParser(description="Generate the ipr test cases.")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    options = parser.parse_args(arguments)

    names = options.names or list(CASE_NAMES)
    for name in names:
        if name not in CASES:
            print(f"gen_cases: no case {name}", file=sys.stderr)
            return 2
    for name in names:
        count = generate(name, options.out)
        print(f"{name}: {count} macroblocks")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
