#!/usr/bin/env python3
import argparse
import json
import math
import sys
from collections import deque
from dataclasses import dataclass, field

import numpy as np

# sizes
LANES = 4
MARKER_PERIOD = 64
FRAME_STEPS = 4096
FRAME_SAMPLES = 4 * FRAME_STEPS
CLOSING_STEP = 4032
RAMP_SUM = FRAME_STEPS * (FRAME_STEPS - 1) // 2
CHANNELS = 16384
BANKS = 8
BANK_WORDS = CHANNELS // BANKS
SPECTRUM_CYCLES = CHANNELS // 4
SUM_MASK = (1 << 39) - 1
QUEUE_DEPTH = 4
SPEC_DELAY = 8

# number formats
FRACTION_BITS = 56
ONE = 1 << FRACTION_BITS
FRACTION_MASK = ONE - 1
DELTA_LIMIT = 1 << 46
STEP_SHIFT = 14
PHASE_MASK = (1 << 32) - 1
FREQ_MASK = (1 << 48) - 1
TABLE_BITS = 10

# measured stages in core cycles, from the slowest lane's marker capture edge to smp_first
PIPELINE = {
    "lane write and margin word": 8,
    "synchronizer": 2,
    "start and read": 1,
    "group register": 1,
    "nco and mixer": 7,
    "resampler": 8,
    "output register": 1,
}
LANE_STAGES = ("lane write and margin word", "synchronizer", "start and read", "group register")
DSP_STAGES = ("nco and mixer", "resampler", "output register")
GROUP_TO_OUTPUT = sum(PIPELINE[name] for name in DSP_STAGES)
LATENCY_LIMIT = 40

# lane crossings
LANE_PERIOD = 4
WRITE_SEEN_EDGES = 2
READ_SEEN_EDGES = 3
READ_TO_GROUP = 2
COMMIT_SEEN_CYCLES = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# lane, sample and spectrum words

def unpack_word(word, width=8, count=4):
    samples = []
    for j in range(count):
        lane = word >> (2 * width * j)
        samples.append((signed(lane, width), signed(lane >> width, width)))
    return samples


def pack_word(samples, width=8):
    mask = (1 << width) - 1
    word = 0
    for j, (i, q) in enumerate(samples):
        word |= ((i & mask) | ((q & mask) << width)) << (2 * width * j)
    return word


def unpack_groups(groups):
    data = np.array(groups, dtype="<u8").view(np.int8).astype(np.int64).reshape(-1, 4, 2)
    return data[:, :, 0].reshape(-1), data[:, :, 1].reshape(-1)


def pack_spec(sums):
    word = 0
    for j, value in enumerate(sums):
        word |= (value & SUM_MASK) << (39 * j)
    return word


# nco and mixer

def sine_table():
    theta = [2 * math.pi * (n + 0.5) / (1 << TABLE_BITS) for n in range(1 << TABLE_BITS)]
    cosine = np.array([math.floor(127 * math.cos(x) + 0.5) for x in theta], dtype=np.int64)
    sine = np.array([math.floor(127 * math.sin(x) + 0.5) for x in theta], dtype=np.int64)
    return cosine, sine


COSINE, SINE = sine_table()


def nco_phases(groups, freq, ramp, switches=()):
    """Phase of every sample, with switches given as (sample, nco_freq, nco_ramp)."""
    phases = np.zeros(4 * groups, dtype=np.int64)
    accumulator = (freq & PHASE_MASK) << 16
    step = signed(ramp, 32)
    phase = 0
    group = 0
    lanes = np.arange(4, dtype=np.int64)
    plan = sorted(s for s in switches if 0 <= s[0] < 4 * groups)

    for sample, new_freq, new_ramp in plan + [(4 * groups, None, None)]:
        switch_group = sample // 4
        count = switch_group - group
        if count > 0:
            index = np.arange(count, dtype=np.int64)
            frequency = ((accumulator + index * step) & FREQ_MASK) >> 16
            start = phase + 4 * np.concatenate(([0], np.cumsum(frequency)[:-1]))
            block = (start[:, None] + frequency[:, None] * lanes[None, :]) & PHASE_MASK
            phases[4 * group:4 * switch_group] = block.reshape(-1)
            phase = int(start[-1] + 4 * frequency[-1]) & PHASE_MASK
            accumulator = (accumulator + count * step) & FREQ_MASK
            group = switch_group
        if new_freq is None:
            break

        # switch inside one group
        old = accumulator >> 16
        accumulator = (new_freq & PHASE_MASK) << 16
        new = accumulator >> 16
        split = sample - 4 * group
        for j in range(4):
            value = phase + j * old if j < split else phase + split * old + (j - split) * new
            phases[4 * group + j] = value & PHASE_MASK
        phase = (phase + split * old + (4 - split) * new) & PHASE_MASK
        step = signed(new_ramp, 32)
        group += 1

    return phases


