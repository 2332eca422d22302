from dataclasses import dataclass, field

import numpy as np

# CANDIDATES AND SIZES

ROW_PAIR_CANDIDATES = (
    (2, 0), (2, 2), (2, -2), (2, 4), (2, -4), (2, 6),
    (2, -6), (2, 8), (2, -8), (2, 10), (2, -10), (2, 12),
)
ZIGZAG_CANDIDATES = (
    (2, 0), (0, 2), (2, 4), (2, -4), (2, 8), (2, -8),
    (2, 12), (2, -12), (2, 16), (2, -16), (2, 20), (2, -20),
)
COST_LINES = ((0, 0), (0, -2), (0, 2), (-1, 0), (1, 0))

MIN_DIRECTIONS = 4
MAX_DIRECTIONS = 12
PIPE_CYCLES = 27          # west port sample to east port sample
ERROR_DONE_CYCLES = 4     # least time from an offending beat to frame done
ROW_REACH = 3
TABLE_SIZE = 32


def candidates(pattern, num_directions):
    table = ZIGZAG_CANDIDATES if pattern else ROW_PAIR_CANDIDATES
    return table[:num_directions]


def reach(num_directions):
    if not MIN_DIRECTIONS <= num_directions <= MAX_DIRECTIONS:
        raise ValueError(f"NUM_DIRECTIONS {num_directions} out of range")
    widest = max(abs(dx) for table in (ROW_PAIR_CANDIDATES, ZIGZAG_CANDIDATES)
                 for _, dx in table[:num_directions])
    return widest + 2


def output_delay(num_directions):
    return reach(num_directions) // 2 + PIPE_CYCLES


# REGISTER MAP

ID = 0x000
CTRL = 0x004
UPDATE = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
WIDTH = 0x018
HEIGHT = 0x01C
RATIO = 0x020
SAT_LEVEL = 0x024
HYST = 0x028
CONS_THRESHOLD = 0x02C
CONS_PENALTY = 0x030
CONF = 0x034
NOISE_LONG = 0x040
NOISE_SHORT = 0x080
TABLE = 0x1000
TABLE_END = 0x2000

IRQ_FRAME_DONE = 0x01
IRQ_LINE_SHORT = 0x02
IRQ_LINE_LONG = 0x04
IRQ_HBLANK_SHORT = 0x08
IRQ_FRAME_EARLY = 0x10
IRQ_FRAME_SHORT = 0x20
IRQ_UPDATE_DONE = 0x40
IRQ_CORE_RESET = 0x80

ERROR_BITS = {
    "LINE_SHORT": IRQ_LINE_SHORT,
    "LINE_LONG": IRQ_LINE_LONG,
    "HBLANK_SHORT": IRQ_HBLANK_SHORT,
    "FRAME_EARLY": IRQ_FRAME_EARLY,
    "FRAME_SHORT": IRQ_FRAME_SHORT,
}

OKAY = 0
SLVERR = 2

NOISE_ADDRESSES = (tuple(NOISE_LONG + 4 * k for k in range(16))
                   + tuple(NOISE_SHORT + 4 * k for k in range(16)))

SHADOWED_FIELDS = {
    CTRL: 0x7,
    WIDTH: 0x3FFF,
    HEIGHT: 0x3FFF,
    RATIO: 0x1FFF,
    SAT_LEVEL: 0xFFF,
    HYST: 0xFFF,
    CONS_THRESHOLD: 0xFFFF,
    CONS_PENALTY: 0xFFF,
    CONF: 0x0FFF0FFF,
    **{address: 0xFFFF for address in NOISE_ADDRESSES},
}

RESET_VALUES = {
    CTRL: 0x0,
    WIDTH: 0x2000,
    HEIGHT: 0x1800,
    RATIO: 0x100,
    SAT_LEVEL: 0xF00,
    HYST: 0x0,
    CONS_THRESHOLD: 0xFFFF,
    CONS_PENALTY: 0x0,
    CONF: 0x0,
    **{address: 0xFFFF for address in NOISE_ADDRESSES},
}


