# ==========================================================================
# ddc_model.py  Bit-exact reference model of the down-converter
# ==========================================================================

import bisect
import math

# ------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------

ADC_PERIOD      = 7042
ADC_FIRST_EDGE  = 3521
INPUT_DELAY     = 1000
RING_FIRST_EDGE = 20000
RING_PERIOD     = 50000
TX_FIRST_EDGE   = 2000
TX_PERIOD       = 8000
EDGE_CLEARANCE  = 200

NUM_PAIRS = 3
ID_VALUE  = 0xDDC3

# Output pipeline allowance in vectors, used for outputs cut by a reset or the run end
TAIL_MARGIN = 150

UNKNOWN = None

# ------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------

ADDR_ID            = 0x000
ADDR_STATUS        = 0x001
ADDR_ARM           = 0x002
ADDR_COMMIT_COUNT  = 0x003
ADDR_IGNORED_COUNT = 0x004
ADDR_FREQ_LO       = 0x010
ADDR_FREQ_HI       = 0x011
ADDR_PHASE         = 0x012
ADDR_DECIM         = 0x013
ADDR_OUT_SHIFT     = 0x014
ADDR_DC_STEP       = 0x015
ADDR_IQ_STEP       = 0x016
ADDR_HB_COEF1      = 0x020
ADDR_COEF_ADDR     = 0x030
ADDR_COEF_DATA     = 0x031
ADDR_RB_ADDR       = 0x032
ADDR_RB_DATA       = 0x033
ADDR_SNAP          = 0x040
ADDR_SNAP_DC_I     = 0x041
ADDR_SNAP_OUTS     = 0x045
ADDR_SNAP_BLOCK    = 0x046

SHADOW_MASKS = {
    ADDR_FREQ_LO:   0xFFFF,
    ADDR_FREQ_HI:   0xFFFF,
    ADDR_PHASE:     0xFFFF,
    ADDR_DECIM:     0x001F,
    ADDR_OUT_SHIFT: 0x001F,
    ADDR_DC_STEP:   0x000F,
    ADDR_IQ_STEP:   0x000F,
}
for _index in range(6):
    SHADOW_MASKS[ADDR_HB_COEF1 + _index] = 0xFFFF

READ_ONLY = {ADDR_ID, ADDR_COMMIT_COUNT, ADDR_IGNORED_COUNT, ADDR_RB_DATA} | set(range(0x041, 0x047))
MAPPED = ({ADDR_ID, ADDR_STATUS, ADDR_ARM, ADDR_COMMIT_COUNT, ADDR_IGNORED_COUNT,
           ADDR_COEF_ADDR, ADDR_COEF_DATA, ADDR_RB_ADDR, ADDR_RB_DATA, ADDR_SNAP}
          | set(SHADOW_MASKS) | set(range(0x041, 0x047)))
FROZEN_WHEN_ARMED = set(SHADOW_MASKS) | {ADDR_COEF_ADDR, ADDR_COEF_DATA, ADDR_RB_ADDR, ADDR_ARM}

STATUS_ARMED      = 0
STATUS_ADC_RESET  = 1
STATUS_XRESET     = 2
STATUS_RB_READY   = 3
STATUS_SNAP_READY = 4
STATUS_BANK       = 5
STATUS_FIFO_FULL  = 6
STATUS_OUT_EN     = 7
STATUS_RESET      = 0x0006

WRITE_REFUSED  = 0x0000
WRITE_ACCEPTED = 0x0001
WRITE_ERROR    = 0x0002

OP_WRITE    = 0
OP_READ     = 1
OP_WRITE_RS = 2
OP_READ_RS  = 3


# ========================================================================
# Arithmetic
# ========================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp12(value):
    return max(-2048, min(2047, value))


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


# ------------------------------------------------------------------------
# Sine table
# ------------------------------------------------------------------------

SINE_TABLE = [round_half_away(511 * math.sin(2 * math.pi * (2 * n + 1) / 2048)) for n in range(256)]


def sin_cos(phase):
    top = (phase >> 22) & 0x3FF
    quadrant = top >> 8
    n = top & 0xFF
    low, high = SINE_TABLE[n], SINE_TABLE[255 - n]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


# ------------------------------------------------------------------------
# Lane arithmetic
# ------------------------------------------------------------------------

def unpack_vector(word):
    lanes = []
    for lane in range(8):
        byte = (word >> (8 * lane)) & 0xFF
        lanes.append((signed(byte & 0xF, 4), signed(byte >> 4, 4)))
    return lanes


def pack_vector(lanes):
    word = 0
    for lane, (i, q) in enumerate(lanes):
        word |= (((q & 0xF) << 4) | (i & 0xF)) << (8 * lane)
    return word


def iq_correct(i, q, weight_i, weight_q):
    u_i = 16 * i + ((weight_i * i + weight_q * q + 256) >> 9)
    u_q = 16 * q + ((weight_q * i - weight_i * q + 256) >> 9)
    return u_i, u_q


def mix(u_i, u_q, phase):
    sine, cosine = sin_cos(phase)
    y_i = (u_i * cosine + u_q * sine + 8) >> 4
    y_q = (u_q * cosine - u_i * sine + 8) >> 4
    return y_i, y_q


# ------------------------------------------------------------------------
# CIC
# ------------------------------------------------------------------------

CIC_TAPS = (1, 4, 6, 4, 1)


def cic_stage(samples):
    # out(n) = sum c(i) in(2n + 1 - i); inputs before the start count as 0
    count = len(samples) // 2
    out = [0] * count
    for n in range(count):
        base = 2 * n + 1
        total = 0
        for tap_index, tap in enumerate(CIC_TAPS):
            index = base - tap_index
            if index >= 0:
                total += tap * samples[index]
        out[n] = total
    return out


def cic(rail):
    s1 = cic_stage(rail)
    s2 = cic_stage(s1)
    s3 = cic_stage(s2)
    return [(value + 256) >> 9 for value in s3]


