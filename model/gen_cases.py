import argparse
import math
import sys
import tempfile
import time
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import jialing_hdr_model as model  # noqa: E402
from jialing_hdr_model import Operation, Settings  # noqa: E402

NUM_DIRECTIONS = 7
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LEAD_IN = 16              # idle cycles before the first frame start
MARGIN = 64               # distance of AXI operations from frame events
TRANSFER = 40             # core cycles budgeted for one AXI transfer
FULL_SCALE = 4096.0
RX_HALF = model.reach(NUM_DIRECTIONS) // 2

# The cases use no library random generator and no transcendental function.
# Every value comes from integer arithmetic and correctly rounded float
# operations (+, -, *, /, sqrt, floor), so the files come out identical on any
# machine and numpy version.


# RANDOM NUMBERS

class SplitMix:
    GAMMA = 0x9E3779B97F4A7C15
    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def bits(self, shape):
        count = int(np.prod(shape))
        steps = np.arange(1, count + 1, dtype=np.uint64)
        with np.errstate(over="ignore"):
            z = np.uint64(self.state) + steps * np.uint64(self.GAMMA)
            z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
            z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
            z = z ^ (z >> np.uint64(31))
        self.state = (self.state + count * self.GAMMA) & self.MASK
        return z.reshape(shape)

    def uniform(self, shape):
        return (self.bits(shape) >> np.uint64(11)).astype(np.float64) * 2.0 ** -53

    def integers(self, low, high, shape):
        return low + (self.bits(shape) % np.uint64(high - low)).astype(np.int64)

    def normal(self, shape):
        total = self.uniform(shape) + self.uniform(shape) + self.uniform(shape) + self.uniform(shape)
        return (total - 2.0) * math.sqrt(3.0)


# CAMERA RESPONSE AND TABLES
# The response is (q^a / (q^a + 1))^c with a = 8 and c = 1/8: linear in the
# shadows, with a knee near full scale.

def power8(value):
    square = value * value
    fourth = square * square
    return fourth * fourth


def root8(value):
    return np.sqrt(np.sqrt(np.sqrt(value)))


def response(quantity):
    return quantity / root8(1.0 + power8(quantity))


def inverse_response(code):
    return code / root8(1.0 - power8(code))


def response_slope(code):
    rest = 1.0 - power8(code)
    return rest * root8(rest)


def round_half_up(value):
    return np.floor(value + 0.5).astype(np.int64)


def comparametric_table(ratio):
    # Comparametric table after "Comparametric HDR Imaging for Digital Eye
    # Glass, Wearable Cameras, and Sousveillance", section II. Each grid pair
    # gets the joint estimate of both exposures, each weighted by the squared
    # slope of its response (inverse variance for a fixed code noise).
    scale = ratio / 256.0
    grid = np.arange(model.TABLE_SIZE) * 128.0 / FULL_SCALE
    code_long = grid[:, None]
    code_short = grid[None, :]
    quantity_long = FULL_SCALE * inverse_response(code_long)
    quantity_short = scale * FULL_SCALE * inverse_response(code_short)
    slope_long = response_slope(code_long)
    slope_short = response_slope(code_short) / scale
    weight_long = slope_long * slope_long
    weight_short = slope_short * slope_short
    estimate = ((weight_long * quantity_long + weight_short * quantity_short)
                / (weight_long + weight_short))
    radiance = np.minimum(round_half_up(16.0 * estimate), (1 << 20) - 1)
    certainty = np.sqrt((weight_long + weight_short) / (1.0 + 1.0 / (scale * scale)))
    confidence = np.minimum(round_half_up(4095.0 * certainty), 4095)
    return (radiance << 12) | confidence


def random_table(seed):
    return (SplitMix(seed).bits((model.TABLE_SIZE, model.TABLE_SIZE))
            >> np.uint64(32)).astype(np.int64)


def noise_limits(ratio, sigmas, floor=16):
    scale = ratio / 256.0
    centres = np.arange(16) * 256.0 + 128.0
    spread = np.sqrt(4.0 + 0.25 * centres)
    long_limit = np.minimum(round_half_up(floor + sigmas * spread), 0xFFFF)
    short_limit = np.minimum(round_half_up(floor + sigmas * scale * spread), 0xFFFF)
    return tuple(int(v) for v in long_limit), tuple(int(v) for v in short_limit)


def natural_settings(width, height, ratio, pattern=0, first_short=0, sigmas=3.0):
    noise_long, noise_short = noise_limits(ratio, sigmas)
    return Settings(
        enable=1, pattern=pattern, first_short=first_short,
        width=width, height=height, ratio=ratio,
        sat_level=0xF00, hyst=24,
        cons_threshold=64 + 48 * ratio // 256, cons_penalty=384,
        conf_saturated=0x200, conf_motion=0x480,
        noise_long=noise_long, noise_short=noise_short,
    )