def mix(x_i, x_q, phases):
    index = np.asarray(phases, dtype=np.int64) >> (32 - TABLE_BITS)
    cosine = COSINE[index]
    sine = SINE[index]
    y_i = (x_i * cosine + x_q * sine + 64) >> 7
    y_q = (x_q * cosine - x_i * sine + 64) >> 7
    return y_i, y_q


# farrow interpolator

def farrow(y_m1, y_0, y_1, y_2, m):
    a0 = 2 * y_0
    a1 = y_1 - y_m1
    a2 = 2 * y_m1 - 5 * y_0 + 4 * y_1 - y_2
    a3 = -y_m1 + 3 * y_0 - 3 * y_1 + y_2
    h2 = a2 + ((a3 * m) >> 8)
    h1 = a1 + ((h2 * m) >> 8)
    h0 = a0 + ((h1 * m) >> 8)
    return np.clip((h0 + 1) >> 1, -512, 511)


# frame arithmetic

def ramp_limit(delta, rho):
    last = delta + (FRAME_STEPS - 1) * rho
    if last < 0 or last >= DELTA_LIMIT:
        return 0, True
    return rho, False


def frame_advance(w, p, delta, ramp_eff):
    position = (w << FRACTION_BITS) + p
    position += FRAME_SAMPLES << FRACTION_BITS
    position += 4 * (FRAME_STEPS * delta + ramp_eff * RAMP_SUM)
    return position >> FRACTION_BITS, position & FRACTION_MASK


def clamp_delta(delta):
    return min(max(delta, 0), DELTA_LIMIT - 1)


def resampler_steps(steps, delta, rho):
    """Recurrence alone, one Doppler set, with the frame ramp rule."""
    w = 0
    p = 0
    produced = 0
    slips = []
    ramp_eff, _ = ramp_limit(delta, rho)
    for k in range(steps):
        c3 = (p + 3 * delta) >> FRACTION_BITS
        if w + 5 + c3 > 4 * k + 7:
            slips.append(k)
            continue
        advance = p + 4 * delta
        w += 4 + (advance >> FRACTION_BITS)
        p = advance & FRACTION_MASK
        delta += ramp_eff
        produced += 1

        # next frame's step, loaded after the last step
        if produced % FRAME_STEPS == 0:
            delta = clamp_delta(delta)
            ramp_eff, _ = ramp_limit(delta, rho)
    return produced, slips


# register set and core state

@dataclass(frozen=True)
class DopplerSet:
    nco_freq: int = 0
    nco_ramp: int = 0
    rs_step: int = 0
    rs_ramp: int = 0
    bin_offset: int = 0

    @classmethod
    def from_dict(cls, values):
        keys = ("nco_freq", "nco_ramp", "rs_step", "rs_ramp", "bin_offset")
        return cls(**{key: int(str(values.get(key, 0)), 0) for key in keys})

    @property
    def delta(self):
        return (self.rs_step & PHASE_MASK) << STEP_SHIFT

    @property
    def rho(self):
        return signed(self.rs_ramp, 32)

    @property
    def offset(self):
        return self.bin_offset & (CHANNELS - 1)


@dataclass
class Commit:
    step: int
    doppler: DopplerSet
    accepted: bool = False
    frame: int = None


@dataclass
class Frame:
    index: int
    first_step: int
    w: int
    p: int
    delta: int
    ramp_eff: int
    ramp_limit: bool
    doppler: DopplerSet
    next_w: int
    next_p: int
    closing_step: int = None
    last_step: int = None
    whole: bool = False


