"""Self-checks of the reference model: python3 -m pytest model, or python3 model/test_model.py."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddb_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402


def check_keys(table):
    assert table.shape == (16, 4)
    assert np.all(table.sum(axis=1) == 256), "a Keys row does not sum to 256"
    assert np.all(table >= -512) and np.all(table < 512), "a Keys weight needs more than 10 bits"


def random_window(rng):
    return rng.integers(0, 256, (5, model.WINDOW_COLUMNS)), rng.integers(0, 256, model.WINDOW_COLUMNS)


def scalar_line(ref, die, dx_patch, dy_patch, thresholds):
    """Pixel by pixel, with each vertical result made with the output column's own dy."""
    out = []
    for c in range(model.STRIP_WIDTH):
        q = c // 32
        dx, dy = int(dx_patch[q]), int(dy_patch[q])
        ix, fx, nx = dx // 16, dx % 16, (dx + 8) // 16
        iy, fy, ny = dy // 16, dy % 16, (dy + 8) // 16

        def pixel(line, column):
            return int(ref[min(line, 2) + 2, column + 3])

        gx = pixel(ny, c + nx + 1) - pixel(ny, c + nx - 1)
        gy = pixel(ny + 1, c + nx) - pixel(ny - 1, c + nx)
        h = 0
        for j in range(4):
            column = c + ix - 1 + j
            v = sum(int(model.KEYS[fy, k]) * pixel(iy - 1 + k, column) for k in range(4))
            h += int(model.KEYS[fx, j]) * v
        resampled = min(255, max(0, (h + 32768) >> 16))
        e = int(die[c + 3]) - resampled
        index = min(15, (abs(gx) + abs(gy)) >> 5)
        out.append((gx, gy, resampled, e, index, abs(e) > thresholds[index]))
    return out


def test_keys_table():
    check_keys(model.KEYS)
    assert np.array_equal(model.keys_table(), model.KEYS)


def test_keys_check_rejects_bad_table():
    # a table with one weight off by one must be refused
    broken = model.KEYS.copy()
    broken[5, 1] += 1
    try:
        check_keys(broken)
    except AssertionError:
        return
    raise AssertionError("check_keys accepted a table whose row 5 sums to 257")


def test_zero_shift_is_reference():
    rng = np.random.default_rng(1)
    for _ in range(20):
        ref, die = random_window(rng)
        result = model.tile_line(ref, die, [0] * 4, [0] * 4, [255] * 16)
        assert np.array_equal(result["resampled"], ref[2, 3:131])


def test_whole_pixel_shift_moves_reference():
    rng = np.random.default_rng(2)
    ref, die = random_window(rng)
    result = model.tile_line(ref, die, [16, -16, 0, 16], [0, 16, -16, -16], [255] * 16)
    expected = np.concatenate([ref[2, 4:36], ref[3, 34:66], ref[1, 67:99], ref[1, 100:132]])
    assert np.array_equal(result["resampled"], expected)


def test_datapath_matches_scalar_version():
    rng = np.random.default_rng(3)
    for _ in range(6):
        ref, die = random_window(rng)
        dx = rng.integers(-16, 17, 4)
        dy = rng.integers(-16, 17, 4)
        thresholds = rng.integers(0, 256, 16)
        result = model.tile_line(ref, die, dx, dy, thresholds)
        scalar = scalar_line(ref, die, dx, dy, thresholds)
        for c, (gx, gy, resampled, e, index, defect) in enumerate(scalar):
            assert (result["gx"][c], result["gy"][c], result["resampled"][c]) == (gx, gy, resampled), c
            assert (result["residual"][c], result["index"][c], result["defect"][c]) == (e, index, defect), c


