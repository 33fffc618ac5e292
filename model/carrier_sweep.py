#!/usr/bin/env python3
import math
import sys

import numpy as np

import uwb_model as model
from frame_generator import (
    CARRIER_FREQUENCIES, SAMPLE_RATE, SHORT_SFD, SYMBOL_CHIPS, Channel, Frame, quantize, synthesize)
from make_cases import (
    CIR_CYCLES, LANES_MIN, MOVE_OFFSET, START_MARGIN, TRACK_ALLOWANCE, phase_step, window_sum)

PASS_CYCLES = 1245
CAPTURE_DELAY = 64
CIR_START = 120
STREAM_WORDS = 1 << 18
SEARCH_ALLOWANCE = TRACK_ALLOWANCE - CIR_CYCLES  # search and host after the CIR


def same_tap_step(tracking):
    """Carrier step of the earlier estimator: prompt products of symbols at one tap only, 0 with none."""
    kept = [k for k in range(1, len(tracking.prompt)) if tracking.taps[k] == tracking.taps[k - 1]]
    if not kept:
        return 0.0
    steps = np.angle(tracking.prompt[kept] * np.conj(tracking.prompt[[k - 1 for k in kept]]))
    return float(np.mean(steps)) * model.PHASE_UNITS / (2 * np.pi)


