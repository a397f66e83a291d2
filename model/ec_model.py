#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ec_model.py
# Bit-exact block-level reference model of estuary_ec
# -----------------------------------------------------------------------------

import collections
import math

# Timing constants that the RTL settles
SYNC_CYCLES       = 2     # reset synchronizer stages after rst_n falls or rises
RESET_MIN_CYCLES  = 2     # shortest rst_n low time, two edges for the first stage
INIT_CYCLES       = 256   # initialization pass length
NUMBERING_START   = SYNC_CYCLES + INIT_CYCLES   # first cycle after rst_n rises for sample 0
REF_READY_DELAY   = 1     # age of period, B and init state seen by ref_ready
ALIGN_READY_GAP   = 2     # ref_ready low cycles after an accepted ALIGN
RING_READ_LEAD    = 3     # accepted in cycle t, readable by a push in t+3
PASS_LATCH_CYCLE  = 388   # pass settings copied in this period cycle
RING_READ_CYCLE   = 2     # ring read i falls in period cycle i+2, stepped at offset i
UNDERRUN_DELAY    = 1     # ring read in cycle x, STATUS.underrun visible from x+1
ALIGN_READ_DELAY  = 2     # ALIGN accepted in cycle t, reads from t+2 find the ring empty
STATUS_DELAY      = 2     # event in cycle t, visible in registers from t+2
READ_SAMPLE_DELAY = 1     # read accepted in cycle t returns the value of t+1
RESPONSE_DELAY    = 2     # read accepted in cycle t, response slot full from t+2
Y_DONE_CYCLE      = 483   # period cycle of the last estimate word write
Y_FIRST_CYCLE     = 421   # period cycle of the write of y[0]
HEADER_CYCLE      = 388   # period cycle header 0 is queued, header 1 one later
RATIO_FIRST_CYCLE = 404   # period cycle the first ratio word is queued
RATIO_SPACING     = 4     # cycles between ratio words
ESTIMATE_MARGIN   = 16    # estimate complete this long before its first sample

# Architecture constants
PERIOD_CYCLES   = 576
SAMPLE_INTERVAL = 18
SAMPLE_LATENCY  = 4
BLOCK_SAMPLES   = 32
POINTS          = 64
PARTITIONS      = 8
LANES           = 2
FIFO_DEPTH      = 4
STARTS_OWED     = 255
X_DONE_CYCLE    = 64
ERROR_PUSH      = 96
E_DONE_CYCLE    = 128
FILTER_CYCLE    = 132
LOOP_LIMIT      = 2047
DROP_LIMIT      = 8191
COUNT_LIMIT     = 65535

# Register addresses
CTRL              = 0x00
STEP_MIN          = 0x01
STEP_MAX          = 0x02
REG_FLOOR         = 0x03
BULK_DELAY        = 0x04
ALIGN             = 0x05
STATUS            = 0x08
RX_INTERVAL_COUNT = 0x09
RESERVED_COUNT    = 0x0A
READ_DROP_COUNT   = 0x0B
BLOCK_INDEX       = 0x0C
LOOP_CYCLES       = 0x0D
ID                = 0x0F

# Status bits
STATUS_RX_INTERVAL  = 0x01
STATUS_UNDERRUN     = 0x02
STATUS_RESERVED     = 0x04
STATUS_READ_DROPPED = 0x08
STATUS_MON_DROPPED  = 0x10

# Packet types
TYPE_SAMPLE   = 0
TYPE_WRITE    = 1
TYPE_READ     = 2
TYPE_RESERVED = 3

# Step control
STEP_OFFSET  = 5
RESET_VALUES = {"step_min": 2, "step_max": 20, "reg_floor": 0x0010}

# Timing constant limits
if not 1 <= READ_SAMPLE_DELAY < RESPONSE_DELAY or RATIO_FIRST_CYCLE < PASS_LATCH_CYCLE:
    raise ValueError("inconsistent timing constants")


