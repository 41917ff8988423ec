"""Bit-exact reference model of Tamalpais-DDB at tile and top level."""

import numpy as np

LINE_WIDTH = 2048
TILES = 16
STRIP_WIDTH = 128
HALO = 3
WINDOW_COLUMNS = STRIP_WIDTH + 2 * HALO
PATCH = 32
PATCHES_PER_TILE = STRIP_WIDTH // PATCH
PATCHES = LINE_WIDTH // PATCH
ROW_MODULUS = 2048
SHIFT_LIMIT = 16

MASK27 = (1 << 27) - 1

# Keys a = -0.5, 16 phases, scaled to 256
KEYS = np.array([
    [0, 256, 0, 0],
    [-7, 253, 10, 0],
    [-12, 247, 23, -2],
    [-16, 237, 39, -4],
    [-18, 222, 58, -6],
    [-19, 206, 78, -9],
    [-19, 186, 100, -11],
    [-18, 166, 122, -14],
    [-16, 144, 144, -16],
    [-14, 122, 166, -18],
    [-11, 100, 186, -19],
    [-9, 78, 206, -19],
    [-6, 58, 222, -18],
    [-4, 39, 237, -16],
    [-2, 23, 247, -12],
    [0, 10, 253, -7],
], dtype=np.int64)

# Configuration addresses
ADDR_ENUMERATE = 0x00
ADDR_CONTROL = 0x01
ADDR_THRESHOLD = 0x10
ADDR_SHIFT = 0x20

CONTROL_SHIFT_EN = 1
CONTROL_REC_EN = 2

# Register map
REG_COMMIT = 0x008
REG_CONTROL = 0x00C
REG_DET_MIN = 0x010
REG_AXIS_MIN = 0x014
REG_THRESH = 0x040


def keys_weight(distance):
    """Keys cubic convolution kernel with a = -0.5."""
    s = abs(distance)
    if s <= 1:
        return 1.5 * s ** 3 - 2.5 * s ** 2 + 1
    if s < 2:
        return -0.5 * s ** 3 + 2.5 * s ** 2 - 4 * s + 2
    return 0.0


def keys_table():
    """Derive the coefficient table from the kernel."""
    table = []
    for phase in range(16):
        t = phase / 16
        weights = [round(256 * keys_weight(d)) for d in (1 + t, t, 1 - t, 2 - t)]
        largest = max(range(4), key=lambda j: weights[j])
        weights[largest] += 256 - sum(weights)
        table.append(weights)
    return np.array(table, dtype=np.int64)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decompose(shift):
    """Integer part, phase and rounded shift, each element-wise."""
    shift = np.asarray(shift, dtype=np.int64)
    return shift >> 4, shift & 15, (shift + 8) >> 4


# Word formats

def config_word(address, data=0, index=0, broadcast=True):
    return (1 << 35) | (int(broadcast) << 34) | ((index & 15) << 30) | ((address & 63) << 24) | (data & 0xFFFFFF)


def shift_result_data(dx, dy, target_row, parity):
    return (dx & 63) | ((dy & 63) << 6) | ((target_row % ROW_MODULUS) << 12) | ((parity & 1) << 23)


def shift_result_word(patch, dx, dy, target_row, parity):
    return config_word(ADDR_SHIFT + (patch & 3), shift_result_data(dx, dy, target_row, parity),
                       index=patch >> 2, broadcast=False)


def settings_words(settings):
    words = [config_word(ADDR_CONTROL, settings.control)]
    words += [config_word(ADDR_THRESHOLD + i, t) for i, t in enumerate(settings.thresholds)]
    return words


def pack_record(x, y, die, resampled, residual, index, lost=0):
    return ((x & 0x7FF) | ((y & 0xFFFF) << 11) | ((die & 0xFF) << 27) | ((resampled & 0xFF) << 35)
            | ((residual & 0x1FF) << 43) | ((index & 15) << 52) | ((min(lost, 255) & 0xFF) << 56))


def unpack_record(word):
    return dict(x=word & 0x7FF, y=(word >> 11) & 0xFFFF, die=(word >> 27) & 0xFF,
                resampled=(word >> 35) & 0xFF, residual=to_signed(word >> 43, 9),
                index=(word >> 52) & 15, lost=(word >> 56) & 0xFF)


