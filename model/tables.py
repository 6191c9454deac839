# ============================================================================
# tables.py : scan orders and block positions of H.264
# ============================================================================

"""Scan orders map a scan index to a raster position (x + size * y)."""

# 4x4 zigzag and field scans, ITU-T H.264 table 8-13
ZIGZAG_4X4 = (0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)
FIELD_4X4 = (0, 4, 1, 8, 12, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15)


def _zigzag(size):
    order = []
    for diagonal in range(2 * size - 1):
        cells = [(x, diagonal - x) for x in range(size) if 0 <= diagonal - x < size]
        if diagonal % 2 == 1:
            cells.reverse()
        order.extend(x + size * y for x, y in cells)
    return tuple(order)


# 8x8 zigzag and field scans, ITU-T H.264 table 8-14
ZIGZAG_8X8 = _zigzag(8)

_FIELD_8X8_XY = (
    (0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (0, 3), (0, 4), (1, 2),
    (2, 0), (1, 3), (0, 5), (0, 6), (0, 7), (1, 4), (2, 1), (3, 0),
    (2, 2), (1, 5), (1, 6), (1, 7), (2, 3), (3, 1), (4, 0), (3, 2),
    (2, 4), (2, 5), (2, 6), (2, 7), (3, 3), (4, 1), (5, 0), (4, 2),
    (3, 4), (3, 5), (3, 6), (3, 7), (4, 3), (5, 1), (6, 0), (5, 2),
    (4, 4), (4, 5), (4, 6), (4, 7), (5, 3), (6, 1), (6, 2), (5, 4),
    (5, 5), (5, 6), (5, 7), (6, 3), (7, 0), (7, 1), (6, 4), (6, 5),
    (6, 6), (6, 7), (7, 2), (7, 3), (7, 4), (7, 5), (7, 6), (7, 7),
)
FIELD_8X8 = tuple(x + 8 * y for x, y in _FIELD_8X8_XY)


def scan_order(size, field):
    if size == 4:
        return FIELD_4X4 if field else ZIGZAG_4X4
    return FIELD_8X8 if field else ZIGZAG_8X8


def inverse_scan(levels, size, field):
    """Place levels given in scan order into a raster block."""
    block = [0] * (size * size)
    for index, position in enumerate(scan_order(size, field)):
        block[position] = levels[index]
    return block


# Block positions
def luma_block_origin(block):
    """Top-left sample of luma 4x4 block 0 to 15 inside the macroblock."""
    x = 8 * ((block >> 2) & 1) + 4 * (block & 1)
    y = 8 * ((block >> 3) & 1) + 4 * ((block >> 1) & 1)
    return x, y


def chroma_block_origin(block):
    """Top-left sample of chroma 4x4 block 0 to 3 inside its 8x8 component."""
    return 4 * (block & 1), 4 * (block >> 1)


# Blocks of a macroblock on the output port: luma 0 to 15, Cb 16 to 19, Cr 20 to 23
BLOCKS_PER_MB = 24
