# ============================================================================
# dequant.py : level scaling of H.264 with scaling matrices
# ============================================================================

"""Weights are scaling lists in raster order of the block, as the registers
hold them. A coefficient block is a flat raster list."""

from transform import check_range, hadamard_2x2, hadamard_4x4

# normAdjust4x4 and normAdjust8x8, ITU-T H.264 clause 8.5.9
NORM_4X4 = (
    (10, 16, 13),
    (11, 18, 14),
    (13, 20, 16),
    (14, 23, 18),
    (16, 25, 20),
    (18, 29, 23),
)

NORM_8X8 = (
    (20, 18, 32, 19, 25, 24),
    (22, 19, 35, 21, 28, 26),
    (26, 23, 42, 24, 33, 31),
    (28, 25, 45, 26, 35, 33),
    (32, 28, 51, 30, 40, 38),
    (36, 32, 58, 34, 46, 43),
)


def norm_adjust_4x4(m, i, j):
    if i % 2 == 0 and j % 2 == 0:
        return NORM_4X4[m][0]
    if i % 2 == 1 and j % 2 == 1:
        return NORM_4X4[m][1]
    return NORM_4X4[m][2]


def norm_adjust_8x8(m, i, j):
    if i % 4 == 0 and j % 4 == 0:
        return NORM_8X8[m][0]
    if i % 2 == 1 and j % 2 == 1:
        return NORM_8X8[m][1]
    if i % 4 == 2 and j % 4 == 2:
        return NORM_8X8[m][2]
    if (i % 4 == 0 and j % 2 == 1) or (i % 2 == 1 and j % 4 == 0):
        return NORM_8X8[m][3]
    if (i % 4 == 0 and j % 4 == 2) or (i % 4 == 2 and j % 4 == 0):
        return NORM_8X8[m][4]
    return NORM_8X8[m][5]


def level_scale_4x4(weights, m):
    return [weights[4 * i + j] * norm_adjust_4x4(m, i, j) for i in range(4) for j in range(4)]


def level_scale_8x8(weights, m):
    return [weights[8 * i + j] * norm_adjust_8x8(m, i, j) for i in range(8) for j in range(8)]


# Residual blocks
def dequant_4x4(c, qp, weights, has_dc=True):
    """Clause 8.5.12.1. With has_dc False, element 0 is left at 0 for the
    caller to fill from the DC transform (intra 16x16 and chroma AC)."""
    scale = level_scale_4x4(weights, qp % 6)
    shift = qp // 6
    d = [0] * 16
    for position in range(16):
        if position == 0 and not has_dc:
            continue
        product = c[position] * scale[position]
        if qp >= 24:
            d[position] = product << (shift - 4)
        else:
            d[position] = (product + (1 << (3 - shift))) >> (4 - shift)
    return d


def dequant_8x8(c, qp, weights):
    """Clause 8.5.13.1."""
    scale = level_scale_8x8(weights, qp % 6)
    shift = qp // 6
    d = [0] * 64
    for position in range(64):
        product = c[position] * scale[position]
        if qp >= 36:
            d[position] = product << (shift - 6)
        else:
            d[position] = (product + (1 << (5 - shift))) >> (6 - shift)
    return d


# DC paths
def luma_dc(c, qp, weights):
    """Intra 16x16 luma DC, clause 8.5.10. Returns dcY in raster order: element
    (i, j) is the DC of the 4x4 block at x = 4j, y = 4i."""
    f = hadamard_4x4(c)
    scale = weights[0] * norm_adjust_4x4(qp % 6, 0, 0)
    shift = qp // 6
    if qp >= 36:
        dc = [value * scale << (shift - 6) for value in f]
    else:
        dc = [(value * scale + (1 << (5 - shift))) >> (6 - shift) for value in f]
    check_range(dc, "luma DC")
    return dc


def chroma_dc(c, qp, weights):
    """4:2:0 chroma DC, clause 8.5.11. c and the result are in raster order of
    the 2x2 array, which is the chroma block index."""
    f = hadamard_2x2(c)
    scale = weights[0] * norm_adjust_4x4(qp % 6, 0, 0)
    dc = [((value * scale) << (qp // 6)) >> 5 for value in f]
    check_range(dc, "chroma DC")
    return dc
