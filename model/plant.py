# ============================================================================
# plant.py  Interleaved DAC and observation receiver models
# ============================================================================

import numpy as np

from timc_model import OBS_BITS, OBS_SAMPLES, PHASES, saturate

KERNEL_HALF = 24


# ----------------------------------------------------------------------------
# Analog plant for closed-loop runs
# ----------------------------------------------------------------------------
class InterleavedDac:
    """Eight sub-DACs with their own gain and skew, as seen by a full-rate observer.

    Sample n of phase p leaves its sub-DAC scaled by 1 + gain[p] and late by
    skew[p] sample periods. The output is reconstructed with a windowed sinc and
    read at the ideal instants, which is the waveform the observation sees.
    """

    def __init__(self, gain, skew):
        self.gain = np.asarray(gain, dtype=float)
        self.skew = np.asarray(skew, dtype=float)

    @staticmethod
    def kernel(delay):
        position = np.arange(-KERNEL_HALF, KERNEL_HALF + 1) - delay
        window = np.kaiser(2 * KERNEL_HALF + 1, 8.0)
        return np.sinc(position) * window

    def output(self, samples, gain=None, skew=None):
        gain = self.gain if gain is None else np.asarray(gain, dtype=float)
        skew = self.skew if skew is None else np.asarray(skew, dtype=float)
        samples = np.asarray(samples, dtype=float)
        phase = np.arange(len(samples)) % PHASES
        waveform = np.zeros(len(samples))
        for sub_dac in range(PHASES):
            part = np.where(phase == sub_dac, samples * (1.0 + gain[sub_dac]), 0.0)
            waveform += np.convolve(part, self.kernel(skew[sub_dac]), mode="same")
        return waveform

    def common_output(self, samples):
        """Output with only the mean gain and skew, the part left to the DPD."""
        gain = np.full(PHASES, self.gain.mean())
        skew = np.full(PHASES, self.skew.mean())
        return self.output(samples, gain, skew)


class Observer:
    """Observation receiver at four times the DAC code scale."""

    def __init__(self, gain=1.0, noise=1.0, seed=1):
        self.gain = gain
        self.noise = noise
        self.random = np.random.default_rng(seed)

    def block(self, waveform, start, phi, lag):
        """Observed samples of a block whose reference sample 0 is waveform[start]."""
        index = start + 4 * (np.arange(OBS_SAMPLES) + lag) + phi
        value = 4.0 * self.gain * waveform[index]
        value += self.random.normal(0.0, self.noise, OBS_SAMPLES)
        return saturate(np.floor(value + 0.5).astype(np.int64), OBS_BITS)


# ----------------------------------------------------------------------------
# Integer plant for testbench vectors
# ----------------------------------------------------------------------------
PLANT_SHIFT = 6


def integer_observation(stream, gain, slope):
    """Observation of every sample of a DAC output stream in integer arithmetic.

    obs[n] = sat16(4 y[n] + ((gain[p] y[n] + slope[p] (y[n+1] - y[n-1])) >>> 6))
    with p = n mod 8 and the stream taken as periodic at its ends.
    """
    stream = np.asarray(stream, dtype=np.int64)
    phase = np.arange(len(stream)) % PHASES
    following = np.roll(stream, -1)
    preceding = np.roll(stream, 1)
    term = np.asarray(gain)[phase] * stream + np.asarray(slope)[phase] * (following - preceding)
    return saturate(4 * stream + (term >> PLANT_SHIFT), OBS_BITS)
