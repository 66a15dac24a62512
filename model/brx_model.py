import numpy as np

# BURST FORMAT CONSTANTS
SAMPLE_RATE_HZ = 8.16e6
CHIPS_PER_PERIOD = 128
SAMPLES_PER_CHIP = 2
SAMPLES_PER_PERIOD = 256
SAMPLES_PER_SYMBOL = 4
BIN_SPACING_HZ = SAMPLE_RATE_HZ / 256
DOPPLER_LSB_HZ = SAMPLE_RATE_HZ / 65536
DEFAULT_CODE = 0xD6BAC1E8D6541720D7E1AEC41B7EEF0E
TAIL_BITS = 6
GENERATOR_FIRST = 0o171
GENERATOR_SECOND = 0o133
CRC_POLY = 0x1021

# LINK CONSTANTS
PACKET_START = 0xA5
REPORT_START = 0x5A
TYPE_WRITE = 0x01
TYPE_READ = 0x02
TYPE_BIST = 0x03
REPORT_NOTICE = 0x80
REPORT_BURST = 0x81
REPORT_STATUS = 0x82
REPORT_BIST = 0x83
MAX_PACKET_LEN = 17

# REGISTER MAP
REG_CODE = 0x00
REG_CODE_CTRL = 0x10
REG_THRESHOLD = 0x11
REG_INTEG_LEN = 0x12
REG_HEADER_LEN = 0x13
REG_PAYLOAD_LEN = 0x14
REG_SOFT_SHIFT = 0x15
REG_AGC = 0x16
REG_SEARCH = 0x17
REG_LOOP = 0x18
REG_ID = 0x20
REG_STATUS = 0x21
REG_BIST_FAIL0 = 0x22
REG_BIST_FAIL1 = 0x23
REG_OVERRUNS = 0x24
REG_CAND_FULL = 0x25
REG_CAND_EXPIRED = 0x26
REG_CAND_MERGED = 0x27
REG_BURSTS = 0x28
REG_PKT_ERRORS = 0x29
REG_CFG_REFUSED = 0x2A
REG_REPORTS_LOST = 0x2B
REG_CHANNELS_BUSY = 0x2C
REG_SAMPLE_NUMBER = 0x2D
REG_CHANNELS = 0x31

ID_VALUE = 0xB5


def register_reset_values():
    """Reset value of every address 0x00 to 0x3F; None where the value is a build figure."""
    values = [0] * 64
    for index, byte in enumerate(code_bytes(DEFAULT_CODE)):
        values[REG_CODE + index] = byte
    values[REG_THRESHOLD] = 0x60
    values[REG_INTEG_LEN] = 2
    values[REG_HEADER_LEN] = 6
    values[REG_PAYLOAD_LEN] = 96
    values[REG_SOFT_SHIFT] = 3
    values[REG_SEARCH] = 0x03
    values[REG_LOOP] = 0x64
    values[REG_ID] = ID_VALUE
    values[REG_CHANNELS] = None
    return values


# CODE
def code_chips(code=DEFAULT_CODE):
    """Chip k of the code as +1 (bit 0) or -1 (bit 1)."""
    return np.array([1 - 2 * ((code >> k) & 1) for k in range(CHIPS_PER_PERIOD)], dtype=np.int64)


def code_bytes(code=DEFAULT_CODE):
    """The 16 CODE register bytes, byte k bit i holding chip 8k + i."""
    return [(code >> (8 * k)) & 0xFF for k in range(16)]


# CRC-16/CCITT
def crc16_bits(bits, value=0xFFFF):
    for bit in bits:
        feedback = ((value >> 15) & 1) ^ (bit & 1)
        value = (value << 1) & 0xFFFF
        if feedback:
            value ^= CRC_POLY
    return value


