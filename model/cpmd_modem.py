#!/usr/bin/env python3
"""Floating-point CPM modulator and channel"""
import numpy as np

PULSE_LENGTH = 3
SAMPLE_OFFSETS = (0.25, 0.75)
SAMPLES_PER_SYMBOL = 2
BITS_PER_SYMBOL = 2
BLOCK_LENGTH = 256
SAMPLE_MIN = -512
SAMPLE_MAX = 511


def phase_response(t):
    t = np.asarray(t, dtype=float)
    ramp = t / (2 * PULSE_LENGTH) - np.sin(2 * np.pi * t / PULSE_LENGTH) / (4 * np.pi)
    return np.where(t <= 0, 0.0, np.where(t >= PULSE_LENGTH, 0.5, ramp))


def index_pattern(count, block_phases):
    """Index numerators k_n (4 or 5) for symbols 0..count-1.

    Symbol n of block b has k = 4 when its least significant bit equals the
    block's index phase, and k = 5 otherwise. Blocks past the end of
    block_phases keep the last phase.
    """
    n = np.arange(count)
    block = np.minimum(n // BLOCK_LENGTH, len(block_phases) - 1)
    phase = np.asarray(block_phases)[block]
    return np.where((n & 1) == phase, 4, 5)


def cpm_phase(symbols, indices, times):
    """Transmitted phase in radians at the given times, in symbol periods.

    Time 0 is the start of symbols[0]; every symbol before it is taken as
    absent, so callers put any history symbols at the front.
    """
    a = 2.0 * np.asarray(symbols, dtype=float) - 3.0
    h = np.asarray(indices, dtype=float) / 16.0
    times = np.asarray(times, dtype=float)
    ha = h * a

    # Sum the complete pulses, then add the partial ones
    settled = np.concatenate(([0.0], np.cumsum(ha)))
    current = np.floor(times).astype(int)
    phase = np.pi * settled[np.clip(current - PULSE_LENGTH + 1, 0, len(ha))]
    for lag in range(PULSE_LENGTH):
        i = current - lag
        valid = (i >= 0) & (i < len(ha))
        contribution = ha[np.clip(i, 0, len(ha) - 1)] * phase_response(times - i)
        phase += 2 * np.pi * np.where(valid, contribution, 0.0)
    return phase


def sample_times(count, history=0):
    """Times of the two samples of symbols 0..count-1, in transmission order."""
    n = np.repeat(np.arange(count), SAMPLES_PER_SYMBOL)
    offsets = np.tile(SAMPLE_OFFSETS, count)
    return n + offsets + history


def noise_variance(amplitude, ebn0_db):
    """Complex noise power per sample for a given Eb/N0.

    The symbol energy is the energy of its two samples, and N0 is the
    complex noise power of one sample.
    """
    energy_per_bit = amplitude ** 2 * SAMPLES_PER_SYMBOL / BITS_PER_SYMBOL
    return energy_per_bit / 10 ** (ebn0_db / 10)


def channel(phase, amplitude, carrier_phase, ebn0_db, rng):
    signal = amplitude * np.exp(1j * (phase + carrier_phase))
    if ebn0_db is None:
        return signal
    sigma = np.sqrt(noise_variance(amplitude, ebn0_db) / 2)
    return signal + sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))


def quantize(samples):
    """Round to the nearest integer and clip to 10-bit two's complement."""
    i = np.clip(np.floor(samples.real + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(int)
    q = np.clip(np.floor(samples.imag + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(int)
    return i, q


def transmit(symbols, block_phases, amplitude, carrier_phase, ebn0_db, rng,
             history=(0, 0), extra_times=()):
    """Received samples of a symbol stream.

    history gives the symbols sent before symbol 0 (oldest first); their
    indices continue the alternation backwards. The carrier phase is taken
    against the phase states of symbol 0, so that carrier_phase 0 puts the
    state phase theta_0 at 0 as in the signal model. extra_times adds samples at
    the given times (in symbol periods from symbol 0), merged in time order.
    Returns the complex samples, the quantized I and Q, and the indices k_n.
    """
    count = len(symbols)
    indices = index_pattern(count, block_phases)
    lead = len(history)
    first = indices[0] if count else 4
    history_indices = [first if (lead - i) % 2 == 0 else 9 - first for i in range(lead)]
    all_symbols = np.concatenate((np.asarray(history, dtype=int), np.asarray(symbols, dtype=int)))
    all_indices = np.concatenate((np.asarray(history_indices, dtype=int), indices))

    times = sample_times(count)
    if len(extra_times):
        times = np.sort(np.concatenate((times, np.asarray(extra_times, dtype=float))), kind="stable")
    # Refer the carrier phase to the phase states of symbol 0
    history_phase = np.pi * np.sum(all_indices[:lead] / 16.0 * (2.0 * all_symbols[:lead] - 3.0))
    phase = cpm_phase(all_symbols, all_indices, times + lead) - history_phase
    received = channel(phase, amplitude, carrier_phase, ebn0_db, rng)
    i, q = quantize(received)
    return received, i, q, indices