@dataclass
class Segment:
    doppler: DopplerSet
    steps: int
    produce: np.ndarray
    slips: list
    frames: list
    switches: list
    commits: list
    records: list
    positions: list
    mixed_i: np.ndarray
    mixed_q: np.ndarray
    out_i: np.ndarray
    out_q: np.ndarray

    def smp_words(self):
        words = []
        for row in range(len(self.out_i)):
            samples = list(zip(self.out_i[row].tolist(), self.out_q[row].tolist()))
            words.append(pack_word(samples, 10))
        return words

    def smp_port(self, steps=None):
        """(first, valid, data) on the smp_ port for every step from step 0, slips as (0, 0, 0)."""
        steps = self.steps if steps is None else min(steps, self.steps)
        firsts = {frame.first_step for frame in self.frames}
        words = iter(self.smp_words())
        port = []
        for k in range(steps):
            if self.produce[k]:
                port.append((int(k in firsts), 1, next(words)))
            else:
                port.append((0, 0, 0))
        return port


class Core:
    """Doppler commit, NCO, mixer, resampler and frame records across starts.

    Step k is the core cycle k + 1 after grp_start. Commit times are given as the step in
    which the core sees the commit, which is three core cycles after commit_toggle changes.
    A commit seen at step -1 (the grp_start cycle) or earlier is applied at the start.
    """

    def __init__(self, int_length=1):
        self.active = DopplerSet()
        self.pending = None
        self.int_length = int_length
        self.countdown = 0
        self.frame_count = 0
        self.ramp_limit_frames = []

    def commit(self, doppler, step=-1):
        # the register side refuses commits until the apply reaches it, a few cycles after the frame start
        if self.pending is not None:
            return Commit(step, doppler, False)
        self.pending = Commit(step, doppler, True)
        return self.pending

    def next_record(self, offset):
        int_start = self.countdown == 0
        if int_start:
            self.countdown = max(self.int_length, 1) - 1
        else:
            self.countdown -= 1
        self.frame_count = (self.frame_count + 1) & PHASE_MASK
        return offset, int_start

    def run(self, groups, commits=()):
        outcomes = []
        timed = sorted(((int(step), doppler) for step, doppler in commits), key=lambda item: item[0])
        while timed and timed[0][0] < 0:
            step, doppler = timed.pop(0)
            outcomes.append(self.commit(doppler, step))

        # every start applies a pending set
        if self.pending is not None:
            self.active = self.pending.doppler
            self.pending.frame = 0
            self.pending = None
        start_set = self.active

        steps = max(len(groups) - 1, 0)
        produce = np.zeros(steps, dtype=bool)
        slips = []
        frames = []
        switches = []
        positions = []
        planned = None
        w = 0
        p = 0
        delta = start_set.delta
        rho = start_set.rho
        ramp_eff = 0
        produced = 0
        cursor = 0

        for k in range(steps):
            while cursor < len(timed) and timed[cursor][0] <= k:
                outcomes.append(self.commit(timed[cursor][1], timed[cursor][0]))
                cursor += 1

            c3 = (p + 3 * delta) >> FRACTION_BITS
            if w + 5 + c3 > 4 * k + 7:
                slips.append(k)
                continue
            produce[k] = True
            index = produced % FRAME_STEPS

            # frame start
            if index == 0:
                number = produced // FRAME_STEPS
                if number == 0:
                    doppler = start_set
                elif planned is not None:
                    assert w == frames[-1].next_w
                    doppler = planned.doppler
                    planned.frame = number
                    self.active = doppler
                    self.pending = None
                    planned = None
                else:
                    doppler = frames[-1].doppler
                ramp_eff, limited = ramp_limit(delta, rho)
                if limited:
                    self.ramp_limit_frames.append(number)
                next_w, next_p = frame_advance(w, p, delta, ramp_eff)
                frames.append(Frame(number, k, w, p, delta, ramp_eff, limited, doppler, next_w, next_p))

            # closing point, the step itself included
            if index == CLOSING_STEP:
                frames[-1].closing_step = k
                if self.pending is not None and self.pending.step <= k:
                    planned = self.pending
                    switches.append((frames[-1].next_w, planned.doppler.nco_freq, planned.doppler.nco_ramp))

            positions.append((k, w, p, delta))
            advance = p + 4 * delta
            w += 4 + (advance >> FRACTION_BITS)
            p = advance & FRACTION_MASK
            delta += ramp_eff
            produced += 1

            # The next frame's step is loaded right after the last step, so the slips before the
            # next frame are decided with it. Deciding them with the old step can produce an
            # output whose taps have not arrived.
            if index == FRAME_STEPS - 1:
                frames[-1].last_step = k
                frames[-1].whole = True
                if planned is not None:
                    delta = planned.doppler.delta
                    rho = planned.doppler.rho
                else:
                    delta = clamp_delta(delta)

        # a stop keeps a planned set pending, and its nco switch stays only if the switch sample reached the nco
        while cursor < len(timed):
            outcomes.append(self.commit(timed[cursor][1], timed[cursor][0]))
            cursor += 1
        if planned is not None and switches and switches[-1][0] >= 4 * len(groups):
            switches.pop()

        # datapath
        x_i, x_q = unpack_groups(groups) if groups else (np.zeros(0, np.int64), np.zeros(0, np.int64))
        phases = nco_phases(len(groups), start_set.nco_freq, start_set.nco_ramp, switches)
        mixed_i, mixed_q = mix(x_i, x_q, phases)
        out_i, out_q = interpolate(mixed_i, mixed_q, positions)

        records = [self.next_record(frame.doppler.offset) for frame in frames if frame.whole]
        return Segment(start_set, steps, produce, slips, frames, switches, outcomes, records, positions,
                       mixed_i, mixed_q, out_i, out_q)


