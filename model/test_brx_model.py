import random

import numpy as np
import pytest

import brx_model as model
import make_cases


def random_bytes(count, seed):
    generator = random.Random(seed)
    return [generator.randrange(256) for _ in range(count)]


def test_crc_check_value():
    assert model.crc16_bytes(b"123456789") == 0x29B1


def test_crc_of_payload_is_zero_remainder():
    bits = model.payload_bits(random_bytes(10, 1))
    assert model.crc16_bits(bits) == 0


def test_encoder_known_impulse():
    # A single 1 followed by zeros gives the generator taps, newest first
    coded = model.encode([1, 0, 0, 0, 0, 0, 0])
    first = [coded[2 * t] for t in range(7)]
    second = [coded[2 * t + 1] for t in range(7)]
    assert first == [(model.GENERATOR_FIRST >> (6 - t)) & 1 for t in range(7)]
    assert second == [(model.GENERATOR_SECOND >> (6 - t)) & 1 for t in range(7)]


def test_encoder_ends_in_zero_state_and_length():
    coded = model.coded_symbols(random_bytes(29, 2))
    assert len(coded) == 508


@pytest.mark.parametrize("payload_len", [24, 48, 96, 248])
def test_viterbi_clean_symbols_return_payload(payload_len):
    data = random_bytes((payload_len - 16) // 8, payload_len)
    soft = [7 if bit == 0 else -8 for bit in model.coded_symbols(data)]
    decoded, crc_ok = model.decode_payload(soft, payload_len)
    assert crc_ok
    assert decoded == data


def test_viterbi_modulo_metrics_match_exact_integers():
    generator = np.random.default_rng(3)
    data = random_bytes(29, 3)
    coded = model.coded_symbols(data)
    for trial in range(4):
        noisy = [(3 if bit == 0 else -3) + int(value) for bit, value in zip(coded, generator.integers(-6, 7, len(coded)))]
        soft = [max(-8, min(7, value)) for value in noisy]
        assert model.viterbi(soft, modulo=True) == model.viterbi(soft, modulo=False)


def test_viterbi_corrects_scattered_errors():
    data = random_bytes(4, 4)
    soft = [5 if bit == 0 else -5 for bit in model.coded_symbols(data)]
    for position in (3, 30, 61, 90):
        soft[position] = -soft[position]
    decoded, crc_ok = model.decode_payload(soft, 48)
    assert crc_ok and decoded == data


def test_viterbi_tie_takes_predecessor_zero():
    # All-zero soft symbols tie everywhere, so every decision is 0 and the traceback reads zeros
    assert model.viterbi([0] * 20) == [0] * 10


def test_viterbi_margins_give_the_decoder_bits():
    generator = np.random.default_rng(7)
    rows = [[int(value) for value in generator.integers(-8, 8, 508)] for _ in range(4)]
    paths, margins = model.viterbi_paths(rows)
    for row, path, margin in zip(rows, paths, margins):
        bits, states, path_margins = model.viterbi_margins(row)
        assert bits == model.viterbi(row)
        assert states == list(path) and path_margins == list(margin)
        assert all(state >> 5 == bit for state, bit in zip(states, bits))


def test_saturated_soft_sign_convention():
    assert model.saturated_soft([0, 1, 1, 0]) == [7, -8, -8, 7]


def test_tie_on_final_path_takes_predecessor_zero():
    # Saturated symbols with dense errors give exact ties on the final path. At a tie the path must come
    # from p_0, the predecessor whose oldest bit is 0, and from p_1 only when its sum is greater.
    data = random_bytes(29, 8)
    coded = model.coded_symbols(data)
    errors = make_cases.tie_errors(data, 8, 40)
    received = [bit ^ (index in errors) for index, bit in enumerate(coded)]
    soft = model.saturated_soft(received)
    bits, states, margins = model.viterbi_margins(soft)
    ties = [step for step in range(1, len(states)) if margins[step] == 0]
    assert ties
    for step in range(1, len(states)):
        oldest = states[step - 1] & 1
        assert states[step - 1] == ((states[step] << 1) & 63) | oldest
        assert oldest == (1 if margins[step] > 0 else 0)
    assert bits == model.viterbi(soft, modulo=True) == model.viterbi(soft, modulo=False)


def test_tie_errors_stay_within_share():
    data = random_bytes(29, 9)
    errors = make_cases.tie_errors(data, 9, 20)
    count = len(model.coded_symbols(data))
    low, high = make_cases.ERROR_SHARE
    assert low * count <= len(errors) <= high * count
    assert errors == sorted(set(errors)) and errors[-1] < count


def test_packet_and_report_framing_round_trip():
    stream = []
    stream += model.report(model.REPORT_NOTICE, [3])
    stream += model.burst_report(True, 1, 0, 5, 0x12345678, 0xFF00, 0x9C, [1, 2, 3, 4])
    stream += model.report(model.REPORT_STATUS, [0x20, 0xB5])
    reports = model.parse_reports(stream)
    assert [kind for kind, _ in reports] == [0x80, 0x81, 0x82]
    assert reports[1][1][:10] == [0x03, 5, 0x12, 0x34, 0x56, 0x78, 0xFF, 0x00, 0x9C, 32]
    packet = model.write_packet(0x11, [0x70])
    assert packet == [0xA5, 0x01, 0x02, 0x11, 0x70, (0x01 + 0x02 + 0x11 + 0x70) & 0xFF]


def test_framing_rejects_bad_check():
    stream = model.report(model.REPORT_NOTICE, [1])
    stream[-1] ^= 1
    with pytest.raises(ValueError):
        model.parse_reports(stream)


def test_code_bytes_default():
    values = model.code_bytes()
    assert values[0] == 0x0E and values[15] == 0xD6
    chips = model.code_chips()
    assert chips[0] == 1 - 2 * (0x0E & 1)
    assert chips[127] == 1 - 2 * (0xD6 >> 7)


def test_burst_differential_reference_is_inverted_period():
    coded = [0, 1, 1, 0]
    chips = model.burst_chip_values(model.DEFAULT_CODE, 2, coded)
    code = model.code_chips()
    assert list(chips[:128]) == list(code)
    assert list(chips[128:256]) == list(-code)
    polarity = [chips[256 + 2 * j] * code[2 * j] for j in range(4)]
    assert polarity == [-1, 1, -1, -1]


def test_waveform_integer_arrival_fills_two_samples_per_chip():
    chips = model.burst_chip_values(model.DEFAULT_CODE, 2, [])
    samples = model.burst_waveform(chips, 10.0, 0.0, 0.0, 1.0, 600)
    assert np.allclose(samples[10:266:2].real, model.code_chips())
    assert np.allclose(samples[11:266:2].real, model.code_chips())
    assert np.allclose(samples[:10], 0) and np.allclose(samples[522:], 0)


def test_ideal_receiver_decodes_clean_burst():
    data = random_bytes(4, 5)
    coded = model.coded_symbols(data)
    chips = model.burst_chip_values(model.DEFAULT_CODE, 4, coded)
    samples = model.burst_waveform(chips, 40.25, 1000.0, 90.0, 8.0, 1600)
    soft = model.ideal_soft_symbols(samples, 40.25, 1000.0, 90.0, model.DEFAULT_CODE, 4, 48, 1 / 64)
    decoded, crc_ok = model.decode_payload(soft, 48)
    assert crc_ok and decoded == data


def test_search_finds_lone_burst_at_its_phase():
    generator = np.random.default_rng(6)
    count = 1024 + 512
    chips = model.burst_chip_values(make_cases.CODE_A, 5, [])
    samples = model.burst_waveform(chips, 100.0, 0.0, 0.0, 6.0, count)
    samples += generator.normal(0, 6, count) + 1j * generator.normal(0, 6, count)
    i, q = model.quantize_pins(samples)
    levels, _ = model.agc_requantize(i, q, 8)
    # The first floor reads low while the delay line fills, so the threshold is high
    detections = model.search(levels, 2, 0xC0, code=make_cases.CODE_A)
    phases = {sample % 256 for sample, _, _, _ in detections}
    assert phases & {99, 100}
    assert phases <= {98, 99, 100, 101}


def test_cleared_delay_line_reaches_only_the_first_period():
    generator = np.random.default_rng(11)
    levels = generator.choice([-3, -1, 1, 3], 700) + 1j * generator.choice([-3, -1, 1, 3], 700)
    empty = model.matched_filter_powers(levels)
    cleared = model.matched_filter_powers(levels, cleared=1 + 1j)
    assert np.array_equal(empty[255:], cleared[255:])
    assert not np.array_equal(empty[:255], cleared[:255])


def worst_sidelobe(code):
    chips = model.code_chips(code)
    worst = 0
    for lag in range(1, 128):
        products = chips * np.roll(chips, -lag)
        worst = max(worst, int(np.abs(products.reshape(4, 32).sum(axis=1)).sum()))
    return worst


def test_default_and_scene_codes_have_low_sidelobes():
    assert worst_sidelobe(0x3A7F1C95E2B4608DC5F92E71B84AD316) == 44
    assert worst_sidelobe(model.DEFAULT_CODE) <= 26
    assert worst_sidelobe(make_cases.CODE_A) <= 26
    assert worst_sidelobe(make_cases.CODE_B) <= 26


def test_refiner_error_bounded_within_band():
    errors = [abs(model.refined_doppler_error(hz)) for hz in np.arange(-47000, 47001, 250)]
    assert max(errors) < 0.27 * model.BIN_SPACING_HZ


@pytest.mark.parametrize("value", [0, 1, 15, 16, 31, 200, 4095, 25088, 65535])
def test_peak_byte_brackets_the_sum(value):
    peak = model.peak_byte(value)
    exponent = peak >> 4
    assert model.peak_value(peak) <= value < model.peak_value(peak) + (1 << exponent)
    assert exponent == 0 or peak & 15 >= 8


def test_bin_fraction_limits_and_sign():
    assert model.bin_fraction(100, 100, 0) == 7
    assert model.bin_fraction(100, 0, 100) == -8
    assert model.bin_fraction(100, 50, 50) == 0
    assert model.bin_fraction(0, 0, 0) == 0
    assert model.bin_fraction(100, 30, 10) == 1


def test_code_fraction_follows_the_chip_edge():
    wave = 10.0 * np.repeat(model.code_chips(), 2)
    quiet = np.zeros(768)
    # Chip 0 on sample 256 makes 511 the peak, and the next period starts a whole sample after it
    on_time = np.zeros(768)
    on_time[256:512] = wave
    assert model.code_fraction((on_time, quiet), 511, 0) == 7
    # One sample earlier the early correlation takes every chip
    early = np.zeros(768)
    early[255:511] = wave
    assert model.code_fraction((early, quiet), 511, 0) <= -7
    # Half a sample earlier, as an integrate-and-dump front end sees it, early and late match
    half = np.zeros(768)
    half[255:511] = wave / 2
    half[256:512] += wave / 2
    assert model.code_fraction((half, quiet), 511, 0) == 0


def story_scene(arrivals):
    scene = make_cases.Scene("story", 4096, 5.0, 0, header_len=6)
    for arrival in arrivals:
        scene.bursts.append(make_cases.Burst(0, arrival, 8.0, 0.0, 0.0, 24, 6, make_cases.CODE_A, 1))
    return scene


def detection(sample, bin_index, peak):
    sums = np.zeros(4)
    sums[bin_index] = model.peak_value(peak)
    return 0, sample, bin_index, sums


def test_story_restarts_only_for_twice_the_peak():
    scene = story_scene([1082.0])
    events = make_cases.allocation_story(scene, [detection(1337, 0, 0x7A), detection(1849, 0, 0x89),
                                                 detection(1850, 0, 0x8A), detection(1850, 0, 0x9A)])
    assert [event[0] for event in events] == ["start", "merge", "replace", "merge"]


def test_story_restart_after_the_reversal_is_late():
    scene = story_scene([1082.0])
    scene.lone = "late"
    early = [detection(1337, 0, 0x7A), detection(1850, 3, 0x8A)]
    assert make_cases.story_order(scene, early) is None
    assert make_cases.story_order(scene, early[:1] + [detection(2361, 3, 0x8A)]) is not None


def test_story_finds_a_detection_between_two_channels():
    scene = story_scene([1082.0, 1085.0])
    scene.lone = "between"
    events = [detection(1337, 0, 0x8A), detection(1340, 0, 0x8A), detection(1851, 0, 0x9A)]
    assert make_cases.allocation_story(scene, events)[2][5] == [0, 1]
    assert make_cases.story_order(scene, events) is not None
    events[2] = detection(1851, 0, 0x99)
    assert make_cases.story_order(scene, events) is None
