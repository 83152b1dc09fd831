import heapq
import sys
from dataclasses import dataclass, field

import numpy as np

# SCHEDULE
# Stage lengths in core cycles, measured on the RTL. An event is placed in the stream cycle whose clock edge
# raises its register, so a trigger on stream line n is at cycle n.
STORE_LATENCY = 2                 # second sample of a word to the stored word count
CORRELATION_START_LATENCY = 1     # last condition met to the correlation start
CORRELATION_TAIL = 7              # last template step to the first lag result, and the done pulse
ALIGN_REJECT_BASE = 4             # done to a rejection, beyond the vectoring of the last pass
ALIGN_VECTORING_PER_LANE = 16     # two lags are vectored at once, 32 cycles a pair
ALIGN_ACCEPT_EXTRA = 43           # divider (7 steps), rotation (16 steps of 2 cycles) and 4 state cycles
TAKE_LATENCY = 1                  # alignment result, or a free coefficient register, to its take
ACCUMULATION_START_LATENCY = 1    # take, or a free accumulator, to the accumulation start
FIRST_HOP_START = 4               # trigger to the accumulation start of a run's first hop
READ_LATENCY = 4                  # interpolator read issue to its data, also the lead of the first read
WRITE_BACK_LATENCY = 12           # tap in the filter to its write-back (filter, derotator, accumulator)
TEMPLATE_FINISH_LATENCY = 2       # write-back of record sample 263 to a finished standby buffer
ACCUMULATOR_FREE_LATENCY = 1      # last write-back to a free accumulator
SEGMENT_FREE_LATENCY = 3          # last read data of a hop to the first trigger that finds its segment free
REJECT_FREE_LATENCY = 1           # take of a rejected hop to the first trigger that finds its segment free

# A case must keep every outcome this far from the cycle at which it would change.
TIMING_MARGIN = 20

# SIZES
SEGMENT_SAMPLES = 2048
WINDOW = 256
LAGS = 16
REFERENCE_LAG = 8
CORRELATION_READY_SAMPLES = 272
LEADING_SAMPLES = WINDOW + LAGS - 1
TEMPLATE_FIRST_SAMPLE = 8
NEVER = 1 << 60

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
ROTATION_START = 9949
ONE = 16384
ROUNDING = 8192
FIRST_HOP_TAPS = (0, ONE, 0, 0)

COUNTERS = ("IGNORED", "TAG_MISSES", "OVERRUNS", "REJECTED", "CANCELLED", "CLIPPED")
MAXIMUM_COUNT = 0xFFFFFFFF


# INTEGER HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(values, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    array = np.asarray(values)
    if array.size and (array.min() < low or array.max() > high):
        raise OverflowError(f"{name} leaves {bits} signed bits")


def sat16(values):
    return np.clip(values, -32768, 32767)


def split_samples(words):
    words = np.asarray(words, dtype=np.int64)
    i = ((words >> 16) & 0xFFFF) ^ 0x8000
    q = (words & 0xFFFF) ^ 0x8000
    return i - 0x8000, q - 0x8000


