# ============================================================================
# picture.py : reconstructed picture and neighbor derivation
# ============================================================================

"""A macroblock is addressed by (column, row, bottom). In an MBAFF picture
row counts pair rows and bottom picks the macroblock of the pair. Otherwise
row counts macroblock rows and bottom is 0. A field picture is stored as a
picture of its own, since it never predicts from the other field."""

from stream import StreamError

LUMA, CB, CR = 0, 1, 2

# Header bits that give each neighbor's availability
LEFT_TOP, LEFT_BOTTOM, ABOVE, ABOVE_RIGHT, ABOVE_LEFT, CURRENT = range(6)
ROLE_BITS = {
    LEFT_TOP: "av_left_top",
    LEFT_BOTTOM: "av_left_bot",
    ABOVE: "av_above",
    ABOVE_RIGHT: "av_above_r",
    ABOVE_LEFT: "av_above_l",
}


class Picture:
    def __init__(self, width, mbaff):
        self.width = width
        self.mbaff = mbaff
        self.planes = ([], [], [])
        self.pair_field = {}
        self.decoded = set()

    def plane_size(self, plane):
        return 16 if plane == LUMA else 8

    def sample_row(self, plane, key, y):
        """Row of the picture that holds row y of macroblock key."""
        column, row, bottom = key
        size = self.plane_size(plane)
        if not self.mbaff:
            return size * row + y
        base = 2 * size * row
        if self.pair_field[(column, row)]:
            return base + 2 * y + bottom
        return base + size * bottom + y

    def read(self, plane, key, x, y):
        if key not in self.decoded:
            raise StreamError(f"neighbor macroblock {key} is marked available but not decoded")
        size = self.plane_size(plane)
        return self.planes[plane][self.sample_row(plane, key, y)][size * key[0] + x]

    def write(self, plane, key, samples):
        size = self.plane_size(plane)
        rows = self.planes[plane]
        for y in range(size):
            index = self.sample_row(plane, key, y)
            while len(rows) <= index:
                rows.append([0] * (size * self.width))
            rows[index][size * key[0]:size * key[0] + size] = samples[size * y:size * y + size]


class MacroblockContext:
    """Neighbor access for one macroblock, ITU-T H.264 clauses 6.4.12.1
    (table 6-3) and 6.4.12.2 (table 6-4)."""

    def __init__(self, picture, header, key):
        self.picture = picture
        self.header = header
        self.key = key
        self.field = bool(header.field) if picture.mbaff else False
        self.current = ([0] * 256, [0] * 64, [0] * 64)

    def _pair_field(self, column, row):
        return self.picture.pair_field[(column, row)]

    def locate(self, plane, xN, yN):
        """Return (role, key, xW, yW) of sample (xN, yN) or None where the
        standard's table gives no macroblock."""
        size = self.picture.plane_size(plane)
        if yN > size - 1 or (xN > size - 1 and yN >= 0):
            return None
        xW = xN % size
        if 0 <= xN and 0 <= yN:
            return CURRENT, self.key, xW, yN
        if self.picture.mbaff:
            found = self._locate_mbaff(size, xN, yN)
        else:
            found = self._locate_frame(size, xN, yN)
        if found is None:
            return None
        role, key, yM = found
        return role, key, xW, yM % size

    def _locate_frame(self, size, xN, yN):
        column, row, _ = self.key
        if xN < 0 and yN < 0:
            return ABOVE_LEFT, (column - 1, row - 1, 0), yN
        if xN < 0:
            return LEFT_TOP, (column - 1, row, 0), yN
        if xN < size:
            return ABOVE, (column, row - 1, 0), yN
        return ABOVE_RIGHT, (column + 1, row - 1, 0), yN

    def _locate_mbaff(self, size, xN, yN):
        column, row, bottom = self.key
        header = self.header

        # Above-left
        if xN < 0 and yN < 0:
            if not header.av_above_l:
                return None
            if not self.field and not bottom:
                return ABOVE_LEFT, (column - 1, row - 1, 1), yN
            if not self.field:
                if self._pair_field(column - 1, row):
                    return ABOVE_LEFT, (column - 1, row, 1), (yN + size) >> 1
                return ABOVE_LEFT, (column - 1, row, 0), yN
            if not bottom:
                if self._pair_field(column - 1, row - 1):
                    return ABOVE_LEFT, (column - 1, row - 1, 0), yN
                return ABOVE_LEFT, (column - 1, row - 1, 1), 2 * yN
            return ABOVE_LEFT, (column - 1, row - 1, 1), yN

        # Left pair
        if xN < 0:
            if not (header.av_left_top or header.av_left_bot):
                return None
            left_field = self._pair_field(column - 1, row)
            if not self.field:
                if left_field:
                    target, yM = yN & 1, (yN + size * bottom) >> 1
                else:
                    target, yM = bottom, yN
            elif left_field:
                target, yM = bottom, yN
            else:
                line = 2 * yN + bottom
                target, yM = line // size, line % size
            return (LEFT_BOTTOM if target else LEFT_TOP), (column - 1, row, target), yM

        # Above
        if xN < size:
            if not header.av_above:
                return None
            if not self.field and bottom:
                return ABOVE, (column, row, 0), yN
            if not self.field or bottom:
                return ABOVE, (column, row - 1, 1), yN
            if self._pair_field(column, row - 1):
                return ABOVE, (column, row - 1, 0), yN
            return ABOVE, (column, row - 1, 1), 2 * yN

        # Above-right
        if not header.av_above_r:
            return None
        if not self.field and bottom:
            return None
        if not self.field or bottom:
            return ABOVE_RIGHT, (column + 1, row - 1, 1), yN
        if self._pair_field(column + 1, row - 1):
            return ABOVE_RIGHT, (column + 1, row - 1, 0), yN
        return ABOVE_RIGHT, (column + 1, row - 1, 1), 2 * yN

    def sample(self, plane, xN, yN):
        """Sample p at (xN, yN) relative to the macroblock, or None when it is
        not available for intra prediction. Samples of the macroblock itself
        come from current, which the caller fills in decoding order."""
        found = self.locate(plane, xN, yN)
        if found is None:
            return None
        role, key, xW, yW = found
        if role == CURRENT:
            return self.current[plane][self.picture.plane_size(plane) * yW + xW]
        if not getattr(self.header, ROLE_BITS[role]):
            return None
        return self.picture.read(plane, key, xW, yW)

    def neighbors(self, plane, x0, y0, size, top_count):
        """Neighbor samples of the block at (x0, y0): top, left and corner."""
        top = [self.sample(plane, x0 + x, y0 - 1) for x in range(top_count)]
        left = [self.sample(plane, x0 - 1, y0 + y) for y in range(size)]
        corner = self.sample(plane, x0 - 1, y0 - 1)
        return top, left, corner
