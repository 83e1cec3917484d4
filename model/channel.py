# ============================================================================
# channel.py : multipath, carrier and clock offset, noise, quantizer
# ============================================================================

import math

import numpy as np

CARRIER_OVER_SAMPLE_RATE = 6.5
TURN_STEPS = 1 << 24

# Band-limited pulse, the main lobe of sinc(t / 2). Its tails would stand
# over the first path threshold for tens of taps ahead of the pulse.
PULSE_SPAN = 2


def frequency_word(ppm):
    """Derotator word matching a carrier offset in ppm of 6,489.6 MHz."""
    return int(round(ppm * 1e-6 * CARRIER_OVER_SAMPLE_RATE * TURN_STEPS))


class Scene:
    """Received baseband at 998.4 Msps, built up path by path."""

    def __init__(self, words, seed):
        self.words = words
        self.samples = np.zeros(10 * words, dtype=complex)
        self.rng = np.random.default_rng(seed)

    def add_packet(self, waveform, start, gain=1.0, paths=((0, 1.0),),
                   carrier_ppm=0.0, clock_ppm=0.0, band_limited=False):
        """Places a packet at sample time start (integer)."""
        if band_limited:
            self.add_shaped_packet(waveform, start, gain, paths, carrier_ppm, clock_ppm)
            return
        positions = waveform.positions
        if clock_ppm:
            positions = np.rint(positions / (1.0 + clock_ppm * 1e-6)).astype(np.int64)
        turns_per_sample = carrier_ppm * 1e-6 * CARRIER_OVER_SAMPLE_RATE
        for delay, amplitude in paths:
            times = start + positions + delay
            keep = (times >= 0) & (times < len(self.samples))
            times = times[keep]
            rotation = np.exp(2j * math.pi * turns_per_sample * times)
            np.add.at(self.samples, times, gain * amplitude * waveform.values[keep] * rotation)

    def add_shaped_packet(self, waveform, start, gain, paths, carrier_ppm, clock_ppm):
        """Packet of sinc pulses at their exact times, for a 499.2 MHz channel."""
        positions = waveform.positions / (1.0 + clock_ppm * 1e-6)
        turns_per_sample = carrier_ppm * 1e-6 * CARRIER_OVER_SAMPLE_RATE
        spread = np.arange(-PULSE_SPAN + 1, PULSE_SPAN + 1)
        for delay, amplitude in paths:
            exact = start + positions + delay
            times = np.floor(exact).astype(np.int64)[:, None] + spread[None, :]
            shape = np.sinc((times - exact[:, None]) / 2.0)
            keep = (times >= 0) & (times < len(self.samples))
            rotation = np.exp(2j * math.pi * turns_per_sample * times)
            values = gain * amplitude * waveform.values[:, None] * shape * rotation
            np.add.at(self.samples, times[keep], values[keep])

    def add_burst(self, start, length, sigma):
        """Wideband interference as a Gaussian burst."""
        end = min(start + length, len(self.samples))
        count = end - start
        self.samples[start:end] += sigma * (self.rng.standard_normal(count)
                                            + 1j * self.rng.standard_normal(count))

    def add_noise(self, sigma, dc=0j):
        count = len(self.samples)
        self.samples += sigma * (self.rng.standard_normal(count)
                                 + 1j * self.rng.standard_normal(count))
        self.samples += dc

    def add_offset(self, dc, start=0, end=None):
        """Front-end DC offset from sample start to end (exclusive)."""
        self.samples[start:end] += dc

    def add_pattern(self, start, values):
        self.samples[start:start + len(values)] += values

    def quantize(self, low=-2048, high=2047):
        """Raw front-end words as (I, Q) integer arrays of shape (words, 10)."""
        in_phase = np.clip(np.floor(self.samples.real + 0.5), low, high).astype(np.int64)
        quadrature = np.clip(np.floor(self.samples.imag + 0.5), low, high).astype(np.int64)
        return in_phase.reshape(self.words, 10), quadrature.reshape(self.words, 10)

    def quantize_exact(self):
        """Raw words already inside -32..31, for manual gain 32."""
        return self.quantize(-32, 31)