# ------------------------------------------------------------------------
# Half-band and channel filter
# ------------------------------------------------------------------------

def halfband_output(z_rail, centre, coefs):
    total = (1 << 14) * z_rail[centre]
    for index, coef in enumerate(coefs):
        distance = 2 * index + 1
        total += coef * (z_rail[centre - distance] + z_rail[centre + distance])
    return sat16((total + (1 << 16)) >> 17)


def channel_output(x_rail, m, decim, taps, shift):
    newest = m * decim + 6 * decim - 1
    acc = 0
    for tap_index, tap in enumerate(taps):
        acc += tap * x_rail[newest - tap_index]
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return sat16((acc + rounding) >> shift), acc


def tap_list(bank, decim):
    taps = []
    for t in range(6 * decim):
        value = bank.get((t // (2 * decim), t % (2 * decim)))
        if value is None:
            return None
        taps.append(signed(value, 16))
    return taps


# ------------------------------------------------------------------------
# DC loop
# ------------------------------------------------------------------------

def dc_step(estimate, sample, step):
    out = sat16(sample - ((estimate + (1 << 15)) >> 16))
    if step:
        estimate = estimate + (((sample << 16) - estimate) >> step)
    assert -(1 << 31) <= estimate < (1 << 31)
    return out, estimate


# ========================================================================
# Data path of one reset segment
# ========================================================================

class Config:

    def __init__(self, registers):
        self.freq = registers[ADDR_FREQ_LO] | (registers[ADDR_FREQ_HI] << 16)
        self.phase = registers[ADDR_PHASE]
        self.decim = registers[ADDR_DECIM] + 1
        self.shift = registers[ADDR_OUT_SHIFT]
        self.dc_step = registers[ADDR_DC_STEP]
        self.iq_step = registers[ADDR_IQ_STEP]
        self.hb = [signed(registers[ADDR_HB_COEF1 + index], 16) for index in range(6)]


class Commit:
    def __init__(self, vector, edge, config, swap, taps):
        self.vector = vector
        self.edge = edge
        self.config = config
        self.swap = swap
        self.taps = taps


class Output:
    def __init__(self, value_i, value_q, flag, last_vector, config_index, m):
        self.i = value_i
        self.q = value_q
        self.flag = flag
        self.last_vector = last_vector
        self.config_index = config_index
        self.m = m


class SegmentResult:
    def __init__(self):
        self.outputs = []
        self.weights = []
        self.dc_table = []


def run_segment(vectors, commits, end_vector, tail_limit):
    """Data path of one adc reset segment; outputs ending after tail_limit are optional."""
    result = SegmentResult()
    count = len(vectors)
    blocks = (count + 1023) // 1024

    # loop enables and steps per block
    def enabled(block):
        return any(c.swap and c.vector <= 1024 * block for c in commits)

    def iq_step(block):
        step = 0
        for commit in commits:
            if commit.vector <= 1024 * block + 1023:
                step = commit.config.iq_step
        return step

    # front end: correction, NCO, mixer
    commit_at = {commit.vector: commit for commit in commits}
    weights = [(0, 0), (0, 0)]
    rail_i = [0] * (8 * count)
    rail_q = [0] * (8 * count)
    accumulator = 0
    freq = 0
    lane_offsets = [0] * 8
    for block in range(blocks):
        while len(weights) <= block + 2:
            weights.append(None)
        weight_i, weight_q = weights[block]
        sum_i = sum_q = square_i = square_q = 0
        for t in range(1024 * block, min(count, 1024 * block + 1024)):
            if t in commit_at:
                config = commit_at[t].config
                freq = config.freq
                accumulator = config.phase << 16
                lane_offsets = [(k * freq) & 0xFFFFFFFF for k in range(8)]
            else:
                accumulator = (accumulator + 8 * freq) & 0xFFFFFFFF
            lanes = unpack_vector(vectors[t])
            base = 8 * t
            for lane in range(8):
                i, q = lanes[lane]
                u_i, u_q = iq_correct(i, q, weight_i, weight_q)
                if lane == 0:
                    sum_i += u_i
                    sum_q += u_q
                    square_i += u_i * u_i - u_q * u_q
                    square_q += 2 * u_i * u_q
                y_i, y_q = mix(u_i, u_q, (accumulator + lane_offsets[lane]) & 0xFFFFFFFF)
                rail_i[base + lane] = y_i
                rail_q[base + lane] = y_q
        complete = 1024 * block + 1023 < count
        step = iq_step(block)
        if complete and enabled(block) and step:
            moment_i = (square_i >> 10) - ((sum_i * sum_i - sum_q * sum_q) >> 20)
            moment_q = (square_q >> 10) - ((2 * sum_i * sum_q) >> 20)
            previous_i, previous_q = weights[block + 1]
            weights[block + 2] = (clamp12(previous_i - (moment_i >> step)),
                                  clamp12(previous_q - (moment_q >> step)))
        else:
            weights[block + 2] = weights[block + 1]
    result.weights = weights

    # CIC; z(t) for t < 3 holds pre-reset samples and is never used
    z_i = cic(rail_i)
    z_q = cic(rail_q)

    # half-band and channel filter per configuration
    raw = []
    out_enable = False
    for index, commit in enumerate(commits):
        config = commit.config
        decim = config.decim
        c = commit.vector
        out_enable = out_enable or commit.swap
        if not out_enable:
            continue
        stop = commits[index + 1].vector if index + 1 < len(commits) else None
        taps = commit.taps
        assert taps is not None, "commit at vector %d uses unwritten taps" % c
        x_i, x_q = [], []
        m = 0
        while True:
            last = c + 2 * m * decim + 12 * decim + 24
            if last > end_vector:
                break
            if stop is not None and last > stop - 1:
                break
            newest = m * decim + 6 * decim - 1
            while len(x_i) <= newest:
                centre = c + 2 * (len(x_i) + 2) + 11
                assert centre - 11 >= 3
                x_i.append(halfband_output(z_i, centre, config.hb))
                x_q.append(halfband_output(z_q, centre, config.hb))
            value_i, _ = channel_output(x_i, m, decim, taps, config.shift)
            value_q, _ = channel_output(x_q, m, decim, taps, config.shift)
            flag = 1
            if last > tail_limit:
                flag = 2
            raw.append((value_i, value_q, flag, last, index, m))
            m += 1

    # DC loop over the delivered order
    estimate_i = estimate_q = 0
    result.dc_table.append((estimate_i >> 16, estimate_q >> 16))
    for position, (value_i, value_q, flag, last, index, m) in enumerate(raw):
        step = commits[index].config.dc_step
        if flag == 2 and step and last <= tail_limit:
            assert not raw[position + 1:], ("optional output at the commit after vector %d with DC_STEP %d "
                               "makes later outputs ambiguous" % (commits[index].vector, step))
        out_i, estimate_i = dc_step(estimate_i, value_i, step)
        out_q, estimate_q = dc_step(estimate_q, value_q, step)
        result.outputs.append(Output(out_i, out_q, flag, last, index, m))
        result.dc_table.append((estimate_i >> 16, estimate_q >> 16))
    return result


# ========================================================================
# Clocks
# ========================================================================

def adc_time(edge):
    return ADC_FIRST_EDGE + ADC_PERIOD * edge


def adc_edge_after(time):
    """First clk_adc edge strictly after time."""
    if time < ADC_FIRST_EDGE:
        return 0
    return (time - ADC_FIRST_EDGE) // ADC_PERIOD + 1


def adc_clearance(time):
    offset = (time - ADC_FIRST_EDGE) % ADC_PERIOD
    return min(offset, ADC_PERIOD - offset)


class Clock:
    def __init__(self, first, period):
        self.times = [first]
        self.changes = [(-1, period)]

    def set_period(self, edge, period):
        start = adc_time(edge)
        assert start > self.times[-1], "period change after edges already placed"
        self.changes.append((start, period))
        self.changes.sort()

    def period_at(self, time):
        period = self.changes[0][1]
        for start, value in self.changes:
            if start <= time:
                period = value
        return period

    def time(self, index):
        while len(self.times) <= index:
            last = self.times[-1]
            self.times.append(last + self.period_at(last))
        return self.times[index]

    def edge_after(self, time):
        """Index of the first edge strictly after time."""
        while self.times[-1] <= time:
            self.time(len(self.times))
        return bisect.bisect_right(self.times, time)

    def edge_at_or_after(self, time):
        while self.times[-1] < time:
            self.time(len(self.times))
        return bisect.bisect_left(self.times, time)


class ModelError(Exception):
    pass


# ========================================================================
# Ring-visible values with uncertain change windows
# ========================================================================

class Observable:
    """A value seen by clk_ring that changes inside a time window [start, end]."""

    def __init__(self, value):
        self.initial = value
        self.changes = []

    def change(self, start, end, value):
        bisect.insort(self.changes, (start, end, len(self.changes), value))

    def at(self, low, high):
        """Value at every time in [low, high], or UNKNOWN."""
        started = [change for change in self.changes if change[0] <= high]
        candidates = set()
        if not any(end < low for _, end, _, _ in started):
            candidates.add(self.initial)
        for start, end, order, new in started:
            overtaken = any(other_end < low and (other_start > end or (other_start, other_order) > (end, order))
                            for other_start, other_end, other_order, _ in started)
            if not overtaken:
                candidates.add(new)
        if len(candidates) == 1:
            return candidates.pop()
        return UNKNOWN

    def settle(self, target, low):
        """Window [start, end] of the first change to target seen from low on.

        (-1, -1) when the value already is target; None when no change to it is known yet.
        """
        current = self.at(low, low)
        if current is UNKNOWN:
            if any(start <= low <= end and new != target for start, end, _, new in self.changes):
                raise ModelError("poll starts while the value may move away from its target")
        elif current == target:
            return (-1, -1)
        for start, end, _, new in self.changes:
            if end >= low and new == target:
                return (start, end)
        return None

    def observed(self, time):
        """A poll saw the present value at time: every change before it is complete."""
        updated = []
        for start, end, order, new in self.changes:
            if start <= time and end > time:
                end = time
            updated.append((start, end, order, new))
        self.changes = sorted(updated)


# ========================================================================
# Case builder: stimulus, host operations and the register model
# ========================================================================

class AdcReset:
    def __init__(self, edge, length):
        self.assert_time = adc_time(edge) + INPUT_DELAY
        self.release_time = self.assert_time + length
        self.last_edge = edge
        self.first_high = adc_edge_after(self.release_time)
        self.vector_edge = self.first_high + 2


class RingReset:
    def __init__(self, clock, edge, length):
        base = clock.edge_after(adc_time(edge))
        self.assert_time = clock.time(base) + INPUT_DELAY
        self.release_time = self.assert_time + length
        self.first_low_edge = base + 1
        self.first_high = clock.edge_after(self.release_time)
        self.answer_edge = self.first_high + 2


class Arm:
    def __init__(self, config, swap):
        self.ring_edge = None
        self.a = None
        self.config = config
        self.swap = swap
        self.done = False


class Case:
    def __init__(self, name, length):
        self.name = name
        self.length = length
        self.adc = [0] * length
        self.events = []
        self.ops = []
        self.responses = []
        self.ring = Clock(RING_FIRST_EDGE, RING_PERIOD)
        self.tx = Clock(TX_FIRST_EDGE, TX_PERIOD)
        self.adc_resets = []
        self.ring_resets = []
        self.strobe_high = set()
        self.arms = []
        self.snap_checks = []

        # host cursor: ring edges of the last taken word, earliest and latest
        self.cursor = (0, 0)

        # clk_ring registers
        self.registers = {address: 0 for address in SHADOW_MASKS}
        self.coef_addr = 0
        self.rb_addr = 0
        self.rb_requested = False
        self.snap_requested = False
        self.last_coef_edge = -100
        self.status = {bit: Observable((STATUS_RESET >> bit) & 1) for bit in range(8)}
        self.status[STATUS_FIFO_FULL] = Observable(UNKNOWN)
        self.commit_count = Observable(0)
        self.ignored_count = Observable(0)
        self.rb_data = Observable(0)

        # clk_adc side
        self.banks = [dict(), dict()]
        self.active = 0
        self.out_enable = False
        self.adc_commits = 0
        self.adc_ignored = 0
        self.counts_known = True
        self.bank_known = True
        self.commits = []
        self.advanced_time = -1

    # --------------------------------------------------------------------
    # Events
    # --------------------------------------------------------------------

    def event(self, kind, edge, a=0, b=0):
        self.events.append((kind, edge, a, b))

    def strobe(self, edge, length=1):
        self.event(1, edge, 0, length)
        self._add_strobe(edge, length)

    def _add_strobe(self, edge, length):
        assert adc_time(edge) > self.advanced_time, "strobe placed in the simulated past"
        for n in range(edge, edge + length):
            self.strobe_high.add(n)

    def adc_reset(self, edge, length):
        self.event(2, edge, length)
        reset = AdcReset(edge, length)
        assert reset.assert_time > self.advanced_time, "adc reset placed in the simulated past"
        self.adc_resets.append(reset)
        return reset

    def ring_reset(self, edge, length):
        self.event(3, edge, length)
        reset = RingReset(self.ring, edge, length)
        assert reset.assert_time > self.advanced_time, "ring reset placed in the simulated past"
        reset.applied = False
        self.ring_resets.append(reset)
        return reset

    def tx_reset(self, edge, length):
        self.event(4, edge, length)

    def ring_period(self, edge, period):
        self.event(5, edge, period)
        self.ring.set_period(edge, period)

    def tx_period(self, edge, period):
        self.event(6, edge, period)
        self.tx.set_period(edge, period)

    # --------------------------------------------------------------------
    # Time helpers
    # --------------------------------------------------------------------

    def _time(self, ring_edge):
        return self.ring.time(ring_edge)

    def segment_of(self, edge):
        found = None
        for index, reset in enumerate(self.adc_resets):
            if reset.assert_time < adc_time(edge):
                found = index if edge >= reset.vector_edge else None
        return found

    def vector_edge(self, edge=None):
        """clk_adc edge of vector 0 of the segment in force at edge (default: latest)."""
        if edge is None:
            return self.adc_resets[-1].vector_edge
        index = self.segment_of(edge)
        assert index is not None
        return self.adc_resets[index].vector_edge

    def ring_answered(self, ring_edge):
        time = self._time(ring_edge)
        for reset in self.ring_resets:
            if reset.assert_time < time and ring_edge < reset.answer_edge:
                return False
        return True

    # --------------------------------------------------------------------
    # clk_adc side, advanced in time order
    # --------------------------------------------------------------------

    def advance(self, time):
        if time <= self.advanced_time:
            return
        happenings = []
        for reset in self.adc_resets:
            happenings.append((reset.assert_time, 0, "adc_assert", reset))
            happenings.append((reset.release_time, 1, "adc_release", reset))
        for reset in self.ring_resets:
            happenings.append((reset.assert_time, 0, "ring_assert", reset))
            happenings.append((reset.release_time, 1, "ring_release", reset))
        for edge in self.strobe_high:
            if edge - 1 not in self.strobe_high:
                happenings.append((adc_time(edge), 2, "rise", edge))
        happenings.sort(key=lambda item: (item[0], item[1]))
        for when, _, kind, item in happenings:
            if self.advanced_time < when <= time:
                getattr(self, "_on_" + kind)(item)
        self.advanced_time = time

    def _on_adc_assert(self, reset):
        t = reset.assert_time
        ring_window = t + 4 * self.ring.period_at(t)
        for bit, value in ((STATUS_ADC_RESET, 1), (STATUS_ARMED, 0), (STATUS_XRESET, 1),
                           (STATUS_BANK, 0), (STATUS_OUT_EN, 0)):
            self.status[bit].change(t, ring_window, value)
        if self.rb_requested:
            self.status[STATUS_RB_READY].change(t, ring_window, UNKNOWN)
            self.rb_requested = UNKNOWN
        if self.snap_requested:
            self.status[STATUS_SNAP_READY].change(t, ring_window, UNKNOWN)
            self.snap_requested = UNKNOWN
        self.commit_count.change(t, ring_window, 0)
        self.ignored_count.change(t, ring_window, 0)
        for arm in self.arms:
            arm.done = True
        self.banks = [dict(), dict()]
        self.active = 0
        self.out_enable = False
        self.adc_commits = 0
        self.adc_ignored = 0
        self.counts_known = True
        self.bank_known = True

    def _on_adc_release(self, reset):
        t = reset.release_time
        for edge in (reset.first_high - 1, reset.first_high, reset.first_high + 1):
            assert edge not in self.strobe_high, "hop_strobe high around the adc reset release"
        # A ring reset holds ADC_RESET at 1 until its own synchronizers restart
        start = t
        for ring in self.ring_resets:
            hold = self._time(ring.answer_edge) + 1
            if ring.assert_time <= t < hold:
                start = hold
        self.status[STATUS_ADC_RESET].change(start, start + 6 * ADC_PERIOD + 5 * self.ring.period_at(t), 0)

    def _on_ring_assert(self, reset):
        t = reset.assert_time
        for bit in range(8):
            if bit != STATUS_FIFO_FULL:
                self.status[bit].change(t, t, (STATUS_RESET >> bit) & 1)
        self.commit_count.change(t, t, 0)
        self.ignored_count.change(t, t, 0)
        self.rb_data.change(t, t, 0)
        if any(t - ADC_PERIOD <= adc_time(edge) <= t + 4 * ADC_PERIOD for edge in self.strobe_high):
            self.counts_known = False
        self.adc_commits = 0
        self.adc_ignored = 0
        if self.last_coef_edge >= 0 and self._time(self.last_coef_edge) > t - 4 * self.ring.period_at(t):
            self.banks[self.active ^ 1] = dict()

    def _on_ring_release(self, reset):
        # Synchronizers restart from their reset values, so nothing moves before the
        # second answered clk_ring edge
        start = self._time(reset.answer_edge) + 1
        end = start + 6 * self.ring.period_at(start) + 4 * ADC_PERIOD
        self.status[STATUS_BANK].change(start, end, self.active if self.bank_known else UNKNOWN)
        out_enable = UNKNOWN if self.out_enable is UNKNOWN else int(self.out_enable)
        self.status[STATUS_OUT_EN].change(start, end, out_enable)
        in_reset = self.segment_of(adc_edge_after(start)) is None
        self.status[STATUS_ADC_RESET].change(start, end, 1 if in_reset else 0)
        self.commit_count.change(start, end, self.adc_commits if self.counts_known else UNKNOWN)
        self.ignored_count.change(start, end, self.adc_ignored if self.counts_known else UNKNOWN)

    def _on_rise(self, edge):
        if self.segment_of(edge) is None:
            return
        time = adc_time(edge)
        staged = None
        for arm in self.arms:
            if not arm.done and arm.a is not None and edge >= arm.a + 6:
                staged = arm
        state = "ignore"
        if staged is not None:
            # ring resets are known ahead, so one just after the strobe is seen here
            armed_time = self._time(staged.ring_edge)
            cuts = [r.assert_time for r in self.ring_resets if r.assert_time > armed_time]
            cut = min(cuts) if cuts else None
            if cut is None or cut > adc_time(edge + 1) + ADC_PERIOD:
                state = "commit"
            elif cut < time - 4 * ADC_PERIOD:
                state = "ignore"
                staged.done = True
            else:
                state = "uncertain"
        ring_window = 5 * self.ring.period_at(time)
        if state == "ignore":
            # the counters sit in the crossing, held while clk_adc sees a ring reset
            for ring in self.ring_resets:
                if ring.assert_time + 3 * ADC_PERIOD <= time <= ring.release_time + ADC_PERIOD:
                    return
                if (ring.assert_time - ADC_PERIOD <= time <= ring.release_time + 4 * ADC_PERIOD):
                    self.counts_known = False
            self.adc_ignored += 1
            self.ignored_count.change(time, time + 6 * ADC_PERIOD + ring_window,
                                      self.adc_ignored if self.counts_known else UNKNOWN)
            return
        staged.done = True
        self._commit(staged, edge + 1, state == "uncertain")

    def _commit(self, arm, edge, uncertain):
        time = adc_time(edge)
        config = arm.config
        if arm.swap:
            self.active ^= 1
        taps = tap_list(self.banks[self.active], config.decim)
        vector = edge - self.vector_edge(edge)
        commit = Commit(vector, edge, config, arm.swap, taps)
        commit.uncertain = uncertain
        self.commits.append(commit)
        ring_window = 10 * self.ring.period_at(time)
        late = time + 120 * ADC_PERIOD + ring_window
        if uncertain:
            self.counts_known = False
            self.bank_known = False
            self.banks = [dict(), dict()]
            self.commit_count.change(time, late, UNKNOWN)
            self.status[STATUS_BANK].change(time, late, UNKNOWN)
            if arm.swap and not self.out_enable:
                self.out_enable = UNKNOWN
                self.status[STATUS_OUT_EN].change(time, late, UNKNOWN)
            return
        self.adc_commits += 1
        self.commit_count.change(time, time + 6 * ADC_PERIOD + ring_window,
                                 self.adc_commits if self.counts_known else UNKNOWN)
        self.status[STATUS_ARMED].change(time + 26 * ADC_PERIOD, late, 0)
        if arm.swap:
            if self.out_enable is not UNKNOWN:
                self.out_enable = True
            self.status[STATUS_BANK].change(time, late, self.active if self.bank_known else UNKNOWN)
            self.status[STATUS_OUT_EN].change(time, late, 1 if self.out_enable is True else UNKNOWN)

    # --------------------------------------------------------------------
    # Host operations
    # --------------------------------------------------------------------

    def _next_slot(self):
        low, high = self.cursor
        return low + 1, high + 1

    def _take(self, low, high):
        for reset in self.ring_resets:
            if self._time(low) < reset.assert_time < self._time(high):
                raise ModelError("%s: op %d straddles a ring reset" % (self.name, len(self.ops)))
            if not reset.applied and reset.assert_time < self._time(low):
                reset.applied = True
                self.registers = {address: 0 for address in SHADOW_MASKS}
                self.coef_addr = 0
                self.rb_addr = 0
                self.rb_requested = False
                self.snap_requested = False
        self.advance(self._time(high))
        self.cursor = (low, high)

    def _status_value(self, low, high):
        value = 0
        known = 0
        for bit in range(8):
            bit_value = self.status[bit].at(self._time(low), self._time(high))
            if bit_value is not UNKNOWN:
                known |= 1 << bit
                value |= bit_value << bit
        return value, known

    def _read_value(self, address, low, high):
        """(value, known bits) of a register read taken at ring edges low..high."""
        tl, th = self._time(low), self._time(high)
        if address == ADDR_ID:
            return ID_VALUE, 0xFFFF
        if address == ADDR_STATUS:
            return self._status_value(low, high)
        if address in SHADOW_MASKS:
            return self.registers[address], 0xFFFF
        if address == ADDR_COEF_ADDR:
            return self.coef_addr, 0xFFFF
        if address == ADDR_RB_ADDR:
            return self.rb_addr, 0xFFFF
        if address in (ADDR_COMMIT_COUNT, ADDR_IGNORED_COUNT):
            observable = self.commit_count if address == ADDR_COMMIT_COUNT else self.ignored_count
            value = observable.at(tl, th)
            return (0, 0) if value is UNKNOWN else (value & 0xFF, 0xFFFF)
        if address == ADDR_RB_DATA:
            value = self.rb_data.at(tl, th)
            return (0, 0) if value is UNKNOWN else (value, 0xFFFF)
        if address in (ADDR_ARM, ADDR_SNAP):
            return 0, 0xFFFF
        if address in MAPPED:
            return 0, 0
        return 0, 0xFFFF

    def _bit(self, bit, low, high):
        return self.status[bit].at(self._time(low), self._time(high))

    def _write_status(self, address, data, low, high):
        """Status of a write taken at ring edges low..high, or UNKNOWN."""
        if address not in MAPPED or address in READ_ONLY:
            return WRITE_ERROR
        if address == ADDR_ARM and not data & 1:
            return WRITE_ERROR
        adc_reset = self._bit(STATUS_ADC_RESET, low, high)
        if adc_reset is UNKNOWN:
            return UNKNOWN
        if adc_reset:
            return WRITE_REFUSED
        if address in FROZEN_WHEN_ARMED:
            armed = self._bit(STATUS_ARMED, low, high)
            if armed is UNKNOWN:
                return UNKNOWN
            if armed:
                return WRITE_REFUSED
        if address == ADDR_RB_ADDR and self.rb_requested:
            ready = self._bit(STATUS_RB_READY, low, high)
            if ready is UNKNOWN or self.rb_requested is UNKNOWN:
                return UNKNOWN
            if not ready:
                return WRITE_REFUSED
        if address == ADDR_SNAP and self.snap_requested:
            ready = self._bit(STATUS_SNAP_READY, low, high)
            if ready is UNKNOWN or self.snap_requested is UNKNOWN:
                return UNKNOWN
            if not ready:
                return WRITE_REFUSED
        return WRITE_ACCEPTED

    def _apply_write(self, address, data, low, high):
        tl = self._time(low)
        th = self._time(high)
        ring = self.ring.period_at(th)
        settle_late = th + 20 * ADC_PERIOD + 8 * ring
        if address in SHADOW_MASKS:
            self.registers[address] = data & SHADOW_MASKS[address]
        elif address == ADDR_COEF_ADDR:
            self.coef_addr = data & 0x3FF
        elif address == ADDR_COEF_DATA:
            lane, word = self.coef_addr >> 8, self.coef_addr & 0xFF
            if lane < NUM_PAIRS and not self._adc_reset_near(tl, th):
                self.banks[self.active ^ 1][(lane, word)] = data & 0xFFFF
            self.coef_addr = (self.coef_addr + 1) & 0x3FF
            self.last_coef_edge = high
        elif address == ADDR_RB_ADDR:
            self.rb_addr = data & 0x3FF
            lane, word = self.rb_addr >> 8, self.rb_addr & 0xFF
            value = 0 if lane >= NUM_PAIRS else self.banks[self.active ^ 1].get((lane, word), UNKNOWN)
            self.rb_requested = True
            self.status[STATUS_RB_READY].change(tl - 1, tl - 1, 0)
            self.status[STATUS_RB_READY].change(th + ring + 1, settle_late, 1)
            self.rb_data.change(tl, settle_late, value)
            self.last_coef_edge = high
        elif address == ADDR_SNAP:
            self.snap_requested = True
            self.snap_time = (tl, th)
            self.status[STATUS_SNAP_READY].change(tl - 1, tl - 1, 0)
            self.status[STATUS_SNAP_READY].change(th + ring + 1, settle_late, 1)
        elif address == ADDR_STATUS:
            if data & (1 << STATUS_XRESET):
                self.status[STATUS_XRESET].change(tl - 1, tl - 1, 0)
        elif address == ADDR_ARM:
            if high - self.last_coef_edge < 3:
                raise ModelError("%s: ARM too close to the last coefficient word" % self.name)
            self.status[STATUS_ARMED].change(tl - 1, tl - 1, 1)
            config = Config(self.registers)
            arm = Arm(config, bool(data & 2))
            self.arms.append(arm)
            return arm
        return None

    def _adc_reset_near(self, low_time, high_time):
        reach = high_time + 8 * self.ring.period_at(high_time)
        return any(low_time - ADC_PERIOD < r.assert_time <= reach for r in self.adc_resets)

    def _host_word(self, word, low, high):
        """Answer of the node to a request word taken at low..high: (answer, known mask)."""
        hop = word >> 28
        operation = (word >> 26) & 3
        if operation >= OP_WRITE_RS:
            return word, 0xFFFFFFFF, None
        if hop:
            return word - (1 << 28), 0xFFFFFFFF, None
        address = (word >> 16) & 0x3FF
        data = word & 0xFFFF
        if operation == OP_READ:
            value, known = self._read_value(address, low, high)
            answer = (OP_READ_RS << 26) | (address << 16) | value
            return answer, 0xFFFF0000 | known, None
        status = self._write_status(address, data, low, high)
        if status is UNKNOWN:
            raise ModelError("%s: op %d: write to 0x%03x has no certain status (cursor %s)"
                             % (self.name, len(self.ops), address, (low, high)))
        arm = None
        if status == WRITE_ACCEPTED:
            arm = self._apply_write(address, data, low, high)
        answer = (OP_WRITE_RS << 26) | (address << 16) | status
        return answer, 0xFFFFFFFF, arm

    def _ring_op(self, word):
        low, high = self._next_slot()
        answered = [self.ring_answered(edge) for edge in range(low, high + 1)]
        if not all(answered):
            raise ModelError("%s: op %d at ring edges %d..%d is not certainly answered"
                             % (self.name, len(self.ops), low, high))
        self._take(low, high)
        return self._host_word(word, low, high)

    def write(self, address, data):
        word = (OP_WRITE << 26) | (address << 16) | (data & 0xFFFF)
        answer, _, arm = self._ring_op(word)
        if arm is not None:
            raise ModelError("%s: an accepted ARM must use arm_timed" % self.name)
        self.ops.append((1, address, data & 0xFFFF, 0))
        self.responses.append(answer)
        return answer & 0xFFFF

    def read(self, address, require=0xFFFF, score=0xFFFF):
        word = (OP_READ << 26) | (address << 16)
        answer, known, _ = self._ring_op(word)
        known &= 0xFFFF0000 | score
        if (known & require) != require:
            raise ModelError("%s: op %d: read of 0x%03x uncertain in bits 0x%04x"
                             % (self.name, len(self.ops), address, require & ~known & 0xFFFF))
        self.ops.append((2, address, 0, known))
        self.responses.append(answer)
        return answer & 0xFFFF

    def raw(self, word):
        answer, known, _ = self._ring_op(word)
        assert known == 0xFFFFFFFF
        self.ops.append((7, 0, word, 0))
        self.responses.append(answer)
        return answer

    def no_answer(self, word):
        low, high = self._next_slot()
        if any(self.ring_answered(edge) for edge in range(low, high + 1)):
            raise ModelError("%s: NOANS op %d at ring edges %d..%d may be answered"
                             % (self.name, len(self.ops), low, high))
        self.cursor = (low, high)
        self.ops.append((8, 0, word, 0))

    def wait(self, edge):
        target = self.ring.edge_after(adc_time(edge))
        if self.cursor[1] > target:
            raise ModelError("%s: WAIT for edge %d is late (cursor %s, target %d)"
                             % (self.name, edge, self.cursor, target))
        self.cursor = (max(self.cursor[0], target), max(self.cursor[1], target))
        self.ops.append((3, 0, edge, 1))

    def wait_ring_edge(self):
        return adc_edge_after(self._time(self.cursor[1]))

    def wait_for_ring(self, ring_edge):
        """Strict wait so that the next word is taken at ring_edge or later."""
        edge = adc_edge_after(self._time(ring_edge - 1)) - 1
        while self.ring.edge_after(adc_time(edge)) < ring_edge - 1:
            edge += 1
        self.wait(max(edge, self.wait_ring_edge()))

    def now(self):
        """Latest clk_adc edge the host may have reached."""
        return adc_edge_after(self._time(self.cursor[1]))

    def _settle(self, targets, low):
        """Ring edges (first, last) at which every (observable, value) target holds."""
        step = 16 * ADC_PERIOD
        horizon = self._time(low) + 40000 * ADC_PERIOD
        time = max(self.advanced_time, self._time(low))
        while True:
            self.advance(time)
            windows = [observable.settle(value, self._time(low)) for observable, value in targets]
            if None not in windows and max(end for _, end in windows) <= self.advanced_time:
                break
            if time > horizon:
                raise ModelError("%s: op %d waits for a state that never comes" % (self.name, len(self.ops)))
            time += step
        first = max(start for start, _ in windows)
        last = max(end for _, end in windows)
        return self.ring.edge_at_or_after(first), self.ring.edge_at_or_after(last) + 1

    def _guard_ring_resets(self, low, high):
        for reset in self.ring_resets:
            if self._time(low) < reset.assert_time <= self._time(high):
                raise ModelError("%s: op %d may run into a ring reset" % (self.name, len(self.ops)))

    def poll(self, address, value, mask):
        assert address == ADDR_STATUS
        low, high = self._next_slot()
        if not self.ring_answered(low):
            raise ModelError("%s: POLL starts while the ring node drops words" % self.name)
        targets = [(self.status[bit], (value >> bit) & 1) for bit in range(8) if mask >> bit & 1]
        first, last = self._settle(targets, low)
        done = (max(low, first), max(high, last))
        self._guard_ring_resets(low, done[1])
        if mask & (1 << STATUS_RB_READY) and value & (1 << STATUS_RB_READY):
            targets.append((self.rb_data, None))
        for observable, _ in targets:
            observable.observed(self._time(done[0]) - 1)
        self._take(*done)
        self.ops.append((4, address, value, mask))

    def write_retry(self, address, data):
        if address not in MAPPED or address in READ_ONLY or address == ADDR_ARM:
            raise ModelError("write_retry to 0x%03x" % address)
        low, high = self._next_slot()
        targets = [(self.status[STATUS_ADC_RESET], 0)]
        if address in FROZEN_WHEN_ARMED:
            targets.append((self.status[STATUS_ARMED], 0))
        first, last = self._settle(targets, low)
        done = (max(low, first), max(high, last))
        self._guard_ring_resets(low, done[1])
        for observable, _ in targets:
            observable.observed(self._time(done[0]) - 1)
        self.cursor = (done[0] - 1, done[1] - 1)
        word = (OP_WRITE << 26) | (address << 16) | (data & 0xFFFF)
        answer, _, _ = self._ring_op(word)
        if answer & 0xFFFF != WRITE_ACCEPTED:
            raise ModelError("%s: WRITE_RETRY to 0x%03x ends with status %d" % (self.name, address, answer & 3))
        self.ops.append((5, address, data & 0xFFFF, 0))
        self.responses.append(answer)
        return answer & 0xFFFF

    def arm_slot(self, edge):
        """(edge, ring edge taking the ARM) for an ARM_TIMED asked for at edge."""
        while True:
            target = self.ring.edge_after(adc_time(edge))
            if self.cursor[1] > target:
                raise ModelError("%s: ARM_TIMED at edge %d is late" % (self.name, edge))
            if adc_clearance(self._time(target + 1)) >= EDGE_CLEARANCE:
                return edge, target + 1
            edge += 1

    def clean_offset(self, a, minimum=6):
        """Strobe offset from a; every commit now ends its predecessor cleanly."""
        return minimum

    def arm_timed(self, edge, swap, offset, length, extra=()):
        """ARM written at the first ring edge after t(edge) (moved later until the taking edge
        is clear of clk_adc edges), strobe at a + offset. extra: (offset, length) pulses."""
        edge, taken = self.arm_slot(edge)
        target = taken - 1
        self.cursor = (target, target)
        data = 1 | (2 if swap else 0)
        word = (OP_WRITE << 26) | (ADDR_ARM << 16) | data
        answer, _, arm = self._ring_op(word)
        a = adc_edge_after(self._time(target + 1))
        if arm is not None:
            arm.ring_edge = target + 1
            arm.a = a
        if length:
            self._add_strobe(a + offset, length)
        for extra_offset, extra_length in extra:
            self._add_strobe(a + extra_offset, extra_length)
        self.ops.append((6, ADDR_ARM, data | (offset << 16) | (length << 24), edge))
        self.responses.append(answer)
        for extra_offset, extra_length in extra:
            self.ops.append((10, 0, extra_offset, extra_length))
        return a, answer & 0xFFFF

    def snap_check(self):
        low, high = self._next_slot()
        self.cursor = (low + 5, high + 5)
        self.advance(self._time(high + 5))
        self.snap_checks.append((len(self.ops), self.snap_time, len(self.adc_resets) - 1))
        self.ops.append([9, 0, 0, 0])

    # --------------------------------------------------------------------
    # Finish: data path, output list, files
    # --------------------------------------------------------------------

    def segments(self):
        result = []
        for index, reset in enumerate(self.adc_resets):
            end_edge = self.length - 1
            if index + 1 < len(self.adc_resets):
                end_edge = self.adc_resets[index + 1].last_edge
            result.append((reset.vector_edge, end_edge))
        return result

    def finish(self):
        if self._time(self.cursor[1]) + 4 * RING_PERIOD >= adc_time(self.length):
            raise ModelError("%s: host operations run past the end of the run" % self.name)
        self.advance(adc_time(self.length))
        self.event(7, self.length)
        self.events.sort(key=lambda item: (item[1], item[0]))
        self.output_entries = []
        self.segment_results = []
        for index, (first, end_edge) in enumerate(self.segments()):
            if end_edge < first:
                self.segment_results.append(None)
                continue
            vectors = self.adc[first:end_edge + 1]
            end_vector = end_edge - first
            decim = max([c.config.decim for c in self.commits] + [1])
            tail_limit = end_vector - (2 * decim + TAIL_MARGIN)
            commits = [c for c in self.commits if first <= c.edge <= end_edge]
            uncertain = [c for c in commits if c.uncertain]
            if not uncertain:
                result = run_segment(vectors, commits, end_vector, tail_limit)
                self.segment_results.append(result)
                self.output_entries += [(o.flag, o.i, o.q) for o in result.outputs]
                continue
            assert len(uncertain) == 1, "one uncertain commit per segment at most"
            with_commit = run_segment(vectors, commits, end_vector, tail_limit)
            without = run_segment(vectors, [c for c in commits if not c.uncertain],
                                  end_vector, tail_limit)
            self.segment_results.append(with_commit)
            self.output_entries += alternatives(
                [(o.flag, o.i, o.q) for o in with_commit.outputs],
                [(o.flag, o.i, o.q) for o in without.outputs])
        for position, snap_time, segment in self.snap_checks:
            self._fill_snap_check(position, snap_time, segment)

    def _fill_snap_check(self, position, snap_time, segment):
        assert segment == len(self.adc_resets) - 1, "snapshot before the last adc reset"
        result = self.segment_results[segment]
        first = self.adc_resets[segment].vector_edge
        request_edge = adc_edge_after(snap_time[0]) - first
        latest_edge = adc_edge_after(snap_time[1]) - first + TAIL_MARGIN
        decim = max([c.config.decim for c in self.commits] + [1])
        delivered = [o.last_vector for o in result.outputs]
        low = sum(1 for last in delivered if last <= request_edge - (2 * decim + TAIL_MARGIN))
        high = sum(1 for last in delivered if last <= latest_edge)
        for entry in result.outputs[:high]:
            assert entry.flag == 1, "snapshot after an optional output"
        block_low = max(0, (request_edge >> 10) - 1)
        block_high = (latest_edge >> 10) + 2
        self.snap_tables = (result.dc_table, result.weights)
        self.ops[position] = (9, 0, (high << 16) | low, (block_high << 16) | block_low)

    # --------------------------------------------------------------------
    # Files
    # --------------------------------------------------------------------

    def write_files(self, directory, header):
        import os
        os.makedirs(directory, exist_ok=True)

        def dump(name, words, digits):
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(header + "\n")
                for word in words:
                    handle.write("%0*x\n" % (digits, word & ((1 << (4 * digits)) - 1)))

        limits = {"adc": 32768, "ev": 256, "ops": 4096, "resp": 4096, "out": 16384}
        assert len(self.adc) <= limits["adc"]
        assert len(self.events) < limits["ev"]
        assert len(self.ops) < limits["ops"]
        assert len(self.responses) <= limits["resp"]
        assert len(self.output_entries) < limits["out"]

        dump("adc.hex", self.adc, 16)
        dump("ev.hex", [w for event in self.events for w in event] + [0, 0, 0, 0], 8)
        dump("ops.hex", [w for op in self.ops for w in op] + [0, 0, 0, 0], 8)
        dump("resp.hex", self.responses or [0], 8)
        entries = []
        for flag, value_i, value_q in self.output_entries:
            entries += [flag, value_i & 0xFFFF if flag != 3 else value_i,
                        value_q & 0xFFFF if flag != 3 else value_q]
        dump("out.hex", entries + [0, 0, 0], 8)
        dc_table, weights = getattr(self, "snap_tables", ([(0, 0)], [(0, 0)]))
        dump("snapdc.hex", [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in dc_table], 8)
        dump("snapw.hex", [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in weights if i is not None], 8)


def alternatives(first, second):
    prefix = 0
    while prefix < min(len(first), len(second)) and first[prefix] == second[prefix]:
        prefix += 1
    suffix = 0
    while (suffix < min(len(first), len(second)) - prefix
           and first[-1 - suffix] == second[-1 - suffix]):
        suffix += 1
    middle_a = first[prefix:len(first) - suffix]
    middle_b = second[prefix:len(second) - suffix]
    entries = list(first[:prefix])
    if middle_a or middle_b:
        entries.append((3, len(middle_a), len(middle_b)))
        entries += middle_a + middle_b
    entries += first[len(first) - suffix:]
    return entries