# SENSOR

BAYER_GAIN = np.array([[0.55, 1.0], [1.0, 0.42]])


def colour(scene):
    height, width = scene.shape
    rows = np.arange(height)[:, None] & 1
    columns = np.arange(width)[None, :] & 1
    return scene * BAYER_GAIN[rows, columns]


def sensor(radiance, rng, noise=1.0):
    code = FULL_SCALE * response(radiance / FULL_SCALE)
    sigma = np.sqrt(4.0 + 0.25 * code) * noise
    code = code + sigma * rng.normal(code.shape)
    return np.clip(round_half_up(code), 0, 4095)


def expose(scene_long, scene_short, settings, rng, noise=1.0):
    height, width = scene_long.shape
    tags = model.exposure_tags(settings.pattern, settings.first_short,
                               np.arange(height)[:, None], np.arange(width)[None, :])
    long_raw = sensor(colour(scene_long), rng, noise)
    short_raw = sensor(colour(scene_short) * (256.0 / settings.ratio), rng, noise)
    return np.where(tags == 1, short_raw, long_raw)


NUDGES = (0,) + tuple(sign * step for step in range(1, 129) for sign in (1, -1))


def distinct_beats(raw):
    # Each row gets distinct beat words, so a line-buffer word read one pair
    # off can never match by chance.
    raw = raw.copy()
    for row in raw:
        seen = set()
        for pair in range(len(row) // 2):
            for delta in NUDGES:
                even = min(max(int(row[2 * pair]) + delta, 0), 4095)
                word = even | (int(row[2 * pair + 1]) << 12)
                if word not in seen:
                    break
            else:
                raise RuntimeError("no free beat word")
            row[2 * pair] = even
            seen.add(word)
    return raw


# SCENES

def soft_step(distance, low, high, softness=0.75):
    t = np.clip(distance / (2.0 * softness) + 0.5, 0.0, 1.0)
    return low + (high - low) * t


def triangle(value, period):
    phase = np.mod(value, period) / period
    return np.abs(phase - 0.5) * 2.0


def bars(distance, period, low, high):
    inside = np.abs(np.mod(distance, period) - 0.5 * period) - 0.25 * period
    return soft_step(inside, high, low)


def smooth_noise(rng, shape, passes=2):
    field = rng.uniform(shape)
    for _ in range(passes):
        padded = np.pad(field, 1, mode="edge")
        field = (padded[1:-1, :-2] + padded[1:-1, 1:-1] + padded[1:-1, 2:]
                 + padded[:-2, 1:-1] + padded[2:, 1:-1]) / 5.0
    return field


def block_scene(kind, rows, columns, width, rng):
    """Long-exposure scene of one block, and the short one where it moves."""
    middle = 0.5 * width
    if kind == "ramp":
        scene = 40.0 + columns * (3600.0 / width)
    elif kind == "tilt":
        scene = 300.0 + 350.0 * rows + columns * (800.0 / width)
    elif kind.startswith("edge"):
        slope = float(kind[4:])
        scene = bars(columns - middle - slope * rows, max(24.0, 0.5 * width), 350.0, 2300.0)
    elif kind == "horizontal":
        scene = soft_step(rows - 3.5 + 0.0 * columns, 2400.0, 450.0)
    elif kind == "texture":
        scene = 700.0 + 1000.0 * rng.uniform(rows.shape)
    elif kind == "smooth":
        scene = 400.0 + 2600.0 * smooth_noise(rng, rows.shape)
    elif kind == "stripes":
        scene = 500.0 + 1500.0 * triangle(columns - rows, 8.0)
    elif kind == "stripes2":
        scene = 600.0 + 1400.0 * triangle(columns + 2.0 * rows, 12.0)
    elif kind == "stripes3":
        scene = 500.0 + 1200.0 * triangle(columns, 6.0)
    elif kind == "highlight":
        reach = np.clip(1.0 - np.abs(columns - middle) / (0.35 * width), 0.0, 1.0)
        scene = 1500.0 + 12000.0 * reach
    elif kind == "into_saturation":
        scene = 1000.0 + columns * (15000.0 / width)
    elif kind == "moving_bar":
        scene = soft_step(0.1 * width - np.abs(columns - middle), 600.0, 3000.0)
        moved = soft_step(0.1 * width - np.abs(columns - middle - 7.0), 600.0, 3000.0)
        return scene + 0.0 * rows, moved + 0.0 * rows
    elif kind == "moving_texture":
        scene = 500.0 + 2500.0 * smooth_noise(rng, rows.shape, passes=1)
        return scene, np.roll(scene, 5, axis=1)
    elif kind == "dark":
        scene = 10.0 + 40.0 * rng.uniform(rows.shape)
    elif kind == "checker":
        scene = 400.0 + 1200.0 * ((np.floor(columns / 2.0) + np.floor(rows / 2.0)) % 2.0)
    elif kind == "flat":
        scene = 1200.0 + 0.0 * columns
    else:
        raise ValueError(kind)
    scene = scene + 0.0 * rows + 0.0 * columns
    return scene, scene


BLOCK_KINDS = (
    "ramp", "edge0", "edge1", "edge-1", "edge2", "edge-2", "edge4", "edge-4",
    "texture", "highlight", "edge6", "edge-6", "edge8", "edge-8", "edge12", "edge-12",
    "horizontal", "smooth", "stripes", "stripes2", "moving_bar", "into_saturation",
    "stripes3", "moving_texture", "dark", "checker", "tilt", "edge3", "edge-10",
    "texture", "edge0.5", "flat",
)


def mixed_scene(height, width, block, rng, kinds=BLOCK_KINDS):
    scene_long = np.zeros((height, width))
    scene_short = np.zeros((height, width))
    rows, columns = np.meshgrid(np.arange(height, dtype=np.float64),
                                np.arange(block, dtype=np.float64), indexing="ij")
    for index in range(width // block):
        kind = kinds[index % len(kinds)]
        part = slice(block * index, block * (index + 1))
        scene_long[:, part], scene_short[:, part] = block_scene(kind, rows, columns, block, rng)
    return scene_long, scene_short


def edge_scene(height, width, slope, offset, low, high, rng, texture=40.0):
    rows, columns = np.meshgrid(np.arange(height, dtype=np.float64),
                                np.arange(width, dtype=np.float64), indexing="ij")
    if slope is None:
        scene = soft_step(rows - offset + 0.0 * columns, high, low, softness=0.25)
    else:
        scene = soft_step(columns - offset - slope * rows, low, high, softness=0.25)
    return scene + texture * (rng.uniform(scene.shape) - 0.5)


# CASE ASSEMBLY

class Case:
    def __init__(self, name, settings, table, line_period=None):
        self.name = name
        self.settings = settings
        self.words = []
        self.operations = []
        self.written = {}
        self.line_period = line_period or settings.width // 2 + RX_HALF

        self.write(model.IRQ_STATUS, 0xFF, cycle=0)
        self.read(model.ID, cycle=0)
        self.configure(settings, cycle=0)
        self.load_table(table, cycle=0)

    @property
    def cycle(self):
        return len(self.words)

    # AXI

    def budget(self, op, address):
        # A table read waits for an idle lookup stage, up to one line.
        if op != model.WRITE and model.TABLE <= address < model.TABLE_END:
            return 2 * self.line_period + TRANSFER
        return TRANSFER

    def add(self, op, address, data=0, mask=None, cycle=None):
        spaced = cycle is None
        if spaced:
            cycle = self.cycle
        self.operations.append(Operation(cycle, op, address, data, mask))
        if spaced:
            self.idle(self.budget(op, address))
        return cycle + self.budget(op, address)

    def write(self, address, data, cycle=None):
        if address in model.SHADOWED_FIELDS:
            self.written[address] = data
        return self.add(model.WRITE, address, data, cycle=cycle)

    def read(self, address, mask=0xFFFFFFFF, cycle=None):
        return self.add(model.READ, address, 0, mask, cycle=cycle)

    @staticmethod
    def free(cycle, events, length=TRANSFER):
        """First cycle from the one given whose transfer keeps clear of the events."""
        moved = True
        while moved:
            moved = False
            for event in events:
                if cycle - MARGIN < event < cycle + length + MARGIN:
                    cycle = event + MARGIN
                    moved = True
        return cycle

    def configure(self, settings, cycle=None):
        for address, value in settings.register_writes():
            if self.written.get(address, model.RESET_VALUES.get(address)) != value or cycle == 0:
                self.write(address, value, cycle=cycle)
        self.write(model.UPDATE, 1, cycle=cycle)

    def load_table(self, table, cycle=None):
        for entry in range(model.TABLE_SIZE * model.TABLE_SIZE):
            self.write(model.TABLE + 4 * entry, int(table[entry >> 5, entry & 31]), cycle=cycle)

    def check_irq(self, cycle=None):
        self.read(model.IRQ_STATUS, 0xFF, cycle=cycle)
        self.write(model.IRQ_STATUS, 0xFF, cycle=cycle)

    # STREAM

    def idle(self, count):
        self.words.extend([0] * count)

    def beat(self, data, frame_start=0, line_start=0):
        self.words.append(model.stream_word(1, data, frame_start, line_start))

    def line(self, pixels, frame_start=0, line_start=1):
        start = self.cycle
        for pair in range(len(pixels) // 2):
            data = int(pixels[2 * pair]) | (int(pixels[2 * pair + 1]) << 12)
            self.beat(data, frame_start if pair == 0 else 0, line_start if pair == 0 else 0)
        return start

    def frame(self, raw, hblank=RX_HALF):
        height = raw.shape[0]
        starts = []
        for y in range(height):
            starts.append(self.line(raw[y], frame_start=int(y == 0)))
            gap = hblank[y] if isinstance(hblank, (list, tuple, np.ndarray)) else hblank
            if y < height - 1:
                self.idle(int(gap))
        return starts

    def idle_until(self, cycle):
        if cycle > self.cycle:
            self.idle(cycle - self.cycle)

    # MODEL

    def simulate(self, outputs=False):
        hdr = model.JialingHdr(NUM_DIRECTIONS)
        return hdr.run(self.words, [replace(op) for op in self.operations], outputs=outputs)

    def last_frame(self):
        return self.simulate().frames[-1]

    def wait_done(self, margin=MARGIN):
        frame = self.last_frame()
        self.idle_until(frame.done + margin)
        return frame

    def finish(self):
        self.wait_done()
        self.read(model.IRQ_STATUS, 0xFF, cycle=model.END_OF_STREAM)
        self.read(model.STATUS, 0x0F, cycle=model.END_OF_STREAM)
        result = self.simulate(outputs=True)
        for operation, (resp, data) in zip(self.operations, result.responses):
            if operation.op == model.WRITE:
                operation.check = resp
            elif resp != model.OKAY:
                operation.op, operation.data, operation.check = model.READ_ERROR, 0, resp
            else:
                operation.data = data
        self.check_timing(result)
        return result

    def check_timing(self, result):
        sensitive = sorted(cycle for cycle, kind, _ in result.events
                           if kind in ("frame_start", "frame_start_dropped",
                                       "frame_start_ignored", "frame_done", "error",
                                       "take", "take_reset"))
        periods = [later - earlier for frame in result.frames
                   for earlier, later in zip(frame.line_starts, frame.line_starts[1:])]
        table_reads = any(operation.cycle not in (0, model.END_OF_STREAM)
                          and self.budget(operation.op, operation.address) > TRANSFER
                          for operation in self.operations)
        if table_reads and max(periods) > self.line_period:
            raise AssertionError(f"{self.name}: line period above {self.line_period}")
        busy_until = 0
        for operation in self.operations:
            if operation.cycle in (0, model.END_OF_STREAM):
                continue
            if operation.cycle < busy_until:
                raise AssertionError(f"{self.name}: operation at {operation.cycle} starts late")
            length = self.budget(operation.op, operation.address)
            busy_until = operation.cycle + length
            low = operation.cycle - MARGIN
            high = operation.cycle + length + MARGIN
            for cycle in sensitive:
                if low < cycle < high:
                    raise AssertionError(
                        f"{self.name}: operation at {operation.cycle} near event at {cycle}")
            if operation.cycle >= len(self.words):
                raise AssertionError(f"{self.name}: operation after the stream")
        last_done = max((cycle for cycle, kind, _ in result.events if kind == "frame_done"),
                        default=0)
        if len(self.words) < last_done + MARGIN:
            raise AssertionError(f"{self.name}: stream ends before the last frame done")

    # FILES

    def files(self, result):
        stream = [f"{len(self.words):08x}\n"] + [f"{word:08x}\n" for word in self.words]
        output = [f"{len(result.beats):08x}\n"]
        for beat in result.beats:
            flags = (beat.frame_start << 1) | beat.line_start
            output.append(f"{flags:x}\n{beat.confidence:06x}\n{beat.data:010x}\n")
        config = [f"{len(self.operations):08x}\n"]
        for operation in self.operations:
            check = operation.check if operation.check is not None else 0
            for word in (operation.cycle, operation.op, operation.address,
                         operation.data & 0xFFFFFFFF, check):
                config.append(f"{word:08x}\n")
        return {f"{self.name}.in": "".join(stream),
                f"{self.name}.out": "".join(output),
                f"{self.name}.cfg": "".join(config)}


# COVERAGE

def coverage(case, result):
    chosen = np.zeros(NUM_DIRECTIONS, dtype=np.int64)
    saturated = motion = pixels = held = penalised = 0
    for frame in result.frames:
        rows = frame.rows_done
        if rows < 4:
            continue
        detail = model.reconstruct(frame.data, frame.settings, frame.table, NUM_DIRECTIONS,
                                   detail=True).detail
        chosen += np.bincount(detail["choice"][:rows].ravel(), minlength=NUM_DIRECTIONS)
        saturated += int(detail["saturated"][:rows].sum())
        motion += int(detail["motion"][:rows].sum())
        pixels += detail["choice"][:rows].size
        held += int((detail["choice"] != detail["argmin"])[:rows].sum())
        plain = np.argmin(detail["costs"], axis=0)
        penalised += int((plain != detail["argmin"])[:rows].sum())
    return {"pixels": pixels, "directions": chosen.tolist(), "saturated": saturated,
            "motion": motion, "held": held, "penalised": penalised}


# CASES

def case_workload():
    width, height = 8192, 8
    settings = natural_settings(width, height, 0x400)
    rng = SplitMix(101)
    scene_long, scene_short = mixed_scene(height, width, 256, rng)
    raw = distinct_beats(expose(scene_long, scene_short, settings, rng))
    case = Case("workload", settings, comparametric_table(0x400))
    case.idle(LEAD_IN)
    case.frame(raw, hblank=RX_HALF)
    return case


def case_zigzag():
    width, height = 256, 16
    first = natural_settings(width, height, 0x800, pattern=1, first_short=1)
    noise_long, noise_short = noise_limits(0x300, 2.0, floor=8)
    second = replace(first, ratio=0x300, noise_long=noise_long, noise_short=noise_short)
    rng = SplitMix(202)
    scene_long, scene_short = mixed_scene(height, width, 32, rng)
    case = Case("zigzag", first, comparametric_table(0x800))
    case.idle(LEAD_IN)
    case.frame(expose(scene_long, scene_short, first, rng), hblank=20)
    case.wait_done()
    case.configure(second)
    case.idle(MARGIN)
    case.frame(expose(scene_long, scene_short, second, rng), hblank=20)
    return case


EDGE_FRAMES = (
    (8, 4, 0, 0), (12, 5, 0, 1), (16, 7, 1, 0), (20, 6, 1, 1),
    (8, 4, 1, 1), (12, 5, 1, 0), (16, 7, 0, 1), (20, 6, 0, 0),
)


def case_edges():
    rng = SplitMix(303)
    base = natural_settings(8, 4, 0x400)
    case = None
    for number, (width, height, pattern, first_short) in enumerate(EDGE_FRAMES):
        settings = replace(base, width=width, height=height, pattern=pattern,
                           first_short=first_short)
        if number % 2:
            raw = rng.integers(0, 4096, (height, width))
        else:
            scene_long, scene_short = mixed_scene(height, width, 4, rng)
            raw = expose(scene_long, scene_short, settings, rng)
        if case is None:
            case = Case("edges", settings, random_table(3031))
            case.idle(LEAD_IN)
        else:
            case.wait_done()
            case.configure(settings)
            case.idle(MARGIN)
        hblank = rng.integers(RX_HALF, RX_HALF + 6, height).tolist()
        case.frame(raw, hblank=hblank)
    return case


def ramp_frame(settings):
    height, width = settings.height, settings.width
    tags = model.exposure_tags(settings.pattern, settings.first_short,
                               np.arange(height)[:, None], np.arange(width)[None, :])
    raw = np.zeros((height, width), dtype=np.int64)
    for tag, ascending in ((1, True), (0, False)):
        where = np.nonzero(tags == tag)
        count = len(where[0])
        values = (np.arange(count) * 4095 + (count - 1) // 2) // (count - 1)
        raw[where] = values if ascending else values[::-1]
    return raw


def case_ratios():
    width, height = 128, 8
    base = Settings(enable=1, width=width, height=height, sat_level=0xFFF,
                    conf_saturated=0x0A5, conf_motion=0x5A0)
    case = None
    for ratio in (0x100, 0x400, 0x1000):
        for pattern in (0, 1):
            settings = replace(base, ratio=ratio, pattern=pattern)
            if case is None:
                case = Case("ratios", settings, random_table(4041))
                case.idle(LEAD_IN)
            else:
                case.wait_done()
                case.configure(settings)
                case.idle(MARGIN)
            case.frame(ramp_frame(settings), hblank=RX_HALF + 3)
    return case


def case_directions():
    width, height = 64, 12
    rng = SplitMix(505)
    base = replace(natural_settings(width, height, 0x400), hyst=48,
                   cons_threshold=150, cons_penalty=300)
    frames = (
        (0, edge_scene(height, width, None, 5.5, 400.0, 2400.0, rng)),
        (1, edge_scene(height, width, 1.0, 26.0, 400.0, 2400.0, rng)),
        (0, 300.0 + 2600.0 * smooth_noise(rng, (height, width), passes=1)),
        (1, 300.0 + 2600.0 * smooth_noise(rng, (height, width), passes=1)),
    )
    case = None
    for pattern, scene in frames:
        settings = replace(base, pattern=pattern)
        raw = expose(scene, scene, settings, rng, noise=0.5)
        if case is None:
            case = Case("directions", settings, comparametric_table(0x400))
            case.idle(LEAD_IN)
        else:
            case.wait_done()
            case.configure(settings)
            case.idle(MARGIN)
        case.frame(raw, hblank=RX_HALF + 2)
    return case


def case_blanking():
    width, height = 64, 8
    rng = SplitMix(606)
    settings = natural_settings(width, height, 0x400)
    case = Case("blanking", settings, comparametric_table(0x400))
    case.idle(LEAD_IN)
    for vblank in (3000, 0):
        scene_long, scene_short = mixed_scene(height, width, 16, rng)
        raw = expose(scene_long, scene_short, settings, rng)
        hblank = rng.integers(100, 601, height).tolist()
        case.frame(raw, hblank=hblank)
        case.wait_done(vblank)
    return case


def case_errors():
    width, height = 32, 6
    half = width // 2
    rng = SplitMix(707)
    settings = natural_settings(width, height, 0x400)
    case = Case("errors", settings, comparametric_table(0x400))
    case.idle(LEAD_IN)
    hblank = RX_HALF + 2

    def picture():
        scene_long, scene_short = mixed_scene(height, width, 8, rng)
        return expose(scene_long, scene_short, settings, rng)

    def rows(raw, first, last, frame_start=False):
        for y in range(first, last):
            case.line(raw[y], frame_start=int(frame_start and y == 0))
            case.idle(hblank)

    def pixels(raw, y, first, last):
        return raw[y, 2 * first:2 * last]

    def settle():
        case.wait_done()
        case.check_irq()
        case.idle(MARGIN)

    for error in ("gap", "early_line", "extra_beat", "hblank", "frame_short",
                  "flush", "in_flight"):
        raw = picture()
        if error == "gap":
            rows(raw, 0, 4, frame_start=True)
            case.line(pixels(raw, 4, 0, 12))
            case.idle(1)
            case.line(pixels(raw, 4, 12, half), line_start=0)
            case.idle(hblank)
            rows(raw, 5, height)
        elif error == "early_line":
            rows(raw, 0, 3, frame_start=True)
            case.line(pixels(raw, 3, 0, 10))
            rows(raw, 4, height)
        elif error == "extra_beat":
            rows(raw, 0, 3, frame_start=True)
            case.line(raw[3])
            case.beat(0x5A5A5A)
            case.idle(hblank)
            rows(raw, 4, height)
        elif error == "hblank":
            rows(raw, 0, 3, frame_start=True)
            case.line(raw[3])
            case.idle(3)
            rows(raw, 4, height)
        elif error == "frame_short":
            rows(raw, 0, 4, frame_start=True)
            rows(picture(), 0, height, frame_start=True)
        else:
            rows(raw, 0, height, frame_start=True)
            frame = case.last_frame()
            if error == "flush":
                case.idle_until(frame.line_starts[height] + 12)
            else:
                case.idle_until(frame.done - 17)
            rows(picture(), 0, height, frame_start=True)
        settle()
        rows(picture(), 0, height, frame_start=True)
        settle()
    return case


def case_update():
    width, height = 64, 8
    rng = SplitMix(808)
    old = natural_settings(width, height, 0x400)
    noise_long, noise_short = noise_limits(0x600, 1.0, floor=4)
    new = replace(old, ratio=0x600, noise_long=noise_long, noise_short=noise_short)
    period = 100
    scene_long, scene_short = mixed_scene(height, width, 16, rng)
    raw = expose(scene_long, scene_short, old, rng)
    case = Case("update", old, comparametric_table(0x400), line_period=period)
    case.idle(LEAD_IN)

    # first frame, with the writes starting under it
    first = case.frame(raw, hblank=period - width // 2)[0]
    first_done = case.wait_done(margin=0).done
    second = first_done + 8 * TRANSFER
    events = [first, first_done, second]
    writes = [(model.RATIO, new.ratio)]
    writes += [(model.NOISE_LONG + 4 * k, v) for k, v in enumerate(new.noise_long)]
    writes += [(model.NOISE_SHORT + 4 * k, v) for k, v in enumerate(new.noise_short)]
    cycle = first
    for address, value in writes:
        cycle = case.write(address, value, cycle=case.free(cycle, events))

    # second frame starts in the middle of the writes; request and refusals under it
    case.idle_until(second)
    case.frame(raw, hblank=period - width // 2)
    cycle = case.write(model.UPDATE, 1, cycle=case.free(cycle, events))
    cycle = case.read(model.UPDATE, 0x1, cycle=cycle)
    cycle = case.write(model.HYST, 0x7FF, cycle=cycle)
    cycle = case.write(model.NOISE_LONG, 0x1234, cycle=cycle)
    cycle = case.read(model.UPDATE, 0x1, cycle=cycle)
    second_done = case.last_frame().done
    if cycle + MARGIN > second_done:
        raise AssertionError("update: writes run into frame done")

    # third frame takes the new settings
    case.wait_done()
    third = case.cycle
    case.frame(raw, hblank=period - width // 2)
    cycle = third + MARGIN
    for address in (model.UPDATE, model.HYST, model.NOISE_LONG, model.RATIO, model.STATUS):
        cycle = case.read(address, 0x0F if address == model.STATUS else 0xFFFFFFFF,
                          cycle=cycle)
    return case


def used_entries(raw, settings, table, count):
    detail = model.reconstruct(raw, settings, table, NUM_DIRECTIONS, detail=True).detail
    a, b, fl, fs = detail["table_index"]
    live = ~(detail["saturated"] | detail["motion"])
    entries = 32 * a[live] + b[live]
    ranked = np.argsort(-np.bincount(entries, minlength=1024), kind="stable")
    return [int(entry) for entry in ranked[:count]]


def case_table_window():
    width, height = 64, 8
    rng = SplitMix(909)
    settings = natural_settings(width, height, 0x400)
    hblank = 100 - width // 2
    scene_long, scene_short = mixed_scene(height, width, 16, rng)
    raw = expose(scene_long, scene_short, settings, rng)
    table = comparametric_table(0x400)
    entries = used_entries(raw, settings, table, 5)
    rejected = random_table(9091).ravel()
    accepted = random_table(9092).ravel()

    case = Case("table_window", settings, table, line_period=hblank + width // 2)
    case.idle(LEAD_IN)
    starts = case.frame(raw, hblank=hblank)
    case.read(model.TABLE + 4 * entries[0], cycle=starts[2])
    last_beat = starts[-1] + width // 2 - 1
    for number, entry in enumerate(entries):
        case.write(model.TABLE + 4 * entry, int(rejected[entry]),
                   cycle=last_beat + number * TRANSFER)
    case.wait_done()
    case.read(model.TABLE + 4 * entries[0])
    for entry in entries:
        case.write(model.TABLE + 4 * entry, int(accepted[entry]))
    case.read(model.TABLE + 4 * entries[-1])
    case.idle(MARGIN)
    starts = case.frame(raw, hblank=hblank)
    cycle = starts[1]
    for entry in entries[:3]:
        cycle = case.read(model.TABLE + 4 * entry, cycle=cycle)
    if cycle + MARGIN > case.last_frame().done:
        raise AssertionError("table_window: reads run into frame done")
    return case


# PURPOSE CHECKS

def details(result):
    return [model.reconstruct(frame.data, frame.settings, frame.table, NUM_DIRECTIONS,
                              detail=True).detail for frame in result.frames]


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def check_workload(result):
    detail = details(result)[0]
    used = np.bincount(detail["choice"].ravel(), minlength=NUM_DIRECTIONS)
    require(used.min() > 0, "workload: a direction is never chosen")
    table = ~(detail["saturated"] | detail["motion"])
    require(detail["saturated"].any() and detail["motion"].any() and table.any(),
            "workload: a merge path is never taken")


def check_ratios(result):
    ones, zeros = 0, 0
    for frame, detail in zip(result.frames, details(result)):
        a, b, fl, fs = detail["table_index"]
        short = detail["centre_short"]
        require(set(b[short].ravel()) == set(range(32)), "ratios: a short index is missed")
        require(set(a[~short].ravel()) == set(range(32)), "ratios: a long index is missed")
        live = ~(detail["saturated"] | detail["motion"])
        for weight, rows, columns in (((128 - fl) * (128 - fs), a, b),
                                      (fl * (128 - fs), a + 1, b),
                                      ((128 - fl) * fs, a, b + 1),
                                      (fl * fs, a + 1, b + 1)):
            used = live & (weight > 0)
            for entry in np.unique(frame.table[rows[used], columns[used]]):
                ones |= int(entry)
                zeros |= ~int(entry) & 0xFFFFFFFF
    require(ones == zeros == 0xFFFFFFFF, "ratios: an entry bit never toggles")


def check_directions(result):
    for detail in details(result)[2:]:
        held = np.take_along_axis(detail["penalised"], detail["choice"][None], axis=0)
        best = np.take_along_axis(detail["penalised"], detail["argmin"][None], axis=0)
        require((held > best).any(), "directions: hysteresis idle")
        plain = np.argmin(detail["costs"], axis=0)
        require((plain != detail["argmin"]).any(), "directions: consistency idle")


def by_frame(result):
    frames = {}
    for beat in result.beats:
        frames.setdefault(beat.frame, []).append((beat.data, beat.confidence))
    return [frames[index] for index in sorted(frames)]


def check_update(result):
    frames = by_frame(result)
    require(len(frames) == 3, "update: three frames expected")
    first, second, third = frames
    require(first == second, "update: the second frame does not run on the old settings")
    require(second != third, "update: the new settings change nothing")


def check_table_window(result):
    frames = by_frame(result)
    require(len(frames) == 2, "table_window: two frames expected")
    first, second = frames
    require(first != second, "table_window: the new entries change nothing")
    old, new = result.frames
    require(np.array_equal(old.data, new.data), "table_window: frame contents differ")
    changed = old.table != new.table
    detail = details(result)[0]
    a, b, fl, fs = detail["table_index"]
    uses = np.zeros(a.shape, dtype=bool)
    for weight, rows, columns in (((128 - fl) * (128 - fs), a, b),
                                  (fl * (128 - fs), np.minimum(a + 1, 31), b),
                                  ((128 - fl) * fs, a, np.minimum(b + 1, 31)),
                                  (fl * fs, np.minimum(a + 1, 31), np.minimum(b + 1, 31))):
        uses |= (weight > 0) & changed[rows, columns]
    uses &= ~(detail["saturated"] | detail["motion"])
    height, width = old.data.shape
    moved = np.zeros((height, width), dtype=bool)
    for number, ((data0, conf0), (data1, conf1)) in enumerate(zip(first, second)):
        y, pair = divmod(number, width // 2)
        for lane in (0, 1):
            moved[y, 2 * pair + lane] = (((data0 ^ data1) >> (20 * lane)) & 0xFFFFF
                                         or ((conf0 ^ conf1) >> (12 * lane)) & 0xFFF)
    require(not (moved & ~uses).any(), "table_window: a pixel changed without a new entry")


def check_errors(result):
    errors = [detail for _, kind, detail in result.events if kind == "error"]
    require(errors == ["LINE_SHORT", "LINE_SHORT", "LINE_LONG", "HBLANK_SHORT",
                       "FRAME_SHORT", "FRAME_EARLY", "FRAME_EARLY"], f"errors: {errors}")
    require(all(frame.error is None for frame in result.frames[1::2]),
            "errors: a good frame failed")


PURPOSE = {
    "workload": check_workload,
    "ratios": check_ratios,
    "directions": check_directions,
    "update": check_update,
    "table_window": check_table_window,
    "errors": check_errors,
}


CASE_BUILDERS = (
    case_workload, case_zigzag, case_edges, case_ratios, case_directions,
    case_blanking, case_errors, case_update, case_table_window,
)


def generate(folder, verbose=True):
    folder.mkdir(parents=True, exist_ok=True)
    for builder in CASE_BUILDERS:
        began = time.monotonic()
        case = builder()
        result = case.finish()
        if case.name in PURPOSE:
            PURPOSE[case.name](result)
        for name, text in case.files(result).items():
            (folder / name).write_text(text)
        if verbose:
            summary = coverage(case, result)
            print(f"{case.name}: {len(case.words)} cycles, {len(result.beats)} beats, "
                  f"{len(case.operations)} operations, irq {result.irq_status:02x}, "
                  f"{time.monotonic() - began:.1f} s, {summary}")


def compare(reference, fresh):
    names = {path.name for folder in (reference, fresh) for path in folder.iterdir()
             if path.suffix in (".in", ".out", ".cfg")}
    differing = []
    for name in sorted(names):
        old = reference / name
        new = fresh / name
        if not old.exists():
            differing.append(f"{name}: missing from {reference}")
        elif not new.exists():
            differing.append(f"{name}: no longer generated")
        elif old.read_bytes() != new.read_bytes():
            old_lines = old.read_text().splitlines()
            new_lines = new.read_text().splitlines()
            first = next((n for n, (x, y) in enumerate(zip(old_lines, new_lines)) if x != y),
                         min(len(old_lines), len(new_lines)))
            differing.append(f"{name}: differs from line {first + 1}")
    return differing


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of Jialing-HDR.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the cases")
    parser.add_argument("--output", type=Path, default=CASES)
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.output)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), verbose=False)
        differing = compare(arguments.output, Path(scratch))
    for line in differing:
        print(line)
    if differing:
        print(f"{len(differing)} case files differ from the generator")
        return 1
    print("case files match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