class ModelHazard(Exception):
    """Stimulus that breaks a timing rule the model does not cover."""


# =============================================================================
# Arithmetic
# =============================================================================

def sat16(value):
    return max(-32768, min(32767, value))


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def msb(value):
    if value <= 0:
        return 0
    return value.bit_length() - 1


def bitrev6(index):
    result = 0
    for bit in range(6):
        if index & (1 << bit):
            result |= 1 << (5 - bit)
    return result


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# =============================================================================
# Transforms
# =============================================================================

TWIDDLE_COS = [math.floor(16384 * math.cos(2 * math.pi * m / 64) + 0.5) for m in range(64)]
TWIDDLE_SIN = [math.floor(16384 * math.sin(2 * math.pi * m / 64) + 0.5) for m in range(64)]
QUARTER_EXPONENT = (0, 2, 1, 3)
BIT_REVERSED = [bitrev6(i) for i in range(64)]

# range seen at each engine point, for word widths
engine_peaks = collections.defaultdict(int)


def _note_peak(name, values):
    low = min(min(re, im) for re, im in values)
    high = max(max(re, im) for re, im in values)
    engine_peaks[name + "_min"] = min(engine_peaks[name + "_min"], low)
    engine_peaks[name + "_max"] = max(engine_peaks[name + "_max"], high)


def _rotate(pair, exponent):
    if exponent == 0:
        return pair
    a, b = pair
    cosine = TWIDDLE_COS[exponent]
    sine = TWIDDLE_SIN[exponent]
    return (rnd(a * cosine + b * sine, 14), rnd(b * cosine - a * sine, 14))


def engine(values):
    """Radix-2^2 decimation in frequency, outputs in storage order."""
    data = [(int(re), int(im)) for re, im in values]
    if len(data) != POINTS:
        raise ValueError("engine takes 64 points")
    _note_peak("input", data)

    for stage, length in enumerate((64, 16, 4)):
        half = length // 2
        quarter = length // 4

        for group in range(0, POINTS, length):
            # first butterfly
            for n in range(group, group + half):
                a = data[n]
                b = data[n + half]
                data[n] = (a[0] + b[0], a[1] + b[1])
                data[n + half] = (a[0] - b[0], a[1] - b[1])

            # second butterfly, lower half takes -j
            for n in range(group, group + quarter):
                a = data[n]
                b = data[n + quarter]
                data[n] = (a[0] + b[0], a[1] + b[1])
                data[n + quarter] = (a[0] - b[0], a[1] - b[1])
                a = data[n + half]
                b = data[n + half + quarter]
                turned = (b[1], -b[0])
                data[n + half] = (a[0] + turned[0], a[1] + turned[1])
                data[n + half + quarter] = (a[0] - turned[0], a[1] - turned[1])
        _note_peak("stage%d_butterfly" % stage, data)

        data = [((re + 1) >> 1, (im + 1) >> 1) for re, im in data]

        # twiddles
        if stage < 2:
            step = POINTS // length
            for group in range(0, POINTS, length):
                for q in range(4):
                    for n3 in range(quarter):
                        position = group + q * quarter + n3
                        exponent = n3 * QUARTER_EXPONENT[q] * step
                        data[position] = _rotate(data[position], exponent)
            _note_peak("stage%d_twiddle" % stage, data)

    return [(sat16(re), sat16(im)) for re, im in data]


def fft_forward(values):
    """F: natural-order time input, list of (bin, re, im) in output order."""
    out = engine(values)
    return [(BIT_REVERSED[i], re, im) for i, (re, im) in enumerate(out)]


def fft_inverse(values):
    """G: natural-order bin input, list of (time, re, im) in output order."""
    swapped = [(im, re) for re, im in values]
    out = engine(swapped)
    return [(BIT_REVERSED[i], im, re) for i, (re, im) in enumerate(out)]


def natural(indexed):
    result = [None] * POINTS
    for index, re, im in indexed:
        result[index] = (re, im)
    return result


# =============================================================================
# Block arithmetic
# =============================================================================

