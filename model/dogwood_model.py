import os
import re
from collections import deque
from functools import lru_cache

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "dogwood_pkg.sv")

PASS_TAPS = {1: ((0,), (1,), (2,), (3,)), 2: ((0, 1), (2, 3))}


def package_constant(name, path=PACKAGE):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    found = re.findall(r"\blocalparam\s+(?:int\s+)?%s\s*=\s*(\d+)\s*;" % name, text)
    if len(found) != 1:
        raise RuntimeError("%s: expected one localparam %s with a decimal value, found %d" % (path, name, len(found)))
    return int(found[0])


def check_multipliers(multipliers):
    if multipliers not in PASS_TAPS:
        raise ValueError("GRADIENT_MULTIPLIERS must be 1 or 2, not %r" % (multipliers,))
    return multipliers


def update_interval(multipliers):
    return 4 // check_multipliers(multipliers)


def passes_per_update(multipliers):
    return len(PASS_TAPS[check_multipliers(multipliers)])


# size parameter read from the RTL package, to keep the model in step with it
GRADIENT_MULTIPLIERS = check_multipliers(package_constant("GRADIENT_MULTIPLIERS"))
PARTITIONS = 8
BEATS_PER_BLOCK = 32
HISTORY_SLOTS = 4
ERROR_SLOTS = 2
MAX_ERROR_OFFSET = 128
FEEDBACK_TAPS = 3

BIN_WIDTH = 10
OUT_WIDTH = 11
TAP_WIDTH = 16
TAP_USE_WIDTH = 10
SAMPLE_WIDTH = 11
SYMBOL_WIDTH = 10

BUTTERFLY_LATENCY = 8
SAMPLE_LATENCY = 3
FEEDBACK_UPDATE_DELAY = 4

READY_DELAY = 2

TAP_ONE = 1 << 14
ID_VALUE = 0x44464531

OKAY = 0
SLVERR = 2


# arithmetic helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_fields(values, bits):
    mask = (1 << bits) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (value & mask) << (index * bits)
    return word


def unpack_fields(word, bits, count):
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return [(((word >> (index * bits)) & mask) ^ half) - half for index in range(count)]


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


@lru_cache(maxsize=None)
def tap_for_multiply(tap):
    return tuple(sat((part + 32) >> 6, TAP_USE_WIDTH) for part in tap)


def butterfly_round(full):
    return (sat((full[0] + 128) >> 8, OUT_WIDTH), sat((full[1] + 128) >> 8, OUT_WIDTH))


def butterfly_bin(taps, inputs):
    """taps: four (I, Q) tap words, inputs: (Xx, Xy) as (I, Q) pairs."""
    h = [tap_for_multiply(tap) for tap in taps]
    xx, xy = inputs
    yx = [p + q for p, q in zip(cmul(h[0], xx), cmul(h[1], xy))]
    yy = [p + q for p, q in zip(cmul(h[2], xx), cmul(h[3], xy))]
    return butterfly_round(yx), butterfly_round(yy)


def gradient_product(tap_index, inputs, errors):
    x = inputs[tap_index & 1]
    e = errors[tap_index >> 1]
    return cmul(conj(x), e)


def butterfly_tap_step(tap, product, step, sign=1):
    shift = 4 + step
    return tuple(sat(part + sign * (grad >> shift), TAP_WIDTH)
                 for part, grad in zip(tap, product))


def feedback_tap_use(tap):
    return tuple(part >> 5 for part in tap)


def feedback_tap_step(tap, gradient, step, sign=1):
    return tuple(sat(part + ((-sign * grad * 32) >> step), TAP_WIDTH)
                 for part, grad in zip(tap, gradient))


def slice_qpsk(value):
    return (1 if value[0] >= 0 else -1, 1 if value[1] >= 0 else -1)


def pair_fields(word, bits):
    parts = unpack_fields(word, bits, 4)
    return ((parts[0], parts[1]), (parts[2], parts[3]))


def pair_word(pair, bits):
    return pack_fields((pair[0][0], pair[0][1], pair[1][0], pair[1][1]), bits)


