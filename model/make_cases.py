#!/usr/bin/env python3
import math
import textwrap
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import uwb_model as model
from frame_generator import (
    CARRIER_FREQUENCIES, SAMPLE_RATE, SHORT_SFD, SYMBOL_CHIPS, Channel, Frame, pulse, pulse_shape_registers,
    quantize, synthesize, write_stream)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# STREAM TIMING
LANES_MIN = 24
LANE_COUNTS = range(24, 49, 4)
CIR_CYCLES = 1245 * math.ceil(model.CIR_TAPS / LANES_MIN)
SEARCH_CYCLES = 300
TRACK_END_CYCLES = 640  # after the last tracked symbol and a quarter of the tap, estimator included
PULSE_CYCLES = 1626  # pulse operation after tracking
START_MARGIN = 100
TRACK_ALLOWANCE = 54000 + 400  # cycles from the end of the capture to the earliest tracking start
MOVE_OFFSET = 0.6  # peak offset in samples at which the early-late difference reaches the threshold
NEXT_FRAME_GUARD = 2000  # samples from the predicted peak of a next frame's first symbol to its capture
PRIOR_CAPTURE_DELAY = 64  # capture of the frame before a next frame, with a whole CIR
PRIOR_CIR_START = 120
PRIOR_LAG = 603.0  # beyond the later CIR's lags, so that its taps stay in the banks
BURST_MARGIN = 40  # samples kept either side of a burst's finger samples
FRAME_GAP = 6000  # words from the end of one demodulated frame to the first PHR chip of the next
STREAM_LIMIT = 1 << 18
STREAM_TARGET = 256000
FILE_LIMIT = 2 * 1024 * 1024

# REGISTER FIELDS
COMMAND_CAPTURE = 1
COMMAND_CIR = 2
COMMAND_SEARCH = 4
COMMAND_TRACK = 8
COMMAND_PULSE = 16
COMMAND_DEMODULATE = 32
COMMAND_DUMP = 64
COMMAND_ALL = (COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_TRACK | COMMAND_PULSE
               | COMMAND_DEMODULATE | COMMAND_DUMP)
DUMP_ALL = 0x1F

# TOLERANCES
FRACTION_ERROR = 2.0 ** -7  # sample, allowed per early-late fraction
CARRIER_TOLERANCE = 2  # 2*pi/65536 units
CORRELATION_TOLERANCE = 4  # of 32768
ROUNDING_MARGIN = 0.1  # unit, kept between a measured carrier step and a rounding edge where soft values are exact
PHASE_MARGIN_SAMPLES = 8 * 32 * 2 * 10  # carrier turn over this many samples is the weight phase margin
PHASE_ERROR_MIN = np.radians(10.0)
SLIPS = (np.rint, np.floor, np.ceil)
PREAMBLE_BEFORE_TRACK = 2
PREAMBLE_AFTER_TRACK = 1
RATE_NAMES = {0: "110 kb/s", 1: "850 kb/s", 2: "6.81 Mb/s", 3: "27.24 Mb/s"}


@dataclass
class DataFrame:
    """A further PHR and payload in the same stream, demodulated by its own command after the case's frame."""
    clock_ppm: float
    phr_rate: int
    payload_rate: int
    phr_symbols: int
    payload_symbols: int
    demod_seed: int
    demod_shift: int


@dataclass
class Case:
    name: str
    purpose: str
    seed: int
    channel: int
    code: int
    clock_ppm: float
    noise: float
    lags: tuple
    gains: tuple  # (magnitude in LSB at the pulse peak, phase in degrees)
    capture_delay: int
    cir_start: int
    pulse_start: int
    track_symbols: int
    phr_rate: int
    payload_rate: int
    phr_symbols: int
    payload_symbols: int
    demod_seed: int
    demod_shift: int
    correction: int
    dump_select: int
    command: int
    sparse_data: bool
    valid_fingers: int = 4
    weight_shift: int = None
    small_negative_drift: bool = False
    more_frames: tuple = ()
    cir_passes: int = 0  # CIR_START pass count, 0 for the whole CIR
    captured_frame: bool = False  # tracking and data in the captured frame, from the first symbol after the search
    residual_carrier: float = None  # carrier step in units a symbol apart from the chip clock error, None to follow it
    phase_margin: float = 0.0  # weight phase margin in degrees, 0 for the carrier turn over 5,120 samples
    peak_offset: float = None  # first path's place from tau_0 at the tracking start, None to plan it


CASE_LIST = [
    Case(
        name="workload",
        purpose="Normal frame with every operation and dump. The CIR has a strong path across the lag 96 pass "
                "boundary (a multiple of 24, 32 and 48), energy at lags that are not multiples of 4, a path at "
                "lag 12 and the strongest one at lag 1020 whose tail reaches past lag 1023. Tap 1020 is read last "
                "and is the first entry of its bank's list, which the merge reads first. Frequency error and "
                "corrections are zero, so the soft metrics and DEMOD_SATURATIONS are exact. The last tracked "
                "symbol repeats the first one's E, P and L samples, with a few edge samples of both changed by up "
                "to 3 LSB, so that CLOCK_DRIFT is a small negative value that rounds to 0. CIR_START asks for 63 "
                "passes, more than a whole CIR, which runs every pass.",
        seed=11, channel=9, code=3, clock_ppm=0.0, noise=4.0,
        lags=(12.0, 95.0, 517.3, 1020.0), gains=((48, 30), (36, -100), (20, 160), (56, 75)),
        capture_delay=64, cir_start=37, pulse_start=37, track_symbols=8,
        phr_rate=1, payload_rate=2, phr_symbols=4, payload_symbols=60, demod_seed=0x4A3B, demod_shift=9,
        correction=0, dump_select=DUMP_ALL, command=COMMAND_ALL, sparse_data=False, small_negative_drift=True,
        cir_passes=63),
    Case(
        name="drift20",
        purpose="20 ppm carrier and chip clock error on channel 9 (carrier 7987.2 MHz, transmitter fast), "
                "tracking over 16 symbols with one move, measured corrections for a 1,000-symbol 6.81 Mb/s "
                "payload behind an 850 kb/s PHR, and pulse figures at 20 ppm.",
        seed=23, channel=9, code=4, clock_ppm=20.0, noise=1.5,
        lags=(203.0, 231.5, 266.0), gains=((64, -40), (27, 50), (18, 170)),
        capture_delay=64, cir_start=120, pulse_start=120, track_symbols=16,
        phr_rate=1, payload_rate=2, phr_symbols=2, payload_symbols=1000, demod_seed=0x1D2C, demod_shift=10,
        correction=3, dump_select=DUMP_ALL, command=COMMAND_ALL, sparse_data=True),
    Case(
        name="fullscale",
        purpose="Full-scale, clipped samples with saturated finger weights and a small metric shift: three "
                "110 kb/s symbols (Ncpb 128) ahead of a 6.81 Mb/s payload, 1,043 symbols in all, so the soft "
                "symbols run past the first 1,024. The run has no tracking or pulse replay, so its tracking keys "
                "are placeholders and it has no pulse.txt.",
        seed=37, channel=5, code=4, clock_ppm=0.0, noise=2.0,
        lags=(300.0, 341.0, 377.5, 420.0), gains=((300, 45), (70, -135), (50, 100), (40, -20)),
        capture_delay=64, cir_start=200, pulse_start=200, track_symbols=0,
        phr_rate=0, payload_rate=2, phr_symbols=3, payload_symbols=1040, demod_seed=0x2F11, demod_shift=10,
        correction=0, dump_select=0x0F,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_DEMODULATE | COMMAND_DUMP,
        sparse_data=True, weight_shift=4),
    Case(
        name="phr_rate",
        purpose="6.81 Mb/s frame behind its 19-symbol 850 kb/s PHR, with -5 ppm carrier and chip clock error "
                "on channel 5 given through the override registers. The replay wraps round the capture window "
                "for lags from 583 on, and the search threshold leaves three valid fingers.",
        seed=41, channel=5, code=3, clock_ppm=-5.0, noise=4.0,
        lags=(140.0, 801.6), gains=((45, 110), (27, -20)),
        capture_delay=64, cir_start=700, pulse_start=700, track_symbols=4,
        phr_rate=1, payload_rate=2, phr_symbols=19, payload_symbols=200, demod_seed=0x0B75, demod_shift=10,
        correction=0, dump_select=DUMP_ALL, command=COMMAND_ALL, sparse_data=False, valid_fingers=3),
    Case(
        name="demod_frames",
        purpose="Four frames over one channel with strong paths at lags 100, 500 and 1010 on channel 5, so that fingers "
                "lie 400 and 910 samples apart, each frame demodulated by its own command after one CIR and search. "
                "Frames 0 and 1 carry 20 ppm carrier "
                "and chip clock error (129.8 kHz at 6489.6 MHz), given through the override registers: an 850 kb/s "
                "frame, where the carrier turns 48 degrees a symbol, and a 110 kb/s frame, where it turns 384 "
                "degrees a symbol and 12 degrees within one 128-chip burst. Frames 2 and 3 have no frequency error: "
                "a 6.81 Mb/s payload (640-sample symbols, 160 samples of guard after a "
                "burst) and a 27.24 Mb/s payload (Ncpb 1, 320-sample symbols), each behind an 850 kb/s PHR, so the "
                "late fingers take symbol n while the early ones are in the next half or symbol.",
        seed=53, channel=5, code=3, clock_ppm=20.0, noise=1.0,
        lags=(100.0, 500.0, 1010.0), gains=((60, 40), (56, -100), (58, 160)),
        capture_delay=64, cir_start=150, pulse_start=150, track_symbols=0,
        phr_rate=1, payload_rate=1, phr_symbols=19, payload_symbols=13, demod_seed=0x3A61, demod_shift=12,
        correction=0, dump_select=0x0B,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_DEMODULATE | COMMAND_DUMP,
        sparse_data=True,
        more_frames=(
            DataFrame(clock_ppm=20.0, phr_rate=0, payload_rate=0, phr_symbols=4, payload_symbols=4,
                      demod_seed=0x51C3, demod_shift=15),
            DataFrame(clock_ppm=0.0, phr_rate=1, payload_rate=2, phr_symbols=4, payload_symbols=100,
                      demod_seed=0x2D47, demod_shift=10),
            DataFrame(clock_ppm=0.0, phr_rate=1, payload_rate=3, phr_symbols=4, payload_symbols=160,
                      demod_seed=0x6B19, demod_shift=9),
        )),
    Case(
        name="carrier_phase",
        purpose="One transmitter's carrier, -12.5 ppm on channel 5 (-81.1 kHz), runs on with one phase from the "
                "preamble in the capture window to the PHR and payload, as from a real transmitter, and the "
                "demodulation start is the frame's time stamp. The carrier turns by 134 degrees between the CIR's "
                "reference and the start, so a demodulator that takes the CIR's phase as the phase at its start "
                "inverts every polarity decision, and one that carries the phase the wrong way is 92 degrees off "
                "(44 of 72 decisions wrong in the model). The carrier step is given through the override register.",
        seed=61, channel=5, code=4, clock_ppm=-12.5, noise=1.5,
        lags=(250.0, 262.0, 640.0), gains=((62, -70), (30, 20), (40, 135)),
        capture_delay=64, cir_start=100, pulse_start=100, track_symbols=0,
        phr_rate=1, payload_rate=2, phr_symbols=8, payload_symbols=64, demod_seed=0x5E27, demod_shift=10,
        correction=0, dump_select=0x0B,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_DEMODULATE | COMMAND_DUMP,
        sparse_data=True),
    Case(
        name="spread",
        purpose="Two paths of nearly equal strength 804 samples apart, so three fingers sit at lags 100 to 102 and "
                "one at lag 905, and a 27.24 Mb/s payload (Ncpb 1) behind a four-symbol 850 kb/s PHR. The late "
                "finger trails by about five bursts, so the combiner holds several bursts open at once. The run "
                "has no tracking or pulse replay, so its tracking keys are placeholders and it has no pulse.txt. "
                "There is no frequency error, so the soft metrics are exact.",
        seed=53, channel=5, code=3, clock_ppm=0.0, noise=2.0,
        lags=(101.0, 905.0), gains=((60, 20), (58, -70)),
        capture_delay=64, cir_start=300, pulse_start=300, track_symbols=0,
        phr_rate=1, payload_rate=3, phr_symbols=4, payload_symbols=120, demod_seed=0x3A51, demod_shift=9,
        correction=0, dump_select=0x0B,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_DEMODULATE | COMMAND_DUMP,
        sparse_data=False),
    Case(
        name="twopath30",
        purpose="Two paths, the second 5.5 samples after the first at 0.7 of its amplitude and turned by 90 degrees, "
                "with 30 ppm carrier and chip clock error on channel 9. One long preamble is tracked in the captured "
                "frame from the first symbol boundary after the 24-lane CIR and search, so the tracker catches up "
                "with the peak by one tap a symbol. Neighbouring taps differ in phase by the channel, so a product "
                "across a move would add that step to CARRIER_STEP, and the peak drifts along the channel's phase "
                "slope between the symbols of every product, which the slope term removes with the drift from "
                "DRIFT_OVERRIDE. The payload behind the 19-symbol 850 kb/s PHR is "
                "demodulated with the measured carrier and the drift from the override register, and soft.txt "
                "holds the exact soft values for that carrier. The second path reaches into the next chip of a "
                "6.81 Mb/s burst, which leaves about 50 degrees of weight phase margin, so the variants take 45 "
                "degrees instead of the carrier turn over 5,120 samples.",
        seed=71, channel=9, code=4, clock_ppm=30.0, noise=1.5,
        lags=(203.0, 208.5), gains=((60, -40), (42, 50)),
        capture_delay=64, cir_start=120, pulse_start=120, track_symbols=10,
        phr_rate=1, payload_rate=2, phr_symbols=19, payload_symbols=200, demod_seed=0x4C3D, demod_shift=10,
        correction=1, dump_select=0x1A, command=COMMAND_ALL, sparse_data=True,
        cir_passes=43, captured_frame=True, phase_margin=45.0),
    Case(
        name="twopath20",
        purpose="twopath30's channel at 20 ppm carrier and chip clock error, tracked over 10 symbols of the long "
                "preamble from the first symbol boundary after the CIR and search, and a 200-symbol 6.81 Mb/s payload "
                "behind the 19-symbol 850 kb/s PHR, demodulated with the measured carrier and the drift from the "
                "override register.",
        seed=74, channel=9, code=4, clock_ppm=20.0, noise=1.5,
        lags=(203.0, 208.5), gains=((60, -40), (42, 50)),
        capture_delay=64, cir_start=120, pulse_start=120, track_symbols=10,
        phr_rate=1, payload_rate=2, phr_symbols=19, payload_symbols=200, demod_seed=0x4C3D, demod_shift=10,
        correction=1, dump_select=0x02,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_TRACK | COMMAND_DEMODULATE | COMMAND_DUMP,
        sparse_data=True, captured_frame=True, phase_margin=45.0),
    Case(
        name="onepath20",
        purpose="One path with +20 ppm chip clock error and a residual carrier of -4,106 units a symbol set apart from "
                "it, as after a down-conversion with another reference. Tracking starts at the first symbol boundary "
                "after the whole CIR and search, so the tracker catches up 4.6 samples of drift and every tracked "
                "symbol but the last moves. Each product then pairs the earlier symbol's prompt with the early or "
                "late sum at the same tap. The 100-symbol 6.81 Mb/s payload behind the 19-symbol 850 kb/s PHR is "
                "demodulated with the measured carrier and the drift from the override register.",
        seed=80, channel=9, code=4, clock_ppm=20.0, noise=1.5, residual_carrier=-4106.0,
        lags=(203.45,), gains=((64, -40),),
        capture_delay=64, cir_start=120, pulse_start=120, track_symbols=5,
        phr_rate=1, payload_rate=2, phr_symbols=19, payload_symbols=100, demod_seed=0x36E5, demod_shift=10,
        correction=1, dump_select=0x02,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_TRACK | COMMAND_DEMODULATE | COMMAND_DUMP,
        sparse_data=True, captured_frame=True),
    Case(
        name="cancel14",
        purpose="Two paths, the second 2.8 samples after the first at 0.84 of its amplitude and turned by 172 degrees, "
                "so that it cancels the first path's tail, with +14 ppm chip clock error and a residual carrier of "
                "-4,238 units a symbol set apart from it. The host places the tracked frame so that at the tracking "
                "start the first path lies 2.9 samples before tau_0 and the peak of the two about 6 samples before it, "
                "within the pull-in. tau_0 then lies where the paths cancel: ``|P|`` is below ``|E|``, and the early-late "
                "difference is within the threshold. The tracker must move toward the peak rather than settle there. "
                "The 200-symbol 6.81 Mb/s payload behind the 19-symbol 850 kb/s PHR is demodulated with the measured "
                "carrier and the drift from the override register.",
        seed=5106, channel=9, code=4, clock_ppm=14.0, noise=1.5, residual_carrier=-4238.0,
        lags=(203.5, 206.3), gains=((64, -40), (53.76, 132)),
        capture_delay=64, cir_start=120, pulse_start=120, track_symbols=10,
        phr_rate=1, payload_rate=2, phr_symbols=19, payload_symbols=200, demod_seed=0x36E5, demod_shift=10,
        correction=1, dump_select=0x02,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_TRACK | COMMAND_DEMODULATE | COMMAND_DUMP,
        sparse_data=True, peak_offset=-2.9),
    Case(
        name="cancel24",
        purpose="Two paths, the second 3.4 samples after the first at 0.87 of its amplitude and turned by 169 degrees, "
                "with +24 ppm chip clock error and a residual carrier of 81 units a symbol set apart from it. Tracking "
                "starts at the first symbol boundary after the 24-lane CIR and search, where the drift since the "
                "capture has left finger 0 on a tap where the second path cancels the first: ``|P|`` is below ``|E|`` and "
                "``|L|``, a third of the peak, and the early-late difference is within the threshold. The tracker must "
                "move toward the peak rather than settle there. The 200-symbol 6.81 Mb/s payload behind the "
                "19-symbol 850 kb/s PHR is demodulated with the measured carrier and the drift from the override "
                "register.",
        seed=7494, channel=9, code=4, clock_ppm=24.0, noise=1.5, residual_carrier=81.0,
        lags=(203.25, 206.65), gains=((64, -40), (55.68, 129)),
        capture_delay=64, cir_start=120, pulse_start=120, track_symbols=10,
        phr_rate=1, payload_rate=2, phr_symbols=19, payload_symbols=200, demod_seed=0x4C3D, demod_shift=10,
        correction=1, dump_select=0x02,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_TRACK | COMMAND_DEMODULATE | COMMAND_DUMP,
        sparse_data=True, captured_frame=True),
]