ZERO_SPECTRUM = [(0, 0)] * POINTS


def monitor_bins():
    order = []
    for slot in range(32):
        order.append(bitrev6(slot))
        order.append(bitrev6(32 + slot))
    return order


MONITOR_BINS = monitor_bins()


def filter_pass(weights, spectra):
    """Echo estimate from the weights and the newest eight spectra."""
    result = []
    for k in range(POINTS):
        acc_re = 0
        acc_im = 0
        for j in range(PARTITIONS):
            w_re, w_im = weights[j][k]
            x_re, x_im = spectra[j][k]
            acc_re += w_re * x_re - w_im * x_im
            acc_im += w_re * x_im + w_im * x_re
        result.append((sat16(rnd(acc_re, 21)), sat16(rnd(acc_im, 21))))
    return result


def update_pass(weights, powers, spectra, error, settings):
    """Step control and weight update, returns {bin: (ratio, step)}."""
    steps = {}
    for k in range(POINTS):
        x_re, x_im = spectra[0][k]
        e_re, e_im = error[k]

        # powers
        unit_x = min((x_re * x_re + x_im * x_im) >> 12, 65535)
        unit_e = min((e_re * e_re + e_im * e_im) >> 12, 65535)
        power_x, power_e = powers[k]
        power_x = power_x + ((unit_x - power_x) >> 3)
        power_e = power_e + ((unit_e - power_e) >> 3)
        powers[k] = (power_x, power_e)

        # ratio and step
        ratio = msb(power_e) - msb(power_x)
        divisor = max(power_x, settings["reg_floor"])
        step = msb(divisor) - STEP_OFFSET + max(ratio, 0)
        step = min(max(step, settings["step_min"]), settings["step_max"])
        steps[k] = (ratio, step)

        # weights
        for j in range(PARTITIONS):
            if settings["reset"]:
                weights[j][k] = (0, 0)
                continue
            if settings["freeze"]:
                continue
            x_re, x_im = spectra[j][k]
            product_re = x_re * e_re + x_im * e_im
            product_im = x_re * e_im - x_im * e_re
            w_re, w_im = weights[j][k]
            weights[j][k] = (sat24(w_re + rnd(product_re, step)),
                             sat24(w_im + rnd(product_im, step)))
    return steps


def estimate_from(spectrum):
    time = natural(fft_inverse(spectrum))
    return time[32:]


# =============================================================================
# Monitor words
# =============================================================================

def header0_word(block, status):
    return (1 << 30) | ((block & 0x1FFF) << 16) | (status & 0xFFFF)


def header1_word(dropped, loop):
    return (1 << 30) | (1 << 29) | ((dropped & 0x1FFF) << 16) | (loop & 0x7FF)


def ratio_word(block, k, step, ratio):
    return (2 << 30) | ((block & 0x3F) << 24) | ((k & 0x3F) << 18) | ((step & 0x1F) << 8) | (ratio & 0xFF)


def response_word(address, data):
    return (3 << 30) | ((address & 0xFF) << 16) | (data & 0xFFFF)


# =============================================================================
# Stimulus and result
# =============================================================================

class Stimulus:
    """rx: (cycle, i, q); ref: (earliest, type, i, q); stalls, resets: (cycle, length)."""

    def __init__(self, rx, ref, total_cycles, stalls=(), resets=()):
        self.rx = list(rx)
        self.ref = list(ref)
        self.total_cycles = total_cycles
        self.stalls = list(stalls)
        self.resets = list(resets)


