# Prints how far a code-domain measurement of the block's output reads limited codes above LIMIT.
import math
import os

# one BLAS thread
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import beluga_model as model
import gen_cases

CARRIERS = 2                    # 5 MHz apart in the case generator's plan
SIGNAL_SEEDS = (1, 2, 3)
THRESHOLDS = (5000, 6000, 7000, 8000)
LIMITED_CODES = {
    "data": ((1, 2, 3, 4, 5, 6, 7, 8), (4, 5, 6, 7, 8, 9, 10, 11)),
    "odd": ((1, 3, 5, 7, 9, 11, 13, 15), (1, 3, 5, 7, 9, 11, 13, 15)),
}
LIMIT_SETS = {
    "150": (150,) * 8,
    "150 to 1650": tuple(150 + 1500 * j // 7 for j in range(8)),
}
FIRST_SYMBOL = 1
SYMBOLS = 39
MEASURE_SPAN_CHIPS = 33


# MEASUREMENT FILTERS
def root_raised_cosine(span_chips):
    t = (np.arange(span_chips * model.SAMPLES_PER_CHIP + 1) - span_chips * model.SAMPLES_PER_CHIP / 2) \
        / model.SAMPLES_PER_CHIP
    a = gen_cases.ROLL_OFF
    pulse = np.empty_like(t)
    for j, x in enumerate(t):
        if x == 0:
            pulse[j] = 1 - a + 4 * a / math.pi
        else:
            pulse[j] = (math.sin(math.pi * x * (1 - a)) + 4 * a * x * math.cos(math.pi * x * (1 + a))) \
                / (math.pi * x * (1 - (4 * a * x) ** 2))
    return pulse / np.sqrt(np.sum(pulse**2))


PULSES = {
    f"{MEASURE_SPAN_CHIPS}-chip RRC": root_raised_cosine(MEASURE_SPAN_CHIPS),
    "block's 49 taps": model.FILTER_TAPS / 4096.0,
}


# CODE-DOMAIN MEASUREMENT
def code_domain(error, frequency, code_number, pulse):
    # A unit-energy pulse scaled by 16 matches the stage's own r = sum h z / 256, so the coefficients
    # come out in the units of C and compare directly with LIMIT x 256.
    n = np.arange(len(error))
    phase = (n * (frequency & 0xFFFFFFFF)) % (1 << 32)
    mixed = error * np.exp(-2j * math.pi * phase / 2**32)
    half = len(pulse) // 2
    filtered = 16 * np.convolve(mixed, pulse)[half:half + len(mixed)]

    chips = (FIRST_SYMBOL + SYMBOLS) * model.CHIPS_PER_SYMBOL
    code_i, code_q = model.scrambling_chips(code_number, chips)
    coefficients = np.empty((SYMBOLS, model.CHIPS_PER_SYMBOL), dtype=complex)
    for row, symbol in enumerate(range(FIRST_SYMBOL, FIRST_SYMBOL + SYMBOLS)):
        index = symbol * model.CHIPS_PER_SYMBOL + np.arange(model.CHIPS_PER_SYMBOL)
        centres = symbol * model.SAMPLES_PER_SYMBOL + model.SAMPLES_PER_CHIP * np.arange(model.CHIPS_PER_SYMBOL)
        descrambled = filtered[centres] * (code_i[index] - 1j * code_q[index]) / 2
        coefficients[row] = model.OVSF @ descrambled
    return coefficients


def limiter_output(result, carrier):
    windows = {window.start: window for window in result.stages[0].windows if window.carrier == carrier}
    rows = []
    for symbol in range(FIRST_SYMBOL, FIRST_SYMBOL + SYMBOLS):
        limited_i, limited_q = windows[symbol * model.SAMPLES_PER_SYMBOL].limited
        rows.append(limited_i + 1j * limited_q)
    return np.array(rows)


# SCENARIOS
def run(case, freq, code, threshold, codes, limit_values):
    limits = []
    for carrier in range(CARRIERS):
        row = [model.RESET_LIMIT] * model.CHIPS_PER_SYMBOL
        for k, value in zip(codes[carrier], limit_values):
            row[k] = value
        limits.append(row)
    case.setup_writes = [(model.threshold_address(0), threshold), (model.threshold_address(1), model.RESET_THRESHOLD)] \
        + gen_cases.carrier_writes(freq, code) + gen_cases.limit_writes(0, limits)
    result = model.run_block(case)
    count = len(result.out_i)
    error = (result.out_i - case.in_i[:count]) + 1j * (result.out_q - case.in_q[:count])

    # (peak |C| / L, mean |C|^2 / L^2) for every limited code, at the output and at the limiter
    rows = []
    for carrier in range(CARRIERS):
        measured = {name: code_domain(error, freq[carrier], code[carrier], pulse) for name, pulse in PULSES.items()}
        limited = limiter_output(result, carrier)
        for k in codes[carrier]:
            bound = limits[carrier][k] << model.LIMIT_SHIFT
            row = {}
            for name, coefficients in list(measured.items()) + [("limiter", limited)]:
                ratio = np.abs(coefficients[:, k]) / bound
                row[name] = (ratio.max(), np.mean(ratio**2))
            rows.append(row)
    return rows


def main():
    taps = model.FILTER_TAPS.astype(float)
    cascade = np.convolve(taps, taps)
    centre = len(taps) - 1
    leaks = ", ".join(f"{100 * cascade[centre + lag * model.SAMPLES_PER_CHIP] / cascade[centre]:.1f}%" for lag in (1, 2, 3))
    print(f"49-tap cascade at 1, 2 and 3 chips: {leaks} of its peak")

    freq, code = gen_cases.base_settings(CARRIERS)
    count = 2 * model.STAGE_LATENCY + (FIRST_SYMBOL + SYMBOLS + 2) * model.SAMPLES_PER_SYMBOL
    names = list(PULSES) + ["limiter"]
    rows = []
    print(f"{'seed':>4} {'codes':>5} {'LIMIT':>12} {'T':>5}  " + "  ".join(f"{name:>22}" for name in names))
    for seed in SIGNAL_SEEDS:
        case = gen_cases.build_case(np.random.default_rng(seed), CARRIERS, count, [gen_cases.Frame(0, freq, code)], [0])
        for selection, codes in LIMITED_CODES.items():
            for limit_name, limit_values in LIMIT_SETS.items():
                for threshold in THRESHOLDS:
                    scenario = run(case, freq, code, threshold, codes, limit_values)
                    rows += scenario
                    cells = [f"peak {max(r[name][0] for r in scenario):5.3f} mean {max(r[name][1] for r in scenario):5.3f}"
                             for name in names]
                    print(f"{seed:>4} {selection:>5} {limit_name:>12} {threshold:>5}  " + "  ".join(f"{cell:>22}" for cell in cells))

    runs = len(SIGNAL_SEEDS) * len(LIMITED_CODES) * len(LIMIT_SETS) * len(THRESHOLDS)
    print(f"\n{len(rows)} limited codes in {runs} runs, {SYMBOLS} symbols each, relative to LIMIT x 256")
    for name in names:
        print(f"{name:>16}: worst symbol {max(r[name][0] for r in rows):.3f}, "
              f"largest mean power {max(r[name][1] for r in rows):.3f}")
    for name in PULSES:
        above = [r["limiter"][1] for r in rows if r[name][1] > 1]
        if above:
            print(f"{name:>16}: {len(above)} codes read a mean power above the limit's square, "
                  f"{min(above):.3f} to {max(above):.3f} of it at the limiter")


if __name__ == "__main__":
    main()