def bytes_to_bits(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


def bits_to_bytes(bits):
    out = []
    for start in range(0, len(bits) - len(bits) % 8, 8):
        byte = 0
        for bit in bits[start:start + 8]:
            byte = (byte << 1) | (bit & 1)
        out.append(byte)
    return out


def crc16_bytes(data):
    return crc16_bits(bytes_to_bits(data))


def payload_bits(data_bytes):
    """Data bits followed by their CRC-16, most significant bit first."""
    bits = bytes_to_bits(data_bytes)
    crc = crc16_bits(bits)
    return bits + [(crc >> (15 - i)) & 1 for i in range(16)]


# CONVOLUTIONAL CODE
def parity(value):
    return bin(value).count("1") & 1


def branch_bits(state, bit):
    """Coded bits for input bit from a 6-bit state, the bit from generator 171 first."""
    register = (bit << 6) | state
    return parity(register & GENERATOR_FIRST), parity(register & GENERATOR_SECOND)


def encode(bits):
    """Rate-1/2, K = 7 encoder from the zero state; bits must already hold the tail."""
    state = 0
    coded = []
    for bit in bits:
        first, second = branch_bits(state, bit)
        coded += [first, second]
        state = (state >> 1) | (bit << 5)
    return coded


def coded_symbols(data_bytes):
    return encode(payload_bits(data_bytes) + [0] * TAIL_BITS)


# VITERBI DECODER
def viterbi(soft, modulo=True):
    """Bit-exact decoder of the specification on 4-bit soft symbols; returns the decoded bits with the tail.

    With modulo set, path metrics are 10-bit values compared modulo 1,024, as in the hardware.
    """
    steps = len(soft) // 2
    for value in soft:
        if value < -8 or value > 7:
            raise ValueError("soft symbol out of range")
    metric = [0] + [-128] * 63
    if modulo:
        metric = [value & 1023 for value in metric]
    decisions = []
    for step in range(steps):
        first = soft[2 * step]
        second = soft[2 * step + 1]
        new_metric = [0] * 64
        step_decisions = [0] * 64
        for state in range(64):
            bit = state >> 5
            sums = []
            for oldest in (0, 1):
                previous = ((state << 1) & 63) | oldest
                coded_first, coded_second = branch_bits(previous, bit)
                branch = (1 - 2 * coded_first) * first + (1 - 2 * coded_second) * second
                sums.append(metric[previous] + branch)
            if modulo:
                sums = [value & 1023 for value in sums]
                difference = (sums[1] - sums[0]) & 1023
                take_one = 0 < difference < 512
            else:
                take_one = sums[1] > sums[0]
            step_decisions[state] = 1 if take_one else 0
            new_metric[state] = sums[1] if take_one else sums[0]
        if not modulo:
            spread = max(new_metric) - min(new_metric)
            if spread >= 512:
                raise AssertionError("path metric spread reached 512")
        metric = new_metric
        decisions.append(step_decisions)
    state = 0
    bits = [0] * steps
    for step in range(steps - 1, -1, -1):
        bits[step] = state >> 5
        state = ((state << 1) & 63) | decisions[step][state]
    return bits


def viterbi_paths(rows):
    """The decoder of the specification on many bursts at once, one row of soft symbols each.

    Returns the state S_t on each final path and the margin of its decision, (sum through p_1) - (sum through
    p_0) in the hardware's halved units, so that 0 is a tie that p_0 wins. Metrics are exact integers.
    """
    soft = np.atleast_2d(np.asarray(rows, dtype=np.int64))
    count, length = soft.shape
    steps = length // 2
    states = np.arange(64)
    previous = [((states << 1) & 63) | oldest for oldest in (0, 1)]
    signs = []
    for oldest in (0, 1):
        pairs = [branch_bits(int(state_before), int(state >> 5)) for state_before, state in zip(previous[oldest], states)]
        signs.append(np.array([[1 - 2 * first, 1 - 2 * second] for first, second in pairs], dtype=np.int64))
    metric = np.full((count, 64), -128, dtype=np.int64)
    metric[:, 0] = 0
    decisions = np.zeros((steps, count, 64), dtype=np.int64)
    margins = np.zeros((steps, count, 64), dtype=np.int64)
    for step in range(steps):
        pair = soft[:, 2 * step:2 * step + 2]
        through_zero = metric[:, previous[0]] + pair @ signs[0].T
        through_one = metric[:, previous[1]] + pair @ signs[1].T
        difference = through_one - through_zero
        if np.any(difference % 2):
            raise AssertionError("odd difference of two sums")
        decisions[step] = difference > 0
        margins[step] = difference // 2
        metric = np.where(difference > 0, through_one, through_zero)
    rows_index = np.arange(count)
    state = np.zeros(count, dtype=np.int64)
    path = np.zeros((count, steps), dtype=np.int64)
    path_margins = np.zeros((count, steps), dtype=np.int64)
    for step in range(steps - 1, -1, -1):
        path[:, step] = state
        path_margins[:, step] = margins[step, rows_index, state]
        state = ((state << 1) & 63) | decisions[step, rows_index, state]
    return path, path_margins


def viterbi_margins(soft):
    """Decoded bits, final path states and decision margins of one burst (see viterbi_paths)."""
    path, margins = viterbi_paths([soft])
    states = [int(state) for state in path[0]]
    return [state >> 5 for state in states], states, [int(margin) for margin in margins[0]]


def saturated_soft(coded):
    """Soft symbols of a strong burst: every received coded 0 reads +7 and every coded 1 reads -8."""
    return [-8 if bit else 7 for bit in coded]


def decode_payload(soft, payload_len):
    """Decoded data bytes and the CRC verdict for one burst's soft symbols."""
    bits = viterbi(soft)[:payload_len]
    crc_ok = crc16_bits(bits) == 0
    return bits_to_bytes(bits[:payload_len - 16]), crc_ok


# BURST WAVEFORM
def burst_chip_values(code, header_len, coded):
    """Chip values (+1/-1) of a whole burst, header and data, as sent."""
    chips = code_chips(code)
    header = np.concatenate([chips * (-1 if period == header_len - 1 else 1) for period in range(header_len)])
    polarity = -1
    data = np.zeros(2 * len(coded), dtype=np.int64)
    for symbol, bit in enumerate(coded):
        if bit:
            polarity = -polarity
        data[2 * symbol] = chips[(2 * symbol) % CHIPS_PER_PERIOD] * polarity
        data[2 * symbol + 1] = chips[(2 * symbol + 1) % CHIPS_PER_PERIOD] * polarity
    return np.concatenate([header, data])


def burst_waveform(chip_values, arrival, doppler_hz, phase_deg, amplitude, sample_count):
    """Complex samples of one burst.

    Chip c occupies [arrival + 2c, arrival + 2c + 2) in sample time and each sample averages the
    signal over [n, n + 1), as an integrate-and-dump front end would. The carrier phase is taken at
    the sample instant n, with phase_deg at the arrival time.
    """
    samples = np.zeros(sample_count, dtype=np.complex128)
    first = max(0, int(np.floor(arrival)))
    last = min(sample_count, int(np.ceil(arrival + SAMPLES_PER_CHIP * len(chip_values))) + 1)
    if last <= first:
        return samples
    index = np.arange(first, last)
    offset = index - arrival
    chip = np.floor(offset / SAMPLES_PER_CHIP).astype(np.int64)
    share = np.clip(SAMPLES_PER_CHIP * (chip + 1) - offset, 0.0, 1.0)
    padded = np.concatenate([[0], chip_values, [0, 0]])
    value = share * padded[np.clip(chip + 1, 0, len(padded) - 1)]
    value += (1 - share) * padded[np.clip(chip + 2, 0, len(padded) - 1)]
    value[chip < -1] = 0
    angle = np.deg2rad(phase_deg) + 2 * np.pi * doppler_hz * (index - arrival) / SAMPLE_RATE_HZ
    samples[first:last] = amplitude * value * np.exp(1j * angle)
    return samples


def quantize_pins(samples):
    """6-bit two's complement I and Q at the pins, rounded and saturated."""
    i = np.clip(np.round(samples.real), -32, 31).astype(np.int64)
    q = np.clip(np.round(samples.imag), -32, 31).astype(np.int64)
    return i, q


def burst_last_sample(arrival, header_len, payload_len):
    """Number of the last sample that holds any part of the burst's last chip."""
    chips = CHIPS_PER_PERIOD * header_len + 2 * 2 * (payload_len + TAIL_BITS)
    end = arrival + SAMPLES_PER_CHIP * chips
    return int(np.ceil(end)) - 1


def doppler_field(doppler_hz):
    return int(round(doppler_hz / DOPPLER_LSB_HZ)) & 0xFFFF


# HOST LINK FRAMING
def frame(start, kind, payload):
    payload = list(payload)
    check = (kind + len(payload) + sum(payload)) & 0xFF
    return [start, kind, len(payload)] + payload + [check]


def packet(kind, payload):
    return frame(PACKET_START, kind, payload)


def report(kind, payload):
    return frame(REPORT_START, kind, payload)


def write_packet(address, values):
    return packet(TYPE_WRITE, [address] + list(values))


def read_packet(address, count):
    return packet(TYPE_READ, [address, count])


def bist_packet(self_test):
    return packet(TYPE_BIST, [1 if self_test else 0])


def burst_report(crc_ok, beam, bank, channel, arrival, doppler, peak, data_bytes):
    flags = (1 if crc_ok else 0) | (beam << 1) | (bank << 2)
    payload = [flags, channel]
    payload += [(arrival >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    payload += [(doppler >> 8) & 0xFF, doppler & 0xFF, peak, 8 * len(data_bytes)]
    return report(REPORT_BURST, payload + list(data_bytes))


def parse_reports(stream):
    """Split a report byte stream into (type, payload) pairs, raising on any framing fault."""
    reports = []
    position = 0
    while position < len(stream):
        if len(stream) - position < 4:
            raise ValueError("report cut short at byte %d" % position)
        if stream[position] != REPORT_START:
            raise ValueError("bad START 0x%02X at byte %d" % (stream[position], position))
        kind = stream[position + 1]
        length = stream[position + 2]
        end = position + 3 + length
        if end >= len(stream):
            raise ValueError("report cut short at byte %d" % position)
        payload = list(stream[position + 3:end])
        if (kind + length + sum(payload)) & 0xFF != stream[end]:
            raise ValueError("bad CHECK at byte %d" % end)
        reports.append((kind, payload))
        position = end + 1
    return reports


def peak_byte(value):
    """PEAK byte of a non-coherent sum: the smallest exponent that brings the sum below 16."""
    value = int(value)
    exponent = 0
    while value >> exponent >= 16:
        exponent += 1
    return (exponent << 4) | (value >> exponent)


def peak_value(peak):
    """Lower bound of the non-coherent sum that a PEAK byte stands for."""
    exponent = peak >> 4
    mantissa = peak & 15
    return mantissa << exponent if exponent else mantissa


# INPUT QUANTIZER
def agc_requantize(i, q, initial_step, hold_step=None):
    """AGC and 3-bit requantization of one beam; returns the odd levels and the step per sample."""
    count = len(i)
    step = initial_step if hold_step is None else hold_step
    steps = np.zeros(count, dtype=np.int64)
    levels = np.zeros(count, dtype=np.complex128)
    for block in range(0, count, 128):
        block_i = i[block:block + 128]
        block_q = q[block:block + 128]
        steps[block:block + 128] = step
        for values, scale in ((block_i, 1.0), (block_q, 1j)):
            magnitude = np.minimum(np.abs(values) // step, 3)
            level = (2 * magnitude + 1) * np.where(values < 0, -1, 1)
            levels[block:block + len(values)] += scale * level
        if hold_step is None and len(block_i) == 128:
            large = int(np.sum(np.abs(block_i) >= step) + np.sum(np.abs(block_q) >= step))
            if large > 160:
                step = min(step + 1, 31)
            elif large < 128:
                step = max(step - 1, 1)
    return levels, steps


# SEARCH
def matched_filter_powers(levels, code=DEFAULT_CODE, cleared=0j):
    """Bin powers P_b(n) of the matched filter, shape (samples, 4).

    Samples before the first read as cleared: zero by default, or 1 + 1j as the design's delay line reads after
    a reset.
    """
    chips = code_chips(code)
    count = len(levels)
    padded = np.concatenate([np.full(SAMPLES_PER_PERIOD - 1, cleared, dtype=np.complex128), levels])
    window = np.lib.stride_tricks.sliding_window_view(padded, SAMPLES_PER_PERIOD - 1)[:count]
    segments = np.zeros((count, 4), dtype=np.complex128)
    for segment in range(4):
        taps = np.zeros(SAMPLES_PER_PERIOD - 1, dtype=np.complex128)
        for k in range(32 * segment, 32 * segment + 32):
            taps[2 * k] = chips[k]
        # S_m(n) = sum_k c_k x(n - 255 + 2k)
        segments[:, segment] = window @ taps
    twiddle = np.array([[(-1j) ** (m * b) for b in range(4)] for m in range(4)])
    bins = segments @ twiddle
    return np.minimum(np.floor((bins.real ** 2 + bins.imag ** 2) / 64), 65535)


def noncoherent_sums(powers, start, integ_len):
    """Sums over one integration starting at sample start, shape (256, 4), indexed by code phase."""
    sums = np.zeros((SAMPLES_PER_PERIOD, 4))
    for period in range(integ_len):
        base = start + SAMPLES_PER_PERIOD * period
        sums = np.minimum(sums + powers[base:base + SAMPLES_PER_PERIOD], 65535)
    return sums


def detect(sums, floor, threshold):
    """Peaks of one integration: (phase, bin, sum) over floor x THRESHOLD/16 and not below neighbours."""
    peaks = []
    limit = floor * threshold / 16.0
    for phase in range(SAMPLES_PER_PERIOD):
        for bin_index in range(4):
            value = sums[phase, bin_index]
            if value <= limit:
                continue
            neighbours = [sums[phase, (bin_index + 1) % 4], sums[phase, (bin_index - 1) % 4]]
            if phase > 0:
                neighbours.append(sums[phase - 1, bin_index])
            if phase < SAMPLES_PER_PERIOD - 1:
                neighbours.append(sums[phase + 1, bin_index])
            if all(value >= other for other in neighbours):
                peaks.append((phase, bin_index, value))
    return peaks


def search(levels, integ_len, threshold, first_integration=0, code=DEFAULT_CODE, schedule=None):
    """Detections of one beam as (peak sample, bin, sum, floor ratio), integration by integration.

    schedule, if given, is a list of (start sample, integ_len) pairs replacing the regular boundaries.
    """
    powers = matched_filter_powers(levels, code)
    if schedule is None:
        length = SAMPLES_PER_PERIOD * integ_len
        schedule = [(start, integ_len) for start in range(first_integration, len(levels) - length + 1, length)]
    detections = []
    floor = None
    for start, length in schedule:
        if start + SAMPLES_PER_PERIOD * length > len(levels):
            break
        sums = noncoherent_sums(powers, start, length)
        if floor is not None and floor > 0:
            last_period = start + SAMPLES_PER_PERIOD * (length - 1)
            for phase, bin_index, value in detect(sums, floor, threshold):
                detections.append((last_period + phase, bin_index, value, value / floor))
        floor = sums.mean()
    return detections


def refine_bin(left, centre, right):
    """Doppler fraction of the refiner in bins, from the powers of the neighbouring bins."""
    denominator = 2.0 * (centre - min(left, right))
    return 0.0 if denominator <= 0 else (right - left) / denominator


def bin_fraction(centre, upper, lower):
    """Doppler fraction of the refiner in 1/16 bin, from the integer sums of bins b, b + 1 and b - 1."""
    centre, upper, lower = int(centre), int(upper), int(lower)
    divisor = centre - min(upper, lower)
    quotient = 0 if divisor == 0 else (8 * abs(upper - lower)) // divisor
    return -min(quotient, 8) if lower > upper else min(quotient, 7)


def code_fraction(pins, peak_sample, bin_index, code=DEFAULT_CODE):
    """Code-phase fraction of the refiner in 1/16 sample, from early and late correlations of the raw samples.

    Sample n - 256 + 2j meets chip j (early) and chip j - 1 (late), each turned by (-j)^(m b) for the segment m
    of its chip; chips outside 0 to 127 add nothing.
    """
    chips = code_chips(code)
    early = 0j
    late = 0j
    for j in range(129):
        sample = peak_sample - 256 + 2 * j
        value = complex(int(pins[0][sample]), int(pins[1][sample]))
        for chip, is_early in ((j, True), (j - 1, False)):
            if 0 <= chip < CHIPS_PER_PERIOD:
                term = value * chips[chip] * (-1j) ** ((chip // 32) * bin_index)
                if is_early:
                    early += term
                else:
                    late += term
    early_size = int(abs(early.real) + abs(early.imag))
    late_size = int(abs(late.real) + abs(late.imag))
    total = early_size + late_size
    quotient = 0 if total == 0 else (8 * abs(late_size - early_size)) // total
    return -min(quotient, 8) if early_size > late_size else min(quotient, 7)


def refined_frequency(bin_index, fraction):
    """Carrier frequency word that a channel starts with, 4,096 LSBs per bin."""
    return 4096 * [0, 1, 2, -1][bin_index] + 256 * fraction


def bin_powers(doppler_hz):
    """Relative bin powers of a noise-free tone after the four-segment DFT, in bin order 0 to 3."""
    segment_seconds = 64 / SAMPLE_RATE_HZ
    segment_phase = 2 * np.pi * doppler_hz * segment_seconds
    within = np.exp(1j * segment_phase * np.arange(64) / 64).mean()
    powers = []
    for bin_index in range(4):
        total = sum(np.exp(1j * m * (segment_phase - np.pi * bin_index / 2)) for m in range(4))
        powers.append(abs(total * within) ** 2)
    return powers


def refined_doppler_error(doppler_hz):
    """Error of the refiner's interpolated Doppler for a noise-free tone, in Hz."""
    powers = bin_powers(doppler_hz)
    best = int(np.argmax(powers))
    fraction = refine_bin(powers[(best - 1) % 4], powers[best], powers[(best + 1) % 4])
    signed_bin = [0, 1, 2, -1][best]
    estimate = (signed_bin + round(16 * fraction) / 16.0) * BIN_SPACING_HZ
    error = estimate - doppler_hz
    span = 4 * BIN_SPACING_HZ
    return (error + span / 2) % span - span / 2


# IDEAL RECEIVER
def ideal_soft_symbols(levels, arrival, doppler_hz, phase_deg, code, header_len, payload_len, scale):
    """Soft symbols from a receiver that knows the burst's timing and carrier exactly.

    Each data symbol's prompt sum takes the four samples from round(arrival); the soft symbol is
    Re(P_j conj(P_(j-1))) times scale, rounded and saturated to -8..7.
    """
    chips = code_chips(code)
    start = int(np.round(arrival))
    symbols = 2 * (payload_len + TAIL_BITS)
    index = np.arange(len(levels))
    angle = np.deg2rad(phase_deg) + 2 * np.pi * doppler_hz * (index - arrival) / SAMPLE_RATE_HZ
    rotated = levels * np.exp(-1j * angle)
    data_start = start + SAMPLES_PER_PERIOD * header_len

    def prompt(first_sample, first_chip):
        total = 0j
        for chip in range(2):
            value = chips[(first_chip + chip) % CHIPS_PER_PERIOD]
            base = first_sample + SAMPLES_PER_CHIP * chip
            total += value * (rotated[base] + rotated[base + 1])
        return total

    reference = prompt(data_start - SAMPLES_PER_SYMBOL, CHIPS_PER_PERIOD - 2)
    soft = []
    for symbol in range(symbols):
        current = prompt(data_start + SAMPLES_PER_SYMBOL * symbol, 2 * symbol)
        product = (current * np.conj(reference)).real * scale
        soft.append(int(np.clip(np.round(product), -8, 7)))
        reference = current
    return soft