def interpolate(y_i, y_q, positions):
    if not positions:
        return np.zeros((0, 4), np.int64), np.zeros((0, 4), np.int64)
    state = np.array([position[1:] for position in positions], dtype=object)
    w = state[:, 0].astype(np.int64)[:, None]
    p = state[:, 1].astype(np.int64)[:, None]
    delta = state[:, 2].astype(np.int64)[:, None]
    x = p + np.arange(4, dtype=np.int64)[None, :] * delta
    n = w + np.arange(4, dtype=np.int64)[None, :] + (x >> FRACTION_BITS)
    m = (x >> (FRACTION_BITS - 8)) & 0xFF

    # one zero in front stands for y[-1]
    padded_i = np.concatenate(([0], y_i))
    padded_q = np.concatenate(([0], y_q))
    taps = [n + offset for offset in range(4)]
    out_i = farrow(*(padded_i[t] for t in taps), m)
    out_q = farrow(*(padded_q[t] for t in taps), m)
    return out_i, out_q


# lanes and deskew

@dataclass
class Start:
    decided: int
    markers: list
    marker_captures: list
    groups: list = field(default_factory=list)
    stop: str = None
    stop_cycle: int = None

    @property
    def grp_start(self):
        return self.decided + READ_TO_GROUP

    @property
    def latency(self):
        """Core cycles from the slowest lane's marker capture edge to smp_first of frame 0."""
        return self.grp_start + GROUP_TO_OUTPUT - max(self.marker_captures)


def lane_streams(groups, lead, phase, filler_seed=1, fast=()):
    """Lane words (capture edge, data, marker) carrying a group stream after each lane's lead words.

    Times are in core cycles, and a lane edge at a whole number coincides with a core edge. Each
    (lane, word, count) in fast gives that lane count words at half the lane period from the
    word on, as a PHY clock running at twice its rate would, and leaves the lane count / 2 words
    ahead.
    """
    rng = np.random.default_rng(filler_seed)
    lanes = []
    for lane in range(LANES):
        own = groups[lane::LANES]
        words = [int(x) for x in rng.integers(0, 1 << 63, size=lead[lane], dtype=np.int64)] + list(own)
        bursts = [(first, count) for number, first, count in fast if number == lane]
        stream = []
        for k, data in enumerate(words):
            marker = k >= lead[lane] and (k - lead[lane]) % MARKER_PERIOD == 0
            marker = marker or (k < lead[lane] and (lead[lane] - k) % MARKER_PERIOD == 0)
            gained = sum(min(max(k - first, 0), count) for first, count in bursts) * LANE_PERIOD // 2
            stream.append((phase[lane] + LANE_PERIOD * k - gained, data, marker))
        lanes.append(stream)
    return lanes


def core_edge_after(time, edges):
    """Core cycle that starts at the given core edge after a lane event; a coincident edge samples the old value."""
    return math.floor(time) + edges


def lane_edge_after(time, phase, edges):
    """The given lane edge strictly after a core time."""
    return phase + LANE_PERIOD * (math.floor((time - phase) / LANE_PERIOD) + edges)


