from dataclasses import dataclass

import numpy as np

# SIZES
SYMBOL_SAMPLES = 4960
WINDOW_SAMPLES = 8192
WINDOW_WORDS = 2048
CIR_TAPS = 1024
CHIP_SAMPLES = 10
CODE_CHIPS = 31
CHIP_SPACING = 160  # samples between code chips in a preamble symbol
BURST_SLOTS = 32
BURST_CHIPS = (128, 16, 2, 1)  # by rate code
PHASE_UNITS = 65536
DRIFT_UNITS = 65536
SYMBOL_CHIPS = SYMBOL_SAMPLES // CHIP_SAMPLES
REFERENCE_WORDS = SYMBOL_SAMPLES // 8  # middle of the correlated symbol, in words after the CIR's first word
ELAPSED_WORDS = 1 << 24  # the demodulator counts words from the reference modulo this

# Length 31 ternary preamble codes of IEEE Std 802.15.4-2020, clause 15 (HRP UWB PHY), SYNC field code table.
# Channels 5 and 9 use codes 3 and 4 at the 16 MHz mean pulse repetition frequency.
PREAMBLE_CODES = {
    3: "-+0++000-+-++00++0+00-0000-0+0-",
    4: "0000+-00-00-++++0+-+000+0-0++0-",
}


def code_values(index):
    return np.array([{"+": 1, "-": -1, "0": 0}[chip] for chip in PREAMBLE_CODES[index]], dtype=np.int64)


def code_registers(code):
    plus = sum(1 << j for j, value in enumerate(code) if value > 0)
    minus = sum(1 << j for j, value in enumerate(code) if value < 0)
    return plus, minus


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def l1(value):
    return abs(value.real) + abs(value.imag)


# TEMPLATE

def template_offsets(code):
    chips = np.flatnonzero(code)
    offsets = (chips[:, None] * CHIP_SPACING + np.arange(CHIP_SAMPLES)[None, :]).ravel()
    values = np.repeat(code[chips], CHIP_SAMPLES)
    return offsets, values


def template(code):
    values = np.zeros(SYMBOL_SAMPLES, dtype=np.int64)
    offsets, signs = template_offsets(code)
    values[offsets] = signs
    return values


# CIR