def join_samples(i, q):
    return ((np.asarray(i, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(q, dtype=np.int64) & 0xFFFF)


# CORRELATION

def correlate(hop_i, hop_q, template_i, template_q):
    xi = np.asarray(hop_i[:LEADING_SAMPLES], dtype=np.int64) >> 8
    xq = np.asarray(hop_q[:LEADING_SAMPLES], dtype=np.int64) >> 8
    ti = np.asarray(template_i, dtype=np.int64) >> 8
    tq = np.asarray(template_q, dtype=np.int64) >> 8
    real = []
    imaginary = []
    for lag in range(LAGS):
        wi = xi[lag:lag + WINDOW]
        wq = xq[lag:lag + WINDOW]
        real.append(int(np.dot(wi, ti) + np.dot(wq, tq)))
        imaginary.append(int(np.dot(wq, ti) - np.dot(wi, tq)))
    check_range(real + imaginary, 25, "correlation")
    return real, imaginary


# MAGNITUDE AND PHASE OF EACH LAG

def cordic_vector(real, imaginary):
    if real < 0:
        x, y, z = -real, -imaginary, 0x8000
    else:
        x, y, z = real, imaginary, 0
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check_range([x, y], 28, "vectoring CORDIC")
        z &= 0xFFFF
    return x, z


# PEAK AND FRACTION

def pick_peak(magnitudes):
    largest = max(magnitudes)
    peak = magnitudes.index(largest)
    if not 1 <= peak <= LAGS - 2:
        return False, peak, 0
    before = magnitudes[peak - 1]
    after = magnitudes[peak + 1]
    if not (largest > before and largest > after):
        return False, peak, 0
    divisor = 2 * largest - before - after
    numerator = after - before
    quotient = (128 * abs(numerator)) // divisor
    fraction = quotient if numerator >= 0 else -quotient
    return True, peak, fraction


# POSITION AND COEFFICIENTS

def position(peak, fraction):
    shift = 256 * (peak - REFERENCE_LAG) + fraction
    return shift >> 8, shift & 255


def coefficients(m):
    cube = m * m * m
    square = m * m
    weights = (
        -cube + 512 * square - 65536 * m,
        3 * cube - 1280 * square + 33554432,
        -3 * cube + 1024 * square + 65536 * m,
        cube - 256 * square,
    )
    return tuple(weight >> 11 for weight in weights)


# PHASE AT THE FRACTIONAL PEAK

def phase_at_peak(phases, peak, fraction):
    neighbour = peak + 1 if fraction >= 0 else peak - 1
    difference = signed(phases[neighbour] - phases[peak], 16)
    return (phases[peak] + ((abs(fraction) * difference) >> 8)) & 0xFFFF


# DEROTATION VECTOR

def cordic_rotate(phase):
    quarter = phase >> 14
    negate = quarter in (1, 2)
    z = signed(phase - 0x8000 if negate else phase, 16)
    x, y = ROTATION_START, 0
    for i, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        check_range([x, y, z], 18, "rotating CORDIC")
    if negate:
        return -x, -y
    return x, y


# ALIGNMENT

@dataclass
class Alignment:
    accept: bool
    lag: int
    fraction: int = 0
    phase: int = 0
    i0: int = 0
    taps: tuple = FIRST_HOP_TAPS
    cosine: int = ONE
    sine: int = 0
    magnitudes: list = field(default_factory=list)

    def snapshot(self):
        return (self.phase << 16) | ((self.fraction & 0xFF) << 8) | self.lag


def align(hop_i, hop_q, template_i, template_q):
    real, imaginary = correlate(hop_i, hop_q, template_i, template_q)
    vectors = [cordic_vector(re, im) for re, im in zip(real, imaginary)]
    magnitudes = [magnitude for magnitude, _ in vectors]
    phases = [phase for _, phase in vectors]
    accept, peak, fraction = pick_peak(magnitudes)
    if not accept:
        return Alignment(False, peak, magnitudes=magnitudes)
    i0, m = position(peak, fraction)
    phase = phase_at_peak(phases, peak, fraction)
    cosine, sine = cordic_rotate(phase)
    return Alignment(True, peak, fraction, phase, i0, coefficients(m), cosine, sine, magnitudes)


FIRST_HOP = Alignment(True, REFERENCE_LAG)


# INTERPOLATION AND DEROTATION

def tap_positions(i0):
    samples = np.arange(SEGMENT_SAMPLES)[:, None]
    positions = samples + i0 + np.arange(-1, 3)[None, :]
    inside = (positions >= 0) & (positions < SEGMENT_SAMPLES)
    return positions, inside


def interpolate(hop_i, hop_q, i0, taps):
    positions, inside = tap_positions(i0)
    addresses = positions[inside]
    if addresses.size and (addresses.min() < 0 or addresses.max() >= SEGMENT_SAMPLES):
        raise IndexError("interpolator addresses outside its segment")
    weights = np.asarray(taps, dtype=np.int64)[None, :]
    result = []
    for component in (hop_i, hop_q):
        values = np.zeros(positions.shape, dtype=np.int64)
        values[inside] = np.asarray(component, dtype=np.int64)[addresses]
        filtered = ((values * weights).sum(axis=1) + ROUNDING) >> 14
        check_range(filtered, 18, "interpolator output")
        result.append(filtered)
    return result


def derotate(y_i, y_q, cosine, sine):
    raw_i = (y_i * cosine + y_q * sine + ROUNDING) >> 14
    raw_q = (y_q * cosine - y_i * sine + ROUNDING) >> 14
    out_i = sat16(raw_i)
    out_q = sat16(raw_q)
    clipped = int(np.count_nonzero((out_i != raw_i) | (out_q != raw_q)))
    return out_i, out_q, clipped


# ACCUMULATION AND TEMPLATE

def accumulate(sums, samples, first):
    total = np.asarray(samples, dtype=np.int64) if first else sums + samples
    check_range(total, 32, "accumulator sum")
    return total


def template_shift(hop_number):
    return (hop_number - 1).bit_length()


def template_from_sums(sum_i, sum_q, hop_number):
    shift = template_shift(hop_number)
    window = slice(TEMPLATE_FIRST_SAMPLE, TEMPLATE_FIRST_SAMPLE + WINDOW)
    return sat16(sum_i[window] >> shift), sat16(sum_q[window] >> shift)


class Templates:
    NONE = "none"
    WRITING = "writing"
    FINISHED = "finished"

    # Order of the events of one cycle: a correlation start sees an update that finishes in its cycle, and an
    # update that begins in its cycle is decided after the swap.
    FINISH = 0
    DECIDE = 1

    def __init__(self):
        empty = np.zeros(WINDOW, np.int64)
        self.buffers = [(empty, empty, 0), (empty, empty, 0)]
        self.active = 0
        self.standby = self.NONE
        self.events = []
        self.order = 0
        self.updates = 0

    def start(self):
        self.standby = self.NONE
        self.events = []

    def push(self, cycle, rank, kind, content):
        self.order += 1
        heapq.heappush(self.events, (cycle, rank, self.order, kind, content))

    def request_update(self, cycle, finish, content, entry):
        self.push(cycle, self.DECIDE, "decide", (finish, content, entry))

    def advance(self, cycle, rank=DECIDE):
        while self.events and self.events[0][:2] <= (cycle, rank):
            _, _, _, kind, content = heapq.heappop(self.events)
            if kind == "decide":
                finish, update, entry = content
                if self.standby == self.FINISHED:
                    entry["update"] = "skipped"
                    continue
                if self.standby == self.WRITING:
                    raise RuntimeError("template update started while another is unfinished")
                entry["update"] = "written"
                self.standby = self.WRITING
                self.updates += 1
                self.push(finish, self.FINISH, "finish", update)
            else:
                self.buffers[1 - self.active] = content
                self.standby = self.FINISHED

    def correlation_start(self, cycle):
        self.advance(cycle, self.FINISH)
        if self.standby == self.FINISHED:
            self.active = 1 - self.active
            self.standby = self.NONE
        return self.buffers[self.active]


# SCHEDULE

@dataclass
class Schedule:
    lanes: int = 2
    correlation_slack: int = 0
    write_back_slack: int = 0

    @property
    def correlation_cycles(self):
        # 16 / LANES passes of 256 + LANES cycles, then one result a lane: 2,073, 1,051 and 543 cycles at 2, 4
        # and 8 lanes.
        passes = LAGS // self.lanes
        return passes * (WINDOW + self.lanes) + self.lanes + CORRELATION_TAIL + self.correlation_slack

    def align_cycles(self, accept):
        # Correlator done to the alignment result: 36 or 79 cycles at 2 lanes, 68 or 111 at 4, 132 or 175 at 8.
        cycles = ALIGN_REJECT_BASE + ALIGN_VECTORING_PER_LANE * self.lanes
        return cycles + ALIGN_ACCEPT_EXTRA if accept else cycles

    @property
    def write_back_latency(self):
        return WRITE_BACK_LATENCY + self.write_back_slack

    @classmethod
    def variants(cls, lanes):
        # The nominal schedule, then the correlation and the write-back later and earlier by the margin.
        return [cls(lanes)] + [cls(lanes, TIMING_MARGIN * sign, 0) for sign in (1, -1)] + \
               [cls(lanes, 0, TIMING_MARGIN * sign) for sign in (1, -1)]


def store_times(sample_cycles):
    # A word (samples 2w and 2w+1) is counted as stored a fixed time after its second sample.
    return sample_cycles[1::2] + STORE_LATENCY


@dataclass
class Resampling:
    write_back: np.ndarray
    last_read: int


def resample_times(stored, start, i0, schedule):
    # The interpolator emits hop positions i0 - 1 to i0 + 2,049 in order, one a cycle at most. Positions
    # before 0 cost no read, a word is read once it is stored and at most every other cycle, and its data
    # gives the even position in the cycle it arrives and the odd one in the next.
    first = i0 - 1
    final = i0 + SEGMENT_SAMPLES + 1
    first_word = max(first, 0) // 2
    last_word = min(final, SEGMENT_SAMPLES - 1) // 2
    words = np.arange(first_word, last_word + 1)
    offsets = 2 * (words - first_word)
    earliest = stored[words] - offsets
    earliest[0] = max(earliest[0], start + 1 + max(0, -READ_LATENCY - first))
    arrival = offsets + np.maximum.accumulate(earliest) + READ_LATENCY

    positions = np.arange(first, final + 1)
    emitted = np.empty(positions.size, np.int64)
    lead = positions < 0
    inside = (positions >= 0) & (positions < SEGMENT_SAMPLES)
    trail = positions >= SEGMENT_SAMPLES
    emitted[lead] = start + 1 + positions[lead] - first
    emitted[inside] = arrival[positions[inside] // 2 - first_word] + (positions[inside] & 1)
    emitted[trail] = arrival[-1] + 1 + positions[trail] - (SEGMENT_SAMPLES - 1)

    # Record sample k is complete when its last tap, position k + i0 + 2, is in the filter.
    write_back = emitted[3:3 + SEGMENT_SAMPLES] + schedule.write_back_latency
    return Resampling(write_back, int(arrival[-1]))


# RUN

@dataclass
class Stream:
    valid: np.ndarray
    trigger: np.ndarray
    tag: np.ndarray
    data: np.ndarray

    @classmethod
    def blank(cls, length):
        return cls(np.ones(length, np.int64), np.zeros(length, np.int64),
                   np.zeros(length, np.int64), np.zeros(length, np.int64))

    def __len__(self):
        return len(self.valid)


@dataclass
class Result:
    record: list
    counters: dict
    added: int
    span: int
    align_snapshot: int
    run_end: int
    triggers: list
    templates: Templates


@dataclass
class Hop:
    cycle: int
    segment: int
    stored: np.ndarray
    samples_i: np.ndarray
    samples_q: np.ndarray


class Run:
    def __init__(self, stream, hops_register, tag_register, schedule, templates, timing_only):
        self.stream = stream
        self.schedule = schedule
        self.templates = templates
        self.timing_only = timing_only
        self.hops_wanted = (hops_register & 0xFFFF) + 1
        self.tag_value = tag_register & 0xFFFF
        self.tag_mask = (tag_register >> 16) & 0xFFFF
        self.valid_cycles = np.flatnonzero(stream.valid)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.sum_i = np.zeros(SEGMENT_SAMPLES, np.int64)
        self.sum_q = np.zeros(SEGMENT_SAMPLES, np.int64)
        self.segment_free = [0, 0]
        self.capture_end = -1
        self.correlator_free = 0
        self.coefficients_free = 0
        self.accumulator_free = 0
        self.seed_done = NEVER
        self.run_end = NEVER
        self.added = 0
        self.first_trigger = 0
        self.last_trigger = 0
        self.align_snapshot = 0
        self.triggers = []

    def count(self, entry, outcome, counter=None):
        entry["outcome"] = outcome
        if counter:
            self.counters[counter] = min(self.counters[counter] + 1, MAXIMUM_COUNT)

    def trigger(self, cycle):
        tag = int(self.stream.tag[cycle])
        entry = dict(cycle=cycle, tag=tag)
        self.triggers.append(entry)
        free = [segment for segment in (0, 1) if self.segment_free[segment] <= cycle]
        if cycle > self.run_end:
            self.count(entry, "ignored", "IGNORED")
        elif (tag ^ self.tag_value) & self.tag_mask:
            self.count(entry, "tag miss", "TAG_MISSES")
        elif cycle <= self.capture_end or not free:
            self.count(entry, "overrun", "OVERRUNS")
        elif self.run_end < NEVER:
            self.late(entry, self.capture(cycle, free[0]))
        else:
            self.process(entry, self.capture(cycle, free[0]))

    def capture(self, cycle, segment):
        first_sample = int(np.searchsorted(self.valid_cycles, cycle))
        present = self.valid_cycles[first_sample:first_sample + SEGMENT_SAMPLES]
        sample_cycles = np.full(SEGMENT_SAMPLES, NEVER, np.int64)
        sample_cycles[:present.size] = present
        self.capture_end = int(sample_cycles[-1])
        samples_i, samples_q = split_samples(self.stream.data[present])
        missing = SEGMENT_SAMPLES - present.size
        return Hop(cycle, segment, store_times(sample_cycles),
                   np.pad(samples_i, (0, missing)), np.pad(samples_q, (0, missing)))

    def correlation_start(self, hop):
        ready = int(hop.stored[CORRELATION_READY_SAMPLES // 2 - 1])
        return max(ready, self.correlator_free, self.seed_done) + CORRELATION_START_LATENCY

    def correlate(self, entry, hop):
        start = self.correlation_start(hop)
        entry["correlation_start"] = start
        template_i, template_q, label = self.templates.correlation_start(start)
        entry["template"] = label
        if self.timing_only:
            alignment = FIRST_HOP
        else:
            alignment = align(hop.samples_i, hop.samples_q, template_i, template_q)
        entry["alignment"] = alignment
        done = start + self.schedule.correlation_cycles
        result = done + self.schedule.align_cycles(alignment.accept)
        take = max(result, self.coefficients_free) + TAKE_LATENCY
        self.correlator_free = take
        return alignment, take

    def late(self, entry, hop):
        # A hop that starts before the run end is cancelled by it, unless it is rejected first. One that is
        # correlated and accepted before the run end still sets SNAP_ALIGN.
        if self.correlation_start(hop) <= self.run_end:
            alignment, take = self.correlate(entry, hop)
            if take <= self.run_end:
                entry["take"] = take
                if not alignment.accept:
                    self.count(entry, "rejected", "REJECTED")
                    return
                self.align_snapshot = alignment.snapshot()
        # A cancelled hop holds its segment until the run end cancels it.
        self.segment_free[hop.segment] = max(self.segment_free[hop.segment], self.run_end)
        entry["segment_free"] = self.segment_free[hop.segment]
        self.count(entry, "cancelled", "CANCELLED")

    def process(self, entry, hop):
        first = self.added == 0
        if first:
            alignment = FIRST_HOP
            entry["alignment"] = alignment
            start = hop.cycle + FIRST_HOP_START
        else:
            alignment, take = self.correlate(entry, hop)
            entry["take"] = take
            if not alignment.accept:
                self.count(entry, "rejected", "REJECTED")
                self.segment_free[hop.segment] = take + REJECT_FREE_LATENCY
                entry["segment_free"] = self.segment_free[hop.segment]
                return
            self.align_snapshot = alignment.snapshot()
            start = max(take, self.accumulator_free) + ACCUMULATION_START_LATENCY
        self.add(entry, hop, alignment, start, first)

    def add(self, entry, hop, alignment, start, first):
        resampling = resample_times(hop.stored, start, alignment.i0, self.schedule)
        write_back = resampling.write_back
        if write_back[-1] >= NEVER // 2:
            raise ValueError(f"the hop of the trigger in cycle {hop.cycle} is never fully stored")
        self.coefficients_free = start
        self.accumulator_free = int(write_back[-1]) + ACCUMULATOR_FREE_LATENCY
        self.segment_free[hop.segment] = resampling.last_read + SEGMENT_FREE_LATENCY
        entry["segment_free"] = self.segment_free[hop.segment]
        self.added += 1
        self.count(entry, "added")
        entry["accumulation"] = (start, int(write_back[-1]))
        if first:
            self.first_trigger = hop.cycle
        self.last_trigger = hop.cycle

        if not self.timing_only:
            y_i, y_q = interpolate(hop.samples_i, hop.samples_q, alignment.i0, alignment.taps)
            out_i, out_q, clipped = derotate(y_i, y_q, alignment.cosine, alignment.sine)
            self.counters["CLIPPED"] = min(self.counters["CLIPPED"] + clipped, MAXIMUM_COUNT)
            self.sum_i = accumulate(self.sum_i, out_i, first)
            self.sum_q = accumulate(self.sum_q, out_q, first)

        template_i, template_q = template_from_sums(self.sum_i, self.sum_q, self.added)
        finish = int(write_back[TEMPLATE_FIRST_SAMPLE + WINDOW - 1]) + TEMPLATE_FINISH_LATENCY
        entry["update_finish"] = finish
        self.templates.request_update(start, finish, (template_i, template_q, self.added), entry)
        if first:
            self.seed_done = finish
        if self.added == self.hops_wanted:
            self.run_end = int(write_back[-1])

    def result(self):
        self.templates.advance(self.run_end)
        span = self.last_trigger - self.first_trigger
        record = readout(self.sum_i, self.sum_q, span, self.tag_value, self.added)
        return Result(record, dict(self.counters), self.added, span, self.align_snapshot, self.run_end,
                      self.triggers, self.templates)


def run(stream, hops_register, tag_register, schedule, templates=None, timing_only=False):
    templates = templates or Templates()
    templates.start()
    engine = Run(stream, hops_register, tag_register, schedule, templates, timing_only)
    for cycle in np.flatnonzero(stream.trigger):
        engine.trigger(int(cycle))
    return engine.result()


# READOUT

def readout(sum_i, sum_q, span, tag_value, added):
    header = ((span & 0xFFFFFFFF) << 32) | (tag_value << 16) | ((added - 1) & 0xFFFF)
    words = [header]
    for i, q in zip(sum_i.tolist(), sum_q.tolist()):
        words.append(((i & 0xFFFFFFFF) << 32) | (q & 0xFFFFFFFF))
    return words


# SCHEDULE TABLE

def repeat_stream(repeat, hops):
    stream = Stream.blank(hops * repeat + 2 * SEGMENT_SAMPLES)
    stream.trigger[0:hops * repeat:repeat] = 1
    return stream


def steady_state(lanes, repeat, hops=256):
    result = run(repeat_stream(repeat, hops), hops - 1, 0, Schedule(lanes), timing_only=True)
    added = [entry for entry in result.triggers if entry["outcome"] == "added"]
    latencies = [entry["accumulation"][0] - entry["cycle"] for entry in added]
    lossless = len(added) == hops and latencies[-1] == latencies[hops // 2]
    last = added[-1]
    start, end = last["accumulation"]
    every = hops / max(result.templates.updates, 1)
    return lossless, start - last["cycle"], end - last["cycle"], every


def shortest_repeat(lanes):
    low = SEGMENT_SAMPLES - 1
    high = 3 * SEGMENT_SAMPLES
    while high - low > 1:
        middle = (low + high) // 2
        if steady_state(lanes, middle)[0]:
            high = middle
        else:
            low = middle
    return high


def schedule_table(lanes_choices=(2, 4, 8)):
    rows = []
    for lanes in lanes_choices:
        repeat = shortest_repeat(lanes)
        _, start, end, every = steady_state(lanes, repeat)
        rows.append((lanes, Schedule(lanes).correlation_cycles, repeat, start, end, every))
    return rows


def print_schedule():
    print("LANES  correlation  shortest repeat  accumulation start  accumulation end  template update")
    for lanes, correlation, repeat, start, end, every in schedule_table():
        print(f"{lanes:5d}  {correlation:11d}  {repeat:15d}  {start:18d}  {end:16d}  every {round(every)} hops")
    print("Cycles. Start and end count from a hop's trigger to its accumulation start and to its last")
    print("write-back, in steady state at the shortest repeat that loses no hop.")


if __name__ == "__main__":
    if sys.argv[1:] == ["schedule"]:
        print_schedule()
    else:
        sys.exit("usage: hae_model.py schedule")
