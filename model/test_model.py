# Reference model properties

import filecmp
import math
import os
import shutil
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import margay_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))
import gen_cases

BUILD = os.path.join(ROOT, "build", "model")
WIDTHS = (14, 15, 16, 17, 18)
FULL = model.COMPONENT_MAX


# Checks

def check_luma_weights(weights):
    assert sum(weights) == 65535, f"weights add up to {sum(weights)}"
    for weight, coefficient in zip(weights, (0.2627, 0.6780, 0.0593)):
        assert weight == math.floor(coefficient * 65536 + 0.5), f"weight {weight} is not {coefficient} * 2^16"


def check_luma_range(luminance):
    Y = luminance(FULL, FULL, FULL)
    assert 0 <= Y < 1 << 20, f"Y = {Y} at full scale"


def check_monotonic(values, name):
    for index in range(1, len(values)):
        assert values[index] >= values[index - 1], \
            f"{name} falls from {values[index - 1]} to {values[index]} at index {index}"


def check_log2_powers(log2_luma, arg_width):
    for e in range(20):
        Lp = log2_luma(1 << e, arg_width)
        assert Lp == 2048 * e, f"Lp(2^{e}) = {Lp}"


def check_constant_rule(c0s, c1s, c2s, function, scale):
    for s in range(16):
        ends = [scale * function((s + u) / 16) for u in (0, 0.5, 1)]
        c0, c1, c2 = c0s[s], c1s[s], c2s[s]
        assert c0 == math.floor(ends[0] + 0.5), f"segment {s}: c0 = {c0}, start {ends[0]:.2f}"
        assert abs(c0 + c1 / 2 + c2 / 4 - ends[1]) <= 1, f"segment {s}: middle is off"
        assert abs(c0 + c1 + c2 - ends[2]) <= 1, f"segment {s}: end is off"


def check_band_select(band_select):
    assert band_select(0, 0, 0x100)[:2] == (0, 0)
    assert band_select(0, 0x1000, 0xFFF)[:2] == (0, 0)
    assert band_select(0xFFFF, 0, 0xFFF)[:2] == (30, 256)
    assert band_select(0xFFFF, 0, 0x100)[:2] == (30, 256)

    # Each band edge and the code just below it, at scale 1.0
    for k in range(1, 32):
        below = band_select(2048 * k - 5, 0, 0x100)[:2]
        edge = band_select(2048 * k, 0, 0x100)[:2]
        assert below == (k - 1, 255), f"below edge {k}: {below}"
        assert edge == ((k, 0) if k < 31 else (30, 256)), f"edge {k}: {edge}"

    # Every La at a spread of settings stays inside the tables
    for offset, scale in ((0, 0x100), (0x0800, 0x1A0), (0, 0xFFF), (0x8000, 0x001), (0xFFFF, 0xFFF)):
        for La in range(0, 1 << 16):
            b, w, _ = band_select(La, offset, scale)
            assert 0 <= b <= 30 and 0 <= w <= 256, f"La {La:#x}: b = {b}, w = {w}"
            assert w < 256 or b == 30, f"La {La:#x}: w = 256 at band {b}"
            assert (((b + 1) >> 1) * 16 + 15) < model.CURVE_WORDS, f"La {La:#x}: band {b + 1} wraps"


def check_exp2(exp2_gain, arg_width):
    gains = []
    for n in range(-16, 4):
        for f in range(0, 65536):
            gain = exp2_gain(n * 65536 + f, arg_width)
            assert 0 < gain < 1 << 20, f"G = {n * 65536 + f}: gain {gain}"
            gains.append(gain)
    check_monotonic(gains, "gain")
    assert exp2_gain(0, arg_width) == model.GAIN_ONE, "2^0 is not 1.0"
    assert exp2_gain(model.G_MIN, arg_width) == 1, "2^-16 is not one LSB"
    for n in range(-13, 4):
        assert exp2_gain(n * 65536, arg_width) == 1 << (16 + n), f"2^{n} is not exact"


def check_exp2_mantissa(arg_width):
    for s in range(16):
        for f in range(s << 12, (s + 1) << 12):
            t = model.fit(f % 4096, 12, arg_width)
            m = model.quadratic(model.EXP2_C0[s], model.EXP2_C1[s], model.EXP2_C2[s], t, arg_width)
            assert 1 << 19 <= m < 1 << 20, f"f = {f}: m = {m} before the clamp"


