import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import jialing_hdr_model as model  # noqa: E402
from jialing_hdr_model import Settings  # noqa: E402

PATTERNS = ((0, 0), (0, 1), (1, 0), (1, 1))


def tag(pattern, first_short, y, x):
    phase = (y >> 1) + ((x >> 1) if pattern else 0)
    return (phase & 1) ^ first_short


def identity_frame(height, width):
    return np.arange(height * width, dtype=np.int64).reshape(height, width)


# SCALAR REFERENCE

def scalar_reconstruct(frame, settings, table, num_directions):
    height, width = len(frame), len(frame[0])
    ratio = settings.ratio
    vectors = model.candidates(settings.pattern, num_directions)

    def value(y, x):
        if y < 0:
            y += 4
        elif y > height - 1:
            y -= 4
        if x < 0:
            x %= 4
        elif x > width - 1:
            x = width - 4 + x % 4
        return int(frame[y][x])

    def gained(v):
        return (v * ratio) >> 8

    def lane(y, x):
        centre = value(y, x)
        short = tag(settings.pattern, settings.first_short, y, x)
        costs, means = [], []
        for dy, dx in vectors:
            cost = sum(abs(value(y + ky - dy, x + kx - dx) - value(y + ky + dy, x + kx + dx))
                       for ky, kx in model.COST_LINES)
            mean = (value(y - dy, x - dx) + value(y + dy, x + dx) + 1) >> 1
            if short:
                long_value, difference = mean, mean - gained(centre)
            else:
                long_value, difference = centre, gained(mean) - centre
            if long_value < settings.sat_level and abs(difference) > settings.cons_threshold:
                cost += settings.cons_penalty
            costs.append(cost)
            means.append(mean)
        best = min(range(len(costs)), key=lambda i: (costs[i], i))
        keep = [c <= costs[best] + settings.hyst for c in costs]
        return centre, short, means, best, keep

    def merged(long_value, short_value, short):
        if long_value >= settings.sat_level:
            return (short_value * ratio) >> 4, settings.conf_saturated
        limit = (settings.noise_long[long_value >> 8]
                 + settings.noise_short[short_value >> 8])
        if abs(long_value - gained(short_value)) > limit:
            own = (short_value * ratio) >> 4 if short else long_value << 4
            return own, settings.conf_motion
        a, b = long_value >> 7, short_value >> 7
        fl = 0 if a == 31 else long_value & 127
        fs = 0 if b == 31 else short_value & 127
        a1, b1 = min(a + 1, 31), min(b + 1, 31)
        out = []
        for shift, width_mask in ((12, 0xFFFFF), (0, 0xFFF)):
            t = [[(int(table[i][j]) >> shift) & width_mask for j in (b, b1)] for i in (a, a1)]
            total = ((128 - fl) * (128 - fs) * t[0][0] + fl * (128 - fs) * t[1][0]
                     + (128 - fl) * fs * t[0][1] + fl * fs * t[1][1] + 8192)
            out.append(total >> 14)
        return out[0], out[1]

    radiance = [[0] * width for _ in range(height)]
    confidence = [[0] * width for _ in range(height)]
    for y in range(height):
        previous = None
        for pair in range(width // 2):
            lanes = [lane(y, 2 * pair), lane(y, 2 * pair + 1)]
            _, _, _, best0, keep0 = lanes[0]
            choice0 = previous if previous is not None and keep0[previous] else best0
            _, _, _, best1, keep1 = lanes[1]
            choice1 = choice0 if keep1[choice0] else best1
            previous = choice1
            for offset, choice in ((0, choice0), (1, choice1)):
                centre, short, means, _, _ = lanes[offset]
                missing = means[choice]
                long_value, short_value = (missing, centre) if short else (centre, missing)
                r, c = merged(long_value, short_value, short)
                radiance[y][2 * pair + offset] = r
                confidence[y][2 * pair + offset] = c
    return np.array(radiance), np.array(confidence)


@pytest.mark.parametrize("num_directions", [4, 5, 8, 11, 12])
@pytest.mark.parametrize("pattern,first_short", PATTERNS)
def test_scalar_reference(num_directions, pattern, first_short):
    rng = np.random.default_rng(num_directions * 10 + pattern * 2 + first_short)
    height, width = 6, 48
    smooth = np.linspace(200, 3900, width)[None, :] + np.zeros((height, 1))
    frame = np.where(rng.random((height, width)) < 0.5, smooth,
                     rng.integers(0, 4096, (height, width))).astype(np.int64)
    settings = Settings(enable=1, pattern=pattern, first_short=first_short, width=width,
                        height=height, ratio=int(rng.integers(0x100, 0x1001)),
                        sat_level=3500, hyst=300, cons_threshold=900, cons_penalty=700,
                        conf_saturated=0x123, conf_motion=0x456,
                        noise_long=tuple(int(v) for v in rng.integers(0, 2000, 16)),
                        noise_short=tuple(int(v) for v in rng.integers(0, 8000, 16)))
    table = rng.integers(0, 1 << 32, (32, 32), dtype=np.uint64).astype(np.int64)
    result = model.reconstruct(frame, settings, table, num_directions, detail=True)
    radiance, confidence = scalar_reconstruct(frame.tolist(), settings, table.tolist(),
                                              num_directions)
    assert np.array_equal(result.radiance, radiance)
    assert np.array_equal(result.confidence, confidence)
    # every path of the merge is taken
    assert result.detail["saturated"].any() and result.detail["motion"].any()
    assert (~result.detail["saturated"] & ~result.detail["motion"]).any()
    assert (result.detail["choice"] != result.detail["argmin"]).any()


# R1: RAW TABLE INDEX

def ramp_frame(settings):
    rows = np.arange(settings.height)[:, None]
    columns = np.arange(settings.width)[None, :]
    tags = model.exposure_tags(settings.pattern, settings.first_short, rows, columns)
    frame = np.zeros((settings.height, settings.width), dtype=np.int64)
    shorts = np.nonzero(tags == 1)
    longs = np.nonzero(tags == 0)
    frame[shorts] = np.linspace(0, 4095, len(shorts[0])).round().astype(np.int64)
    frame[longs] = np.linspace(4095, 0, len(longs[0])).round().astype(np.int64)
    return frame


@pytest.mark.parametrize("ratio", [0x100, 0x400, 0x1000])
@pytest.mark.parametrize("pattern", [0, 1])
def test_ratio_indexing(ratio, pattern):
    settings = Settings(enable=1, pattern=pattern, width=128, height=8, ratio=ratio,
                        sat_level=0xFFF)
    rng = np.random.default_rng(ratio + pattern)
    table = rng.integers(0, 1 << 32, (32, 32), dtype=np.uint64).astype(np.int64)
    frame = ramp_frame(settings)
    detail = model.reconstruct(frame, settings, table, 8, detail=True).detail
    a, b, _, _ = detail["table_index"]
    short_centre = detail["centre_short"]

    assert np.array_equal(b, detail["short"] >> 7)
    assert np.array_equal(a, detail["long"] >> 7)
    assert set(b[short_centre].ravel()) == set(range(32))
    assert set(a[~short_centre].ravel()) == set(range(32))
    assert a.max() <= 31 and b.max() <= 31
    assert np.array_equal(detail["short"][short_centre], frame[short_centre])

    # the table pixels match an independent lookup on raw values
    radiance = model.reconstruct(frame, settings, table, 8).radiance
    for y, x in zip(*np.nonzero(~detail["saturated"])):
        long_value, short_value = int(detail["long"][y, x]), int(detail["short"][y, x])
        la, sb = long_value >> 7, short_value >> 7
        fl = 0 if la == 31 else long_value & 127
        fs = 0 if sb == 31 else short_value & 127
        corners = [[int(table[min(la + i, 31), min(sb + j, 31)]) >> 12 for j in (0, 1)]
                   for i in (0, 1)]
        expected = ((128 - fl) * (128 - fs) * corners[0][0] + fl * (128 - fs) * corners[1][0]
                    + (128 - fl) * fs * corners[0][1] + fl * fs * corners[1][1] + 8192) >> 14
        assert radiance[y, x] == expected


# R5: EDGE TAPS

@pytest.mark.parametrize("num_directions", [4, 8, 12])
@pytest.mark.parametrize("pattern,first_short", PATTERNS)
def test_edge_taps(num_directions, pattern, first_short):
    height, width = 8, 32
    rx = model.reach(num_directions)
    frame = identity_frame(height, width)
    padded = model.extended_frame(frame, rx)
    border_rows = list(range(4)) + list(range(height - 4, height))
    border_columns = list(range(4)) + list(range(width - 4, width))
    centres = [(y, x) for y in range(height) for x in range(width)
               if y in border_rows or x in border_columns]
    offsets = [(ky + sign * dy, kx + sign * dx)
               for dy, dx in model.candidates(pattern, num_directions)
               for ky, kx in model.COST_LINES for sign in (-1, 1)]
    checked = 0
    for y, x in centres:
        for oy, ox in offsets:
            ty, tx = y + oy, x + ox
            read = int(padded[ty + model.ROW_REACH, tx + rx])
            read_row, read_column = divmod(read, width)
            assert (read_row & 1, read_column & 1) == (ty & 1, tx & 1), (y, x, ty, tx)
            assert (tag(pattern, first_short, read_row, read_column)
                    == tag(pattern, first_short, ty, tx))
            assert (read_row - ty) % 4 == 0 and (read_column - tx) % 4 == 0
            if 0 <= ty < height and 0 <= tx < width:
                assert (read_row, read_column) == (ty, tx)
            checked += 1
    assert checked > 1000

    # the costs use exactly these taps
    settings = Settings(enable=1, pattern=pattern, first_short=first_short, width=width,
                        height=height)
    costs = model.reconstruct(frame, settings, np.zeros((32, 32), np.int64), num_directions,
                              detail=True).detail["costs"]
    for y, x in centres:
        for i, (dy, dx) in enumerate(model.candidates(pattern, num_directions)):
            expected = 0
            for ky, kx in model.COST_LINES:
                first = padded[y + ky - dy + model.ROW_REACH, x + kx - dx + rx]
                second = padded[y + ky + dy + model.ROW_REACH, x + kx + dx + rx]
                expected += abs(int(first) - int(second))
            assert costs[i, y, x] == expected


# R6: CANDIDATE TAPS AND EDGES

@pytest.mark.parametrize("num_directions", [4, 8, 12])
@pytest.mark.parametrize("pattern,first_short", PATTERNS)
def test_candidate_taps(num_directions, pattern, first_short):
    vectors = model.candidates(pattern, num_directions)
    assert len(vectors) == num_directions
    assert len(set(vectors)) == num_directions
    for y in range(8):
        for x in range(8):
            centre = tag(pattern, first_short, y, x)
            for dy, dx in vectors:
                for sign in (-1, 1):
                    ty, tx = y + sign * dy, x + sign * dx
                    assert (ty - y) % 2 == 0 and (tx - x) % 2 == 0
                    assert tag(pattern, first_short, ty, tx) != centre
                for ky, kx in model.COST_LINES:
                    first = (y + ky - dy, x + kx - dx)
                    second = (y + ky + dy, x + kx + dx)
                    assert tag(pattern, first_short, *first) == tag(pattern, first_short, *second)


def edge_frame(settings, side_of):
    rows, columns = np.meshgrid(np.arange(settings.height), np.arange(settings.width),
                                indexing="ij")
    bright = side_of(rows, columns)
    gains = np.array([[0.6, 1.0], [1.0, 0.45]])[rows & 1, columns & 1]
    scene = np.where(bright, 3000.0, 500.0) * gains
    short = model.exposure_tags(settings.pattern, settings.first_short, rows, columns)
    exposure = np.where(short == 1, 256.0 / settings.ratio, 1.0)
    return np.floor(scene * exposure + 0.5).astype(np.int64), bright


EDGES = {
    "row pair, horizontal": (0, lambda y, x: y < 7),
    "zigzag, 45 degrees down": (1, lambda y, x: x - y < 44),
    "zigzag, 45 degrees up": (1, lambda y, x: x + y < 52),
    "row pair, 45 degrees": (0, lambda y, x: x + y < 52),
    "row pair, 72 degrees": (0, lambda y, x: x - 3 * y < 30),
    "zigzag, 27 degrees": (1, lambda y, x: x + 2 * y < 60),
}


@pytest.mark.parametrize("num_directions", [4, 8, 12])
@pytest.mark.parametrize("edge", sorted(EDGES))
@pytest.mark.parametrize("first_short", [0, 1])
def test_edge_reconstruction(num_directions, edge, first_short):
    pattern, side_of = EDGES[edge]
    settings = Settings(enable=1, pattern=pattern, first_short=first_short, width=96,
                        height=14, ratio=0x400, sat_level=0xFFF, hyst=0)
    frame, bright = edge_frame(settings, side_of)
    detail = model.reconstruct(frame, settings, np.zeros((32, 32), np.int64), num_directions,
                               detail=True).detail
    vectors = model.candidates(pattern, num_directions)
    rx = model.reach(num_directions)
    same_side = 0
    for y in range(3, settings.height - 3):
        for x in range(rx, settings.width - rx):
            short = detail["centre_short"][y, x]
            own = []
            for dy, dx in vectors:
                taps = [(y - dy, x - dx), (y + dy, x + dx)]
                if all(bright[t] == bright[y, x] for t in taps):
                    own.append(int(frame[taps[0]]))
            missing = detail["missing"][y, x]
            sides = {bright[y + sign * dy, x + sign * dx]
                     for dy, dx in vectors for sign in (-1, 1)}
            if own:
                # a candidate on the pixel's own side exists, so its value is taken
                assert missing == own[0], (y, x, short)
                same_side += 1
            else:
                assert len(sides) == 2
    assert same_side > 100


# R10: LATENCY

def stream_frame(words, frame, hblanks):
    starts = []
    for y, row in enumerate(frame):
        starts.append(len(words))
        for pair in range(len(row) // 2):
            data = int(row[2 * pair]) | (int(row[2 * pair + 1]) << 12)
            words.append(model.stream_word(1, data, int(y == 0 and pair == 0), int(pair == 0)))
        if y < len(frame) - 1:
            words.extend([0] * hblanks[y])
    return starts


@pytest.mark.parametrize("num_directions", [4, 8, 12])
def test_latency(num_directions):
    width, height = 64, 8
    half, internal = width // 2, model.reach(num_directions) // 2
    rng = np.random.default_rng(num_directions)
    settings = Settings(enable=1, width=width, height=height, ratio=0x400)
    hdr = model.JialingHdr(num_directions)
    operations = [model.Operation(0, model.WRITE, address, value)
                  for address, value in settings.register_writes()]
    operations.append(model.Operation(0, model.WRITE, model.UPDATE, 1))

    words = [0] * 10
    frames = []
    for hblanks in ([internal] * height, rng.integers(100, 601, height).tolist(),
                    [internal] + rng.integers(internal, 900, height).tolist()):
        frame = rng.integers(0, 4096, (height, width))
        starts = stream_frame(words, frame, hblanks)
        period = starts[-1] - starts[-2]
        flush = [starts[-1] + k * period for k in (1, 2, 3)]
        frames.append(starts + flush)
        words.extend([0] * (3 * period + half + internal + 27 + 4000))
    result = hdr.run(words, operations)

    delay = internal + 27
    assert model.output_delay(num_directions) == delay
    assert len(result.beats) == len(frames) * height * half
    for beat in result.beats:
        starts = frames[beat.frame]
        entered = starts[beat.row] + beat.pair
        expected = starts[beat.row + 3] - starts[beat.row] + delay
        assert beat.input_cycle == entered
        assert beat.cycle - entered == expected
        assert beat.latency == expected
    for first, second in zip(result.beats, result.beats[1:]):
        if second.pair:
            assert second.cycle == first.cycle + 1
    done = [cycle for cycle, kind, _ in result.events if kind == "frame_done"]
    assert done == [starts[-1] + half + internal - 1 + 27 for starts in frames]
    assert result.irq_status & model.IRQ_FRAME_DONE
    assert not result.irq_status & 0x3E


# ROUNDING AND CORNERS

def flat_table(radiance, confidence):
    return (np.asarray(radiance, dtype=np.int64) << 12) | np.asarray(confidence, dtype=np.int64)


def test_rounding():
    # bilinear halves round up, just below rounds down
    radiance = np.zeros((32, 32), dtype=np.int64)
    radiance[1, 0] = 1
    table = flat_table(radiance, radiance)
    values, confidences, _ = model.table_lookup(np.array([64, 63, 65]), np.array([0, 0, 0]),
                                                table)
    assert values.tolist() == [1, 0, 1]
    assert confidences.tolist() == [1, 0, 1]
    radiance[0, 1] = 3
    radiance[1, 1] = 5
    values, _, _ = model.table_lookup(np.array([32]), np.array([96]), flat_table(radiance, 0))
    exact = (96 * 32 * 0 + 32 * 32 * 1 + 96 * 96 * 3 + 32 * 96 * 5) / 16384
    assert values[0] == int(exact + 0.5)

    # full-scale entries stay in their fields
    table = flat_table(np.full((32, 32), 0xFFFFF), np.full((32, 32), 0xFFF))
    values, confidences, _ = model.table_lookup(np.array([100, 4095]), np.array([4000, 77]),
                                                table)
    assert values.tolist() == [0xFFFFF, 0xFFFFF] and confidences.tolist() == [0xFFF, 0xFFF]

    # gain and fallbacks truncate
    assert model.gain(np.int64(3), 0x155) == 3
    settings = Settings(ratio=0x155, sat_level=100, conf_saturated=7)
    values, confidences, _ = model.merge(np.array([150]), np.array([3]), np.array([False]),
                                         settings, table)
    assert values.tolist() == [(3 * 0x155) >> 4] and confidences.tolist() == [7]

    # candidate mean rounds half up
    frame = np.zeros((8, 16), dtype=np.int64)
    means = []
    for upper, lower in ((1, 2), (1, 4), (7, 7)):
        frame[2, 6], frame[6, 6] = upper, lower
        detail = model.reconstruct(frame, Settings(width=16, height=8), table, 4,
                                   detail=True).detail
        means.append(int(detail["interpolated"][0, 4, 6]))
    assert means == [2, 3, 7]


def test_corner():
    rng = np.random.default_rng(31)
    radiance = rng.integers(0, 1 << 20, (32, 32))
    confidence = rng.integers(0, 1 << 12, (32, 32))
    table = flat_table(radiance, confidence)

    def lookup(long_value, short_value):
        values, confidences, index = model.table_lookup(np.array([long_value]),
                                                        np.array([short_value]), table)
        return int(values[0]), int(confidences[0]), [int(v[0]) for v in index]

    def along_b(a, short_value, field):
        b, fs = short_value >> 7, short_value & 127
        if b == 31:
            return int(field[a, 31])
        return ((128 * (128 - fs) * int(field[a, b]) + 128 * fs * int(field[a, b + 1])
                 + 8192) >> 14)

    for long_value in (3968, 4000, 4095):
        for short_value in (0, 700, 3967, 3968, 4095):
            value, conf, index = lookup(long_value, short_value)
            assert index[0] == 31 and index[2] == 0
            assert value == along_b(31, short_value, radiance)
            assert conf == along_b(31, short_value, confidence)
    value, _, index = lookup(4095, 4095)
    assert index == [31, 31, 0, 0] and value == radiance[31, 31]

    # one step below the corner still interpolates towards index 31
    value, _, index = lookup(3967, 0)
    assert index == [30, 0, 127, 0]
    assert value == (1 * 128 * int(radiance[30, 0]) + 127 * 128 * int(radiance[31, 0])
                     + 8192) >> 14


def test_consistency():
    frame = np.where((np.arange(8)[:, None] >> 1) & 1, 200, 1000) + np.zeros((1, 16), np.int64)
    table = np.zeros((32, 32), np.int64)
    flagged = []
    for threshold, sat_level in ((200, 0xFFF), (199, 0xFFF), (199, 1000), (199, 1001)):
        settings = Settings(width=16, height=8, ratio=0x400, cons_threshold=threshold,
                            cons_penalty=50, sat_level=sat_level)
        detail = model.reconstruct(frame, settings, table, 8, detail=True).detail
        inconsistent = detail["inconsistent"]
        assert inconsistent.all() or not inconsistent.any()
        assert np.array_equal(detail["penalised"], detail["costs"] + 50 * inconsistent)
        flagged.append(bool(inconsistent.all()))
    assert flagged == [False, True, False, True]


def test_choice_rules():
    argmin = np.array([[2, 1, 0, 3, 3, 3]])
    keep = np.zeros((4, 1, 6), dtype=bool)
    keep[2, 0, 1] = True      # lane 1 of pair 0 keeps lane 0's choice
    keep[2, 0, 2] = True      # pair 1 lane 0 holds the left choice
    keep[3, 0, 5] = True
    choice = model.hysteresis(argmin, keep)
    assert choice.tolist() == [[2, 2, 2, 3, 3, 3]]

    # ties go to the lowest index; keep compares with <=
    frame = np.full((8, 32), 1000, dtype=np.int64)
    settings = Settings(width=32, height=8, hyst=0, ratio=0x100, cons_threshold=0xFFFF)
    detail = model.reconstruct(frame, settings, np.zeros((32, 32), np.int64), 8,
                               detail=True).detail
    assert (detail["argmin"] == 0).all() and detail["keep"].all()


# STREAM, ERRORS AND REGISTERS

def configured(width=32, height=6, **fields):
    settings = Settings(enable=1, width=width, height=height, **fields)
    operations = [model.Operation(0, model.WRITE, address, value)
                  for address, value in settings.register_writes()]
    operations.append(model.Operation(0, model.WRITE, model.UPDATE, 1))
    return settings, operations


def good_frame(words, width, height, hblank):
    return stream_frame(words, np.ones((height, width), dtype=np.int64), [hblank] * height)


def test_line_errors():
    width, height, hblank = 32, 6, 9
    half = width // 2
    settings, operations = configured(width, height)
    cases = {}
    for error in ("gap", "line_start", "extra", "hblank", "frame_short", "flush"):
        words = [0] * 10
        starts = good_frame(words, width, height, hblank)
        line = starts[3]
        if error == "gap":
            words[line + 12] = 0
            expect, cut = "LINE_SHORT", line + 12
        elif error == "line_start":
            words[line + 12] |= model.LINE_START_BIT
            expect, cut = "LINE_SHORT", line + 12
        elif error == "extra":
            words[line + half] = model.stream_word(1, 5)
            expect, cut = "LINE_LONG", line + half
        elif error == "hblank":
            starts = starts[:4]
            del words[starts[3] + half + 3:]
            stream_frame(words, np.ones((2, width), dtype=np.int64), [hblank] * 2)
            words[starts[3] + half + 3] &= ~model.FRAME_START_BIT
            words[starts[3] + half + 3] |= model.LINE_START_BIT
            expect, cut = "HBLANK_SHORT", starts[3] + half + 3
        elif error == "frame_short":
            words[starts[4]] |= model.FRAME_START_BIT
            expect, cut = "FRAME_SHORT", starts[4]
        else:
            period = starts[-1] - starts[-2]
            cut = starts[-1] + period + 10
            words.extend([0] * (cut - len(words)))
            words.append(model.stream_word(1, 0, frame_start=1))
            expect = "FRAME_EARLY"
        words.extend([0] * 400)
        result = model.JialingHdr(8).run(words, operations)
        cases[error] = (result, expect, cut)

    for error, (result, expect, cut) in cases.items():
        frame = result.frames[0]
        assert frame.error == expect, error
        assert frame.error_cycle == cut, error
        assert result.irq_status & model.ERROR_BITS[expect], error
        last = max(min(start + half + 7 - 1, cut - 1) for start in frame.line_starts
                   if start < cut)
        assert frame.done == last + 27, error
        for beat in result.beats:
            trigger = frame.line_starts[beat.row + 3] + beat.pair + 7
            assert trigger < cut, error
        expected_beats = sum(max(0, min(half, min(half + 7, cut - start) - 7))
                             for start in frame.line_starts[3:] if start < cut)
        assert len(result.beats) == expected_beats, error


def test_frame_start_rules():
    width, height, hblank = 32, 6, 9
    settings, operations = configured(width, height)
    words = [0] * 10
    starts = good_frame(words, width, height, hblank)
    done = starts[-1] + 3 * (starts[-1] - starts[-2]) + 16 + 7 + 26
    words.extend([0] * (done - len(words) - 5))
    early = len(words)
    good_frame(words, width, height, hblank)          # 5 cycles before frame done: dropped
    words.extend([0] * (done + 300 - len(words)))
    on_time = len(words)
    good_frame(words, width, height, hblank)
    words.extend([0] * 600)
    result = model.JialingHdr(8).run(words, operations)
    assert [frame.start for frame in result.frames] == [starts[0], on_time]
    assert result.frames[0].done == done
    assert (early, "error", "FRAME_EARLY") in result.events
    assert len(result.beats) == 2 * height * width // 2

    # disabled core ignores frames; a request taken at a frame start enables the next
    words = [0] * 10
    good_frame(words, width, height, hblank)
    words.extend([0] * 300)
    later = len(words)
    good_frame(words, width, height, hblank)
    words.extend([0] * 600)
    late_update = [model.Operation(0, model.WRITE, model.CTRL, 0)] + operations[:-1]
    late_update.append(model.Operation(later - 100, model.WRITE, model.UPDATE, 1))
    result = model.JialingHdr(8).run(words, late_update)
    assert [frame.start for frame in result.frames] == [later]


def test_registers():
    hdr = model.JialingHdr(12)
    assert hdr.read(model.ID) == (model.OKAY, 0x4A48010C)
    assert hdr.write(model.ID, 1) == model.SLVERR
    assert hdr.write(model.STATUS, 1) == model.SLVERR
    assert hdr.read(0x038) == (model.SLVERR, 0)
    assert hdr.write(0x2000, 1) == model.SLVERR
    for address, value in ((model.WIDTH, 6), (model.WIDTH, 8194), (model.WIDTH, 10),
                           (model.HEIGHT, 3), (model.RATIO, 0xFF), (model.RATIO, 0x1001)):
        assert hdr.write(address, value) == model.SLVERR, (address, value)
    assert hdr.read(model.WIDTH) == (model.OKAY, 0x2000)
    assert hdr.write(model.WIDTH, 8192) == model.OKAY
    assert hdr.write(model.HEIGHT, 4) == model.OKAY
    assert hdr.write(model.CONF, 0xFFFFFFFF) == model.OKAY
    assert hdr.read(model.CONF) == (model.OKAY, 0x0FFF0FFF)
    assert hdr.write(model.UPDATE, 0) == model.OKAY
    assert hdr.read(model.UPDATE) == (model.OKAY, 0)
    assert hdr.write(model.UPDATE, 1) == model.OKAY
    assert hdr.write(model.HYST, 5) == model.SLVERR
    assert hdr.write(model.NOISE_SHORT + 60, 5) == model.SLVERR
    assert hdr.write(model.IRQ_ENABLE, 0x1FF) == model.OKAY
    assert hdr.read(model.IRQ_ENABLE) == (model.OKAY, 0xFF)
    assert hdr.read(model.UPDATE) == (model.OKAY, 1)
    assert hdr.read(model.HYST) == (model.OKAY, 0)
    hdr.irq_status = 0x7F
    assert hdr.write(model.IRQ_STATUS, 0x05) == model.OKAY
    assert hdr.read(model.IRQ_STATUS) == (model.OKAY, 0x7A)

    # table writes need the window and a full strobe
    assert hdr.write(model.TABLE + 4 * 33, 0xDEADBEEF) == model.OKAY
    assert hdr.read(model.TABLE + 4 * 33) == (model.OKAY, 0xDEADBEEF)
    assert hdr.write(model.TABLE + 4 * 33, 1, strobe=0x7) == model.SLVERR
    hdr.frame = "running"
    assert hdr.write(model.TABLE + 4 * 34, 1) == model.SLVERR
    assert hdr.read(model.TABLE + 4 * 33) == (model.OKAY, 0xDEADBEEF)
    assert hdr.read(model.STATUS)[1] & 0x5 == 0x4
    assert int(hdr.table[1, 2]) == 0


def test_update_takes_at_idle_frame_start():
    width, height, hblank = 32, 6, 9
    settings, operations = configured(width, height, ratio=0x100)
    words = [0] * 10
    first = good_frame(words, width, height, hblank)
    words.extend([0] * 400)
    second = good_frame(words, width, height, hblank)
    words.extend([0] * 600)
    mid_first = first[2]
    operations += [
        model.Operation(mid_first, model.WRITE, model.RATIO, 0x800),
        model.Operation(mid_first + 1, model.WRITE, model.UPDATE, 1),
        model.Operation(mid_first + 2, model.WRITE, model.RATIO, 0x200),
        model.Operation(mid_first + 3, model.READ, model.UPDATE),
        model.Operation(second[2], model.READ, model.UPDATE),
        model.Operation(second[2] + 1, model.READ, model.RATIO),
    ]
    result = model.JialingHdr(8).run(words, operations)
    assert [frame.settings.ratio for frame in result.frames] == [0x100, 0x800]
    assert result.responses[-4:] == [(model.SLVERR, 0), (model.OKAY, 1), (model.OKAY, 0),
                                     (model.OKAY, 0x800)]
    assert result.irq_status & model.IRQ_UPDATE_DONE
