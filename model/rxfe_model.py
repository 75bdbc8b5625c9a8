"""Bit-exact reference model of RXFE at its ports."""

import math

LANES = 3
TAPS = 4 * LANES
SYMBOL_LENGTH = 128
PREFIX_LENGTH = 8
WINDOW_LENGTH = SYMBOL_LENGTH + PREFIX_LENGTH
BLOCK_LENGTH = 32
TONES = 64


# Number formats

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return to_signed(value, 32)


def round_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def pack_complex(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_complex(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def bitreverse6(value):
    result = 0
    for bit in range(6):
        if value >> bit & 1:
            result |= 1 << (5 - bit)
    return result


# Twiddles

def twiddle(size, exponent):
    angle = 2.0 * math.pi * exponent / size
    wr = sat16(round_away(32768.0 * math.cos(angle)))
    wi = sat16(round_away(-32768.0 * math.sin(angle)))
    return wr, wi


def stage_twiddles():
    return [twiddle(64, e) for e in range(32)]


def post_twiddles():
    return [twiddle(128, k) for k in range(33)]


STAGE_TWIDDLES = stage_twiddles()
POST_TWIDDLES = post_twiddles()


def twiddle_words(table):
    """A twiddle table packed like a complex word, wr in 31:16 and wi in 15:0."""
    return [pack_complex(wr, wi) for wr, wi in table]


def bank_location(address, slot):
    """Bank and bank address of FFT point address in the given slot."""
    bank = bin(address).count("1") & 1
    return bank, (slot << 5) | (address >> 1)


# FFT

def butterfly(a, b, wr, wi):
    a_re = (a[0] + b[0] + 1) >> 1
    a_im = (a[1] + b[1] + 1) >> 1
    d_re = a[0] - b[0]
    d_im = a[1] - b[1]
    v_re = d_re * wr - d_im * wi
    v_im = d_re * wi + d_im * wr
    b_re = sat16((v_re + (1 << 15)) >> 16)
    b_im = sat16((v_im + (1 << 15)) >> 16)
    return (a_re, a_im), (b_re, b_im)


def fft64_stages(points):
    """Six in-place radix-2 DIF stages; the result is in bit-reversed order."""
    return fft64_trace(points)[-1]


def post_pass(spectrum):
    """Split post-pass from Z[k] (natural order) to the 64 tones X[k]."""
    tones = [None] * TONES
    z0_re, z0_im = spectrum[0]
    tones[0] = (sat16((z0_re + z0_im + 1) >> 1), sat16((z0_re - z0_im + 1) >> 1))
    for k in range(1, 33):
        zk = spectrum[k]
        zm = spectrum[64 - k]
        f_re = zk[0] + zm[0]
        f_im = zk[1] - zm[1]
        g_re = zk[0] - zm[0]
        g_im = zk[1] + zm[1]
        wr, wi = POST_TWIDDLES[k]
        t_re = g_re * wr - g_im * wi
        t_im = g_re * wi + g_im * wr
        tones[k] = (sat16((f_re * (1 << 15) + t_im + (1 << 16)) >> 17),
                    sat16((f_im * (1 << 15) - t_re + (1 << 16)) >> 17))
        if k != 32:
            tones[64 - k] = (sat16((f_re * (1 << 15) - t_im + (1 << 16)) >> 17),
                             sat16((-f_im * (1 << 15) - t_re + (1 << 16)) >> 17))
    return tones


def fft128_complex(samples):
    """128 real samples to the 64 tones as (re, im) pairs."""
    if len(samples) != SYMBOL_LENGTH:
        raise ValueError("fft128 takes 128 samples")
    values = [to_signed(int(sample), 16) for sample in samples]
    points = [(values[2 * m], values[2 * m + 1]) for m in range(64)]
    stages = fft64_stages(points)
    spectrum = [stages[bitreverse6(k)] for k in range(64)]
    return post_pass(spectrum)


def fft128(samples):
    """128 real samples to 64 tone words in tone_data format."""
    return [pack_complex(re, im) for re, im in fft128_complex(samples)]


def fft64_trace(points):
    """Bank contents after each of the six stages, by FFT address."""
    work = list(points)
    trace = []
    for stage in range(1, 7):
        span = 64 >> stage
        for address in range(64):
            if address & span:
                continue
            wr, wi = STAGE_TWIDDLES[(address % span) << (stage - 1)]
            work[address], work[address + span] = butterfly(
                work[address], work[address + span], wr, wi)
        trace.append(list(work))
    return trace


# TEQ

def teq(samples, taps, shift):
    """Per-line FIR with rounding and saturation, from a zero delay line."""
    if not 0 <= shift <= 31:
        raise ValueError("shift is 0 to 31")
    taps = [to_signed(tap, 16) for tap in taps]
    history = [0] * len(taps)
    offset = (1 << (shift - 1)) if shift > 0 else 0
    outputs = []
    for sample in samples:
        history = [to_signed(sample, 16)] + history[:-1]
        accumulator = sum(tap * value for tap, value in zip(taps, history))
        accumulator = to_signed(accumulator, 40)
        outputs.append(sat16((accumulator + offset) >> shift))
    return outputs


# Sync correlation

class Lock:
    def __init__(self, sample, phase, window):
        self.sample = sample
        self.phase = phase
        self.window = window
        self.block_end = BLOCK_LENGTH * (sample // BLOCK_LENGTH + 1)
        self.first_start = first_symbol_start(self.block_end, phase)

    def as_dict(self):
        return {"sample": self.sample, "window": self.window, "phase": self.phase,
                "block_end": self.block_end, "first_start": self.first_start}


def first_symbol_start(block_end, phase):
    start = block_end + 40
    return start + (phase - start) % WINDOW_LENGTH


def correlation_step(correlation, output, delayed):
    product = to_signed((output * delayed) >> 6, 26)
    return wrap32(correlation - (correlation >> 3) + product)


def correlation_trace(outputs):
    """C after every output, without the window and lock logic."""
    trace = []
    correlation = 0
    for n, output in enumerate(outputs):
        delayed = outputs[n - SYMBOL_LENGTH] if n >= SYMBOL_LENGTH else 0
        correlation = correlation_step(correlation, output, delayed)
        trace.append(correlation)
    return trace


def correlate(outputs, sync_threshold, lock_symbols, windows=None):
    """Training correlation over TEQ outputs; returns the Lock or None.

    When a list is given as windows, one (P, pp, matches) record per finished
    window is appended to it.
    """
    sync_threshold = to_signed(sync_threshold, 32)
    needed = max(1, lock_symbols)
    correlation = 0
    peak = -(1 << 31)
    peak_position = 255
    last_position = 255
    matches = 0
    position = 0
    for n, output in enumerate(outputs):
        delayed = outputs[n - SYMBOL_LENGTH] if n >= SYMBOL_LENGTH else 0
        correlation = correlation_step(correlation, output, delayed)
        if n >= SYMBOL_LENGTH and correlation > peak:
            peak = correlation
            peak_position = position
        position += 1
        if position == WINDOW_LENGTH:
            if peak > sync_threshold and peak_position == last_position:
                matches = min(matches + 1, 15)
            else:
                matches = 0
            if windows is not None:
                windows.append((peak, peak_position, matches))
            last_position = peak_position
            peak = -(1 << 31)
            position = 0
            if matches >= needed:
                phase = (last_position + 9) % WINDOW_LENGTH
                return Lock(n, phase, n // WINDOW_LENGTH)
    return None


# Pilot-tone loop

def pilot_error(pilot_word):
    real, imag = unpack_complex(pilot_word)
    return imag if real >= 0 else -imag


def pilot_step(integrator, pilot_word, slip_threshold, hold=False):
    """One loop update; returns the new integrator, the prefix length and the hold flag.

    The pilot that follows a slip was measured before the slip took effect, so
    that update is skipped.
    """
    if hold:
        return integrator, PREFIX_LENGTH, False
    integrator = wrap32(integrator + pilot_error(pilot_word))
    slip_threshold &= 0xFFFF
    if integrator > slip_threshold:
        return 0, PREFIX_LENGTH - 1, True
    if integrator < -slip_threshold:
        return 0, PREFIX_LENGTH + 1, True
    return integrator, PREFIX_LENGTH, False


# One line

class LineSettings:
    def __init__(self, taps, shift, sync_threshold=0, lock_symbols=4,
                 pilot_tone=16, slip_threshold=0x800):
        self.taps = list(taps)
        self.shift = shift
        self.sync_threshold = sync_threshold
        self.lock_symbols = lock_symbols
        self.pilot_tone = pilot_tone
        self.slip_threshold = slip_threshold


class LineResult:
    def __init__(self, outputs, lock, windows):
        self.outputs = outputs
        self.lock = lock
        self.windows = windows
        self.starts = []
        self.prefixes = []
        self.integrators = []
        self.tones = []

    def as_dict(self):
        return {"lock": self.lock.as_dict() if self.lock else None,
                "starts": self.starts, "prefixes": self.prefixes,
                "symbols": len(self.tones)}


def model_line(samples, settings):
    """Line symbols of one line from its samples 0, 1, 2 and so on.

    Every tracking symbol whose last sample is among the given samples is
    transformed. prefixes[j] is P[j], the prefix that follows symbol j.
    """
    outputs = teq(samples, settings.taps, settings.shift)
    windows = []
    lock = correlate(outputs, settings.sync_threshold, settings.lock_symbols, windows)
    result = LineResult(outputs, lock, windows)
    if lock is None:
        return result

    start = lock.first_start
    integrator = 0
    hold = False
    while start + SYMBOL_LENGTH <= len(outputs):
        if result.tones:
            pilot = result.tones[-1][settings.pilot_tone]
            integrator, prefix, hold = pilot_step(integrator, pilot, settings.slip_threshold, hold)
        else:
            prefix = PREFIX_LENGTH
        result.starts.append(start)
        result.prefixes.append(prefix)
        result.integrators.append(integrator)
        result.tones.append(fft128(outputs[start:start + SYMBOL_LENGTH]))
        start += SYMBOL_LENGTH + prefix
    return result


# Registers and windows

LINES = 32
ID_VALUE = 0x52584645
LINE_ENABLE = 0x004
SYNC_CONFIG = 0x008
SYNC_THRESHOLD = 0x00C
SLIP_THRESHOLD = 0x010
TAPS_WINDOW = 0x800
STATE_WINDOW = 0x1000
SHIFT_WORD = 15


def taps_address(line, word):
    return TAPS_WINDOW + 4 * (16 * line + word)


def taps_words(taps, shift):
    """The 16 taps window words of one line."""
    words = [0] * 16
    for index, tap in enumerate(taps):
        words[index >> 1] |= (tap & 0xFFFF) << (16 * (index & 1))
    words[SHIFT_WORD] = shift & 0x1F
    return words


class Configuration:
    def __init__(self):
        self.line_enable = 0
        self.sync_config = 0x1004
        self.sync_threshold = 0
        self.slip_threshold = 0x800
        self.taps = [None] * 512

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if TAPS_WINDOW <= address < STATE_WINDOW:
            self.taps[(address - TAPS_WINDOW) >> 2] = data
        elif address == LINE_ENABLE:
            self.line_enable = data
        elif address == SYNC_CONFIG:
            self.sync_config = data & 0x3F0F
        elif address == SYNC_THRESHOLD:
            self.sync_threshold = data
        elif address == SLIP_THRESHOLD:
            self.slip_threshold = data & 0xFFFF
        else:
            raise ValueError("no model for a write to 0x%03x" % address)

    def line_settings(self, line):
        words = self.taps[16 * line:16 * line + 16]
        needed = list(range(TAPS // 2)) + [SHIFT_WORD]
        if any(words[word] is None for word in needed):
            raise ValueError("taps of line %d were not written" % line)
        taps = []
        for word in range(TAPS // 2):
            taps.append(to_signed(words[word], 16))
            taps.append(to_signed(words[word] >> 16, 16))
        return LineSettings(taps, words[SHIFT_WORD] & 0x1F,
                            sync_threshold=to_signed(self.sync_threshold, 32),
                            lock_symbols=self.sync_config & 0xF,
                            pilot_tone=(self.sync_config >> 8) & 0x3F,
                            slip_threshold=self.slip_threshold)


def model_block(writes, line_samples):
    """Results of every enabled line from the configuration writes and its samples.

    line_samples maps a line to its samples, sample 0 first, all taken after
    the last configuration write.
    """
    configuration = Configuration()
    for address, data in writes:
        configuration.write(address, data)
    results = {}
    for line in range(LINES):
        if configuration.line_enable >> line & 1:
            results[line] = model_line(line_samples[line], configuration.line_settings(line))
    return results


# Block scheduling

SAMPLE_CYCLES = 144
BLOCK_CYCLES = 128
RING_PERIODS = 32
TONE_CYCLES = 2


class Block:
    """A full block of one line: the core cycle at which it is full, and whether it ends a symbol."""

    def __init__(self, line, full, last=False, symbol=0):
        self.line = line
        self.full = full
        self.last = last
        self.symbol = symbol

    def age(self, cycle):
        return (cycle - self.full) // SAMPLE_CYCLES


def forced_due(age, count):
    """The held-block rule: slack in whole periods against 128 cycles per block due no later."""
    return (RING_PERIODS - age) * SAMPLE_CYCLES <= BLOCK_CYCLES * count + SAMPLE_CYCLES


def pick_block(pending, held, transformed, cycle):
    """The next block and whether it cuts a held region, or None.

    The oldest block of a free region is the candidate, lowest line first. A held
    block can be taken only once the FFT has finished its region, and only when
    it is due. The ages are tested from the oldest down, and the lowest line of
    the first age with a due, transformed held block is the forced candidate.
    """
    ages = {line: block.age(cycle) for line, block in pending.items()}
    free = None
    for line in sorted(pending):
        if not held[line] and (free is None or ages[line] > ages[free]):
            free = line
    forced = None
    for age in sorted({ages[line] for line in pending if held[line] and transformed[line]}, reverse=True):
        count = sum(1 for value in ages.values() if value >= age)
        if forced_due(age, count):
            forced = min(line for line in pending
                         if held[line] and transformed[line] and ages[line] == age)
            break
    if forced is not None and (free is None or ages[forced] > ages[free]
                               or (ages[forced] == ages[free] and forced < free)):
        return pending[forced], True
    if free is not None:
        return pending[free], False
    return None


def schedule_blocks(blocks, ready=lambda cycle: True, held_lines=(), fft_cycles=256,
                    writeback_cycles=24, prefetch_cycles=15, end=None, stops=()):
    """Which blocks the TEQ takes, cuts with, or loses, cycle by cycle.

    held_lines start with a transformed region that waits for the tone bus.
    ready(cycle) gives tone_ready. stops holds (cycle, line) pairs at which a
    line's enable bit clears. Its full block and a picked block that the TEQ
    has not taken are then dropped, and blocks given for the line after that
    cycle belong to its restart. Returns a list of events, each a dict with
    its kind and cycle: take, cut, overrun, dropped, fft_queue, fft_done,
    drained, writeback_done and prefetch.
    """
    stopping = {}
    for cycle, line in stops:
        stopping.setdefault(cycle, []).append(line)
    arrivals = sorted(blocks, key=lambda block: (block.full, block.line))
    if end is None:
        end = arrivals[-1].full + (RING_PERIODS + 8) * SAMPLE_CYCLES
    held = {line: line in held_lines for line in range(LINES)}
    transformed = {line: line in held_lines for line in range(LINES)}
    drain = list(held_lines)
    drained_tones = 0
    pending = {}
    events = []
    fft_queue = []
    fft_line = None
    fft_end = 0
    running = None
    running_end = 0
    chosen = None
    writeback_line = None
    writeback_end = 0
    arrival = 0

    for cycle in range(end):
        # overruns, then new blocks
        for line in sorted(pending):
            block = pending[line]
            if block.age(cycle) >= RING_PERIODS:
                del pending[line]
                events.append({"kind": "overrun", "cycle": cycle, "line": line, "symbol": block.symbol})
                if block.last:
                    held[line] = True
                    transformed[line] = False
                    fft_queue.append(line)
                    events.append({"kind": "fft_queue", "cycle": cycle, "line": line})
        while arrival < len(arrivals) and arrivals[arrival].full <= cycle:
            block = arrivals[arrival]
            pending[block.line] = block
            arrival += 1

        # TEQ: the running block ends, the chosen one starts
        if running is not None and cycle == running_end:
            writeback_line = running.line
            writeback_end = cycle + writeback_cycles
            if running.last:
                fft_queue.append(running.line)
                events.append({"kind": "fft_queue", "cycle": cycle, "line": running.line})
            running = None
        if writeback_line is not None and cycle == writeback_end:
            events.append({"kind": "writeback_done", "cycle": cycle, "line": writeback_line})
            writeback_line = None
        if chosen is not None and chosen["prefetch"] is None and writeback_line is None:
            chosen["prefetch"] = cycle
            events.append({"kind": "prefetch", "cycle": cycle, "line": chosen["block"].line})
        if (running is None and chosen is not None and chosen["prefetch"] is not None
                and cycle >= chosen["prefetch"] + prefetch_cycles):
            running = chosen["block"]
            running_end = cycle + BLOCK_CYCLES
            events.append({"kind": "take", "cycle": cycle, "line": running.line,
                           "symbol": running.symbol, "live": chosen["live"]})
            chosen = None
            if running.last:
                held[running.line] = True
                transformed[running.line] = False

        # a stop drops the line's unstarted blocks, and a block taken in the same cycle still runs
        for line in stopping.get(cycle, ()):
            pending.pop(line, None)
            if chosen is not None and chosen["block"].line == line:
                events.append({"kind": "dropped", "cycle": cycle, "line": line,
                               "symbol": chosen["block"].symbol})
                chosen = None

        # FFT in completion order
        if fft_line is not None and cycle == fft_end:
            transformed[fft_line] = True
            drain.append(fft_line)
            events.append({"kind": "fft_done", "cycle": cycle, "line": fft_line})
            fft_line = None
        if fft_line is None and fft_queue:
            fft_line = fft_queue.pop(0)
            fft_end = cycle + fft_cycles

        # tone drain, one tone per clk_h cycle while tone_ready is high
        if drain and cycle % TONE_CYCLES == 0 and ready(cycle):
            drained_tones += 1
            if drained_tones == TONES:
                line = drain.pop(0)
                held[line] = False
                drained_tones = 0
                events.append({"kind": "drained", "cycle": cycle, "line": line})

        # scheduler: one block picked ahead of the TEQ
        if chosen is None:
            pick = pick_block(pending, held, transformed, cycle)
            if pick is not None:
                block, cut = pick
                del pending[block.line]
                if cut:
                    events.append({"kind": "cut", "cycle": cycle, "line": block.line})
                    if drain and drain[0] == block.line:
                        drained_tones = 0
                    drain = [line for line in drain if line != block.line]
                    held[block.line] = False
                live = running is not None and running.line == block.line
                chosen = {"block": block, "live": live, "prefetch": None}
    return events


def aligned_blocks(lines, first_end, symbols, line_cycles=4):
    """Tracking blocks of lines on one boundary: block 3 of symbol 0 is full at first_end."""
    blocks = []
    for symbol in range(symbols):
        for index in range(4):
            if symbol == 0 and index < 3:
                continue
            offset = (symbol * WINDOW_LENGTH + (index - 3) * BLOCK_LENGTH) * SAMPLE_CYCLES
            for line in lines:
                blocks.append(Block(line, first_end + offset + line_cycles * line,
                                    last=index == 3, symbol=symbol))
    return blocks