def check_pq_segments(pq_segment, arg_width):
    previous = -1
    for v in range(FULL + 1):
        seg, t = pq_segment(v, arg_width)
        assert 0 <= seg < 32 and 0 <= t < 1 << arg_width, f"v = {v}: seg {seg}, t {t}"
        if seg != previous:
            assert seg == previous + 1, f"v = {v}: segment {previous} to {seg}"
            assert t == 0, f"v = {v} starts segment {seg} at t = {t}"
            previous = seg
    assert previous == 31, f"last segment is {previous}"
    for seg, start in ((0, 0), (1, 16), (2, 32), (3, 48), (4, 64), (30, 1 << 19), (31, 3 << 18)):
        assert pq_segment(start, arg_width)[0] == seg, f"segment {seg} does not start at {start}"


def check_pq_range(tables, arg_width):
    for component in range(3):
        for v in list(range(0, 4096)) + list(range(4096, FULL + 1, 97)) + [FULL]:
            code = model.pq_encode(tables, component, v, arg_width)
            assert 0 <= code <= model.CODE_MAX, f"v = {v}: code {code}"


def check_round_half_up(round_shift):
    assert round_shift(1, 1) == 1
    assert round_shift(3, 1) == 2
    assert round_shift(-1, 1) == 0
    assert round_shift(-3, 1) == -1
    assert round_shift(5, 0) == 5
    assert round_shift(0x18, 4) == 2
    assert round_shift(-8, 4) == 0


def check_rounding_points(arg_width):
    # Y: 17216 * 512 is 134.5 * 2^16
    assert model.luminance(512, 0, 0) == 135, "Y does not round half up"

    # y of a quadratic: c1 * t is exactly half an LSB
    half = 1 << (arg_width - 1)
    assert model.quadratic(0, 1, 0, half, arg_width) == 1, "y does not round half up"
    assert model.quadratic(0, -1, 0, half, arg_width) == 0, "negative y does not round half up"

    # top, bot and La at fx = 64 between 0 and 1
    corners = [[0, 1, 0], [0, 1, 0]]
    store = model.MapStore()
    for last, data in model.map_stream(corners, 256, 2):
        store.write_beat(last, data, 256, 2)
    assert model.interpolate(store, 64, 0, 256, 2) == 1, "top does not round half up"
    assert model.interpolate(store, 192, 0, 256, 2) == 1, "top does not round half up past a corner"

    # pos at d * BAND_SCALE = 1024
    assert model.band_select(4, 0, 0x100)[2] == 1, "pos does not round half up"

    # G blend of -1 and 0 at w = 128 is -0.5
    tables = constant_tables(curve={0: (-1, 0, 0), 1: (0, 0, 0)})
    assert model.local_curve(tables, 0, 0, 128, arg_width) == 0, "G does not round half up"

    # R' at exactly half an LSB
    assert model.apply_gain(1, 32768) == 1, "R' does not round half up"
    assert model.apply_gain(3, 32768) == 2, "R' does not round half up"

    # code at 1.5 and -0.5 codes
    tables = constant_tables(pq={0: (24, 0, 0), 1: (0, -8, 0)})
    assert model.pq_encode(tables, 0, 0, arg_width) == 2, "code does not round half up"
    assert model.pq_encode(tables, 0, 16, arg_width) == 0, "code does not clamp at 0"


def constant_tables(curve=None, pq=None):
    even = [0] * model.CURVE_WORDS
    odd = [0] * model.CURVE_WORDS
    for band, coefficients in (curve or {}).items():
        bank = even if band % 2 == 0 else odd
        for s in range(16):
            bank[(band >> 1) * 16 + s] = model.pack_curve_word(*coefficients)
    table = [0] * model.PQ_WORDS
    for seg, coefficients in (pq or {}).items():
        table[seg] = model.pack_pq_word(*coefficients)
    return model.Tables(even, odd, table, table, table)


def check_map_storage(width, height, store_class=model.MapStore):
    cols, rows = model.map_grid(width, height)
    places = {}
    for r in range(rows):
        for c in range(cols):
            place = model.corner_location(r, c, cols)
            assert place[1] < model.BANK_WORDS, f"corner ({r}, {c}) at word {place[1]}"
            assert place not in places, f"corners {places[place]} and ({r}, {c}) share {place}"
            places[place] = (r, c)

    corners = [[(r * 131 + c * 17 + 5) & 0xFFFF for c in range(cols)] for r in range(rows)]
    store = store_class()
    for last, data in model.map_stream(corners, width, height, lambda r, c: 0xDEAD):
        assert store.write_beat(last, data, width, height) == 0, "a correct map sets MAP_LENGTH"
    for r in range(rows):
        for c in range(cols):
            assert store.corner(r, c, cols) == corners[r][c], f"corner ({r}, {c}) reads back wrong"


