#!/usr/bin/env python3
"""CPMD reference model checks"""
import sys
import time

import numpy as np

import cpmd_modem as modem
import cpmd_model as model

AMPLITUDE = 300

# The last two symbols of a stream that stops are decided from less than one
# symbol period of their three-period pulses, so the error counts skip them.
TAIL_SYMBOLS = 2
RATE_FACTOR = 1.5
RATE_ALLOWANCE = 40
LATENCY_FULL_RATE = 2574
LATENCY_LIMIT = 2600


def full_rate(samples):
    return [3] + [2] * (samples - 1)


def symbol_period(symbols, period):
    first = period // 2
    second = period - first
    return [3] + [second if i % 2 else first for i in range(1, 2 * symbols)]


# DR1: noise-free decisions

def check_dr1(variant):
    rng = np.random.default_rng(101)
    symbols = 4000
    lines = []
    total_errors = 0
    total_compared = 0
    scenarios = (("index phase 0", [0], "full"),
                 ("index phase 1 from block 1", [0, 1], "full"),
                 ("index phase 0, 1, 0, 1, source gaps", [0, 1, 0, 1], "gaps"),
                 ("inserted sample dropped", [0], "drop"))
    for name, phases, timing in scenarios:
        truth = rng.integers(0, 4, symbols)
        carrier = rng.uniform(0, 2 * np.pi)
        amplitude = rng.uniform(150, 500)
        extra = ()
        drops = ()
        if timing == "drop":
            inserted = 1501
            extra = (float(inserted),)
            drops = (2 * inserted,)
        _, i, q, _ = modem.transmit(truth, phases, amplitude, carrier, None, rng, extra_times=extra)
        if timing == "gaps":
            delays = [3] + list(rng.integers(2, 10, len(i) - 1))
        else:
            delays = full_rate(len(i))
        result = model.run(delays, i, q, phases, drops, variant)
        compared = symbols - TAIL_SYMBOLS
        errors = model.symbol_errors(result.decisions, truth, TAIL_SYMBOLS)
        tail = sum(1 for n in range(compared, symbols) if result.decisions[n] != truth[n])
        total_errors += errors
        total_compared += compared
        lines.append(f"  {name}: carrier {carrier:.3f} rad, amplitude {amplitude:.0f}, "
                     f"{errors} errors in {compared} symbols ({tail} in the last {TAIL_SYMBOLS})")
    rate = total_errors / total_compared
    return total_errors == 0, f"{total_errors} errors in {total_compared} symbols (rate {rate:.3f})", lines


# Error rate against the floating-point detector

def check_error_rate(variant):
    rng = np.random.default_rng(202)
    ok = True
    lines = []
    for ebn0, symbols in ((8.0, 30000), (10.0, 60000)):
        truth = rng.integers(0, 4, symbols)
        received, i, q, _ = modem.transmit(truth, [0], AMPLITUDE, 0.0, ebn0, rng)
        delays = full_rate(len(i))
        fixed = model.run(delays, i, q, [0], (), variant)
        floating = model.run(delays, i, q, [0], (), model.Variant(arithmetic="float"), received)
        compared = symbols - TAIL_SYMBOLS
        fixed_errors = model.symbol_errors(fixed.decisions, truth, TAIL_SYMBOLS)
        float_errors = model.symbol_errors(floating.decisions, truth, TAIL_SYMBOLS)
        limit = RATE_FACTOR * float_errors + RATE_ALLOWANCE
        passed = fixed_errors <= limit
        ok &= passed
        lines.append(f"  Eb/N0 {ebn0:4.1f} dB, {compared} symbols: fixed {fixed_errors} "
                     f"({fixed_errors / compared:.2e}), float {float_errors} ({float_errors / compared:.2e}), "
                     f"limit {limit:.0f} {'ok' if passed else 'exceeded'}")
    return ok, f"criterion fixed <= {RATE_FACTOR} x float + {RATE_ALLOWANCE} symbol errors", lines


# Exhaustive word ranges

