# ------------------------------------------------------------------
# rbf_model.py   Bit-exact reference model of the slice
# ------------------------------------------------------------------

import math
from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Sizes and formats
# ------------------------------------------------------------------

CHANNELS     = 16
LINES        = 4
BANK_DEPTH   = 512
SAMPLE_BITS  = 14
SUM_BITS     = 22
BEAM_BITS    = 16
WEIGHT_BITS  = 8
WINDOW_DEPTH = 4

CLK_S_NS       = 4 * 8.474
CLK_CFG_NS     = 40.0
TRANSFER_LIMIT = 14

# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

ADDRESS_ID       = 0x0000
ADDRESS_CONTROL  = 0x0001
ADDRESS_LATENCY  = 0x0002
ADDRESS_APERTURE = 0x0003
ADDRESS_STATUS   = 0x0004
ADDRESS_SLOPE_CH = 0x0005
ADDRESS_HELD     = 0x0100

BLOCK_ID = 0x4D520001

STATUS_SLOPE = 1 << 0
STATUS_AHEAD = 1 << 1
STATUS_STALE = 1 << 2
STATUS_SPAN  = 1 << 3
STATUS_PHASE = 1 << 4

HELD_FIELDS = ("q", "T", "E", "A")
HELD_WIDTHS = {"q": 16, "T": 20, "E": 24, "A": 24}
RUNNING_WIDTHS = {"q": 16, "T": 20, "E": 31, "A": 24}


class AmbiguousCase(Exception):
    pass


# ------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def mask(value, bits):
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


# ------------------------------------------------------------------
# Delay generator
# ------------------------------------------------------------------

@dataclass(frozen=True)
class State:
    q: int
    T: int
    E: int
    A: int


def step(state):
    q, T, E, A = state.q, state.T, state.E, state.A

    E = E + A - 32 * T - 256
    A = A + 512
    T = T + 16

    for _ in range(2):
        if E > 0:
            q += 1
            E -= 4 * T + 4
            T += 2
        elif E + 4 * T - 4 < 0:
            q -= 1
            E += 4 * T - 4
            T -= 2
        else:
            break

    slope = E > 0 or E + 4 * T - 4 < 0
    return State(q, T, E, A), slope


def check_running(state):
    if not (fits_signed(state.q, 16) and fits_unsigned(state.T, 20)
            and fits_signed(state.E, RUNNING_WIDTHS["E"]) and fits_signed(state.A, 24)):
        raise ValueError(f"running state out of range: {state}")


def held_field_word(name, value):
    width = HELD_WIDTHS[name]
    if name == "T":
        if not fits_unsigned(value, width):
            raise ValueError(f"held T out of range: {value}")
        return value
    if not fits_signed(value, width):
        raise ValueError(f"held {name} out of range: {value}")
    return mask(value, 32)


def held_address(channel, line, name):
    return ADDRESS_HELD + 16 * channel + 4 * line + HELD_FIELDS.index(name)


def held_writes(states, cycle=0, pairs=None):
    writes = []
    for channel in range(CHANNELS):
        for line in range(LINES):
            if pairs is not None and (channel, line) not in pairs:
                continue
            state = states[channel][line]
            for name in HELD_FIELDS:
                word = held_field_word(name, getattr(state, name))
                writes.append((cycle, held_address(channel, line, name), word))
    return writes


# ------------------------------------------------------------------
# Interpolation and weighting
# ------------------------------------------------------------------

def interpolate(s0, s1, fraction):
    return (16 * s0 + fraction * (s1 - s0) + 4) >> 3