def check_interpolation(interpolate):
    width, height = 300, 200
    cols, rows = model.map_grid(width, height)
    corners = [[(r * 9973 + c * 15013) % 65536 for c in range(cols)] for r in range(rows)]
    store = model.MapStore()
    for last, data in model.map_stream(corners, width, height):
        store.write_beat(last, data, width, height)
    for y in range(0, height, 7):
        for x in range(0, width, 5):
            La = interpolate(store, x, y, width, height)
            tx, ty = x >> 7, y >> 7
            around = [corners[ty + i][tx + j] for i in (0, 1) for j in (0, 1)]
            assert min(around) <= La <= max(around), f"La at ({x}, {y}) is outside its corners"
            if x % 128 == 0 and y % 128 == 0:
                assert La == corners[ty][tx], f"La at corner ({x}, {y}) is {La}"

    # Pixels past the frame take the last column and line
    assert interpolate(store, width + 40, 0, width, height) == interpolate(store, width - 1, 0, width, height)
    assert interpolate(store, 0, height + 3, width, height) == interpolate(store, 0, height - 1, width, height)


def check_status(tracker_class):
    def frame(tracker, lines, width=4, height=3):
        for y in range(lines):
            for x in range(width):
                tracker.pixel(int(x == 0 and y == 0), int(x == width - 1), height)

    # Frames without maps, so MAP_STALE is left out here
    tracker = tracker_class()
    frame(tracker, 3)
    frame(tracker, 3)
    framing = ~model.STATUS_MAP_STALE
    assert tracker.status & framing == 0, f"normal frames set {tracker.status:#x}"
    assert tracker.frame_count == 2

    frame(tracker, 2)
    assert tracker.status & framing == 0, "a short frame shows before the next sof"
    frame(tracker, 3)
    assert tracker.status & framing == model.STATUS_SHORT_FRAME, f"short frame gives {tracker.status:#x}"

    tracker.clear(0x1F00)
    frame(tracker, 4)
    assert tracker.status & framing == model.STATUS_LONG_FRAME, f"long frame gives {tracker.status:#x}"

    # A map cut by sof, then a map that ends early
    tracker = tracker_class()
    beats = model.map_stream([[0] * 3] * 3, 256, 130)
    tracker.map_beat(*beats[0], 256, 130)
    frame(tracker, 3)
    assert tracker.status == model.STATUS_MAP_CUT, f"cut map gives {tracker.status:#x}"
    tracker.clear(0x1F00)
    tracker.map_beat(True, 0, 256, 130)
    assert tracker.status == model.STATUS_MAP_LENGTH, f"early map_last gives {tracker.status:#x}"

    # MAP_STALE in the order of beats and pixels
    tracker = tracker_class()
    frame(tracker, 3)
    assert tracker.status == model.STATUS_MAP_STALE, f"a first frame without a map gives {tracker.status:#x}"
    tracker.clear(0x3F00)
    for beat in model.map_stream([[0] * 2] * 2, 4, 3):
        tracker.map_beat(*beat, 4, 3)
    frame(tracker, 3)
    assert tracker.status == 0, f"a frame after a whole map gives {tracker.status:#x}"
    frame(tracker, 3)
    assert tracker.status == model.STATUS_MAP_STALE, f"a second frame on one map gives {tracker.status:#x}"
    tracker.clear(0x3F00)
    tracker.map_beat(True, 0, 4, 3)
    frame(tracker, 3)
    assert tracker.status == model.STATUS_MAP_LENGTH, f"a frame after a short map gives {tracker.status:#x}"
    tracker.clear(0x3F00)
    tracker.reset()
    frame(tracker, 3)
    assert tracker.status == model.STATUS_MAP_STALE, f"a frame after a core reset gives {tracker.status:#x}"

    # A beat past the map's end is not written, so it does not count
    tracker = tracker_class()
    beats = model.map_stream([[0] * 2] * 2, 4, 3)
    for last, data in beats:
        tracker.map_beat(False, data, 4, 3)
    frame(tracker, 3)
    tracker.clear(0x3F00)
    tracker.map_beat(True, 0, 4, 3)
    frame(tracker, 3)
    assert tracker.status == model.STATUS_MAP_LENGTH | model.STATUS_MAP_STALE, \
        f"a frame after a beat past the end gives {tracker.status:#x}"

    # A pixel without sof after reset
    tracker = tracker_class()
    tracker.pixel(0, 0, 3)
    assert tracker.status == model.STATUS_LONG_FRAME, "a pixel before the first sof is not LONG_FRAME"

    # The frame counter wraps at 2^16
    tracker = tracker_class()
    tracker.frame_count = 65535
    frame(tracker, 3)
    assert tracker.frame_count == 0, f"frame counter reads {tracker.frame_count}"