def pack_sum_words(patch, sums, dx, dy, row, parity):
    sxx, sxy, syy, sxe, sye = sums
    head = patch << 56
    word0 = (sxx & MASK27) | ((sxy & MASK27) << 27) | head
    word1 = (syy & MASK27) | ((sxe & MASK27) << 27) | head | (1 << 62)
    word2 = ((sye & MASK27) | ((dx & 63) << 27) | ((dy & 63) << 33) | ((row % ROW_MODULUS) << 39)
             | ((parity & 1) << 50) | head | (2 << 62))
    return [word0, word1, word2]


def unpack_sum_words(words):
    word0, word1, word2 = words
    return dict(
        patch=(word0 >> 56) & 63,
        sxx=to_signed(word0, 27), sxy=to_signed(word0 >> 27, 27),
        syy=to_signed(word1, 27), sxe=to_signed(word1 >> 27, 27),
        sye=to_signed(word2, 27),
        dx=to_signed(word2 >> 27, 6), dy=to_signed(word2 >> 33, 6),
        row=(word2 >> 39) & 0x7FF, parity=(word2 >> 50) & 1)


class Settings:
    """One committed settings set."""

    def __init__(self, shift_en=True, rec_en=True, thresholds=None, det_min=0, axis_min=0):
        self.shift_en = shift_en
        self.rec_en = rec_en
        self.thresholds = list(thresholds) if thresholds is not None else [255] * 16
        self.det_min = det_min
        self.axis_min = axis_min

    @property
    def control(self):
        return (CONTROL_SHIFT_EN if self.shift_en else 0) | (CONTROL_REC_EN if self.rec_en else 0)

    def register_writes(self):
        writes = [(REG_CONTROL, self.control), (REG_DET_MIN, self.det_min), (REG_AXIS_MIN, self.axis_min)]
        writes += [(REG_THRESH + 4 * i, t) for i, t in enumerate(self.thresholds)]
        writes.append((REG_COMMIT, 1))
        return writes


# Window bus slices

def window_slice(ref_column, die_pixel, flags):
    """ref_column holds lines y - 2 to y + 2; flags are bits 49 to 55."""
    word = die_pixel << 40 | 1 << 48 | flags << 49
    for j in range(5):
        word |= int(ref_column[j]) << (8 * j)
    return word


def line_flags(y, lines, parity):
    flags = 0
    if y % PATCH == 0:
        flags |= 1 << 2
    if y == 0:
        flags |= 1 << 3
    if y == lines - 1:
        flags |= 1 << 4
    flags |= (parity & 1) << 5
    if y % PATCH == PATCH - 1 or y == lines - 1:
        flags |= 1 << 6
    return flags


def window_line(ref_image, die_image, y, tile):
    """Window of line y for one strip: (5, 134) reference and (134,) die, edge rule applied."""
    lines = ref_image.shape[0]
    rows = np.clip(np.arange(y - 2, y + 3), 0, lines - 1)
    columns = np.clip(np.arange(-HALO, STRIP_WIDTH + HALO) + STRIP_WIDTH * tile, 0, LINE_WIDTH - 1)
    ref = ref_image[np.ix_(rows, columns)].astype(np.int64)
    die = die_image[y, columns].astype(np.int64)
    return ref, die


def window_words(swaths, tile, first_parity=0):
    """Window bus words of one strip for a list of (ref, die) swaths."""
    words = []
    for number, (ref_image, die_image) in enumerate(swaths):
        lines = ref_image.shape[0]
        parity = (first_parity + number) & 1
        for y in range(lines):
            ref, die = window_line(ref_image, die_image, y, tile)
            flags = line_flags(y, lines, parity)
            for t in range(WINDOW_COLUMNS):
                column_flags = flags | (1 if t == 0 else 0) | (2 if t == WINDOW_COLUMNS - 1 else 0)
                words.append(window_slice(ref[:, t], int(die[t]), column_flags))
    return words


