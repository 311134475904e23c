# ------------------------------------------------------------------
# test_model.py   Self-tests of the reference model
# ------------------------------------------------------------------

import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

import geometry
import make_cases
import rbf_model
from geometry import Focus, Line, UNIT
from rbf_model import CHANNELS, LINES

MODEL = Path(__file__).resolve().parent

# ------------------------------------------------------------------
# Generated delays against the geometry
# ------------------------------------------------------------------

def test_full_depth_event_matches_geometry():
    report, outputs = geometry.full_depth_sweep()
    assert outputs > 3000
    assert report.faults == []
    assert report.worst <= 0.5 + geometry.TOLERANCE / 2
    assert report.checked > 0.99 * 128 * 5 * outputs


def test_centre_and_edge_never_flag_on_gentle_slopes():
    start = geometry.depth_units(40e-3)
    for position, channel in ((0, 0), (3, 15), (4, 0), (7, 15)):
        for angle in (-20, 0, 20):
            focus = Focus(geometry.element_x(position, channel), Line(angle), start, 0)
            report = geometry.check_delays(focus, 2300)
            assert report.steepest < 2
            assert report.flagged == 0 and report.faults == []


def test_steep_geometry_sets_slope_flag():
    element = geometry.element_x(7, 15)
    focus = Focus(element, Line(0.0, element - 80 * UNIT), 60.0, 0)
    report = geometry.check_delays(focus, 600)
    assert report.steepest > 3
    assert report.flagged > 0
    assert report.faults == []

    state = focus.state()
    flags = []
    for _ in range(600):
        state, flag = rbf_model.step(state)
        flags.append(flag)
    assert flags[0] and not any(flags[200:])


def corrupted_step(state):
    state, flag = rbf_model.step(state)
    return rbf_model.State(state.q, state.T, state.E, state.A + 1), flag


def test_corrupted_step_is_caught():
    start = geometry.depth_units(20e-3)
    focus = Focus(geometry.element_x(4, 0), Line(10.0), start, 0)
    assert geometry.check_delays(focus, 3065).faults == []
    assert geometry.check_delays(focus, 3065, corrupted_step).faults != []


# ------------------------------------------------------------------
# Interpolation and weighting
# ------------------------------------------------------------------

def nearest_half(s0, s1, fraction):
    exact = Fraction(s0) + Fraction(fraction, 16) * (s1 - s0)
    doubled = 2 * exact
    return (doubled + Fraction(1, 2)).__floor__()


def test_interpolation_rounds_to_nearest_half_sample():
    extremes = (-8192, -8191, -1, 0, 1, 8190, 8191)
    for s0 in extremes:
        for s1 in extremes:
            for fraction in range(16):
                value = rbf_model.interpolate(s0, s1, fraction)
                assert value == nearest_half(s0, s1, fraction)
                assert rbf_model.fits_signed(value, 15)
    generator = random.Random(7)
    for _ in range(20000):
        s0, s1 = generator.randrange(-8192, 8192), generator.randrange(-8192, 8192)
        fraction = generator.randrange(16)
        assert rbf_model.interpolate(s0, s1, fraction) == nearest_half(s0, s1, fraction)


def test_interpolation_ties_round_up():
    assert rbf_model.interpolate(0, 1, 4) == 1
    assert rbf_model.interpolate(0, -1, 4) == 0
    assert rbf_model.interpolate(5, 5, 9) == 10
    assert rbf_model.interpolate(-8192, 8191, 15) == 14334