def check_adapt_off(run_frame, tables):
    settings = model.Settings(8, 1, 0x0800, 0x1A0, 0)
    store = model.MapStore()
    pixels = [(int(x == 0), int(x == 7), v, v // 3, FULL - v) for x, v in
              enumerate((0, 1, 15, 16, 31, 32, 70000, FULL))]
    for (_, _, r, g, b), (_, _, rc, gc, bc) in zip(pixels, run_frame(pixels, settings, store, tables)):
        for v, code in ((r, rc), (g, gc), (b, bc)):
            assert code == model.pq_encode(tables, 0, v), f"component {v} is not passed at unity gain"


def check_output_bus(output_bus):
    assert output_bus(None) == (0, 0, 0, 0), f"a cycle without a pixel drives {output_bus(None)}"
    assert output_bus((1, 0, 0xABC, 0x123, 0x456)) == (1, 1, 0, 0xABC123456), "codes are not R, G, B from bit 35 down"

    # Two lines, each followed by three blanking cycles
    pixels = [(int(x == 0 and y == 0), int(x == 3), 4000 * x + 7, 90000 * y + 5, FULL - x)
              for y in range(2) for x in range(4)]
    cycles = []
    for pixel in model.run_frame(pixels, model.Settings(4, 2), model.MapStore(), realistic_like_tables()):
        cycles.append(pixel)
        if pixel[1]:
            cycles += [None] * 3
    for cycle, pixel in enumerate(cycles):
        valid, sof, eol, data = output_bus(pixel)
        if pixel is None:
            assert (valid, sof, eol, data) == (0, 0, 0, 0), \
                f"cycle {cycle} without a pixel drives sof {sof}, eol {eol}, data {data:09X}"
        else:
            assert (valid, sof, eol) == (1, pixel[0], pixel[1]), f"cycle {cycle}: valid {valid}, sof {sof}, eol {eol}"
            assert (data >> 24, (data >> 12) & 0xFFF, data & 0xFFF) == pixel[2:], f"cycle {cycle}: data {data:09X}"


# Tests

def realistic_like_tables():
    even = [model.pack_curve_word(65536 * ((word % 16) - 8) // 4, -30000, 2000) for word in range(256)]
    odd = [model.pack_curve_word(-65536 * ((word % 16) - 8) // 5, 20000, -1000) for word in range(256)]
    pq = [model.pack_pq_word(min(0xFFFF, 2048 * seg), 2000, -300) for seg in range(32)]
    return model.Tables(even, odd, pq, pq, pq)


def test_luma_weights():
    print("luminance weights")
    check_luma_weights(model.LUMA_WEIGHTS)
    with pytest.raises(AssertionError):
        check_luma_weights((17216, 44433, 3887))


def test_luma_range(monkeypatch):
    check_luma_range(model.luminance)
    monkeypatch.setattr(model, "LUMA_WEIGHTS", (17216, 44435, 3886))
    with pytest.raises(AssertionError):
        check_luma_range(model.luminance)


@pytest.mark.parametrize("arg_width", WIDTHS)
def test_log2_monotonic(arg_width):
    print(f"Lp over every Y at P = {arg_width}")
    check_monotonic([model.log2_luma(Y, arg_width) for Y in range(1 << 20)], "Lp")


def test_log2_monotonic_fails_on_swapped_segments(monkeypatch):
    table = list(model.LOG2_C0)
    table[4], table[5] = table[5], table[4]
    monkeypatch.setattr(model, "LOG2_C0", table)
    with pytest.raises(AssertionError):
        check_monotonic([model.log2_luma(Y) for Y in range(1 << 12)], "Lp")


@pytest.mark.parametrize("arg_width", WIDTHS)
def test_log2_powers_of_two(arg_width):
    check_log2_powers(model.log2_luma, arg_width)


def test_log2_powers_fail_on_wrong_table(monkeypatch):
    monkeypatch.setattr(model, "LOG2_C0", [16] + list(model.LOG2_C0[1:]))
    with pytest.raises(AssertionError):
        check_log2_powers(model.log2_luma, 16)


def test_constant_rule():
    check_constant_rule(model.LOG2_C0, model.LOG2_C1, model.LOG2_C2, lambda x: math.log2(1 + x), 1 << 16)
    check_constant_rule(model.EXP2_C0, model.EXP2_C1, model.EXP2_C2, lambda x: 2 ** x, 1 << 19)
    wrong = list(model.EXP2_C1)
    wrong[7] += 3
    with pytest.raises(AssertionError):
        check_constant_rule(model.EXP2_C0, wrong, model.EXP2_C2, lambda x: 2 ** x, 1 << 19)


def test_band_select():
    print("band select over every La")
    check_band_select(model.band_select)


def test_band_select_fails_without_clamp():
    def unclamped(La, offset, scale):
        d = La - offset
        pos = 0 if d <= 0 else model.round_shift(d * scale, 11)
        return pos >> 8, pos % 256, pos

    with pytest.raises(AssertionError):
        check_band_select(unclamped)


@pytest.mark.parametrize("arg_width", WIDTHS)
def test_exp2(arg_width):
    print(f"gain over every G at P = {arg_width}")
    check_exp2(model.exp2_gain, arg_width)
    check_exp2_mantissa(arg_width)


def test_exp2_fails_on_wrong_table(monkeypatch):
    table = list(model.EXP2_C0)
    table[9] += 4000
    monkeypatch.setattr(model, "EXP2_C0", table)
    with pytest.raises(AssertionError):
        check_exp2(model.exp2_gain, 16)


@pytest.mark.parametrize("arg_width", WIDTHS)
def test_pq_segments(arg_width):
    print(f"PQ segments over every v at P = {arg_width}")
    check_pq_segments(model.pq_segment, arg_width)


def test_pq_segments_fail_without_half_octave():
    def octaves_only(v, arg_width):
        seg, t = model.pq_segment(v, arg_width)
        return seg & ~1 if v >= 32 else seg, t

    with pytest.raises(AssertionError):
        check_pq_segments(octaves_only, 16)


def test_pq_range():
    edge_high = model.pack_pq_word(0xFFFF, 0x7FFF, 0x1FFF)
    edge_low = model.pack_pq_word(0, -0x8000, -0x2000)
    mixed = [edge_high, edge_low] * 16
    for tables in (realistic_like_tables(), model.Tables([0] * 256, [0] * 256, mixed, mixed[::-1], mixed)):
        check_pq_range(tables, 16)


def test_pq_range_fails_without_clamp(monkeypatch):
    monkeypatch.setattr(model, "clamp", lambda value, low, high: value)
    edge_high = model.pack_pq_word(0xFFFF, 0x7FFF, 0x1FFF)
    with pytest.raises(AssertionError):
        check_pq_range(model.Tables([0] * 256, [0] * 256, [edge_high] * 32, [edge_high] * 32,
                                    [edge_high] * 32), 16)


def test_round_half_up():
    check_round_half_up(model.round_shift)
    with pytest.raises(AssertionError):
        check_round_half_up(lambda v, n: v >> n)
    with pytest.raises(AssertionError):
        check_round_half_up(lambda v, n: int(round(v / 2 ** n)))


@pytest.mark.parametrize("arg_width", WIDTHS)
def test_rounding_points(arg_width):
    check_rounding_points(arg_width)


def test_rounding_points_fail_on_truncation(monkeypatch):
    monkeypatch.setattr(model, "round_shift", lambda v, n: v >> n)
    with pytest.raises(AssertionError):
        check_rounding_points(16)


@pytest.mark.parametrize("geometry", [(3840, 4320), (3840, 2160), (7680, 2160), (256, 130), (2, 1)])
def test_map_storage(geometry):
    check_map_storage(*geometry)


def check_map_sizes(sizes):
    for (width, height), (cols, rows, beats, words) in sizes.items():
        assert model.map_grid(width, height) == (cols, rows), f"{width} x {height}: grid"
        assert model.map_beats(width, height) == beats, f"{width} x {height}: beats"
        assert model.words_per_bank(width, height) == words, f"{width} x {height}: words"
        assert model.map_fits(width, height) == (words <= 256), f"{width} x {height}: fit"


def test_map_sizes():
    check_map_sizes({(3840, 4320): (31, 35, 280, 144), (3840, 2160): (31, 18, 144, 72),
                     (7680, 2160): (61, 18, 288, 144)})
    assert model.map_geometry_register(3840, 2160) == 31 | (18 << 8) | (8 << 16)
    with pytest.raises(AssertionError):
        check_map_sizes({(3840, 4320): (31, 35, 280, 72)})


def test_map_size_of_largest_frame():
    check_map_sizes({(8191, 3840): (65, 31, 527, 272)})
    with pytest.raises(AssertionError):
        check_map_sizes({(8191, 3840): (65, 32, 544, 272)})


def test_map_storage_fails_on_wrong_half():
    class WrongHalf(model.MapStore):
        def corner(self, row, col, cols):
            bank, word, half = model.corner_location(row, col, cols)
            return (self.banks[bank][word] >> (16 * (1 - half))) & 0xFFFF

    with pytest.raises(AssertionError):
        check_map_storage(3840, 4320, WrongHalf)
    with pytest.raises(AssertionError):
        check_map_storage(8191, 3840)


def test_interpolation():
    check_interpolation(model.interpolate)
    with pytest.raises(AssertionError):
        check_interpolation(lambda store, x, y, width, height: model.interpolate(store, x + 1, y, width, height))


def test_status():
    check_status(model.CoreTracker)

    class NoShortFrame(model.CoreTracker):
        def pixel(self, sof, eol, height):
            super().pixel(sof, eol, height)
            self.status &= ~model.STATUS_SHORT_FRAME

    with pytest.raises(AssertionError):
        check_status(NoShortFrame)

    class BeatPastEndCounts(model.CoreTracker):
        def map_beat(self, last, data, width, height):
            super().map_beat(last, data, width, height)
            self.map_written = True

    with pytest.raises(AssertionError, match="beat past the end"):
        check_status(BeatPastEndCounts)


def test_adapt_off():
    tables = realistic_like_tables()
    check_adapt_off(model.run_frame, tables)

    def always_on(pixels, settings, store, tables):
        settings.control = 1
        return model.run_frame(pixels, settings, store, tables)

    with pytest.raises(AssertionError):
        check_adapt_off(always_on, tables)


def test_positions():
    pixels = [(1, 0), (0, 0), (0, 1), (0, 0), (0, 1), (1, 1)]
    positions = model.pixel_positions([p + (0, 0, 0) for p in pixels])
    assert positions == [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (0, 0)]


def test_output_bus():
    print("output bus in pixel and blanking cycles")
    check_output_bus(model.output_bus)

    # A code register that keeps the last pixel's codes through blanking
    def keeps_codes():
        data = 0

        def bus(pixel):
            nonlocal data
            if pixel is None:
                return 0, 0, 0, data
            data = model.output_bus(pixel)[3]
            return model.output_bus(pixel)

        return bus

    with pytest.raises(AssertionError, match="without a pixel drives sof 0, eol 0, data [0-9A-F]*[1-9A-F]"):
        check_output_bus(keeps_codes())


def compare_trees(expected, actual):
    names = sorted(os.listdir(expected))
    assert names == sorted(os.listdir(actual)), f"files differ in {expected}"
    for name in names:
        left, right = os.path.join(expected, name), os.path.join(actual, name)
        if os.path.isdir(left):
            compare_trees(left, right)
        else:
            assert filecmp.cmp(left, right, shallow=False), f"{right} differs from {left}"


@pytest.fixture
def work_dir(request):
    path = os.path.join(BUILD, request.node.name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def test_committed_cases_are_current(work_dir):
    print("regenerating the testbench vectors")
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "gen_cases.py"), "--out", str(work_dir)],
                   check=True, stdout=subprocess.DEVNULL)
    committed = os.path.join(ROOT, "tests", "cases")
    generated = [name for name in os.listdir(work_dir)]
    for name in generated:
        compare_trees(os.path.join(committed, name), os.path.join(work_dir, name))

    # Change one expected code and see the comparison fail
    path = os.path.join(work_dir, "smoke", "frame0_exp.hex")
    with open(path) as handle:
        lines = handle.readlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:010X}\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    with pytest.raises(AssertionError):
        compare_trees(os.path.join(committed, "smoke"), os.path.join(work_dir, "smoke"))


def test_committed_tables_are_current(work_dir):
    package = os.path.join(work_dir, "margay_tables_pkg.sv")
    document = os.path.join(work_dir, "constant_tables.rst")
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_tables.py"),
                    "--package", str(package), "--doc", str(document)], check=True, stdout=subprocess.DEVNULL)
    assert filecmp.cmp(package, os.path.join(ROOT, "rtl", "margay_tables_pkg.sv"), shallow=False)
    assert filecmp.cmp(document, os.path.join(ROOT, "doc", "constant_tables.rst"), shallow=False)