def exhaustive_ranges(constants):
    """Largest de-tilted sample, correlator term and branch-metric bound."""
    constants = [int(c) for c in constants]
    grid = np.arange(-512, 512, dtype=np.int64)
    x, y = np.meshgrid(grid, grid)
    x = x.ravel()
    y = y.ravel()

    def fine(x, y, j):
        c = constants[j]
        s = constants[8 - j]
        return (x * c + y * s + 128) >> 8, (y * c - x * s + 128) >> 8

    detilted = 0
    term = 0
    magnitude = 0
    projection = 0
    for j1 in range(8):
        a, b = fine(x, y, j1)
        detilted = max(detilted, np.abs(a).max(), np.abs(b).max())

        # Quarter turns are exact, so every de-tilted value is a quarter turn of a fine rotation
        for px, py in ((a, b), (b, -a), (-a, -b), (-b, a)):
            for j2 in range(8):
                tx, ty = fine(px, py, j2)
                term = max(term, np.abs(tx).max(), np.abs(ty).max())
                magnitude = max(magnitude, (tx * tx + ty * ty).max())
                for j3 in (0, 2, 4, 6):
                    c = constants[j3]
                    s = constants[8 - j3]
                    projection = max(projection, np.abs(tx * c + ty * s).max(), np.abs(ty * c - tx * s).max())

    # The branch metric rounds the sum of two term projections
    branch = (2 * projection + 128) >> 8
    return int(detilted), int(term), float(np.sqrt(magnitude)), int(branch)


def check_ranges(constants):
    detilted, term, magnitude, branch = exhaustive_ranges(constants)
    ok = (detilted <= model.DETILTED_RANGE[1] and term <= model.TERM_RANGE[1]
          and 2 * term <= model.CORRELATION_RANGE[1] and branch <= model.BRANCH_RANGE[1])
    gain = max(np.hypot(constants[j], constants[8 - j]) for j in range(9)) / 256
    argument = 2 * magnitude * gain + 0.5
    lines = [f"  de-tilted sample |x| <= {detilted} (table {model.DETILTED_RANGE[1]})",
             f"  correlator term |x| <= {term} (table {model.TERM_RANGE[1]}), magnitude <= {magnitude:.4f}",
             f"  correlation |x| <= {2 * term} (table {model.CORRELATION_RANGE[1]})",
             f"  branch metric |x| <= {branch} exhaustive per term, {argument:.2f} by the gain argument "
             f"(table {model.BRANCH_RANGE[1]})"]
    ok &= argument < model.BRANCH_RANGE[1] + 1
    return ok, "criterion: every bound within the word-length table", lines


def check_runtime_assert():
    """A sample beyond 10 bits must stop the model."""
    try:
        model.run(full_rate(4), [512, 0, 0, 0], [0, 0, 0, 0])
    except model.RangeError as error:
        return True, f"out-of-range sample raised: {error}", []
    return False, "out-of-range sample passed unnoticed", []


# Metric spread under stress

def spread_streams(rng):
    symbols = 3000
    truth = rng.integers(0, 4, symbols)
    _, i, q, _ = modem.transmit(truth, [0], AMPLITUDE, 0.3, 0.0, rng)
    yield "Eb/N0 0 dB", i, q
    _, i, q, _ = modem.transmit(truth, [0], 2000, 1.0, 4.0, rng)
    yield "amplitude 2000 clipped, Eb/N0 4 dB", i, q
    corners = np.array([-512, 511])
    yield "random corner samples", corners[rng.integers(0, 2, 2 * symbols)], corners[rng.integers(0, 2, 2 * symbols)]
    _, i, q, _ = modem.transmit(truth, [0], 1400, 2.0, None, rng)
    yield "amplitude 1400 clipped, noise-free", i, q


def check_spread(variant):
    rng = np.random.default_rng(303)
    lines = []
    spread = 0
    compare = 0
    for name, i, q in spread_streams(rng):
        try:
            result = model.run(full_rate(len(i)), i, q, [0], (), variant)
        except model.RangeError as error:
            return False, f"{name}: {error}", lines
        spread = max(spread, result.max_spread)
        compare = max(compare, result.max_compare)
        lines.append(f"  {name}: spread {result.max_spread}, compare difference {result.max_compare}")
    ok = spread <= model.SPREAD_LIMIT and compare <= model.COMPARE_LIMIT
    return ok, f"spread {spread} <= {model.SPREAD_LIMIT}, compare {compare} <= {model.COMPARE_LIMIT}", lines


# Latency