def deskew(lanes, depth=8, release=0, horizon=None):
    """Lane buffers, readers and the deskew rotation, one core cycle at a time."""
    last = max((words[-1][0] for words in lanes if words), default=0)
    horizon = int(last) + 64 if horizon is None else horizon
    phases = [words[0][0] % LANE_PERIOD if words else 0 for words in lanes]

    incoming = [deque(word for word in words if word[0] >= release) for words in lanes]
    stored = [[] for _ in range(LANES)]
    written = [0] * LANES
    reads = [[] for _ in range(LANES)]
    reads_seen = [0] * LANES
    head = [0] * LANES
    age = [3] * LANES
    read_word = [None] * LANES
    overflow_seen_at = [None] * LANES
    overflow_last = [False] * LANES
    overflows = []

    starts = []
    run = None
    running = False
    hunting = False
    phase = 0
    emit = False
    emit_lane = 0
    rotation_marker = False

    for t in range(release, horizon + 1):
        # writes whose pointer reaches the reader in this cycle, judged on the reads the write side has seen
        arrived = [False] * LANES
        for lane in range(LANES):
            queue = incoming[lane]
            while queue and core_edge_after(queue[0][0] + LANE_PERIOD, WRITE_SEEN_EDGES) <= t:
                capture, data, marker = queue.popleft()
                write_edge = capture + LANE_PERIOD
                # a read in cycle t moves the read pointer at core edge t + 1
                history = reads[lane]
                while (reads_seen[lane] < len(history)
                       and lane_edge_after(history[reads_seen[lane]] + 1, phases[lane], READ_SEEN_EDGES) <= write_edge):
                    reads_seen[lane] += 1
                if written[lane] - reads_seen[lane] >= depth:
                    overflows.append((lane, write_edge))
                    if overflow_seen_at[lane] is None:
                        overflow_seen_at[lane] = core_edge_after(write_edge, WRITE_SEEN_EDGES)
                    continue
                written[lane] += 1
                stored[lane].append((capture, data, marker))
                arrived[lane] = True

        # readers
        fill = [len(stored[lane]) - head[lane] for lane in range(LANES)]
        empty = [count == 0 for count in fill]
        word = [stored[lane][head[lane]] if fill[lane] else None for lane in range(LANES)]
        age_now = [0 if arrived[lane] else age[lane] for lane in range(LANES)]
        overflow_seen = [at is not None and at <= t for at in overflow_seen_at]
        overflow_event = any(seen and not before for seen, before in zip(overflow_seen, overflow_last))
        ready = []
        for lane in range(LANES):
            holding = hunting and not empty[lane] and word[lane][2]
            late = fill[lane] == depth - 3 and age_now[lane] > 4 - lane
            ready.append(holding and 2 <= fill[lane] <= depth - 3 and not late)

        # start, rotation and stop
        start = hunting and all(ready) and not overflow_event
        reading = start or running
        empty_read = running and empty[phase]
        lane_word = read_word[emit_lane]
        mismatch = emit and emit_lane != 0 and lane_word[2] != rotation_marker
        stop = overflow_event or empty_read or mismatch
        flush = not running and not hunting

        if emit and not stop:
            run.groups.append(lane_word[1])
        if running and stop:
            run.stop = "overflow" if overflow_event else "empty" if empty_read else "align"
            run.stop_cycle = t
        if start:
            captures = [word[lane][0] for lane in range(LANES)]
            run = Start(t, list(head), captures)
            starts.append(run)

        # registers
        advance = [False] * LANES
        for lane in range(LANES):
            if not empty[lane]:
                dropped = hunting and (not word[lane][2] or fill[lane] >= depth - 2)
                advance[lane] = flush or (reading and phase == lane) or dropped
        if emit and emit_lane == 0:
            rotation_marker = lane_word[2]
        emit, emit_lane = reading and not stop, phase
        phase = (phase + 1) % LANES if reading and not stop else 0
        if running:
            if stop:
                running, hunting = False, True
        elif start:
            running, hunting = True, False
        else:
            hunting = True
        for lane in range(LANES):
            if not empty[lane]:
                read_word[lane] = word[lane]
            if advance[lane]:
                head[lane] += 1
                reads[lane].append(t)
            age[lane] = 1 if arrived[lane] else min(age[lane] + 1, 3)
        overflow_last = overflow_seen

    if run is not None and run.stop is None:
        run.stop, run.stop_cycle = "end", horizon
    return starts, overflows


# register side

REVISIONS = ("1.0", "1.1", "1.2", "1.3", "1.4")
ADDR_ID = 0x000
ADDR_STATUS = 0x008
ADDR_IRQ_ENABLE = 0x00C
STICKY_BITS = {"align_err": 8, "overflow": 9, "ramp_limit": 10, "queue_err": 11}
LANE_OVERFLOW_SHIFT = 12