def test_generator_checks_fail_on_weak_tables(work_dir):
    print("extremes case with realistic tables in place of the edge tables")
    realistic = gen_cases.realistic_tables(gen_cases.TONE_A, gen_cases.fit_pq_least_squares)
    with pytest.raises(SystemExit, match="misses: G low, G high"):
        gen_cases.build_case(gen_cases.case_extremes([realistic] * 3), work_dir, 16)
    with pytest.raises(SystemExit, match="PQ table error"):
        gen_cases.report_pq_accuracy(realistic, 16, 0.5)
    shifted = model.Tables(realistic.curve_even, realistic.curve_odd,
                           realistic.pq[0][1:] + realistic.pq[0][:1], realistic.pq[1], realistic.pq[2])
    with pytest.raises(SystemExit, match="PQ table error"):
        gen_cases.report_pq_accuracy(shifted, 16, 4.0)


# Blanking and core access timing

def last_frame(height=2, width=3, start=100):
    timeline = model.BlankingTimeline(height)
    edge = start
    for line in range(height):
        for x in range(width):
            timeline.capture(edge, sof=(line == 0 and x == 0), eol=(x == width - 1))
            edge += 1
    return timeline, edge - 1


def test_vblank_starts_25_cycles_after_the_last_capture():
    timeline, last = last_frame()
    levels = [timeline.vblank(last + k) for k in range(40)]
    assert levels.index(True) == model.VBLANK_DELAY
    assert all(levels[model.VBLANK_DELAY:])