def identity_word():
    return [(TAP_ONE, 0), (0, 0), (0, 0), (TAP_ONE, 0)]


# partition

class Selection:
    def __init__(self, block, history_slot, bins_start):
        self.block = block
        self.history_slot = history_slot
        self.bins_start = bins_start
        self.butterfly_start = bins_start + BUTTERFLY_LATENCY
        self.inputs = [None] * BEATS_PER_BLOCK
        self.errors = [None] * BEATS_PER_BLOCK
        self.error_slot = None
        self.error_beats = 0
        self.state = "waiting"
        self.error_last_cycle = None
        self.ready_cycle = None
        self.step = None
        self.pass_index = 0


class Partition:
    def __init__(self, index, multipliers=GRADIENT_MULTIPLIERS, sign=1, log=None):
        self.index = index
        self.multipliers = check_multipliers(multipliers)
        self.interval = update_interval(multipliers)
        self.pass_taps = PASS_TAPS[multipliers]
        self.sign = sign
        self.log = log

        self.enable = 0
        self.step = 4
        self.error_offset = 64

        self.drop_count = 0
        self.skip_count = 0
        self.cancel_count = 0
        self.framing_count = 0
        self.update_count = 0

        self.taps = [[identity_word() for _ in range(BEATS_PER_BLOCK)] for _ in range(2)]
        self.active = 0

        self.waiting_start = True
        self.next_beat = 0
        self.block = -1

        self.history = [None] * HISTORY_SLOTS
        self.error_memory = [None] * ERROR_SLOTS
        self.selections = []
        self.collecting = None
        self.receiving = None
        self.running = None

    def note(self, cycle, text):
        if self.log is not None:
            self.log.append((cycle, self.index, text))

    @staticmethod
    def bump(count):
        return min(count + 1, 0xFFFF)

    # selection bookkeeping

    def release(self, selection):
        self.history[selection.history_slot] = None
        if selection.error_slot is not None:
            self.error_memory[selection.error_slot] = None
        if self.collecting is selection:
            self.collecting = None
        if self.receiving is selection:
            self.receiving = None
        if self.running is selection:
            self.running = None
        self.selections.remove(selection)

    def cancel(self, cycle, selection, reason):
        self.release(selection)
        self.cancel_count = self.bump(self.cancel_count)
        self.note(cycle, "cancel block %d (%s, %s)" % (selection.block, reason, selection.state))

    def cancel_all(self, cycle, reason):
        for selection in list(self.selections):
            self.cancel(cycle, selection, reason)

    def busy(self):
        return bool(self.selections)

    # register writes

    def write_enable(self, cycle, value):
        self.enable = value & 1
        if not self.enable:
            for selection in list(self.selections):
                if selection.state != "running":
                    self.cancel(cycle, selection, "enable cleared")

    # error stream

    def error_beat(self, cycle, start, errors):
        if start:
            if self.receiving is not None:
                self.cancel(cycle, self.receiving, "short error block")
            self.judge_error_start(cycle)

        selection = self.receiving
        if selection is not None:
            selection.errors[selection.error_beats] = errors
            selection.error_beats += 1
            if selection.error_beats == BEATS_PER_BLOCK:
                selection.state = "ready"
                selection.error_last_cycle = cycle
                selection.ready_cycle = cycle + READY_DELAY
                self.receiving = None
                self.note(cycle, "error complete block %d" % selection.block)

    def judge_error_start(self, cycle):
        for selection in self.selections:
            if selection.state == "waiting" and cycle - selection.butterfly_start == self.error_offset:
                break
        else:
            self.drop_count = self.bump(self.drop_count)
            self.note(cycle, "error dropped")
            return

        free = [slot for slot in range(ERROR_SLOTS) if self.error_memory[slot] is None]
        if not free:
            self.cancel(cycle, selection, "no error slot")
            self.drop_count = self.bump(self.drop_count)
            return

        selection.error_slot = free[0]
        self.error_memory[free[0]] = selection
        selection.state = "receiving"
        self.receiving = selection
        self.note(cycle, "error paired block %d slot %d" % (selection.block, free[0]))

    def check_timeouts(self, cycle):
        for selection in list(self.selections):
            if selection.state == "waiting" and cycle - selection.butterfly_start >= self.error_offset:
                self.cancel(cycle, selection, "error missing")

    # bins stream

    def bins_beat(self, cycle, start, inputs):
        if start:
            if not self.waiting_start and self.next_beat != 0:
                self.framing_error(cycle, "early block start")
            self.waiting_start = False
            self.next_beat = 0
            self.block += 1
            self.block_start(cycle)
        elif self.waiting_start:
            return None
        elif self.next_beat == 0:
            self.framing_error(cycle, "missing block start")
            self.waiting_start = True
            return None

        beat = self.next_beat
        word = self.taps[self.active][beat]
        outputs = butterfly_bin(word, inputs)

        if self.collecting is not None:
            self.collecting.inputs[beat] = inputs

        if self.running is not None:
            self.update_beat(cycle, beat, word)

        self.next_beat = (beat + 1) % BEATS_PER_BLOCK
        return outputs

    def framing_error(self, cycle, reason):
        self.framing_count = self.bump(self.framing_count)
        self.note(cycle, reason)
        self.cancel_all(cycle, reason)

    def block_start(self, cycle):
        self.collecting = None
        self.note(cycle, "block %d" % self.block)

        if self.block % self.interval == 0 and self.enable:
            free = [slot for slot in range(HISTORY_SLOTS) if self.history[slot] is None]
            if free:
                selection = Selection(self.block, free[0], cycle)
                self.history[free[0]] = selection
                self.selections.append(selection)
                self.collecting = selection
                self.note(cycle, "select block %d slot %d" % (self.block, free[0]))
            else:
                self.skip_count = self.bump(self.skip_count)
                self.note(cycle, "skip block %d" % self.block)

        if self.running is None:
            ready = [s for s in self.selections if s.state == "ready" and s.ready_cycle <= cycle]
            if ready:
                selection = min(ready, key=lambda s: s.ready_cycle)
                selection.state = "running"
                selection.step = self.step
                selection.pass_index = 0
                self.running = selection
                self.note(cycle, "passes start block %d step %d" % (selection.block, selection.step))

    def update_beat(self, cycle, beat, word):
        selection = self.running
        shadow = self.taps[1 - self.active][beat]
        inputs = selection.inputs[beat]
        errors = selection.errors[beat]
        for tap in self.pass_taps[selection.pass_index]:
            product = gradient_product(tap, inputs, errors)
            shadow[tap] = butterfly_tap_step(word[tap], product, selection.step, self.sign)

        if beat == BEATS_PER_BLOCK - 1:
            selection.pass_index += 1
            if selection.pass_index == len(self.pass_taps):
                self.active = 1 - self.active
                self.update_count = (self.update_count + 1) & 0xFFFF
                self.release(selection)
                self.note(cycle, "swap block %d, set %s active" % (selection.block, "AB"[self.active]))

    # register reads

    def tap_read(self, offset):
        which = self.active ^ ((offset >> 9) & 1)
        slot = (offset >> 4) & 0x1F
        tap = (offset >> 2) & 3
        part_i, part_q = self.taps[which][slot][tap]
        return to_unsigned(part_i, 16) | (to_unsigned(part_q, 16) << 16)

    def status(self):
        return int(self.busy()) | (self.active << 2)

    def read(self, offset):
        offset &= 0xFFC
        values = {
            0x000: lambda: self.enable,
            0x004: lambda: self.step,
            0x008: lambda: self.error_offset,
            0x00C: self.status,
            0x010: lambda: self.drop_count,
            0x014: lambda: self.skip_count,
            0x018: lambda: self.cancel_count,
            0x01C: lambda: self.framing_count,
            0x020: lambda: self.update_count,
            0x024: lambda: 0,
            0x028: lambda: 0,
        }
        if offset in values:
            return values[offset](), OKAY
        if 0x800 <= offset <= 0xBFC:
            return self.tap_read(offset), OKAY
        return 0, SLVERR

    def write(self, cycle, offset, data):
        offset &= 0xFFC
        if offset == 0x000:
            self.write_enable(cycle, data)
        elif offset == 0x004:
            self.step = data & 0xF
        elif offset == 0x008:
            self.error_offset = data & 0xFF
        elif offset == 0x024:
            if data & 1:
                raise NotImplementedError("memory BIST is not modelled")
        elif offset in (0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x028) or 0x800 <= offset <= 0xBFC:
            pass
        else:
            return SLVERR
        return OKAY