def weigh(coherent, magnitude):
    if magnitude == 0:
        weight = 0
    else:
        weight = min(255, (256 * abs(coherent)) // magnitude)
    beam = wrap((coherent * weight + 8192) >> 14, BEAM_BITS)
    return beam, weight


# ------------------------------------------------------------------
# Port words
# ------------------------------------------------------------------

@dataclass(frozen=True)
class SampleLine:
    start: bool
    valid: bool
    data: tuple

    def word(self):
        value = 0
        for channel, sample in enumerate(self.data):
            value |= mask(sample, SAMPLE_BITS) << (SAMPLE_BITS * channel)
        return (int(self.start) << 225) | (int(self.valid) << 224) | value


@dataclass(frozen=True)
class SumWord:
    valid: bool
    phase: int
    sums: int = 0

    def word(self):
        return (int(self.valid) << 89) | (self.phase << 88) | self.sums


@dataclass(frozen=True)
class BeamWord:
    valid: bool
    phase: int
    data: int = 0

    def word(self):
        return (int(self.valid) << 49) | (self.phase << 48) | self.data


def pack_sums(lower, upper):
    value = 0
    for offset, (coherent, magnitude) in ((0, lower), (44, upper)):
        value |= mask(coherent, SUM_BITS) << offset
        value |= mask(magnitude, SUM_BITS) << (offset + SUM_BITS)
    return value


def unpack_sums(value):
    pairs = []
    for offset in (0, 44):
        coherent = wrap(value >> offset, SUM_BITS)
        magnitude = mask(value >> (offset + SUM_BITS), SUM_BITS)
        pairs.append((coherent, magnitude))
    return pairs


def pack_beam(lower, upper):
    value = 0
    for offset, (beam, weight) in ((0, lower), (24, upper)):
        value |= mask(beam, BEAM_BITS) << offset
        value |= mask(weight, WEIGHT_BITS) << (offset + BEAM_BITS)
    return value


def add_sums(west, local):
    (wc, wm), (lc, lm) = west, local
    return wrap(wc + lc, SUM_BITS), mask(wm + lm, SUM_BITS)


# ------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------

def transfer_done_cycles(writes):
    # Latest clk_s edge by which each timed write has surely landed: the
    # request waits for a clk_cfg edge, and the next one for the fall of the
    # acknowledge, so every transfer is counted at its limit plus one cycle.
    done = []
    previous_ns = 0.0
    for cycle, _, _ in writes:
        start_ns = max(cycle * CLK_S_NS, previous_ns) + CLK_CFG_NS
        previous_ns = start_ns + (TRANSFER_LIMIT + 1) * CLK_CFG_NS
        done.append(math.ceil(previous_ns / CLK_S_NS))
    return done


class Registers:

    def __init__(self):
        self.control = 0
        self.latency = 0x20
        self.aperture = 0xFFFF
        self.status = 0
        self.slope_channels = 0
        self.held = [[State(0, 0, 0, 0) for _ in range(LINES)] for _ in range(CHANNELS)]

    @property
    def position(self):
        return self.control & 7

    @property
    def last(self):
        return bool(self.control & 8)

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            self.control = data & 0xF
        elif address == ADDRESS_LATENCY:
            self.latency = data & 0x1FF
        elif address == ADDRESS_APERTURE:
            self.aperture = data & 0xFFFF
        elif address == ADDRESS_STATUS:
            self.status &= ~data & 0x1F
            if data & STATUS_SLOPE:
                self.slope_channels = 0
        elif address == ADDRESS_SLOPE_CH:
            self.slope_channels &= ~data & 0xFFFF
        elif ADDRESS_HELD <= address < ADDRESS_HELD + 256:
            offset = address - ADDRESS_HELD
            channel, line, index = offset // 16, (offset // 4) % 4, offset % 4
            name = HELD_FIELDS[index]
            width = HELD_WIDTHS[name]
            value = mask(data, width) if name == "T" else wrap(data, width)
            old = self.held[channel][line]
            fields = {key: getattr(old, key) for key in HELD_FIELDS}
            fields[name] = value
            self.held[channel][line] = State(**fields)

    def read(self, address):
        if address == ADDRESS_ID:
            return BLOCK_ID
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_LATENCY:
            return self.latency
        if address == ADDRESS_APERTURE:
            return self.aperture
        if address == ADDRESS_STATUS:
            return self.status
        if address == ADDRESS_SLOPE_CH:
            return self.slope_channels
        if ADDRESS_HELD <= address < ADDRESS_HELD + 256:
            offset = address - ADDRESS_HELD
            state = self.held[offset // 16][(offset // 4) % 4]
            return mask(getattr(state, HELD_FIELDS[offset % 4]), 32)
        return 0


# ------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------

@dataclass
class Receive:
    start: int
    end: int
    samples: list
    invalid_run: list
    held: list
    aperture: int
    latency: int
    position: int
    last: bool


@dataclass
class Output:
    receive: int
    index: int
    formed_at: int
    valid_rule: bool
    local: list = field(default_factory=list)


@dataclass
class Trace:
    east: list
    beam: list
    status: int
    slope_channels: int
    receives: list
    outputs: dict
    delays: dict
    dropped: list = field(default_factory=list)


class Slice:

    # Outputs stepped and fetched beyond the last formed one, to show that
    # flags do not depend on how far the generators run ahead at a close.
    LOOKAHEAD = 24

    def __init__(self, window=WINDOW_DEPTH):
        if not 3 <= window <= 6:
            raise ValueError("window depth must be 3 to 6")
        self.window = window
        self.fill = (window + 1) // 2

    # --------------------------------------------------------------
    # Receives and timed writes
    # --------------------------------------------------------------

    def _split(self, samples, registers, timed, done_cycles):
        receives = []
        current = None

        def finish(end):
            current.end = end
            receives.append(current)

        for cycle, line in enumerate(samples):
            if line.start:
                if current is not None:
                    finish(cycle)
                taken = self._settings_for(registers, timed, done_cycles, cycle)
                if taken.latency < self.fill + 3:
                    raise AmbiguousCase(f"receive at {cycle}: latency below FILL + 3")
                current = Receive(cycle, None, [], [], taken.held, taken.aperture, taken.latency,
                                  taken.position, taken.last)
            if current is None:
                continue
            previous = current.invalid_run[-1] if current.invalid_run else 0
            run = 0 if line.valid else previous + 1
            if run >= current.latency + current.position + 8:
                finish(cycle)
                current = None
                continue
            current.invalid_run.append(run)
            current.samples.append(tuple(line.data) if line.valid else (0,) * CHANNELS)

        if current is not None:
            raise AmbiguousCase(f"receive opened at {current.start} is still open at the end")
        return receives

    def _settings_for(self, registers, timed, done_cycles, start):
        # A receive takes the held states and the per-event registers at the
        # first clk_h edge after its start. A write that may land around
        # that edge has no single outcome here.
        taken = Registers()
        taken.control, taken.latency, taken.aperture = registers.control, registers.latency, registers.aperture
        taken.held = [list(row) for row in registers.held]
        for (cycle, address, data), done in zip(timed, done_cycles):
            if cycle < start <= done:
                raise AmbiguousCase(f"write to {address:#06x} at cycle {cycle} may land after the start at {start}")
            if done < start:
                taken.write(address, data)
        return taken

    def _registers_at(self, registers, timed, done_cycles, cycle):
        # Registers as written by clk_s cycle, or None while a write to
        # CONTROL is in flight
        present = Registers()
        present.control = registers.control
        for (begin, address, data), done in zip(timed, done_cycles):
            if address != ADDRESS_CONTROL:
                continue
            if begin <= cycle <= done:
                return None
            if done < cycle:
                present.write(address, data)
        return present

    def _check_timed(self, timed):
        for _, address, _ in timed:
            if ADDRESS_HELD <= address < ADDRESS_HELD + 256:
                continue
            if address not in (ADDRESS_CONTROL, ADDRESS_LATENCY, ADDRESS_APERTURE):
                raise AmbiguousCase(f"timed write to {address:#06x} is not modelled")

    # --------------------------------------------------------------
    # One receive
    # --------------------------------------------------------------

    def _generate(self, receive, count):
        delays = [[None] * LINES for _ in range(CHANNELS)]
        slope_at = [[None] * LINES for _ in range(CHANNELS)]
        for channel in range(CHANNELS):
            for line in range(LINES):
                state = receive.held[channel][line]
                check_running(state)
                sequence = [state.q]
                flags = [False]
                for _ in range(1, count):
                    state, slope = step(state)
                    check_running(state)
                    sequence.append(state.q)
                    flags.append(slope)
                delays[channel][line] = sequence
                slope_at[channel][line] = flags
        return delays, slope_at

    def _fetch_value(self, receive, channel, index, cycle, flags, enabled):
        if index < 0:
            return 0
        age = cycle - index
        if age < 2:
            if enabled:
                flags.add(STATUS_AHEAD)
            return 0
        if age > BANK_DEPTH - 1:
            if enabled:
                flags.add(STATUS_STALE)
            return 0
        # With 2 <= w - i <= 511 the bank still holds sample i of this receive.
        return receive.samples[index][channel] if index < len(receive.samples) else 0

    def _run_receive(self, number, receive):
        latency, position = receive.latency, receive.position
        formed = max(0, len(receive.samples) - latency - position)
        count = formed + self.LOOKAHEAD
        delays, slope_at = self._generate(receive, count)

        slope_formed = 0
        slope_all = 0
        for channel in range(CHANNELS):
            for line in range(LINES):
                flags = slope_at[channel][line]
                if any(flags[:formed]):
                    slope_formed |= 1 << channel
                if any(flags):
                    slope_all |= 1 << channel
        if slope_formed != slope_all:
            raise AmbiguousCase(f"receive {number}: slope flags appear only in the lookahead")

        outputs = []
        for k in range(formed):
            formation = k + latency + position
            run = receive.invalid_run[formation]
            outputs.append(Output(number, k, receive.start + formation, run <= latency,
                                  [[0, 0] for _ in range(LINES)]))

        flags_formed = set()
        flags_all = set()
        for channel in range(CHANNELS):
            enabled = bool(receive.aperture >> channel & 1)
            fetched = {}
            previous_top = None
            previous_base = None
            for k in range(count):
                formation = k + latency + position
                positions = [k + (delays[channel][l][k] >> 4) for l in range(LINES)]
                fractions = [delays[channel][l][k] & 15 for l in range(LINES)]
                base = min(positions)
                top = max(positions) + 1
                last_held = base + self.window - 1
                flags = set()

                if previous_top is not None and (base < previous_base or top < previous_top
                                                 or top > previous_top + 2):
                    raise ValueError(f"window bounds moved outside the rule at output {k}")

                if k == 0:
                    indices = range(base, min(top, last_held) + 1)
                    cycles = [formation - 1 - self.fill + m // 2 for m in range(len(indices))]
                else:
                    indices = range(max(base, previous_top + 1), min(top, last_held) + 1)
                    cycles = [formation - 2] * len(indices)
                for index, cycle in zip(indices, cycles):
                    fetched[index] = self._fetch_value(receive, channel, index, cycle, flags, enabled)

                if top - base + 1 > self.window and enabled:
                    flags.add(STATUS_SPAN)

                flags_all |= flags
                if k < formed:
                    flags_formed |= flags
                    output = outputs[k]
                    for line in range(LINES):
                        n = positions[line]
                        if not enabled or n + 1 > last_held:
                            continue
                        value = interpolate(fetched.get(n, 0), fetched.get(n + 1, 0), fractions[line])
                        output.local[line][0] += value
                        output.local[line][1] += abs(value)

                previous_top, previous_base = top, base

        if flags_formed != flags_all:
            raise AmbiguousCase(f"receive {number}: fetch flags appear only in the lookahead")

        return outputs, sum(flags_formed), slope_formed, delays

    # --------------------------------------------------------------
    # Whole run
    # --------------------------------------------------------------

    def run(self, samples, west=None, writes=(), clk_h_cycles=None):
        registers = Registers()
        timed = []
        for cycle, address, data in writes:
            if cycle == 0:
                registers.write(address, data)
            else:
                timed.append((cycle, address, data))
        done_cycles = transfer_done_cycles(timed)
        self._check_timed(timed)

        cycles_h = clk_h_cycles if clk_h_cycles is not None else 2 * len(samples)
        if west is None:
            west = [SumWord(False, m & 1, 0) for m in range(cycles_h)]
        if len(west) != cycles_h:
            raise ValueError("west words must cover every clk_h cycle")

        receives = self._split(samples, registers, timed, done_cycles)

        status = 0
        slope_channels = 0
        outputs = {}
        delays = {}
        for number, receive in enumerate(receives):
            found, flags, slopes, receive_delays = self._run_receive(number, receive)
            status |= flags
            slope_channels |= slopes
            delays[number] = receive_delays
            for output in found:
                outputs[(number, output.index)] = output

        final = Registers()
        final.aperture = registers.aperture
        for cycle, address, data in timed:
            if address == ADDRESS_APERTURE:
                final.write(address, data)
        if slope_channels & final.aperture:
            status |= STATUS_SLOPE

        # Words of output k of receive r, lines 0 and 1 first
        slots = {}
        for (number, k), output in outputs.items():
            formation = output.formed_at
            slots[2 * (formation + 2) + 1] = (output, 0)
            slots[2 * (formation + 3)] = (output, 1)

        # Every start at S_n drops the three clk_h cycles from S_(n+1), and
        # no later word of the receive before it is formed
        dropped = {}
        for number in range(len(receives)):
            n = receives[number].start
            for m in (2 * n + 2, 2 * n + 3, 2 * n + 4):
                dropped[m] = number
        for m, (output, _) in slots.items():
            following = output.receive + 1
            if following < len(receives) and m >= 2 * receives[following].start + 2 and m not in dropped:
                raise ValueError(f"word of receive {output.receive} in cycle {m} after the drop")

        east = [SumWord(False, m & 1, 0) for m in range(cycles_h)]
        sources = {}
        for m in range(cycles_h):
            slot = slots.get(m)
            if m in dropped:
                position = receives[dropped[m]].position
            elif slot is not None:
                position = receives[slot[0].receive].position
            else:
                present = self._registers_at(registers, timed, done_cycles, m // 2)
                position = None if present is None else present.position
            carried = west[m - 2] if m >= 2 else SumWord(False, 0, 0)
            if position is None:
                if carried.valid:
                    raise AmbiguousCase(f"west word valid in clk_h cycle {m - 2} meets a CONTROL write")
                continue
            if position > 0 and carried.valid and carried.phase != ((m - 2) & 1):
                status |= STATUS_PHASE
            if m in dropped:
                continue
            if position == 0:
                valid = slot is not None and slot[0].valid_rule
            else:
                valid = carried.valid
                if valid and slot is None:
                    raise AmbiguousCase(f"west word valid in clk_h cycle {m - 2} carries no output")
            if not valid:
                continue
            output, half = slot
            lines = (2 * half, 2 * half + 1)
            if position == 0:
                totals = [tuple(output.local[l]) for l in lines]
            else:
                west_pairs = unpack_sums(west[m - 2].sums)
                totals = [add_sums(west_pairs[i], output.local[l]) for i, l in enumerate(lines)]
            east[m] = SumWord(True, m & 1, pack_sums(*totals))
            sources[m] = receives[output.receive]

        for m in range(cycles_h - 2, cycles_h):
            present = self._registers_at(registers, timed, done_cycles, m // 2)
            if west[m].valid and (present is None or present.position > 0):
                raise AmbiguousCase("west word valid in the last two clk_h cycles")

        beam = [BeamWord(False, m & 1, 0) for m in range(cycles_h)]
        for m, word in enumerate(east):
            if not word.valid:
                continue
            receive = sources[m]
            if receive.last:
                for other in receives:
                    if other.start > receive.start and m + 4 >= 2 * other.start + 1 and not other.last:
                        raise AmbiguousCase(f"beam word of cycle {m} meets a start that clears LAST")
            if not receive.last:
                continue
            if m + 4 >= cycles_h:
                raise AmbiguousCase(f"beam word of cycle {m} falls after the case")
            lower, upper = [weigh(c, mg) for c, mg in unpack_sums(word.sums)]
            beam[m + 4] = BeamWord(True, (m + 4) & 1, pack_beam(lower, upper))
        for m, (output, _) in slots.items():
            receive = receives[output.receive]
            if m >= cycles_h - (4 if receive.last else 0) and receive.position == 0 and output.valid_rule \
                    and m not in dropped:
                raise AmbiguousCase(f"output word in cycle {m} falls after the case")

        return Trace(east, beam, status, slope_channels, receives, outputs, delays, sorted(dropped))


# ------------------------------------------------------------------
# Chain of slices
# ------------------------------------------------------------------

def run_chain(slice_samples, slice_writes, window=WINDOW_DEPTH, west0=None, clk_h_cycles=None):
    traces = []
    west = west0
    model = Slice(window)
    for samples, writes in zip(slice_samples, slice_writes):
        trace = model.run(samples, west, writes, clk_h_cycles)
        traces.append(trace)
        west = trace.east
    return traces


def check_chain(traces):
    # Every East word of slice p must be slice p-1's East word of two clk_h
    # cycles before plus its own local sums.
    faults = []
    for position in range(1, len(traces)):
        previous, current = traces[position - 1], traces[position]
        slots = {}
        for output in current.outputs.values():
            slots[2 * (output.formed_at + 2) + 1] = (output, 0)
            slots[2 * (output.formed_at + 3)] = (output, 1)
        dropped = set(current.dropped)
        for m, word in enumerate(current.east):
            carried = previous.east[m - 2] if m >= 2 else SumWord(False, 0, 0)
            if m in dropped:
                if word.valid or word.sums:
                    faults.append((position, m, "dropped word leaves"))
                continue
            if word.valid != carried.valid:
                faults.append((position, m, "valid"))
                continue
            if word.phase != (m & 1):
                faults.append((position, m, "phase"))
            if not word.valid:
                if word.sums:
                    faults.append((position, m, "sums while not valid"))
                continue
            output, half = slots[m]
            expected = [add_sums(pair, output.local[2 * half + i])
                        for i, pair in enumerate(unpack_sums(carried.sums))]
            if unpack_sums(word.sums) != expected:
                faults.append((position, m, "sums"))
    return faults