def test_word_formats():
    word = model.pack_record(2047, 65535, 255, 0, -255, 15, 300)
    fields = model.unpack_record(word)
    assert fields == dict(x=2047, y=65535, die=255, resampled=0, residual=-255, index=15, lost=255)
    sums = [66585600, -66585600, 1, -1, 12345]
    words = model.pack_sum_words(63, sums, -16, 16, 2049, 1)
    fields = model.unpack_sum_words(words)
    assert [fields[k] for k in ("sxx", "sxy", "syy", "sxe", "sye")] == sums
    assert (fields["patch"], fields["dx"], fields["dy"], fields["row"], fields["parity"]) == (63, -16, 16, 1, 1)
    assert [w >> 62 for w in words] == [0, 1, 2]


def test_quotient_saturates_and_truncates():
    assert model.quotient(5, 0) == 0
    assert model.quotient(1, 2) == 16
    assert model.quotient(-1, 2) == -16
    assert model.quotient(10, 1) == 32
    assert model.quotient(-31, 1000) == 0
    assert model.quotient(-63, 1000) == -2


def blocks(lines, seed):
    """Rectangles of 200 on 30, each inside one patch."""
    rng = np.random.default_rng(seed)
    ref = np.full((lines, 2048), 30, dtype=np.int64)
    for patch in range(64):
        for row in range((lines + 31) // 32):
            x0 = 32 * patch + rng.integers(4, 12)
            y0 = 32 * row + rng.integers(4, 12)
            ref[y0:32 * row + rng.integers(18, 28), x0:32 * patch + rng.integers(18, 28)] = 200
    return ref


def test_integer_shift_settles_by_row_2():
    lines = 160
    ref = blocks(lines, 4)
    settings = model.Settings(det_min=1, axis_min=1)
    for sx, sy in ((1, 0), (0, -1)):
        die = ref[np.ix_(np.clip(np.arange(lines) + sy, 0, lines - 1), np.clip(np.arange(2048) + sx, 0, 2047))]
        shifts = model.run_top([(ref, die)], settings).shifts[0]
        assert np.all(shifts[:2] == 0)
        assert np.all(shifts[2:, :, 0] == 16 * sx) and np.all(shifts[2:, :, 1] == 16 * sy)


def test_constant_offset_holds():
    # row 3 is solved from row 1 at zero shift, row 4 from row 2 at S(2)
    rng = np.random.default_rng(5)
    lines = 140
    rects = cases.mask_rects(rng, lines, 800)
    ref = cases.to_pixels(cases.render((lines, 2048), rects, 40, 150, 0.8))
    die = cases.to_pixels(cases.render((lines, 2048), rects, 40, 150, 0.8, 10 / 16, -6 / 16))
    settings = model.Settings(det_min=cases.DET_MIN, axis_min=cases.AXIS_MIN)
    result = model.run_top([(ref, die)], settings)
    shifts = result.shifts[0]
    solved = set()
    for words in result.sum_words:
        for start in range(0, len(words), 3):
            fields = model.unpack_sum_words(words[start:start + 3])
            if fields["sxx"] * fields["syy"] - fields["sxy"] ** 2 >= settings.det_min << 22:
                solved.add((fields["row"] + 2, fields["patch"]))
    for row in (2, 3, 4):
        patches = [p for p in range(64) if (row, p) in solved]
        assert len(patches) > 32, row
        near = [abs(shifts[row, p, 0] - 10) <= 1 and abs(shifts[row, p, 1] + 6) <= 1 for p in patches]
        assert np.mean(near) > 0.9, (row, np.mean(near))
    assert not np.any(shifts[3:, :, 0] == 16)


def test_vertical_lines_solve_along_x():
    lines = 70
    rects = [(650 + 9 * k, 653 + 9 * k, -100, lines + 100) for k in range(6)]
    ref = cases.to_pixels(cases.render((lines, 2048), rects, 40, 150, 0.8))
    die = cases.to_pixels(cases.render((lines, 2048), rects, 40, 150, 0.8, 0.5, 0.0))
    settings = model.Settings(det_min=1, axis_min=1 << 16)
    shifts = model.run_top([(ref, die)], settings).shifts[0]
    for patch in (20, 21):
        assert abs(shifts[2, patch, 0] - 8) <= 1 and shifts[2, patch, 1] == 0
    others = np.delete(shifts[2], [20, 21], axis=0)
    assert np.all(others == 0)


def test_late_and_foreign_results_are_dropped():
    tile = model.Tile()
    tile.configure(model.config_word(model.ADDR_ENUMERATE, index=2))
    ref = np.zeros((5, model.WINDOW_COLUMNS), dtype=np.int64)
    die = np.zeros(model.WINDOW_COLUMNS, dtype=np.int64)
    for y in range(40):
        tile.line(ref, die, model.line_flags(y, 100, 1) >> 2)
    tile.configure(model.shift_result_word(9, 5, 5, 2, 1))
    tile.configure(model.shift_result_word(10, 5, 5, 2, 0))
    tile.configure(model.shift_result_word(1, 5, 5, 2, 1))
    tile.configure(model.shift_result_word(11, 5, 5, 1, 1))
    assert [entry[0] for entry in tile.accepted] == [1]
    assert len(tile.dropped) == 2
    assert np.array_equal(tile.banks[0, 1], [5, 5]) and not np.any(tile.banks[1])


CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(case, name):
    with open(os.path.join(CASES, case, name)) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith("//")]


