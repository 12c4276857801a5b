import argparse
import math
import shutil
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import beluga_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CHIPS_PER_FRAME = model.SYMBOLS_PER_FRAME * model.CHIPS_PER_SYMBOL

# CARRIER PLAN
OFFSETS_HZ = {2: (-2.5e6, 2.5e6), 3: (-5e6, 0.0, 5e6)}
CODE_NUMBERS = (0, 16, 32)
DATA_CODES = ((1, 2, 3, 4, 5, 6, 7, 8), (4, 5, 6, 7, 8, 9, 10, 11, 12), (1, 2, 5, 8, 11, 13, 14))
PILOT_SHARE = 0.1
CLIP_FRACTION = 0.03
SIGNAL_RMS = 7000.0
PULSE_SPAN_CHIPS = 16
ROLL_OFF = 0.22
STAGE0_SHARE = 0.5


@dataclass
class Frame:
    start: int                  # sample of in_frame
    freq: tuple
    code: tuple


# SIGNAL
def ovsf_code(length, k):
    if length == 1:
        return np.ones(1, dtype=np.int64)
    parent = ovsf_code(length // 2, k // 2)
    return np.concatenate([parent, parent if k % 2 == 0 else -parent])


def rrc_pulse():
    t = (np.arange(PULSE_SPAN_CHIPS * model.SAMPLES_PER_CHIP + 1) - PULSE_SPAN_CHIPS * model.SAMPLES_PER_CHIP / 2) \
        / model.SAMPLES_PER_CHIP
    a = ROLL_OFF
    pulse = np.empty_like(t)
    for j, x in enumerate(t):
        if x == 0:
            pulse[j] = 1 - a + 4 * a / math.pi
        else:
            pulse[j] = (math.sin(math.pi * x * (1 - a)) + 4 * a * x * math.cos(math.pi * x * (1 + a))) \
                / (math.pi * x * (1 - (4 * a * x) ** 2))
    return pulse / np.sqrt(np.sum(pulse**2))


def frame_of(frames, sample):
    number = 0
    for j, frame in enumerate(frames):
        if frame.start <= sample:
            number = j
    return number


def carrier_chips(rng, carrier, frames, first_chip, last_chip):
    codes = DATA_CODES[carrier]
    data_amplitude = math.sqrt((1 - PILOT_SHARE) / len(codes))
    pilot_amplitude = math.sqrt(PILOT_SHARE)
    spreading = {k: ovsf_code(model.CHIPS_PER_SYMBOL, k) for k in codes}
    qpsk = np.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j]) / math.sqrt(2)

    chips = np.zeros(last_chip - first_chip, dtype=complex)
    symbol_values = {}
    for j in range(first_chip, last_chip):
        frame = frames[frame_of(frames, j * model.SAMPLES_PER_CHIP)]
        index = (j - frame.start // model.SAMPLES_PER_CHIP) % CHIPS_PER_FRAME
        symbol = j // model.CHIPS_PER_SYMBOL
        if symbol not in symbol_values:
            symbol_values[symbol] = rng.choice(qpsk, size=len(codes))
        value = pilot_amplitude * (1 + 1j) / math.sqrt(2)
        for amplitude, k in zip(symbol_values[symbol], codes):
            value += data_amplitude * amplitude * spreading[k][j % model.CHIPS_PER_SYMBOL]
        s_i, s_q = model.scrambling_chips(frame.code[carrier], index + 1)
        chips[j - first_chip] = value * (s_i[index] + 1j * s_q[index]) / math.sqrt(2)
    return chips


def composite(rng, carriers, count, frames):
    margin = PULSE_SPAN_CHIPS
    first_chip = -margin
    last_chip = count // model.SAMPLES_PER_CHIP + margin
    pulse = rrc_pulse()
    half = len(pulse) // 2
    total = np.zeros(count, dtype=complex)
    for c in range(carriers):
        chips = carrier_chips(rng, c, frames, first_chip, last_chip)
        impulses = np.zeros((last_chip - first_chip) * model.SAMPLES_PER_CHIP, dtype=complex)
        impulses[::model.SAMPLES_PER_CHIP] = chips
        shaped = np.convolve(impulses, pulse)
        offset = -first_chip * model.SAMPLES_PER_CHIP + half
        baseband = shaped[offset:offset + count]

        phase = 0
        rotation = np.empty(count, dtype=complex)
        for n in range(count):
            rotation[n] = np.exp(2j * math.pi * phase / 2**32)
            phase = (phase + frames[frame_of(frames, n)].freq[c]) & 0xFFFFFFFF
        total += baseband * rotation
    return total


def quantize(signal):
    scaled = signal * SIGNAL_RMS / np.sqrt(np.mean(np.abs(signal) ** 2))
    limit = 2**15 - 1
    in_i = np.clip(np.round(scaled.real), -limit - 1, limit).astype(np.int64)
    in_q = np.clip(np.round(scaled.imag), -limit - 1, limit).astype(np.int64)
    return in_i, in_q


def clip_threshold(in_i, in_q):
    magnitude = np.sqrt(in_i.astype(float) ** 2 + in_q.astype(float) ** 2)
    return int(np.quantile(magnitude, 1 - CLIP_FRACTION))


def strobes(count, frame_starts):
    symbol = np.zeros(count, dtype=np.int64)
    frame = np.zeros(count, dtype=np.int64)
    symbol[::model.SAMPLES_PER_SYMBOL] = 1
    for start in frame_starts:
        frame[start] = 1
    return symbol, frame


# CARRIER SETTINGS AND LIMITS
def base_settings(carriers):
    freq = tuple(model.frequency_word(offset) for offset in OFFSETS_HZ[carriers])
    return freq, CODE_NUMBERS[:carriers]


def carrier_writes(freq, code):
    writes = []
    for c, (word, number) in enumerate(zip(freq, code)):
        writes.append((model.nco_freq_address(c), word & 0xFFFFFFFF))
        writes.append((model.scramble_code_address(c), number))
    return writes


def signal_code_levels(case, settings=None, span=None):
    # With the threshold at 0 the clipping error is the whole signal, so its coefficients give the code levels.
    # By default the windows of the first frame count, except its last two symbols.
    settings = settings if settings is not None else base_settings(case.carriers)
    probe = model.Case(case.carriers, case.in_i, case.in_q, case.in_symbol, case.in_frame,
                       [(model.threshold_address(0), 0)] + carrier_writes(*settings), [])
    result = model.run_block(probe)
    levels = np.zeros((case.carriers, model.CHIPS_PER_SYMBOL))
    counts = np.zeros(case.carriers)
    if span is None:
        frame_starts = list(np.flatnonzero(case.in_frame)) + [len(case.in_i)]
        span = (frame_starts[0], frame_starts[1] - 2 * model.SAMPLES_PER_SYMBOL)
    for window in result.stages[0].windows:
        if span[0] <= window.start < span[1]:
            levels[window.carrier] += np.hypot(window.coefficients[0], window.coefficients[1])
            counts[window.carrier] += 1
    return levels / counts[:, None]


def data_code_limits(levels, carriers, fraction):
    limits = []
    for c in range(carriers):
        row = [model.RESET_LIMIT] * model.CHIPS_PER_SYMBOL
        for k in DATA_CODES[c]:
            bound = fraction * STAGE0_SHARE * levels[c][k]
            row[k] = max(1, min(model.RESET_LIMIT, int(round(bound / (1 << model.LIMIT_SHIFT)))))
        limits.append(row)
    return limits


def limit_writes(stage, limits):
    writes = []
    for c, row in enumerate(limits):
        for k, value in enumerate(row):
            if value != model.RESET_LIMIT:
                writes.append((model.limit_address(stage, c, k), value))
    return writes


def setup_writes(threshold, freq, code, limits):
    thresholds = [(model.threshold_address(stage), threshold) for stage in range(model.STAGES)]
    return thresholds + carrier_writes(freq, code) + limit_writes(0, limits) + limit_writes(1, limits)


def build_case(rng, carriers, count, frames, frame_starts):
    in_i, in_q = quantize(composite(rng, carriers, count, frames))
    in_symbol, in_frame = strobes(count, frame_starts)
    return model.Case(carriers, in_i, in_q, in_symbol, in_frame, [], [])


def event_sample(symbol):
    return symbol * model.SAMPLES_PER_SYMBOL + 64


# CASES
def workload_case(carriers, rng):
    freq, code = base_settings(carriers)
    case = build_case(rng, carriers, 2600, [Frame(0, freq, code)], [0])
    threshold = clip_threshold(case.in_i, case.in_q)
    limits = data_code_limits(signal_code_levels(case), carriers, 0.06)
    case.setup_writes = setup_writes(threshold, freq, code, limits)
    return case


def limits_case(carriers, rng):
    freq, code = base_settings(carriers)
    case = build_case(rng, carriers, 2600, [Frame(0, freq, code)], [0])
    threshold = clip_threshold(case.in_i, case.in_q)
    levels = signal_code_levels(case)
    limits = data_code_limits(levels, carriers, 0.06)

    # Code 1 and code 8 are bit-reversed Hadamard rows of each other, so each is tight where the other is open.
    tight = [
        {1: 1, 8: model.RESET_LIMIT},
        {1: model.RESET_LIMIT, 8: 1},
        {1: 2, 8: 2, 13: 0},
    ]
    for c in range(carriers):
        for k, value in tight[c].items():
            limits[c][k] = value
    case.setup_writes = setup_writes(threshold, freq, code, limits)

    case.events = [
        (event_sample(4), model.threshold_address(0), 0x0000),
        (event_sample(6), model.threshold_address(0), threshold),
        (event_sample(8), model.limit_address(0, 0, 1), 0x0000),
        (event_sample(8), model.limit_address(0, 1, 8), model.RESET_LIMIT),
        (event_sample(10), model.threshold_address(1), 0xFFFF),
        (event_sample(10), model.limit_address(1, 0, 8), 0x0000),
        (event_sample(12), model.threshold_address(0), 0xFFFF),
        (event_sample(12), model.limit_address(0, 0, 1), model.RESET_LIMIT),
        (event_sample(14), model.threshold_address(0), threshold),
        (event_sample(14), model.threshold_address(1), threshold),
        (event_sample(14), model.limit_address(1, carriers - 1, 8), 0x0000),
    ]
    return case


def frames_case(carriers, rng):
    freq, code = base_settings(carriers)
    first = Frame(0, freq, code)
    second_freq = list(freq)
    second_code = list(code)
    second_code[0] = 48
    second_freq[-1] = model.frequency_word(OFFSETS_HZ[carriers][-1] - 0.2e6)
    second = Frame(1024, tuple(second_freq), tuple(second_code))
    third_freq = list(second_freq)
    third_code = list(second_code)
    third_code[1] = 8
    third_freq[0] = model.frequency_word(OFFSETS_HZ[carriers][0] - 0.2e6)
    third = Frame(2048, tuple(third_freq), tuple(third_code))

    case = build_case(rng, carriers, 2900, [first, second, third], [0, 1024, 2048])
    threshold = clip_threshold(case.in_i, case.in_q)
    limits = data_code_limits(signal_code_levels(case), carriers, 0.06)
    case.setup_writes = setup_writes(threshold, freq, code, limits)

    # Between stage 0's strobe at 0 and stage 1's at 256, then just after stage 0's strobe at 1024.
    events = []
    for sample, settings in ((event_sample(1), second), (event_sample(8), third)):
        events += [(sample, address, data) for address, data in carrier_writes(settings.freq, settings.code)]
        events.append((sample, model.ADDRESS_COMMIT, 1))
    case.events = events
    return case


def reset_tail_case(carriers, rng):
    freq, code = base_settings(carriers)
    frame_start = 6 * model.SAMPLES_PER_SYMBOL
    case = build_case(rng, carriers, 2600, [Frame(frame_start, freq, code)], [frame_start])
    threshold = clip_threshold(case.in_i, case.in_q)
    limits = data_code_limits(signal_code_levels(case), carriers, 0.06)
    case.setup_writes = setup_writes(threshold, freq, code, limits)
    return case


# Each strobe of the realign case is (kind, samples into the running symbol, regular symbols after it).
# The next strobe falls into the symbol that follows those regular ones. A "dropped" strobe is an
# in_frame that comes while four kept strobes lie in the 255 samples before it, so the running count
# goes on from the strobe before it. Part A has every cut by in_symbol and by in_frame, and cuts 16
# and 18 samples in, whose new symbol's window writes return chips while the last return chips of the
# symbol before the cut one are still read, and a cut 41 samples in, whose last chip is read one slot
# before the next symbol's first. It ends with a cut in the last symbol before an in_frame
# (116 samples in, the in_frame 12 samples later on the old frame timing) and a burst of three strobes
# in 72 samples whose third is dropped. Stage 0 passes its input there, so every cut meets stage 1's
# clipping and limits alone and the port collisions of the cuts 6 and 70 samples in reach the output.
# Part B lets both stages clip. In part C stage 1 passes its input, so stage 0's cut symbols reach
# the output alone.
REALIGN_PART_A = (
    ("symbol", 4, 3), ("frame", 4, 3),
    ("symbol", 6, 3), ("frame", 6, 3),
    ("symbol", 12, 3), ("frame", 12, 3),
    ("symbol", 32, 3), ("frame", 32, 3),
    ("symbol", 60, 3), ("frame", 60, 3),
    ("symbol", 70, 3), ("frame", 70, 3),
    ("symbol", 16, 3), ("frame", 18, 3), ("symbol", 41, 3),
    ("symbol", 116, 0), ("frame", 12, 3),
    ("symbol", 40, 0), ("symbol", 20, 0), ("dropped", 12, 6),
)
REALIGN_PART_B = (
    ("symbol", 12, 5), ("frame", 70, 4),
)
REALIGN_PART_C = (
    ("frame", 40, 3), ("symbol", 84, 3),
)
REALIGN_LEAD_SYMBOLS = 2
REALIGN_SWITCH_SYMBOLS = 3      # from the start of part A's last symbol to stage 0's first clipping
REALIGN_CLIP_FRACTION = 0.2
REALIGN_LIMIT = 256             # on every code, so that nearly every window limits some


def realign_strobes(count):
    # The strobes, stage 0's first clipping, and the start of the symbol that part C's first strobe cuts.
    symbol = np.zeros(count, dtype=np.int64)
    frame = np.zeros(count, dtype=np.int64)
    frame[0] = 1
    start = 0
    for _ in range(REALIGN_LEAD_SYMBOLS):
        start += model.SAMPLES_PER_SYMBOL
        symbol[start] = 1
    marks = []
    for plan in (REALIGN_PART_A, REALIGN_PART_B, REALIGN_PART_C):
        marks.append(start)
        for kind, offset, follow in plan:
            sample = start + offset
            (symbol if kind == "symbol" else frame)[sample] = 1
            if kind != "dropped":
                start = sample
            cut = start
            for _ in range(follow):
                start += model.SAMPLES_PER_SYMBOL
                symbol[start] = 1
        if len(marks) == 1:
            switch = cut + REALIGN_SWITCH_SYMBOLS * model.SAMPLES_PER_SYMBOL
    symbol[start::model.SAMPLES_PER_SYMBOL] = 1
    return symbol, frame, switch, marks[2]


def realign_length():
    length = REALIGN_LEAD_SYMBOLS * model.SAMPLES_PER_SYMBOL
    for kind, offset, follow in REALIGN_PART_A + REALIGN_PART_B + REALIGN_PART_C:
        length += (offset if kind != "dropped" else 0) + follow * model.SAMPLES_PER_SYMBOL
    return length + 2 * model.STAGE_LATENCY


def realign_case(carriers, rng):
    freq, code = base_settings(carriers)
    count = realign_length()
    case = build_case(rng, carriers, count, [Frame(0, freq, code)], [0])
    case.in_symbol, case.in_frame, switch, quiet = realign_strobes(count)

    # Stage 0 passes its input in part A and clips from the switch on. Stage 1 passes its input from
    # two symbols before part C's first cut symbol, which is 256 samples before part C in stage 0 slots.
    magnitude = np.sqrt(case.in_i.astype(float) ** 2 + case.in_q.astype(float) ** 2)
    threshold = int(np.quantile(magnitude, 1 - REALIGN_CLIP_FRACTION))
    thresholds = [(model.threshold_address(0), model.RESET_THRESHOLD), (model.threshold_address(1), threshold)]
    limits = [[REALIGN_LIMIT] * model.CHIPS_PER_SYMBOL for _ in range(carriers)]
    case.setup_writes = thresholds + carrier_writes(freq, code) + limit_writes(0, limits) + limit_writes(1, limits)
    case.events = [(switch, model.threshold_address(0), threshold),
                   (quiet, model.threshold_address(1), model.RESET_THRESHOLD)]

    first, second = model.run_block(case).stages
    assert not first.clipped[:switch].any() and first.clipped[switch:].any() and second.clipped[switch:].any()
    assert not second.clipped[quiet - 2 * model.SAMPLES_PER_SYMBOL:].any()
    for windows in ([w for w in first.windows if w.start >= switch], [w for w in second.windows if w.start < switch]):
        assert sum(window.active.any() for window in windows) >= 0.9 * len(windows)
    return case


# Each late_strobe case starts at a sample-domain reset, and its first strobe is an in_frame this many
# samples after the first sample taken. The 24 samples before it are scaled up so that they clip in both
# stages, and the limits bind in the first symbol, so the zero rule before the first strobe reaches the
# output through all 16 return chips.
LATE_BOOST = 3
LATE_SYMBOLS = 4


def clipping_samples(in_i, in_q, threshold):
    # Scaled by LATE_BOOST, and at least to 1.5 times the threshold, on the sample's own phase.
    value = (in_i + 1j * in_q).astype(complex)
    magnitude = np.maximum(np.abs(value), 1.0)
    scale = np.maximum(LATE_BOOST, 1.5 * threshold / magnitude)
    value = np.where(np.abs(value) > 0, value * scale, 1.5 * threshold)
    limit = 2 ** 15 - 1
    return (np.clip(np.round(value.real), -limit - 1, limit).astype(np.int64),
            np.clip(np.round(value.imag), -limit - 1, limit).astype(np.int64))


def late_strobe_case(first, carriers, rng):
    freq, code = base_settings(carriers)
    count = first + LATE_SYMBOLS * model.SAMPLES_PER_SYMBOL + 2 * model.STAGE_LATENCY
    case = build_case(rng, carriers, count, [Frame(first, freq, code)], [first])
    case.in_symbol[:] = 0
    case.in_symbol[first + model.SAMPLES_PER_SYMBOL::model.SAMPLES_PER_SYMBOL] = 1
    magnitude = np.sqrt(case.in_i.astype(float) ** 2 + case.in_q.astype(float) ** 2)
    threshold = int(np.quantile(magnitude, 1 - REALIGN_CLIP_FRACTION))
    boosted = slice(max(first - model.FILTER_DELAY, 0), first)
    case.in_i[boosted], case.in_q[boosted] = clipping_samples(case.in_i[boosted], case.in_q[boosted], threshold)
    limits = [[REALIGN_LIMIT] * model.CHIPS_PER_SYMBOL for _ in range(carriers)]
    case.setup_writes = setup_writes(threshold, freq, code, limits)

    result = model.run_block(case)
    for part in result.stages:
        assert part.first_strobe == first and part.clipped[boosted].all()
        assert any(window.active.any() for window in part.windows if window.start == first)
    return case


# The late_symbol case starts the same way, with an in_symbol as its first strobe and an in_frame one
# chip later, which cuts the first symbol on its chip grid. Chips 0 and 1 of the frame's first symbol
# then reach back across the first strobe, and correction starts at that frame.
LATE_SYMBOL_CUT = 8


def late_symbol_case(first, carriers, rng):
    freq, code = base_settings(carriers)
    frame_start = first + LATE_SYMBOL_CUT
    count = frame_start + LATE_SYMBOLS * model.SAMPLES_PER_SYMBOL + 2 * model.STAGE_LATENCY
    case = build_case(rng, carriers, count, [Frame(frame_start, freq, code)], [frame_start])
    case.in_symbol[:] = 0
    case.in_symbol[first] = 1
    case.in_symbol[frame_start + model.SAMPLES_PER_SYMBOL::model.SAMPLES_PER_SYMBOL] = 1
    magnitude = np.sqrt(case.in_i.astype(float) ** 2 + case.in_q.astype(float) ** 2)
    threshold = int(np.quantile(magnitude, 1 - REALIGN_CLIP_FRACTION))
    boosted = slice(max(first - model.FILTER_DELAY, 0), first)
    case.in_i[boosted], case.in_q[boosted] = clipping_samples(case.in_i[boosted], case.in_q[boosted], threshold)
    limits = [[REALIGN_LIMIT] * model.CHIPS_PER_SYMBOL for _ in range(carriers)]
    case.setup_writes = setup_writes(threshold, freq, code, limits)

    result = model.run_block(case)
    for part in result.stages:
        assert part.first_strobe == first and part.clipped[boosted].all()
        assert any(window.active.any() for window in part.windows if window.start == frame_start)
    assert not result.undefined.any()
    return case


# The short_frames case has an in_frame with every in_symbol, so every frame is one symbol long and
# shorter than a stage's pipeline. Both stages clip and limit. Each output must be formed with the
# start phase, frequency word and code of its own frame, which a holder that copies from the one
# before it at its own, later strobe would take from the next frame instead.
SHORT_FRAME_FREQ = (0x03000000, 0x0D000000, -0x07000000)
SHORT_FRAME_CODE = (16, 48, 112)
SHORT_FRAME_SYMBOLS = 12
SHORT_FRAME_THRESHOLDS = (10000, 9000)


def short_frames_case(carriers, rng):
    freq, code = SHORT_FRAME_FREQ[:carriers], SHORT_FRAME_CODE[:carriers]
    count = SHORT_FRAME_SYMBOLS * model.SAMPLES_PER_SYMBOL + 2 * model.STAGE_LATENCY
    starts = list(range(0, count, model.SAMPLES_PER_SYMBOL))
    case = build_case(rng, carriers, count, [Frame(start, freq, code) for start in starts], starts)
    levels = signal_code_levels(case, (freq, code), (0, count - 2 * model.STAGE_LATENCY))
    limits = data_code_limits(levels, carriers, 0.06)
    thresholds = [(model.threshold_address(stage), value) for stage, value in enumerate(SHORT_FRAME_THRESHOLDS)]
    case.setup_writes = thresholds + carrier_writes(freq, code) + limit_writes(0, limits) + limit_writes(1, limits)

    result = model.run_block(case)
    for part in result.stages:
        assert part.clipped.any() and part.correcting.all()
        assert sum(window.active.any() for window in part.windows) >= len(part.windows) // 2
    assert not result.undefined.any()
    return case


# The early_frame case has a frame strobe every six symbols, and after each one a second strobe, either
# with the next in_symbol or a multiple of 8 samples into the frame's first symbol, which cuts that symbol
# without moving the chip grid. Stage 1 passes its input, so the output is stage 0's. Each commit switches
# the bank to the other set. An entry of the plan gives the second strobe's distance and kind, and the
# commits written around the regular frame strobe (samples after it) with the strobe meant to take each:
# the regular one, the second one, or the next entry's regular one. Stage 0 takes a commit written up to
# 4 samples after a frame strobe at that strobe, and one written 5 samples after it at a later one.
# - A commit taken at the second strobe must reach only the frame that it starts.
# - A frame that took a set and is cut 8 samples in by an in_symbol or an in_frame makes the
#   rescramblers restart early, with the new set.
# - A commit written after the regular strobe took one waits past the second strobe, 128 samples
#   later, for the next regular strobe, since a set is taken only 252 samples after the one before.
# The case opens with stage 0 passing its input. A commit waits past an in_frame 251 samples after the
# first take (252-sample rule) and one 5 samples later (6-sample rule) for the regular strobe after them.
# The next commit waits past an in_frame 246 samples after that take and is taken at the in_frame 6
# samples later, exactly 252 samples after the take, whose first symbol an in_symbol then cuts 3
# samples in, off the chip grid. Stage 0 starts clipping later in that frame, so
# its outputs show the set that it took and the code after the rescramblers' early restart, while the
# grid moves leave no chip undefined.
EARLY_FRAME_FREQ = (0x05000000, 0x0B000000, -0x05000000)
EARLY_FRAME_CODE = (32, 80, 144)
EARLY_FRAME_PLAN = (
    (128, "frame", ()),
    (128, "frame", ((5, "second"),)),
    (16, "frame", ()),
    (48, "frame", ((5, "second"),)),
    (112, "frame", ()),
    (8, "symbol", ((4, "regular"),)),
    (128, "frame", ((-64, "regular"), (64, "next"))),
    (8, "frame", ()),
)
EARLY_FRAME_HELD = (251, 5)         # in_frame after the first take, and a second one after it
EARLY_FRAME_CLOSE = 6               # in_frame before the one that takes a set 252 samples after the one before
EARLY_FRAME_LEAD_CUT = 3            # in_symbol after the in_frame that takes that set
EARLY_FRAME_CLIP_FROM = 192         # samples after that in_symbol
EARLY_FRAME_CHECK = 16              # STATUS read after each strobe that takes a set or holds one back
EARLY_FRAME_THRESHOLD = 10000


def early_frame_strobes(count):
    # The strobes, the in_symbol that ends the opening, and each commit as (sample written, frame strobe
    # taking it).
    symbol = np.zeros(count, dtype=np.int64)
    frame = np.zeros(count, dtype=np.int64)
    frame[0] = 1
    held, distance = EARLY_FRAME_HELD
    symbol[0:held:model.SAMPLES_PER_SYMBOL] = 1
    frame[held] = 1
    start = held + distance
    frame[start] = 1
    regular = start + 6 * model.SAMPLES_PER_SYMBOL
    symbol[start:regular:model.SAMPLES_PER_SYMBOL] = 1
    frame[regular] = 1
    close = regular + model.TAKE_SPACING
    symbol[regular:close:model.SAMPLES_PER_SYMBOL] = 1
    frame[close - EARLY_FRAME_CLOSE] = 1
    frame[close] = 1
    commits = [(held - 64, regular), (regular + 64, close)]
    start = close + EARLY_FRAME_LEAD_CUT
    symbol[start] = 1
    lead_end = start
    waiting = []
    for offset, kind, written in EARLY_FRAME_PLAN:
        regular = start + 6 * model.SAMPLES_PER_SYMBOL
        symbol[start:regular:model.SAMPLES_PER_SYMBOL] = 1
        frame[regular] = 1
        commits += [(sample, regular) for sample in waiting]
        second = regular + offset
        (frame if kind == "frame" else symbol)[second] = 1
        waiting = []
        for after, taker in written:
            if taker == "next":
                waiting.append(regular + after)
            else:
                commits.append((regular + after, regular if taker == "regular" else second))
        start = second
    assert not waiting
    symbol[start::model.SAMPLES_PER_SYMBOL] = 1
    return symbol, frame, lead_end, sorted(commits)


def early_frame_length():
    held, distance = EARLY_FRAME_HELD
    lead = held + distance + 6 * model.SAMPLES_PER_SYMBOL + model.TAKE_SPACING + EARLY_FRAME_LEAD_CUT
    return lead + sum(6 * model.SAMPLES_PER_SYMBOL + offset for offset, _, _ in EARLY_FRAME_PLAN) \
        + 2 * model.SAMPLES_PER_SYMBOL + 2 * model.STAGE_LATENCY


def commit_pending(events, takes, sample):
    # COMMIT_PENDING as a STATUS read before x(sample) finds it: the last commit written before it is
    # not yet taken, a take being made in slot f + 4.
    written = [index for index, address, _ in events if address == model.ADDRESS_COMMIT and index < sample]
    taken = [number for strobe, number in takes if strobe + model.DOWN_MIX_SLOT < sample]
    return bool(written) and max(taken, default=0) < len(written)


def early_frame_case(carriers, rng):
    sets = ((SHORT_FRAME_FREQ[:carriers], SHORT_FRAME_CODE[:carriers]),
            (EARLY_FRAME_FREQ[:carriers], EARLY_FRAME_CODE[:carriers]))
    count = early_frame_length()
    symbol, frame, lead_end, commits = early_frame_strobes(count)
    takes = [(0, 0)] + [(strobe, number + 1) for number, (_, strobe) in enumerate(commits)]
    frame_sets = [(int(f), max(number for strobe, number in takes if strobe <= f) % 2) for f in np.flatnonzero(frame)]
    case = build_case(rng, carriers, count, [Frame(f, *sets[number]) for f, number in frame_sets], [])
    case.in_symbol, case.in_frame = symbol, frame
    levels = signal_code_levels(case, sets[0], (0, 5 * model.SAMPLES_PER_SYMBOL))
    limits = data_code_limits(levels, carriers, 0.06)
    thresholds = [(model.threshold_address(0), model.RESET_THRESHOLD),
                  (model.threshold_address(1), model.RESET_THRESHOLD)]
    case.setup_writes = thresholds + carrier_writes(*sets[0]) + limit_writes(0, limits)

    events = [(lead_end + EARLY_FRAME_CLIP_FROM, model.threshold_address(0), EARLY_FRAME_THRESHOLD)]
    for number, (sample, _) in enumerate(commits):
        events += [(sample, address, data) for address, data in carrier_writes(*sets[(number + 1) % 2])]
        events.append((sample, model.ADDRESS_COMMIT, 1))

    # STATUS reads after each strobe that holds a commit back and after each take
    held = [int(strobe) for strobe in np.flatnonzero(frame) for sample, taker in commits
            if sample <= strobe + model.DOWN_MIX_SLOT < taker]
    assert len(held) == 4
    reads = sorted(strobe + EARLY_FRAME_CHECK for strobe in held + [strobe for strobe, _ in takes[1:]])
    assert not {index for index, _, _ in events}.intersection(reads)
    for sample in reads:
        pending = commit_pending(events, takes, sample)
        events.append((sample, model.ADDRESS_STATUS, 0x8 if pending else 0x0))
    case.events = sorted(events, key=lambda event: event[0])

    result = model.run_block(case)
    first, second = result.stages
    assert result.takes == takes, result.takes
    assert not first.clipped[:lead_end + EARLY_FRAME_CLIP_FROM].any() and first.clipped.any()
    assert not second.clipped.any() and first.correcting.all()
    for f, number in frame_sets:
        state = first.up_holder.at(f + model.UP_MIX_SLOT)
        assert state.freq == sets[number][0] and state.code == sets[number][1]
        assert state.start_phase == tuple(int(p) for p in first.down_phase[:, f])
        if f + model.STAGE_LATENCY + model.UP_MIX_SLOT < 2 * count:
            later = second.up_holder.at(model.STAGE_LATENCY + f + model.UP_MIX_SLOT)
            assert later.freq == state.freq and later.code == state.code

    # Each frame that took a set and is cut within 8 samples limits in one of the three symbols after the
    # cut, and before its next frame strobe.
    strobes = np.flatnonzero(symbol | frame)
    frames = np.flatnonzero(frame)
    cut = [(f, int(strobes[strobes > f][0])) for f, _ in takes[1:] if strobes[strobes > f][0] - f <= 8]
    assert len(cut) == 3
    for f, after in cut:
        assert any(window.active.any() for window in first.windows
                   if after <= window.start <= after + 2 * model.SAMPLES_PER_SYMBOL
                   and window.start < frames[frames > after].min(initial=count))
    assert not result.undefined.any()
    return case


# The clip_edge case drives full-scale samples on the edges of the input plane, every other one a sample
# whose difference x - g needs a seventeenth bit at the threshold in use (8,149 edge samples at threshold
# 1, 1,148 at 2, none at other thresholds). Stage 0 clips at 1, then at 2, while stage 1 passes its input.
# Then stage 0 passes its input, and once its own rebuilt error has died out, stage 1 clips at 1, then
# at 2. Each segment gives its stage, threshold and first sample at that stage's input.
CLIP_EDGE_PLAN = ((0, 1, 0), (0, 2, 256), (1, 1, 768), (1, 2, 1024))
CLIP_EDGE_SEGMENT = 256
CLIP_EDGE_EXAMPLE = (-32768, 19120)


def edge_samples():
    edge = set()
    for value in range(-32768, 32768):
        edge.update({(-32768, value), (32767, value), (value, -32768), (value, 32767)})
    return sorted(edge)


def wide_errors(samples, threshold):
    wide = []
    for vi, vq in samples:
        gi, gq, _ = model.magnitude_limit(vi, vq, threshold)
        if not (model.fits(vi - gi, model.SAMPLE_BITS) and model.fits(vq - gq, model.SAMPLE_BITS)):
            wide.append((vi, vq))
    return wide


def clip_edge_case(carriers, rng):
    freq, code = base_settings(carriers)
    count = CLIP_EDGE_PLAN[-1][2] + CLIP_EDGE_SEGMENT + 2 * model.STAGE_LATENCY
    edge = edge_samples()
    wide = {threshold: wide_errors(edge, threshold) for threshold in (1, 2)}
    assert len(wide[1]) == 8149 and len(wide[2]) == 1148

    picks = [edge[j] for j in rng.integers(0, len(edge), count)]
    for _, threshold, first in CLIP_EDGE_PLAN:
        for n in range(first + 1, first + CLIP_EDGE_SEGMENT, 2):
            picks[n] = wide[threshold][int(rng.integers(0, len(wide[threshold])))]
    picks[1] = CLIP_EDGE_EXAMPLE
    in_symbol, in_frame = strobes(count, [0])
    in_i = np.array([vi for vi, _ in picks], dtype=np.int64)
    in_q = np.array([vq for _, vq in picks], dtype=np.int64)
    case = model.Case(carriers, in_i, in_q, in_symbol, in_frame, [], [])

    # Stage 1's thresholds are written in the stage 0 slot of its first sample.
    thresholds = [(model.threshold_address(0), CLIP_EDGE_PLAN[0][1]),
                  (model.threshold_address(1), model.RESET_THRESHOLD)]
    case.setup_writes = thresholds + carrier_writes(freq, code)
    events = []
    last_stage0 = max(first for stage, _, first in CLIP_EDGE_PLAN if stage == 0)
    events.append((last_stage0 + CLIP_EDGE_SEGMENT, model.threshold_address(0), model.RESET_THRESHOLD))
    for stage, threshold, first in CLIP_EDGE_PLAN[1:]:
        events.append((first + stage * model.STAGE_LATENCY, model.threshold_address(stage), threshold))
    case.events = sorted(events)

    result = model.run_block(case)
    for stage, threshold, first in CLIP_EDGE_PLAN:
        part = result.stages[stage]
        span = slice(first, first + CLIP_EDGE_SEGMENT)
        assert (part.thresholds[span] == threshold).all() and part.clipped[span].all()
        if stage == 1:
            assert np.array_equal(result.stages[0].out_i[span], in_i[span])
            assert np.array_equal(result.stages[0].out_q[span], in_q[span])
        assert (part.error_i[span] == -32768).any() or (part.error_q[span] == -32768).any()
    assert not result.undefined.any()
    return case


CASES = {
    "workload": workload_case,
    "limits": limits_case,
    "frames": frames_case,
    "reset_tail": reset_tail_case,
    "realign": realign_case,
    "late_strobe_4": lambda carriers, rng: late_strobe_case(4, carriers, rng),
    "late_strobe_15": lambda carriers, rng: late_strobe_case(15, carriers, rng),
    "late_strobe_300": lambda carriers, rng: late_strobe_case(300, carriers, rng),
    "late_symbol_23": lambda carriers, rng: late_symbol_case(23, carriers, rng),
    "short_frames": short_frames_case,
    "early_frame": early_frame_case,
    "clip_edge": clip_edge_case,
}


# FILES
def sample_word(frame, symbol, i, q):
    return (int(frame) << 33) | (int(symbol) << 32) | ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def write_lines(path, lines):
    header = "// Generated by model/gen_cases.py, do not edit.\n"
    path.write_text(header + "".join(line + "\n" for line in lines))


def undefined_ranges(result):
    marked = np.concatenate([[0], result.undefined.astype(np.int64), [0]])
    edges = np.flatnonzero(np.diff(marked))
    return list(zip(edges[0::2], edges[1::2] - 1))


def write_case(directory, case, result):
    directory.mkdir(parents=True, exist_ok=True)
    count = len(case.in_i)
    outputs = len(result.out_i)
    undefined = undefined_ranges(result)
    write_lines(directory / "header.hex", [
        f"{value:08x}" for value in (count, outputs, len(case.setup_writes), len(case.events), case.carriers,
                                     len(undefined))
    ])
    write_lines(directory / "registers.hex", [f"{address:03x}{data:08x}" for address, data in case.setup_writes])
    write_lines(directory / "stimulus.hex", [
        f"{sample_word(case.in_frame[n], case.in_symbol[n], case.in_i[n], case.in_q[n]):09x}" for n in range(count)
    ])
    write_lines(directory / "expected.hex", [
        f"{sample_word(result.out_frame[n], result.out_symbol[n], result.out_i[n], result.out_q[n]):09x}"
        for n in range(outputs)
    ])
    write_lines(directory / "events.hex", [
        f"{index:08x}{address:03x}{data:08x}" for index, address, data in case.events
    ])
    write_lines(directory / "undefined.hex", [f"{first:08x}{last:08x}" for first, last in undefined])


def read_words(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def read_case(directory):
    count, outputs, writes, events, carriers, undefined = read_words(directory / "header.hex")
    stimulus = read_words(directory / "stimulus.hex")
    assert len(stimulus) == count
    in_i = np.array([model.to_signed(word >> 16, 16) for word in stimulus], dtype=np.int64)
    in_q = np.array([model.to_signed(word, 16) for word in stimulus], dtype=np.int64)
    in_symbol = np.array([(word >> 32) & 1 for word in stimulus], dtype=np.int64)
    in_frame = np.array([(word >> 33) & 1 for word in stimulus], dtype=np.int64)
    setup = [(word >> 32, word & 0xFFFFFFFF) for word in read_words(directory / "registers.hex")]
    timed = [(word >> 44, (word >> 32) & 0xFFF, word & 0xFFFFFFFF) for word in read_words(directory / "events.hex")]
    expected = read_words(directory / "expected.hex")
    assert len(setup) == writes and len(timed) == events and len(expected) == outputs
    assert len(read_words(directory / "undefined.hex")) == undefined
    return model.Case(carriers, in_i, in_q, in_symbol, in_frame, setup, timed), expected


# STATISTICS
def summary(name, case, result):
    first, second = result.stages
    lines = [f"{name}: {len(case.in_i)} samples in, {len(result.out_i)} out, "
             f"{len(case.setup_writes)} writes, {len(case.events)} events"]
    for stage, part in enumerate(result.stages):
        clipped = part.clipped
        limited = sum(int(w.active.sum()) for w in part.windows if w.start + 144 < len(part.clipped))
        coefficients = sum(len(w.active) for w in part.windows if w.start + 144 < len(part.clipped))
        start = int(np.argmax(part.correcting)) if part.correcting.any() else None
        lines.append(f"  stage {stage}: clip rate {clipped.mean():.2%} ({int(clipped.sum())} samples), "
                     f"limited codes {limited} of {coefficients}, correcting from sample {start}")
    for first, last in undefined_ranges(result):
        lines.append(f"  outputs {first} to {last} undefined")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("--carriers", type=int, default=2, choices=sorted(OFFSETS_HZ))
    parser.add_argument("--output", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--seed", type=int, default=20261221)
    arguments = parser.parse_args()

    for number, (name, build) in enumerate(CASES.items()):
        rng = np.random.default_rng(arguments.seed + number)
        case = build(arguments.carriers, rng)
        result = model.run_block(case)
        directory = arguments.output / name
        if directory.exists():
            shutil.rmtree(directory)
        write_case(directory, case, result)
        print(summary(name, case, result))


if __name__ == "__main__":
    main()
