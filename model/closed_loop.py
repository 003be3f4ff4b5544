#!/usr/bin/env python3
# ============================================================================
# closed_loop.py  Repeated sweeps against a mismatched DAC
# ============================================================================

import argparse

import numpy as np

import timc_model as model
from plant import InterleavedDac, Observer

PAD_WORDS = 32
TEST_SAMPLES = 1 << 15

SIGNALS = {
    "broadband": {"low": 0.01, "high": 0.40, "rms": 1800.0},
    "lowpass":   {"low": 0.00, "high": 0.08, "rms": 2600.0},
    "strong":    {"low": 0.00, "high": 0.02, "rms": 4000.0},
}
TONE_BIN = {"broadband": 5501, "lowpass": 1201, "strong": 301}


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def band_noise(random, length, low, high, rms):
    spectrum = np.fft.rfft(random.normal(size=length))
    frequency = np.fft.rfftfreq(length)
    spectrum[(frequency < low) | (frequency > high)] = 0.0
    signal = np.fft.irfft(spectrum, length)
    signal *= rms / signal.std()
    return model.saturate(np.round(signal).astype(np.int64), model.SAMPLE_BITS)


# ----------------------------------------------------------------------------
# Figures of merit
# ----------------------------------------------------------------------------
def mismatch_db(dac, coefficients, test):
    words = test.reshape(-1, model.PHASES)
    corrected = model.correct(words, np.ones(len(words), bool), coefficients).reshape(-1)
    error = dac.output(corrected) - dac.common_output(test)
    keep = slice(64, -64)
    return 10.0 * np.log10(np.mean(error[keep] ** 2) / np.mean(test[keep].astype(float) ** 2))


def floor_db(dac, test):
    """Least-squares optimum of the taps for this plant and signal."""
    target = dac.common_output(test) - dac.output(test)
    phase = np.arange(len(test)) % model.PHASES
    columns = []
    for sub_dac in range(model.PHASES):
        for offset in model.offsets():
            regressor = np.where(phase == sub_dac, np.roll(test, -offset), 0).astype(float)
            columns.append(dac.output(regressor))
    keep = slice(64, -64)
    matrix = np.stack(columns, axis=1)[keep]
    solution, *_ = np.linalg.lstsq(matrix, target[keep], rcond=None)
    error = target[keep] - matrix @ solution
    return 10.0 * np.log10(np.mean(error ** 2) / np.mean(test[keep].astype(float) ** 2))


def image_dbc(dac, coefficients, frequency_bin):
    """Largest interleaving image of a full-scale tone, relative to the tone."""
    sample = np.arange(TEST_SAMPLES)
    tone = np.round(6000.0 * np.cos(2 * np.pi * frequency_bin * sample / TEST_SAMPLES)).astype(np.int64)
    words = tone.reshape(-1, model.PHASES)
    corrected = model.correct(words, np.ones(len(words), bool), coefficients).reshape(-1)
    spectrum = np.abs(np.fft.rfft(dac.output(corrected) * np.hanning(TEST_SAMPLES)))
    carrier = spectrum[frequency_bin]
    images = []
    for harmonic in range(1, model.PHASES):
        for image_bin in (harmonic * TEST_SAMPLES // 8 + frequency_bin,
                          harmonic * TEST_SAMPLES // 8 - frequency_bin):
            folded = image_bin % TEST_SAMPLES
            folded = min(folded, TEST_SAMPLES - folded)
            images.append(spectrum[folded])
    return 20.0 * np.log10(max(images) / carrier)


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------
def run(mu, sweeps, signal, seed, report_at):
    random = np.random.default_rng(seed)
    dac = InterleavedDac(gain=random.normal(0.0, 0.005, model.PHASES),
                         skew=random.normal(0.0, 0.01, model.PHASES))
    observer = Observer(gain=1.002, noise=1.0, seed=seed + 1)
    settings = dict(model.RESET_SETTINGS, mu=mu)
    adaptation = model.Adaptation(settings=settings, auto_commit=True)
    test = band_noise(np.random.default_rng(seed + 2), TEST_SAMPLES, **SIGNALS[signal])

    def measure():
        return (mismatch_db(dac, adaptation.active, test),
                image_dbc(dac, adaptation.active, TONE_BIN[signal]))

    figures = {0: measure()}
    outcomes = np.zeros(7, dtype=int)
    block_samples = (model.REF_WORDS + 2 * PAD_WORDS) * model.PHASES
    start = PAD_WORDS * model.PHASES
    while adaptation.counts["update"] < sweeps:
        phi = next(pair for pair in range(4) if not adaptation.filled & (1 << pair))
        stimulus = band_noise(random, block_samples, **SIGNALS[signal])
        words = stimulus.reshape(-1, model.PHASES)
        corrected = model.correct(words, np.ones(len(words), bool), adaptation.active)
        waveform = dac.output(corrected.reshape(-1))
        reference = stimulus[start:start + model.REF_SAMPLES]
        observed = observer.block(waveform, start, phi, int(random.integers(-2, 3)))

        outcome, _ = adaptation.block(reference, observed, phi)
        outcomes[outcome] += 1
        if adaptation.filled == 0 and adaptation.counts["update"] in report_at:
            figures.setdefault(adaptation.counts["update"], measure())
    return figures, outcomes, adaptation, floor_db(dac, test)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mu", type=int, nargs="+", default=[9, 10, 11, 12])
    parser.add_argument("--sweeps", type=int, default=80)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--signal", nargs="+", default=list(SIGNALS))
    arguments = parser.parse_args()

    report_at = sorted({count for count in (1, 2, 5, 10, 20, 40) if count < arguments.sweeps} | {arguments.sweeps})
    for signal in arguments.signal:
        print(f"signal {signal}: differential error / largest image (dB), by sweeps")
        print("mu    " + "".join(f"{count:>14d}" for count in [0] + report_at) + "   frozen  holds")
        for mu in arguments.mu:
            figures, outcomes, adaptation, floor = run(mu, arguments.sweeps, signal, arguments.seed, report_at)
            cells = "".join(f"{figures[count][0]:7.1f}/{figures[count][1]:6.1f}"
                            for count in [0] + report_at)
            frozen = int(outcomes[1:].sum())
            print(f"{mu:<6d}{cells}   {frozen:6d}  {adaptation.counts['hold']:5d}")
        print(f"least-squares floor of {model.TAPS} taps: {floor:.1f} dB")


if __name__ == "__main__":
    main()
