#!/usr/bin/env python3
"""CPMD bit-exact reference model"""
import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

import cpmd_tables

STATES = 16
BLOCK_LENGTH = 256
METRIC_BITS = 15
METRIC_MODULUS = 1 << METRIC_BITS
METRIC_MASK = METRIC_MODULUS - 1
GROWTH_MASK = (1 << 24) - 1
ROTATION_CONSTANTS = cpmd_tables.ROTATION_CONSTANTS

RING_WORDS = 1536
RING_FULL_FILL = 1528
NORMAL_FILL = 512
NORMAL_CHUNK = 256
DEADLINE_AGE = 2058
COUNT_CYCLE_MODULUS = 4096
COUNT_QUEUE_ENTRIES = 48
GROUP = 32
COUNT_DELAY = 14
WRITE_DELAY = 9

SAMPLE_RANGE = (-512, 511)
DETILTED_RANGE = (-724, 724)
TERM_RANGE = (-727, 727)
CORRELATION_RANGE = (-1454, 1454)
BRANCH_RANGE = (-1457, 1457)
BEST_STEP_RANGE = (-1457, 1457)
GROWTH_RANGE = (-373000, 373000)
SPREAD_LIMIT = 5828
COMPARE_LIMIT = 8742


class RangeError(AssertionError):
    pass


def check_range(name, values, bounds):
    low, high = bounds
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise RangeError(f"{name} out of range {low}..{high}: {values.min()}..{values.max()}")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rot(x, y, p):
    """Rotate x + jy by -2 pi p / 32 with the rounded constants."""
    j = p % 8
    c = ROTATION_CONSTANTS[j]
    s = ROTATION_CONSTANTS[8 - j]
    a = (x * c + y * s + 128) >> 8
    b = (y * c - x * s + 128) >> 8
    quarter = p // 8
    if quarter == 0:
        return a, b
    if quarter == 1:
        return b, -a
    if quarter == 2:
        return -a, -b
    return -b, a


