import cmath
import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import make_vectors  # noqa: E402
import quetzal_model as qm  # noqa: E402

LARGEST_STEP = 0xFFFFFFFF


def random_groups(count, seed):
    rng = np.random.default_rng(seed)
    low = rng.integers(0, 1 << 32, size=count, dtype=np.int64)
    high = rng.integers(0, 1 << 32, size=count, dtype=np.int64)
    return [int(a) | int(b) << 32 for a, b in zip(low, high)]


def quiet_groups(frames):
    return [0] * (frames * qm.FRAME_STEPS + 64)


def closing_step_of_frame_zero(doppler):
    core = qm.Core()
    core.commit(doppler)
    return core.run(quiet_groups(1)).frames[0].closing_step


# words and tables

def test_word_packing_round_trip():
    rng = np.random.default_rng(3)
    for width in (8, 10):
        low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
        samples = [tuple(int(v) for v in rng.integers(low, high + 1, size=2)) for _ in range(4)]
        assert qm.unpack_word(qm.pack_word(samples, width), width) == samples
    word = qm.pack_word([(1, -1), (-128, 127), (0, 5), (-3, 0)])
    assert word & 0xFFFF == 0xFF01
    i, q = qm.unpack_groups([word])
    assert list(i) == [1, -128, 0, -3] and list(q) == [-1, 127, 5, 0]
    spec = qm.pack_spec([1, qm.SUM_MASK, 0, 5])
    assert spec >> 117 == 5 and (spec >> 39) & qm.SUM_MASK == qm.SUM_MASK and spec & qm.SUM_MASK == 1


def test_table_symmetry_and_no_ties():
    cosine, sine = qm.COSINE, qm.SINE
    assert len(cosine) == 1024
    for n in range(1024):
        theta = 2 * math.pi * (n + 0.5) / 1024
        for exact in (127 * math.cos(theta), 127 * math.sin(theta)):
            assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
        assert cosine[n] == cosine[1023 - n]
        assert sine[n] == -sine[1023 - n]
        assert cosine[(n + 512) % 1024] == -cosine[n]
        assert sine[(n + 512) % 1024] == -sine[n]
    for n in range(256):
        assert sine[n] == cosine[255 - n]
        assert cosine[511 - n] == -cosine[n]
    assert cosine.max() <= 127 and cosine.min() >= -127
    assert cosine[0] == 127 and sine[0] == 0 and sine[255] == 127


def test_mixer_rotates_by_minus_phase():
    rng = np.random.default_rng(5)
    x_i = rng.integers(-128, 128, size=4096)
    x_q = rng.integers(-128, 128, size=4096)
    phases = rng.integers(0, 1 << 32, size=4096)
    y_i, y_q = qm.mix(x_i, x_q, phases)
    for k in range(0, 4096, 17):
        theta = 2 * math.pi * ((int(phases[k]) >> 22) + 0.5) / 1024
        exact = complex(x_i[k], x_q[k]) * cmath.exp(-1j * theta) * 127 / 128
        assert abs(y_i[k] - exact.real) <= 1.6 and abs(y_q[k] - exact.imag) <= 1.6
    assert np.abs(y_i).max() < 512 and np.abs(y_q).max() < 512


# nco