# decision-feedback filter

class FeedbackFilter:
    def __init__(self, sign=1):
        self.sign = sign
        self.update_enable = 0
        self.step = 6
        self.amplitude = 362
        self.taps = [[[(0, 0)] * FEEDBACK_TAPS for _ in range(2)] for _ in range(2)]
        self.decisions = [[(1, 1)] * FEEDBACK_TAPS for _ in range(2)]
        self.pending = deque()

    def apply_updates(self, cycle):
        while self.pending and self.pending[0][0] <= cycle:
            _, gradients, step = self.pending.popleft()
            for a in range(2):
                for b in range(2):
                    for k in range(FEEDBACK_TAPS):
                        self.taps[a][b][k] = feedback_tap_step(self.taps[a][b][k], gradients[a][b][k], step, self.sign)

    def beat(self, cycle, samples):
        """samples: [symbol][polarization] as (I, Q). Returns errors and symbols."""
        used = [[[feedback_tap_use(tap) for tap in self.taps[a][b]] for b in range(2)] for a in range(2)]
        history = [list(self.decisions[b]) for b in range(2)]
        errors = []
        symbols = []
        decided = []

        for m in range(2):
            values = []
            for a in range(2):
                acc_i, acc_q = samples[m][a]
                for b in range(2):
                    for k in range(FEEDBACK_TAPS):
                        term = cmul(used[a][b][k], history[b][k])
                        acc_i -= term[0]
                        acc_q -= term[1]
                values.append((acc_i, acc_q))
            decisions = [slice_qpsk(value) for value in values]
            errors.append([tuple(sat(self.amplitude * d - y, SAMPLE_WIDTH) for d, y in zip(decisions[a], values[a]))
                           for a in range(2)])
            symbols.append([tuple(sat(y >> 1, SYMBOL_WIDTH) for y in values[a]) for a in range(2)])
            decided.append(decisions)
            for b in range(2):
                history[b] = [decisions[b]] + history[b][:-1]

        if self.update_enable:
            gradients = [[[None] * FEEDBACK_TAPS for _ in range(2)] for _ in range(2)]
            for a in range(2):
                for b in range(2):
                    for k in range(1, FEEDBACK_TAPS + 1):
                        past_n = self.decisions[b][k - 1]
                        past_n1 = decided[0][b] if k == 1 else self.decisions[b][k - 2]
                        g0 = cmul(errors[0][a], conj(past_n))
                        g1 = cmul(errors[1][a], conj(past_n1))
                        gradients[a][b][k - 1] = (g0[0] + g1[0], g0[1] + g1[1])
            self.pending.append((cycle + FEEDBACK_UPDATE_DELAY, gradients, self.step))

        self.decisions = history
        return errors, symbols

    def tap_register(self, index):
        path, k = divmod(index, FEEDBACK_TAPS)
        part_i, part_q = self.taps[path >> 1][path & 1][k]
        return to_unsigned(part_i, 16) | (to_unsigned(part_q, 16) << 16)