def rot_array(x, y, p):
    """rot() over numpy arrays, with p broadcast against x and y."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    p = np.asarray(p, dtype=np.int64)
    constants = np.asarray(ROTATION_CONSTANTS, dtype=np.int64)
    c = constants[p % 8]
    s = constants[8 - p % 8]
    a = (x * c + y * s + 128) >> 8
    b = (y * c - x * s + 128) >> 8
    quarter = p // 8
    out_x = np.choose(quarter, (a, b, -a, -b))
    out_y = np.choose(quarter, (b, -a, -b, a))
    return out_x, out_y


def rot_float(z, p):
    return z * np.exp(-2j * np.pi * np.asarray(p) / 32)


def greater(x, y):
    """x succeeds y: (x - y) mod 2^15 read as signed is above zero."""
    return 0 < ((x - y) & METRIC_MASK) < METRIC_MODULUS // 2


def greater_float(x, y):
    return x > y


@dataclass
class Variant:
    """Model switches for the checks; the defaults are the specified block."""
    arithmetic: str = "fixed"
    detilt: bool = True
    swap_index_tables: bool = False
    traceback_cycles_per_word: int = 1
    select_none: bool = False
    check_ranges: bool = True


@dataclass
class Release:
    cycle: int
    kind: str
    start: int
    count: int
    words: int
    start_state: int
    first_byte_cycle: int = 0


@dataclass
class Result:
    transfer_cycles: list
    arrival_cycles: list
    indices: list
    block_phases: list
    words: list
    best_states: list
    snapshots: list
    quality: list
    releases: list
    decisions: list
    bytes: list
    byte_cycles: list
    latencies: list
    dropped: list
    max_spread: int = 0
    max_compare: int = 0
    max_fill: int = 0
    max_queue: int = 0
    peaks: dict = field(default_factory=dict)

    @property
    def normal_releases(self):
        return sum(1 for r in self.releases if r.kind == "normal")

    @property
    def deadline_releases(self):
        return sum(1 for r in self.releases if r.kind == "deadline")


# Sample input

def transfer_cycles(delays):
    """Transfer cycle of every sample, cycle 0 being the first ready cycle."""
    cycles = []
    previous = None
    for delay in delays:
        if previous is None:
            cycle = delay
        else:
            cycle = previous + max(delay, 2)
        cycles.append(cycle)
        previous = cycle
    return cycles


def pair_samples(count, drops):
    """Pairs of sample numbers forming symbols, skipping dropped samples."""
    dropped = set(drops)
    kept = [i for i in range(count) if i not in dropped]
    return [(kept[2 * n], kept[2 * n + 1]) for n in range(len(kept) // 2)]


def index_numerators(count, block_phases):
    indices = []
    for n in range(count):
        phase = block_phases[min(n // BLOCK_LENGTH, len(block_phases) - 1)]
        indices.append(4 if (n & 1) == phase else 5)
    return indices


def tilt_phases(indices):
    tilt = []
    accumulator = 0
    for k in indices:
        tilt.append(accumulator)
        accumulator = (accumulator + 3 * k) % 32
    return tilt


# Matched-filter bank

def phase_tables(swap=False):
    table = cpmd_tables.phase_table()
    rows = np.zeros((2, 2, 64), dtype=np.int64)
    for k5 in range(2):
        for s in range(2):
            for u in range(4):
                for t1 in range(4):
                    for t2 in range(4):
                        rows[k5, s, 16 * u + 4 * t1 + t2] = table[k5 ^ int(swap)][s][u][t1][t2]
    return rows


def peak(values):
    values = np.asarray(values)
    return int(np.abs(values).max()) if values.size else 0


def correlations_fixed(i_values, q_values, pairs, indices, variant, peaks):
    first = np.array([p[0] for p in pairs], dtype=np.int64)
    second = np.array([p[1] for p in pairs], dtype=np.int64)
    i_values = np.asarray(i_values, dtype=np.int64)
    q_values = np.asarray(q_values, dtype=np.int64)
    if variant.check_ranges:
        check_range("sample", np.concatenate((i_values, q_values)), SAMPLE_RANGE)

    # De-tilt both samples
    tilt = np.array(tilt_phases(indices), dtype=np.int64)
    detilt = (32 - tilt) % 32 if variant.detilt else np.zeros_like(tilt)
    x0, y0 = rot_array(i_values[first], q_values[first], detilt)
    x1, y1 = rot_array(i_values[second], q_values[second], detilt)
    peaks["de-tilted sample"] = peak(np.concatenate((x0, y0, x1, y1)))
    if variant.check_ranges:
        check_range("de-tilted sample", np.concatenate((x0, y0, x1, y1)), DETILTED_RANGE)

    # Correlate with the reference phases
    tables = phase_tables(variant.swap_index_tables)
    k5 = np.array(indices, dtype=np.int64) - 4
    tx0, ty0 = rot_array(x0[:, None], y0[:, None], tables[k5, 0])
    tx1, ty1 = rot_array(x1[:, None], y1[:, None], tables[k5, 1])
    peaks["correlator term"] = peak(np.concatenate((tx0, ty0, tx1, ty1)))
    if variant.check_ranges:
        check_range("correlator term", np.concatenate((tx0, ty0, tx1, ty1)), TERM_RANGE)
    real = tx0 + tx1
    imag = ty0 + ty1
    peaks["correlation"] = peak(np.concatenate((real, imag)))
    if variant.check_ranges:
        check_range("correlation", np.concatenate((real, imag)), CORRELATION_RANGE)
    return real.tolist(), imag.tolist()


def correlations_float(samples, pairs, indices, variant):
    first = np.array([p[0] for p in pairs], dtype=np.int64)
    second = np.array([p[1] for p in pairs], dtype=np.int64)
    samples = np.asarray(samples, dtype=complex)
    tilt = np.array(tilt_phases(indices))
    detilt = (32 - tilt) % 32 if variant.detilt else np.zeros_like(tilt)
    r0 = rot_float(samples[first], detilt)
    r1 = rot_float(samples[second], detilt)
    tables = phase_tables(variant.swap_index_tables)
    k5 = np.array(indices) - 4
    correlation = rot_float(r0[:, None], tables[k5, 0]) + rot_float(r1[:, None], tables[k5, 1])
    return correlation.real.tolist(), correlation.imag.tolist()


# Trellis

def best_state_tree(metrics, compare):
    group = list(range(STATES))
    while len(group) > 1:
        group = [group[i + 1] if compare(metrics[group[i + 1]], metrics[group[i]]) else group[i]
                 for i in range(0, len(group), 2)]
    return group[0]


def run_trellis(real, imag, indices, block_phases, variant, peaks):
    fixed = variant.arithmetic == "fixed"
    compare = greater if fixed else greater_float
    select = (lambda x, y: False) if variant.select_none else compare
    angle = [np.exp(-2j * np.pi * 2 * m / 32) for m in range(STATES)]
    check = variant.check_ranges and fixed

    metrics = [0] * STATES
    exact = [0] * STATES
    tentative1 = [0] * STATES
    tentative2 = [0] * STATES
    best_metric = 0
    growth = 0
    max_spread = 0
    max_compare = 0
    words = []
    best_states = []
    snapshots = []
    quality = []

    for n, k in enumerate(indices):
        cr = real[n]
        ci = imag[n]

        # Branch metrics for every source state and symbol
        branch = []
        for m in range(STATES):
            base = 4 * tentative1[m] + tentative2[m]
            row = []
            for u in range(4):
                x = cr[16 * u + base]
                y = ci[16 * u + base]
                if fixed:
                    value = rot(x, y, 2 * m)[0]
                else:
                    value = (complex(x, y) * angle[m]).real
                row.append(value)
            branch.append(row)
        if fixed:
            branch_peak = max(max(abs(v) for v in row) for row in branch)
            peaks["branch metric"] = max(peaks.get("branch metric", 0), branch_peak)
        if check:
            check_range("branch metric", branch, BRANCH_RANGE)

        # Add, compare, select
        new_metrics = [0] * STATES
        new_exact = [0] * STATES
        new_tentative1 = [0] * STATES
        new_tentative2 = [0] * STATES
        word = 0
        for d in range(STATES):
            sources = [(d - k * u) % STATES for u in range(4)]
            if fixed:
                candidates = [(metrics[sources[u]] + branch[sources[u]][u]) & METRIC_MASK for u in range(4)]
                exact_candidates = [exact[sources[u]] + branch[sources[u]][u] for u in range(4)]
            else:
                candidates = [metrics[sources[u]] + branch[sources[u]][u] for u in range(4)]
                exact_candidates = candidates
            w01 = 1 if select(candidates[1], candidates[0]) else 0
            w23 = 3 if select(candidates[3], candidates[2]) else 2
            w = w23 if select(candidates[w23], candidates[w01]) else w01
            if fixed:
                for a, b in ((1, 0), (3, 2), (w23, w01)):
                    difference = exact_candidates[a] - exact_candidates[b]
                    max_compare = max(max_compare, abs(difference))
                    if check and abs(difference) > COMPARE_LIMIT:
                        raise RangeError(f"compare difference {difference} at symbol {n}")
            new_metrics[d] = candidates[w]
            new_exact[d] = exact_candidates[w]
            new_tentative1[d] = w
            new_tentative2[d] = tentative1[sources[w]]
            word |= w << (2 * d)
        metrics = new_metrics
        exact = new_exact
        tentative1 = new_tentative1
        tentative2 = new_tentative2
        words.append(word)

        # Best state and metric spread
        best = best_state_tree(metrics, compare)
        best_states.append(best)
        if fixed:
            spread = max(exact) - min(exact)
            max_spread = max(max_spread, spread)
            if check and spread > SPREAD_LIMIT:
                raise RangeError(f"metric spread {spread} at symbol {n}")
            if check and exact[best] != max(exact):
                raise RangeError(f"best-state tree missed the largest metric at symbol {n}")
            step = signed(metrics[best] - best_metric, METRIC_BITS)
            peaks["best-metric step"] = max(peaks.get("best-metric step", 0), abs(step))
            if check:
                check_range("best-metric step", [step], BEST_STEP_RANGE)
            exact_base = min(exact)
            exact = [e - exact_base for e in exact]
        else:
            step = metrics[best] - best_metric
        best_metric = metrics[best]
        growth += step

        # Snapshot and quality record at the end of a block
        if n % BLOCK_LENGTH == BLOCK_LENGTH - 1:
            b = n // BLOCK_LENGTH
            if fixed:
                peaks["quality growth"] = max(peaks.get("quality growth", 0), abs(growth))
                if check:
                    check_range("quality growth", [growth], GROWTH_RANGE)
                snapshot = [metrics[2 * j] | (metrics[2 * j + 1] << 16) for j in range(8)]
                record = (growth & GROWTH_MASK) | (best << 24) | (block_phases[min(b, len(block_phases) - 1)] << 28)
            else:
                snapshot = list(metrics)
                record = growth
            snapshots.append(snapshot)
            quality.append(record)
            growth = 0

    return words, best_states, snapshots, quality, max_spread, max_compare


# Release, traceback and output

def traceback(words, indices, end, start, release_end, start_state):
    """Trace words end-1 down to start; return the decisions of start..release_end-1."""
    state = start_state
    decisions = [0] * (release_end - start)
    for w in range(end - 1, start - 1, -1):
        u = (words[w] >> (2 * state)) & 3
        if w < release_end:
            decisions[w - start] = u
        state = (state - indices[w] * u) % STATES
    return decisions


def deadline_count(stored):
    if stored < GROUP:
        return stored
    return GROUP * min(math.ceil((stored + 8) / 128), stored // GROUP)


def run_release(arrival_cycles, words, best_states, indices, variant):
    """Cycle-by-cycle release logic with dec_ready high.

    Returns the releases, the decided symbols in output order, the bytes as
    (count, data), the cycle in which each byte is first presented and the
    latency of every symbol.
    """
    total = len(words)
    count_cycles = [t + COUNT_DELAY - 1 for t in arrival_cycles]
    write_cycles = [t + WRITE_DELAY for t in arrival_cycles]
    per_word = variant.traceback_cycles_per_word

    releases = []
    decisions = []
    out_bytes = []
    byte_cycles = []
    latencies = [None] * total
    queue = deque()
    max_queue = 0
    max_fill = 0

    seen = 0
    release_pointer = 0
    idle_from = 0
    keep_pointer = 0
    half_free_from = [0, 0]
    last_byte_cycle = -1
    next_count = 0
    formed = 0

    if total == 0:
        return releases, decisions, out_bytes, byte_cycles, latencies, 0, 0
    cycle = count_cycles[0]
    limit = count_cycles[-1] + 100000
    while release_pointer < total:
        if cycle > limit:
            raise RuntimeError(f"release logic did not finish by cycle {limit}")

        # Decide a chunk when idle
        free_halves = [h for h in range(2) if half_free_from[h] <= cycle]
        if cycle >= idle_from and free_halves:
            stored = seen - release_pointer
            kind = None
            if stored >= NORMAL_FILL:
                kind = "normal"
                chunk = NORMAL_CHUNK
            elif stored > 0:
                if not queue:
                    raise RuntimeError(f"count-cycle queue empty with {stored} words stored")
                age = (cycle - queue[0]) % COUNT_CYCLE_MODULUS
                if age >= DEADLINE_AGE:
                    kind = "deadline"
                    chunk = deadline_count(stored)
            if kind is not None:
                start = release_pointer
                end = seen
                span = end - start
                symbols = traceback(words, indices, end, start, start + chunk, best_states[end - 1])

                # Guard the words still needed against ring overwrite
                for j, w in enumerate(range(end - 1, start - 1, -1)):
                    read_cycle = cycle + 1 + j * per_word
                    newer = w + RING_WORDS
                    if newer < total and write_cycles[newer] <= read_cycle + 1:
                        raise RuntimeError(f"word {w} overwritten before its traceback read")

                first_byte = max(cycle + span * per_word + 4, last_byte_cycle + 1)
                release = Release(cycle, kind, start, chunk, span, best_states[end - 1], first_byte)
                releases.append(release)
                byte_count = (chunk + 3) // 4
                for i in range(byte_count):
                    group = symbols[4 * i:4 * i + 4]
                    data = 0
                    for position, u in enumerate(group):
                        data |= u << (2 * position)
                    out_bytes.append((len(group), data))
                    byte_cycles.append(first_byte + i)
                    for position in range(len(group)):
                        n = start + 4 * i + position
                        latencies[n] = first_byte + i - arrival_cycles[n]
                decisions.extend(symbols)
                last_byte_cycle = first_byte + byte_count - 1
                half_free_from[free_halves[0]] = last_byte_cycle + 1
                idle_from = cycle + span * per_word + 3
                keep_pointer = start
                release_pointer = start + chunk
                for _ in range(math.ceil(chunk / GROUP)):
                    queue.popleft()

        # Count the word completed in this cycle
        if next_count < total and count_cycles[next_count] == cycle:
            w = next_count
            if (w - release_pointer) % GROUP == 0:
                queue.append((cycle + 1) % COUNT_CYCLE_MODULUS)
                max_queue = max(max_queue, len(queue))
                if len(queue) > COUNT_QUEUE_ENTRIES:
                    raise RuntimeError("count-cycle queue overflow")
            next_count += 1
        seen_before = seen
        while seen < total and count_cycles[seen] < cycle + 1:
            seen += 1
        if seen != seen_before and seen != next_count:
            raise RuntimeError("counted words out of step")

        # Track the ring fill S - K against the full threshold
        while formed < total and arrival_cycles[formed] + 1 <= cycle:
            formed += 1
        keep = keep_pointer if cycle < idle_from else release_pointer
        max_fill = max(max_fill, formed - keep)

        cycle += 1

    return releases, decisions, out_bytes, byte_cycles, latencies, max_fill, max_queue


def run(delays, i_values, q_values, block_phases=(0,), drops=(), variant=None,
        float_samples=None):
    """Run the detector on a sample stream.

    delays, i_values and q_values describe the samples in transfer order.
    drops lists the sample numbers discarded by a sample-phase change.
    block_phases gives P_b for blocks 0, 1, ...; the last value repeats.
    float_samples replaces I and Q in the floating-point variant.
    """
    variant = variant or Variant()
    block_phases = list(block_phases)
    if block_phases[0] != 0:
        raise ValueError("P_0 is 0 after a core reset")
    cycles = transfer_cycles(delays)
    pairs = pair_samples(len(delays), drops)
    arrival = [cycles[p[1]] for p in pairs]
    indices = index_numerators(len(pairs), block_phases)

    peaks = {}
    if variant.arithmetic == "fixed":
        real, imag = correlations_fixed(i_values, q_values, pairs, indices, variant, peaks)
    else:
        samples = float_samples if float_samples is not None else np.asarray(i_values) + 1j * np.asarray(q_values)
        real, imag = correlations_float(samples, pairs, indices, variant)

    words, best_states, snapshots, quality, spread, compare = run_trellis(real, imag, indices, block_phases, variant, peaks)
    releases, decisions, out_bytes, byte_cycles, latencies, max_fill, max_queue = run_release(
        arrival, words, best_states, indices, variant)
    if max_fill >= RING_FULL_FILL:
        raise RuntimeError(f"ring fill {max_fill} reaches the full threshold")
    return Result(cycles, arrival, indices, block_phases, words, best_states, snapshots, quality,
                  releases, decisions, out_bytes, byte_cycles, latencies, sorted(drops),
                  spread, compare, max_fill, max_queue, peaks)


def run_timing(delays, drops=(), variant=None):
    """Release timing only, for latency checks; the decided symbols are void."""
    variant = variant or Variant()
    cycles = transfer_cycles(delays)
    pairs = pair_samples(len(delays), drops)
    arrival = [cycles[p[1]] for p in pairs]
    count = len(pairs)
    releases, decisions, out_bytes, byte_cycles, latencies, max_fill, max_queue = run_release(
        arrival, [0] * count, [0] * count, [4] * count, variant)
    if max_fill >= RING_FULL_FILL:
        raise RuntimeError(f"ring fill {max_fill} reaches the full threshold")
    return Result(cycles, arrival, [], [0], [], [], [], [], releases, decisions, out_bytes,
                  byte_cycles, latencies, sorted(drops), 0, 0, max_fill, max_queue)


def symbol_errors(decisions, truth, skip_last=0):
    count = min(len(decisions), len(truth)) - skip_last
    return sum(1 for a, b in zip(decisions[:count], truth[:count]) if a != b)