def test_vblank_after_an_extra_line():
    timeline, last = last_frame()
    extra = last + 100
    timeline.capture(extra, eol=True)
    assert timeline.vblank(extra - 1)
    assert not timeline.vblank(extra)
    assert not timeline.vblank(extra + model.VBLANK_DELAY - 1)
    assert timeline.vblank(extra + model.VBLANK_DELAY)


def test_no_vblank_inside_a_frame():
    timeline, last = last_frame(height=3)
    timeline.captures.pop(last)
    assert not any(timeline.vblank(last + k) for k in range(100))


def test_map_ready_follows_one_cycle_late():
    timeline, last = last_frame()
    assert not timeline.map_ready(last + model.MAP_READY_DELAY - 1)
    assert timeline.map_ready(last + model.MAP_READY_DELAY)
    assert timeline.beat_edge(last) == last + model.MAP_READY_DELAY + 1
    assert timeline.beat_edge(last + 40) == last + 40


def test_table_access_window():
    timeline, last = last_frame()
    first_open = model.VBLANK_DELAY - model.ACCESS_DECISION_DELAY
    assert timeline.table_access(last + first_open - 1) == "SLVERR"
    assert timeline.table_access(last + first_open) == "OKAY"
    assert timeline.table_write_edge(last + first_open) == last + 28