def latency_streams(rng):
    yield "full rate", full_rate(6000)
    for period in range(5, 13):
        yield f"1 symbol in {period} cycles", symbol_period(2000, period)
    for stop in (600, 2000, 5000):
        delays = full_rate(4000)
        delays[2001] = stop
        yield f"full rate, stop of {stop} cycles", delays
    delays = symbol_period(1500, 10)
    delays[1501] = 600
    yield "1 symbol in 10 cycles, stop of 600 cycles", delays
    for trial in range(60):
        delays = [3]
        while len(delays) < 4000:
            kind = rng.integers(0, 4)
            if kind == 0:
                delays += [2] * int(2 * rng.integers(1, 700))
            elif kind == 1:
                period = int(rng.integers(4, 140))
                delays += [period // 2, period - period // 2] * int(rng.integers(1, 300))
            elif kind == 2:
                delays.append(int(rng.integers(2, 5000)))
            else:
                delays += [int(v) for v in rng.integers(2, int(rng.integers(3, 40)), int(rng.integers(1, 400)))]
        yield f"mixed source {trial}", delays[:4000]


def check_latency(variant):
    rng = np.random.default_rng(404)
    lines = []
    ok = True
    worst = 0
    mixed_worst = 0
    for name, delays in latency_streams(rng):
        try:
            result = model.run_timing(delays, (), variant)
        except RuntimeError as error:
            return False, f"{name}: {error}", lines
        symbols = len(result.arrival_cycles)
        if len(result.decisions) != symbols or None in result.latencies:
            return False, f"{name}: symbols lost", lines
        for release in result.releases:
            if release.first_byte_cycle != release.cycle + release.words * variant.traceback_cycles_per_word + 4:
                lines.append(f"  {name}: first byte of the chunk at {release.start} waited for the other half")
                ok = False
        latest = max(result.latencies)
        worst = max(worst, latest)
        ok &= latest <= LATENCY_LIMIT
        if name == "full rate":
            normal = [result.latencies[n] for r in result.releases if r.kind == "normal"
                      for n in range(r.start, r.start + r.count)]
            ok &= max(normal) == LATENCY_FULL_RATE
            lines.append(f"  {name}: {result.normal_releases} normal, {result.deadline_releases} deadline, "
                         f"max {max(normal)} in normal chunks, {latest} with the stopped tail")
        elif name.startswith("mixed"):
            mixed_worst = max(mixed_worst, latest)
        else:
            lines.append(f"  {name}: {result.normal_releases} normal, {result.deadline_releases} deadline, "
                         f"largest chunk traceback {max(r.words for r in result.releases)}, max {latest}")
    lines.append(f"  60 mixed sources (bursts, slow runs, stops): max {mixed_worst}")
    return ok, f"worst latency {worst} (full rate {LATENCY_FULL_RATE}, limit {LATENCY_LIMIT})", lines


# Runner

def main():
    started = time.time()
    passed = 0
    failed = 0

    def record(name, outcome, expect_pass=True):
        nonlocal passed, failed
        ok, summary, lines = outcome
        good = ok == expect_pass
        label = name if expect_pass else f"{name} (broken variant must fail)"
        print(f"{'PASS' if good else 'FAIL'} {label}: {summary}  [{time.time() - started:.1f} s]", flush=True)
        for line in lines:
            print(line, flush=True)
        if good:
            passed += 1
        else:
            failed += 1

    print("checking the reference model", flush=True)
    record("DR1 noise-free decisions", check_dr1(model.Variant()))
    record("DR1 without de-tilt", check_dr1(model.Variant(detilt=False)), False)
    record("error rate", check_error_rate(model.Variant()))
    record("error rate with swapped index tables", check_error_rate(model.Variant(swap_index_tables=True)), False)
    record("exhaustive ranges", check_ranges(model.ROTATION_CONSTANTS))
    broken = list(model.ROTATION_CONSTANTS)
    broken[4] += 1
    record("exhaustive ranges with c_4 = 182", check_ranges(broken), False)
    record("run-time range assertion", check_runtime_assert())
    record("metric spread", check_spread(model.Variant()))
    record("metric spread without selection", check_spread(model.Variant(select_none=True)), False)
    record("latency", check_latency(model.Variant()))
    record("latency with a two-cycle traceback", check_latency(model.Variant(traceback_cycles_per_word=2)), False)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
