from dataclasses import dataclass

import numpy as np

from uwb_model import CHIP_SAMPLES, CODE_CHIPS, symbol_layout

SAMPLE_RATE = 4.992e9
SPREADING = 16
SYMBOL_CHIPS = CODE_CHIPS * SPREADING

# Channel centre frequencies of the HRP UWB PHY, IEEE Std 802.15.4-2020, clause 15
CARRIER_FREQUENCIES = {5: 6489.6e6, 9: 7987.2e6}

# Short SFD, in preamble symbols, of the same clause
SHORT_SFD = (0, 1, 0, -1, 1, 0, 0, -1)

# Reference pulse of the same clause: root raised cosine, roll-off 0.5, one chip (10 samples) per Tp
PULSE_ROLLOFF = 0.5
PULSE_REACH = 30  # samples either side of the centre


def pulse(offset):
    """Root raised cosine at offset samples from its centre, 1.0 at the centre."""
    t = np.asarray(offset, dtype=float) / CHIP_SAMPLES
    beta = PULSE_ROLLOFF
    peak = 1 - beta + 4 * beta / np.pi
    singular = np.abs(np.abs(t) - 1 / (4 * beta)) < 1e-9
    centre = np.abs(t) < 1e-12
    safe = np.where(singular | centre, 0.25, t)
    value = (np.sin(np.pi * safe * (1 - beta)) + 4 * beta * safe * np.cos(np.pi * safe * (1 + beta))) / (
        np.pi * safe * (1 - (4 * beta * safe) ** 2))
    edge = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta)) + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
    value = np.where(singular, edge, value)
    value = np.where(centre, peak, value)
    value = np.where(np.abs(offset) > PULSE_REACH, 0.0, value)
    return value / peak


def pulse_shape_registers(scale=100):
    """Ideal pulse for the pulse correlator, sampled over one chip window (centre at 4.5)."""
    shape = [int(np.rint(scale * pulse(m - 4.5))) for m in range(CHIP_SAMPLES)]
    words = []
    for group in (shape[0:4], shape[4:8], shape[8:10]):
        words.append(sum((value & 0xFF) << (8 * n) for n, value in enumerate(group)))
    return shape, words


def convolutional_code(bits):
    """Rate 1/2 systematic code of the HRP UWB PHY (g0 = 010, g1 = 101): position and polarity bits."""
    previous = 0
    before = 0
    position = np.zeros(len(bits), dtype=np.int64)
    polarity = np.zeros(len(bits), dtype=np.int64)
    for n, bit in enumerate(bits):
        position[n] = previous
        polarity[n] = bit ^ before
        before = previous
        previous = int(bit)
    return position, polarity


@dataclass
class Channel:
    delays: tuple  # samples after the first path
    gains: tuple  # complex sample value at the pulse peak


@dataclass
class Frame:
    code: np.ndarray
    start: float  # receiver sample where the window of preamble symbol 0, chip 0, starts
    preamble_symbols: int
    channel: Channel
    clock_error: float = 0.0  # transmitter clock relative to the receiver (positive: faster)
    carrier_offset: float = 0.0  # Hz
    carrier_phase: float = 0.0  # radians at receiver sample 0
    with_data: bool = False
    phr_rate: int = 1
    payload_rate: int = 2
    phr_symbols: int = 0
    payload_symbols: int = 0
    seed: int = 1
    bits: np.ndarray = None

    @property
    def data_chip(self):
        return (self.preamble_symbols + len(SHORT_SFD)) * SYMBOL_CHIPS

    def layout(self):
        return symbol_layout(self.phr_rate, self.payload_rate, self.phr_symbols, self.payload_symbols, self.seed)

    def symbols_sent(self):
        return convolutional_code(self.bits)

    def chip_time(self, chip):
        """Receiver sample of the centre of a chip's pulse, before the channel delay."""
        return self.start + (CHIP_SAMPLES * np.asarray(chip, dtype=float) + 4.5) / (1 + self.clock_error)

    def chips(self):
        chips = []
        values = []
        code_chips = np.flatnonzero(self.code)
        for symbol in range(self.preamble_symbols):
            chips.append(symbol * SYMBOL_CHIPS + SPREADING * code_chips)
            values.append(self.code[code_chips])
        if self.with_data:
            for n, sign in enumerate(SHORT_SFD):
                if sign:
                    chips.append((self.preamble_symbols + n) * SYMBOL_CHIPS + SPREADING * code_chips)
                    values.append(sign * self.code[code_chips])
            layout = self.layout()
            position, polarity = self.symbols_sent()
            for k in range(layout.symbols):
                burst, signs = layout.burst(k, int(position[k]))
                chips.append(self.data_chip + burst)
                values.append((1 - 2 * polarity[k]) * signs)
        return np.concatenate(chips), np.concatenate(values).astype(float)


def synthesize(frame, samples):
    """Received frame: pulses at the transmitter's chip times on the receiver's sample grid, so the
    chip clock error resamples the waveform exactly, then the channel paths and the carrier offset."""
    signal = np.zeros(samples, dtype=complex)
    reach = np.arange(-PULSE_REACH, PULSE_REACH + 2)
    chips, values = frame.chips()
    centres = frame.chip_time(chips)
    for delay, gain in zip(frame.channel.delays, frame.channel.gains):
        centre = centres + delay
        index = np.floor(centre).astype(np.int64)[:, None] + reach[None, :]
        shape = pulse(index - centre[:, None]) * values[:, None] * gain
        keep = (index >= 0) & (index < samples)
        np.add.at(signal, index[keep], shape[keep])
    n = np.arange(samples)
    signal *= np.exp(1j * (2 * np.pi * frame.carrier_offset * n / SAMPLE_RATE + frame.carrier_phase))
    return signal


def quantize(signal, noise, mask, rng):
    """Adds noise on the words that the stream carries and rounds to saturated 8-bit I and Q."""
    samples = np.where(np.repeat(mask, 4), signal, 0)
    active = np.repeat(mask, 4)
    count = int(np.count_nonzero(active))
    noisy = samples.copy()
    noisy[active] += rng.normal(0, noise, count) + 1j * rng.normal(0, noise, count)
    real = np.clip(np.rint(noisy.real), -128, 127)
    imag = np.clip(np.rint(noisy.imag), -128, 127)
    return real + 1j * imag


def pack_words(samples):
    real = samples.real.astype(np.int64).reshape(-1, 4) & 0xFF
    imag = samples.imag.astype(np.int64).reshape(-1, 4) & 0xFF
    lanes = (real | (imag << 8)).astype(np.uint64)
    shifts = np.array([0, 16, 32, 48], dtype=np.uint64)
    return np.bitwise_or.reduce(lanes << shifts[None, :], axis=1)


def write_stream(path, samples, mask):
    words = pack_words(samples)
    lines = []
    previous = -2
    for w in np.flatnonzero(mask):
        if w != previous + 1:
            lines.append(f"@{w:x}")
        lines.append(f"{int(words[w]):016x}")
        previous = w
    path.write_text("\n".join(lines) + "\n")