def reference_phases(groups, freq, ramp, switches):
    phases = []
    accumulator = freq << 16
    step = qm.signed(ramp, 32)
    phi = 0
    plan = dict((s // 4, (s % 4, f, r)) for s, f, r in switches)
    for g in range(groups):
        f_g = accumulator >> 16
        if g in plan:
            split, new_freq, new_ramp = plan[g]
            f_new = new_freq
            for j in range(4):
                phases.append((phi + j * f_g if j < split else phi + split * f_g + (j - split) * f_new) % 2**32)
            phi = (phi + split * f_g + (4 - split) * f_new) % 2**32
            accumulator = new_freq << 16
            step = qm.signed(new_ramp, 32)
            continue
        phases.extend((phi + j * f_g) % 2**32 for j in range(4))
        phi = (phi + 4 * f_g) % 2**32
        accumulator = (accumulator + step) % 2**48
    return phases


@pytest.mark.parametrize("split", [0, 1, 2, 3])
def test_nco_switch_inside_group(split):
    switches = [(4 * 300 + split, 0x9ABCDEF0, -77777), (4 * 900 + (3 - split), 0x00001000, 0x7FFFFFFF)]
    model = qm.nco_phases(1200, 0x12345678, 0x80000001, switches)
    assert list(model) == reference_phases(1200, 0x12345678, 0x80000001, switches)


# resampler

def test_farrow_at_zero_fraction_returns_centre():
    rng = np.random.default_rng(7)
    taps = rng.integers(-512, 512, size=(4, 1000))
    assert np.array_equal(qm.farrow(*taps, np.zeros(1000, np.int64)), taps[1])


def test_zero_step_passes_mixed_samples_through():
    core = qm.Core()
    core.commit(qm.DopplerSet(nco_freq=0x01234567, nco_ramp=5))
    groups = random_groups(2 * qm.FRAME_STEPS + 8, 11)
    segment = core.run(groups)
    outputs = segment.out_i.reshape(-1), segment.out_q.reshape(-1)
    count = len(outputs[0])
    assert count == 4 * (len(groups) - 1)
    assert np.array_equal(outputs[0], segment.mixed_i[:count])
    assert np.array_equal(outputs[1], segment.mixed_q[:count])
    assert not segment.slips
    assert qm.unpack_word(segment.smp_words()[5], 10) == list(zip(outputs[0][20:24], outputs[1][20:24]))


def test_farrow_matches_catmull_rom():
    rng = np.random.default_rng(8)
    taps = rng.integers(-200, 200, size=(4, 500))
    m = rng.integers(0, 256, size=500)
    mu = m / 256
    y_m1, y_0, y_1, y_2 = taps
    exact = y_0 + 0.5 * mu * (y_1 - y_m1 + mu * (2 * y_m1 - 5 * y_0 + 4 * y_1 - y_2
                                                   + mu * (3 * y_0 - y_m1 - 3 * y_1 + y_2)))
    assert np.abs(qm.farrow(*taps, m) - exact).max() <= 2.5


def test_slip_interval_and_throughput_at_largest_step():
    figures = qm.throughput(LARGEST_STEP, 0, 1 << 17)
    assert figures["samples per cycle"] >= 3.995
    assert figures["samples per cycle"] <= figures["bound"] + 4 / figures["steps"]
    assert figures["bound"] == pytest.approx(3.9961, abs=5e-5)
    assert figures["minimum slip interval"] >= 1024
    assert figures["first slip"] >= 1024 - 256
    assert figures["slips"] == pytest.approx(figures["steps"] / 1025, abs=2)


def test_slips_in_core_match_bare_recurrence():
    doppler = qm.DopplerSet(rs_step=LARGEST_STEP - 5, rs_ramp=-3000)
    core = qm.Core()
    core.commit(doppler)
    segment = core.run(quiet_groups(2))
    produced, slips = qm.resampler_steps(segment.steps, doppler.delta, doppler.rho)
    assert segment.slips == slips
    assert int(segment.produce.sum()) == produced
    gaps = np.diff(segment.slips)
    assert len(gaps) and gaps.min() >= 1024


def test_frame_advance_closed_form_equals_sum():
    rng = np.random.default_rng(13)
    cases = [(0, 0), (qm.DELTA_LIMIT - 1, 0), (0, 2**31 - 1), (qm.DELTA_LIMIT - 1, -(2**31))]
    cases += [(int(rng.integers(0, qm.DELTA_LIMIT)), int(rng.integers(-(2**31), 2**31))) for _ in range(12)]
    for delta, rho in cases:
        ramp_eff, _ = qm.ramp_limit(delta, rho)
        w, p = int(rng.integers(0, 1 << 40)), int(rng.integers(0, qm.ONE))
        start = (w, p)
        step = delta
        for _ in range(qm.FRAME_STEPS):
            advance = p + 4 * step
            w += 4 + (advance >> qm.FRACTION_BITS)
            p = advance & qm.FRACTION_MASK
            step += ramp_eff
        assert qm.frame_advance(*start, delta, ramp_eff) == (w, p)


def test_frames_start_where_predicted():
    core = qm.Core()
    core.commit(qm.DopplerSet(rs_step=0xF0000000, rs_ramp=1 << 20))
    segment = core.run(quiet_groups(4))
    assert len(segment.frames) >= 4
    for frame, following in zip(segment.frames, segment.frames[1:]):
        assert (following.w, following.p) == (frame.next_w, frame.next_p)


def test_ramp_limit_sets_and_zeroes_ramp():
    top = qm.DELTA_LIMIT - 1
    assert qm.ramp_limit(top - 4095 * 7, 7) == (7, False)
    assert qm.ramp_limit(top - 4095 * 7 + 1, 7) == (0, True)
    assert qm.ramp_limit(4095 * 9, -9) == (-9, False)
    assert qm.ramp_limit(4095 * 9 - 1, -9) == (0, True)

    # frame 0 ramps, frame 1 would pass the top and holds its step
    rho = 2**31 - 1
    core = qm.Core()
    core.commit(qm.DopplerSet(rs_step=(qm.DELTA_LIMIT - 6000 * rho) >> qm.STEP_SHIFT, rs_ramp=rho))
    segment = core.run(quiet_groups(3))
    first, second, third = segment.frames[:3]
    assert not first.ramp_limit and first.ramp_eff == rho
    assert second.ramp_limit and second.ramp_eff == 0
    assert second.delta == first.delta + 4096 * rho
    assert third.delta == second.delta and third.ramp_limit
    assert core.ramp_limit_frames[:2] == [1, 2]

    # a step carried past the top is held at the top
    core = qm.Core()
    core.commit(qm.DopplerSet(rs_step=(qm.DELTA_LIMIT - 4095 * rho - 1) >> qm.STEP_SHIFT, rs_ramp=rho))
    frames = core.run(quiet_groups(2)).frames
    assert frames[1].delta == qm.DELTA_LIMIT - 1 and frames[1].ramp_limit


# commits and starts

def test_commit_before_closing_point_applies_next_frame():
    first = qm.DopplerSet(rs_step=0x80000000, nco_freq=0x1000, bin_offset=3)
    second = qm.DopplerSet(rs_step=0xFFFFFFFF, rs_ramp=-5, nco_freq=0x40000000, nco_ramp=9, bin_offset=1000)
    closing = closing_step_of_frame_zero(first)

    for seen, frame in ((closing - 1, 1), (closing, 1), (closing + 1, 2), (10, 1)):
        core = qm.Core()
        core.commit(first)
        segment = core.run(random_groups(3 * qm.FRAME_STEPS + 64, 17), [(seen, second)])
        assert segment.commits[0].accepted and segment.commits[0].frame == frame
        assert [f.doppler for f in segment.frames[:3]] == [first] * frame + [second] * (3 - frame)
        assert segment.frames[frame].delta == second.delta
        assert segment.switches == [(segment.frames[frame].w, second.nco_freq, second.nco_ramp)]
        assert [offset for offset, _ in segment.records[:3]] == [3] * frame + [1000] * (3 - frame)

        # the mixer changes frequency at exactly the switch sample
        s = segment.switches[0][0]
        phases = qm.nco_phases(s // 4 + 4, first.nco_freq, first.nco_ramp, segment.switches)
        assert phases[s - 1] - phases[s - 2] == first.nco_freq
        assert (phases[s + 1] - phases[s]) % 2**32 == second.nco_freq


def test_commit_while_pending_is_refused():
    one = qm.DopplerSet(bin_offset=1)
    two = qm.DopplerSet(bin_offset=2)
    core = qm.Core()
    commits = [(100, one), (200, two), (qm.FRAME_STEPS, two), (qm.FRAME_STEPS + 1, two)]
    segment = core.run(quiet_groups(3), commits)
    assert [c.accepted for c in segment.commits] == [True, False, False, True]
    assert [c.frame for c in segment.commits] == [1, None, None, 2]
    assert [offset for offset, _ in segment.records] == [0, 1, 2]


def test_every_start_applies_pending_set():
    base = qm.DopplerSet(rs_step=0x10000, rs_ramp=100, nco_freq=0x555, bin_offset=7)
    later = qm.DopplerSet(rs_step=0x20000, nco_freq=0x777, bin_offset=9)
    core = qm.Core()

    # a commit while the lanes are down
    assert core.commit(base).accepted
    segment = core.run(quiet_groups(2))
    assert segment.doppler == base and segment.frames[0].delta == base.delta
    assert segment.records[0] == (7, True) and core.pending is None

    # a stop after the closing point keeps the set pending
    closing = segment.frames[0].closing_step
    groups = quiet_groups(1)[: closing + 40]
    segment = core.run(groups, [(100, later)])
    assert segment.commits[0].frame is None and core.pending is not None
    assert segment.switches == []

    # the next start takes it at once, with a fresh step and phase
    segment = core.run(quiet_groups(1))
    assert segment.doppler == later and core.active == later
    assert segment.frames[0].delta == later.delta and segment.frames[0].w == 0
    assert segment.commits == [] and core.pending is None

    # without a pending set the active set restarts from its base step
    segment = core.run(quiet_groups(2))
    assert segment.doppler == later and segment.frames[0].delta == later.delta


def test_int_start_records():
    core = qm.Core(int_length=3)
    records = core.run(quiet_groups(7)).records
    assert [s for _, s in records] == [True, False, False, True, False, False, True]
    core.int_length = 0
    assert [s for _, s in core.run(quiet_groups(3)).records] == [False, False, True]
    assert core.frame_count == 10


# frame boundary

def boundary_case():
    # frame 0 ends with the window at its limit and the fraction just below one, where the
    # larger step of frame 1 needs one more sample than the old step would
    first = qm.DopplerSet(rs_step=(2 << 28) | int(0.999 * (1 << 28)))
    second = qm.DopplerSet(rs_step=LARGEST_STEP, nco_freq=0x100000)
    core = qm.Core()
    core.commit(first)
    return first, second, core.run(random_groups(qm.FRAME_STEPS + 64, 41), [(100, second)])


def test_outputs_use_only_arrived_samples():
    _, _, segment = boundary_case()
    for k, w, p, delta in segment.positions:
        assert w + 5 + ((p + 3 * delta) >> qm.FRACTION_BITS) <= 4 * k + 7


def test_next_frame_step_decides_slips_between_frames():
    first, second, segment = boundary_case()
    last = segment.frames[0].last_step
    following = segment.frames[1]
    assert following.delta == second.delta
    assert segment.slips[-1] == last + 1 and following.first_step == last + 2

    # every step after the last one of frame 0 runs with the new step
    for k, w, p, delta in segment.positions:
        assert delta == (first.delta if k <= last else second.delta)


def test_carried_step_is_clamped_before_the_next_frame():
    rho = 2**31 - 1
    top = qm.DELTA_LIMIT - 1
    doppler = qm.DopplerSet(rs_step=(top - 4095 * rho) >> qm.STEP_SHIFT, rs_ramp=rho)
    core = qm.Core()
    core.commit(doppler)
    segment = core.run(quiet_groups(2))
    last = segment.frames[0].last_step
    assert all(delta <= top for _, _, _, delta in segment.positions)
    assert [delta for k, _, _, delta in segment.positions if k > last][:3] == [top] * 3


# deskew and latency

def lane_positions(positions):
    """Lead words and phases that put each lane's marker capture edge at the given time."""
    lead = [int(position // qm.LANE_PERIOD) for position in positions]
    phase = [position - qm.LANE_PERIOD * words for position, words in zip(positions, lead)]
    return lead, phase


@pytest.mark.parametrize("lead,phase", [([0, 0, 0, 0], [0, 1, 2, 3]), ([2, 0, 1, 2], [3, 0, 2, 1]),
                                        ([0, 3, 3, 0], [0, 0, 0, 0]), ([2, 4, 4, 3], [1, 3, 0, 2]),
                                        ([1, 0, 2, 0], [0.5, 3.25, 1.75, 2.0])])
def test_deskew_restores_order_within_tolerated_skew(lead, phase):
    groups = random_groups(4 * 300, 21)
    lanes = qm.lane_streams(groups, lead, phase)
    starts, overflows = qm.deskew(lanes, depth=8)
    assert not overflows and len(starts) == 1
    start = starts[0]
    assert start.markers == lead
    assert start.groups == groups[:len(start.groups)] and len(start.groups) >= len(groups) - 4

    # the slowest marker's margin word is visible at the second core edge after its write
    slowest = max(start.marker_captures)
    assert start.decided == math.floor(slowest + 2 * qm.LANE_PERIOD) + qm.WRITE_SEEN_EDGES
    assert start.grp_start == start.decided + 2
    assert 27 < start.latency <= 28


def test_latency_over_lane_phases():
    groups = random_groups(4 * 100, 25)
    figures = []
    for step in range(16):
        offset = step / 4
        starts, _ = qm.deskew(qm.lane_streams(groups, [0, 0, 0, 0], [offset] * 4), depth=8)
        figures.append(starts[0].latency)
        assert starts[0].latency == 28 - offset % 1
    assert min(figures) > 27 and max(figures) == 28


@pytest.mark.parametrize("depth,quarter", [(6, True), (8, True), (12, False)])
def test_tolerated_skew_starts_and_never_overflows(depth, quarter):
    groups = random_groups(4 * 40, 24)
    tolerated = qm.LANE_PERIOD * (depth - 5)
    resolution = 4 if quarter else 1
    for early in range(4):
        for late in range(4):
            if early == late:
                continue
            for count in range(resolution * (tolerated + 8) + 1):
                skew = count / resolution
                positions = [0.75 + skew / 2] * 4
                positions[early] = 0.75
                positions[late] = 0.75 + skew
                starts, overflows = qm.deskew(qm.lane_streams(groups, *lane_positions(positions)), depth)
                assert not overflows
                if skew <= tolerated:
                    assert len(starts) == 1 and starts[0].groups == groups[:len(starts[0].groups)]
                    assert len(starts[0].groups) >= len(groups) - 4


@pytest.mark.parametrize("lane,tolerated", [(0, 15), (1, 15), (2, 14), (3, 13)])
def test_full_reader_waits_only_for_fresh_words(lane, tolerated):
    # an early lane at a fill of D - 3 is ready only while its newest word is at most 4 - lane cycles old
    groups = random_groups(4 * 100, 26)
    for skew in (tolerated, tolerated + 1):
        positions = [skew] * 4
        positions[lane] = 0
        starts, overflows = qm.deskew(qm.lane_streams(groups, *lane_positions(positions)), depth=8)
        assert not overflows
        assert len(starts) == (1 if skew == tolerated else 0)


def test_held_marker_is_dropped_at_two_below_depth():
    groups = random_groups(4 * 400, 22)
    starts, overflows = qm.deskew(qm.lane_streams(groups, [0, 0, 0, 5], [0, 0, 0, 0]), depth=8)
    assert not starts and not overflows
    starts, _ = qm.deskew(qm.lane_streams(groups, [0, 0, 0, 5], [0, 0, 0, 0]), depth=10)
    assert len(starts) == 1 and starts[0].groups == groups[:len(starts[0].groups)]

    # a lane without markers keeps the others hunting, and their buffers never fill
    lanes = qm.lane_streams(groups, [0, 0, 0, 0], [0, 1, 2, 3])
    lanes[3] = [(capture, data, False) for capture, data, _ in lanes[3]]
    starts, overflows = qm.deskew(lanes, depth=8)
    assert not starts and not overflows


def test_alignment_error_stops_and_restarts_with_same_latency():
    groups = random_groups(4 * 200, 23)
    lanes = qm.lane_streams(groups, [1, 2, 0, 1], [2, 0, 3, 1])
    capture, data, _ = lanes[2][0 + 5]
    lanes[2][5] = (capture, data, True)
    starts, _ = qm.deskew(lanes, depth=8)
    assert starts[0].stop == "align"
    assert starts[0].groups == groups[:4 * 5 + 2]
    assert len(starts) == 2
    assert starts[1].groups == groups[4 * 64:4 * 64 + len(starts[1].groups)]
    assert starts[1].latency == starts[0].latency


def test_empty_read_drops_the_group_in_flight():
    groups = random_groups(4 * 100, 27)
    lanes = qm.lane_streams(groups, [0, 0, 0, 0], [0, 1, 2, 3])
    lanes[2] = lanes[2][:30]
    starts, _ = qm.deskew(lanes, depth=8)

    # lane 2 runs dry at its word 30, and the stop also drops lane 1's word 30, read a cycle before
    assert starts[0].stop == "empty"
    assert starts[0].groups == groups[:4 * 30 + 1]


def test_latency_figure():
    budget = qm.latency_budget()
    assert budget["stages"] == {"lane write and margin word": 8, "synchronizer": 2, "start and read": 1,
                                "group register": 1, "nco and mixer": 7, "resampler": 8, "output register": 1}
    assert (budget["lane"], budget["dsp"], budget["total"]) == (12, 16, 28)
    assert budget["total"] <= qm.LATENCY_LIMIT
    assert qm.latency_over_phases() == (27.25, 28)


# banks and spectra

def reference_accumulation(spectra):
    sums = {}
    holds = False
    readout = []
    for (offset, int_start), bins in spectra:
        powers = [i * i + q * q for word in bins for i, q in qm.unpack_word(word)]
        if int_start and holds:
            readout.extend(((b + offset) % qm.CHANNELS, sums[(b + offset) % qm.CHANNELS]) for b in range(qm.CHANNELS))
        for b, power in enumerate(powers):
            channel = (b + offset) % qm.CHANNELS
            sums[channel] = power if int_start else (sums[channel] + power) & qm.SUM_MASK
        holds = holds or int_start
    return sums, readout


def flat_readout(accumulator):
    flat = []
    for _, channel, values, _ in accumulator.readout:
        flat.extend(((channel + j) % qm.CHANNELS, value) for j, value in enumerate(values))
    return flat


def test_write_buffer_never_needs_two_entries():
    # a bank that collides is read in the first cycle of the new spectrum, so it is idle in that
    # spectrum's last cycle and cannot collide at the next boundary before its entry drains
    rng = np.random.default_rng(29)
    accumulator = qm.Accumulator()
    bins = qm.random_bins(rng)
    offset = 0
    steps = [-1, -3, -7, 4, -4, 5, 1, 3, 7, -2, -5, -6, 2, 6] + [int(x) for x in rng.integers(0, qm.CHANNELS, 6)]
    for change in steps:
        accumulator.push((offset % qm.CHANNELS, bool(rng.integers(0, 2))))
        accumulator.spectrum(bins)
        offset += change
    accumulator.flush()
    assert accumulator.collisions > 0
    assert accumulator.double_entries == 0


def test_accumulation_against_dictionary():
    rng = np.random.default_rng(31)
    spectra = []
    offset = 0
    for number in range(10):
        spectra.append(((offset, number in (0, 3, 4, 8)), qm.random_bins(rng)))
        offset = (offset + int(rng.choice([-1, -6, 4, 5, int(rng.integers(0, qm.CHANNELS))]))) % qm.CHANNELS

    accumulator = qm.Accumulator()
    for number, (record, bins) in enumerate(spectra):
        accumulator.push(record)
        accumulator.spectrum(bins, gap=number % 3)
    accumulator.flush()

    sums, readout = reference_accumulation(spectra)
    assert accumulator.sums() == [sums[c] for c in range(qm.CHANNELS)]
    assert flat_readout(accumulator) == readout
    firsts = [channel for _, channel, _, first in accumulator.readout if first]
    assert firsts == [spectra[number][0][0] for number in (3, 4, 8)]
    assert accumulator.spectrum_count == 10 and accumulator.collisions > 0


def test_frame_queue_errors():
    rng = np.random.default_rng(37)
    bins = qm.random_bins(rng)
    accumulator = qm.Accumulator()

    # bins before the first bin_first are ignored
    accumulator.cycle(True, False, bins[0])
    accumulator.push((0, True))
    accumulator.spectrum(bins)

    # a spectrum with the queue empty is not accumulated
    accumulator.spectrum(bins)
    assert accumulator.queue_errors == 1 and accumulator.spectrum_count == 1

    # a fifth record is dropped
    assert all(accumulator.push((4, False)) for _ in range(4))
    assert not accumulator.push((5, False))
    assert accumulator.queue_errors == 2
    accumulator.flush()
    powers = [i * i + q * q for word in bins for i, q in qm.unpack_word(word)]
    assert accumulator.sums() == powers


def test_queue_pop_and_push_in_one_cycle():
    bins = qm.random_bins(np.random.default_rng(38))

    # a full queue takes a push in the cycle of a pop, which comes one cycle after bin_first
    accumulator = qm.Accumulator()
    for offset in range(4):
        accumulator.push((offset, True))
    accumulator.cycle(True, True, bins[0])
    accumulator.cycle(True, False, bins[1], push=(9, False))
    assert accumulator.queue_errors == 0
    assert list(accumulator.queue) == [(1, True), (2, True), (3, True), (9, False)]

    # bin_first into an empty queue is an error even with a push in the same cycle, and the record stays
    accumulator = qm.Accumulator()
    accumulator.cycle(True, True, bins[0])
    accumulator.cycle(True, False, bins[1], push=(7, True))
    assert accumulator.queue_errors == 1 and list(accumulator.queue) == [(7, True)]
    assert accumulator.spectrum_count == 0
    for word in bins[2:]:
        accumulator.cycle(True, False, word)
    accumulator.flush()
    assert all(value is None for value in accumulator.sums())


def test_spectrum_length_and_early_first():
    rng = np.random.default_rng(39)
    first_bins, second_bins = qm.random_bins(rng), qm.random_bins(rng)
    powers = [[i * i + q * q for word in bins for i, q in qm.unpack_word(word)] for bins in (first_bins, second_bins)]
    accumulator = qm.Accumulator()
    accumulator.push((0, True))
    accumulator.push((0, False))
    accumulator.push((0, False))

    # bins after the 4096th are ignored
    accumulator.spectrum(first_bins + second_bins[:10])
    assert accumulator.spectrum_count == 1

    # an early bin_first cuts the spectrum short and starts the next one
    for t, word in enumerate(second_bins[:100]):
        accumulator.cycle(True, t == 0, word)
    accumulator.spectrum(second_bins)
    accumulator.flush()
    assert accumulator.spectrum_count == 3
    expected = [a + 2 * b if c < 400 else a + b for c, (a, b) in enumerate(zip(*powers))]
    assert accumulator.sums() == expected


def test_sums_held_only_after_a_whole_start_spectrum():
    rng = np.random.default_rng(40)
    bins = qm.random_bins(rng)
    accumulator = qm.Accumulator()
    for record in ((0, True), (0, True), (3, True)):
        accumulator.push(record)

    # a start spectrum cut short does not set the flag, so the next one reads nothing out
    for t, word in enumerate(bins[:2000]):
        accumulator.cycle(True, t == 0, word)
    accumulator.spectrum(bins)
    assert not accumulator.holds_sums
    accumulator.cycle()
    assert not accumulator.readout and accumulator.holds_sums

    # the flag is set by the 4096th bin cycle, and the read-out leaves spec_ 8 cycles after bin_first
    port = accumulator.cycle_count
    accumulator.spectrum(bins)
    accumulator.flush()
    assert accumulator.readout[0][0] == port + 8 and accumulator.readout[0][3]
    assert accumulator.readout[-1][0] == port + 8 + qm.SPECTRUM_CYCLES - 1
    assert [channel for _, channel, _, _ in accumulator.readout[:2]] == [3, 7]


def test_write_to_buffered_address_drops_the_entry():
    bank = qm.Bank()
    bank.cycle((5, 10, True))
    bank.cycle(None)
    assert bank.ram[5] == 10

    # back-to-back reads of one address: the first write waits in the buffer and serves the second read
    bank.cycle((5, 1, False))
    assert bank.cycle((5, 2, False)) == 11
    assert bank.buffer == (5, 11)
    bank.cycle(None)
    assert bank.buffer is None and bank.ram[5] == 13

    # a drain empties the buffer as well
    bank.cycle((6, 4, True))
    bank.cycle((7, 8, True))
    assert bank.buffer == (6, 4)
    bank.cycle(None)
    assert bank.buffer == (6, 4) and bank.ram[7] == 8
    bank.cycle(None)
    assert bank.buffer is None and bank.ram[6] == 4


def test_case_file():
    summary = qm.run_case(pathlib.Path(__file__).parent / "cases" / "commit_switch.json")
    assert not summary["overflows"] and len(summary["starts"]) == 1
    start = summary["starts"][0]
    assert start["markers"] == [1, 3, 0, 2] and start["latency"] == qm.latency_budget()["total"]
    assert start["commits"] == [(-1, True, 0), (2500, True, 1)]
    assert [frame[3] for frame in start["frames"][:2]] == [17, 16380]
    assert start["records"] == [(17, True), (16380, False)]
    assert start["switches"][0][0] == start["frames"][1][2]
    assert start["slips"] >= 3


# register side

def test_id_and_lane_overflow_bits_by_revision():
    for revision in ("1.0", "1.1", "1.2", "1.3"):
        registers = qm.Registers(revision)
        assert registers.read(qm.ADDR_ID) == 0x51445401
        registers.cycle(overflow_lanes=[2])
        assert registers.read(qm.ADDR_STATUS) == 0x200
    registers = qm.Registers("1.4")
    assert registers.read(qm.ADDR_ID) == 0x51445402
    registers.cycle(overflow_lanes=[2])
    assert registers.read(qm.ADDR_STATUS) == 0x4200
    registers.cycle(overflow_lanes=[0])
    assert registers.read(qm.ADDR_STATUS, locked=True, lane_up=[True] * 4, pending=True) == 0x152F1
    with pytest.raises(ValueError):
        qm.Registers("1.5")


def test_lane_overflow_clears_and_event_wins():
    registers = qm.Registers("1.4")
    registers.cycle(overflow_lanes=[1, 3])
    registers.cycle(write=(qm.ADDR_STATUS, 0xF200, 0xD))
    registers.cycle(write=(qm.ADDR_STATUS, 0x0000, 0xF))
    assert registers.status() == 0xA200
    registers.cycle(write=(qm.ADDR_STATUS, 0x2000, 0x2))
    assert registers.status() == 0x8200
    registers.cycle(overflow_lanes=[3], write=(qm.ADDR_STATUS, 0x8200, 0x2))
    assert registers.status() == 0x8200
    registers.cycle(write=(qm.ADDR_STATUS, 0x8200, 0x2))
    assert registers.status() == 0
    registers.cycle(overflow_lanes=[0])
    registers.reset()
    assert registers.status() == 0


def test_lane_overflow_raises_no_irq():
    registers = qm.Registers("1.4")
    registers.cycle(write=(qm.ADDR_IRQ_ENABLE, 0xFFFF_FD00, 0xF))
    assert registers.read(qm.ADDR_IRQ_ENABLE) == 0xD00
    registers.cycle(overflow_lanes=[2])
    registers.cycle()
    assert not registers.irq
    registers.cycle(write=(qm.ADDR_STATUS, 0x200, 0x2))
    registers.cycle(write=(qm.ADDR_IRQ_ENABLE, 0xF00, 0x2))
    registers.cycle()
    registers.cycle()
    assert registers.status() == 0x4000 and not registers.irq
    registers.cycle(events=["overflow"])
    registers.cycle()
    assert registers.irq


def test_case_overflow_by_revision():
    path = pathlib.Path(__file__).parent / "cases" / "lane_overflow.json"
    assert "registers" not in qm.run_case(path)
    summary = qm.run_case(path, "1.4")
    assert {lane for lane, _ in summary["overflows"]} == {2}
    assert summary["starts"][0]["stop"] == "overflow"
    assert summary["registers"] == {"id": 0x51445402, "status": 0x4200}
    assert qm.run_case(path, "1.3")["registers"] == {"id": 0x51445401, "status": 0x200}


def test_revision_option(capsys):
    path = str(pathlib.Path(__file__).parent / "cases" / "commit_switch.json")
    qm.main(["--case", path])
    default = capsys.readouterr().out
    assert "ID " not in default and "STATUS " not in default
    qm.main(["--case", path, "--revision", "1.4"])
    assert capsys.readouterr().out == default + f"{'ID':<24}0x51445402\n{'STATUS':<24}0x00000000\n"
    with pytest.raises(SystemExit):
        qm.main(["--case", path, "--revision", "2.0"])


# testbench vectors

VECTOR_FILES = ("model_config.hex", "model_groups.hex", "model_smp.hex")


def vector_lines(path):
    return [line.split("//")[0].strip() for line in path.read_text().splitlines()[1:]]


def test_vectors_match_the_model(tmp_path):
    make_vectors.write(tmp_path)
    cases = pathlib.Path(__file__).parent / "cases"
    for name in VECTOR_FILES:
        fresh = (tmp_path / name).read_text().splitlines()
        committed = (cases / name).read_text().splitlines()
        mismatch = next((n for n, (a, b) in enumerate(zip(fresh, committed)) if a != b), None)
        assert mismatch is None and len(fresh) == len(committed), \
            f"{name} differs from line {mismatch + 1 if mismatch is not None else min(len(fresh), len(committed)) + 1}"


def test_vector_files_read_as_the_bench_reads_them():
    cases = pathlib.Path(__file__).parent / "cases"
    assert sum((cases / name).stat().st_size for name in VECTOR_FILES) < 1 << 20
    for name in VECTOR_FILES:
        assert (cases / name).read_text().startswith("// generated by model/make_vectors.py")

    config = [int(word, 16) for word in vector_lines(cases / "model_config.hex")]
    groups = [int(word, 16) for word in vector_lines(cases / "model_groups.hex")]
    port = vector_lines(cases / "model_smp.hex")
    assert len(config) == 12 and config[4] == 5 and config[2] == 0xFFFFF000
    assert len(groups) % (4 * qm.MARKER_PERIOD) == 0
    assert all(len(word) == 21 for word in port)

    # the groups pass the lanes unchanged, and the port follows from them
    starts, overflows = qm.deskew(qm.lane_streams(groups, [0] * 4, [0] * 4), depth=8)
    assert not overflows and starts[0].groups == groups[:len(starts[0].groups)] and starts[0].latency == 28
    assert len(starts[0].groups) >= len(groups) - 4
    core = qm.Core(config[5])
    core.commit(qm.DopplerSet(*config[0:5]))
    segment = core.run(groups, [(config[11], qm.DopplerSet(*config[6:11]))])
    words = [(int(word, 16) >> 81, (int(word, 16) >> 80) & 1, int(word, 16) & ((1 << 80) - 1)) for word in port]
    assert words == segment.smp_port(len(port))
    assert [k for k, word in enumerate(words) if word[0]] == [frame.first_step for frame in segment.frames[:3]]
    assert segment.commits[-1].frame == 1 and config[11] + 64 < segment.frames[0].closing_step
    assert len(groups) >= len(port) + 200
    assert all(word == "0" * 21 for word, (_, valid, _) in zip(port, words) if not valid)
