# ============================================================================
# intra.py : intra prediction modes of H.264
# ============================================================================

"""Neighbor samples come as lists in which None marks a sample that is not
available for intra prediction: top[x] is p[x, -1], left[y] is p[-1, y] and
corner is p[-1, -1]. Predictions are flat raster lists."""

VERTICAL, HORIZONTAL, DC = 0, 1, 2
DIAGONAL_DOWN_LEFT, DIAGONAL_DOWN_RIGHT = 3, 4
VERTICAL_RIGHT, HORIZONTAL_DOWN, VERTICAL_LEFT, HORIZONTAL_UP = 5, 6, 7, 8
PLANE = 3

CHROMA_DC, CHROMA_HORIZONTAL, CHROMA_VERTICAL, CHROMA_PLANE = 0, 1, 2, 3


class IntraModeError(ValueError):
    """A mode needs samples that are not available."""


def clip1(value):
    return 0 if value < 0 else 255 if value > 255 else value


def _present(samples):
    return all(sample is not None for sample in samples)


# Mode choice for a conforming stream
def allowed_modes_nxn(top, left, corner):
    """4x4 or 8x8 modes that the availability allows, with top already
    holding the above-right substitution (see substitute_above_right)."""
    size = len(left)
    above = _present(top[:size])
    above_right = _present(top[:2 * size])
    side = _present(left)
    both = above and side and corner is not None
    modes = [DC]
    if above:
        modes.append(VERTICAL)
    if side:
        modes.extend((HORIZONTAL, HORIZONTAL_UP))
    if above_right:
        modes.extend((DIAGONAL_DOWN_LEFT, VERTICAL_LEFT))
    if both:
        modes.extend((DIAGONAL_DOWN_RIGHT, VERTICAL_RIGHT, HORIZONTAL_DOWN))
    return sorted(modes)


def allowed_modes_16x16(top, left, corner):
    modes = [DC]
    if _present(top):
        modes.append(VERTICAL)
    if _present(left):
        modes.append(HORIZONTAL)
    if _present(top) and _present(left) and corner is not None:
        modes.append(PLANE)
    return sorted(modes)


def allowed_modes_chroma(top, left, corner):
    modes = [CHROMA_DC]
    if _present(left):
        modes.append(CHROMA_HORIZONTAL)
    if _present(top):
        modes.append(CHROMA_VERTICAL)
    if _present(top) and _present(left) and corner is not None:
        modes.append(CHROMA_PLANE)
    return modes


# Shared DC rule
def _mean(samples):
    size = len(samples)
    return (sum(samples) + (size >> 1)) >> (size.bit_length() - 1)


def _dc_value(top, left):
    if _present(top) and _present(left):
        return _mean(top + left)
    if _present(left):
        return _mean(left)
    if _present(top):
        return _mean(top)
    return 128


# 4x4 and 8x8 directional modes
def substitute_above_right(top, size):
    """Samples p[x, -1] for x = size to 2 size - 1 take p[size - 1, -1] when
    they are not available and it is."""
    top = list(top)
    if top[size - 1] is not None and all(sample is None for sample in top[size:]):
        top[size:] = [top[size - 1]] * size
    return top


