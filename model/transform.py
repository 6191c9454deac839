# ============================================================================
# transform.py : inverse integer and DC transforms of H.264
# ============================================================================

"""Blocks are flat raster lists (element i, j at index size * i + j).

Every named intermediate of ITU-T H.264 clauses 8.5.10 to 8.5.13 is held to
the 16-bit range that a conforming 8-bit stream guarantees, and a value
outside it raises ConformanceError.
"""

RANGE_LOW = -(1 << 15)
RANGE_HIGH = (1 << 15) - 1


class ConformanceError(ValueError):
    """The stream breaks a range that the standard places on a conforming stream."""


def check_range(values, what):
    for value in values:
        if value < RANGE_LOW or value > RANGE_HIGH:
            raise ConformanceError(f"{what} {value} leaves the 16-bit range")


def _columns(block, size):
    return [[block[size * i + j] for i in range(size)] for j in range(size)]


def _from_columns(columns, size):
    block = [0] * (size * size)
    for j, column in enumerate(columns):
        for i, value in enumerate(column):
            block[size * i + j] = value
    return block


# 4x4 inverse transform
def _butterfly_4(d):
    e = (d[0] + d[2], d[0] - d[2], (d[1] >> 1) - d[3], d[1] + (d[3] >> 1))
    f = (e[0] + e[3], e[1] + e[2], e[1] - e[2], e[0] - e[3])
    return e, f


def inverse_4x4(d):
    """Scaled coefficients d to residual samples r, clause 8.5.12.2."""
    check_range(d, "scaled coefficient")

    rows = []
    for i in range(4):
        e, f = _butterfly_4(d[4 * i:4 * i + 4])
        check_range(e, "row intermediate e")
        check_range(f, "row intermediate f")
        rows.extend(f)

    columns = []
    for column in _columns(rows, 4):
        g, h = _butterfly_4(column)
        check_range(g, "column intermediate g")
        check_range(h, "column intermediate h")
        columns.append(h)

    h = _from_columns(columns, 4)
    return [(value + 32) >> 6 for value in h]


# 8x8 inverse transform
def _butterfly_8(d):
    e = (
        d[0] + d[4],
        -d[3] + d[5] - d[7] - (d[7] >> 1),
        d[0] - d[4],
        d[1] + d[7] - d[3] - (d[3] >> 1),
        (d[2] >> 1) - d[6],
        -d[1] + d[7] + d[5] + (d[5] >> 1),
        d[2] + (d[6] >> 1),
        d[3] + d[5] + d[1] + (d[1] >> 1),
    )
    f = (
        e[0] + e[6],
        e[1] + (e[7] >> 2),
        e[2] + e[4],
        e[3] + (e[5] >> 2),
        e[2] - e[4],
        (e[3] >> 2) - e[5],
        e[0] - e[6],
        e[7] - (e[1] >> 2),
    )
    g = (
        f[0] + f[7],
        f[2] + f[5],
        f[4] + f[3],
        f[6] + f[1],
        f[6] - f[1],
        f[4] - f[3],
        f[2] - f[5],
        f[0] - f[7],
    )
    return e, f, g


def inverse_8x8(d):
    """Scaled coefficients d to residual samples r, clause 8.5.13.2."""
    check_range(d, "scaled coefficient")

    rows = []
    for i in range(8):
        e, f, g = _butterfly_8(d[8 * i:8 * i + 8])
        check_range(e, "row intermediate e")
        check_range(f, "row intermediate f")
        check_range(g, "row intermediate g")
        rows.extend(g)

    columns = []
    for column in _columns(rows, 8):
        h, k, m = _butterfly_8(column)
        check_range(h, "column intermediate h")
        check_range(k, "column intermediate k")
        check_range(m, "column intermediate m")
        columns.append(m)

    m = _from_columns(columns, 8)
    return [(value + 32) >> 6 for value in m]


# DC transforms
def hadamard_4x4(c):
    """Luma DC transform of intra 16x16, f = A c A, clause 8.5.10."""
    rows = []
    for i in range(4):
        c0, c1, c2, c3 = c[4 * i:4 * i + 4]
        rows.extend((c0 + c1 + c2 + c3, c0 + c1 - c2 - c3, c0 - c1 - c2 + c3, c0 - c1 + c2 - c3))

    columns = []
    for c0, c1, c2, c3 in _columns(rows, 4):
        columns.append((c0 + c1 + c2 + c3, c0 + c1 - c2 - c3, c0 - c1 - c2 + c3, c0 - c1 + c2 - c3))

    f = _from_columns(columns, 4)
    check_range(f, "luma DC transform output")
    return f


def hadamard_2x2(c):
    """Chroma DC transform of 4:2:0, c in raster order, clause 8.5.11.1."""
    c0, c1, c2, c3 = c
    f = [c0 + c1 + c2 + c3, c0 - c1 + c2 - c3, c0 + c1 - c2 - c3, c0 - c1 - c2 + c3]
    check_range(f, "chroma DC transform output")
    return f
