"""ADC sample streams with GPS-like signals in noise, and channel set-up words that follow them."""

import math
from dataclasses import dataclass

import numpy as np

from .ca_code import CODE_LENGTH, ca_code
from .state import channel_words

SAMPLE_RATE = 45.012e6
CHIP_RATE = 1.023e6
L1_FREQUENCY = 1575.42e6


@dataclass
class Signal:
    prn: int
    code_phase: float = 0.0
    doppler: float = 0.0
    amplitude: float = 1.0
    carrier_phase: float = 0.0
    rate_scale: float = 1.0

    def chip_rate(self):
        return CHIP_RATE * self.rate_scale * (1.0 + self.doppler / L1_FREQUENCY)

    def code_phase_at(self, sample):
        return self.code_phase + sample * self.chip_rate() / SAMPLE_RATE


def frequency_word(hertz):
    return round(hertz / SAMPLE_RATE * 2**32) & 0xFFFFFFFF


def rate_word(chips_per_second):
    return round(chips_per_second / SAMPLE_RATE * 2**32) & 0xFFFFFFFF


def adc_stream(num_samples, seed, signals=(), noise=2.5, intermediate_frequency=0.0, first_sample=0):
    """Samples `first_sample` onward as an (N, 2) array of 4-bit I and Q.

    The noise for sample n depends only on the seed and n, so a stream can be made in pieces.
    """
    sample = np.arange(first_sample, first_sample + num_samples, dtype=np.int64)
    in_phase = np.zeros(num_samples)
    quadrature = np.zeros(num_samples)

    for signal in signals:
        code = 1 - 2 * np.array(ca_code(signal.prn), dtype=np.int64)
        chips = np.floor(signal.code_phase + sample * (signal.chip_rate() / SAMPLE_RATE)).astype(np.int64)
        cycles = signal.carrier_phase + sample * ((intermediate_frequency + signal.doppler) / SAMPLE_RATE)
        angle = 2 * math.pi * np.mod(cycles, 1.0)
        value = signal.amplitude * code[chips % CODE_LENGTH]
        in_phase += value * np.cos(angle)
        quadrature += value * np.sin(angle)

    # noise in chunks of 4096 samples, each seeded by its chunk number
    chunk = 4096
    first_chunk = first_sample // chunk
    last_chunk = (first_sample + num_samples - 1) // chunk
    for number in range(first_chunk, last_chunk + 1):
        generator = np.random.default_rng([seed, number])
        values = generator.normal(0.0, noise, size=(chunk, 2))
        low = max(number * chunk, first_sample)
        high = min((number + 1) * chunk, first_sample + num_samples)
        in_phase[low - first_sample:high - first_sample] += values[low - number * chunk:high - number * chunk, 0]
        quadrature[low - first_sample:high - first_sample] += values[low - number * chunk:high - number * chunk, 1]

    quantized = np.floor(np.stack([in_phase, quadrature], axis=1) + 0.5)
    return np.clip(quantized, -8, 7).astype(np.int64)


def tracking_words(signal, sample, intermediate_frequency=0.0, code_offset=0.0, epoch_count=0,
                   aid_center=None, aid_gain=0):
    """Channel state words that follow `signal` from sample index `sample` on.

    `code_offset` (chips) is added to the replica's code phase. With `aid_center` and `aid_gain` given, the code
    rate word leaves out the aiding term that the chip adds from the carrier frequency.
    """
    phase = signal.code_phase_at(sample) + code_offset
    chip = math.floor(phase)
    code_frac = min(round((phase - chip) * 2**32), 2**32 - 1)
    carrier_freq = frequency_word(intermediate_frequency + signal.doppler)
    cycles = signal.carrier_phase + sample * (intermediate_frequency + signal.doppler) / SAMPLE_RATE
    carrier_phase = round((cycles % 1.0) * 2**32) & 0xFFFFFFFF
    code_rate = rate_word(signal.chip_rate())
    if aid_center is not None:
        doppler = ((carrier_freq - aid_center + 2**31) & 0xFFFFFFFF) - 2**31
        code_rate = (code_rate - ((doppler * aid_gain) >> 24)) & 0xFFFFFFFF
    return channel_words(signal.prn, chip % CODE_LENGTH, code_frac, code_rate, carrier_phase, carrier_freq,
                         epoch_count + chip // CODE_LENGTH)