def tile_case(case):
    config = [(entry >> 36, entry & ((1 << 36) - 1)) for entry in read_hex(case, "cfg.hex")]
    return read_hex(case, "win.hex"), config


def top_case(case):
    """Swaths and settings rebuilt from a top case's beats and register writes."""
    swaths = []
    for name in ("ref.hex", "die.hex"):
        beats = read_hex(case, name)
        lines = []
        images = []
        for start in range(0, len(beats), model.STRIP_WIDTH):
            line = beats[start:start + model.STRIP_WIDTH]
            if line[0] >> 129 & 1:
                lines = []
            data = b"".join((beat & ((1 << 128) - 1)).to_bytes(16, "little") for beat in line)
            lines.append(np.frombuffer(data, dtype=np.uint8).reshape(model.STRIP_WIDTH, model.TILES).T.reshape(-1))
            if line[-1] >> 130 & 1:
                images.append(np.array(lines, dtype=np.int64))
        swaths.append(images)
    registers = {}
    for write in read_hex(case, "regs.hex"):
        registers[write >> 32] = write & 0xFFFFFFFF
    settings = model.Settings(shift_en=bool(registers[model.REG_CONTROL] & 1),
                              rec_en=bool(registers[model.REG_CONTROL] & 2),
                              thresholds=[registers[model.REG_THRESH + 4 * i] for i in range(16)],
                              det_min=registers[model.REG_DET_MIN], axis_min=registers[model.REG_AXIS_MIN])
    return list(zip(*swaths)), settings


def test_tile_cases_match_model():
    for case in ("tile_flat", "tile_edges", "tile_seams", "tile_results", "tile_shortrow", "tile_controls",
                 "tile_thresholds"):
        tile = model.run_tile(*tile_case(case))
        assert tile.records == read_hex(case, "exp_rec.hex"), case
        assert tile.sum_words == read_hex(case, "exp_sum.hex"), case


def test_top_cases_match_model():
    for case in ("top_workload", "top_offset", "top_storm", "top_flush", "top_vlines", "top_swaths",
                 "top_limits", "top_backlog"):
        swaths, settings = top_case(case)
        result = model.run_top(swaths, settings)
        assert [w for tile in result.records for w in tile] == read_hex(case, "exp_rec.hex"), case