# top level

class DogwoodModel:
    def __init__(self, multipliers=GRADIENT_MULTIPLIERS, wrong_sign=False, log=None):
        sign = -1 if wrong_sign else 1
        self.cycle = 0
        self.log = log
        self.partitions = [Partition(p, multipliers, sign, log if p == 0 else None) for p in range(PARTITIONS)]
        self.feedback = FeedbackFilter(sign)
        self.butterfly_pipe = deque([None] * BUTTERFLY_LATENCY)
        self.sample_pipe = deque([None] * SAMPLE_LATENCY)

    # registers

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if strobe != 0xF:
            return SLVERR
        if address < 0x100:
            return self.write_top(address, data)
        if 0x7000 <= address < 0x8000:
            responses = [partition.write(self.cycle, address & 0xFFF, data) for partition in self.partitions]
            return responses[0]
        if address >= 0x8000:
            return self.partitions[(address - 0x8000) >> 12].write(self.cycle, address & 0xFFF, data)
        return SLVERR

    def write_top(self, address, data):
        if address == 0x004:
            self.feedback.update_enable = data & 1
        elif address == 0x008:
            self.feedback.step = data & 0xF
        elif address == 0x00C:
            self.feedback.amplitude = data & 0x3FF
        elif address == 0x000 or 0x040 <= address < 0x070:
            pass
        else:
            return SLVERR
        return OKAY

    def read(self, address):
        address &= 0xFFFC
        if address < 0x100:
            return self.read_top(address)
        if 0x7000 <= address < 0x8000:
            return self.partitions[0].read(address & 0xFFF)
        if address >= 0x8000:
            return self.partitions[(address - 0x8000) >> 12].read(address & 0xFFF)
        return 0, SLVERR

    def read_top(self, address):
        if address == 0x000:
            return ID_VALUE, OKAY
        if address == 0x004:
            return self.feedback.update_enable, OKAY
        if address == 0x008:
            return self.feedback.step, OKAY
        if address == 0x00C:
            return self.feedback.amplitude, OKAY
        if 0x040 <= address < 0x070:
            return self.feedback.tap_register((address - 0x040) >> 2), OKAY
        return 0, SLVERR

    # one core_clk cycle

    def step(self, bins=(0, 0, 0), freq_error=(0, 0, 0), samples=(0, 0)):
        """Inputs are (valid, block_start, data) or (valid, data) with data as
        integers in the port layout. Returns the outputs of this cycle as a
        dict of the same tuples."""
        cycle = self.cycle

        error_valid, error_start, error_data = freq_error
        for p, partition in enumerate(self.partitions):
            if error_valid:
                errors = pair_fields(error_data >> (44 * p), OUT_WIDTH)
                partition.error_beat(cycle, error_start, errors)
            partition.check_timeouts(cycle)

        bins_valid, bins_start, bins_data = bins
        beat = None
        if bins_valid:
            outputs = [partition.bins_beat(cycle, bins_start, pair_fields(bins_data >> (40 * p), BIN_WIDTH))
                       for p, partition in enumerate(self.partitions)]
            accepted = [output is not None for output in outputs]
            assert all(accepted) or not any(accepted), "partitions disagree on framing"
            if accepted[0]:
                data = 0
                for p, output in enumerate(outputs):
                    data |= pair_word(output, OUT_WIDTH) << (44 * p)
                beat = (1, bins_start, data)
        self.butterfly_pipe.append(beat)
        butterfly = self.butterfly_pipe.popleft() or (0, 0, 0)

        self.feedback.apply_updates(cycle)
        samples_valid, samples_data = samples
        sample_out = None
        if samples_valid:
            symbols_in = [pair_fields(samples_data >> (44 * m), SAMPLE_WIDTH) for m in range(2)]
            errors, symbols = self.feedback.beat(cycle, symbols_in)
            error_word = 0
            symbol_word = 0
            for m in range(2):
                error_word |= pair_word(errors[m], SAMPLE_WIDTH) << (44 * m)
                symbol_word |= pair_word(symbols[m], SYMBOL_WIDTH) << (40 * m)
            sample_out = (error_word, symbol_word)
        self.sample_pipe.append(sample_out)
        delayed = self.sample_pipe.popleft()
        if delayed is None:
            time_error = (0, 0)
            symbols_out = (0, 0)
        else:
            time_error = (1, delayed[0])
            symbols_out = (1, delayed[1])

        self.cycle += 1
        return {"butterfly": butterfly, "time_error": time_error, "symbols": symbols_out}

    def peek_butterfly(self):
            return self.butterfly_pipe[0] or (0, 0, 0)