class Result:
    def __init__(self):
        self.outputs = []          # (out cycle, i, q, rx line)
        self.monitor = []          # (cycle, word)
        self.monitor_tags = []     # (epoch, block, position) or (epoch, "response", address)
        self.ref_taken = []        # acceptance cycle per ref word
        self.ref_number = {}       # ref word -> (epoch, number) for samples
        self.periods = []          # (epoch, period, start cycle)
        self.rx_number = {}        # rx line -> (epoch, number)
        self.loose_lines = set()   # rx lines whose cancelled value is not specified
        self.loose_tags = set()    # monitor tags whose ratio and step are not specified
        self.rule_left = []        # (epoch, cycle) of the first sample outside the timing rule
        self.epochs = []           # (release cycle, numbering start cycle)
        self.frames = []           # (epoch, block, [(bin, ratio, step)])
        self.dropped_words = 0
        self.align_taken = []      # (ref word, cycle, next receive number)
        self.bulk_applied = []     # (epoch, period, start cycle, B)


# =============================================================================
# Cycle model
# =============================================================================

class Registers:
    def __init__(self):
        self.freeze = 0
        self.step_min = RESET_VALUES["step_min"]
        self.step_max = RESET_VALUES["step_max"]
        self.reg_floor = RESET_VALUES["reg_floor"]
        self.bulk_delay = 0
        self.status = 0
        self.rx_interval_count = 0
        self.reserved_count = 0
        self.read_drop_count = 0
        self.block_index = 0
        self.loop_cycles = 0
        self.reset_request = False

    def read(self, address):
        values = {
            CTRL: self.freeze,
            STEP_MIN: self.step_min,
            STEP_MAX: self.step_max,
            REG_FLOOR: self.reg_floor,
            BULK_DELAY: self.bulk_delay,
            STATUS: self.status,
            RX_INTERVAL_COUNT: self.rx_interval_count,
            RESERVED_COUNT: self.reserved_count,
            READ_DROP_COUNT: self.read_drop_count,
            BLOCK_INDEX: self.block_index & 0xFFFF,
            LOOP_CYCLES: self.loop_cycles,
            ID: 0xEC00 | LANES,
        }
        return values.get(address, 0)


class Period:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.ring_input = [None] * POINTS
        self.ring_valid = [False] * POINTS