def test_table_access_at_the_end_of_blanking():
    timeline, last = last_frame()
    sof = last + 200
    timeline.capture(sof, sof=True)
    decided = [timeline.table_access(sof - model.ACCESS_DECISION_DELAY - k) for k in range(4)]
    assert decided == ["SLVERR", "SLVERR", "OKAY", "OKAY"]


def test_status_clear_meets_an_event():
    assert model.status_clear_keeps(12, 10)
    assert not model.status_clear_keeps(11, 10)


def test_map_ready_falls_one_cycle_after_a_capture():
    timeline, last = last_frame()
    extra = last + 100
    timeline.capture(extra, eol=True)
    assert timeline.map_ready(extra)
    assert not timeline.map_ready(extra + 1)
    assert timeline.beat_edge(extra + 1) == extra + 1
    assert timeline.beat_edge(extra + 2) == extra + model.MAP_READY_DELAY + 1


# MAP_STALE to the cycle

def frame_edges(timeline, first, blanking=None, height=2, width=3):
    """Capture a frame from edge first on; return the edge of its last capture."""
    edge = first
    for line in range(height):
        for x in range(width):
            timeline.capture(edge, sof=(line == 0 and x == 0))
            if blanking is not None:
                blanking.capture(edge, sof=(line == 0 and x == 0), eol=(x == width - 1))
            edge += 1
    return edge - 1


