"""Tests of the RXFE reference model and of the committed testbench cases."""

import filecmp
import json
import math
import os
import sys

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import rxfe_model as model

CASES = os.path.join(gen_cases.REPOSITORY, "tests", "cases")
CASE_FILES = ["params.hex", "config.hex", "samples.hex", "counts.hex", "tones.hex", "info.json"]


# Checks

def reference_tones(samples):
    """Float tones in the model's packing: rfft / 128, Nyquist in tone 0's imaginary half."""
    spectrum = numpy.fft.rfft(numpy.array(samples, dtype=float)) / 128.0
    tones = spectrum[:64].copy()
    tones[0] = complex(spectrum[0].real, spectrum[64].real)
    return tones


def fft_error_bound(peak):
    """Worst-case error magnitude of one tone for inputs no larger than peak.

    A stage output carries at most one rounding (half an LSB in each part) and,
    on the difference path, the twiddle quantization. Neither the halving nor a
    twiddle of magnitude one lets an earlier error grow, and the post-pass
    passes the stage error on at most unchanged and adds its own rounding.
    """
    twiddle_error = max(abs(complex(*model.twiddle(size, e)) / 32768.0
                            - complex(math.cos(2 * math.pi * e / size),
                                      -math.sin(2 * math.pi * e / size)))
                        for size in (64, 128) for e in range(size // 2 + 1))
    magnitude = peak * math.sqrt(2.0)
    stage = math.sqrt(0.5) + magnitude * twiddle_error
    post = math.sqrt(0.5) + magnitude * twiddle_error / 2.0
    return 6 * stage + post


def check_fft(samples, words, bound):
    got = numpy.array([complex(*model.unpack_complex(word)) for word in words])
    error = numpy.abs(got - reference_tones(samples))
    assert numpy.max(error) <= bound, "tone %d off by %.2f" % (numpy.argmax(error), numpy.max(error))


def compare_directories(expected, actual):
    for name in CASE_FILES:
        assert filecmp.cmp(os.path.join(expected, name), os.path.join(actual, name),
                           shallow=False), "%s differs" % name


# FFT

def test_fft_matches_numpy_within_rounding_bound():
    rng = numpy.random.default_rng(7)
    bound = fft_error_bound(16384)
    errors = []
    for trial in range(200):
        if trial % 2:
            samples = rng.integers(-16384, 16384, 128)
        else:
            samples = numpy.clip(numpy.round(rng.normal(0, 4000, 128)), -16384, 16383).astype(int)
        words = model.fft128(samples.tolist())
        check_fft(samples, words, bound)
        got = numpy.array([complex(*model.unpack_complex(word)) for word in words])
        errors.append(got - reference_tones(samples))
    errors = numpy.concatenate(errors)
    assert numpy.sqrt(numpy.mean(numpy.abs(errors) ** 2)) < 1.5
    assert abs(numpy.mean(errors.real)) < 0.5 and abs(numpy.mean(errors.imag)) < 0.5


def test_fft_check_fails_on_a_wrong_expected_value():
    rng = numpy.random.default_rng(8)
    samples = rng.integers(-16384, 16384, 128)
    words = model.fft128(samples.tolist())
    real, imag = model.unpack_complex(words[13])
    words[13] = model.pack_complex(real + 40, imag)
    with pytest.raises(AssertionError):
        check_fft(samples, words, fft_error_bound(16384))


def test_twiddles():
    assert model.STAGE_TWIDDLES[0] == (32767, 0)
    assert model.STAGE_TWIDDLES[16] == (0, -32768)
    assert model.POST_TWIDDLES[32] == (0, -32768)
    assert model.twiddle(128, 16) == (23170, -23170)
    for size in (64, 128):
        for e in range(size // 2 + 1):
            for value in (32768 * math.cos(2 * math.pi * e / size),
                          32768 * math.sin(2 * math.pi * e / size)):
                assert abs(abs(value) % 1.0 - 0.5) > 1e-3


def test_stages_give_the_scaled_complex_fft():
    rng = numpy.random.default_rng(9)
    points = [(int(a), int(b)) for a, b in rng.integers(-16384, 16384, (64, 2))]
    stages = model.fft64_trace(points)
    assert stages[-1] == model.fft64_stages(points)
    spectrum = numpy.fft.fft(numpy.array([complex(a, b) for a, b in points])) / 64.0
    got = numpy.array([complex(*stages[-1][model.bitreverse6(k)]) for k in range(64)])
    bound = fft_error_bound(16384)
    assert numpy.max(numpy.abs(got - spectrum)) <= bound


# Post-pass

def test_post_pass_dc_and_nyquist():
    assert model.fft128_complex([1000] * 128)[0] == (1000, 0)
    assert model.fft128_complex([1000, -1000] * 64)[0] == (0, 1000)
    tones = model.fft128_complex([300 + (700 if n % 2 == 0 else -700) for n in range(128)])
    assert tones[0] == (300, 700)
    assert all(tone == (0, 0) for tone in tones[1:])


def test_post_pass_tone_0_saturates_at_full_scale():
    # full-scale Nyquist: Z[0] is (32767, -32768), so the imaginary half reaches 32768 before saturation
    nyquist = model.fft128_complex([32767, -32768] * 64)
    assert nyquist[0] == (0, 32767)
    assert all(tone == (0, 0) for tone in nyquist[1:])
    assert model.fft128([32767, -32768] * 64)[0] == 0x00007FFF
    assert model.fft128_complex([-32768, 32767] * 64)[0] == (0, -32767)
    assert model.post_pass([(32767, -32768)] + [(0, 0)] * 63)[0] == (0, 32767)

    # full-scale DC
    assert model.fft128_complex([32767] * 128)[0] == (32767, 0)
    assert model.fft128_complex([-32768] * 128)[0] == (-32768, 0)
    assert model.fft128([-32768] * 128)[0] == 0x80000000


def test_post_pass_single_tone():
    for k in (1, 6, 16, 31, 32, 33, 63):
        samples = [round(8000 * math.cos(2 * math.pi * k * n / 128 + 0.3)) for n in range(128)]
        tones = numpy.array([complex(*tone) for tone in model.fft128_complex(samples)])
        expected = 4000 * complex(math.cos(0.3), math.sin(0.3))
        assert abs(tones[k] - expected) <= 3
        others = numpy.delete(numpy.abs(tones), k)
        assert numpy.max(others) <= 3


def test_post_pass_pair_formulas():
    rng = numpy.random.default_rng(10)
    spectrum = [(int(a), int(b)) for a, b in rng.integers(-12000, 12000, (64, 2))]
    tones = model.post_pass(spectrum)
    z = numpy.array([complex(*point) for point in spectrum])
    for k in range(1, 33):
        even = (z[k] + numpy.conj(z[64 - k])) / 2
        odd = (z[k] - numpy.conj(z[64 - k])) / 2j
        rotation = numpy.exp(-2j * numpy.pi * k / 128)
        assert abs(complex(*tones[k]) - (even + rotation * odd) / 2) <= 1.2
        assert abs(complex(*tones[64 - k]) - numpy.conj(even - rotation * odd) / 2) <= 1.2

    # k = 32 is its own partner, so both formulas must agree
    z32 = spectrum[32]
    wr, wi = model.POST_TWIDDLES[32]
    t_re = 0 * wr - (2 * z32[1]) * wi
    mirrored = (model.sat16((2 * z32[0] * (1 << 15) + (1 << 16)) >> 17),
                model.sat16((-t_re + (1 << 16)) >> 17))
    assert tones[32] == mirrored


def test_fft_tone_words():
    words = model.fft128([1000] * 128)
    assert words[0] == 0x03E80000
    assert words[1:] == [0] * 63
    assert model.unpack_complex(model.pack_complex(-5, -32768)) == (-5, -32768)


# TEQ

def test_teq_matches_integer_and_float_fir():
    rng = numpy.random.default_rng(11)
    samples = rng.integers(-20000, 20000, 400)
    for shift in (0, 1, 9, 14, 17):
        limit = min(6000, 1 << max(shift - 1, 0))
        taps = rng.integers(-limit, limit + 1, model.TAPS)
        outputs = numpy.array(model.teq(samples.tolist(), taps.tolist(), shift))
        exact = numpy.convolve(samples.astype(numpy.int64), taps.astype(numpy.int64))[:len(samples)]
        rounded = numpy.floor_divide(exact + ((1 << shift) >> 1), 1 << shift)
        assert numpy.array_equal(outputs, numpy.clip(rounded, -32768, 32767))
        scaled = exact / float(1 << shift)
        inside = numpy.abs(scaled) < 32767
        assert numpy.count_nonzero(inside) > 100
        assert numpy.max(numpy.abs(outputs[inside] - scaled[inside])) <= 0.5
        assert numpy.all(outputs[scaled >= 32767.5] == 32767)
        assert numpy.all(outputs[scaled < -32768.5] == -32768)


def test_teq_newest_sample_meets_tap_zero():
    taps = [0] * model.TAPS
    taps[3] = 1 << 12
    outputs = model.teq([100, 200, 300, 400, 500, 600], taps, 12)
    assert outputs == [0, 0, 0, 100, 200, 300]
    assert model.teq([3, -3, 5, -5], [1] + [0] * 15, 1) == [2, -1, 3, -2]


# Sync

def clean_dmt(offset, length, seed=3, tones=gen_cases.ANNEX_A_TONES):
    """Periodic training symbols with the body of symbol 0 at offset, no channel."""
    plan = gen_cases.LinePlan(0, offset, tones)
    identity = gen_cases.Channel(numpy.random.default_rng(seed), 14)
    identity.response = numpy.array([1.0])
    identity.taps = [1 << 14] + [0] * (model.TAPS - 1)
    identity.shift = 14
    body, peak = gen_cases.training_symbol(plan, identity, 16, seed)
    period = numpy.concatenate([body[-model.PREFIX_LENGTH:], body])
    first = offset - model.PREFIX_LENGTH
    samples = [int(round(period[(n - first) % model.WINDOW_LENGTH])) for n in range(length)]
    return samples, identity, peak


@pytest.mark.parametrize("offset", [0, 5, 40, 100, 135])
def test_lock_on_clean_dmt(offset):
    samples, identity, peak = clean_dmt(offset, 900)
    outputs = model.teq(samples, identity.taps, identity.shift)
    windows = []
    lock = model.correlate(outputs, peak // 2, 2, windows)
    assert lock is not None and lock.phase == offset
    assert lock.window == 3 or (lock.window == 2 and (offset + 127) % 136 >= 128)
    assert lock.block_end == 32 * (lock.sample // 32 + 1)
    assert lock.first_start >= lock.block_end + 40
    assert lock.first_start % model.WINDOW_LENGTH == offset
    assert lock.first_start < lock.block_end + 40 + model.WINDOW_LENGTH


def test_lock_rules():
    samples, identity, peak = clean_dmt(40, 1200)
    outputs = model.teq(samples, identity.taps, identity.shift)
    assert model.correlate(outputs, peak + 1, 1) is None
    assert model.correlate([0] * 1200, -1, 1) is not None
    assert model.correlate([0] * 1200, 0, 1) is None
    one = model.correlate(outputs, peak // 2, 1)
    assert model.correlate(outputs, peak // 2, 0).sample == one.sample
    assert model.correlate(outputs, peak // 2, 4).sample == one.sample + 3 * 136


def test_first_symbol_start():
    assert model.first_symbol_start(544, 40) == 584
    assert model.first_symbol_start(544, 39) == 719
    assert model.first_symbol_start(416, 48) == 456


# Pilot loop

def test_pilot_loop():
    assert model.pilot_error(model.pack_complex(100, 30)) == 30
    assert model.pilot_error(model.pack_complex(-100, 30)) == -30
    assert model.pilot_error(model.pack_complex(0, -7)) == -7
    assert model.pilot_step(290, model.pack_complex(5, 10), 300) == (300, 8, False)
    assert model.pilot_step(291, model.pack_complex(5, 10), 300) == (0, 7, True)
    assert model.pilot_step(-291, model.pack_complex(-5, 10), 300) == (0, 9, True)
    assert model.pilot_step(-290, model.pack_complex(5, -10), 300) == (-300, 8, False)
    assert model.pilot_step(291, model.pack_complex(5, 10000), 300, True) == (291, 8, False)


def test_configuration_decode():
    taps = list(range(-6, 6))
    words = model.taps_words(taps, 13)
    assert words[0] == 0xFFFBFFFA and words[15] == 13
    configuration = model.Configuration()
    for word, data in enumerate(words):
        configuration.write(model.taps_address(7, word), data)
    configuration.write(model.SYNC_CONFIG, 0x0C02)
    settings = configuration.line_settings(7)
    assert settings.taps == taps and settings.shift == 13
    assert settings.lock_symbols == 2 and settings.pilot_tone == 12
    assert settings.slip_threshold == 0x800
    with pytest.raises(ValueError):
        configuration.line_settings(6)


# Cases

def test_cases_are_reproducible(tmp_path):
    for case in gen_cases.case_list():
        gen_cases.write_case(case, str(tmp_path / case.name))
        compare_directories(os.path.join(CASES, case.name), str(tmp_path / case.name))


def test_case_check_fails_on_a_wrong_expected_value(tmp_path):
    case = [case for case in gen_cases.case_list() if case.name == "single"][0]
    gen_cases.write_case(case, str(tmp_path))
    path = tmp_path / "tones.hex"
    lines = path.read_text().splitlines()
    tone = 1 + (5 * 2 + 1) * 64 + 20
    lines[tone] = "%08x" % (int(lines[tone], 16) ^ 1)
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        compare_directories(os.path.join(CASES, case.name), str(tmp_path))


def test_slip_case_uses_both_prefixes():
    with open(os.path.join(CASES, "slip", "info.json")) as handle:
        info = json.load(handle)
    seen = set()
    for entry in info["lines"].values():
        seen.update(entry["prefixes"][:-1])
    assert {7, 8, 9} <= seen


def test_slip_case_has_a_saturated_nyquist_line():
    with open(os.path.join(CASES, "slip", "info.json")) as handle:
        info = json.load(handle)
    lines = [int(line) for line, entry in info["lines"].items() if entry.get("full_scale")]
    assert lines == [14]
    with open(os.path.join(CASES, "slip", "tones.hex")) as handle:
        tones = [int(text, 16) for text in handle.read().splitlines() if not text.startswith("//")]
    first = 14 * info["max_symbols"] * model.TONES
    for symbol in range(info["lines"]["14"]["symbols"]):
        assert tones[first + symbol * model.TONES] == 0x00007FFF


def test_restart_case_slips_on_two_lines():
    with open(os.path.join(CASES, "restart", "info.json")) as handle:
        info = json.load(handle)
    prefixes = {int(line): set(entry["prefixes"][:-1]) for line, entry in info["lines"].items()}
    assert prefixes == {6: {8, 9}, 20: {8}, 25: {8}, 26: {7, 8}}


def test_bank_layout():
    for stage in range(1, 7):
        span = 64 >> stage
        for address in range(64):
            if not address & span:
                assert model.bank_location(address, 0)[0] != model.bank_location(address + span, 0)[0]
    assert model.bank_location(16, 1) == (1, 40)
    for k in range(64):
        assert model.bank_location(k, 0)[0] == model.bank_location(model.bitreverse6(k), 0)[0]
    assert model.twiddle_words(model.STAGE_TWIDDLES)[16] == 0x00008000


# Block scheduling

def events_of(events, kind, line=None):
    return [event for event in events if event["kind"] == kind and (line is None or event["line"] == line)]


def cuts_before_transform(events):
    """Cuts of a region whose symbol was queued for the FFT and not yet finished."""
    waiting = set()
    wrong = []
    for event in sorted(events, key=lambda event: event["cycle"]):
        if event["kind"] == "fft_queue":
            waiting.add(event["line"])
        elif event["kind"] == "fft_done":
            waiting.discard(event["line"])
        elif event["kind"] == "cut" and event["line"] in waiting:
            wrong.append(event)
    return wrong


def prefetches_before_writeback(events):
    """Prefetches of a line whose last block has ended but is not yet written back."""
    pending = set()
    running = None
    wrong = []
    for event in sorted(events, key=lambda event: (event["cycle"], event["kind"] != "writeback_done")):
        if event["kind"] == "take":
            if running is not None:
                pending.add(running)
            running = event["line"]
        elif event["kind"] == "writeback_done":
            pending.discard(event["line"])
        elif event["kind"] == "prefetch" and event["line"] in pending:
            wrong.append(event)
    return wrong


def test_forced_take_waits_for_the_fft():
    # 32 lines on one boundary with tone_ready low: every next block is held, and the last
    # lines are still queued for the FFT when every block becomes due
    events = model.schedule_blocks(model.aligned_blocks(range(32), 0, 3), ready=lambda cycle: False)
    cuts = events_of(events, "cut")
    first_done = {line: events_of(events, "fft_done", line)[0]["cycle"] for line in range(32)}
    assert cuts_before_transform(events) == []
    assert events_of(events, "overrun") == []
    assert cuts[0]["line"] == 0 and cuts[0]["cycle"] < first_done[31]
    assert sorted(cut["line"] for cut in cuts) == sorted(list(range(32)) * 2)
    assert [take["symbol"] for take in events_of(events, "take", 31)] == [0, 1, 1, 1, 1, 2, 2, 2, 2]


def test_forced_take_never_triggers_with_tone_ready_high():
    events = model.schedule_blocks(model.aligned_blocks(range(32), 0, 3))
    assert events_of(events, "cut") == [] and events_of(events, "overrun") == []
    assert all(len(events_of(events, "take", line)) == 9 for line in range(32))


def test_schedule_checks_fail_on_a_wrong_order():
    early_cut = [{"kind": "fft_queue", "cycle": 0, "line": 31},
                 {"kind": "cut", "cycle": 100, "line": 31},
                 {"kind": "fft_done", "cycle": 256, "line": 31}]
    assert cuts_before_transform(early_cut) == [early_cut[1]]
    early_prefetch = [{"kind": "take", "cycle": 0, "line": 5},
                      {"kind": "take", "cycle": 128, "line": 10},
                      {"kind": "prefetch", "cycle": 129, "line": 5},
                      {"kind": "writeback_done", "cycle": 152, "line": 5}]
    assert prefetches_before_writeback(early_prefetch) == [early_prefetch[2]]


def test_line_after_one_other_block_waits_for_its_write_back():
    # Line 5's block is full at cycle 0 behind a held region and is forced at its deadline, line 10's
    # block follows at 4,500, and line 5's next block is full at 4,608
    blocks = [model.Block(5, 0, symbol=1), model.Block(10, 4500), model.Block(5, 4608, symbol=1)]
    events = model.schedule_blocks(blocks, ready=lambda cycle: False, held_lines=(5,), end=6000)
    takes = events_of(events, "take")
    assert [take["line"] for take in takes] == [5, 10, 5]
    assert takes[0]["cycle"] == 4480
    assert prefetches_before_writeback(events) == []
    writeback = events_of(events, "writeback_done", 5)[0]["cycle"]
    assert events_of(events, "prefetch", 5)[1]["cycle"] >= writeback
    assert takes[2]["cycle"] == takes[1]["cycle"] + model.BLOCK_CYCLES


def stopped_line_blocks(stop_after):
    """Line 5's tracking symbol, whose last block is full at cycle 13,824, picked a cycle later
    and taken at 13,840, a stop stop_after cycles after it is full, and four training blocks
    after a restart two periods on."""
    symbol = [model.Block(5, index * 32 * model.SAMPLE_CYCLES, last=index == 3) for index in range(4)]
    last_full = symbol[-1].full
    restart = last_full + 2 * model.SAMPLE_CYCLES
    training = [model.Block(5, restart + block * 32 * model.SAMPLE_CYCLES, symbol=1)
                for block in range(1, 5)]
    events = model.schedule_blocks(symbol + training, stops=[(last_full + stop_after, 5)])
    return events, last_full


def test_stop_drops_a_picked_last_block_and_frees_its_region():
    events, last_full = stopped_line_blocks(5)
    dropped = events_of(events, "dropped", 5)
    assert [event["cycle"] for event in dropped] == [last_full + 5]
    assert events_of(events, "fft_queue", 5) == []
    assert [take["symbol"] for take in events_of(events, "take", 5)] == [0, 0, 0, 1, 1, 1, 1]
    assert events_of(events, "overrun") == []


def test_stop_after_the_take_still_delivers_the_symbol():
    # The take and the stop fall in the same cycle, and the take wins
    events, last_full = stopped_line_blocks(16)
    assert events_of(events, "dropped") == []
    assert events_of(events, "take", 5)[3]["cycle"] == last_full + 16
    assert len(events_of(events, "fft_queue", 5)) == 1 and len(events_of(events, "drained", 5)) == 1
    assert [take["symbol"] for take in events_of(events, "take", 5)] == [0, 0, 0, 0, 1, 1, 1, 1]
    assert events_of(events, "overrun") == []