def field_in_range(address, value):
    if address == WIDTH:
        return 8 <= value <= 8192 and value % 4 == 0
    if address == HEIGHT:
        return 4 <= value <= 16383
    if address == RATIO:
        return 0x100 <= value <= 0x1000
    return True


# SETTINGS

@dataclass(frozen=True)
class Settings:
    enable: int = 0
    pattern: int = 0
    first_short: int = 0
    width: int = 0x2000
    height: int = 0x1800
    ratio: int = 0x100
    sat_level: int = 0xF00
    hyst: int = 0
    cons_threshold: int = 0xFFFF
    cons_penalty: int = 0
    conf_saturated: int = 0
    conf_motion: int = 0
    noise_long: tuple = (0xFFFF,) * 16
    noise_short: tuple = (0xFFFF,) * 16

    @classmethod
    def from_registers(cls, registers):
        ctrl = registers[CTRL]
        return cls(
            enable=ctrl & 1,
            pattern=(ctrl >> 1) & 1,
            first_short=(ctrl >> 2) & 1,
            width=registers[WIDTH],
            height=registers[HEIGHT],
            ratio=registers[RATIO],
            sat_level=registers[SAT_LEVEL],
            hyst=registers[HYST],
            cons_threshold=registers[CONS_THRESHOLD],
            cons_penalty=registers[CONS_PENALTY],
            conf_saturated=registers[CONF] & 0xFFF,
            conf_motion=(registers[CONF] >> 16) & 0xFFF,
            noise_long=tuple(registers[NOISE_LONG + 4 * k] for k in range(16)),
            noise_short=tuple(registers[NOISE_SHORT + 4 * k] for k in range(16)),
        )

    def register_writes(self):
        """(address, value) pairs that program these settings."""
        writes = [
            (WIDTH, self.width),
            (HEIGHT, self.height),
            (RATIO, self.ratio),
            (SAT_LEVEL, self.sat_level),
            (HYST, self.hyst),
            (CONS_THRESHOLD, self.cons_threshold),
            (CONS_PENALTY, self.cons_penalty),
            (CONF, self.conf_saturated | (self.conf_motion << 16)),
        ]
        writes += [(NOISE_LONG + 4 * k, v) for k, v in enumerate(self.noise_long)]
        writes += [(NOISE_SHORT + 4 * k, v) for k, v in enumerate(self.noise_short)]
        writes.append((CTRL, self.enable | (self.pattern << 1) | (self.first_short << 2)))
        return writes


# EXPOSURE PATTERN AND EDGE EXTENSION

def exposure_tags(pattern, first_short, rows, columns):
    rows, columns = np.broadcast_arrays(np.asarray(rows), np.asarray(columns))
    phase = rows >> 1
    if pattern:
        phase = phase + (columns >> 1)
    return (phase & 1) ^ first_short


def extend_rows(rows, height):
    rows = np.asarray(rows)
    return np.where(rows < 0, rows + 4, np.where(rows > height - 1, rows - 4, rows))


def extend_columns(columns, width):
    columns = np.asarray(columns)
    return np.where(columns < 0, columns % 4,
                    np.where(columns > width - 1, width - 4 + columns % 4, columns))


def extended_frame(frame, rx):
    """Frame with ROW_REACH rows and rx columns of extension on each side."""
    height, width = frame.shape
    rows = extend_rows(np.arange(-ROW_REACH, height + ROW_REACH), height)
    columns = extend_columns(np.arange(-rx, width + rx), width)
    return frame[np.ix_(rows, columns)]


def gain(value, ratio):
    return (value * ratio) >> 8


# PIXEL FUNCTION

@dataclass
class Reconstruction:
    radiance: np.ndarray
    confidence: np.ndarray
    detail: dict = field(default_factory=dict)


def bilinear(entries, a, b, fl, fs):
    a1 = np.minimum(a + 1, TABLE_SIZE - 1)
    b1 = np.minimum(b + 1, TABLE_SIZE - 1)
    total = ((128 - fl) * (128 - fs) * entries[a, b]
             + fl * (128 - fs) * entries[a1, b]
             + (128 - fl) * fs * entries[a, b1]
             + fl * fs * entries[a1, b1]
             + 8192)
    return total >> 14