# HELPERS

def weight_power_of(weights):
    return sum(abs(w) ** 2 for w in weights)


def window_sum(offset):
    return float(sum(pulse(i - 4.5 - offset) for i in range(model.CHIP_SAMPLES)))


def interval_mask(mask, first, last):
    first = max(0, int(first))
    last = min(len(mask), int(last))
    if last > first:
        mask[first:last] = True


def plan_track_offset(drift_per_symbol, symbols, limit):
    """Start offset of the peak from the prompt window so that no symbol comes near the move limit
    and the last symbol makes no move. Returns the offset and the number of moves."""
    best = None
    for start in np.arange(-0.5, 0.5001, 0.01):
        offset = start
        distance = []
        moves = []
        for k in range(symbols):
            distance.append(abs(abs(offset) - limit))
            move = 0
            if offset > limit:
                move = 1
            elif offset < -limit:
                move = -1
            moves.append(move)
            offset += drift_per_symbol - move
        if moves[-1] != 0:
            continue
        score = min(distance)
        if best is None or score > best[0]:
            best = (score, float(start), sum(1 for move in moves if move))
    return best[1], best[2]


def choose_track_threshold(stream, start, code, tap, symbols, nominal, moves):
    """Threshold near the nominal one that gives the planned moves, none after the last symbol,
    and the widest distance between any early-late difference and the threshold."""
    best = None
    for scale in np.arange(0.75, 1.2501, 0.01):
        threshold = int(round(nominal * scale))
        trial = model.track(stream, start, code, tap, symbols, threshold)
        if trial.moves != moves or trial.taps[-1] != trial.taps[-2]:
            continue
        score = float(np.min(trial.margins)) / threshold
        if best is None or score > best[0]:
            best = (score, threshold, trial)
    assert best is not None, "no tracking threshold gives the planned moves"
    return best[1], best[2]


def every_product_step(tracking):
    """Carrier step as the mean angle of the prompt products alone, across moves too, for comparison with the
    estimator."""
    steps = np.angle(tracking.prompt[1:] * np.conj(tracking.prompt[:-1]))
    return float(np.mean(steps)) * model.PHASE_UNITS / (2 * np.pi)


def drift_sensitivity(tracking, drift_tolerance):
    """Change of CARRIER_STEP in units when the drift of its slope term moves by drift_tolerance."""
    slopes = model.carrier_terms(tracking)[1]
    if not len(slopes):
        return 0.0
    return drift_tolerance / model.DRIFT_UNITS * abs(float(np.mean(slopes))) / 2 * model.PHASE_UNITS / (2 * np.pi)