def run_frame(seed, lanes, passes, symbols, clock_ppm, residual, lags, gains, phr_symbols, payload_symbols,
              channel_number=9, code_index=4, noise=1.5, tap_shift=0):
    rng = np.random.default_rng(seed)
    code = model.code_values(code_index)
    error = clock_ppm * 1e-6
    if residual is None:
        carrier = error * CARRIER_FREQUENCIES[channel_number]
    else:
        carrier = residual * SAMPLE_RATE / (model.SYMBOL_SAMPLES * model.PHASE_UNITS)
    lags = np.array(lags, dtype=float)
    channel = Channel(tuple(lags - lags[0]), tuple(m * np.exp(1j * np.radians(p)) for m, p in gains))

    # one long preamble from before the capture to past the tracked symbols, then SFD, PHR and payload
    capture_sample = 4 * CAPTURE_DELAY
    s0 = 4 * CIR_START
    lead = math.ceil((capture_sample + s0 + lags[0] + 400) / model.SYMBOL_SAMPLES)
    allowance = passes * PASS_CYCLES + SEARCH_ALLOWANCE
    symbol_words = model.SYMBOL_SAMPLES // 4
    elapsed = math.ceil((model.WINDOW_WORDS + allowance + START_MARGIN - CIR_START) / symbol_words)
    preamble = lead + elapsed + symbols + 1
    bits = np.concatenate((rng.integers(0, 2, phr_symbols + payload_symbols - 2), [0, 0])).astype(np.int64)
    frame = Frame(
        code=code, start=capture_sample + s0 + lags[0] - lead * model.SYMBOL_SAMPLES / (1 + error),
        preamble_symbols=preamble, channel=channel, clock_error=error, carrier_offset=carrier,
        carrier_phase=float(rng.uniform(0, 2 * np.pi)), with_data=True, phr_rate=1, payload_rate=2,
        phr_symbols=phr_symbols, payload_symbols=payload_symbols, seed=int(rng.integers(1, 1 << 15)), bits=bits)
    samples = 4 * STREAM_WORDS
    stream = quantize(synthesize(frame, samples), noise, np.ones(STREAM_WORDS, dtype=bool), rng)
    capture = stream[capture_sample:capture_sample + model.WINDOW_SAMPLES]

    # CIR over the passes run, search
    cir_i, cir_q = model.circular_cir(capture, CIR_START, code, lanes)
    reached = min(model.CIR_TAPS, passes * lanes)
    cir_i[reached:] = 0
    cir_q[reached:] = 0
    magnitude = np.abs(cir_i) + np.abs(cir_q)
    fingers = model.find_fingers(cir_i, cir_q, int(np.max(magnitude) // 4))
    largest = max(max(abs(f.i), abs(f.q)) for f in fingers if f.valid)
    weights = model.finger_weights(fingers, max(0, math.ceil(math.log2((largest + 1) / 128))))
    tap = fingers[0].tap
    strongest = int(np.argmin(np.abs(lags - tap)))

    # tracking from the first symbol boundary after the search
    track_word = CAPTURE_DELAY + CIR_START + elapsed * symbol_words
    scale = fingers[0].magnitude / window_sum(lags[strongest] - tap)
    threshold = int(round(scale * (window_sum(MOVE_OFFSET - 1) - window_sum(MOVE_OFFSET + 1))))
    tracking = model.track(stream, 4 * track_word, code, tap + tap_shift, symbols, threshold)  # tau_0
    drift = int(round(-model.SYMBOL_SAMPLES * error / (1 + error) * model.DRIFT_UNITS))
    old_step = same_tap_step(tracking)
    shared_step = model.estimate(tracking, 0, 0)[0]
    new_step, measured_drift = model.estimate(tracking, 1, drift)[:2]
    measured_step = model.estimate(tracking, 3, 0)[0]

    # demodulation with the drift override and each carrier
    true_step = phase_step(carrier)
    layout = frame.layout()
    sent_half, sent_polarity = frame.symbols_sent()
    data_chip = (preamble + len(SHORT_SFD)) * SYMBOL_CHIPS
    demod_real = frame.start + (model.CHIP_SAMPLES * data_chip + 4.5) / (1 + error) + lags[strongest] - lags[0] - tap
    reference_word = CAPTURE_DELAY + CIR_START

    def wrong(start, step):
        metrics = model.demodulation_metrics(stream, start, layout, fingers, weights, step, drift,
                                             start_chip=model.start_chips(start, reference_word))
        half, polarity = model.decisions(model.soft_symbols(metrics, 10)[0])
        return int(np.count_nonzero((half != sent_half) | (polarity != sent_polarity)))

    start = min((int(math.floor(demod_real)), int(math.ceil(demod_real))),
                key=lambda s: wrong(s, int(round(true_step))))
    # |P| of the last symbol against the largest magnitude within 10 taps of its prompt tap
    offsets, values = model.template_offsets(code)
    base = 4 * track_word + model.SYMBOL_SAMPLES * (symbols - 1)
    profile = [model.l1(complex(np.sum(stream[base + tracking.taps[-2] + d + offsets] * values)))
               for d in range(-10, 11)]
    return dict(
        taps=tracking.taps, moves=tracking.moves, peak_ratio=profile[10] / max(profile), threshold=threshold, true=true_step, old=old_step, shared=shared_step, new=new_step,
        measured=measured_step, drift=drift, measured_drift=measured_drift,
        wrong_true=wrong(start, int(round(true_step))), wrong_old=wrong(start, int(round(old_step))),
        wrong_shared=wrong(start, int(round(shared_step))), wrong_new=wrong(start, int(round(new_step))),
        wrong_measured=wrong(start, int(round(measured_step))), symbols=layout.symbols)


ESTIMATES = ("old", "shared", "new", "measured")


def report(title, rows):
    print(title)
    print(f"{'frame':>5} {'carrier':>8} {'moves':>5} {'drift':>7} {'measured':>8} "
          + " ".join(f"{name + ' error':>15}" for name in ESTIMATES)
          + f" {'wrong true':>10} " + " ".join(f"{'wrong ' + name:>14}" for name in ESTIMATES))
    for index, row in enumerate(rows):
        print(f"{index:5d} {row['true']:8.0f} {row['moves']:5d} {row['drift']:7d} {row['measured_drift']:8.0f} "
              + " ".join(f"{row[name] - row['true']:15.1f}" for name in ESTIMATES)
              + f" {row['wrong_true']:10d} " + " ".join(f"{row['wrong_' + name]:14d}" for name in ESTIMATES))
    print(f"wrong decisions of {rows[0]['symbols']}, true carrier: largest {max(r['wrong_true'] for r in rows)}, "
          f"frames with any {sum(r['wrong_true'] > 0 for r in rows)}")
    for name in ESTIMATES:
        errors = [row[name] - row["true"] for row in rows]
        wrong = [row["wrong_" + name] for row in rows]
        print(f"{name:>9}: error {min(errors):+.1f} to {max(errors):+.1f}, wrong decisions largest {max(wrong)}, "
              f"frames with any {sum(w > 0 for w in wrong)}")
    print()


def random_frame(n, tap_shift=0):
    """Frame n of the random two-path sweep: second path 1.5 to 9.5 samples later at 0.3 to 0.9 of the first, at any
    phase for even n and within 40 degrees of opposite phase for odd n, and 10 to 20 ppm chip clock and carrier error
    of either sign. tau_0 lies tap_shift samples after finger 0."""
    rng = np.random.default_rng(5000 + n)
    first = float(rng.uniform(200.0, 201.0))
    delay = float(rng.uniform(1.5, 9.5))
    gain = float(rng.uniform(0.3, 0.9))
    turn = float(rng.uniform(0.0, 360.0)) if n % 2 == 0 else float(rng.uniform(140.0, 220.0))
    ppm = float(rng.uniform(10.0, 20.0)) * (1 if rng.integers(0, 2) else -1)
    row = run_frame(6000 + n, LANES_MIN, 43, 10, ppm, None, (first, first + delay), ((60, -40), (60 * gain, turn - 40)),
                    19, 200, tap_shift=tap_shift)
    row.update(delay=delay, gain=gain, turn=turn, ppm=ppm, shift=tap_shift)
    return row


def shifted_frame(n):
    """Frame n of the random sweep with tau_0 placed 2 to 6 samples after finger 0, away from the peak the way
    the drift carries it, as a host placement within the pull-in may leave it."""
    shift = 2 + n % 5
    row = random_frame(n, 0)
    return random_frame(n, shift if row["ppm"] > 0 else -shift)


def opposite(row):
    return abs((row["turn"] - 180.0 + 180.0) % 360.0 - 180.0) <= 40.0


def sweep_report(rows):
    print(f"{'frame':>5} {'delay':>5} {'gain':>4} {'turn':>4} {'ppm':>6} {'shift':>5} {'moves':>5} {'P/peak':>6} "
          f"{'error':>7} {'wrong':>5} {'wrong true':>10}")
    for index, row in enumerate(rows):
        print(f"{index:5d} {row['delay']:5.2f} {row['gain']:4.2f} {row['turn']:4.0f} {row['ppm']:+6.1f} "
              f"{row['shift']:+5d} {row['moves']:5d} {row['peak_ratio']:6.2f} {row['new'] - row['true']:+7.1f} "
              f"{row['wrong_new']:5d} {row['wrong_true']:10d}")
    near = [r for r in rows if r["delay"] <= 7.0 and opposite(r)]
    for name, group in (("all frames", rows), ("second path within 7 samples and 40 degrees of opposite phase", near),
                        ("the other frames", [r for r in rows if r not in near])):
        errors = [abs(r["new"] - r["true"]) for r in group]
        held = [abs(r["new"] - r["true"]) for r in group if r["wrong_new"] == 0]
        print(f"{name}: {len(group)} frames, CARRIER_STEP error largest {max(errors):.1f} units a symbol, "
              f"largest where every decision held {max(held) if held else float('nan'):.1f}, "
              f"frames with any wrong decision {sum(r['wrong_new'] > 0 for r in group)} "
              f"(with the signal's carrier {sum(r['wrong_true'] > 0 for r in group)}), "
              f"more than 100 units off {sum(abs(r['new'] - r['true']) > 100 for r in group)}, last |P| under 0.5 and "
              f"under 0.3 of the largest magnitude within 10 taps {sum(r['peak_ratio'] < 0.5 for r in group)} and "
              f"{sum(r['peak_ratio'] < 0.3 for r in group)}")
    print()


def main():
    inputs = sys.argv[1:] or ["A", "B", "R", "S"]
    magnitudes = np.linspace(4100, 7700, 6)
    residuals = [sign * m for m in magnitudes for sign in (1, -1)]
    if "A" in inputs:
        for lanes, passes, symbols in ((LANES_MIN, 43, 5), (48, 22, 3)):
            rows = [run_frame(1000 + n, lanes, passes, symbols, 20.0, residual, (203.45,), ((64, -40),), 19, 100)
                    for n, residual in enumerate(residuals)]
            report(f"Input A: one path, +20 ppm chip clock, {lanes} lanes, {passes} passes, N = {symbols}", rows)
    if "B" in inputs:
        for ppm in (20.0, 30.0):
            rows = [run_frame(2000 + n, LANES_MIN, 43, 10, ppm, None, (203.0, 208.5), ((60, -40), (42, 50)), 19, 200)
                    for n in range(16)]
            report(f"Input B: two paths, {ppm:+g} ppm, 24 lanes, 43 passes, N = 10", rows)
    if "R" in inputs or "S" in inputs:
        from multiprocessing import Pool
        with Pool(3) as pool:
            if "R" in inputs:
                rows = pool.map(random_frame, range(288))
                print("Input R: 288 random two-path frames, 24 lanes, 43 passes, N = 10 from the first symbol after "
                      "the search, tau_0 on finger 0, carrier with the chip clock error")
                sweep_report(rows)
            if "S" in inputs:
                rows = pool.map(shifted_frame, range(288))
                print("Input S: the frames of input R with tau_0 2 to 6 samples after finger 0 in the drift's "
                      "direction")
                sweep_report(rows)


if __name__ == "__main__":
    main()