def check_map_stale(timeline_class):
    read = model.MAP_READ_STAGE

    # A whole map, then no map, then a map cut by its sof
    stale = timeline_class()
    blanking = model.BlankingTimeline(2)
    last = frame_edges(stale, 100, blanking)
    first_beat = blanking.beat_edge(last)
    stale.transfer(first_beat)
    stale.transfer(first_beat + 1)
    first = first_beat + 40
    last = frame_edges(stale, first)
    second = last + 60
    last = frame_edges(stale, second)
    cut = last + 60
    stale.transfer(cut - 1)
    frame_edges(stale, cut)
    bits, events, writes = stale.run(cut + 40)
    assert writes == [first_beat, first_beat + 1, cut - 1], f"beats written in cycles {writes}"
    assert events == [100 + read, second + read], f"MAP_STALE events in cycles {events}"
    assert not bits[100 + read] and bits[100 + read + 1], "the bit does not rise at the edge after the event"

    # One beat at the edge after the sof's capture counts for that frame alone
    stale = timeline_class()
    blanking = model.BlankingTimeline(2)
    last = frame_edges(stale, 100, blanking)
    sof = last + 60
    frame_edges(stale, sof, blanking)
    assert blanking.beat_edge(sof + 1) == sof + 1, "no beat can be transferred at the edge after the capture"
    assert blanking.beat_edge(sof + 2) > sof + 2 + model.VBLANK_DELAY, "a beat at the second edge after the capture"
    stale.transfer(sof + 1)
    next_sof = sof + 200
    frame_edges(stale, next_sof)
    _, events, _ = stale.run(next_sof + 10)
    assert events == [100 + read, next_sof + read], f"a beat at edge c + 1 gives events {events}"

    # A beat past the end of its map is not written
    stale = timeline_class()
    stale.transfer(50, written=False)
    frame_edges(stale, 100)
    assert stale.run(110)[1] == [100 + read], "a beat past the end counts"

    # A core reset counts as no map, even just after a whole map
    for beat_after in (False, True):
        stale = timeline_class()
        stale.transfer(40)
        stale.transfer(41)
        stale.core_reset(50, 65)
        if beat_after:
            stale.transfer(66)
        frame_edges(stale, 100)
        events = stale.run(110)[1]
        assert events == ([] if beat_after else [100 + read]), \
            f"a core reset after a map, beat after it {beat_after}: events {events}"

    # A core reset during the event clears the bit
    stale = timeline_class()
    frame_edges(stale, 100)
    stale.core_reset(100 + read + 1, 100 + read + 16)
    bits = stale.run(140)[0]
    assert not any(bits), "a core reset keeps MAP_STALE"

    # A beat that a pixel read holds in the buffer waits past the read
    stale = timeline_class()
    stale.capture(98)
    stale.capture(99)
    stale.capture(100, sof=True)
    stale.transfer(100)
    bits, events, writes = stale.run(110)
    assert writes == [100 + read + 1] and events == [100 + read], \
        f"a beat held by pixel reads: writes {writes}, events {events}"

    # A clear decided in cycle d against the event at d - 2 to d + 2
    for shift in range(-2, 3):
        stale = timeline_class()
        frame_edges(stale, 100)
        event = 100 + read
        decision = event - shift
        stale.clear(decision)
        bits = stale.run(event + 10)[0]
        assert bits[event + 10] == (shift >= 0), f"a clear at d against the event at d{shift:+d}"

    # A read decided in cycle d returns the events up to d - 1
    stale = timeline_class()
    frame_edges(stale, 100)
    event = 100 + read
    reads = [stale.read(event + shift) for shift in range(-2, 3)]
    assert reads == [False, False, False, True, True], f"reads around the event give {reads}"


def test_map_stale_cycles():
    check_map_stale(model.MapStaleTimeline)


def test_map_stale_cycles_fail_on_a_late_count():
    # A beat counted for the frame after its write
    class LateCount(model.MapStaleTimeline):
        def transfer(self, edge, written=True):
            super().transfer(edge + model.MAP_READ_STAGE, written)

    with pytest.raises(AssertionError, match="beat"):
        check_map_stale(LateCount)


def test_map_stale_cycles_fail_when_a_reset_keeps_the_count():
    class ResetKeepsCount(model.MapStaleTimeline):
        def core_reset(self, first_edge, last_edge):
            pass

    with pytest.raises(AssertionError, match="core reset"):
        check_map_stale(ResetKeepsCount)


def test_map_stale_cycles_fail_when_a_clear_wins():
    class ClearWins(model.MapStaleTimeline):
        def run(self, last_cycle):
            bits, events, writes = super().run(last_cycle)
            for cycle in self.clears:
                if cycle in events:
                    bits[cycle + 1:] = [False] * (len(bits) - cycle - 1)
            return bits, events, writes

    with pytest.raises(AssertionError, match="clear at d"):
        check_map_stale(ClearWins)