def fixed_fraction(early, prompt, late):
    """Early-late fraction in 2^-16 sample as the estimator divides it: truncated, clipped to half a sample."""
    numerator = model.l1(late) - model.l1(early)
    denominator = model.l1(prompt) - min(model.l1(early), model.l1(late))
    if numerator == 0:
        return 0
    magnitude = min(32768, int(abs(numerator)) * 32768 // int(denominator)) if denominator > 0 else 32768
    return magnitude if numerator > 0 else -magnitude


def nudge_last_symbol(stream, start, code, tap, symbols, threshold, rng):
    """Stream with the last tracked symbol's E, P and L samples copied from the first symbol and a few samples
    of both changed by up to 3 LSB, so that the last fixed-point fraction is 1 to 3 units below the first and
    CLOCK_DRIFT is a negative value that rounds to 0. Changes go on real parts at the edges of chip windows,
    where they reach only some of E, P and L."""
    chips = np.flatnonzero(code)
    first_base = start + tap
    last_base = start + model.SYMBOL_SAMPLES * (symbols - 1) + tap
    copied = stream.copy()
    for chip in chips:
        window = model.CHIP_SPACING * chip + np.arange(-1, model.CHIP_SAMPLES + 1)
        copied[last_base + window] = stream[first_base + window]
    edges = [(j, edge) for j in range(4) for edge in (-1, 0, 9, 10)]
    for trial in range(20000):
        nudged = copied.copy()
        for base in (first_base, last_base):
            for j, edge in edges:
                if rng.random() < 0.3:
                    nudged[base + model.CHIP_SPACING * chips[j] + edge] += int(rng.integers(-3, 4))
        if np.any(np.abs(nudged.real) > 127):
            continue
        first = model.track(nudged, start, code, tap, 1, threshold)
        last = model.track(nudged, last_base - tap, code, tap, 1, threshold)
        difference = (fixed_fraction(last.early[0], last.prompt[0], last.late[0])
                      - fixed_fraction(first.early[0], first.prompt[0], first.late[0]))
        if -3 <= difference <= -1:
            return nudged, difference
    raise AssertionError("no sample change gives a small negative drift")


def phase_step(carrier):
    return carrier * model.SYMBOL_SAMPLES / SAMPLE_RATE * model.PHASE_UNITS


def first_wrapped_lag(first_word, code):
    """Smallest lag whose replay reads a nonzero template chip past the end of the capture window."""
    lags = [model.WINDOW_SAMPLES - 4 * first_word - model.CHIP_SPACING * j - (model.CHIP_SAMPLES - 1)
            for j in np.flatnonzero(code)]
    return max(0, min(lags))


def held_errors(stream, start, layout, fingers, weights, carrier, drift, shift, half, polarity, start_chip):
    """Wrong decisions when the weights turn only every eight symbols, once a symbol or never (one rate only)."""
    held = {}
    if carrier == 0 or len(set(layout.burst_chips)) != 1:
        return held
    symbol_samples = model.CHIP_SAMPLES * model.BURST_SLOTS * int(layout.burst_chips[0])
    for name, hold in (("every eight symbols", 8 * symbol_samples), ("every symbol", symbol_samples),
                       ("never", 1 << 40)):
        trial = model.demodulation_metrics(stream, start, layout, fingers, weights, carrier, drift, phase_hold=hold,
                                           start_chip=start_chip)
        trial_half, trial_pol = model.decisions(model.soft_symbols(trial, shift)[0])
        held[name] = int(np.count_nonzero((trial_half != half) | (trial_pol != polarity)))
    return held


def start_phase_errors(stream, start, layout, fingers, weights, carrier, drift, shift, half, polarity, start_chip):
    """Carrier turn from the CIR's reference to the start in degrees (-180 to 180), and the wrong decisions of a
    demodulator that takes the CIR's phase as the phase at its start."""
    turn = (carrier * start_chip / model.SYMBOL_CHIPS / model.PHASE_UNITS + 0.5) % 1.0 - 0.5
    trial = model.demodulation_metrics(stream, start, layout, fingers, weights, carrier, drift)
    trial_half, trial_pol = model.decisions(model.soft_symbols(trial, shift)[0])
    return 360 * turn, int(np.count_nonzero((trial_half != half) | (trial_pol != polarity)))


def further_frame(case, data, data_word, code, channel, path_offset, tap, carrier_phase, rng, samples, taps):
    """Signal and burst mask of a further frame whose first PHR chip reaches the strongest finger at data_word,
    on the carrier of the case's first frame, which runs on without a phase step."""
    error = data.clock_ppm * 1e-6
    carrier = error * CARRIER_FREQUENCIES[case.channel]
    preamble = 4
    data_chip = (preamble + len(SHORT_SFD)) * SYMBOL_CHIPS
    demod_real = 4 * data_word
    start = demod_real + tap - path_offset - (model.CHIP_SAMPLES * data_chip + 4.5) / (1 + error)
    total_symbols = data.phr_symbols + data.payload_symbols
    bits = np.concatenate((rng.integers(0, 2, total_symbols - 2), [0, 0])).astype(np.int64)
    frame = Frame(
        code=code, start=start, preamble_symbols=preamble, channel=channel, clock_error=error,
        carrier_offset=carrier, carrier_phase=carrier_phase, with_data=True,
        phr_rate=data.phr_rate, payload_rate=data.payload_rate, phr_symbols=data.phr_symbols,
        payload_symbols=data.payload_symbols, seed=data.demod_seed, bits=bits)
    layout = frame.layout()
    mask = np.zeros(STREAM_LIMIT, dtype=bool)
    for k in range(layout.symbols):
        for b in (0, 1):
            chips, _ = layout.burst(k, b)
            first = demod_real + model.CHIP_SAMPLES * chips[0] / (1 + error) + min(taps) - BURST_MARGIN
            last = demod_real + model.CHIP_SAMPLES * (chips[-1] + 1) / (1 + error) + max(taps) + BURST_MARGIN
            interval_mask(mask, first / 4, last / 4 + 1)
    end_word = int(math.ceil((demod_real + model.CHIP_SAMPLES * layout.total_chips / (1 + error) + max(taps)
                              + BURST_MARGIN) / 4.0))
    true_carrier = phase_step(carrier)
    true_drift = -model.SYMBOL_SAMPLES * error / (1 + error) * model.DRIFT_UNITS
    return dict(data=data, frame=frame, layout=layout, mask=mask, demod_start=demod_real, end_word=end_word,
                carrier=int(round(true_carrier)), drift=int(round(true_drift)))


def exact_soft_values(stream, start, layout, fingers, weights, carrier, drift, shift, start_chip, soft, saturations):
    """Soft values by the demodulator's rule. Without carrier and drift they are the floating-point model's."""
    exact, exact_saturations, largest = model.exact_soft_symbols(stream, start, layout, fingers, weights, carrier,
                                                                 drift, shift, start_chip)
    assert largest < (1 << 25), "26-bit burst sum overflow"
    if carrier == 0 and drift == 0:
        assert np.array_equal(exact, soft) and exact_saturations == saturations, "exact soft values"
    return exact, exact_saturations


# BUILD

def build(case):
    rng = np.random.default_rng(case.seed)
    code = model.code_values(case.code)
    error = case.clock_ppm * 1e-6
    carrier = error * CARRIER_FREQUENCIES[case.channel]
    if case.residual_carrier is not None:
        carrier = case.residual_carrier * SAMPLE_RATE / (model.SYMBOL_SAMPLES * model.PHASE_UNITS)
    lags = np.array(case.lags)
    gains = tuple(m * np.exp(1j * np.radians(p)) for m, p in case.gains)
    channel = Channel(tuple(lags - lags[0]), gains)
    capture_sample = 4 * case.capture_delay
    s0 = 4 * case.cir_start

    # FIRST FRAME AND CAPTURE
    stream_words = STREAM_LIMIT
    samples = 4 * stream_words
    lead = math.ceil((capture_sample + s0 + lags[0] + 400) / model.SYMBOL_SAMPLES)
    first_frame = Frame(
        code=code,
        start=capture_sample + s0 + lags[0] - lead * model.SYMBOL_SAMPLES / (1 + error),
        preamble_symbols=lead + 3,
        channel=channel, clock_error=error, carrier_offset=carrier,
        carrier_phase=float(rng.uniform(0, 2 * np.pi)))
    first_mask = np.zeros(stream_words, dtype=bool)
    interval_mask(first_mask, 0, case.capture_delay + model.WINDOW_WORDS + 64)
    stream = quantize(synthesize(first_frame, samples), case.noise, first_mask, rng)
    capture = stream[capture_sample:capture_sample + model.WINDOW_SAMPLES]

    # CIR AND FINGERS
    cir = {lanes: model.circular_cir(capture, case.cir_start, code, lanes) for lanes in LANE_COUNTS}
    cir_i, cir_q = cir[32]
    for lanes in LANE_COUNTS:
        assert np.array_equal(cir[lanes][0], cir_i) and np.array_equal(cir[lanes][1], cir_q), lanes
    for lanes in (24, 32, 48):
        full_i, full_q = model.circular_cir_full(capture, case.cir_start, code, lanes)
        assert np.array_equal(full_i, cir_i) and np.array_equal(full_q, cir_q), lanes
    magnitude = np.abs(cir_i) + np.abs(cir_q)
    ranked = np.sort(magnitude)[::-1]
    if case.valid_fingers == 4:
        threshold = int(ranked[0] // 4)
    else:
        threshold = int((ranked[case.valid_fingers - 1] + ranked[case.valid_fingers]) // 2)
    fingers = model.find_fingers(cir_i, cir_q, threshold)
    assert sum(f.valid for f in fingers) == case.valid_fingers
    largest = max(max(abs(f.i), abs(f.q)) for f in fingers if f.valid)
    weight_shift = case.weight_shift
    if weight_shift is None:
        weight_shift = max(0, math.ceil(math.log2((largest + 1) / 128)))
    weights = model.finger_weights(fingers, weight_shift)
    tap = fingers[0].tap
    strongest = int(np.argmin(np.abs(lags - tap)))

    peaks = []
    for lag in lags:
        centre = int(round(lag))
        near = np.arange(max(0, centre - 3), min(model.CIR_TAPS, centre + 4))
        peaks.append((float(lag), int(near[np.argmax(magnitude[near])])))

    # SECOND FRAME PLACEMENT
    drift_per_symbol = -model.SYMBOL_SAMPLES * error / (1 + error)
    earliest = model.WINDOW_WORDS + case.capture_delay + CIR_CYCLES + SEARCH_CYCLES + START_MARGIN
    track_limit = model.WINDOW_WORDS + case.capture_delay + TRACK_ALLOWANCE
    if case.captured_frame:
        # The second frame carries on the first one's symbols and carrier, so the two make one long preamble. Tracking
        # starts at the first symbol boundary of the CIR's timing after the earliest start.
        symbol_words = model.SYMBOL_SAMPLES // 4
        elapsed = math.ceil((track_limit + START_MARGIN - case.capture_delay - case.cir_start) / symbol_words)
        track_word = case.capture_delay + case.cir_start + elapsed * symbol_words
        track_offset = lags[strongest] - tap + elapsed * drift_per_symbol
        planned_moves = None
        preamble = PREAMBLE_BEFORE_TRACK + case.track_symbols + PREAMBLE_AFTER_TRACK
        second_start = first_frame.start + (lead + elapsed - PREAMBLE_BEFORE_TRACK) * model.SYMBOL_SAMPLES / (1 + error)
    elif case.track_symbols:
        track_word = int(math.ceil((track_limit + START_MARGIN) / 100.0) * 100)
        if case.peak_offset is None:
            track_offset, planned_moves = plan_track_offset(drift_per_symbol, case.track_symbols, MOVE_OFFSET)
        else:
            track_offset, planned_moves = case.peak_offset, None
        preamble = PREAMBLE_BEFORE_TRACK + case.track_symbols + PREAMBLE_AFTER_TRACK
        second_start = (4 * track_word + tap - (lags[strongest] - lags[0]) + track_offset
                        - PREAMBLE_BEFORE_TRACK * model.SYMBOL_SAMPLES / (1 + error))
    else:
        track_word = 0
        track_offset = 0.0
        preamble = 4
        data_word = max(earliest, track_limit + START_MARGIN)
        data_chip = (preamble + len(SHORT_SFD)) * SYMBOL_CHIPS
        second_start = (4 * data_word + tap - (lags[strongest] - lags[0])
                        - (model.CHIP_SAMPLES * data_chip + 4.5) / (1 + error))
    data_chip = (preamble + len(SHORT_SFD)) * SYMBOL_CHIPS
    path_offset = lags[strongest] - lags[0]
    demod_real = second_start + (model.CHIP_SAMPLES * data_chip + 4.5) / (1 + error) + path_offset - tap
    reference_word = case.capture_delay + case.cir_start

    total_symbols = case.phr_symbols + case.payload_symbols
    bits = np.concatenate((rng.integers(0, 2, total_symbols - 2), [0, 0])).astype(np.int64)
    second_frame = Frame(
        code=code, start=second_start, preamble_symbols=preamble, channel=channel, clock_error=error,
        carrier_offset=carrier, carrier_phase=first_frame.carrier_phase, with_data=True,
        phr_rate=case.phr_rate, payload_rate=case.payload_rate, phr_symbols=case.phr_symbols,
        payload_symbols=case.payload_symbols, seed=case.demod_seed, bits=bits)
    layout = second_frame.layout()
    position, polarity = second_frame.symbols_sent()

    # SECOND FRAME REGIONS
    taps = [f.tap for f in fingers if f.valid]
    reach = BURST_MARGIN
    end_sample = int(demod_real + model.CHIP_SAMPLES * layout.total_chips / (1 + error) + max(taps) + reach)
    stream_words = int(math.ceil(end_sample / 4.0)) + 64
    assert stream_words <= STREAM_LIMIT, stream_words
    second_mask = np.zeros(STREAM_LIMIT, dtype=bool)
    if case.track_symbols:
        interval_mask(second_mask, second_start / 4 - 32, demod_real / 4)
    if case.sparse_data:
        for k in range(layout.symbols):
            for b in (0, 1):
                chips, _ = layout.burst(k, b)
                first = demod_real + model.CHIP_SAMPLES * chips[0] / (1 + error) + min(taps) - reach
                last = demod_real + model.CHIP_SAMPLES * (chips[-1] + 1) / (1 + error) + max(taps) + reach
                interval_mask(second_mask, first / 4, last / 4 + 1)
    else:
        interval_mask(second_mask, demod_real / 4 - 32, stream_words)
    second_mask[stream_words:] = False
    assert not np.any(first_mask & second_mask)
    stream = stream + quantize(synthesize(second_frame, samples), case.noise, second_mask, rng)
    further = []
    for data in case.more_frames:
        extra = further_frame(case, data, stream_words + FRAME_GAP, code, channel, path_offset, tap,
                              first_frame.carrier_phase, rng, samples, taps)
        assert extra["end_word"] + 64 <= STREAM_LIMIT, extra["end_word"]
        assert not np.any(extra["mask"] & (first_mask | second_mask))
        stream = stream + quantize(synthesize(extra["frame"], samples), case.noise, extra["mask"], rng)
        second_mask |= extra["mask"]
        stream_words = extra["end_word"] + 64
        further.append(extra)
    second_mask[stream_words:] = False
    mask = (first_mask | second_mask)[:stream_words]
    stream = stream[:4 * stream_words]

    # TRACKING AND PULSE
    shape, shape_words = pulse_shape_registers()
    tracking = None
    track_threshold = 0
    carrier_step = 0.0
    clock_drift = 0.0
    drift_span = 0
    pulse_tap = tap
    if case.captured_frame or case.peak_offset is not None:
        # Threshold for the move offset on finger 0's pulse, as the host sets it from the CIR alone
        scale = fingers[0].magnitude / window_sum(lags[strongest] - tap)
        track_threshold = int(round(scale * (window_sum(MOVE_OFFSET - 1) - window_sum(MOVE_OFFSET + 1))))
        tracking = model.track(stream, 4 * track_word, code, tap, case.track_symbols, track_threshold)
    elif case.track_symbols:
        probe = model.track(stream, 4 * track_word, code, tap, 1, 1 << 30)
        scale = model.l1(probe.prompt[0]) / window_sum(track_offset)
        nominal = scale * (window_sum(MOVE_OFFSET - 1) - window_sum(MOVE_OFFSET + 1))
        track_threshold, tracking = choose_track_threshold(
            stream, 4 * track_word, code, tap, case.track_symbols, nominal, planned_moves)
        if case.small_negative_drift:
            assert tracking.moves == 0
            stream, drift_units = nudge_last_symbol(
                stream, 4 * track_word, code, tap, case.track_symbols, track_threshold, rng)
            tracking = model.track(stream, 4 * track_word, code, tap, case.track_symbols, track_threshold)
            assert tracking.moves == 0 and 2 * abs(drift_units) < case.track_symbols - 1
    true_drift = drift_per_symbol * model.DRIFT_UNITS
    drift_override = 0 if case.correction & 2 else int(round(true_drift))
    shared_tap_step = 0.0
    if tracking is not None:
        carrier_step, clock_drift, drift_span = model.estimate(tracking, case.correction, drift_override)
        shared_tap_step = model.estimate(tracking, 0, 0)[0]
        pulse_tap = tracking.position
        for k in model.settled_symbols(tracking):
            e, p, l = (model.l1(tracking.early[k]), model.l1(tracking.prompt[k]), model.l1(tracking.late[k]))
            assert p > min(e, l), "settled symbol with a negative fraction denominator"
    pulse_result = model.pulse_correlation(capture, case.pulse_start, pulse_tap, code, shape, carrier_step)

    # DEMODULATOR SETTINGS
    true_carrier = phase_step(carrier)
    measured_carrier = int(round(carrier_step))
    if case.correction == 3:
        demod_carrier = measured_carrier
        carrier_override = 0
    elif case.correction & 1:
        # Margins and variants are taken at the true carrier, and the measured carrier's errors are counted below
        demod_carrier = int(round(true_carrier))
        carrier_override = 0
    else:
        demod_carrier = int(round(true_carrier))
        carrier_override = demod_carrier
    demod_drift = model.register_drift(clock_drift) if case.correction & 2 else drift_override
    design_carrier = measured_carrier if case.correction & 1 else demod_carrier

    drift_tolerance = int(math.ceil(2 * FRACTION_ERROR * model.DRIFT_UNITS / max(1, drift_span)))
    sensitivity = 0.0
    if tracking is not None and case.correction & 2:
        # The estimator's slope term takes its own CLOCK_DRIFT, which may differ from the model's within the tolerance
        sensitivity = drift_sensitivity(tracking, drift_tolerance)
        assert sensitivity < CARRIER_TOLERANCE / 4, (case.name, sensitivity)
    carrier_spread = (-CARRIER_TOLERANCE, 0, CARRIER_TOLERANCE) if case.correction & 1 else (0,)
    drift_spread = (-drift_tolerance, 0, drift_tolerance) if case.correction & 2 else (0,)

    sent_half = position
    sent_polarity = polarity
    best = None
    for start in (int(math.floor(demod_real)), int(math.ceil(demod_real))):
        metrics = model.demodulation_metrics(stream, start, layout, fingers, weights, demod_carrier, demod_drift,
                                             start_chip=model.start_chips(start, reference_word))
        chosen = metrics[np.arange(layout.symbols), sent_half]
        other = metrics[np.arange(layout.symbols), 1 - sent_half]
        score = float(np.min((np.abs(chosen) - np.abs(other)) / np.abs(chosen)))
        if best is None or score > best[0]:
            best = (score, start, metrics)
    _, demod_start, metrics = best
    start_chip = model.start_chips(demod_start, reference_word)
    measured_errors = {}
    if case.correction == 1:
        trials = (
            ("the measured CARRIER_STEP (floating-point metrics)", measured_carrier),
            ("CARRIER_STEP without the slope term (floating-point metrics)", int(round(shared_tap_step))),
            ("the slope term at the measured CLOCK_DRIFT (floating-point metrics)",
             int(round(model.estimate(tracking, 3, 0)[0]))),
            ("CARRIER_STEP over the prompt products alone (floating-point metrics)",
             int(round(every_product_step(tracking)))))
        for name, step in trials:
            trial = model.demodulation_metrics(stream, demod_start, layout, fingers, weights, step, demod_drift,
                                               start_chip=start_chip)
            trial_half, trial_pol = model.decisions(model.soft_symbols(trial, case.demod_shift)[0])
            measured_errors[name] = int(np.count_nonzero((trial_half != sent_half) | (trial_pol != sent_polarity)))
    soft, saturations = model.soft_symbols(metrics, case.demod_shift)
    half, pol = model.decisions(soft)
    assert np.array_equal(half, sent_half) and np.array_equal(pol, sent_polarity), "nominal decisions"
    decided_half = sent_half
    decided_polarity = sent_polarity
    design_metrics = metrics

    # EXACT SOFT VALUES
    # A measured CLOCK_DRIFT is known only within its tolerance, but the overrides and a measured CARRIER_STEP are
    # integers that the model gives exactly, so soft.txt then holds what the demodulator must produce with them.
    # Expected decisions are always the transmitted ones, so soft values go into soft.txt only where they decide them.
    exact_soft = not (case.correction & 2)
    if exact_soft:
        if design_carrier != demod_carrier:
            design_metrics = model.demodulation_metrics(stream, demod_start, layout, fingers, weights, design_carrier,
                                                        demod_drift, start_chip=start_chip)
            soft, saturations = model.soft_symbols(design_metrics, case.demod_shift)
        soft, saturations = exact_soft_values(stream, demod_start, layout, fingers, weights, design_carrier,
                                              demod_drift, case.demod_shift, start_chip, soft, saturations)
        exact_half, exact_polarity = model.decisions(soft)
        wrong = int(np.count_nonzero((exact_half != sent_half) | (exact_polarity != sent_polarity)))
        if case.correction & 1:
            measured_errors = {"the measured CARRIER_STEP (exact soft values)": wrong, **measured_errors}
            assert abs(carrier_step - design_carrier) <= 0.5 - ROUNDING_MARGIN, "CARRIER_STEP near a rounding edge"
        assert wrong == 0, "exact decisions"
    burst_metrics = model.demodulation_metrics(stream, demod_start, layout, fingers, weights, demod_carrier,
                                               demod_drift, burst_phase=True, start_chip=start_chip)
    half, pol = model.decisions(model.soft_symbols(burst_metrics, case.demod_shift)[0])
    assert np.array_equal(half, sent_half) and np.array_equal(pol, sent_polarity), "decisions with burst phase"
    assert np.max(np.abs(metrics)) < (1 << 25), "26-bit metric overflow"

    worst_soft = None
    variants = 0
    phase_bound = max(PHASE_ERROR_MIN, abs(demod_carrier) * 2 * np.pi / model.PHASE_UNITS
                      * PHASE_MARGIN_SAMPLES / model.SYMBOL_SAMPLES)
    if case.phase_margin:
        phase_bound = np.radians(case.phase_margin)
    for phase_error in (-phase_bound, 0.0, phase_bound):
        for slip in SLIPS:
            for carrier_delta in carrier_spread:
                for drift_delta in drift_spread:
                    trial = model.demodulation_metrics(
                        stream, demod_start, layout, fingers, weights, demod_carrier + carrier_delta,
                        demod_drift + drift_delta, phase_error, slip, start_chip=start_chip)
                    trial_soft, _ = model.soft_symbols(trial, case.demod_shift)
                    trial_half, trial_pol = model.decisions(trial_soft)
                    assert np.array_equal(trial_half, sent_half) and np.array_equal(trial_pol, sent_polarity), (
                        case.name, phase_error, slip, carrier_delta, drift_delta)
                    chosen = np.abs(trial_soft[np.arange(layout.symbols), sent_half])
                    other = np.abs(trial_soft[np.arange(layout.symbols), 1 - sent_half])
                    gap = int(np.min(chosen - other))
                    worst_soft = gap if worst_soft is None else min(worst_soft, gap)
                    variants += 1

    weight_power = sum(abs(w) ** 2 for w in weights)
    sigma = case.noise * np.sqrt(layout.burst_chips * weight_power)
    chosen = metrics[np.arange(layout.symbols), sent_half]
    other = metrics[np.arange(layout.symbols), 1 - sent_half]
    position_margin = float(np.min((np.abs(chosen) - np.abs(other)) / sigma))
    polarity_margin = float(np.min(np.abs(chosen) / sigma))
    near_limit = int(np.count_nonzero(np.abs(np.abs(design_metrics) / (1 << case.demod_shift) - 128) < 12.8))

    single_rate = {}
    if case.phr_rate != case.payload_rate:
        for rate in (case.phr_rate, case.payload_rate):
            wrong_layout = model.symbol_layout(rate, rate, case.phr_symbols, case.payload_symbols, case.demod_seed)
            padded = np.concatenate((stream, np.zeros(model.CHIP_SAMPLES * wrong_layout.total_chips)))
            wrong = model.demodulation_metrics(padded, demod_start, wrong_layout, fingers, weights,
                                               demod_carrier, demod_drift, start_chip=start_chip)
            wrong_half, wrong_pol = model.decisions(model.soft_symbols(wrong, case.demod_shift)[0])
            errors = int(np.count_nonzero((wrong_half != sent_half) | (wrong_pol != sent_polarity)))
            single_rate[RATE_NAMES[rate]] = errors

    # WEIGHTS TURNED MORE RARELY
    held = held_errors(stream, demod_start, layout, fingers, weights, demod_carrier, demod_drift, case.demod_shift,
                       sent_half, sent_polarity, start_chip)
    start_turn, unturned = start_phase_errors(stream, demod_start, layout, fingers, weights, demod_carrier,
                                              demod_drift, case.demod_shift, sent_half, sent_polarity, start_chip)

    # FURTHER FRAMES
    for extra in further:
        data = extra["data"]
        position, polarity = extra["frame"].symbols_sent()
        extra_chip = model.start_chips(extra["demod_start"], reference_word)
        extra_metrics = model.demodulation_metrics(stream, extra["demod_start"], extra["layout"], fingers, weights,
                                                   extra["carrier"], extra["drift"], start_chip=extra_chip)
        extra_soft, extra_saturations = model.soft_symbols(extra_metrics, data.demod_shift)
        extra_half, extra_pol = model.decisions(extra_soft)
        assert np.array_equal(extra_half, position) and np.array_equal(extra_pol, polarity), "further frame decisions"
        if not case.correction:
            extra_soft, extra_saturations = exact_soft_values(
                stream, extra["demod_start"], extra["layout"], fingers, weights, extra["carrier"], extra["drift"],
                data.demod_shift, extra_chip, extra_soft, extra_saturations)
            extra_half, extra_pol = model.decisions(extra_soft)
            assert np.array_equal(extra_half, position) and np.array_equal(extra_pol, polarity), "exact decisions"
        burst_metrics = model.demodulation_metrics(stream, extra["demod_start"], extra["layout"], fingers, weights,
                                                   extra["carrier"], extra["drift"], burst_phase=True,
                                                   start_chip=extra_chip)
        burst_half, burst_pol = model.decisions(model.soft_symbols(burst_metrics, data.demod_shift)[0])
        assert np.array_equal(burst_half, position) and np.array_equal(burst_pol, polarity), "burst phase decisions"
        assert np.max(np.abs(extra_metrics)) < (1 << 25), "26-bit metric overflow"
        sigma = case.noise * np.sqrt(extra["layout"].burst_chips * weight_power_of(weights))
        chosen = extra_metrics[np.arange(extra["layout"].symbols), position]
        other = extra_metrics[np.arange(extra["layout"].symbols), 1 - position]
        extra.update(
            half=position, polarity=polarity, soft=extra_soft, saturations=extra_saturations,
            exact_soft=not case.correction,
            largest=int(np.max(np.abs(extra_metrics))),
            position_margin=float(np.min((np.abs(chosen) - np.abs(other)) / sigma)),
            polarity_margin=float(np.min(np.abs(chosen) / sigma)),
            held=held_errors(stream, extra["demod_start"], extra["layout"], fingers, weights, extra["carrier"],
                             extra["drift"], data.demod_shift, position, polarity, extra_chip),
            demod_word=extra["demod_start"] // 4, demod_sample=extra["demod_start"] % 4)
        extra["spread"] = max(taps) - min(taps)
        extra["start_turn"], extra["unturned"] = start_phase_errors(
            stream, extra["demod_start"], extra["layout"], fingers, weights, extra["carrier"], extra["drift"],
            data.demod_shift, position, polarity, extra_chip)

    # TIMING CHECKS
    demod_word = demod_start // 4
    demod_sample = demod_start % 4
    if case.track_symbols:
        assert track_word >= track_limit
        track_end = track_word + model.SYMBOL_SAMPLES // 4 * case.track_symbols + pulse_tap // 4 + TRACK_END_CYCLES
        assert demod_word >= track_end + PULSE_CYCLES + START_MARGIN, (demod_word, track_end)
    assert demod_word >= earliest
    wrapped_lag = first_wrapped_lag(case.cir_start, code)
    pulse_end = 4 * case.pulse_start + pulse_tap + model.CHIP_SPACING * (model.CODE_CHIPS - 1) + model.CHIP_SAMPLES
    assert pulse_end <= model.WINDOW_SAMPLES, "pulse window wraps"

    # R9 AND R14 FIGURES
    overflow_i, overflow_q = model.circular_cir(capture, case.cir_start, code, 48, taps=1056)
    overwrite = int(np.max(np.abs(overflow_i[1024:] - cir_i[:32]) + np.abs(overflow_q[1024:] - cir_q[:32])))

    demod_frame = (case.phr_rate | (case.payload_rate << 2) | (case.phr_symbols << 4)
                   | (case.payload_symbols << 16))
    plus, minus = model.code_registers(code)
    params = {
        "lanes_min": LANES_MIN,
        "stream_words": stream_words,
        "capture_delay": case.capture_delay,
        "code_plus": plus,
        "code_minus": minus,
        "cir_start": case.cir_start,
        "cir_passes": case.cir_passes,
        "search_threshold": threshold,
        "weight_shift": weight_shift,
        "track_word": track_word,
        "track_symbols": case.track_symbols if case.track_symbols else 2,
        "track_threshold": track_threshold,
        "pulse_shape0": shape_words[0],
        "pulse_shape1": shape_words[1],
        "pulse_shape2": shape_words[2],
        "pulse_start": case.pulse_start,
        "demod_word": demod_word,
        "demod_sample": demod_sample,
        "demod_frame": demod_frame,
        "demod_seed": case.demod_seed,
        "demod_shift": case.demod_shift,
        "demod_correction": case.correction,
        "carrier_override": carrier_override & 0xFFFF,
        "drift_override": drift_override & 0xFFFFFFFF,
        "dump_select": case.dump_select,
        "command": case.command,
    }
    if further:
        params["frames"] = 1 + len(further)
    for index, extra in enumerate(further, 1):
        data = extra["data"]
        params[f"demod_word{index}"] = extra["demod_word"]
        params[f"demod_sample{index}"] = extra["demod_sample"]
        params[f"demod_frame{index}"] = (data.phr_rate | (data.payload_rate << 2) | (data.phr_symbols << 4)
                                         | (data.payload_symbols << 16))
        params[f"demod_seed{index}"] = data.demod_seed
        params[f"demod_shift{index}"] = data.demod_shift
        params[f"carrier_override{index}"] = extra["carrier"] & 0xFFFF
        params[f"drift_override{index}"] = extra["drift"] & 0xFFFFFFFF

    if abs(true_carrier) > 5000 and tracking is not None:
        assert 2 * CORRELATION_TOLERANCE < abs(pulse_result.correlation - pulse_result.uncorrected)

    pulse_lines = None
    if tracking is not None:
        pulse_lines = [
            ("carrier_step", int(round(carrier_step)), CARRIER_TOLERANCE),
            ("clock_drift", int(round(clock_drift)), drift_tolerance),
            ("pulse_correlation", int(round(pulse_result.correlation)), CORRELATION_TOLERANCE),
            ("track_position", tracking.position, 0),
            ("drift_span", drift_span, 0),
        ]
        if not case.command & COMMAND_PULSE:
            pulse_lines = [line for line in pulse_lines if line[0] != "pulse_correlation"]

    return dict(
        case=case, stream=stream, mask=mask, stream_words=stream_words, params=params,
        cir=(cir_i, cir_q), fingers=fingers, weights=weights, weight_shift=weight_shift, threshold=threshold,
        half=decided_half, polarity=decided_polarity, soft=soft, exact_soft=exact_soft, saturations=saturations,
        near_limit=near_limit, metrics=metrics, design_metrics=design_metrics,
        position_margin=position_margin, polarity_margin=polarity_margin,
        worst_soft=worst_soft, variants=variants, phase_bound=phase_bound, single_rate=single_rate, tracking=tracking,
        track_offset=track_offset, carrier_step=carrier_step, shared_tap_step=shared_tap_step, clock_drift=clock_drift,
        true_carrier=true_carrier, true_drift=true_drift, pulse=pulse_result, pulse_tap=pulse_tap,
        pulse_lines=pulse_lines, drift_tolerance=drift_tolerance, peaks=peaks, overwrite=overwrite,
        held=held, start_turn=start_turn, unturned=unturned, reference_word=reference_word, further=further,
        measured_errors=measured_errors, sensitivity=sensitivity,
        layout=layout, demod_carrier=demod_carrier, demod_drift=demod_drift, demod_start=demod_start,
        wrapped_lag=wrapped_lag, track_word=track_word, track_threshold=track_threshold)


# TRACKING CASES
# These runs end with tracking, so their frames carry only preamble. The tracked symbols belong either to the captured
# frame, after the 24-lane CIR and search as in a long preamble, or to a next frame that the host places by time stamp.

@dataclass
class TrackCase:
    name: str
    purpose: str
    seed: int
    channel: int
    code: int
    clock_ppm: float
    noise: float
    lag: float
    gain: tuple  # (magnitude in LSB at the pulse peak, phase in degrees)
    capture_delay: int
    cir_start: int
    track_symbols: int
    frame_symbols: int = 0  # preamble symbols of each frame, 0 for one frame that runs through tracking
    next_frame_offset: float = 0.0  # samples by which the next frame's peak misses its predicted place
    cir_passes: int = 0  # CIR passes, 0 for the whole CIR


TRACK_CASE_LIST = [
    TrackCase(
        name="settle20",
        purpose="20 ppm carrier and chip clock error on channel 9 with one long preamble, tracked in the captured frame "
                "from the first symbol boundary after the 24-lane CIR and search. The peak has moved about 4.6 samples "
                "from finger 0 since the capture, so the tracker catches up by one sample a symbol before it follows "
                "the drift. CLOCK_DRIFT is checked against the clock error itself.",
        seed=53, channel=9, code=4, clock_ppm=20.0, noise=1.5, lag=203.0, gain=(64, -40),
        capture_delay=64, cir_start=120, track_symbols=30),
    TrackCase(
        name="nextframe20",
        purpose="Frames with 16-symbol preambles at 20 ppm carrier and chip clock error on channel 9. A whole CIR on "
                "one frame leaves its taps in the banks (peak at lag 603). The next frame comes 100 samples before its "
                "predicted place (20 ppm over a 1 ms frame interval). It is captured at a time stamp with the "
                "predicted peak at lag 120 of a 10-pass CIR, the search finds the peak near lag 20, and tracking "
                "starts there for the 3 symbols that are left. CLOCK_DRIFT over one symbol has no meaning, so its "
                "tolerance is wide, and the run checks the fingers, TRACK_POSITION and CARRIER_STEP.",
        seed=59, channel=9, code=4, clock_ppm=20.0, noise=1.5, lag=203.0, gain=(64, -40),
        capture_delay=57000, cir_start=0, track_symbols=3, frame_symbols=16, next_frame_offset=-100.0, cir_passes=10),
]


def fraction_error_range(limit):
    """Smallest and largest noise-free early-late fraction less the true peak offset, for offsets up to limit."""
    errors = []
    for offset in np.linspace(-limit, limit, 401):
        early, prompt, late = window_sum(offset + 1), window_sum(offset), window_sum(offset - 1)
        fraction = float(np.clip((late - early) / (2 * (prompt - min(early, late))), -0.5, 0.5))
        errors.append(fraction - offset)
    return min(errors), max(errors)


def drift_tolerance_from_truth(scale, noise, chips, span):
    """CLOCK_DRIFT tolerance in 2^-16 sample per symbol against the clock error, for a drift over span symbols between
    two settled symbols. Returns the tolerance and the terms it adds, in samples."""
    # Offset reach of a settled symbol: the move offset plus three deviations of the early-late difference
    step = 0.01
    slope = scale * ((window_sum(MOVE_OFFSET + step - 1) - window_sum(MOVE_OFFSET + step + 1))
                     - (window_sum(MOVE_OFFSET - step - 1) - window_sum(MOVE_OFFSET - step + 1))) / (2 * step)
    difference_noise = noise * math.sqrt(4 * chips * 2)
    limit = MOVE_OFFSET + 3 * difference_noise / slope
    low, high = fraction_error_range(limit)
    # Fraction noise at the smallest denominator, which is at the centre
    denominator = 2 * scale * (window_sum(0.0) - window_sum(1.0))
    fraction_noise = difference_noise / denominator
    samples = (high - low) + 3 * math.sqrt(2) * fraction_noise
    units = int(math.ceil(samples / span * model.DRIFT_UNITS)) + 1
    return units, dict(limit=limit, bias=high - low, fraction_noise=fraction_noise, samples=samples)


def build_tracking(case):
    rng = np.random.default_rng(case.seed)
    code = model.code_values(case.code)
    error = case.clock_ppm * 1e-6
    carrier = error * CARRIER_FREQUENCIES[case.channel]
    gain = case.gain[0] * np.exp(1j * np.radians(case.gain[1]))
    channel = Channel((0.0,), (gain,))
    period = model.SYMBOL_SAMPLES / (1 + error)
    symbol_words = model.SYMBOL_SAMPLES // 4
    capture_sample = 4 * case.capture_delay
    lag_count = LANES_MIN * case.cir_passes if case.cir_passes else model.CIR_TAPS
    cir_cycles = 1245 * (case.cir_passes if case.cir_passes else math.ceil(model.CIR_TAPS / LANES_MIN))

    # CAPTURE PLACEMENT
    # For a next frame the host captures from the predicted peak of its symbol 0 plus a guard and places the predicted
    # peak of symbol 1 at the middle of the lags, so that the frame may come up to half the lags early or late. The
    # guard keeps the replay of every lag inside the window.
    if case.frame_symbols:
        predicted_start = capture_sample - NEXT_FRAME_GUARD
        cir_start = (model.SYMBOL_SAMPLES - NEXT_FRAME_GUARD - lag_count // 2) // 4
        centre = predicted_start + model.SYMBOL_SAMPLES - capture_sample - 4 * cir_start
        frame_start = predicted_start + case.next_frame_offset
        reference = frame_start + period  # peak of the symbol that starts the CIR
        offset = centre + case.next_frame_offset - model.SYMBOL_SAMPLES * error / (1 + error)
        assert 4 * cir_start + lag_count + model.SYMBOL_SAMPLES <= model.WINDOW_SAMPLES, "replay wraps"
    else:
        cir_start = case.cir_start
        reference = capture_sample + 4 * cir_start + case.lag
        offset = case.lag
    s0 = 4 * cir_start

    # TIMING
    # Tracking starts at the first symbol boundary of the CIR's timing after the earliest start
    track_limit = model.WINDOW_WORDS + case.capture_delay + cir_cycles + SEARCH_CYCLES + 2 * START_MARGIN + 300
    elapsed = math.ceil((track_limit + START_MARGIN - case.capture_delay - cir_start) / symbol_words)
    track_word = case.capture_delay + cir_start + elapsed * symbol_words
    stream_words = track_word + symbol_words * (case.track_symbols + 1) + 64
    samples = 4 * stream_words
    offset -= elapsed * model.SYMBOL_SAMPLES * error / (1 + error)  # peak lag at tracking symbol 0

    # FRAME
    phase = float(rng.uniform(0, 2 * np.pi))
    if case.frame_symbols:
        frame = Frame(code=code, start=frame_start, preamble_symbols=case.frame_symbols, channel=channel,
                      clock_error=error, carrier_offset=carrier, carrier_phase=phase)
        assert 1 + elapsed + case.track_symbols <= case.frame_symbols, "tracking runs past the preamble"
        assert frame_start < capture_sample + s0
    else:
        lead = math.ceil((reference + 400) / model.SYMBOL_SAMPLES)
        frame = Frame(code=code, start=reference - lead * period, preamble_symbols=lead + elapsed + case.track_symbols + 2,
                      channel=channel, clock_error=error, carrier_offset=carrier, carrier_phase=phase)
    mask = np.zeros(stream_words, dtype=bool)
    interval_mask(mask, case.capture_delay - 64, case.capture_delay + model.WINDOW_WORDS + 64)
    interval_mask(mask, track_word - 64, stream_words)
    signal = synthesize(frame, samples)
    prior_fingers = None
    if case.frame_symbols:
        # The frame before, with a whole CIR that leaves its taps in the banks
        prior_reference = 4 * (PRIOR_CAPTURE_DELAY + PRIOR_CIR_START) + PRIOR_LAG
        prior_frame = Frame(code=code, start=prior_reference - period, preamble_symbols=case.frame_symbols,
                            channel=channel, clock_error=error, carrier_offset=carrier, carrier_phase=phase)
        prior_end = PRIOR_CAPTURE_DELAY + model.WINDOW_WORDS + 64
        assert prior_end + 1245 * math.ceil(model.CIR_TAPS / LANES_MIN) + 1000 < case.capture_delay
        interval_mask(mask, 0, prior_end)
        signal = signal + synthesize(prior_frame, samples)
    stream = quantize(signal, case.noise, mask, rng)
    capture = stream[capture_sample:capture_sample + model.WINDOW_SAMPLES]
    if case.frame_symbols:
        prior_capture = stream[4 * PRIOR_CAPTURE_DELAY:4 * PRIOR_CAPTURE_DELAY + model.WINDOW_SAMPLES]
        prior_i, prior_q = model.circular_cir(prior_capture, PRIOR_CIR_START, code, LANES_MIN)
        prior_fingers = model.find_fingers(prior_i, prior_q, int(np.max(np.abs(prior_i) + np.abs(prior_q)) // 4))

    # CIR AND FINGER 0
    # Only the lags of the CIR's passes are written and searched
    cir_i, cir_q = model.circular_cir(capture, cir_start, code, LANES_MIN, taps=lag_count)
    magnitude = np.abs(cir_i) + np.abs(cir_q)
    threshold = int(np.max(magnitude) // 4)
    fingers = model.find_fingers(cir_i, cir_q, threshold)
    tap = fingers[0].tap
    peak_lag = reference - capture_sample - s0  # true peak lag at the CIR's symbol
    assert abs(tap - peak_lag) <= 0.5, (tap, peak_lag)

    # TRACKING
    scale = fingers[0].magnitude / window_sum(peak_lag - tap)
    track_threshold = int(round(scale * (window_sum(MOVE_OFFSET - 1) - window_sum(MOVE_OFFSET + 1))))
    truth_offset = offset - tap  # peak offset from finger 0 at tracking symbol 0
    assert abs(truth_offset) < 10, truth_offset
    tracking = model.track(stream, 4 * track_word, code, tap, case.track_symbols, track_threshold)
    # DEMOD_CORRECTION and DRIFT_OVERRIDE stay 0, so the carrier step takes no slope term
    carrier_step, clock_drift, drift_span = model.estimate(tracking, 0, 0)
    old_first = tracking.taps[0] + model.early_late_fraction(tracking.early[0], tracking.prompt[0], tracking.late[0])
    old_last = tracking.taps[-2] + model.early_late_fraction(tracking.early[-1], tracking.prompt[-1], tracking.late[-1])
    old_drift = (old_last - old_first) / (case.track_symbols - 1) * model.DRIFT_UNITS
    assert drift_span >= 1, drift_span

    true_carrier = phase_step(carrier)
    true_drift = -model.SYMBOL_SAMPLES * error / (1 + error) * model.DRIFT_UNITS
    chips = int(np.count_nonzero(code))
    drift_tolerance, terms = drift_tolerance_from_truth(scale, case.noise, chips, drift_span)
    assert abs(clock_drift - true_drift) <= drift_tolerance, (case.name, clock_drift, true_drift, drift_tolerance)

    shape, shape_words = pulse_shape_registers()
    plus, minus = model.code_registers(code)
    command = COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_TRACK
    params = {
        "lanes_min": LANES_MIN,
        "stream_words": stream_words,
        "capture_delay": case.capture_delay,
        "code_plus": plus,
        "code_minus": minus,
        "cir_start": cir_start,
        "cir_passes": case.cir_passes,
        "search_threshold": threshold,
        "weight_shift": 6,
        "track_word": track_word,
        "track_symbols": case.track_symbols,
        "track_threshold": track_threshold,
        "pulse_shape0": shape_words[0],
        "pulse_shape1": shape_words[1],
        "pulse_shape2": shape_words[2],
        "pulse_start": cir_start,
        "demod_word": 0,
        "demod_sample": 0,
        "demod_frame": 0,
        "demod_seed": 1,
        "demod_shift": 0,
        "demod_correction": 0,
        "carrier_override": 0,
        "drift_override": 0,
        "dump_select": 0,
        "command": command,
    }
    if case.frame_symbols:
        params["prior_capture_delay"] = PRIOR_CAPTURE_DELAY
        params["prior_cir_start"] = PRIOR_CIR_START
    pulse_lines = [
        ("carrier_step", int(round(carrier_step)), CARRIER_TOLERANCE),
        ("clock_drift", int(round(true_drift)), drift_tolerance),
        ("track_position", tracking.position, 0),
        ("drift_span", drift_span, 0),
    ]
    return dict(
        case=case, stream=stream, mask=mask, stream_words=stream_words, params=params, cir=(cir_i, cir_q),
        fingers=fingers, threshold=threshold, track_word=track_word, track_threshold=track_threshold,
        elapsed=elapsed, truth_offset=truth_offset, cir_start=cir_start, prior_fingers=prior_fingers,
        tracking=tracking,
        carrier_step=carrier_step, clock_drift=clock_drift, drift_span=drift_span,
        old_drift=old_drift, true_carrier=true_carrier, true_drift=true_drift,
        drift_tolerance=drift_tolerance, terms=terms, pulse_lines=pulse_lines)


# LATER CIR CASE
# A second capture and CIR with no search after them leave the fingers of the first CIR, and the demodulation keeps
# that CIR's phase reference.

@dataclass
class LaterCirCase:
    name: str
    purpose: str
    seed: int
    channel: int
    code: int
    noise: float
    lag: float
    gain: tuple  # (magnitude in LSB at the pulse peak, phase in degrees)
    capture_delay: int
    cir_start: int
    cir_passes: int
    later_cir_offset: int  # words added to CIR_START for the second CIR
    carrier_step: int  # CARRIER_OVERRIDE, the carrier error in 2^-16 turn a preamble symbol
    payload_rate: int
    payload_symbols: int
    demod_seed: int
    second_capture_margin: int  # cycles from the end of the search to the earliest second capture


LATER_CIR_CASE = LaterCirCase(
    name="later_cir",
    purpose="Capture, 2-pass CIR and search on the preamble, then a second capture at a time stamp (in the SFD) and a "
            "2-pass CIR with CIR_START 700 words later and no search, then 120 symbols at 27.24 Mb/s without PHR "
            "demodulated with CARRIER_OVERRIDE 12,000 and DRIFT_OVERRIDE 0. The fingers come from the first CIR, so the "
            "soft values follow its reference word. The second CIR's reference lies half a carrier turn away from it. "
            "The carrier and chip clock error (the ppm that gives 12,000 units) run on through the frame, and the chip "
            "grid is not corrected, so the fingers drift by under one sample over the payload.",
    seed=71, channel=9, code=4, noise=1.5, lag=20.0, gain=(64, -40),
    capture_delay=64, cir_start=100, cir_passes=2, later_cir_offset=700, carrier_step=12000,
    payload_rate=3, payload_symbols=120, demod_seed=0x4C2B, second_capture_margin=3000)


def build_later_cir(case):
    rng = np.random.default_rng(case.seed)
    code = model.code_values(case.code)
    carrier = case.carrier_step / model.PHASE_UNITS * SAMPLE_RATE / model.SYMBOL_SAMPLES
    error = carrier / CARRIER_FREQUENCIES[case.channel]
    gain = case.gain[0] * np.exp(1j * np.radians(case.gain[1]))
    channel = Channel((0.0,), (gain,))
    period = model.SYMBOL_SAMPLES / (1 + error)
    cir_cycles = 1245 * case.cir_passes

    # SECOND CAPTURE
    # Placed after the search with room for the host's writes, where the second CIR's reference word is nearest half a
    # carrier turn from the first one's
    reference_word = case.capture_delay + case.cir_start
    earliest = case.capture_delay + model.WINDOW_WORDS + cir_cycles + SEARCH_CYCLES + case.second_capture_margin
    turn_per_word = 4 * case.carrier_step / model.SYMBOL_SAMPLES / model.PHASE_UNITS

    def reference_turn(delay):
        return ((delay + case.cir_start + case.later_cir_offset - reference_word) * turn_per_word + 0.5) % 1.0 - 0.5

    second_delay = min(range(earliest, earliest + int(math.ceil(1 / turn_per_word))),
                       key=lambda delay: abs(abs(reference_turn(delay)) - 0.5))
    later_reference_word = second_delay + case.cir_start + case.later_cir_offset

    # FRAME
    # One frame holds both captures, the first in its preamble and the second in its SFD, and its payload starts after
    # the second CIR
    capture_sample = 4 * case.capture_delay
    reference = capture_sample + 4 * case.cir_start + case.lag
    lead = math.ceil((reference + 400) / model.SYMBOL_SAMPLES)
    start = reference - lead * period
    data_word_min = second_delay + model.WINDOW_WORDS + cir_cycles + 2 * START_MARGIN
    preamble = lead + 1
    while (start + (model.CHIP_SAMPLES * (preamble + len(SHORT_SFD)) * SYMBOL_CHIPS + 4.5) / (1 + error)
           < 4 * data_word_min + case.lag):
        preamble += 1
    bits = np.concatenate((rng.integers(0, 2, case.payload_symbols - 2), [0, 0])).astype(np.int64)
    frame = Frame(code=code, start=start, preamble_symbols=preamble, channel=channel, clock_error=error,
                  carrier_offset=carrier, carrier_phase=float(rng.uniform(0, 2 * np.pi)), with_data=True,
                  phr_rate=case.payload_rate, payload_rate=case.payload_rate, phr_symbols=0,
                  payload_symbols=case.payload_symbols, seed=case.demod_seed, bits=bits)
    layout = frame.layout()
    sent_half, sent_polarity = frame.symbols_sent()

    # CIR AND FINGERS
    # Only the lags of the two passes are searched, so the fingers must be the same at every lane count
    stream_words = STREAM_LIMIT
    mask = np.zeros(stream_words, dtype=bool)
    interval_mask(mask, 0, case.capture_delay + model.WINDOW_WORDS + 64)
    interval_mask(mask, second_delay - 64, second_delay + model.WINDOW_WORDS + 64)
    signal = synthesize(frame, 4 * stream_words)
    stream = quantize(signal, case.noise, mask, rng)
    first_capture = stream[capture_sample:capture_sample + model.WINDOW_SAMPLES]
    fingers = None
    threshold = None
    for lanes in LANE_COUNTS:
        cir_i, cir_q = model.circular_cir(first_capture, case.cir_start, code, lanes, taps=case.cir_passes * lanes)
        if threshold is None:
            threshold = int(np.max(np.abs(cir_i) + np.abs(cir_q)) // 4)
        found = model.find_fingers(cir_i, cir_q, threshold)
        assert fingers is None or found == fingers, lanes
        fingers = found
    assert all(f.valid for f in fingers) and abs(fingers[0].tap - case.lag) <= 0.5, fingers
    largest = max(max(abs(f.i), abs(f.q)) for f in fingers)
    weight_shift = max(0, math.ceil(math.log2((largest + 1) / 128)))
    weights = model.finger_weights(fingers, weight_shift)
    taps = [f.tap for f in fingers]
    tap = fingers[0].tap

    # PAYLOAD
    demod_real = float(frame.chip_time(frame.data_chip)) - tap
    data_mask = np.zeros(STREAM_LIMIT, dtype=bool)
    for k in range(layout.symbols):
        for b in (0, 1):
            chips, _ = layout.burst(k, b)
            first = demod_real + model.CHIP_SAMPLES * chips[0] / (1 + error) + min(taps) - BURST_MARGIN
            last = demod_real + model.CHIP_SAMPLES * (chips[-1] + 1) / (1 + error) + max(taps) + BURST_MARGIN
            interval_mask(data_mask, first / 4, last / 4 + 1)
    end_sample = demod_real + model.CHIP_SAMPLES * layout.total_chips / (1 + error) + max(taps) + BURST_MARGIN
    stream_words = int(math.ceil(end_sample / 4.0)) + 64
    assert not np.any(mask & data_mask)
    stream = stream + quantize(signal, case.noise, data_mask, rng)
    mask = (mask | data_mask)[:stream_words]
    stream = stream[:4 * stream_words]

    # SOFT VALUES
    # Exact values with the first CIR's reference, and what the second CIR's reference would give
    best = None
    for demod_start in (int(math.floor(demod_real)), int(math.ceil(demod_real))):
        metrics = model.demodulation_metrics(stream, demod_start, layout, fingers, weights, case.carrier_step, 0,
                                             start_chip=model.start_chips(demod_start, reference_word))
        chosen = metrics[np.arange(layout.symbols), sent_half]
        other = metrics[np.arange(layout.symbols), 1 - sent_half]
        score = float(np.min((np.abs(chosen) - np.abs(other)) / np.abs(chosen)))
        if best is None or score > best[0]:
            best = (score, demod_start, metrics)
    _, demod_start, metrics = best
    assert demod_start // 4 >= data_word_min
    demod_shift = max(0, math.ceil(math.log2(np.max(np.abs(metrics)) / 120)))
    start_chip = model.start_chips(demod_start, reference_word)
    soft, saturations = model.soft_symbols(metrics, demod_shift)
    half, polarity = model.decisions(soft)
    assert np.array_equal(half, sent_half) and np.array_equal(polarity, sent_polarity), "nominal decisions"
    soft, saturations, largest_sum = model.exact_soft_symbols(stream, demod_start, layout, fingers, weights,
                                                              case.carrier_step, 0, demod_shift, start_chip)
    assert largest_sum < (1 << 25), "26-bit burst sum overflow"
    half, polarity = model.decisions(soft)
    assert np.array_equal(half, sent_half) and np.array_equal(polarity, sent_polarity), "exact decisions"
    burst_metrics = model.demodulation_metrics(stream, demod_start, layout, fingers, weights, case.carrier_step, 0,
                                               burst_phase=True, start_chip=start_chip)
    half, polarity = model.decisions(model.soft_symbols(burst_metrics, demod_shift)[0])
    assert np.array_equal(half, sent_half) and np.array_equal(polarity, sent_polarity), "decisions with burst phase"
    later_chip = model.start_chips(demod_start, later_reference_word)
    later_soft, _, _ = model.exact_soft_symbols(stream, demod_start, layout, fingers, weights, case.carrier_step, 0,
                                                demod_shift, later_chip)
    later_half, later_polarity = model.decisions(later_soft)
    later_values = int(np.count_nonzero(np.any(later_soft != soft, axis=1)))
    later_wrong = int(np.count_nonzero((later_half != sent_half) | (later_polarity != sent_polarity)))
    assert later_wrong > layout.symbols // 2, later_wrong

    weight_power = weight_power_of(weights)
    sigma = case.noise * np.sqrt(layout.burst_chips * weight_power)
    chosen = metrics[np.arange(layout.symbols), sent_half]
    other = metrics[np.arange(layout.symbols), 1 - sent_half]

    plus, minus = model.code_registers(code)
    params = {
        "lanes_min": LANES_MIN,
        "stream_words": stream_words,
        "capture_delay": case.capture_delay,
        "code_plus": plus,
        "code_minus": minus,
        "cir_start": case.cir_start,
        "cir_passes": case.cir_passes,
        "search_threshold": threshold,
        "weight_shift": weight_shift,
        "second_capture_delay": second_delay,
        "second_cir_start": case.cir_start + case.later_cir_offset,
        "demod_word": demod_start // 4,
        "demod_sample": demod_start % 4,
        "demod_frame": case.payload_rate | (case.payload_rate << 2) | (case.payload_symbols << 16),
        "demod_seed": case.demod_seed,
        "demod_shift": demod_shift,
        "demod_correction": 0,
        "carrier_override": case.carrier_step & 0xFFFF,
        "drift_override": 0,
        "dump_select": 1 << 1,
        "command": COMMAND_CAPTURE | COMMAND_CIR | COMMAND_DEMODULATE | COMMAND_DUMP,
    }
    return dict(
        case=case, stream=stream, mask=mask, stream_words=stream_words, params=params, fingers=fingers,
        threshold=threshold, weight_shift=weight_shift, error=error, half=sent_half, polarity=sent_polarity,
        soft=soft, exact_soft=True, saturations=saturations, largest=int(np.max(np.abs(metrics))),
        position_margin=float(np.min((np.abs(chosen) - np.abs(other)) / sigma)),
        polarity_margin=float(np.min(np.abs(chosen) / sigma)),
        reference_word=reference_word, later_reference_word=later_reference_word,
        start_turn=360 * ((case.carrier_step * start_chip / model.SYMBOL_CHIPS / model.PHASE_UNITS + 0.5) % 1.0 - 0.5),
        reference_turn=360 * reference_turn(second_delay), later_values=later_values, later_wrong=later_wrong,
        preamble=preamble)


def write_later_cir_case(result):
    folder = CASES / result["case"].name
    folder.mkdir(parents=True, exist_ok=True)
    stream_path = folder / "stream.hex"
    write_stream(stream_path, result["stream"], result["mask"])
    assert np.array_equal(read_stream(stream_path, result["stream_words"]), result["stream"]), "stream read-back"
    (folder / "params.txt").write_text("".join(f"{key} {value}\n" for key, value in result["params"].items()))
    (folder / "fingers.txt").write_text("".join(
        f"{f.valid} {f.tap} {f.i} {f.q} {f.magnitude}\n" for f in result["fingers"]))
    (folder / "soft.txt").write_text(soft_lines(result))
    return {path.name: path.stat().st_size for path in sorted(folder.iterdir())}


def later_cir_section(result):
    case = result["case"]
    params = result["params"]
    symbols = len(result["half"])
    rows = [
        ("channel, code index", f"{case.channel}, {case.code}"),
        ("frequency error", f"{result['error'] * 1e6:+.2f} ppm carrier and chip clock"),
        ("noise per component", f"{case.noise:g} LSB"),
        ("path: lag (peak LSB, phase)", f"{case.lag:g} ({case.gain[0]}, {case.gain[1]} deg)"),
        ("preamble symbols", str(result["preamble"])),
        ("capture_delay, cir_start, CIR passes", f"{case.capture_delay}, {case.cir_start}, {case.cir_passes}"),
        ("search_threshold, valid fingers", f"{result['threshold']}, " + ", ".join(str(f.tap) for f in result["fingers"])),
        ("weight_shift", str(result["weight_shift"])),
        ("second capture_delay, cir_start", f"{params['second_capture_delay']}, {params['second_cir_start']}"),
        ("payload", f"{case.payload_symbols} symbols at {RATE_NAMES[case.payload_rate]}, no PHR"),
        ("demod_word, demod_sample", f"{params['demod_word']}, {params['demod_sample']}"),
        ("demod_shift", str(params["demod_shift"])),
        ("demodulator corrections", f"overrides {case.carrier_step} and 0"),
        ("stream_words", str(result["stream_words"])),
    ]
    figures = [
        ("DEMOD_SYMBOLS", str(symbols)),
        ("DEMOD_SATURATIONS", str(result["saturations"])),
        ("largest metric", str(result["largest"])),
        ("position margin", f"{result['position_margin']:.1f} sigma"),
        ("polarity margin", f"{result['polarity_margin']:.1f} sigma"),
        ("reference words of the first and second CIR", f"{result['reference_word']} and "
                                                        f"{result['later_reference_word']} (+ 620)"),
        ("carrier turn from the first CIR reference to the start", f"{result['start_turn']:+.0f} degrees"),
        ("carrier turn between the two references", f"{result['reference_turn']:+.0f} degrees"),
        ("soft values that differ with the second CIR's reference", f"{result['later_values']} of {symbols}"),
        ("wrong decisions with the second CIR's reference", f"{result['later_wrong']} of {symbols}"),
    ]
    title = case.name
    text = [title, "-" * len(title), "", textwrap.fill(case.purpose, 112), "", table(("item", "value"), rows), "",
            table(("expected figure", "value"), figures), ""]
    return "\n".join(text)


# FILES

def read_stream(path, words):
    samples = np.zeros(4 * words, dtype=complex)
    address = 0
    for line in path.read_text().split():
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        value = int(line, 16)
        for k in range(4):
            lane = (value >> (16 * k)) & 0xFFFF
            real = lane & 0xFF
            imag = lane >> 8
            samples[4 * address + k] = complex(real - 256 * (real > 127), imag - 256 * (imag > 127))
        address += 1
    return samples


def soft_lines(result):
    lines = [f"symbols {len(result['half'])}\n"]
    if result["exact_soft"]:
        lines.append(f"saturations {result['saturations']}\n")
        lines += [f"{h} {p} {m0} {m1}\n" for h, p, (m0, m1) in zip(result["half"], result["polarity"], result["soft"])]
    else:
        lines += [f"{h} {p}\n" for h, p in zip(result["half"], result["polarity"])]
    return "".join(lines)


def write_case(result):
    case = result["case"]
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)

    stream_path = folder / "stream.hex"
    write_stream(stream_path, result["stream"], result["mask"])
    assert np.array_equal(read_stream(stream_path, result["stream_words"]), result["stream"]), "stream read-back"
    assert stream_path.stat().st_size < FILE_LIMIT, stream_path.stat().st_size

    (folder / "params.txt").write_text("".join(f"{key} {value}\n" for key, value in result["params"].items()))

    cir_i, cir_q = result["cir"]
    (folder / "cir.hex").write_text("".join(f"{word:016x}\n" for word in model.cir_words(cir_i, cir_q)))

    (folder / "fingers.txt").write_text("".join(
        f"{f.valid} {f.tap} {f.i} {f.q} {f.magnitude}\n" for f in result["fingers"]))

    (folder / "soft.txt").write_text(soft_lines(result))
    for index, extra in enumerate(result["further"], 1):
        (folder / f"soft{index}.txt").write_text(soft_lines(extra))

    pulse_path = folder / "pulse.txt"
    if result["pulse_lines"]:
        pulse_path.write_text("".join(f"{key} {value} {tolerance}\n" for key, value, tolerance in result["pulse_lines"]))
    elif pulse_path.exists():
        pulse_path.unlink()
    return {path.name: path.stat().st_size for path in sorted(folder.iterdir())}


def write_track_case(result):
    case = result["case"]
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    stream_path = folder / "stream.hex"
    write_stream(stream_path, result["stream"], result["mask"])
    assert np.array_equal(read_stream(stream_path, result["stream_words"]), result["stream"]), "stream read-back"
    assert stream_path.stat().st_size < FILE_LIMIT, stream_path.stat().st_size
    (folder / "params.txt").write_text("".join(f"{key} {value}\n" for key, value in result["params"].items()))
    (folder / "fingers.txt").write_text("".join(
        f"{f.valid} {f.tap} {f.i} {f.q} {f.magnitude}\n" for f in result["fingers"]))
    (folder / "pulse.txt").write_text("".join(
        f"{key} {value} {tolerance}\n" for key, value, tolerance in result["pulse_lines"]))
    return {path.name: path.stat().st_size for path in sorted(folder.iterdir())}


# README


def joined(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def corrections(result):
    correction = result["case"].correction
    if correction == 3:
        return "measured"
    if correction == 1:
        return f"measured carrier, drift override {result['demod_drift']}"
    return f"overrides {result['demod_carrier']} and {result['demod_drift']}"


def products(tracking):
    across = sum(1 for k in range(1, len(tracking.prompt)) if tracking.taps[k] != tracking.taps[k - 1])
    return f"{len(tracking.prompt) - 1}, {across} across a move"


def case_section(result):
    case = result["case"]
    params = result["params"]
    layout = result["layout"]
    title = f"{case.name}"
    fingers = ", ".join(f"{f.tap}" for f in result["fingers"] if f.valid)
    error = f"{case.clock_ppm:+g} ppm carrier and chip clock" if case.clock_ppm else "none"
    if case.residual_carrier is not None:
        error = f"{case.clock_ppm:+g} ppm chip clock, carrier {case.residual_carrier:+,.0f} units a symbol"
    paths = ", ".join(f"{lag:g} ({magnitude}, {phase} deg)" for lag, (magnitude, phase) in zip(case.lags, case.gains))
    rows = [
        ("channel, code index", f"{case.channel}, {case.code}"),
        ("frequency error", error),
        ("noise per component", f"{case.noise:g} LSB"),
        ("paths: lag (peak LSB, phase)", paths),
        ("capture_delay, cir_start", f"{case.capture_delay}, {case.cir_start}"),
        ("CIR peaks found at", ", ".join(str(found) for _, found in result["peaks"])),
        ("first lag read past the window end", str(result["wrapped_lag"]) if result["wrapped_lag"] < 1024 else "none"),
        ("search_threshold, valid fingers", f"{result['threshold']}, {fingers}"),
        ("weight_shift", str(result["weight_shift"])),
        ("PHR", f"{case.phr_symbols} symbols at {RATE_NAMES[case.phr_rate]}"),
        ("payload", f"{case.payload_symbols} symbols at {RATE_NAMES[case.payload_rate]}"),
        ("demod_word, demod_sample", f"{params['demod_word']}, {params['demod_sample']}"),
        ("demod_shift", str(case.demod_shift)),
        ("demodulator corrections", corrections(result)),
        ("stream_words", str(result["stream_words"])),
    ]
    if case.phase_margin:
        rows.insert(-1, ("weight phase margin of the variants", f"{case.phase_margin:g} degrees"))
    if result["tracking"] is not None:
        tracking = result["tracking"]
        rows[10:10] = [
            ("track_word, track_symbols", f"{result['track_word']}, {case.track_symbols}"),
            ("track_threshold", str(result["track_threshold"])),
            ("peak offset at tracking symbol 0", f"{result['track_offset']:+.2f} sample"),
            ("tracked taps", f"{tracking.taps[0]} to {tracking.position} in {tracking.moves} "
                             + ("move" if tracking.moves == 1 else "moves")),
            ("smallest early-late distance from the threshold", str(int(np.min(tracking.margins)))),
            ("products in CARRIER_STEP", products(tracking)),
        ]
    text = [title, "-" * len(title), "", textwrap.fill(case.purpose, 112), "", table(("item", "value"), rows), ""]

    figures = [
        ("DEMOD_SYMBOLS", str(layout.symbols)),
        ("DEMOD_SATURATIONS", f"{result['saturations']} ({result['near_limit']} metrics within 10% of the limit)"),
        ("largest metric", f"{int(np.max(np.abs(result['design_metrics'])))}"),
        ("largest change of taps 0 to 31 if lags 1,024 to 1,055 were written", str(result["overwrite"])),
        ("position margin", f"{result['position_margin']:.1f} sigma"),
        ("polarity margin", f"{result['polarity_margin']:.1f} sigma"),
        ("smallest soft gap over the variants", f"{result['worst_soft']} ({result['variants']} variants)"),
    ]
    for rate, errors in result["single_rate"].items():
        figures.append((f"wrong decisions with every symbol at {rate}", f"{errors} of {layout.symbols}"))
    for name, errors in result["held"].items():
        figures.append((f"wrong decisions with the weights turned {name}", f"{errors} of {layout.symbols}"))
    if result["demod_carrier"]:
        figures += [
            ("carrier turn from the CIR reference to the start", f"{result['start_turn']:+.0f} degrees"),
            ("wrong decisions with the CIR's phase taken at the start", f"{result['unturned']} of {layout.symbols}"),
        ]
    for name, errors in result["measured_errors"].items():
        figures.append((f"wrong decisions with {name}", f"{errors} of {layout.symbols}"))
    pulse_result = result["pulse"]
    if result["tracking"] is not None:
        figures += [
            ("CARRIER_STEP", f"{result['carrier_step']:.1f} "
                             f"(frequency error alone {result['true_carrier'] + 0.0:.1f})"),
            ("CARRIER_STEP without the slope term", f"{result['shared_tap_step']:.1f}"),
            ("CARRIER_STEP over the prompt products alone", f"{every_product_step(result['tracking']):.1f}"),
            ("CLOCK_DRIFT", f"{result['clock_drift']:.1f} (clock error alone {result['true_drift'] + 0.0:.1f})"),
        ]
        if case.command & COMMAND_PULSE:
            figures += [
                ("PULSE_CORRELATION", f"{pulse_result.correlation:.0f} at tap {result['pulse_tap']} "
                                      f"({pulse_result.uncorrected:.0f} without the carrier turn)"),
                ("PULSE_ENERGY_SIGNAL", str(pulse_result.energy_signal >> 8)),
                ("PULSE_ENERGY_REFERENCE", str(pulse_result.energy_reference)),
            ]
    text += [table(("expected figure", "value"), figures), ""]
    if result["further"]:
        rows = []
        for index, extra in enumerate(result["further"], 1):
            data = extra["data"]
            held = ", ".join(f"{errors} {name}" for name, errors in extra["held"].items()) or "no carrier"
            rows.append((
                str(index), f"{data.clock_ppm:+g} ppm" if data.clock_ppm else "none",
                f"{data.phr_symbols} at {RATE_NAMES[data.phr_rate]}",
                f"{data.payload_symbols} at {RATE_NAMES[data.payload_rate]}",
                f"{extra['demod_word']}, {extra['demod_sample']}", str(data.demod_shift),
                str(extra["saturations"]), f"{extra['position_margin']:.0f}, {extra['polarity_margin']:.0f}",
                f"{extra['start_turn']:+.0f}, {extra['unturned']}" if extra["carrier"] else "no carrier", held))
        text += [
            textwrap.fill("Further frames follow in the same stream, each demodulated by a command of its own "
                          "(soft1.txt and on). Corrections are overrides of the exact values. The start column gives "
                          "the carrier turn from the CIR reference to the start in degrees and the wrong decisions "
                          "if the CIR's phase were taken at the start. The last column gives the wrong decisions if "
                          "the weights turned more rarely.", 112), "",
            table(("frame", "error", "PHR", "payload", "demod_word, sample", "shift", "saturations",
                   "margins (sigma)", "start", "wrong decisions with held weights"), rows), ""]
    return "\n".join(text)


def track_case_section(result):
    case = result["case"]
    tracking = result["tracking"]
    terms = result["terms"]
    title = case.name
    frames = (f"{case.frame_symbols}-symbol preambles, next frame {case.next_frame_offset:+g} samples from its "
              "predicted place" if case.frame_symbols else "one frame, preamble through the tracked symbols")
    passes = case.cir_passes if case.cir_passes else math.ceil(model.CIR_TAPS / LANES_MIN)
    moves = f"{tracking.taps[0]} to {tracking.position} in {tracking.moves} " + (
        "move" if tracking.moves == 1 else "moves")

    rows = [
        ("channel, code index", f"{case.channel}, {case.code}"),
        ("frequency error", f"{case.clock_ppm:+g} ppm carrier and chip clock"),
        ("noise per component", f"{case.noise:g} LSB"),
        ("path: lag (peak LSB, phase)", f"{case.lag if not case.frame_symbols else PRIOR_LAG:g} "
                                        f"({case.gain[0]}, {case.gain[1]} deg)"),
        ("frames", frames),
        ("capture_delay, cir_start", f"{case.capture_delay}, {result['cir_start']}"),
        ("CIR passes, lags", f"{passes}, 0 to {min(model.CIR_TAPS, passes * LANES_MIN) - 1}"),
        ("search_threshold, finger 0", f"{result['threshold']}, {result['fingers'][0].tap}"),
        ("track_word, track_symbols", f"{result['track_word']}, {case.track_symbols}"),
        ("symbols from the CIR's symbol to tracking symbol 0", str(result["elapsed"])),
        ("peak offset from finger 0 at tracking symbol 0", f"{result['truth_offset']:+.2f} samples"),
        ("track_threshold", str(result["track_threshold"])),
        ("tracked taps", moves),
        ("products in CARRIER_STEP", products(tracking)),
        ("stream_words", str(result["stream_words"])),
    ]
    if case.frame_symbols:
        rows.insert(5, ("prior capture_delay, cir_start, finger 0",
                        f"{PRIOR_CAPTURE_DELAY}, {PRIOR_CIR_START}, {result['prior_fingers'][0].tap}"))
    figures = [
        ("CLOCK_DRIFT expected (clock error)", f"{result['true_drift']:.1f} +- {result['drift_tolerance']}"),
        ("CLOCK_DRIFT by the settled-symbol rule", f"{result['clock_drift']:.1f} over {result['drift_span']} symbols"),
    ]
    if not case.frame_symbols:
        figures.append(("CLOCK_DRIFT from symbol 0 to the last symbol", f"{result['old_drift']:.1f}"))
    figures += [
        ("CARRIER_STEP (frequency error alone)", f"{result['carrier_step']:.1f} ({result['true_carrier']:.1f})"),
        ("CARRIER_STEP over the prompt products alone", f"{every_product_step(tracking):.1f}"),
        ("TRACK_POSITION, DRIFT_SPAN", f"{tracking.position}, {result['drift_span']}"),
        ("settled offset reach, fraction bias range", f"{terms['limit']:.2f}, {terms['bias']:.3f} samples"),
        ("fraction noise deviation", f"{terms['fraction_noise']:.3f} samples"),
    ]
    text = [title, "-" * len(title), "", textwrap.fill(case.purpose, 112), "", table(("item", "value"), rows), "",
            table(("figure", "value"), figures), ""]
    return "\n".join(text)


def readme(results, track_results, short_results, later_results):
    drift = next(r for r in results if r["case"].name == "drift20")
    over_read = 100 * (drift["clock_drift"] / drift["true_drift"] - 1)
    flatness = 100 * (1 - window_sum(1.0) / window_sum(0.0))
    turn = abs(drift["demod_carrier"]) * 360 / model.PHASE_UNITS * 5120 / model.SYMBOL_SAMPLES
    tap_change = abs(drift["pulse_tap"] - drift["fingers"][0].tap)
    settle = next(r for r in track_results if r["case"].name == "settle20")
    settle_change = abs(settle["tracking"].position - settle["fingers"][0].tap)
    two = next(r for r in results if r["case"].name == "twopath30")
    two20 = next(r for r in results if r["case"].name == "twopath20")
    two_symbols = two["layout"].symbols
    two_drift = abs(two["true_drift"]) / model.DRIFT_UNITS
    two_unsloped = two["shared_tap_step"] - two["true_carrier"]
    two_slope = abs(two_unsloped) * 360 / model.PHASE_UNITS / two_drift
    two_unsloped_errors = two["measured_errors"]["CARRIER_STEP without the slope term (floating-point metrics)"]
    two20_unsloped = two20["shared_tap_step"] - two20["true_carrier"]
    two_measured_errors = [r["measured_errors"]["the slope term at the measured CLOCK_DRIFT (floating-point metrics)"]
                           for r in (two, two20)]
    two_sloped = [r["carrier_step"] - r["true_carrier"] for r in (two, two20)]
    two_measured_steps = [model.estimate(r["tracking"], 3, 0)[0] - r["true_carrier"] for r in (two, two20)]
    measured = [r for r in results if r["case"].correction == 1]
    measured_names = ", ".join(r["case"].name for r in measured)
    measured_list = joined(r["case"].name for r in measured)
    measured_carriers = joined(str(int(round(r["carrier_step"]))) for r in measured)
    measured_means = joined(f"{r['carrier_step']:.2f}" for r in measured)
    measured_edges = joined(f"{0.5 - abs(r['carrier_step'] - round(r['carrier_step'])):.2f}" for r in measured)
    sensitivity = max(r["sensitivity"] for r in results + short_results)
    sensitive_names = joined(r["case"].name for r in results + short_results if r["sensitivity"])
    corrections_paragraph = textwrap.fill(
        "Where the demodulator's corrections are integers that the model gives exactly, soft.txt gives both soft "
        "values of every symbol and the saturation count as the demodulator forms them, by the integer rules of the "
        "specification's drift removal for the chip grid slips and for each burst's angle and its rounded cosine and "
        f"sine. The testbench compares them exactly. Every case but drift20, {measured_names} and track_results "
        "takes both corrections from the override registers, and the generator checks that they give the transmitted "
        "decisions, and that without carrier and drift (workload, fullscale, spread and frames 2 and 3 of "
        f"demod_frames) they equal the floating-point metrics. {measured_list} take their carrier from CARRIER_STEP "
        "and their drift from the override register, and their transmitted decisions and variants are checked in the "
        "model at the signal's own carrier. Their soft.txt gives the exact soft values for the measured CARRIER_STEP "
        f"({measured_carriers}), which the model gives exactly, and those decide every symbol as transmitted. "
        "drift20 and track_results demodulate with their measured CARRIER_STEP and CLOCK_DRIFT, and "
        "the model knows CLOCK_DRIFT only within its tolerance, so their soft.txt gives the decisions alone and their "
        "saturation counts above follow from the floating-point metrics.", 116, break_on_hyphens=False)
    carrier_tolerance_tail = textwrap.fill(
        "payload still decodes at this error together with the update phase error above. The soft values of "
        f"{measured_list} hold for CARRIER_STEP {measured_carriers} alone, so those runs need the exact reading. The "
        f"model's means are {measured_means}, {measured_edges} unit from a rounding edge. The slope term takes the "
        f"drift in use. With the measured CLOCK_DRIFT ({sensitive_names}) the estimator's reading may differ from the "
        f"model's within its tolerance, which moves CARRIER_STEP by at most {sensitivity:.3f} unit.", 116,
        initial_indent="  ", subsequent_indent="  ")
    cancel = [r for r in results if r["case"].name.startswith("cancel")]
    cancel_names = joined(r["case"].name for r in cancel)
    cancel_errors = joined(f"{r['carrier_step'] - r['true_carrier']:+.1f}" for r in cancel)
    two_path_limit = textwrap.fill(
        "CARRIER_STEP removes the part of the channel's phase change at the tap that is linear over the drift that "
        "the demodulator uses. Without "
        f"the slope term twopath30 reads {two_unsloped:+.0f} units a symbol off the frequency error, a slope of "
        f"{two_slope:.1f} degrees a sample at a drift of {two_drift:.3f} sample a symbol, and {two_unsloped_errors} of "
        f"{two_symbols} decisions differ from the transmitted bits (floating-point metrics). twopath20 reads "
        f"{two20_unsloped:+.0f} units off without it. With it they read {two_sloped[0]:+.1f} and {two_sloped[1]:+.1f} "
        "units off. The measured CLOCK_DRIFT does not serve "
        f"on these overlapping paths. It reads {two['clock_drift']:,.0f} in twopath30 and {two20['clock_drift']:,.0f} "
        f"in twopath20 against {two['true_drift']:,.0f} and {two20['true_drift']:,.0f}, and the slope term at that "
        f"drift leaves CARRIER_STEP {two_measured_steps[0]:+,.0f} and {two_measured_steps[1]:+,.0f} units off, "
        f"with {two_measured_errors[0]} and {two_measured_errors[1]} of {two_symbols} decisions wrong even with the "
        "drift override in the demodulator. Both cases therefore take their drift from DRIFT_OVERRIDE "
        "(DEMOD_CORRECTION 1). These figures are of one channel each and do not stand for the two-path accuracy, which "
        "the specification's Estimation gives from the model's carrier sweep over random channels: where the tracked "
        f"symbols cross a cancellation, as in {cancel_names}, CARRIER_STEP reads {cancel_errors} units off, and in the "
        "sweep errors of more than about 100 units turn decisions wrong.", 116, break_on_hyphens=False,
        initial_indent="- ", subsequent_indent="  ")
    case_rows = [(r["case"].name, r["stream_words"], int(r["mask"].sum()), f"{r['params']['command']:#04x}",
                  f"{r['params']['dump_select']:#04x}") for r in results + track_results + short_results
                 + later_results]
    gap = FRAME_GAP
    text = f"""Test cases
==========

The folders below are written by ``model/make_cases.py`` from the reference model in ``model/``, with fixed
seeds, and are committed with it. We regenerate them with ``python3 model/make_cases.py`` and never edit them by
hand. Each folder is the input and the expected results of one testbench run.

Files
-----

{table(("file", "content"), [
    ("stream.hex", "sample words for $readmemh, 16 hex digits a line, ``@`` lines at each region start"),
    ("params.txt", "``key value`` lines of decimal register values and stream positions"),
    ("cir.hex", "1,024 expected CIR record payload words, bit exact"),
    ("fingers.txt", "``valid tap i q magnitude`` for fingers 0 to 3, bit exact"),
    ("soft.txt", "``symbols N``, then ``half polarity`` of every symbol (polarity 1 is negative)"),
    ("", "with exact corrections ``saturations N`` follows, and each symbol line adds its two soft values"),
    ("pulse.txt", "``key expected tolerance`` for the tracking and pulse registers, absent without tracking"),
])}

Stream word i is driven in the i-th sample cycle from the trigger, with ``adc_trigger`` on word 0. Words that the
file leaves out are zero. Register words for signed fields (``carrier_override``, ``drift_override``) are given as
unsigned 32-bit values, and the signed figures in ``pulse.txt`` are signed decimals. The stream timing holds from
24 lanes up, since the second frame starts after a 24-lane CIR (1,245 cycles a pass, 43 passes) and the search.

Signal model
------------

- The preamble uses the length-31 ternary codes 3 and 4 of IEEE Std 802.15.4-2020, clause 15, spread by 16
  chips, with the 8-symbol short SFD ahead of the PHR.
- The pulse is the standard's reference root raised cosine (roll-off 0.5, one chip wide) at 10 samples a
  chip. Its samples over one chip window, scaled to 100, are the PULSE_SHAPE registers.
- PHR and payload are BPM-BPSK bursts with hop and chip polarity from the scrambler, seeded by
  ``demod_seed``. The bits are random and pass through the standard's rate-1/2 systematic convolutional code
  (position bit, polarity bit). Reed-Solomon and PHR parity are not applied, because they only change which
  bits are sent.
- The channel is a few complex paths at the listed CIR lags. A frequency error moves the transmitter's chip clock
  and carrier by the same ppm. The pulses are placed at the transmitter's chip times on the receiver's grid, so
  the clock error resamples the waveform exactly. Noise is white Gaussian on I and Q, and samples are rounded and
  saturated to 8 bits.
- Every run has two frames. The first holds the preamble around the capture window. The second starts after the
  24-lane CIR and search and carries the tracked preamble symbols, the SFD, PHR and payload. demod_frames adds
  further frames, each {gap:,} words after the end of the one before. In onepath20, twopath20 and twopath30 the
  second frame carries on the first one's symbols, so the two make one long preamble.
- The carrier runs on with one phase through every frame of a case, as from one transmitter, so a data frame
  reaches its ``demod_word`` with the phase that the carrier error has added since the capture. The demodulator
  carries the CIR's phase to its start, from the middle of the correlated symbol (``cir_start`` + 620 words
  after capture word 0). Each case lists that turn and the wrong decisions of a demodulator that would take the
  CIR's phase as the phase at its start.
- ``demod_word`` and ``demod_sample`` put the first PHR chip of the strongest finger's path on that finger's
  sample, so the fingers sample the pulse near its peak.
- Regions that no operation reads are left out of the stream: the gap between the frames and, in drift20 and
  fullscale, the PHR and payload slots where no burst can be. Each kept burst window follows the clock slip and
  has 40 samples of margin beyond the finger samples.

The expected CIR is the correlation of the interface specification, computed for every lane count from 24 to 48
(multiples of 4), and the results are identical. The template is zero from sample 4,810 of the symbol and a lane
index is below 48, so the template index never wraps on a nonzero value and the lag's pass does not change which
samples a tap adds. The capture window wrap (sample index mod 8,192) is applied, and the lags it reaches are listed
per case.

Cases
-----

{table(("case", "stream words", "words in file", "command", "dump_select"), case_rows)}

{chr(10).join(case_section(r) for r in results)}
{chr(10).join(track_case_section(r) for r in track_results)}
{chr(10).join(short_case_section(r) for r in short_results)}
{chr(10).join(later_cir_section(r) for r in later_results)}
Decisions and margins
---------------------

Expected decisions are the transmitted ones (data bit to half, parity bit to polarity). We check them with the
model's own metrics on the quantized stream, and again for every combination of these variants:

- a weight phase error of plus or minus the carrier turn over 5,120 samples (at least 10 degrees), as a margin
  on the weights' phase, or the case's own margin where its table lists one
- the weights turned by the phase of each burst's middle chip instead of each chip's own phase
- chip grid slip rounded down, to nearest and up
- with measured corrections, CARRIER_STEP and CLOCK_DRIFT at the edges of their tolerances.

Every variant gives the transmitted decisions from the 8-bit soft values. The margins are the smallest, over all
symbols, of the metric gap between the halves and of the chosen half's metric, each over the metric's noise
deviation.

{corrections_paragraph}

Tolerances
----------

- ``clock_drift`` in the cases above: 2 x 2^-7 x 65536 / S, where S is the number of symbols between the first
  and the last settled symbol (``drift_span``). This allows each early-late fraction an error of 2^-7 sample.
  E, P and L are exact sums, so the only error left is the division. The expected value follows the
  definition, not the clock error.
- ``clock_drift`` in the tracking cases: the expected value is the clock error itself, and the tolerance is
  (b + 3 x sqrt(2) x f) / S x 65536 + 1. A settled symbol has its peak within the move offset (0.6 sample)
  plus three deviations of the early-late difference, which we call the reach. Over the reach, b is the range
  of the noise-free fraction less the true offset, from the pulse's window sums. f is the fraction's noise
  deviation, the deviation of the early-late difference (noise x sqrt(8 x 16), since E and L differ in four
  samples of each of 16 code chips) over the smallest denominator, at the centre. Both settled symbols add it.
- ``drift_span``: 0, since it follows from the exact move decisions.
- ``carrier_step`` in the tracking cases: 2 units around the definition's value, since the carrier is outside
  the change these cases check.
- ``carrier_step``: 2 units (0.011 degrees). The 20-step CORDIC resolves angles to 2^-24 turn, well below
  one unit of 2^-16 turn, so the rounding of the mean to a whole unit is the main error. In drift20 the
{carrier_tolerance_tail}
- ``pulse_correlation``: 4 units, for the CORDIC magnitude, the truncated square root and the rounded
  division, each below one unit. In drift20 the figure without the carrier turn is more than twice this away
  from the expected one.
- ``track_position``: 0, since the moves are exact integer comparisons (the smallest distance from the
  threshold is listed per case). In nextframe20 it is the position of tracking that starts at the true peak.

Limits
------

- The early-late fraction is a linear interpolator, but the CIR window (10 samples) on the pulse gives a rounded
  peak, where ``|P| - |E|`` is only {flatness:.1f}% of ``|P|``. The fraction then reads about ``2d / (1 + 2|d|)`` for a
  peak d samples off, and it is very sensitive to noise. CLOCK_DRIFT is therefore {over_read:.0f}% above the clock
  error in drift20 and mostly noise in phr_rate. The expected figures follow the definition. In settle20 the
  catch-up symbols leave a span of {settle["drift_span"]} of {settle["case"].track_symbols - 1} symbols, so the same fraction error weighs more on each
  symbol, and the tolerance against the clock error is {settle["drift_tolerance"]} units.
- When ``|P|`` is below both ``|E|`` and ``|L|`` the fraction's denominator is negative. The estimator divides the
  magnitudes and takes the sign of the quotient, which gives minus the model's clipped half sample. The tracker moves
  on from such a symbol unless ``|E|`` and ``|L|`` are equal, so a settled symbol gets there only then. No case has one.
- The pulse replay reads the first frame's capture at TRACK_POSITION, which was tracked on the second frame. In
  drift20 they differ from finger 0 by {tap_change} tap, and the correlation changes little because the peak is flat.
  In settle20 TRACK_POSITION ends {settle_change} taps from finger 0, so a pulse operation after that tracking would
  read the capture that far off the peak. settle20 runs no pulse operation.
- The variants hold the weight phase error constant over a run. At 850 kb/s (drift20, 20 ppm) one symbol already
  turns the carrier by {turn:.0f} degrees, so the weights must turn within each symbol. demod_frames lists how
  many decisions go wrong when they turn every eight symbols, once a symbol or never.
{two_path_limit}
- Finger search takes the four largest taps with no spacing rule, so the fingers sit on neighbouring lags of one
  or two paths.
- fullscale carries three 110 kb/s symbols and 1,040 payload symbols (not a full 127-octet payload of about
  1,210 symbols), because 110 kb/s symbols and 1,210 payload symbols do not fit in 2^18 stream words after a
  24-lane CIR.
"""
    return text


# SHORT-CIR CASES
# One clean path in one frame, found by a 3-pass CIR and a search. track_results demodulates the frame with the
# corrections that the same command's tracking measured, then runs the frame again to track it alone, to track it
# with a dump and to demodulate it with those corrections as overrides. pulse_window runs a pulse operation alone
# before any tracking, and after a command that tracked a drifting peak away from finger 0.

SHORT_CIR_PASSES = 3
SHORT_TRACK_MARGIN = 600  # cycles from the end of the search to the first tracked symbol
SHORT_TRACK_SYMBOLS = 2  # tracking alone and tracking with a dump
DUMP_TRACK_SYMBOL = 5  # tracked symbol at which the tracking with a dump starts
DEMOD_SPARE_CYCLES = 3000  # from the last tracked symbol to the demodulation, for the estimator, a dump and the host
PEAK_REACH = 1.35  # samples from finger 0 that the peak passes in the second symbol, for two moves at threshold 0


@dataclass
class ShortCase:
    name: str
    purpose: str
    seed: int
    channel: int
    code: int
    clock_ppm: float
    carrier_ppm: float
    noise: float
    lag: float  # peak lag at the CIR's symbol
    gain: tuple  # (magnitude in LSB at the pulse peak, phase in degrees)
    cir_start: int
    track_symbols: int
    track_threshold: int = None  # None for the threshold of a 0.6-sample offset
    phr_symbols: int = 0
    payload_symbols: int = 0
    demod_seed: int = 1
    capture_delay: int = 64


SHORT_CASE_LIST = [
    ShortCase(
        name="track_results",
        purpose="One command of capture, 3-pass CIR, search, tracking of 5 symbols and demodulation with the "
                "measured CARRIER_STEP and CLOCK_DRIFT (DEMOD_CORRECTION 3), then a dump of the soft symbols. The "
                "frame runs a second time for a capture, CIR and search, a tracking of symbols 0 and 1 alone, a "
                "tracking of symbols 5 and 6 with a dump of the pulse record, and a demodulation with the first "
                "command's CARRIER_STEP and CLOCK_DRIFT as overrides, whose soft symbols must equal the first ones. "
                "The peak stays within the move threshold, so no tracking moves. Carrier and chip clock error are "
                "15 ppm.",
        seed=71, channel=5, code=3, clock_ppm=15.0, carrier_ppm=15.0, noise=1.5, lag=60.4, gain=(70, 25),
        cir_start=100, track_symbols=5, phr_symbols=10, payload_symbols=100, demod_seed=0x1C35),
    ShortCase(
        name="pulse_window",
        purpose="A pulse operation alone after a capture, 3-pass CIR and search reads the window at tap 0, and one "
                "after a command of capture, 3-pass CIR, search and tracking reads it at TRACK_POSITION. The chip "
                "clock is 20 ppm slow and the carrier has no error, so PULSE_CORRELATION does not depend on "
                "CARRIER_STEP. Tracking starts once the peak has drifted past finger 0, and at threshold 0 it moves "
                "twice.",
        seed=73, channel=9, code=4, clock_ppm=-20.0, carrier_ppm=0.0, noise=1.5, lag=40.3, gain=(64, -40),
        cir_start=120, track_symbols=2, track_threshold=0),
]


def build_short(case):
    rng = np.random.default_rng(case.seed)
    code = model.code_values(case.code)
    error = case.clock_ppm * 1e-6
    carrier = case.carrier_ppm * 1e-6 * CARRIER_FREQUENCIES[case.channel]
    gain = case.gain[0] * np.exp(1j * np.radians(case.gain[1]))
    period = model.SYMBOL_SAMPLES / (1 + error)
    drift_per_symbol = -model.SYMBOL_SAMPLES * error / (1 + error)
    symbol_words = model.SYMBOL_SAMPLES // 4
    capture_sample = 4 * case.capture_delay
    with_data = case.payload_symbols > 0

    # TIMING
    # Tracking starts at a symbol boundary of the CIR's timing, the first after the search, or for two moves at
    # threshold 0 the first at which the peak has drifted far enough
    earliest = model.WINDOW_WORDS + case.capture_delay + 1245 * SHORT_CIR_PASSES + SEARCH_CYCLES + SHORT_TRACK_MARGIN
    elapsed = math.ceil((earliest - case.capture_delay - case.cir_start) / symbol_words)
    nearest = int(round(case.lag))
    if case.track_threshold == 0:
        while abs(case.lag + (elapsed + 1) * drift_per_symbol - nearest) < PEAK_REACH:
            elapsed += 1
    track_word = case.capture_delay + case.cir_start + elapsed * symbol_words
    dump_track_word = track_word + DUMP_TRACK_SYMBOL * symbol_words
    tracked = DUMP_TRACK_SYMBOL + SHORT_TRACK_SYMBOLS if with_data else case.track_symbols

    # FRAME
    reference = capture_sample + 4 * case.cir_start + case.lag  # peak of the symbol that starts the CIR
    lead = math.ceil((reference + 400) / model.SYMBOL_SAMPLES)
    total_symbols = case.phr_symbols + case.payload_symbols
    bits = None
    if with_data:
        bits = np.concatenate((rng.integers(0, 2, total_symbols - 2), [0, 0])).astype(np.int64)
    frame = Frame(
        code=code, start=reference - lead * period, preamble_symbols=lead + elapsed + tracked + 1,
        channel=Channel((0.0,), (gain,)), clock_error=error, carrier_offset=carrier,
        carrier_phase=float(rng.uniform(0, 2 * np.pi)), with_data=with_data, phr_rate=1, payload_rate=2,
        phr_symbols=case.phr_symbols, payload_symbols=case.payload_symbols, seed=case.demod_seed, bits=bits)
    signal = synthesize(frame, 4 * STREAM_LIMIT)
    capture_mask = np.zeros(STREAM_LIMIT, dtype=bool)
    interval_mask(capture_mask, case.capture_delay - 64, case.capture_delay + model.WINDOW_WORDS + 64)
    stream = quantize(signal, case.noise, capture_mask, rng)
    capture = stream[capture_sample:capture_sample + model.WINDOW_SAMPLES]

    # CIR AND FINGERS
    # Only the 24-lane lags of the passes are searched. The same fingers lead at 48 lanes.
    cir_i, cir_q = model.circular_cir(capture, case.cir_start, code, LANES_MIN, taps=LANES_MIN * SHORT_CIR_PASSES)
    threshold = int(np.max(np.abs(cir_i) + np.abs(cir_q)) // 4)
    fingers = model.find_fingers(cir_i, cir_q, threshold)
    wide_i, wide_q = model.circular_cir(capture, case.cir_start, code, 48, taps=48 * SHORT_CIR_PASSES)
    assert model.find_fingers(wide_i, wide_q, threshold) == fingers, "fingers depend on the lane count"
    tap = fingers[0].tap
    assert tap == nearest, (tap, case.lag)
    taps = [f.tap for f in fingers if f.valid]
    largest = max(max(abs(f.i), abs(f.q)) for f in fingers if f.valid)
    weight_shift = max(0, math.ceil(math.log2((largest + 1) / 128)))
    weights = model.finger_weights(fingers, weight_shift)
    track_threshold = case.track_threshold
    if track_threshold is None:
        scale = fingers[0].magnitude / window_sum(case.lag - tap)
        track_threshold = int(round(scale * (window_sum(MOVE_OFFSET - 1) - window_sum(MOVE_OFFSET + 1))))

    # LATER REGIONS
    later_mask = np.zeros(STREAM_LIMIT, dtype=bool)
    interval_mask(later_mask, track_word - 64, track_word + tracked * symbol_words + 64)
    stream_words = track_word + (tracked + 1) * symbol_words + 64
    layout = None
    demod_real = 0.0
    if with_data:
        layout = frame.layout()
        demod_real = frame.start + (model.CHIP_SAMPLES * frame.data_chip + 4.5) / (1 + error) - tap
        for k in range(layout.symbols):
            for b in (0, 1):
                chips, _ = layout.burst(k, b)
                first = demod_real + model.CHIP_SAMPLES * chips[0] / (1 + error) + min(taps) - BURST_MARGIN
                last = demod_real + model.CHIP_SAMPLES * (chips[-1] + 1) / (1 + error) + max(taps) + BURST_MARGIN
                interval_mask(later_mask, first / 4, last / 4 + 1)
        end_sample = demod_real + model.CHIP_SAMPLES * layout.total_chips / (1 + error) + max(taps) + BURST_MARGIN
        stream_words = int(math.ceil(end_sample / 4.0)) + 64
    assert stream_words <= STREAM_LIMIT, stream_words
    later_mask[stream_words:] = False
    assert not np.any(capture_mask & later_mask)
    stream = stream + quantize(signal, case.noise, later_mask, rng)
    mask = (capture_mask | later_mask)[:stream_words]
    stream = stream[:4 * stream_words]

    # TRACKING
    tracking = model.track(stream, 4 * track_word, code, tap, case.track_symbols, track_threshold)
    correction = 3 if with_data else 0
    carrier_step, clock_drift, drift_span = model.estimate(tracking, correction, 0)
    true_carrier = phase_step(carrier)
    true_drift = drift_per_symbol * model.DRIFT_UNITS
    drift_tolerance = int(math.ceil(2 * FRACTION_ERROR * model.DRIFT_UNITS / max(1, drift_span)))
    sensitivity = drift_sensitivity(tracking, drift_tolerance) if correction & 2 else 0.0
    assert sensitivity < CARRIER_TOLERANCE / 4, (case.name, sensitivity)
    result = dict(
        case=case, stream=stream, mask=mask, stream_words=stream_words, fingers=fingers, threshold=threshold,
        tracking=tracking, track_word=track_word, track_threshold=track_threshold, elapsed=elapsed,
        offset=case.lag + elapsed * drift_per_symbol - tap, carrier_step=carrier_step, clock_drift=clock_drift,
        drift_span=drift_span, true_carrier=true_carrier, true_drift=true_drift, layout=layout,
        sensitivity=sensitivity)
    shape, shape_words = pulse_shape_registers()
    plus, minus = model.code_registers(code)
    params = {
        "lanes_min": LANES_MIN,
        "stream_words": stream_words,
        "capture_delay": case.capture_delay,
        "code_plus": plus,
        "code_minus": minus,
        "cir_start": case.cir_start,
        "cir_passes": SHORT_CIR_PASSES,
        "search_threshold": threshold,
        "weight_shift": weight_shift,
        "track_word": track_word,
        "track_symbols": case.track_symbols,
        "track_threshold": track_threshold,
        "pulse_shape0": shape_words[0],
        "pulse_shape1": shape_words[1],
        "pulse_shape2": shape_words[2],
        "pulse_start": case.cir_start,
    }

    if not with_data:
        # PULSE WINDOWS
        # Tap 0 before any tracking, with CARRIER_STEP at its reset value
        step = 1 if drift_per_symbol > 0 else -1
        assert tracking.taps == [tap, tap + step, tap + 2 * step], tracking.taps
        at_start = model.pulse_correlation(capture, case.cir_start, 0, code, shape, 0.0)
        at_finger = model.pulse_correlation(capture, case.cir_start, tap, code, shape, carrier_step)
        at_track = model.pulse_correlation(capture, case.cir_start, tracking.position, code, shape, carrier_step)
        for other in (at_finger, at_track):
            assert abs(at_start.correlation - other.correlation) > 2 * CORRELATION_TOLERANCE
            assert at_start.energy_signal >> 8 != other.energy_signal >> 8
        assert abs(at_track.correlation - at_finger.correlation) > 2 * CORRELATION_TOLERANCE
        assert at_track.energy_signal >> 8 != at_finger.energy_signal >> 8
        assert 4 * case.cir_start + max(tap, tracking.position) + model.CHIP_SPACING * (model.CODE_CHIPS - 1) \
            + model.CHIP_SAMPLES <= model.WINDOW_SAMPLES, "pulse window wraps"
        params.update(demod_word=0, demod_sample=0, demod_frame=0, demod_seed=1, demod_shift=0,
                      demod_correction=correction, carrier_override=0, drift_override=0, dump_select=0x10,
                      command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_TRACK)
        pulse_lines = [
            ("track_position", tracking.position, 0),
            ("pulse_correlation", int(round(at_track.correlation)), CORRELATION_TOLERANCE),
            ("pulse_energy_signal", at_track.energy_signal >> 8, 0),
            ("pulse_energy_reference", at_track.energy_reference, 0),
            ("start_pulse_correlation", int(round(at_start.correlation)), CORRELATION_TOLERANCE),
            ("start_pulse_energy_signal", at_start.energy_signal >> 8, 0),
        ]
        result.update(params=params, pulse_lines=pulse_lines, at_start=at_start, at_finger=at_finger,
                      at_track=at_track, half=None)
        return result

    # SHORT TRACKINGS
    # The tracking with a dump must measure other figures than the tracking alone before it, so that a pulse record
    # written before its estimates shows
    assert tracking.moves == 0
    alone = model.track(stream, 4 * track_word, code, tap, SHORT_TRACK_SYMBOLS, track_threshold)
    dumped = model.track(stream, 4 * dump_track_word, code, tap, SHORT_TRACK_SYMBOLS, track_threshold)
    assert alone.moves == 0 and dumped.moves == 0
    alone_estimate = model.estimate(alone, correction, 0)
    dumped_estimate = model.estimate(dumped, correction, 0)
    short_tolerance = int(math.ceil(2 * FRACTION_ERROR * model.DRIFT_UNITS))
    assert (abs(alone_estimate[0] - dumped_estimate[0]) > 2 * CARRIER_TOLERANCE
            or abs(alone_estimate[1] - dumped_estimate[1]) > 2 * short_tolerance), (alone_estimate, dumped_estimate)

    # DEMODULATION
    reference_word = case.capture_delay + case.cir_start
    demod_carrier = int(round(carrier_step))
    demod_drift = int(round(clock_drift))
    sent_half, sent_polarity = frame.symbols_sent()
    best = None
    for start in (int(math.floor(demod_real)), int(math.ceil(demod_real))):
        metrics = model.demodulation_metrics(stream, start, layout, fingers, weights, demod_carrier, demod_drift,
                                             start_chip=model.start_chips(start, reference_word))
        chosen = metrics[np.arange(layout.symbols), sent_half]
        other = metrics[np.arange(layout.symbols), 1 - sent_half]
        score = float(np.min((np.abs(chosen) - np.abs(other)) / np.abs(chosen)))
        if best is None or score > best[0]:
            best = (score, start, metrics)
    _, demod_start, metrics = best
    start_chip = model.start_chips(demod_start, reference_word)
    # The shift suits the payload's 2-chip bursts, so the PHR's 16-chip bursts saturate
    payload_metrics = metrics[layout.burst_chips == layout.burst_chips[-1]]
    demod_shift = max(0, math.ceil(math.log2(np.max(np.abs(payload_metrics)) / 96)))
    _, saturations = model.soft_symbols(metrics, demod_shift)
    assert np.max(np.abs(metrics)) < (1 << 25), "26-bit metric overflow"
    phase_bound = max(PHASE_ERROR_MIN, abs(demod_carrier) * 2 * np.pi / model.PHASE_UNITS
                      * PHASE_MARGIN_SAMPLES / model.SYMBOL_SAMPLES)
    worst_soft = None
    variants = 0
    for phase_error in (-phase_bound, 0.0, phase_bound):
        for slip in SLIPS:
            for carrier_delta in (-CARRIER_TOLERANCE, 0, CARRIER_TOLERANCE):
                for drift_delta in (-drift_tolerance, 0, drift_tolerance):
                    trial = model.demodulation_metrics(
                        stream, demod_start, layout, fingers, weights, demod_carrier + carrier_delta,
                        demod_drift + drift_delta, phase_error, slip, start_chip=start_chip)
                    trial_soft, _ = model.soft_symbols(trial, demod_shift)
                    trial_half, trial_polarity = model.decisions(trial_soft)
                    assert np.array_equal(trial_half, sent_half) and np.array_equal(trial_polarity, sent_polarity), (
                        case.name, phase_error, slip, carrier_delta, drift_delta)
                    chosen = np.abs(trial_soft[np.arange(layout.symbols), sent_half])
                    other = np.abs(trial_soft[np.arange(layout.symbols), 1 - sent_half])
                    gap = int(np.min(chosen - other))
                    worst_soft = gap if worst_soft is None else min(worst_soft, gap)
                    variants += 1
    burst_metrics = model.demodulation_metrics(stream, demod_start, layout, fingers, weights, demod_carrier,
                                               demod_drift, burst_phase=True, start_chip=start_chip)
    burst_half, burst_polarity = model.decisions(model.soft_symbols(burst_metrics, demod_shift)[0])
    assert np.array_equal(burst_half, sent_half) and np.array_equal(burst_polarity, sent_polarity), "burst phase"

    # Decisions with the figures from before the tracking, 0 after a reset
    stale = model.demodulation_metrics(stream, demod_start, layout, fingers, weights, 0, 0, start_chip=start_chip)
    stale_half, stale_polarity = model.decisions(model.soft_symbols(stale, demod_shift)[0])
    stale_errors = int(np.count_nonzero((stale_half != sent_half) | (stale_polarity != sent_polarity)))
    assert stale_errors > 0

    demod_word = demod_start // 4
    track_end = dump_track_word + SHORT_TRACK_SYMBOLS * symbol_words + tap // 4 + TRACK_END_CYCLES
    assert demod_word >= track_end + DEMOD_SPARE_CYCLES, (demod_word, track_end)

    params.update(
        later_track_word=dump_track_word, short_track_symbols=SHORT_TRACK_SYMBOLS, demod_word=demod_word,
        demod_sample=demod_start % 4,
        demod_frame=1 | (2 << 2) | (case.phr_symbols << 4) | (case.payload_symbols << 16),
        demod_seed=case.demod_seed, demod_shift=demod_shift, demod_correction=correction, carrier_override=0,
        drift_override=0, dump_select=0x02,
        command=COMMAND_CAPTURE | COMMAND_CIR | COMMAND_SEARCH | COMMAND_TRACK | COMMAND_DEMODULATE)
    pulse_lines = [
        ("carrier_step", demod_carrier, CARRIER_TOLERANCE),
        ("clock_drift", demod_drift, drift_tolerance),
        ("track_position", tracking.position, 0),
        ("drift_span", drift_span, 0),
    ]
    result.update(
        params=params, pulse_lines=pulse_lines, half=sent_half, polarity=sent_polarity, exact_soft=False,
        demod_start=demod_start, demod_shift=demod_shift, worst_soft=worst_soft, variants=variants,
        stale_errors=stale_errors, saturations=saturations, alone_estimate=alone_estimate, dumped_estimate=dumped_estimate,
        start_turn=360 * ((demod_carrier * start_chip / model.SYMBOL_CHIPS / model.PHASE_UNITS + 0.5) % 1.0 - 0.5),
        largest=int(np.max(np.abs(metrics))))
    return result


def write_short_case(result):
    folder = CASES / result["case"].name
    folder.mkdir(parents=True, exist_ok=True)
    stream_path = folder / "stream.hex"
    write_stream(stream_path, result["stream"], result["mask"])
    assert np.array_equal(read_stream(stream_path, result["stream_words"]), result["stream"]), "stream read-back"
    assert stream_path.stat().st_size < FILE_LIMIT, stream_path.stat().st_size
    (folder / "params.txt").write_text("".join(f"{key} {value}\n" for key, value in result["params"].items()))
    (folder / "fingers.txt").write_text("".join(
        f"{f.valid} {f.tap} {f.i} {f.q} {f.magnitude}\n" for f in result["fingers"]))
    (folder / "pulse.txt").write_text("".join(
        f"{key} {value} {tolerance}\n" for key, value, tolerance in result["pulse_lines"]))
    if result["half"] is not None:
        (folder / "soft.txt").write_text(soft_lines(result))
    return {path.name: path.stat().st_size for path in sorted(folder.iterdir())}


def short_case_section(result):
    case = result["case"]
    params = result["params"]
    tracking = result["tracking"]
    title = case.name
    if case.carrier_ppm == case.clock_ppm:
        error = f"{case.clock_ppm:+g} ppm carrier and chip clock"
    elif case.carrier_ppm == 0:
        error = f"{case.clock_ppm:+g} ppm chip clock, no carrier error"
    else:
        error = f"{case.clock_ppm:+g} ppm chip clock, {case.carrier_ppm:+g} ppm carrier"
    moves = f"{tracking.taps[0]} to {tracking.position} in {tracking.moves} " + (
        "move" if tracking.moves == 1 else "moves")
    rows = [
        ("channel, code index", f"{case.channel}, {case.code}"),
        ("frequency error", error),
        ("noise per component", f"{case.noise:g} LSB"),
        ("path: lag (peak LSB, phase)", f"{case.lag:g} ({case.gain[0]}, {case.gain[1]} deg)"),
        ("capture_delay, cir_start", f"{case.capture_delay}, {case.cir_start}"),
        ("CIR passes, lags", f"{SHORT_CIR_PASSES}, 0 to {LANES_MIN * SHORT_CIR_PASSES - 1}"),
        ("search_threshold, finger 0", f"{result['threshold']}, {tracking.taps[0]}"),
        ("track_word, track_symbols", f"{result['track_word']}, {case.track_symbols}"),
        ("symbols from the CIR's symbol to tracking symbol 0", str(result["elapsed"])),
        ("peak offset from finger 0 at tracking symbol 0", f"{result['offset']:+.2f} samples"),
        ("track_threshold", str(result["track_threshold"])),
        ("tracked taps", moves),
    ]
    figures = []
    if result["half"] is None:
        rows.append(("pulse_start", str(params["pulse_start"])))
        for name, pulse_result in (("tap 0", result["at_start"]),
                                   (f"finger 0 (tap {tracking.taps[0]})", result["at_finger"]),
                                   (f"TRACK_POSITION (tap {tracking.position})", result["at_track"])):
            figures += [
                (f"PULSE_CORRELATION, window at {name}", f"{pulse_result.correlation:.0f}"),
                (f"PULSE_ENERGY_SIGNAL, window at {name}", str(pulse_result.energy_signal >> 8)),
            ]
        figures.append(("PULSE_ENERGY_REFERENCE", str(result["at_track"].energy_reference)))
    else:
        layout = result["layout"]
        alone, dumped = result["alone_estimate"], result["dumped_estimate"]
        rows += [
            ("later_track_word, short_track_symbols",
             f"{params['later_track_word']}, {params['short_track_symbols']}"),
            ("PHR", f"{case.phr_symbols} symbols at {RATE_NAMES[1]}"),
            ("payload", f"{case.payload_symbols} symbols at {RATE_NAMES[2]}"),
            ("demod_word, demod_sample", f"{params['demod_word']}, {params['demod_sample']}"),
            ("demod_shift", str(result["demod_shift"])),
        ]
        figures = [
            ("CARRIER_STEP", f"{result['carrier_step']:.1f} (frequency error alone {result['true_carrier']:.1f})"),
            ("CLOCK_DRIFT", f"{result['clock_drift']:.1f} (clock error alone {result['true_drift']:.1f})"),
            ("TRACK_POSITION, DRIFT_SPAN", f"{tracking.position}, {result['drift_span']}"),
            ("CARRIER_STEP, CLOCK_DRIFT of symbols 0 and 1", f"{alone[0]:.1f}, {alone[1]:.1f}"),
            ("CARRIER_STEP, CLOCK_DRIFT of symbols 5 and 6", f"{dumped[0]:.1f}, {dumped[1]:.1f}"),
            ("DEMOD_SYMBOLS", str(layout.symbols)),
            ("DEMOD_SATURATIONS", str(result["saturations"])),
            ("largest metric", str(result["largest"])),
            ("smallest soft gap over the variants", f"{result['worst_soft']} ({result['variants']} variants)"),
            ("carrier turn from the CIR reference to the start", f"{result['start_turn']:+.0f} degrees"),
            ("wrong decisions with carrier step and drift 0", f"{result['stale_errors']} of {layout.symbols}"),
        ]
    text = [title, "-" * len(title), "", textwrap.fill(case.purpose, 112), "", table(("item", "value"), rows), "",
            table(("expected figure", "value"), figures), ""]
    return "\n".join(text)


def main():
    results = []
    for case in CASE_LIST:
        result = build(case)
        assert result["stream_words"] <= STREAM_TARGET, (case.name, result["stream_words"])
        lags = [lag for lag, _ in result["peaks"]]
        for lag, found in result["peaks"]:
            # Paths within a chip of each other merge into one peak
            if any(0 < abs(other - lag) < model.CHIP_SAMPLES for other in lags):
                continue
            assert abs(found - lag) <= 0.5 or (lag != round(lag) and abs(found - lag) <= 1), (case.name, lag, found)
        sizes = write_case(result)
        results.append(result)
        print(f"{case.name}: {result['stream_words']} words, {int(result['mask'].sum())} in file, "
              + ", ".join(f"{name} {size}" for name, size in sizes.items()))
    track_results = []
    for case in TRACK_CASE_LIST:
        result = build_tracking(case)
        sizes = write_track_case(result)
        track_results.append(result)
        print(f"{case.name}: {result['stream_words']} words, {int(result['mask'].sum())} in file, "
              + ", ".join(f"{name} {size}" for name, size in sizes.items()))
    short_results = []
    for case in SHORT_CASE_LIST:
        result = build_short(case)
        sizes = write_short_case(result)
        short_results.append(result)
        print(f"{case.name}: {result['stream_words']} words, {int(result['mask'].sum())} in file, "
              + ", ".join(f"{name} {size}" for name, size in sizes.items()))
    later_result = build_later_cir(LATER_CIR_CASE)
    sizes = write_later_cir_case(later_result)
    print(f"{LATER_CIR_CASE.name}: {later_result['stream_words']} words, {int(later_result['mask'].sum())} in file, "
          + ", ".join(f"{name} {size}" for name, size in sizes.items()))
    (CASES / "README.rst").write_text(readme(results, track_results, short_results, [later_result]))


if __name__ == "__main__":
    main()