def table_lookup(long_value, short_value, table):
    table = np.asarray(table, dtype=np.int64)
    a = long_value >> 7
    b = short_value >> 7
    fl = np.where(a == TABLE_SIZE - 1, 0, long_value & 127)
    fs = np.where(b == TABLE_SIZE - 1, 0, short_value & 127)
    radiance = bilinear(table >> 12, a, b, fl, fs)
    confidence = bilinear(table & 0xFFF, a, b, fl, fs)
    return radiance, confidence, (a, b, fl, fs)


def merge(long_value, short_value, centre_short, settings, table):
    ratio = settings.ratio
    noise_long = np.asarray(settings.noise_long, dtype=np.int64)
    noise_short = np.asarray(settings.noise_short, dtype=np.int64)

    # masks
    saturated = long_value >= settings.sat_level
    limit = noise_long[long_value >> 8] + noise_short[short_value >> 8]
    motion = np.abs(long_value - gain(short_value, ratio)) > limit

    # fallbacks
    long_radiance = long_value << 4
    short_radiance = (short_value * ratio) >> 4
    own_radiance = np.where(centre_short, short_radiance, long_radiance)

    table_radiance, table_confidence, index = table_lookup(long_value, short_value, table)

    radiance = np.where(saturated, short_radiance,
                        np.where(motion, own_radiance, table_radiance))
    confidence = np.where(saturated, settings.conf_saturated,
                          np.where(motion, settings.conf_motion, table_confidence))
    detail = {"saturated": saturated, "motion": motion & ~saturated,
              "table_index": index}
    return radiance, confidence, detail