def unshifted_gradients(ref, die, dx, dy, thresholds):
    """Gradients and threshold index from the unshifted reference."""
    result = ORIGINAL_TILE_LINE(ref, die, dx, dy, thresholds)
    window = np.arange(model.STRIP_WIDTH) + model.HALO
    gx = ref[2, window + 1] - ref[2, window - 1]
    gy = ref[3, window] - ref[1, window]
    index = np.minimum(15, (np.abs(gx) + np.abs(gy)) >> 5)
    result.update(gx=gx, gy=gy, index=index, defect=np.abs(result["residual"]) > np.asarray(thresholds)[index])
    return result


def one_vertical_unit(ref, die, dx, dy, thresholds):
    """Every window column resampled with the dy of its own patch only."""
    result = ORIGINAL_TILE_LINE(ref, die, dx, dy, thresholds)
    dx = np.asarray(dx)
    dy = np.asarray(dy)
    t = np.arange(model.WINDOW_COLUMNS) - model.HALO
    unit = model.vertical_pass(ref, dy[np.clip(t >> 5, 0, 3)])
    column = np.arange(model.STRIP_WIDTH)
    ix, fx, _ = model.decompose(dx[column >> 5])
    h = sum(model.KEYS[fx, j] * unit[column + model.HALO + ix - 1 + j] for j in range(4))
    resampled = np.clip((h + 32768) >> 16, 0, 255)
    residual = result["die"] - resampled
    defect = np.abs(residual) > np.asarray(thresholds)[result["index"]]
    result.update(resampled=resampled, residual=residual, defect=defect)
    return result


ORIGINAL_TILE_LINE = model.tile_line


def run_with(datapath, case):
    model.tile_line = datapath
    try:
        return model.run_tile(*tile_case(case))
    finally:
        model.tile_line = ORIGINAL_TILE_LINE


def test_edge_case_rejects_unshifted_gradients():
    tile = run_with(unshifted_gradients, "tile_edges")
    assert tile.records != read_hex("tile_edges", "exp_rec.hex")


def test_seam_case_rejects_single_vertical_unit():
    tile = run_with(one_vertical_unit, "tile_seams")
    assert tile.records != read_hex("tile_seams", "exp_rec.hex")
    assert tile.sum_words != read_hex("tile_seams", "exp_sum.hex")


class ShiftsAlwaysOn(model.Tile):
    def line(self, ref, die, flags):
        self.shadow_control |= model.CONTROL_SHIFT_EN
        return super().line(ref, die, flags)


class RecordsAlwaysOn(model.Tile):
    def line(self, ref, die, flags):
        self.shadow_control |= model.CONTROL_REC_EN
        return super().line(ref, die, flags)


class RecordEnableFromShadow(model.Tile):
    """Record enable taken from the shadow control at once, not at the swath start."""
    def line(self, ref, die, flags):
        result = super().line(ref, die, flags)
        self.control = (self.control & ~model.CONTROL_REC_EN) | (self.shadow_control & model.CONTROL_REC_EN)
        return result


class ThresholdAlias(model.Tile):
    """Every threshold write also lands in entry 13."""
    def configure(self, word):
        super().configure(word)
        address = word >> 24 & 63
        if word >> 35 & 1 and model.ADDR_THRESHOLD <= address < model.ADDR_THRESHOLD + 16:
            self.shadow_thresholds[13] = word & 0xFF


def run_as(tile_class, case):
    original = model.Tile
    model.Tile = tile_class
    try:
        return model.run_tile(*tile_case(case))
    finally:
        model.Tile = original


def test_control_case_rejects_broken_controls():
    expected = read_hex("tile_controls", "exp_rec.hex"), read_hex("tile_controls", "exp_sum.hex")
    for broken in (ShiftsAlwaysOn, RecordsAlwaysOn, RecordEnableFromShadow):
        tile = run_as(broken, "tile_controls")
        assert (tile.records, tile.sum_words) != expected, broken.__name__


def test_threshold_case_rejects_aliased_entry():
    tile = run_as(ThresholdAlias, "tile_thresholds")
    assert tile.records != read_hex("tile_thresholds", "exp_rec.hex")


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