def _directional(size, mode, top, left, corner):
    def p(x, y):
        if y < 0:
            value = corner if x < 0 else top[x]
        else:
            value = left[y]
        if value is None:
            raise IntraModeError(f"mode {mode} reads p[{x}, {y}], which is not available")
        return value

    if mode == VERTICAL:
        return [p(x, -1) for y in range(size) for x in range(size)]
    if mode == HORIZONTAL:
        return [p(-1, y) for y in range(size) for x in range(size)]
    if mode == DC:
        value = _dc_value(top[:size], left)
        return [value] * (size * size)

    last = 2 * size - 1
    prediction = []
    for y in range(size):
        for x in range(size):
            if mode == DIAGONAL_DOWN_LEFT:
                if x == size - 1 and y == size - 1:
                    value = (p(last - 1, -1) + 3 * p(last, -1) + 2) >> 2
                else:
                    value = (p(x + y, -1) + 2 * p(x + y + 1, -1) + p(x + y + 2, -1) + 2) >> 2
            elif mode == DIAGONAL_DOWN_RIGHT:
                if x > y:
                    value = (p(x - y - 2, -1) + 2 * p(x - y - 1, -1) + p(x - y, -1) + 2) >> 2
                elif x < y:
                    value = (p(-1, y - x - 2) + 2 * p(-1, y - x - 1) + p(-1, y - x) + 2) >> 2
                else:
                    value = (p(0, -1) + 2 * p(-1, -1) + p(-1, 0) + 2) >> 2
            elif mode == VERTICAL_RIGHT:
                z = 2 * x - y
                if z >= 0 and z % 2 == 0:
                    value = (p(x - (y >> 1) - 1, -1) + p(x - (y >> 1), -1) + 1) >> 1
                elif z >= 0:
                    value = (p(x - (y >> 1) - 2, -1) + 2 * p(x - (y >> 1) - 1, -1)
                             + p(x - (y >> 1), -1) + 2) >> 2
                elif z == -1:
                    value = (p(-1, 0) + 2 * p(-1, -1) + p(0, -1) + 2) >> 2
                else:
                    value = (p(-1, y - 2 * x - 1) + 2 * p(-1, y - 2 * x - 2)
                             + p(-1, y - 2 * x - 3) + 2) >> 2
            elif mode == HORIZONTAL_DOWN:
                z = 2 * y - x
                if z >= 0 and z % 2 == 0:
                    value = (p(-1, y - (x >> 1) - 1) + p(-1, y - (x >> 1)) + 1) >> 1
                elif z >= 0:
                    value = (p(-1, y - (x >> 1) - 2) + 2 * p(-1, y - (x >> 1) - 1)
                             + p(-1, y - (x >> 1)) + 2) >> 2
                elif z == -1:
                    value = (p(-1, 0) + 2 * p(-1, -1) + p(0, -1) + 2) >> 2
                else:
                    value = (p(x - 2 * y - 1, -1) + 2 * p(x - 2 * y - 2, -1)
                             + p(x - 2 * y - 3, -1) + 2) >> 2
            elif mode == VERTICAL_LEFT:
                if y % 2 == 0:
                    value = (p(x + (y >> 1), -1) + p(x + (y >> 1) + 1, -1) + 1) >> 1
                else:
                    value = (p(x + (y >> 1), -1) + 2 * p(x + (y >> 1) + 1, -1)
                             + p(x + (y >> 1) + 2, -1) + 2) >> 2
            elif mode == HORIZONTAL_UP:
                z = x + 2 * y
                if z > 2 * size - 3:
                    value = p(-1, size - 1)
                elif z == 2 * size - 3:
                    value = (p(-1, size - 2) + 3 * p(-1, size - 1) + 2) >> 2
                elif z % 2 == 0:
                    value = (p(-1, y + (x >> 1)) + p(-1, y + (x >> 1) + 1) + 1) >> 1
                else:
                    value = (p(-1, y + (x >> 1)) + 2 * p(-1, y + (x >> 1) + 1)
                             + p(-1, y + (x >> 1) + 2) + 2) >> 2
            else:
                raise IntraModeError(f"no intra mode {mode}")
            prediction.append(value)
    return prediction


def predict_4x4(mode, top, left, corner):
    """Intra 4x4, clause 8.3.1.2. top holds p[x, -1] for x = 0 to 7."""
    top = substitute_above_right(top, 4)
    return _directional(4, mode, top, left, corner)