def hysteresis(argmin, keep):
    height, width = argmin.shape
    rows = np.arange(height)
    choice = np.empty_like(argmin)
    previous = None
    for pair in range(width // 2):
        even, odd = 2 * pair, 2 * pair + 1
        lane0 = argmin[:, even]
        if previous is not None:
            lane0 = np.where(keep[previous, rows, even], previous, lane0)
        lane1 = np.where(keep[lane0, rows, odd], lane0, argmin[:, odd])
        choice[:, even] = lane0
        choice[:, odd] = lane1
        previous = lane1
    return choice


def reconstruct(frame, settings, table, num_directions=8, detail=False):
    """Radiance and confidence of every pixel of a complete frame of raw values."""
    frame = np.asarray(frame, dtype=np.int64)
    height, width = frame.shape
    rx = reach(num_directions)
    padded = extended_frame(frame, rx)
    ratio = settings.ratio

    def tap(dy, dx):
        top = ROW_REACH + dy
        left = rx + dx
        return padded[top:top + height, left:left + width]

    centre = tap(0, 0)
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    centre_short = exposure_tags(settings.pattern, settings.first_short, rows,
                                 columns).astype(bool)

    # direction costs
    vectors = candidates(settings.pattern, num_directions)
    costs = np.zeros((num_directions, height, width), dtype=np.int64)
    interpolated = np.zeros_like(costs)
    for i, (dy, dx) in enumerate(vectors):
        for ky, kx in COST_LINES:
            costs[i] += np.abs(tap(ky - dy, kx - dx) - tap(ky + dy, kx + dx))
        interpolated[i] = (tap(-dy, -dx) + tap(dy, dx) + 1) >> 1

    # consistency
    long_candidate = np.where(centre_short, interpolated, centre)
    gained_candidate = np.where(centre_short, interpolated, gain(interpolated, ratio))
    gained_centre = np.where(centre_short, gain(centre, ratio), centre)
    inconsistent = ((long_candidate < settings.sat_level)
                    & (np.abs(gained_candidate - gained_centre) > settings.cons_threshold))
    penalised = costs + np.where(inconsistent, settings.cons_penalty, 0)

    # argmin and keep
    argmin = np.argmin(penalised, axis=0)
    best = np.take_along_axis(penalised, argmin[None], axis=0)[0]
    keep = penalised <= best + settings.hyst

    choice = hysteresis(argmin, keep)

    # interpolator
    missing = np.take_along_axis(interpolated, choice[None], axis=0)[0]
    long_value = np.where(centre_short, missing, centre)
    short_value = np.where(centre_short, centre, missing)

    radiance, confidence, merge_detail = merge(long_value, short_value, centre_short,
                                               settings, table)
    result = Reconstruction(radiance.astype(np.int64), confidence.astype(np.int64))
    if detail:
        result.detail = {
            "centre_short": centre_short,
            "costs": costs,
            "interpolated": interpolated,
            "inconsistent": inconsistent,
            "penalised": penalised,
            "argmin": argmin,
            "keep": keep,
            "choice": choice,
            "missing": missing,
            "long": long_value,
            "short": short_value,
            **merge_detail,
        }
    return result


# STREAM AND REGISTERS

FRAME_START_BIT = 1 << 26
LINE_START_BIT = 1 << 25
VALID_BIT = 1 << 24
END_OF_STREAM = 0xFFFFFFFF

WRITE = 0
READ = 1
READ_ERROR = 2


def stream_word(valid=0, data=0, frame_start=0, line_start=0):
    return ((frame_start << 26) | (line_start << 25) | (valid << 24)) | (data & 0xFFFFFF)


@dataclass
class Frame:
    index: int
    start: int
    settings: Settings
    table: np.ndarray
    data: np.ndarray
    line_starts: list                 # input rows, then the flush lines
    rows_done: int = 0
    beats_in_line: int = 0
    internal_end: int = -1            # last cycle of the current internal beats
    end: int = None                   # first cycle with nothing issued after an error
    done: int = None
    error: str = None
    error_cycle: int = None


@dataclass
class Operation:
    cycle: int
    op: int
    address: int
    data: int = 0
    check: int = None                 # read mask; filled in for writes
    strobe: int = 0xF


@dataclass
class OutputBeat:
    frame_start: int
    line_start: int
    confidence: int
    data: int
    cycle: int
    input_cycle: int
    latency: int
    frame: int
    row: int
    pair: int


@dataclass
class RunResult:
    beats: list
    responses: list                   # (resp, rdata) per operation
    frames: list
    events: list                      # (cycle, kind, detail)
    irq_status: int


class JialingHdr:
    """Frame-level behaviour at the ports and registers, one call per case."""

    def __init__(self, num_directions=8):
        self.num_directions = num_directions
        self.rx = reach(num_directions)
        self.internal_beats = self.rx // 2
        self.delay = output_delay(num_directions)
        self.registers = dict(RESET_VALUES)
        self.update_request = 0
        self.reset_pending = 1
        self.irq_status = IRQ_CORE_RESET
        self.irq_enable = 0
        self.shadow = Settings()
        self.table = np.zeros((TABLE_SIZE, TABLE_SIZE), dtype=np.int64)
        self.frame = None
        self.frames = []
        self.events = []

    # CORE STATE SEEN BY CONTROL

    def frame_active(self):
        return self.frame is not None

    def status(self):
        active = self.frame_active()
        return (int(not active) | (int(active) << 2) | (self.shadow.enable << 3)
                | (self.reset_pending << 4))

    # AXI

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        if TABLE <= address < TABLE_END:
            if strobe != 0xF or self.frame_active():
                return SLVERR
            entry = (address - TABLE) >> 2
            self.table[entry >> 5, entry & 31] = data & 0xFFFFFFFF
            return OKAY
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address == UPDATE:
            if data & mask & 1:
                self.update_request = 1
            return OKAY
        if address == IRQ_STATUS:
            self.irq_status &= ~(data & mask) & 0xFF
            return OKAY
        if address == IRQ_ENABLE:
            self.irq_enable = ((self.irq_enable & ~mask) | (data & mask)) & 0xFF
            return OKAY
        if address in SHADOWED_FIELDS:
            if self.update_request:
                return SLVERR
            merged = (self.registers[address] & ~mask) | (data & mask)
            value = merged & SHADOWED_FIELDS[address]
            if not field_in_range(address, value):
                return SLVERR
            self.registers[address] = value
            return OKAY
        return SLVERR

    def read(self, address):
        address &= 0xFFFC
        if TABLE <= address < TABLE_END:
            entry = (address - TABLE) >> 2
            return OKAY, int(self.table[entry >> 5, entry & 31])
        if address == ID:
            return OKAY, 0x4A480100 | self.num_directions
        if address == UPDATE:
            return OKAY, self.update_request
        if address == STATUS:
            return OKAY, self.status()
        if address == IRQ_STATUS:
            return OKAY, self.irq_status
        if address == IRQ_ENABLE:
            return OKAY, self.irq_enable
        if address in SHADOWED_FIELDS:
            return OKAY, self.registers[address]
        return SLVERR, 0

    def perform(self, operation):
        if operation.op == WRITE:
            return self.write(operation.address, operation.data, operation.strobe), 0
        return self.read(operation.address)

    # FRAME TRACKING

    def event(self, cycle, kind, detail=None):
        self.events.append((cycle, kind, detail))

    def take_shadows(self, cycle):
        if self.update_request:
            self.shadow = Settings.from_registers(self.registers)
            self.update_request = 0
            self.reset_pending = 0
            self.irq_status |= IRQ_UPDATE_DONE
            self.event(cycle, "take")
        elif self.reset_pending:
            self.shadow = Settings()
            self.reset_pending = 0
            self.event(cycle, "take_reset")

    def line_length(self, frame):
        return frame.settings.width // 2 + self.internal_beats

    def end_frame(self, frame, cycle, error):
        """Stop issuing beats from this cycle on; frame done follows the last issued one."""
        frame.error = error
        frame.error_cycle = cycle
        frame.end = cycle
        length = self.line_length(frame)
        last = max(min(start + length - 1, cycle - 1)
                   for start in frame.line_starts if start < cycle)
        frame.done = max(last + PIPE_CYCLES, cycle + ERROR_DONE_CYCLES)
        self.irq_status |= ERROR_BITS[error]
        self.event(cycle, "error", error)

    def row_complete(self, frame, cycle):
        frame.rows_done += 1
        frame.internal_end = cycle + self.internal_beats
        height = frame.settings.height
        if frame.rows_done == height:
            period = frame.line_starts[height - 1] - frame.line_starts[height - 2]
            last_start = frame.line_starts[height - 1]
            for k in (1, 2, 3):
                frame.line_starts.append(last_start + k * period)
            frame.done = frame.line_starts[-1] + self.line_length(frame) - 1 + PIPE_CYCLES

    def store_beat(self, frame, data):
        row = len(frame.line_starts) - 1
        column = 2 * frame.beats_in_line
        frame.data[row, column] = data & 0xFFF
        frame.data[row, column + 1] = (data >> 12) & 0xFFF
        frame.beats_in_line += 1

    def start_frame(self, cycle, data):
        settings = self.shadow
        frame = Frame(
            index=len(self.frames),
            start=cycle,
            settings=settings,
            table=self.table.copy(),
            data=np.zeros((settings.height, settings.width), dtype=np.int64),
            line_starts=[cycle],
        )
        self.frames.append(frame)
        self.frame = frame
        self.store_beat(frame, data)
        self.event(cycle, "frame_start", frame.index)

    def step(self, cycle, word):
        valid = (word >> 24) & 1
        line_start = (word >> 25) & 1
        frame_start = (word >> 26) & 1
        data = word & 0xFFFFFF
        frame = self.frame

        if frame is None:
            if valid and frame_start:
                self.take_shadows(cycle)
                if self.shadow.enable:
                    self.start_frame(cycle, data)
                else:
                    self.event(cycle, "frame_start_ignored")
            return

        if valid and frame_start:
            # The beat is dropped. A frame that an error has already ended only
            # flags FRAME_EARLY, since nothing is left to cut.
            self.event(cycle, "frame_start_dropped")
            if frame.end is not None:
                self.irq_status |= IRQ_FRAME_EARLY
                self.event(cycle, "error", "FRAME_EARLY")
            elif frame.rows_done < frame.settings.height:
                self.end_frame(frame, cycle, "FRAME_SHORT")
            else:
                self.end_frame(frame, cycle, "FRAME_EARLY")
            return

        # After the H rows only a frame start counts; every other beat lies outside the frame.
        if frame.end is not None or frame.rows_done == frame.settings.height:
            return

        half = frame.settings.width // 2
        in_line = frame.beats_in_line < half
        if in_line:
            if not valid or line_start:
                self.end_frame(frame, cycle, "LINE_SHORT")
                return
            self.store_beat(frame, data)
            if frame.beats_in_line == half:
                self.row_complete(frame, cycle)
        elif valid:
            if not line_start:
                self.end_frame(frame, cycle, "LINE_LONG")
            elif cycle <= frame.internal_end:
                self.end_frame(frame, cycle, "HBLANK_SHORT")
            else:
                frame.line_starts.append(cycle)
                frame.beats_in_line = 0
                self.store_beat(frame, data)

    def finish_frame(self, cycle):
        frame = self.frame
        if frame is not None and frame.done is not None and cycle >= frame.done:
            self.irq_status |= IRQ_FRAME_DONE
            self.event(frame.done, "frame_done", frame.index)
            self.frame = None

    def run(self, stream, operations=(), outputs=True):
        stream = [int(word) for word in stream]
        operations = list(operations)
        responses = [None] * len(operations)
        pending = sorted(range(len(operations)),
                         key=lambda n: (operations[n].cycle == END_OF_STREAM, n))
        mid = [n for n in pending if operations[n].cycle != END_OF_STREAM]
        last_mid = max((operations[n].cycle for n in mid), default=0)
        cursor = 0

        cycles = max(len(stream), last_mid + 1)
        for cycle in range(cycles):
            self.finish_frame(cycle)
            while cursor < len(mid) and operations[mid[cursor]].cycle <= cycle:
                responses[mid[cursor]] = self.perform(operations[mid[cursor]])
                cursor += 1
            self.step(cycle, stream[cycle] if cycle < len(stream) else 0)

        if self.frame is not None and self.frame.done is not None:
            self.finish_frame(self.frame.done)
        for n in pending[cursor:]:
            responses[n] = self.perform(operations[n])

        self.events.sort(key=lambda item: item[0])
        beats = self.output_beats() if outputs else []
        return RunResult(beats, responses, self.frames, self.events, self.irq_status)

    # OUTPUT BEATS

    def output_beats(self):
        beats = []
        for frame in self.frames:
            settings = frame.settings
            height = settings.height
            half = settings.width // 2
            length = self.line_length(frame)
            rows = [y for y in range(height) if y + 3 < len(frame.line_starts)]
            if not rows:
                continue
            result = reconstruct(frame.data, settings, frame.table, self.num_directions)
            for y in rows:
                trigger_row = frame.line_starts[y + 3]
                issued = length
                if frame.end is not None:
                    issued = min(length, max(0, frame.end - trigger_row))
                pairs = min(half, issued - self.internal_beats)
                for pair in range(max(0, pairs)):
                    even, odd = 2 * pair, 2 * pair + 1
                    cycle = trigger_row + pair + self.internal_beats + PIPE_CYCLES
                    input_cycle = frame.line_starts[y] + pair
                    beats.append(OutputBeat(
                        frame_start=int(y == 0 and pair == 0),
                        line_start=int(pair == 0),
                        confidence=int(result.confidence[y, even]
                                       | (result.confidence[y, odd] << 12)),
                        data=int(result.radiance[y, even] | (result.radiance[y, odd] << 20)),
                        cycle=cycle,
                        input_cycle=input_cycle,
                        latency=trigger_row - frame.line_starts[y] + self.delay,
                        frame=frame.index,
                        row=y,
                        pair=pair,
                    ))
        beats.sort(key=lambda beat: beat.cycle)
        for first, second in zip(beats, beats[1:]):
            if first.cycle == second.cycle:
                raise AssertionError(f"two output beats at cycle {first.cycle}")
        return beats