def split_window_words(words):
    """Group window words into lines: (ref (5, 134), die (134,), flags)."""
    lines = []
    for start in range(0, len(words), WINDOW_COLUMNS):
        group = words[start:start + WINDOW_COLUMNS]
        assert len(group) == WINDOW_COLUMNS, "window stream ends inside a line"
        assert group[0] >> 49 & 1 and group[-1] >> 50 & 1, "line framing broken"
        values = np.array(group, dtype=np.uint64)
        ref = np.array([(values >> np.uint64(8 * j)) & np.uint64(0xFF) for j in range(5)], dtype=np.int64)
        die = ((values >> np.uint64(40)) & np.uint64(0xFF)).astype(np.int64)
        lines.append((ref, die, (group[0] >> 51) & 0x1F))
    return lines


# Tile datapath

def vertical_pass(ref, dy):
    """V(t) for every window column t, each column with its own dy."""
    iy, fy, _ = decompose(dy)
    columns = np.arange(ref.shape[1])
    total = np.zeros(ref.shape[1], dtype=np.int64)
    for j in range(4):
        # line y + 3 has weight zero and reads line y + 2
        line = np.minimum(iy - 1 + j, 2) + 2
        total += KEYS[fy, j] * ref[line, columns]
    return total


def tile_line(ref, die, dx_patch, dy_patch, thresholds):
    """Datapath of one line of one strip; returns per-column arrays for c = 0 to 127."""
    dx_patch = np.asarray(dx_patch, dtype=np.int64)
    dy_patch = np.asarray(dy_patch, dtype=np.int64)
    thresholds = np.asarray(thresholds, dtype=np.int64)
    column = np.arange(STRIP_WIDTH)
    patch = column >> 5
    window = column + HALO
    dx = dx_patch[patch]
    dy = dy_patch[patch]
    ix, fx, nx = decompose(dx)
    _, _, ny = decompose(dy)

    # gradients at the rounded shifted position
    centre = window + nx
    gx = ref[ny + 2, centre + 1] - ref[ny + 2, centre - 1]
    gy = ref[ny + 3, centre] - ref[ny + 1, centre]
    magnitude = np.abs(gx) + np.abs(gy)

    # two vertical units
    t = np.arange(WINDOW_COLUMNS) - HALO
    block = t >> 5
    own_patch = np.clip(block, 0, 3)
    other_patch = np.where(t % 32 < 16, np.clip(block - 1, 0, 3), np.clip(block + 1, 0, 3))
    unit_a = vertical_pass(ref, dy_patch[own_patch])
    unit_b = vertical_pass(ref, dy_patch[other_patch])

    # horizontal pass
    h = np.zeros(STRIP_WIDTH, dtype=np.int64)
    for j in range(4):
        tap = window + ix - 1 + j
        w = np.where(own_patch[tap] == patch, unit_a[tap], unit_b[tap])
        h += KEYS[fx, j] * w
    resampled = np.clip((h + 32768) >> 16, 0, 255)

    # residual and threshold
    pixel = die[window]
    residual = pixel - resampled
    index = np.minimum(15, magnitude >> 5)
    defect = np.abs(residual) > thresholds[index]
    return dict(gx=gx, gy=gy, magnitude=magnitude, h=h, resampled=resampled, die=pixel,
                residual=residual, index=index, defect=defect, dx=dx, dy=dy)