def circular_cir(capture, first_word, code, lanes, taps=CIR_TAPS):
    """CIR of the capture as the correlator bank computes it with the given lane count.

    Lane k of pass B / lanes correlates sum_m capture[(s0 + B + m) mod 8192] * t[(m - k) mod 4960].
    The template is zero from sample 4810 on and k < lanes <= 48, so (m - k) never wraps on a
    nonzero template value and the result does not depend on lanes for any capture.
    """
    offsets, values = template_offsets(code)
    tap = np.arange(taps)
    base = lanes * (tap // lanes)
    lag = tap - base
    m = (offsets[None, :] + lag[:, None]) % SYMBOL_SAMPLES
    index = (4 * first_word + base[:, None] + m) % WINDOW_SAMPLES
    total = (capture[index] * values[None, :]).sum(axis=1)
    return np.rint(total.real).astype(np.int64), np.rint(total.imag).astype(np.int64)


def circular_cir_full(capture, first_word, code, lanes, taps=CIR_TAPS):
    """Same correlation summed over every template sample, for checking the shortcut above."""
    shape = template(code)
    total = np.zeros(taps, dtype=complex)
    for tau in range(taps):
        base = lanes * (tau // lanes)
        k = tau - base
        m = np.arange(SYMBOL_SAMPLES)
        total[tau] = np.sum(capture[(4 * first_word + base + m) % WINDOW_SAMPLES] * shape[(m - k) % SYMBOL_SAMPLES])
    return np.rint(total.real).astype(np.int64), np.rint(total.imag).astype(np.int64)


def cir_words(cir_i, cir_q):
    return [((int(q) & 0xFFFFFFFF) << 32) | (int(i) & 0xFFFFFFFF) for i, q in zip(cir_i, cir_q)]


# FINGERS

@dataclass
class Finger:
    valid: int
    tap: int
    i: int
    q: int
    magnitude: int


def find_fingers(cir_i, cir_q, threshold):
    magnitude = np.abs(cir_i) + np.abs(cir_q)
    order = np.lexsort((np.arange(len(magnitude)), -magnitude))
    fingers = []
    for tap in order[:4]:
        if magnitude[tap] >= threshold:
            fingers.append(Finger(1, int(tap), int(cir_i[tap]), int(cir_q[tap]), int(magnitude[tap])))
    while len(fingers) < 4:
        fingers.append(Finger(0, 0, 0, 0, 0))
    return fingers


def finger_weights(fingers, shift):
    weights = []
    for finger in fingers:
        if finger.valid:
            weights.append(complex(saturate(finger.i >> shift, 8), saturate(finger.q >> shift, 8)))
    return weights


# SCRAMBLER AND SYMBOLS

def scrambler(seed, count):
    state = seed & 0x7FFF
    bits = np.zeros(count, dtype=np.int64)
    for n in range(count):
        out = ((state >> 13) ^ (state >> 14)) & 1
        bits[n] = out
        state = ((state << 1) & 0x7FFF) | out
    return bits


@dataclass
class SymbolLayout:
    burst_chips: np.ndarray  # Ncpb of each symbol
    first_chip: np.ndarray  # chip of the symbol's first slot, counted from the first PHR chip
    scrambler_index: np.ndarray  # n_k
    hop: np.ndarray
    scrambler_bits: np.ndarray

    def burst(self, k, half):
        ncpb = int(self.burst_chips[k])
        first = int(self.first_chip[k]) + (16 * half + int(self.hop[k])) * ncpb
        polarity = 1 - 2 * self.scrambler_bits[self.scrambler_index[k]:self.scrambler_index[k] + ncpb]
        return first + np.arange(ncpb), polarity

    @property
    def symbols(self):
        return len(self.burst_chips)

    @property
    def total_chips(self):
        return int(self.first_chip[-1] + BURST_SLOTS * self.burst_chips[-1])


def symbol_layout(phr_rate, payload_rate, phr_symbols, payload_symbols, seed):
    rates = [phr_rate] * phr_symbols + [payload_rate] * payload_symbols
    burst_chips = np.array([BURST_CHIPS[rate] for rate in rates], dtype=np.int64)
    scrambler_index = np.concatenate(([0], np.cumsum(burst_chips)[:-1]))
    first_chip = BURST_SLOTS * scrambler_index
    bits = scrambler(seed, int(scrambler_index[-1] + burst_chips[-1] + 3))
    hop = bits[scrambler_index] + 2 * bits[scrambler_index + 1] + 4 * bits[scrambler_index + 2]
    return SymbolLayout(burst_chips, first_chip, scrambler_index, hop, bits)


# DEMODULATION

def start_chips(start, reference_word):
    """Whole chips from the CIR's phase reference to the demodulation start sample.

    reference_word is the time stamp of capture word 0 plus CIR_START, in the stream's word count. The reference
    sample is the middle of the preamble symbol that the CIR correlated, 620 words on.
    """
    words = (start // 4 - reference_word - REFERENCE_WORDS) % ELAPSED_WORDS
    return (4 * words + start % 4) // CHIP_SAMPLES


def demodulation_metrics(stream, start, layout, fingers, weights, carrier_step, clock_drift,
                         phase_error=0.0, slip=np.rint, phase_hold=None, burst_phase=False, start_chip=0):
    """Metrics M_0 and M_1 of every symbol as floating point, before the shift and saturation.

    The weights carry the carrier phase of the CIR, so the phase at the start is the carrier turn over start_chip
    chips (start_chips above), and from there the weights turn with every chip. With burst_phase every chip of a
    burst takes the phase of the burst's middle, Ncpb / 2 chips after its first, as the specification's drift
    removal does (without its integer steps, see exact_soft_symbols). The chip grid slips where the drift, counted
    in each finger's own chips, rounds to the next sample. With phase_hold (in samples) they keep the phase of the
    start of each interval of that length instead, which shows what a demodulator that turns them more rarely
    decides.
    """
    taps = [finger.tap for finger in fingers if finger.valid]
    symbol = []
    half = []
    chip = []
    middle = []
    polarity = []
    for k in range(layout.symbols):
        for b in (0, 1):
            chips, signs = layout.burst(k, b)
            symbol.append(np.full(len(chips), k))
            half.append(np.full(len(chips), b))
            chip.append(chips)
            middle.append(np.full(len(chips), chips[0] + len(chips) / 2))
            polarity.append(signs)
    symbol = np.concatenate(symbol)
    half = np.concatenate(half)
    chip = np.concatenate(chip)
    middle = np.concatenate(middle)
    polarity = np.concatenate(polarity)

    offset = CHIP_SAMPLES * chip
    grid = slip(clock_drift * offset / (SYMBOL_SAMPLES * DRIFT_UNITS)).astype(np.int64)
    turned = CHIP_SAMPLES * middle if burst_phase else offset
    if phase_hold is not None:
        turned = phase_hold * (offset // phase_hold)
    theta = 2 * np.pi * carrier_step / PHASE_UNITS * (turned / SYMBOL_SAMPLES + start_chip / SYMBOL_CHIPS) + phase_error
    rotation = np.exp(-1j * theta)
    total = np.zeros(len(chip))
    for tap, weight in zip(taps, weights):
        samples = stream[start + offset + tap + grid]
        total += np.real(np.conj(weight) * rotation * samples)
    total *= polarity
    metrics = np.zeros((layout.symbols, 2))
    np.add.at(metrics, (symbol, half), total)
    return metrics


# EXACT DEMODULATION
# The soft values as the demodulator forms them: its chip grid, its integer burst sums and its rounded rotation.

DRIFT_PERIOD = SYMBOL_SAMPLES * DRIFT_UNITS
ANGLE_STEPS = 256
ROTATION_UNITS = 128
ROTATION_COSINE = np.rint(ROTATION_UNITS * np.cos(2 * np.pi * np.arange(ANGLE_STEPS) / ANGLE_STEPS)).astype(np.int64)
ROTATION_SINE = np.rint(ROTATION_UNITS * np.sin(2 * np.pi * np.arange(ANGLE_STEPS) / ANGLE_STEPS)).astype(np.int64)


def chip_step(carrier_step):
    """D in 2^-32 turn a chip, CARRIER_STEP x 2^12 / 31 as the sum of 2^7, 2^2, 2^-3, 2^-8 and 2^-13 times it,
    each term floored."""
    c = int(carrier_step)
    return (c << 7) + (c << 2) + (c >> 3) + (c >> 8) + (c >> 13)


def slip_cycles(clock_drift, cycles):
    """Cycles after the start word at which a grid slip is flagged, with its sign.

    The sum starts at 0 in the start word's cycle and adds 4 x CLOCK_DRIFT each cycle, in 2^-16 / 4960 sample. A sum
    above half a sample flags a slip in the next cycle, whose sum loses a whole sample, and one below minus half a
    sample flags a slip back.
    """
    step = 4 * int(clock_drift)
    flags = []
    if step == 0:
        return flags
    sign = 1 if step > 0 else -1
    k = 0
    while True:
        t = (k * DRIFT_PERIOD + DRIFT_PERIOD // 2) // abs(step) + 1
        if t + 1 > cycles:
            return flags
        flags.append((t + 1, sign))
        k += 1


def finger_offsets(delay, chips, flags):
    """Sample offset of every chip of one finger from the start word's first sample.

    Chip c is taken in cycle floor(offset / 4). A slip flagged in cycle u reaches the chips after the first chip
    taken after cycle u.
    """
    offsets = delay + CHIP_SAMPLES * np.arange(chips, dtype=np.int64)
    for cycle, sign in flags:
        first = int(np.searchsorted(offsets // 4, cycle, side="right"))
        offsets[first + 1:] += sign
    return offsets


def burst_angles(layout, carrier_step, start_chip):
    """Rotation angle of every burst in 1/256 turn."""
    step = chip_step(carrier_step)
    angles = np.zeros((layout.symbols, 2), dtype=np.int64)
    for k in range(layout.symbols):
        burst_step = step * int(layout.burst_chips[k])
        phase = (step * (start_chip + int(layout.first_chip[k])) + (1 << 23)) % (1 << 32)
        hop = int(layout.hop[k])
        for b in (0, 1):
            units = ((phase >> 16) + (burst_step >> 17) + b * (burst_step >> 12) + (hop & 1) * (burst_step >> 16)
                     + (hop >> 1 & 1) * (burst_step >> 15) + (hop >> 2 & 1) * (burst_step >> 14))
            angles[k, b] = (units % (1 << 16)) >> 8
    return angles


def exact_soft_symbols(stream, start, layout, fingers, weights, carrier_step, clock_drift, shift, start_chip):
    """Soft values and saturation count bit for bit, with stream indices from the start word's first sample.

    Returns the soft values, the saturation count and the largest burst sum component.
    """
    word_start = start - start % 4
    chips = layout.total_chips
    taps = [finger.tap for finger in fingers if finger.valid]
    last_cycle = (start % 4 + max(taps, default=0) + CHIP_SAMPLES * chips + chips) // 4 + 2
    flags = slip_cycles(clock_drift, last_cycle)
    sums = np.zeros((layout.symbols, 2), dtype=complex)
    for tap, weight in zip(taps, weights):
        offsets = finger_offsets(start % 4 + tap, chips, flags)
        for k in range(layout.symbols):
            for b in (0, 1):
                burst, signs = layout.burst(k, b)
                total = complex(np.sum(signs * stream[word_start + offsets[burst]]))
                sums[k, b] += np.conj(weight) * total
    real = np.rint(sums.real).astype(np.int64)
    imag = np.rint(sums.imag).astype(np.int64)
    angles = burst_angles(layout, carrier_step, start_chip)
    rotated = real * ROTATION_COSINE[angles] + imag * ROTATION_SINE[angles]
    floor = rotated >> (7 + shift)
    soft = np.clip(floor, -128, 127)
    saturations = int(np.count_nonzero(floor != soft))
    largest = int(max(np.max(np.abs(real)), np.max(np.abs(imag))))
    return soft, saturations, largest


def soft_symbols(metrics, shift):
    floor = np.floor(metrics / (1 << shift)).astype(np.int64)
    soft = np.clip(floor, -128, 127)
    saturations = int(np.count_nonzero(floor != soft))
    return soft, saturations


def decisions(soft):
    half = (np.abs(soft[:, 1]) > np.abs(soft[:, 0])).astype(np.int64)
    chosen = soft[np.arange(len(soft)), half]
    polarity = (chosen < 0).astype(np.int64)
    return half, polarity


# TRACKING AND PULSE

@dataclass
class Tracking:
    taps: list  # tau_0 .. tau_N
    early: np.ndarray
    prompt: np.ndarray
    late: np.ndarray
    margins: np.ndarray  # distance of each early-late difference from the threshold

    @property
    def position(self):
        return self.taps[-1]

    @property
    def moves(self):
        return sum(1 for a, b in zip(self.taps[:-1], self.taps[1:]) if a != b)


def track(stream, start, code, tap, symbols, threshold):
    offsets, values = template_offsets(code)
    taps = [tap]
    early, prompt, late, margins = [], [], [], []
    for k in range(symbols):
        base = start + SYMBOL_SAMPLES * k + taps[-1]
        sums = [complex(np.sum(stream[base + d + offsets] * values)) for d in (-1, 0, 1)]
        early.append(sums[0])
        prompt.append(sums[1])
        late.append(sums[2])
        e, p, l = l1(sums[0]), l1(sums[1]), l1(sums[2])
        difference = l - e
        margins.append(abs(abs(difference) - threshold))
        # Within the threshold, a symbol still moves toward the larger of |E| and |L| when that is above |P| and |P|
        # exceeds the smaller by less than half the threshold, since the three sums then form no peak
        if -difference > threshold or (difference < 0 and p < e and 2 * (p - l) < threshold):
            taps.append(taps[-1] - 1)
        elif difference > threshold or (difference > 0 and p < l and 2 * (p - e) < threshold):
            taps.append(taps[-1] + 1)
        else:
            taps.append(taps[-1])
    return Tracking(taps, np.array(early), np.array(prompt), np.array(late), np.array(margins))


def early_late_fraction(early, prompt, late):
    e, p, l = l1(early), l1(prompt), l1(late)
    denominator = 2 * (p - min(e, l))
    if denominator <= 0:
        return 0.5 if l > e else -0.5
    return float(np.clip((l - e) / denominator, -0.5, 0.5))


def settled_symbols(tracking):
    """Symbols whose decision kept the prompt tap. Their peak lies within the move threshold of the prompt, where the
    early-late fraction is not clipped, while a symbol that moves may still be catching up with the peak."""
    return [k for k in range(len(tracking.prompt)) if tracking.taps[k + 1] == tracking.taps[k]]


def shared_tap_sums(tracking):
    """Sum S[k] of every symbol k >= 1 at the tap of symbol k - 1's prompt: the prompt when the tap stayed, the early
    sum after a move up and the late sum after a move down. Each product S[k] conj(P[k - 1]) then compares one tap, so
    on a multipath channel no step of the channel phase between neighbouring taps enters the carrier."""
    sums = []
    for k in range(1, len(tracking.prompt)):
        move = tracking.taps[k] - tracking.taps[k - 1]
        if move == 0:
            sums.append(tracking.prompt[k])
        elif move == 1:
            sums.append(tracking.early[k])
        else:
            sums.append(tracking.late[k])
    return np.array(sums, dtype=complex)


def measure_drift(tracking):
    """CLOCK_DRIFT from the first to the last settled symbol, and the symbols it spans (0 when not measured)."""
    settled = settled_symbols(tracking)
    if len(settled) < 2:
        return 0.0, 0
    a, b = settled[0], settled[-1]
    first = tracking.taps[a] + early_late_fraction(tracking.early[a], tracking.prompt[a], tracking.late[a])
    last = tracking.taps[b] + early_late_fraction(tracking.early[b], tracking.prompt[b], tracking.late[b])
    return (last - first) / (b - a) * DRIFT_UNITS, b - a


def register_drift(clock_drift):
    """CLOCK_DRIFT as the register holds it, rounded and saturated to 24 bits."""
    return int(np.clip(np.round(clock_drift), -(1 << 23), (1 << 23) - 1))


def estimate_drift(tracking, correction, drift_override):
    """Drift that the demodulator uses, in DRIFT_UNITS a symbol: the measured CLOCK_DRIFT when DEMOD_CORRECTION[1] is
    1, DRIFT_OVERRIDE when it is 0."""
    if correction & 2:
        return register_drift(measure_drift(tracking)[0])
    return int(drift_override)


def carrier_terms(tracking):
    """Products a[k] = angle(S[k] conj(P[k - 1])) and slopes sigma[k] = angle(L[k] conj(E[k])) of the symbols k >= 1,
    in radians."""
    products = np.angle(shared_tap_sums(tracking) * np.conj(tracking.prompt[:-1]))
    slopes = np.angle(tracking.late[1:] * np.conj(tracking.early[1:]))
    return products, slopes


def estimate(tracking, correction, drift_override):
    """Carrier step, clock drift and the symbols that the drift spans. The carrier step is the mean of the N - 1
    products plus the drift per symbol times the channel phase slope at the tap, half of each slope angle, since the
    late and early sums lie two samples apart. The drift is the one the demodulator uses under DEMOD_CORRECTION[1]
    and DRIFT_OVERRIDE. The carrier step is 0 for one symbol."""
    clock_drift, span = measure_drift(tracking)
    carrier_step = 0.0
    if len(tracking.prompt) > 1:
        drift = estimate_drift(tracking, correction, drift_override)
        products, slopes = carrier_terms(tracking)
        total = np.sum(products) + drift / DRIFT_UNITS * np.sum(slopes) / 2
        carrier_step = float(total) / len(products) * PHASE_UNITS / (2 * np.pi)
        carrier_step = float(np.clip(carrier_step, -PHASE_UNITS // 2, PHASE_UNITS // 2 - 1))
    return carrier_step, clock_drift, span


@dataclass
class PulseResult:
    correlation: float
    uncorrected: float
    energy_signal: int
    energy_reference: int


def pulse_correlation(capture, start_word, tap, code, shape, carrier_step):
    shape = np.asarray(shape, dtype=float)
    cross = np.zeros(CODE_CHIPS, dtype=complex)
    energy_signal = 0
    for j in range(CODE_CHIPS):
        if code[j] == 0:
            continue
        index = (4 * start_word + tap + CHIP_SPACING * j + np.arange(CHIP_SAMPLES)) % WINDOW_SAMPLES
        samples = capture[index]
        cross[j] = code[j] * np.sum(samples * shape)
        energy_signal += int(np.sum(np.rint(samples.real) ** 2 + np.rint(samples.imag) ** 2))
    energy_reference = int(np.sum(code ** 2) * np.sum(shape ** 2))
    turn = np.exp(-1j * 2 * np.pi * carrier_step / PHASE_UNITS * np.arange(CODE_CHIPS) / CODE_CHIPS)
    scale = 32768 / np.sqrt(energy_signal * energy_reference)
    correlation = min(65535.0, abs(np.sum(cross * turn)) * scale)
    uncorrected = min(65535.0, abs(np.sum(cross)) * scale)
    return PulseResult(correlation, uncorrected, energy_signal, energy_reference)