# 8x8 reference filtering
def filter_8x8(top, left, corner):
    """Reference sample filtering of clause 8.3.2.2.1, after substitution."""
    new_top = [None] * 16
    if _present(top):
        if corner is not None:
            new_top[0] = (corner + 2 * top[0] + top[1] + 2) >> 2
        else:
            new_top[0] = (3 * top[0] + top[1] + 2) >> 2
        for x in range(1, 15):
            new_top[x] = (top[x - 1] + 2 * top[x] + top[x + 1] + 2) >> 2
        new_top[15] = (top[14] + 3 * top[15] + 2) >> 2

    new_corner = None
    if corner is not None:
        if top[0] is None or left[0] is None:
            if top[0] is not None:
                new_corner = (3 * corner + top[0] + 2) >> 2
            elif left[0] is not None:
                new_corner = (3 * corner + left[0] + 2) >> 2
            else:
                new_corner = corner
        else:
            new_corner = (top[0] + 2 * corner + left[0] + 2) >> 2

    new_left = [None] * 8
    if _present(left):
        if corner is not None:
            new_left[0] = (corner + 2 * left[0] + left[1] + 2) >> 2
        else:
            new_left[0] = (3 * left[0] + left[1] + 2) >> 2
        for y in range(1, 7):
            new_left[y] = (left[y - 1] + 2 * left[y] + left[y + 1] + 2) >> 2
        new_left[7] = (left[6] + 3 * left[7] + 2) >> 2

    return new_top, new_left, new_corner


def predict_8x8(mode, top, left, corner):
    """Intra 8x8, clause 8.3.2.2. top holds p[x, -1] for x = 0 to 15."""
    top = substitute_above_right(top, 8)
    top, left, corner = filter_8x8(top, left, corner)
    return _directional(8, mode, top, left, corner)


# 16x16 and chroma
def _plane(size, top, left, corner, scale, mode):
    if not (_present(top) and _present(left) and corner is not None):
        raise IntraModeError(f"plane mode {mode} needs every neighbor")
    half = size // 2

    def above(x):
        return corner if x < 0 else top[x]

    def beside(y):
        return corner if y < 0 else left[y]

    gradient_h = sum((i + 1) * (above(half + i) - above(half - 2 - i)) for i in range(half))
    gradient_v = sum((i + 1) * (beside(half + i) - beside(half - 2 - i)) for i in range(half))
    a = 16 * (left[size - 1] + top[size - 1])
    b = (scale * gradient_h + 32) >> 6
    c = (scale * gradient_v + 32) >> 6
    return [clip1((a + b * (x - half + 1) + c * (y - half + 1) + 16) >> 5)
            for y in range(size) for x in range(size)]


def predict_16x16(mode, top, left, corner):
    """Intra 16x16, clause 8.3.3. top and left hold 16 samples each."""
    if mode == VERTICAL:
        if not _present(top):
            raise IntraModeError("16x16 vertical needs the above row")
        return [top[x] for y in range(16) for x in range(16)]
    if mode == HORIZONTAL:
        if not _present(left):
            raise IntraModeError("16x16 horizontal needs the left column")
        return [left[y] for y in range(16) for x in range(16)]
    if mode == DC:
        return [_dc_value(top, left)] * 256
    if mode == PLANE:
        return _plane(16, top, left, corner, 5, mode)
    raise IntraModeError(f"no 16x16 mode {mode}")


def predict_chroma(mode, top, left, corner):
    """4:2:0 chroma, clause 8.3.4. top and left hold 8 samples each."""
    if mode == CHROMA_DC:
        prediction = [0] * 64
        for block in range(4):
            x0 = 4 * (block & 1)
            y0 = 4 * (block >> 1)
            block_top = top[x0:x0 + 4]
            block_left = left[y0:y0 + 4]
            if block in (0, 3):
                value = _dc_value(block_top, block_left)
            elif block == 1 and _present(block_top):
                value = _mean(block_top)
            elif block == 2 and _present(block_left):
                value = _mean(block_left)
            else:
                value = _dc_value(block_top, block_left)
            for y in range(4):
                for x in range(4):
                    prediction[8 * (y0 + y) + x0 + x] = value
        return prediction
    if mode == CHROMA_HORIZONTAL:
        if not _present(left):
            raise IntraModeError("chroma horizontal needs the left column")
        return [left[y] for y in range(8) for x in range(8)]
    if mode == CHROMA_VERTICAL:
        if not _present(top):
            raise IntraModeError("chroma vertical needs the above row")
        return [top[x] for y in range(8) for x in range(8)]
    if mode == CHROMA_PLANE:
        return _plane(8, top, left, corner, 34, mode)
    raise IntraModeError(f"no chroma mode {mode}")