class Tile:
    """One tile as seen at its window, configuration and link ports."""

    def __init__(self):
        self.index = 0
        self.enumerated = False
        self.shadow_control = 0
        self.shadow_thresholds = [255] * 16
        self.control = 0
        self.thresholds = [255] * 16
        self.banks = np.zeros((2, PATCHES_PER_TILE, 2), dtype=np.int64)
        self.row = 0
        self.parity = 0
        self.y = 0
        self.swath = -1
        self.sums = np.zeros((PATCHES_PER_TILE, 5), dtype=np.int64)
        self.applied = np.zeros((PATCHES_PER_TILE, 2), dtype=np.int64)
        self.records = []
        self.sum_words = []
        self.row_shifts = []
        self.accepted = []
        self.dropped = []

    def configure(self, word):
        if not word >> 35 & 1:
            return
        index = word >> 30 & 15
        address = word >> 24 & 63
        data = word & 0xFFFFFF
        if address == ADDR_ENUMERATE:
            self.index = index
            self.enumerated = True
        elif address == ADDR_CONTROL:
            self.shadow_control = data & 3
        elif ADDR_THRESHOLD <= address < ADDR_THRESHOLD + 16:
            self.shadow_thresholds[address - ADDR_THRESHOLD] = data & 0xFF
        elif ADDR_SHIFT <= address < ADDR_SHIFT + PATCHES_PER_TILE:
            if not self.enumerated or index != self.index:
                return
            patch = address - ADDR_SHIFT
            target = data >> 12 & 0x7FF
            parity = data >> 23 & 1
            entry = (patch, to_signed(data, 6), to_signed(data >> 6, 6), target, parity)
            if parity == self.parity and target == (self.row + 1) % ROW_MODULUS:
                self.banks[target & 1, patch] = entry[1:3]
                self.accepted.append(entry)
            else:
                self.dropped.append(entry)

    def line(self, ref, die, flags):
        first_of_row = flags & 1
        first_of_swath = flags >> 1 & 1
        last_of_swath = flags >> 2 & 1
        parity = flags >> 3 & 1
        last_of_row = flags >> 4 & 1

        # swath and row start
        if first_of_swath:
            self.control = self.shadow_control
            self.thresholds = list(self.shadow_thresholds)
            self.banks[:] = 0
            self.sums[:] = 0
            self.y = 0
            self.row = 0
            self.parity = parity
            self.swath += 1
        else:
            self.y += 1
            if first_of_row:
                self.row = (self.row + 1) % ROW_MODULUS
        if first_of_swath or first_of_row:
            if self.control & CONTROL_SHIFT_EN:
                self.applied = self.banks[self.row & 1].copy()
            else:
                self.applied = np.zeros((PATCHES_PER_TILE, 2), dtype=np.int64)
            self.row_shifts.append((self.swath, self.row, self.applied.copy()))

        result = tile_line(ref, die, self.applied[:, 0], self.applied[:, 1], self.thresholds)

        # records in pixel order
        if self.control & CONTROL_REC_EN:
            for c in np.flatnonzero(result["defect"]):
                self.records.append(pack_record(STRIP_WIDTH * self.index + int(c), self.y,
                                                int(result["die"][c]), int(result["resampled"][c]),
                                                int(result["residual"][c]), int(result["index"][c])))

        # patch sums
        gx, gy, e = result["gx"], result["gy"], result["residual"]
        products = np.stack([gx * gx, gx * gy, gy * gy, gx * e, gy * e], axis=1)
        self.sums += products.reshape(PATCHES_PER_TILE, PATCH, 5).sum(axis=1)

        # send at row end, except the last row of a swath
        if last_of_row:
            if not last_of_swath:
                for q in range(PATCHES_PER_TILE):
                    assert np.all(np.abs(self.sums[q]) < 1 << 26)
                    self.sum_words += pack_sum_words(PATCHES_PER_TILE * self.index + q,
                                                     [int(v) for v in self.sums[q]],
                                                     int(self.applied[q, 0]), int(self.applied[q, 1]),
                                                     self.row, self.parity)
            self.sums[:] = 0
        return result


def run_tile(words, config, trace=None):
    """Tile-level run: window words and (line index, configuration word) pairs in file order."""
    tile = Tile()
    lines = split_window_words(words)
    pending = sorted(range(len(config)), key=lambda i: (config[i][0], i))
    position = 0
    for n, (ref, die, flags) in enumerate(lines):
        while position < len(pending) and config[pending[position]][0] <= n:
            tile.configure(config[pending[position]][1])
            position += 1
        result = tile.line(ref, die, flags)
        if trace is not None:
            trace.append(result)
    while position < len(pending):
        tile.configure(config[pending[position]][1])
        position += 1
    return tile


# Solver