class EchoCanceller:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.result = Result()
        self.rx_at = {cycle: (line, i, q) for line, (cycle, i, q) in enumerate(stimulus.rx)}
        if len(self.rx_at) != len(stimulus.rx):
            raise ValueError("two receive samples in one cycle")
        self.stall_cycles = set()
        for start, length in stimulus.stalls:
            self.stall_cycles.update(range(start, start + length))
        self.reset_at = {start: length for start, length in stimulus.resets}

        # bench side of the reference stream
        self.next_word = 0
        self.last_taken = -1

        self.epoch = -1
        self._reset(0, 0)

    # -------------------------------------------------------------------------
    # reset and initialization pass
    # -------------------------------------------------------------------------

    def _reset(self, cycle, length):
        release = cycle + length
        self.epoch += 1
        self.release = release
        self.active_from = release + SYNC_CYCLES
        self.numbering_from = release + NUMBERING_START
        self.result.epochs.append((release, self.numbering_from))

        self.registers = Registers()
        self.effects = collections.defaultdict(list)

        # receive side
        self.last_rx = None
        self.rx_count = 0
        self.rx_cycle_of = {}
        self.errors = {}
        self.estimates = {0: [(0, 0)] * BLOCK_SAMPLES}
        self.estimate_ready = {0: -1}

        # periods
        self.periods = []
        self.period_start = {}
        self.planned_start = {}
        self.owed_starts = collections.deque()
        self.exact_values = True
        self.current_period = 0
        self.applied_bulk = 0
        self.limit_history = {}

        # ring
        self.head = 0
        self.base = 0
        self.pointer_history = {}
        self.ring_words = [[] for _ in range(256)]
        self.align_block_until = -1

        # memories
        self.spectra = {}
        self.error_spectra = {}
        self.weights = [[(0, 0)] * POINTS for _ in range(PARTITIONS)]
        self.powers = [(0, 0)] * POINTS

        # monitor
        self.out_word = None
        self.out_tag = None
        self.fifo = collections.deque()
        self.slot = None
        self.response_outstanding = False
        self.response_forming = {}
        self.frame_words = collections.defaultdict(list)
        self.drop_count = 0

        # samples whose output falls from the cycle in which the logic enters reset never leave
        self.result.outputs = [o for o in self.result.outputs if o[0] < cycle + SYNC_CYCLES]

    def _active(self, cycle):
        return cycle >= self.active_from

    # -------------------------------------------------------------------------
    # registers
    # -------------------------------------------------------------------------

    def _event(self, cycle, bit, counter=None):
        self.effects[cycle + STATUS_DELAY].append((bit, counter))

    def _apply_effects(self, cycle):
        for item in self.effects.pop(cycle, ()):
            kind = item[0]
            if kind == "block_index":
                self.registers.block_index = item[1]
            elif kind == "loop":
                self.registers.loop_cycles = item[1]
            else:
                bit, counter = item
                self.registers.status |= bit
                if counter is not None:
                    value = getattr(self.registers, counter)
                    setattr(self.registers, counter, min(value + 1, COUNT_LIMIT))

    def _write(self, cycle, address, data):
        registers = self.registers
        if address == CTRL:
            registers.freeze = data & 1
            if data & 2:
                registers.reset_request = True
        elif address == STEP_MIN:
            registers.step_min = data & 0x1F
        elif address == STEP_MAX:
            registers.step_max = data & 0x1F
        elif address == REG_FLOOR:
            registers.reg_floor = data & 0xFFFF
        elif address == BULK_DELAY:
            registers.bulk_delay = min(data & 0x1FF, 256)
        elif address == ALIGN:
            number = self.rx_count_before + (data & 0x1FF)
            self.head = number
            self.base = number
            registers.reset_request = True
            self.align_block_until = cycle + ALIGN_READY_GAP
            self.result.align_taken.append((self.next_word, cycle, self.rx_count_before))
        elif address == STATUS:
            registers.status &= ~(data & 0x1F)

    # -------------------------------------------------------------------------
    # receive samples and period starts
    # -------------------------------------------------------------------------

    def _receive(self, cycle):
        entry = self.rx_at.get(cycle)
        if entry is None or not self._active(cycle):
            return
        line, rx_i, rx_q = entry
        rx_i = to_signed16(rx_i)
        rx_q = to_signed16(rx_q)

        # interval check
        if self.last_rx is not None and cycle - self.last_rx != SAMPLE_INTERVAL:
            self._event(cycle, STATUS_RX_INTERVAL, "rx_interval_count")
        self.last_rx = cycle

        # initialization pass: estimate zero
        if cycle < self.numbering_from:
            self.result.outputs.append((cycle + SAMPLE_LATENCY, rx_i, rx_q, line))
            return

        number = self.rx_count
        self.rx_count += 1
        block, position = divmod(number, BLOCK_SAMPLES)
        self.result.rx_number[line] = (self.epoch, number)
        self.rx_cycle_of[number] = cycle

        # timing rule of the cancelled values
        if position == 0 and block >= 1 and self.exact_values:
            previous = self.period_start.get(block - 1)
            if (previous is None or cycle < previous + Y_DONE_CYCLE + ESTIMATE_MARGIN
                    or self.rx_cycle_of[number - 1] < previous + Y_FIRST_CYCLE - 1):
                self.exact_values = False
                self.result.rule_left.append((self.epoch, cycle))

        # estimate and subtraction
        first = self.rx_cycle_of[BLOCK_SAMPLES * block]
        if self.exact_values:
            if block not in self.estimates or self.estimate_ready[block] + ESTIMATE_MARGIN > first:
                raise ModelHazard("cycle %d: estimate of block %d not ready" % (cycle, block))

            # y[0] is fetched just after the previous sample is taken
            if position == 0 and block >= 1:
                writer = self.period_start.get(block - 1)
                if writer is None or self.rx_cycle_of[number - 1] < writer + Y_FIRST_CYCLE - 1:
                    raise ModelHazard("cycle %d: estimate of sample %d fetched before it is written" % (cycle, number))

            # error buffer reuse
            if block >= 2:
                reader = self.period_start.get(block - 1)
                if reader is None or reader + ERROR_PUSH + position >= cycle:
                    raise ModelHazard("cycle %d: error of block %d overwritten before use" % (cycle, block - 2))
        else:
            self.result.loose_lines.add(line)
        estimate = self.estimates.get(block, [(0, 0)] * BLOCK_SAMPLES)[position]
        out = (sat16(rx_i - estimate[0]), sat16(rx_q - estimate[1]))
        self.result.outputs.append((cycle + SAMPLE_LATENCY, out[0], out[1], line))
        self.errors.setdefault(block, [None] * BLOCK_SAMPLES)[position] = out

        # period start, owed while the previous period is younger than 576 cycles
        if position == 0:
            if block == 0:
                start = cycle
            else:
                start = max(cycle, self.planned_start[block - 1] + PERIOD_CYCLES)
            self.planned_start[block] = start
            self.owed_starts.append((block, start))
            if sum(1 for _, when in self.owed_starts if when > cycle) > STARTS_OWED:
                raise ModelHazard("cycle %d: more than %d period starts owed" % (cycle, STARTS_OWED))

    def _start_period(self, cycle):
        if not self.owed_starts or self.owed_starts[0][1] != cycle:
            return
        index = self.owed_starts.popleft()[0]
        period = Period(index, cycle)
        self.periods.append(period)
        self.period_start[index] = cycle
        self.current_period = index
        self.result.periods.append((self.epoch, index, cycle))

        # headers of block index-1
        if index >= 1:
            block = index - 1
            self.frame_words[cycle + HEADER_CYCLE].append(("header0", block, (self.epoch, block, 0)))
            self.frame_words[cycle + HEADER_CYCLE + 1].append(("header1", block, (self.epoch, block, 1)))

        # new bulk delay
        if self.registers.bulk_delay != self.applied_bulk:
            self.applied_bulk = self.registers.bulk_delay
            self.registers.reset_request = True
            self.result.bulk_applied.append((self.epoch, index, cycle, self.applied_bulk))

    # -------------------------------------------------------------------------
    # period schedule
    # -------------------------------------------------------------------------

    def _ring_read(self, period, push, cycle):
        number = BLOCK_SAMPLES * period.index - self.applied_bulk + push
        snapshot = cycle - RING_READ_LEAD + 1
        head, base = self.pointer_history.get(snapshot, (0, 0))
        valid = number >= 0 and number >= base and number >= head - 256 and number < head
        if not valid or self._align_in_flight(cycle):
            self._underrun(cycle)
            period.ring_input[push] = (0, 0)
            return

        # physical word check
        written = [w for w in self.ring_words[number % 256] if w[0] <= cycle - RING_READ_LEAD]
        if not written or written[-1][1] != number:
            raise ModelHazard("cycle %d: ring word of sample %d holds another sample" % (cycle, number))
        period.ring_input[push] = written[-1][2]
        period.ring_valid[push] = True

    def _align_in_flight(self, cycle):
        """An ALIGN newer than the read's snapshot but accepted by the read's cycle less two."""
        last = cycle + RING_READ_CYCLE - ALIGN_READ_DELAY
        return any(cycle - RING_READ_LEAD < taken <= last
                   for _, taken, _ in self.result.align_taken if taken >= self.release)

    def _align_reads(self, cycle):
        """Reads are stepped before the reference stream, so an ALIGN of this cycle reaches its read here."""
        if not any(taken == cycle for _, taken, _ in self.result.align_taken):
            return
        for period in self.periods:
            push = cycle - period.start
            if 0 <= push < X_DONE_CYCLE and period.ring_valid[push]:
                self._underrun(cycle)
                period.ring_input[push] = (0, 0)
                period.ring_valid[push] = False

    def _underrun(self, cycle):
        visible = cycle + RING_READ_CYCLE + UNDERRUN_DELAY
        self.effects[visible].append((STATUS_UNDERRUN, None))

    def _period_step(self, period, cycle):
        offset = cycle - period.start
        p = period.index

        if offset < X_DONE_CYCLE:
            self._ring_read(period, offset, cycle)
            return

        if offset == X_DONE_CYCLE:
            self.spectra[p + 1] = natural(fft_forward(period.ring_input))
            return

        if offset == E_DONE_CYCLE:
            if p >= 1:
                samples = self.errors[p - 1]
                self.error_spectra[p - 1] = natural(fft_forward([(0, 0)] * 32 + samples))
            return

        if offset == FILTER_CYCLE:
            spectra = [self.spectra.get(p + 1 - j, ZERO_SPECTRUM) for j in range(PARTITIONS)]
            self.estimates[p + 1] = estimate_from(filter_pass(self.weights, spectra))
            self.estimate_ready[p + 1] = period.start + Y_DONE_CYCLE
            return

        if offset == PASS_LATCH_CYCLE:
            self._update_pass(period, cycle)
            return

        if offset == Y_DONE_CYCLE and p >= 2:
            last = self.rx_cycle_of[BLOCK_SAMPLES * (p - 2) + BLOCK_SAMPLES - 1]
            loop = min(cycle - last, LOOP_LIMIT)
            self.effects[cycle + 1].append(("loop", loop))

    def _update_pass(self, period, cycle):
        p = period.index
        registers = self.registers
        settings = {
            "step_min": registers.step_min,
            "step_max": registers.step_max,
            "reg_floor": registers.reg_floor,
            "freeze": registers.freeze,
            "reset": registers.reset_request,
        }
        registers.reset_request = False

        spectra = [self.spectra.get(p - 1 - j, ZERO_SPECTRUM) for j in range(PARTITIONS)]
        error = self.error_spectra.get(p - 1, ZERO_SPECTRUM)
        steps = update_pass(self.weights, self.powers, spectra, error, settings)
        if p == 0:
            return

        # ratio words of block p-1
        block = p - 1
        self.effects[cycle + 1].append(("block_index", block))
        frame = []
        for j, k in enumerate(MONITOR_BINS):
            ratio, step = steps[k]
            frame.append((k, ratio, step))
            when = period.start + RATIO_FIRST_CYCLE + RATIO_SPACING * j
            self.frame_words[when].append(("ratio", ratio_word(block, k, step, ratio), (self.epoch, block, 2 + j)))
        self.result.frames.append((self.epoch, block, frame))

    # -------------------------------------------------------------------------
    # monitor
    # -------------------------------------------------------------------------

    def _monitor(self, cycle):
        # transfer
        if self.out_word is not None and cycle not in self.stall_cycles:
            self.result.monitor.append((cycle, self.out_word))
            self.result.monitor_tags.append(self.out_tag)
            if self.out_tag[1] == "response":
                self.response_outstanding = False
            self.out_word = None

        # output register load
        full = len(self.fifo) >= FIFO_DEPTH
        if self.out_word is None:
            if self.slot is not None:
                self.out_word, self.out_tag = self.slot
                self.slot = None
            elif self.fifo:
                self.out_word, self.out_tag = self.fifo.popleft()

        # frame words
        for kind, value, tag in self.frame_words.pop(cycle, ()):
            if kind == "header0":
                word = header0_word(value, self.registers.status)
            elif kind == "header1":
                word = header1_word(min(self.drop_count, DROP_LIMIT), self.registers.loop_cycles)
            else:
                word = value
                if not self.exact_values:
                    self.result.loose_tags.add(tag)
            if full:
                self.drop_count += 1
                self.result.dropped_words += 1
                self._event(cycle, STATUS_MON_DROPPED)
                continue
            self.fifo.append((word, tag))
            if kind == "header1":
                self.drop_count = 0

        # read response
        formed = self.response_forming.pop(cycle, None)
        if formed is not None:
            self.slot = formed

    # -------------------------------------------------------------------------
    # reference stream
    # -------------------------------------------------------------------------

    def _ref_ready(self, cycle):
        if not self._active(cycle) or cycle - REF_READY_DELAY < self.numbering_from:
            return False
        if cycle <= self.align_block_until:
            return False
        limit = self.limit_history.get(cycle - REF_READY_DELAY)
        return self.head < limit

    def _reference(self, cycle):
        words = self.stimulus.ref
        if self.next_word >= len(words):
            return
        earliest, kind, ref_i, ref_q = words[self.next_word]
        if cycle < max(earliest, self.last_taken + 1):
            return
        if not self._ref_ready(cycle):
            return
        self.last_taken = cycle
        self.result.ref_taken.append(cycle)

        if kind == TYPE_SAMPLE:
            number = self.head
            self.result.ref_number[self.next_word] = (self.epoch, number)
            self.ring_words[number % 256].append((cycle, number, (to_signed16(ref_i), to_signed16(ref_q))))
            if len(self.ring_words[number % 256]) > 4:
                del self.ring_words[number % 256][0]
            self.head += 1
        elif kind == TYPE_WRITE:
            self._write(cycle, ref_i & 0xFF, ref_q & 0xFFFF)
        elif kind == TYPE_READ:
            address = ref_i & 0xFF
            if self.response_outstanding:
                self._event(cycle, STATUS_READ_DROPPED, "read_drop_count")
            else:
                self.response_outstanding = True
                self.response_reads.append((cycle + READ_SAMPLE_DELAY, address))
        else:
            self._event(cycle, STATUS_RESERVED, "reserved_count")
        self.next_word += 1

    def _sample_reads(self, cycle):
        keep = []
        for when, address in self.response_reads:
            if when == cycle:
                data = self.registers.read(address)
                word = response_word(address, data)
                self.response_forming[cycle + RESPONSE_DELAY - READ_SAMPLE_DELAY - 1] = (word, (self.epoch, "response", address))
            else:
                keep.append((when, address))
        self.response_reads = keep

    # -------------------------------------------------------------------------
    # main loop
    # -------------------------------------------------------------------------

    def run(self):
        total = self.stimulus.total_cycles
        self.response_reads = []
        reset_until = -1
        reset_pin = None
        for cycle in range(total):
            # rst_n low reaches the logic through the synchronizer two cycles later
            if cycle in self.reset_at:
                length = self.reset_at[cycle]
                if length < RESET_MIN_CYCLES or (reset_pin is not None and cycle < sum(reset_pin) + SYNC_CYCLES):
                    raise ValueError("reset at cycle %d: shorter than %d cycles or too close to the one before"
                                     % (cycle, RESET_MIN_CYCLES))
                reset_pin = (cycle, length)
            if reset_pin is not None and cycle == reset_pin[0] + SYNC_CYCLES:
                self._reset(*reset_pin)
                self.response_reads = []
                reset_until = sum(reset_pin)
            if cycle < reset_until:
                self.pointer_history[cycle + 1] = (self.head, self.base)
                self.limit_history[cycle] = 256
                continue

            # registers of this cycle
            self._apply_effects(cycle)
            self._sample_reads(cycle)

            # receive side
            self.rx_count_before = self.rx_count
            self._receive(cycle)
            self._start_period(cycle)

            # period schedules
            for period in self.periods:
                self._period_step(period, cycle)
            self.periods = [pd for pd in self.periods if cycle - pd.start < Y_DONE_CYCLE]
            self.limit_history[cycle] = BLOCK_SAMPLES * self.current_period - self.applied_bulk + 256

            # north and west
            self._monitor(cycle)
            self._reference(cycle)
            self._align_reads(cycle)

            self.pointer_history[cycle + 1] = (self.head, self.base)
            self.pointer_history.pop(cycle - 8, None)
            self.limit_history.pop(cycle - 8, None)

        self.result.outputs = [o for o in self.result.outputs if o[0] < total]
        return self.result


def run(stimulus):
    return EchoCanceller(stimulus).run()