def reference_weight(coherent, magnitude):
    if magnitude == 0:
        return 0, 0
    weight = min(255, (256 * abs(coherent)) // magnitude)
    beam = (Fraction(coherent * weight, 16384) + Fraction(1, 2)).__floor__()
    return beam, weight


@pytest.mark.parametrize("coherent, magnitude, beam, weight", [
    (0, 0, 0, 0),
    (12345, 0, 0, 0),
    (1000, 1000, 16, 255),
    (-1000, 1000, -16, 255),
    ((1 << 21) - 1, (1 << 21) - 1, 32640, 255),
    (-(1 << 21), (1 << 21), -32640, 255),
    (-100, 300, -1, 85),
    (-96, 300, 0, 81),
    (3, 256 * 3 + 1, 0, 0),
    (8000, 16000, 63, 128),
])
def test_weighting_corners(coherent, magnitude, beam, weight):
    assert rbf_model.weigh(coherent, magnitude) == (beam, weight)
    assert reference_weight(coherent, magnitude) == (beam, weight)


def test_weighting_matches_reference():
    generator = random.Random(11)
    for _ in range(20000):
        magnitude = generator.randrange(0, 1 << 21)
        coherent = generator.randrange(-magnitude, magnitude + 1)
        assert rbf_model.weigh(coherent, magnitude) == reference_weight(coherent, magnitude)


def test_word_packing_round_trips():
    lower, upper = (-(1 << 21), (1 << 22) - 1), ((1 << 21) - 1, 0)
    assert rbf_model.unpack_sums(rbf_model.pack_sums(lower, upper)) == [lower, upper]


def test_register_map():
    registers = rbf_model.Registers()
    assert registers.read(rbf_model.ADDRESS_ID) == rbf_model.BLOCK_ID
    assert registers.read(rbf_model.ADDRESS_LATENCY) == 0x20
    assert registers.read(rbf_model.ADDRESS_APERTURE) == 0xFFFF
    assert registers.read(0x0042) == 0

    registers.write(rbf_model.ADDRESS_CONTROL, 0xFFFFFFFF)
    assert registers.read(rbf_model.ADDRESS_CONTROL) == 0xF
    assert registers.position == 7 and registers.last

    address = rbf_model.held_address(5, 2, "q")
    registers.write(address, 0x0001FFFE)
    assert registers.read(address) == 0xFFFFFFFE
    registers.write(address + 1, 0xFFFFFFFF)
    assert registers.read(address + 1) == 0xFFFFF
    registers.write(address + 2, 0x00800000)
    assert registers.read(address + 2) == 0xFF800000

    registers.status, registers.slope_channels = 0x1F, 0x8001
    registers.write(rbf_model.ADDRESS_STATUS, rbf_model.STATUS_AHEAD)
    assert registers.read(rbf_model.ADDRESS_STATUS) == 0x1D
    assert registers.read(rbf_model.ADDRESS_SLOPE_CH) == 0x8001
    registers.write(rbf_model.ADDRESS_STATUS, rbf_model.STATUS_SLOPE)
    assert registers.read(rbf_model.ADDRESS_STATUS) == 0x1C
    assert registers.read(rbf_model.ADDRESS_SLOPE_CH) == 0


# ------------------------------------------------------------------
# Chain of eight slices
# ------------------------------------------------------------------

def small_chain(valid_length=150):
    window = rbf_model.WINDOW_DEPTH
    rng = np.random.default_rng(9)
    count = valid_length + 40
    event = make_cases.Event(35e-3, 6.0, make_cases.line_spacing(window))
    make_cases.settle_offset(event, range(8), count, 1)
    tables = {p: make_cases.delay_table(make_cases.states(event.foci(p)), count) for p in range(8)}
    latency = make_cases.latency_for(tables, window)
    length = valid_length + latency + 7 + 8 + 4
    valid = [cycle < valid_length for cycle in range(length)]
    scatterers = make_cases.scatterers_on_line(event, (20, 70, 120), 3000)

    samples, writes, data_by_slice = [], [], []
    for p in range(8):
        data = make_cases.echoes(rng, event, p, length, scatterers)
        data_by_slice.append(np.where(np.array(valid)[:, None], data, 0))
        samples.append(make_cases.sample_lines(data, valid, {0}, rng))
        writes.append(make_cases.setup_writes(p, p == 7, latency, 0xFFFF, make_cases.states(event.foci(p))))
    traces = rbf_model.run_chain(samples, writes, window)
    return traces, tables, data_by_slice, latency


@pytest.fixture(scope="module")
def chain():
    return small_chain()


def test_chain_east_is_west_plus_local(chain):
    traces, _, _, _ = chain
    assert all(trace.status == 0 for trace in traces)
    assert rbf_model.check_chain(traces) == []
    assert sum(word.valid for word in traces[7].east) == 2 * 150


def test_chain_check_catches_a_bad_word(chain):
    traces, _, _, _ = chain
    east = list(traces[4].east)
    m = next(m for m, word in enumerate(east) if word.valid)
    word = east[m]
    east[m] = rbf_model.SumWord(True, word.phase, word.sums ^ (1 << 30))
    original = traces[4].east
    traces[4].east = east
    try:
        faults = rbf_model.check_chain(traces)
    finally:
        traces[4].east = original
    assert faults and {fault[0] for fault in faults} <= {4, 5}


def test_chain_matches_direct_beamformer(chain):
    # With every fetch in range, the windows must give what a plain
    # interpolation of the written samples gives.
    traces, tables, data_by_slice, latency = chain
    last = traces[7]
    assert [[seq[:len(last.outputs)] for seq in row] for row in last.delays[0]] == \
        [[seq[:len(last.outputs)] for seq in row] for row in tables[7]]
    checked = 0
    for output in sorted(last.outputs.values(), key=lambda o: o.index):
        k = output.index
        formation = output.formed_at
        if not last.east[2 * (formation + 2) + 1].valid:
            continue
        checked += 1
        totals = []
        for line in range(LINES):
            coherent = magnitude = 0
            for p in range(8):
                data = data_by_slice[p]
                for channel in range(CHANNELS):
                    q = tables[p][channel][line][k]
                    n = k + (q >> 4)
                    s0 = int(data[n, channel]) if n >= 0 else 0
                    s1 = int(data[n + 1, channel]) if n + 1 >= 0 else 0
                    value = rbf_model.interpolate(s0, s1, q & 15)
                    coherent += value
                    magnitude += abs(value)
            totals.append((coherent, magnitude))
        low = rbf_model.unpack_sums(last.east[2 * (formation + 2) + 1].sums)
        high = rbf_model.unpack_sums(last.east[2 * (formation + 3)].sums)
        assert low + high == totals
        beam = last.beam[2 * (formation + 4) + 1]
        assert beam.valid and beam.phase == 1
        expected = rbf_model.pack_beam(*(rbf_model.weigh(*pair) for pair in totals[:2]))
        assert beam.data == expected
    assert checked == 150


def test_phase_and_idle_words(chain):
    traces, _, _, _ = chain
    for trace in traces:
        for m, word in enumerate(trace.east):
            assert word.phase == m & 1
            assert word.valid or word.sums == 0
        for m, word in enumerate(trace.beam):
            assert word.phase == m & 1
            assert word.valid or word.data == 0


# ------------------------------------------------------------------
# Back-to-back receives
# ------------------------------------------------------------------

def restart_chain(distance, valid_length=40, positions=8):
    window = rbf_model.WINDOW_DEPTH
    rng = np.random.default_rng(13)
    rows = {p: make_cases.restart_rows(p) for p in range(positions)}
    tables = {p: make_cases.delay_table(make_cases.states(rows[p]), 120) for p in rows}
    latency = make_cases.latency_for(tables, window)
    second = valid_length - 1 + distance
    length = second + valid_length + latency + positions + 16
    valid = [cycle < valid_length or second <= cycle < second + valid_length for cycle in range(length)]
    samples, writes = [], []
    for p in range(positions):
        data = rng.integers(-8192, 8192, size=(length, CHANNELS))
        samples.append(make_cases.sample_lines(data, valid, {0, second}, rng))
        writes.append(make_cases.setup_writes(p, p == positions - 1, latency, 0xFFFF, make_cases.states(rows[p])))
    return rbf_model.run_chain(samples, writes, window), samples, writes, latency, second


@pytest.mark.parametrize("distance", [1, 6, 13, 20, 24])
def test_restart_drops_three_cycles_at_every_position(distance):
    traces, samples, writes, latency, second = restart_chain(distance)
    assert rbf_model.check_chain(traces) == []
    dropped = [2, 3, 4, 2 * second + 2, 2 * second + 3, 2 * second + 4]
    for trace in traces:
        assert trace.dropped == dropped
        for m in dropped:
            assert not trace.east[m].valid and trace.east[m].sums == 0
            assert not trace.beam[m + 4].valid

    # The words before the drop are those of the first receive alone
    alone = [[replace_start(line, cycle, second) for cycle, line in enumerate(lines)] for lines in samples]
    solo = rbf_model.run_chain(alone, writes, rbf_model.WINDOW_DEPTH)
    for trace, reference in zip(traces, solo):
        assert trace.east[:dropped[3]] == reference.east[:dropped[3]]


def replace_start(line, cycle, second):
    if cycle < second:
        return line
    return rbf_model.SampleLine(False, False, line.data)


def test_restart_passes_on_no_word_that_misses_a_slice():
    # Slice p forms output k one clk_s cycle after slice p-1, so near a
    # restart a West word can be valid for an output that this slice drops.
    traces, _, _, _, second = restart_chain(3)
    met = 0
    for previous, current in zip(traces, traces[1:]):
        for m in current.dropped:
            if previous.east[m - 2].valid:
                met += 1
                assert not current.east[m].valid
    assert met > 0


def test_chain_check_catches_a_dropped_word_left_valid():
    traces, _, _, _, second = restart_chain(3)
    m = traces[3].dropped[4]
    original = traces[3].east
    traces[3].east = list(original)
    traces[3].east[m] = rbf_model.SumWord(True, m & 1, 1)
    try:
        assert (3, m, "dropped word leaves") in rbf_model.check_chain(traces)
    finally:
        traces[3].east = original


# ------------------------------------------------------------------
# Per-event registers
# ------------------------------------------------------------------

def event_slice(timed, valid_length=60, second_gap=30):
    rng = np.random.default_rng(17)
    rows = make_cases.restart_rows(0)
    second = valid_length + 20 + 8 + second_gap
    length = second + valid_length + 40 + 16
    valid = [cycle < valid_length or second <= cycle < second + valid_length for cycle in range(length)]
    data = rng.integers(-8192, 8192, size=(length, CHANNELS))
    samples = make_cases.sample_lines(data, valid, {0, second}, rng)
    writes = make_cases.setup_writes(0, False, 20, 0xFFFF, make_cases.states(rows)) + timed
    return rbf_model.Slice().run(samples, None, writes), second


def test_event_registers_wait_for_the_next_start():
    plain, second = event_slice([])
    written, _ = event_slice([(10, rbf_model.ADDRESS_LATENCY, 12),
                              (11, rbf_model.ADDRESS_CONTROL, 8),
                              (12, rbf_model.ADDRESS_APERTURE, 0x00FF)])
    first, following = written.receives
    assert (first.latency, first.last, first.aperture) == (20, False, 0xFFFF)
    assert (following.latency, following.last, following.aperture) == (12, True, 0x00FF)
    assert written.east[:2 * second] == plain.east[:2 * second]
    assert written.east[2 * second:] != plain.east[2 * second:]
    assert any(word.valid for word in written.beam[2 * second:])
    assert not any(word.valid for word in written.beam[:2 * second])


def test_event_register_write_across_a_start_is_ambiguous():
    _, second = event_slice([])
    with pytest.raises(rbf_model.AmbiguousCase):
        event_slice([(second - 3, rbf_model.ADDRESS_LATENCY, 12)])


# ------------------------------------------------------------------
# Fetch limits
# ------------------------------------------------------------------

def single_slice(foci, latency, valid_length=80, position=1):
    length = valid_length + latency + position + 8 + 4
    samples = [rbf_model.SampleLine(cycle == 0, cycle < valid_length, tuple([1000] * CHANNELS))
               for cycle in range(length)]
    writes = make_cases.setup_writes(position, False, latency, 0xFFFF, make_cases.states(foci))
    west = [rbf_model.SumWord(False, m & 1, 0) for m in range(2 * length)]
    for m in range(2 * (latency + position + 1) + 1, 2 * (valid_length + latency + position + 1) + 1):
        west[m] = rbf_model.SumWord(True, m & 1, 0)
    return rbf_model.Slice().run(samples, west, writes)


def test_read_ahead_gives_zero_and_flag():
    latency, position = 20, 1
    start = geometry.depth_units(30e-3)
    foci = [[geometry.constant_focus(geometry.element_x(position, c), start, 16 * (latency + position - 3))]
            * LINES for c in range(CHANNELS)]
    trace = single_slice(foci, latency)
    assert trace.status == rbf_model.STATUS_AHEAD
    assert all(output.local == [[0, 0]] * LINES for output in trace.outputs.values())


def test_reads_in_range_give_samples():
    latency, position = 20, 1
    start = geometry.depth_units(30e-3)
    foci = [[geometry.constant_focus(geometry.element_x(position, c), start, 16 * (latency + position - 7))]
            * LINES for c in range(CHANNELS)]
    trace = single_slice(foci, latency)
    assert trace.status == 0
    assert trace.outputs[(0, 30)].local == [[32000, 32000]] * LINES


def test_wide_line_spread_sets_span():
    latency, position = 20, 1
    start = geometry.depth_units(30e-3)
    element = geometry.element_x(position, 0)
    foci = [[geometry.constant_focus(geometry.element_x(position, c), start, 16 * 2)] * LINES
            for c in range(CHANNELS)]
    foci[0] = [geometry.constant_focus(element, start, 16 * d) for d in (2, 2, 2, 2 + rbf_model.WINDOW_DEPTH)]
    trace = single_slice(foci, latency)
    assert trace.status == rbf_model.STATUS_SPAN

    # Fetches resume above t(k-1), which lies beyond the window, so the
    # spread channel reads only zeros after output 0.
    assert trace.outputs[(0, 0)].local[0] == [32000, 32000]
    assert trace.outputs[(0, 30)].local[0] == [30000, 30000]


# ------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------

def test_cases_in_place_match_the_model():
    result = subprocess.run([sys.executable, str(MODEL / "make_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("window", [3, 6])
def test_cases_build_for_other_windows(window, tmp_path):
    cases = make_cases.build(tmp_path, window)
    assert [case.name for case in cases] == ["workload", "pos0", "gaps", "limits", "events", "limits_span",
                                             "limits_slope", "limits_spread", "settings", "restarts_p0",
                                             "restarts_p1", "restarts_p7"]
    params = (tmp_path / "limits" / "params.hex").read_text().split("\n")[1:]
    assert int(params[9], 16) == window


# ------------------------------------------------------------------
# Running state widths
# ------------------------------------------------------------------

def test_running_e_is_31_bits():
    rbf_model.check_running(rbf_model.State(0, 0, (1 << 30) - 1, 0))
    rbf_model.check_running(rbf_model.State(0, 0, -(1 << 30), 0))
    with pytest.raises(ValueError):
        rbf_model.check_running(rbf_model.State(0, 0, 1 << 30, 0))
    with pytest.raises(ValueError):
        rbf_model.check_running(rbf_model.State(0, 0, -(1 << 30) - 1, 0))