def quotient(numerator, denominator):
    if denominator <= 0:
        return 0
    magnitude = min(32, (32 * abs(numerator)) // denominator)
    return -magnitude if numerator < 0 else magnitude


def solve(sums, settings):
    """Correction (qx, qy) for one patch from its five sums."""
    sxx, sxy, syy, sxe, sye = sums
    det = sxx * syy - sxy * sxy
    if det > 0 and det >= settings.det_min << 22:
        nx = syy * sxe - sxy * sye
        ny = sxx * sye - sxy * sxe
        return quotient(nx, det), quotient(ny, det)
    if max(sxx, syy) >= settings.axis_min:
        if sxx >= syy:
            return quotient(sxe, sxx), 0
        return 0, quotient(sye, syy)
    return 0, 0


def solver_result(words, settings):
    """Shift result word for one patch's three sum words."""
    fields = unpack_sum_words(words)
    qx, qy = solve([fields[k] for k in ("sxx", "sxy", "syy", "sxe", "sye")], settings)
    dx = int(np.clip(fields["dx"] + qx, -SHIFT_LIMIT, SHIFT_LIMIT))
    dy = int(np.clip(fields["dy"] + qy, -SHIFT_LIMIT, SHIFT_LIMIT))
    return shift_result_word(fields["patch"], dx, dy, fields["row"] + 2, fields["parity"])


# Top level

class TopResult:
    def __init__(self, tiles, shifts, swath_lines):
        self.tiles = tiles
        self.shifts = shifts
        self.swath_lines = swath_lines

    @property
    def records(self):
        """Records grouped by tile, in order within each tile."""
        return [tile.records for tile in self.tiles]

    @property
    def sum_words(self):
        return [tile.sum_words for tile in self.tiles]


def run_top(swaths, settings):
    """Records, sum words and applied shifts (rows, 64, 2) per swath for (ref, die) swaths."""
    if isinstance(settings, Settings):
        settings = [settings] * len(swaths)
    tiles = [Tile() for _ in range(TILES)]
    for k, tile in enumerate(tiles):
        tile.configure(config_word(ADDR_ENUMERATE, index=k))
    shifts = []
    for number, (ref_image, die_image) in enumerate(swaths):
        lines = ref_image.shape[0]
        assert lines >= 5 and ref_image.shape == (lines, LINE_WIDTH) and die_image.shape == ref_image.shape
        parity = number & 1
        current = settings[number]
        for word in settings_words(current):
            for tile in tiles:
                tile.configure(word)
        rows = (lines + PATCH - 1) // PATCH
        applied = np.zeros((rows, PATCHES, 2), dtype=np.int64)
        results = []
        for y in range(lines):
            flags = line_flags(y, lines, parity) >> 2
            sent = [len(tile.sum_words) for tile in tiles]
            for k, tile in enumerate(tiles):
                ref, die = window_line(ref_image, die_image, y, k)
                tile.line(ref, die, flags)
                if y % PATCH == 0:
                    applied[y // PATCH, 4 * k:4 * k + 4] = tile.applied

            # Every result is taken to arrive during the row after the one it was measured in,
            # and no record is lost. The RTL meets both in normal operation.
            for word in results:
                tiles[word >> 30 & 15].configure(word)
            results = []
            for k, tile in enumerate(tiles):
                new = tile.sum_words[sent[k]:]
                for start in range(0, len(new), 3):
                    results.append(solver_result(new[start:start + 3], current))
        shifts.append(applied)
    return TopResult(tiles, shifts, [ref.shape[0] for ref, _ in swaths])


# Top-level port streams

def beat_words(swaths):
    """Die and reference beats: {eos, sof, sol, 128-bit data} per beat."""
    die_beats = []
    ref_beats = []
    for ref_image, die_image in swaths:
        lines = ref_image.shape[0]
        for y in range(lines):
            die_row = np.ascontiguousarray(die_image[y].astype(np.uint8).reshape(TILES, STRIP_WIDTH).T)
            ref_row = np.ascontiguousarray(ref_image[y].astype(np.uint8).reshape(TILES, STRIP_WIDTH).T)
            for c in range(STRIP_WIDTH):
                flags = int(c == 0) | int(c == 0 and y == 0) << 1 | int(c == STRIP_WIDTH - 1 and y == lines - 1) << 2
                die_beats.append(flags << 128 | int.from_bytes(die_row[c].tobytes(), "little"))
                ref_beats.append(flags << 128 | int.from_bytes(ref_row[c].tobytes(), "little"))
    return die_beats, ref_beats
