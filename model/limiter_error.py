# Prints how far the code limiter's output lies from L C / |C|, over the coefficients and LIMIT values a stage can meet.
import math
import random

import beluga_model as model

# The clip error is at most 2^15 sqrt(2) in magnitude, the matched filter gains at most sum |h| / 256, the
# descrambler 1 / sqrt(2) and the transform 16, so no coefficient exceeds 16 x 17,976 x 2^7.
LARGEST_COEFFICIENT = 16 * int(abs(model.FILTER_TAPS).sum()) * (1 << 7)
LARGEST_LIMIT = (1 << 16) - 1
SAMPLES = 1_000_000
SEED = 1
LIMIT_GROUPS = ((1, 15), (16, 149), (150, 1650), (1651, LARGEST_LIMIT))
COEFFICIENT_CAPS = (1 << 15, 1 << 17, 1 << 19, 700_000, 1 << 21, 1 << 23, LARGEST_COEFFICIENT)


def normalising_shift(ci, cq):
    largest = max(abs(ci), abs(cq))
    shift = 0
    while (largest >> shift) >= 1 << (model.NORMALISED_BITS - 1):
        shift += 1
    return shift


def main():
    rng = random.Random(SEED)
    by_ratio = {}
    by_group = {}
    worst_steps = 0.0
    zero_outputs = 0
    count = 0

    while count < SAMPLES:
        # LIMIT and |C| / L log-uniform, |C| from half the limit up
        limit = min(max(round(math.exp(rng.uniform(0, math.log(LARGEST_LIMIT)))), 1), LARGEST_LIMIT)
        bound = limit << model.LIMIT_SHIFT
        if bound >= LARGEST_COEFFICIENT:
            continue
        size = math.exp(rng.uniform(math.log(bound / 2), math.log(LARGEST_COEFFICIENT)))
        angle = rng.uniform(0, 2 * math.pi)
        ci = round(size * math.cos(angle))
        cq = round(size * math.sin(angle))
        magnitude = math.hypot(ci, cq)
        if magnitude == 0 or magnitude > LARGEST_COEFFICIENT:
            continue
        count += 1

        gi, gq, _ = model.limit_coefficient(ci, cq, bound)
        scale = min(1.0, bound / magnitude)
        error = math.hypot(gi - scale * ci, gq - scale * cq)
        shift = normalising_shift(ci, cq)
        worst_steps = max(worst_steps, (error - 6e-5 * bound) / (1 << shift))
        if magnitude > bound and gi == 0 and gq == 0:
            zero_outputs += 1

        octave = max(math.floor(math.log2(magnitude / bound)), -1)
        row = by_ratio.setdefault(octave, [0, 0.0, None])
        row[0] += 1
        row[1] = max(row[1], error / bound)
        if limit >= 150:
            row[2] = max(row[2] or 0.0, error / bound)

        for group in LIMIT_GROUPS:
            if group[0] <= limit <= group[1]:
                for cap in COEFFICIENT_CAPS:
                    if magnitude <= cap:
                        by_group[group, cap] = max(by_group.get((group, cap), 0.0), error / bound)

    print(f"{SAMPLES} coefficients up to |C| = {LARGEST_COEFFICIENT}, LIMIT 1 to {LARGEST_LIMIT}, L = LIMIT x 256")
    print(f"error = |C' - C min(1, L / |C|)|, largest (error - 6e-5 L) / 2^s: {worst_steps:.2f}")
    print(f"{zero_outputs} coefficients above L limited to zero\n")

    print(f"{'|C| / L':>14} {'count':>8} {'any LIMIT':>12} {'LIMIT >= 150':>13}")
    for octave in sorted(by_ratio):
        count, worst, worst_high = by_ratio[octave]
        span = "below 1" if octave < 0 else f"2^{octave} to 2^{octave + 1}"
        high = f"{100 * worst_high:>12.4f}%" if worst_high is not None else f"{'-':>13}"
        print(f"{span:>14} {count:>8} {100 * worst:>11.4f}% {high}")

    print("\nlargest error / L for |C| up to")
    print(f"{'LIMIT':>13} " + " ".join(f"{cap:>10.3g}" for cap in COEFFICIENT_CAPS))
    for group in LIMIT_GROUPS:
        cells = [f"{100 * by_group[group, cap]:>9.4f}%" if (group, cap) in by_group else f"{'-':>10}"
                 for cap in COEFFICIENT_CAPS]
        print(f"{group[0]:>5} to {group[1]:>5} " + " ".join(cells))


if __name__ == "__main__":
    main()