class Registers:
    """ID, the sticky STATUS bits, IRQ_ENABLE and irq, one cfg_clk cycle at a time.

    Release 1.4 adds LANE_OVERFLOW in STATUS[15:12] and reads ID 0x51445402. Releases 1.0 to 1.3
    have neither and read ID 0x51445401.
    """

    def __init__(self, revision="1.3"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {', '.join(REVISIONS)}")
        self.revision = revision
        self.lane_bits = revision == "1.4"
        self.id = 0x51445402 if self.lane_bits else 0x51445401
        self.reset()

    def reset(self):
        self.sticky = 0
        self.lane_overflow = 0
        self.irq_enable = 0
        self.irq = False

    def cycle(self, events=(), overflow_lanes=(), write=None):
        """One cfg_clk cycle: sticky events by name, lanes whose overflow event falls in it, and
        a write (address, data, strobe) handled in it. A new event wins over a clear."""
        sets = 0
        for name in events:
            sets |= 1 << STICKY_BITS[name]
        lane_sets = 0
        for lane in overflow_lanes:
            sets |= 1 << STICKY_BITS["overflow"]
            lane_sets |= 1 << lane
        clears = 0
        lane_clears = 0
        enable = self.irq_enable
        if write is not None:
            address, data, strobe = write
            if address == ADDR_STATUS and strobe & 0x2:
                clears = data & 0xF00
                lane_clears = (data >> LANE_OVERFLOW_SHIFT) & 0xF
            if address == ADDR_IRQ_ENABLE and strobe & 0x2:
                enable = data & 0xF00

        # irq is a register on the bits as they were at the start of the cycle
        self.irq = bool(self.sticky & self.irq_enable)
        self.sticky = (self.sticky & ~clears) | sets
        if self.lane_bits:
            self.lane_overflow = (self.lane_overflow & ~lane_clears) | lane_sets
        self.irq_enable = enable

    def status(self, locked=False, lane_up=(False,) * LANES, pending=False):
        word = int(locked) | self.sticky | int(pending) << 16
        for lane, level in enumerate(lane_up):
            word |= int(level) << (4 + lane)
        return word | self.lane_overflow << LANE_OVERFLOW_SHIFT

    def read(self, address, **levels):
        if address == ADDR_ID:
            return self.id
        if address == ADDR_STATUS:
            return self.status(**levels)
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        raise ValueError(f"address 0x{address:03x} is not modelled")


# latency and throughput

def latency_budget():
    lane = sum(PIPELINE[name] for name in LANE_STAGES)
    return {"stages": dict(PIPELINE), "lane": lane, "dsp": GROUP_TO_OUTPUT, "total": lane + GROUP_TO_OUTPUT,
            "limit": LATENCY_LIMIT}


def latency_over_phases(depth=8, steps=16):
    """Latency of a start without skew, for lane phases across one lane period."""
    groups = list(range(4 * 3 * MARKER_PERIOD // 2))
    figures = []
    for index in range(steps):
        offset = LANE_PERIOD * index / steps
        starts, _ = deskew(lane_streams(groups, [0] * LANES, [offset] * LANES), depth)
        figures.append(starts[0].latency)
    return min(figures), max(figures)


def throughput(rs_step=0xFFFFFFFF, rs_ramp=0, steps=1 << 18):
    delta = (rs_step & PHASE_MASK) << STEP_SHIFT
    produced, slips = resampler_steps(steps, delta, signed(rs_ramp, 32))
    gaps = [b - a for a, b in zip([-1] + slips, slips)]
    return {
        "steps": steps,
        "samples per cycle": 4 * produced / steps,
        "bound": 4 / (1 + delta / ONE),
        "slips": len(slips),
        "first slip": slips[0] if slips else None,
        "minimum slip interval": min(gaps[1:]) if len(gaps) > 1 else None,
    }


# detector, banks and readout

class Bank:
    def __init__(self):
        self.ram = [None] * BANK_WORDS
        self.buffer = None
        self.inflight = None
        self.collisions = 0
        self.double_entries = 0

    def cycle(self, read):
        """One core cycle: read is (address, power, int_start) or None. Returns the old sum read."""
        write = None
        if self.inflight is not None:
            address, old, power, int_start = self.inflight
            if int_start or old is None:
                value = power if int_start else None
            else:
                value = (old + power) & SUM_MASK
            write = (address, value)
            self.inflight = None

        # write back, defer into the buffer, or drain it
        if write is not None and read is not None:
            self.collisions += 1
            if self.buffer is not None and self.buffer[0] != write[0]:
                self.double_entries += 1
            self.buffer = write
        elif write is not None:
            self.ram[write[0]] = write[1]
            if self.buffer is not None and self.buffer[0] == write[0]:
                self.buffer = None
        elif read is None and self.buffer is not None:
            self.ram[self.buffer[0]] = self.buffer[1]
            self.buffer = None

        old = None
        if read is not None:
            address, power, int_start = read
            old = self.buffer[1] if self.buffer is not None and self.buffer[0] == address else self.ram[address]
            self.inflight = (address, old, power, int_start)
        return old

    def contents(self):
        words = list(self.ram)
        if self.buffer is not None:
            words[self.buffer[0]] = self.buffer[1]
        return words


def bank_address(channel):
    return channel % BANKS, channel // BANKS


class Accumulator:
    """Frame queue, detector, crossbar and the eight accumulator banks, cycle by cycle.

    cycle() takes the bin_ port and fq_push of one core cycle. The port is registered, so a
    bin_first pops the queue one cycle later, together with the push given in that call.
    """

    def __init__(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.queue = deque()
        self.queue_errors = 0
        self.holds_sums = False
        self.active = False
        self.current = None
        self.port = (False, False, 0)
        self.spectrum_count = 0
        self.readout = []
        self.cycle_count = 0

    def push(self, record):
        if len(self.queue) >= QUEUE_DEPTH:
            self.queue_errors += 1
            return False
        self.queue.append(record)
        return True

    def cycle(self, valid=False, first=False, data=0, push=None):
        (valid, first, data), self.port = self.port, (valid, first, data)
        reads = [None] * BANKS
        lanes = []

        # frame queue, where a pop frees its slot for a push in the same cycle
        start = valid and first
        record = None
        if start:
            if self.queue:
                record = self.queue.popleft()
            else:
                self.queue_errors += 1
        if push is not None:
            if len(self.queue) < QUEUE_DEPTH:
                self.queue.append(push)
            else:
                self.queue_errors += 1

        # spectrum sequencing
        if start:
            self.active = record is not None
            if record is not None:
                offset, int_start = record
                self.current = {"offset": offset, "int_start": int_start, "t": 0,
                                "readout": int_start and self.holds_sums}
                self.spectrum_count = (self.spectrum_count + 1) & PHASE_MASK
        take = valid and self.active

        # detector and crossbar
        current = self.current
        if take:
            t = current["t"]
            for j, (i, q) in enumerate(unpack_word(data)):
                channel = (4 * t + j + current["offset"]) % CHANNELS
                bank, address = bank_address(channel)
                reads[bank] = (address, i * i + q * q, current["int_start"])
                lanes.append(bank)

        old = [bank.cycle(read) for bank, read in zip(self.banks, reads)]

        # readout, stamped with the cycle in which it leaves the spec_ port
        if take:
            t = current["t"]
            if current["readout"]:
                channel = (4 * t + current["offset"]) % CHANNELS
                self.readout.append((self.cycle_count - 1 + SPEC_DELAY, channel, [old[bank] for bank in lanes], t == 0))
            current["t"] = t + 1
            if current["t"] == SPECTRUM_CYCLES:
                self.active = False
                if current["int_start"]:
                    self.holds_sums = True
        self.cycle_count += 1

    def spectrum(self, bins, gap=0):
        """Feed one spectrum of 4096 words back to back after gap idle cycles."""
        for _ in range(gap):
            self.cycle()
        for t, word in enumerate(bins):
            self.cycle(True, t == 0, word)

    def flush(self, cycles=8):
        for _ in range(cycles):
            self.cycle()

    def sums(self):
        words = [bank.contents() for bank in self.banks]
        return [words[channel % BANKS][channel // BANKS] for channel in range(CHANNELS)]

    @property
    def collisions(self):
        return sum(bank.collisions for bank in self.banks)

    @property
    def double_entries(self):
        return sum(bank.double_entries for bank in self.banks)


def random_bins(rng):
    raw = rng.integers(0, 1 << 16, size=(SPECTRUM_CYCLES, 4), dtype=np.int64)
    return [int(a) | int(b) << 16 | int(c) << 32 | int(d) << 48 for a, b, c, d in raw]


# command line

def run_case(path, revision=None):
    with open(path) as handle:
        case = json.load(handle)
    rng = np.random.default_rng(case.get("seed", 1))
    frames = case.get("frames", 2)
    groups = [int(x) for x in rng.integers(0, 1 << 63, size=frames * FRAME_STEPS + 64, dtype=np.int64)]
    groups = [g | (int(rng.integers(0, 2)) << 63) for g in groups]
    lanes = lane_streams(groups, case.get("lead", [0, 0, 0, 0]), case.get("phase", [0, 1, 2, 3]),
                         fast=[tuple(burst) for burst in case.get("fast", [])])
    starts, overflows = deskew(lanes, case.get("depth", 8))
    core = Core(case.get("int_length", 1))
    commits = [(c["step"], DopplerSet.from_dict(c)) for c in case.get("commits", [])]
    summary = {"starts": [], "overflows": overflows}
    for number, start in enumerate(starts):
        segment = core.run(start.groups, commits if number == 0 else ())
        summary["starts"].append({
            "markers": start.markers,
            "latency": start.latency,
            "stop": start.stop,
            "groups": len(start.groups),
            "outputs": len(segment.out_i),
            "slips": len(segment.slips),
            "frames": [(f.index, f.first_step, f.w, f.doppler.offset, f.ramp_limit) for f in segment.frames],
            "switches": segment.switches,
            "commits": [(c.step, c.accepted, c.frame) for c in segment.commits],
            "records": segment.records,
        })

    # each lane's overflow flag rises once, at its first dropped word
    if revision is not None:
        registers = Registers(revision)
        for lane in sorted({lane for lane, _ in overflows}):
            registers.cycle(overflow_lanes=[lane])
        summary["registers"] = {"id": registers.id, "status": registers.status()}
    return summary


def print_figures(rs_step, rs_ramp, steps, depth):
    figures = throughput(rs_step, rs_ramp, steps)
    latency = latency_budget()
    earliest, latest = latency_over_phases(depth)
    rows = [
        ("rs_step", f"0x{rs_step & PHASE_MASK:08x}"),
        ("rs_ramp", signed(rs_ramp, 32)),
        ("steps", figures["steps"]),
        ("samples per cycle", f"{figures['samples per cycle']:.6f}"),
        ("bound 4/(1+delta)", f"{figures['bound']:.6f}"),
        ("slips", figures["slips"]),
        ("first slip at step", figures["first slip"]),
        ("minimum slip interval", figures["minimum slip interval"]),
        ("tolerated skew (lane clocks)", depth - 5),
    ]
    rows += [(f"latency {name}", cycles) for name, cycles in latency["stages"].items()]
    rows += [
        ("latency lane part", latency["lane"]),
        ("latency dsp part", latency["dsp"]),
        ("latency total", f"{latency['total']} (limit {latency['limit']})"),
        ("latency over lane phases", f"{earliest:.2f} to {latest:.2f} (quarter-cycle steps)"),
    ]
    for label, value in rows:
        print(f"{label:<38}{value}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Quetzal-DTS datapath reference model")
    parser.add_argument("--figures", action="store_true", help="print throughput, slip interval and latency")
    parser.add_argument("--step", type=lambda s: int(s, 0), default=0xFFFFFFFF, help="RS_STEP register value")
    parser.add_argument("--ramp", type=lambda s: int(s, 0), default=0, help="RS_RAMP register value (signed)")
    parser.add_argument("--steps", type=int, default=1 << 18, help="resampler steps for the throughput run")
    parser.add_argument("--depth", type=int, default=8, help="BUFFER_DEPTH")
    parser.add_argument("--case", help="JSON case (lanes, commits) to run and summarize")
    parser.add_argument("--revision", choices=REVISIONS,
                        help="release whose register map gives ID and the STATUS bits of the case")
    args = parser.parse_args(argv)

    if args.case:
        summary = run_case(args.case, args.revision)
        print(f"overflows               {summary['overflows']}")
        for number, start in enumerate(summary["starts"]):
            for key, value in start.items():
                print(f"start {number} {key:<16}{json.dumps(value)}")
        if args.revision:
            print(f"ID                      0x{summary['registers']['id']:08X}")
            print(f"STATUS                  0x{summary['registers']['status']:08X}")
    if args.figures or not args.case:
        print_figures(args.step, args.ramp, args.steps, args.depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
