import math
import sys
import time
from dataclasses import replace

import numpy as np

import beluga_model as model
import gen_cases

CASES_DIRECTORY = gen_cases.REPOSITORY / "tests" / "cases"
CASES_SIZE_LIMIT = 3 * 1024 * 1024
Q_OFFSET = 131072
GOLD_PERIOD = (1 << 18) - 1
CHIPS_PER_FRAME = gen_cases.CHIPS_PER_FRAME


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed a broken input")


# FILTER AND TABLES
def check_filter_taps(taps):
    t = (np.arange(49) - 24) / 8.0
    a = 0.22
    pulse = np.where(
        t == 0, 1 - a + 4 * a / math.pi,
        (np.sin(math.pi * t * (1 - a)) + 4 * a * t * np.cos(math.pi * t * (1 + a)))
        / (math.pi * np.where(t == 0, 1, t) * (1 - (4 * a * t) ** 2)),
    )
    pulse /= np.sqrt(np.sum(pulse**2))
    assert np.array_equal(np.floor(4096 * pulse + 0.5).astype(np.int64), taps)
    assert np.array_equal(taps, taps[::-1])
    assert int(np.abs(taps).sum()) == 17976
    assert abs(int((taps**2).sum()) / 2**24 - 1) < 4e-5


def test_filter_taps():
    check_filter_taps(model.FILTER_TAPS)
    broken = model.FILTER_TAPS.copy()
    broken[24] += 1
    expect_failure(check_filter_taps, broken)


def test_sine_table():
    assert model.QUARTER_WAVE[0] == 0 and model.QUARTER_WAVE[256] == model.NCO_AMPLITUDE
    for p in range(1024):
        angle = 2 * math.pi * p / 1024
        assert abs(model.SINE[p] - model.NCO_AMPLITUDE * math.sin(angle)) <= 0.5
        assert abs(model.COSINE[p] - model.NCO_AMPLITUDE * math.cos(angle)) <= 0.5


# MAGNITUDE LIMIT CORE
def check_magnitude_limit(limit_core, rng):
    for _ in range(3000):
        vi, vq = (int(v) for v in rng.integers(-32768, 32768, 2))
        limit = int(rng.integers(0, 65536))
        gi, gq, active = limit_core(vi, vq, limit)
        magnitude = math.hypot(vi, vq)
        if not active:
            assert (gi, gq) == (vi, vq) and magnitude <= limit * 1.0001 + 1
        else:
            assert magnitude >= limit * 0.9999 - 1
            assert math.hypot(gi - limit * vi / magnitude, gq - limit * vq / magnitude) <= 4
    for trial in range(6000):
        vi, vq = (int(v) for v in rng.integers(-(1 << 27), 1 << 27, 2))
        limit = int(rng.integers(0, 65536 if trial % 2 else 8)) << model.LIMIT_SHIFT
        gi, gq, active = limit_core(vi, vq, limit)
        magnitude = math.hypot(vi, vq)
        if active:
            assert math.hypot(gi - limit * vi / magnitude, gq - limit * vq / magnitude) <= 6e-5 * limit + 3
        else:
            assert (gi, gq) == (vi, vq)


def test_magnitude_limit():
    check_magnitude_limit(model.magnitude_limit, np.random.default_rng(1))

    def without_gain(vi, vq, limit):
        return model.magnitude_limit(vi, vq, (limit * model.GAIN_Q) >> 15)

    expect_failure(check_magnitude_limit, without_gain, np.random.default_rng(1))


# CLIP ERROR
def check_clip_error(clip_error):
    # At thresholds 1 and 2 a full-scale input can meet a core output of the opposite sign.
    assert clip_error(-32768, 19120, 1) == (-32768, 19121, True)
    for threshold in (0, 1, 2, 3, 1000, 0xFFFF):
        for edge in (-32768, 32767):
            for other in range(-32768, 32768, 61):
                for xi, xq in ((edge, other), (other, edge)):
                    ei, eq, hit = clip_error(xi, xq, threshold)
                    gi, gq, core_hit = model.magnitude_limit(xi, xq, threshold)
                    assert hit == core_hit
                    for error, exact in ((ei, xi - gi), (eq, xq - gq)):
                        assert model.fits(error, model.SAMPLE_BITS)
                        assert error == exact or (abs(error - exact) <= 2 and abs(error) >= 32767)


def test_clip_error():
    check_clip_error(model.clip_error)

    def wrapping(xi, xq, threshold):
        gi, gq, hit = model.magnitude_limit(xi, xq, threshold)
        return model.to_signed(xi - gi, model.SAMPLE_BITS), model.to_signed(xq - gq, model.SAMPLE_BITS), hit

    expect_failure(check_clip_error, wrapping)


# OVSF CODES
def recursion_codes(length):
    if length == 1:
        return [np.ones(1, dtype=np.int64)]
    shorter = recursion_codes(length // 2)
    codes = []
    for code in shorter:
        codes.append(np.concatenate([code, code]))
        codes.append(np.concatenate([code, -code]))
    return codes


def check_ovsf_order(matrix):
    for k, code in enumerate(recursion_codes(model.CHIPS_PER_SYMBOL)):
        assert np.array_equal(matrix[k], code), f"code {k}"
    assert list(matrix[1]) == [1] * 8 + [-1] * 8


def natural_hadamard():
    return np.array([[1 - 2 * model.parity(i & k) for i in range(16)] for k in range(16)], dtype=np.int64)


def test_ovsf_order():
    check_ovsf_order(model.OVSF)
    expect_failure(check_ovsf_order, natural_hadamard())


# SCRAMBLING CODE
def gold_sequences():
    x = bytearray(GOLD_PERIOD + 18)
    y = bytearray(GOLD_PERIOD + 18)
    x[0] = 1
    for i in range(18):
        y[i] = 1
    for i in range(GOLD_PERIOD):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    return np.frombuffer(bytes(x[:GOLD_PERIOD]), dtype=np.uint8), np.frombuffer(bytes(y[:GOLD_PERIOD]), dtype=np.uint8)


def check_gold(code_number, sequences, q_offset):
    x, y = sequences
    i = np.arange(CHIPS_PER_FRAME)

    def z(index):
        return x[(index + code_number) % GOLD_PERIOD] ^ y[index % GOLD_PERIOD]

    direct_i = 1 - 2 * z(i).astype(np.int64)
    direct_q = 1 - 2 * z(i + q_offset).astype(np.int64)
    chip_i, chip_q = model.scrambling_chips(code_number, CHIPS_PER_FRAME)
    assert np.array_equal(chip_i, direct_i), f"I chips of code {code_number}"
    assert np.array_equal(chip_q, direct_q), f"Q chips of code {code_number}"


def test_gold_code():
    sequences = gold_sequences()
    for code_number in (0, 1, 16, 32, 48, 8191, 24575, GOLD_PERIOD - 1):
        check_gold(code_number, sequences, Q_OFFSET)
    expect_failure(check_gold, 16, sequences, Q_OFFSET - 1)


# ROUND TRIP AND IN-BAND PROJECTION
def unlimited(case):
    writes = [(a, d) for a, d in case.setup_writes if not a >= model.ADDRESS_LIMIT]
    return replace(case, setup_writes=writes, events=[])


def check_round_trip(windows):
    assert windows
    for window in windows:
        assert not window.active.any()
        assert np.array_equal(window.returned[0], window.chips[0])
        assert np.array_equal(window.returned[1], window.chips[1])


def projection(stage, x_i, x_q):
    taps = model.FILTER_TAPS.astype(float)
    error = stage.error_i + 1j * stage.error_q
    count = len(stage.out_i)
    rebuilt = np.zeros(count, dtype=complex)
    chip_mask = np.zeros(len(error))
    chip_mask[::model.SAMPLES_PER_CHIP] = 1
    for c in range(stage.down_phase.shape[0]):
        angle = 2 * math.pi * (stage.down_phase[c] >> 22) / 1024
        gain = model.NCO_AMPLITUDE / 2**model.MIX_SHIFT
        mixed = error * gain * np.exp(-1j * angle)
        chips = np.convolve(mixed, taps)[model.FILTER_DELAY:model.FILTER_DELAY + len(error)] * chip_mask
        chips /= 2**model.MATCHED_SHIFT
        back = np.convolve(chips, taps)[model.FILTER_DELAY:model.FILTER_DELAY + count]
        back /= 2**(model.RETURN_SHIFT + model.INTERPOLATOR_SHIFT)
        rebuilt += back * gain * np.exp(1j * angle[:count])
    return x_i[:count] - rebuilt.real, x_q[:count] - rebuilt.imag


def check_projection(stage, x_i, x_q, tolerance):
    reference_i, reference_q = projection(stage, x_i, x_q)
    assert np.max(np.abs(stage.out_i - reference_i)) <= tolerance
    assert np.max(np.abs(stage.out_q - reference_q)) <= tolerance


def test_round_trip_and_projection():
    case = unlimited(gen_cases.read_case(CASES_DIRECTORY / "workload")[0])
    result = model.run_block(case)
    first = result.stages[0]
    check_round_trip(first.windows + result.stages[1].windows)
    assert first.clipped.any() and first.correcting.all()
    check_projection(first, case.in_i, case.in_q, 4)

    broken = model.run_block(gen_cases.read_case(CASES_DIRECTORY / "workload")[0])
    expect_failure(check_round_trip, broken.stages[0].windows)
    count = len(first.out_i)
    doubled = replace(first, out_i=2 * first.out_i - case.in_i[:count], out_q=2 * first.out_q - case.in_q[:count])
    expect_failure(check_projection, doubled, case.in_i, case.in_q, 4)


# CODE ENERGY
def normalising_slack(window, k):
    # The limiter's 16-bit core is within 4 LSB of the limit before its result shifts back by s.
    largest = max(abs(int(window.coefficients[0][k])), abs(int(window.coefficients[1][k])))
    shift = max(0, largest.bit_length() - (model.NORMALISED_BITS - 1))
    return 4 << shift


def check_code_energy(windows):
    codes16 = recursion_codes(16)
    codes32 = recursion_codes(32)
    by_start = {(w.start, w.carrier): w for w in windows}
    for window in windows:
        returned = window.returned[0] + 1j * window.returned[1]
        for k, code in enumerate(codes16):
            bound = window.limits[k] << model.LIMIT_SHIFT
            slack = normalising_slack(window, k)
            assert abs(returned @ code) <= bound * 1.0001 + slack + 16, f"code {k} at {window.start}"

        following = by_start.get((window.start + model.SAMPLES_PER_SYMBOL, window.carrier))
        if (window.start // model.SAMPLES_PER_SYMBOL) % 2 or following is None:
            continue
        pair = np.concatenate([returned, following.returned[0] + 1j * following.returned[1]])
        for k, code in enumerate(codes32):
            bound = (window.limits[k // 2] + following.limits[k // 2]) << model.LIMIT_SHIFT
            slack = normalising_slack(window, k // 2) + normalising_slack(following, k // 2)
            assert abs(pair @ code) <= bound * 1.0001 + slack + 32, f"SF32 code {k} at {window.start}"


def hadamard_order_windows(windows):
    matrix = natural_hadamard()
    broken = []
    for window in windows:
        ci = matrix @ window.chips[0]
        cq = matrix @ window.chips[1]
        li, lq = np.empty(16, dtype=np.int64), np.empty(16, dtype=np.int64)
        for k in range(16):
            li[k], lq[k], _ = model.limit_coefficient(int(ci[k]), int(cq[k]), window.limits[k] << model.LIMIT_SHIFT)
        returned = (model.sat(model.rnd(matrix.T @ li, 4), 24), model.sat(model.rnd(matrix.T @ lq, 4), 24))
        broken.append(replace(window, returned=returned))
    return broken


def test_code_energy():
    case = gen_cases.read_case(CASES_DIRECTORY / "limits")[0]
    result = model.run_block(case)
    windows = result.stages[0].windows + result.stages[1].windows
    assert sum(int(w.active.sum()) for w in windows) > 100
    assert any(w.active[1] for w in windows) and any(w.active[8] for w in windows)
    check_code_energy(result.stages[0].windows)
    check_code_energy(result.stages[1].windows)
    expect_failure(check_code_energy, hadamard_order_windows(result.stages[0].windows))


# SEQUENCING
def test_frames_switch_together():
    case = gen_cases.read_case(CASES_DIRECTORY / "frames")[0]
    result = model.run_block(case)
    first, second = result.stages
    registers = model.Registers(case.carriers, case.setup_writes, case.events)
    expected = [bank for _, bank in registers.commits]
    for number, frame in enumerate((0, 1024, 2048)):
        for stage, part in enumerate(result.stages):
            slot = model.STAGE_LATENCY * stage + frame + model.UP_MIX_SLOT
            state = part.up_holder.at(slot)
            assert state.valid and state.code == expected[number].code and state.freq == expected[number].freq
    assert first.correcting.all() and second.correcting.all()


def test_reset_tail():
    case = gen_cases.read_case(CASES_DIRECTORY / "reset_tail")[0]
    result = model.run_block(case)
    frame = int(np.argmax(case.in_frame))
    assert frame > 0
    for part in result.stages:
        assert not part.correcting[:frame].any() and part.correcting[frame:].all()
    assert np.array_equal(result.out_i[:frame], case.in_i[:frame])
    assert np.array_equal(result.out_q[:frame], case.in_q[:frame])
    assert np.any(result.out_i[frame:] != case.in_i[frame:len(result.out_i)])


# REALIGNMENT
CUT_OFFSETS = (4, 6, 12, 32, 60, 70)
COLLISION_DISTANCE = model.RETURN_READ_SLOT - model.CHIP_WRITE_SLOT


def kept_strobes(in_symbol, in_frame):
    # A strobe that finds four kept ones in the 255 samples before it is dropped.
    kept = []
    dropped = []
    for n in np.flatnonzero(in_symbol | in_frame):
        if sum(1 for m in kept if n - m < model.STAGE_LATENCY) < model.STROBE_QUEUE_DEPTH:
            kept.append(int(n))
        else:
            dropped.append(int(n))
    return kept, dropped


def symbol_spans(in_symbol, in_frame):
    # (first sample, next symbol's first sample) of every symbol from the first kept strobe on
    kept, _ = kept_strobes(in_symbol, in_frame)
    strobes = kept + [len(in_symbol)]
    spans = []
    for strobe, following in zip(strobes, strobes[1:]):
        starts = list(range(strobe, following, model.SAMPLES_PER_SYMBOL))
        spans += [(start, min(start + model.SAMPLES_PER_SYMBOL, following)) for start in starts]
    return spans


def chips_of(start, end):
    return [start + 8 * k for k in range(16) if start + 8 * k < end]


def stage_bounds(spans, count, clipping_from):
    # Undefined outputs of one stage by the table of the Realignment section, for a strobe at t that
    # comes q samples into the symbol at S, where the symbol before S and the symbol at t have windows.
    # A cut symbol adds nothing but its last chip when q is 1 modulo 8, a grid move always leaves
    # outputs t - 24 to t - 1 undefined, and a strobe before the stage first clips leaves every chip
    # at zero.
    undefined = np.zeros(count, dtype=bool)
    whole = {start for start, end in spans if end - start > 120 or end >= count}
    for start, end in spans:
        q = end - start
        if end >= count or q == model.SAMPLES_PER_SYMBOL or end < clipping_from or q % 8 == 0:
            continue
        undefined[end - 24:end] = True
        if q <= 120 and q % 8 == 1:
            undefined[end - 25:end + 24] = True
        if q >= 121:
            undefined[start - 24:start + 145] = True
        if q < 16 and start - 128 in whole:
            undefined[start - 152:start + 17] = True
        if end in whole:
            undefined[end - 24:end + 145] = True
    return undefined


def block_bounds(case):
    # Stage 1 adds, to its own undefined outputs and stage 0's, every symbol with a window and a chip
    # whose span holds an undefined output of stage 0, from 24 samples before it to 24 after its last
    # chip.
    spans = symbol_spans(case.in_symbol, case.in_frame)
    count = len(case.in_i)
    switch = min([index for index, address, data in case.events
                  if address == model.threshold_address(0) and data != model.RESET_THRESHOLD] + [count])
    first = stage_bounds(spans, count, switch)
    second = stage_bounds(spans, count - model.STAGE_LATENCY, 0)
    reached = np.zeros(count - model.STAGE_LATENCY, dtype=bool)
    tainted = np.flatnonzero(first)
    for start, end in spans:
        if end - start <= 120 and end < count:
            continue
        centres = chips_of(start, end)
        if tainted.size and np.min(np.abs(tainted[:, None] - np.array(centres)[None, :])) <= 24:
            reached[max(start - 24, 0):centres[-1] + 25] = True
    return second | first[:len(second)] | reached, switch


def check_realign(case, result):
    kept, dropped = kept_strobes(case.in_symbol, case.in_frame)
    spans = symbol_spans(case.in_symbol, case.in_frame)
    count = len(case.in_i)
    cuts = {("frame" if case.in_frame[end] else "symbol", end - start) for start, end in spans
            if end < count and end - start <= 120}
    assert {(kind, q) for kind in ("symbol", "frame") for q in CUT_OFFSETS} <= cuts, cuts
    assert result.stages[0].dropped_strobes == dropped and len(dropped) == 1 and case.in_frame[dropped[0]]
    assert result.stages[1].dropped_strobes == []

    whole = [start for start, end in spans if end - start > 120 or end == count]
    for part, inputs in zip(result.stages, (count, len(result.stages[0].out_i))):
        assert sorted({w.start for w in part.windows}) == [start for start in whole if start < inputs]

    expected, switch = block_bounds(case)
    assert not result.stages[0].clipped[:switch].any() and result.stages[0].clipped[switch:].any()
    assert result.stages[0].undefined[switch:].any()
    assert np.array_equal(result.undefined, expected[:len(result.undefined)])


def test_realign_undefined():
    case = gen_cases.read_case(CASES_DIRECTORY / "realign")[0]
    result = model.run_block(case)
    check_realign(case, result)

    broken = replace(result, undefined=np.roll(result.undefined, 1))
    expect_failure(check_realign, case, broken)

    # no chip across a strobe that moves the grid
    seeds = model.undefined_seeds
    model.undefined_seeds = lambda spans, count: []
    try:
        expect_failure(check_realign, case, model.run_block(case))
    finally:
        model.undefined_seeds = seeds

    # no undefined last chip after a cut 1 modulo 8 samples in
    model.undefined_seeds = lambda spans, count: [(c, e) for c, e in seeds(spans, count)
                                                  if c != e - 1 or c in model.windowed_chips(spans, count)]
    try:
        expect_failure(check_realign, case, model.run_block(case))
    finally:
        model.undefined_seeds = seeds

    # no undefined outputs from the interpolator at a grid move
    moves = model.grid_moves
    model.grid_moves = lambda spans, count: []
    try:
        expect_failure(check_realign, case, model.run_block(case))
    finally:
        model.grid_moves = moves

    # the chips of cut symbols taken as used
    windowed = model.windowed_chips
    model.windowed_chips = lambda spans, count: set(model.written_chips(spans))
    try:
        expect_failure(check_realign, case, model.run_block(case))
    finally:
        model.windowed_chips = windowed


def check_cut_symbols(case, result, telling):
    # A cut symbol has no window and its return chips are zero. The case can tell a cut symbol that
    # read its bank instead: the symbol with a window before it left nonzero return chips of the
    # same chip numbers there, and an output that those chips reach is defined. Stage 1 passes its
    # input in part C, so stage 0's cut symbols reach the output there alone.
    spans = symbol_spans(case.in_symbol, case.in_frame)
    found = []
    for stage, (part, inputs) in enumerate(zip(result.stages, (len(case.in_i), len(result.stages[0].out_i)))):
        windows = {(w.start, w.carrier): w for w in part.windows}
        told = 0
        for number, (start, end) in enumerate(spans):
            if end >= inputs or end - start > 120:
                continue
            centres = chips_of(start, end)
            assert not any((start, c) in windows for c in range(case.carriers))
            assert not part.returned_i[:, centres].any() and not part.returned_q[:, centres].any()
            before = next(s for s, e in reversed(spans[:number]) if e - s > 120)
            stale = any(windows[(before, c)].returned[0][k] or windows[(before, c)].returned[1][k]
                        for c in range(case.carriers) for k in range(len(centres)))
            reached = [n for c in centres for n in range(c - 24, c + 25) if 0 <= n < len(result.undefined)]
            quiet = stage == 1 or not result.stages[1].clipped[start - 256:end + 24].any()
            told += int(stale and quiet and not result.undefined[reached].all())
        found.append(told)
    assert found[0] >= telling[0] and found[1] >= telling[1], found


def test_cut_symbols():
    case = gen_cases.read_case(CASES_DIRECTORY / "realign")[0]
    check_cut_symbols(case, model.run_block(case), (2, 10))

    last = model.LAST_CHIP_POSITION
    model.LAST_CHIP_POSITION = 0
    try:
        expect_failure(check_cut_symbols, case, model.run_block(case), (2, 10))
    finally:
        model.LAST_CHIP_POSITION = last


def check_port_collisions(case, result):
    # A return read meets a chip write when the chip centred 198 samples after it is written: the
    # write keeps the port, and the return chip is zero.
    spans = symbol_spans(case.in_symbol, case.in_frame)
    for part, inputs in zip(result.stages, (len(case.in_i), len(result.stages[0].out_i))):
        written = {c for start, end in spans if start < inputs for c in chips_of(start, end)}
        read = [c for start, end in spans if end - start > 120 or end == inputs
                for c in chips_of(start, end) if c < inputs]
        dropped = sorted(c for c in read if c + COLLISION_DISTANCE in written)
        assert part.dropped_reads == dropped
        assert not part.returned_i[:, dropped].any() and not part.returned_q[:, dropped].any()

    # the cuts 6 and 70 samples in by in_symbol: chips 8 to 15 of the symbol at S - 256 and all of the
    # symbol at S - 128 for the first, all of the symbol at S - 128 for the second
    second = result.stages[1]
    for q, first_chip in ((6, 8), (70, 16)):
        start, end = next((s, e) for s, e in spans if e - s == q and case.in_symbol[e])
        lost = [start - 256 + 8 * k for k in range(first_chip, 16)] + [start - 128 + 8 * k for k in range(16)]
        assert [c for c in second.dropped_reads if start - 256 <= c < start] == lost

    # the chips read as zero were not zero before the port went to the write
    windows = {(w.start, w.carrier): w for w in second.windows}
    lost_chips = 0
    for centre in second.dropped_reads:
        start = next(s for s, e in spans if s <= centre < e)
        for c in range(case.carriers):
            window = windows[(start, c)]
            k = (centre - start) // 8
            lost_chips += int(window.returned[0][k] != 0 or window.returned[1][k] != 0)
    assert lost_chips > 100


def test_port_collisions():
    case = gen_cases.read_case(CASES_DIRECTORY / "realign")[0]
    check_port_collisions(case, model.run_block(case))

    written = model.written_chips
    model.written_chips = lambda spans: set()
    try:
        expect_failure(check_port_collisions, case, model.run_block(case))
    finally:
        model.written_chips = written


def matched_chip(part, carrier, centre):
    # the chip by the Chips section, z counted as zero before the stage's first strobe
    zi, zq = model.mix_down(part.error_i, part.error_q, part.down_phase[carrier])
    sum_i = sum_q = 0
    for j in range(49):
        n = centre + 24 - j
        if part.first_strobe <= n < len(zi):
            sum_i += int(model.FILTER_TAPS[j]) * int(zi[n])
            sum_q += int(model.FILTER_TAPS[j]) * int(zq[n])
    return model.rnd(sum_i, 8), model.rnd(sum_q, 8)


def frame_indices(spans, in_frame, start):
    # chip index of chip 0 of the symbol at start: 16 for each symbol start since the last in_frame
    frame = max(s for s, e in spans if s <= start and in_frame[s])
    by_symbol = 16 * sum(1 for s, e in spans if frame <= s < start)
    by_writes = sum(len(chips_of(s, e)) for s, e in spans if frame <= s < start)
    return by_symbol, by_writes


def descrambled(chip, code_chip):
    ri, rq = chip
    si, sq = code_chip
    return (ri * si + rq * sq) >> 1, (rq * si - ri * sq) >> 1


def scrambling_windows(case, result, rule):
    # Stage 1's windows as the Scrambling code section gives them, with the chip index by rule.
    spans = symbol_spans(case.in_symbol, case.in_frame)
    part = result.stages[1]
    _, code = gen_cases.base_settings(case.carriers)
    windows = []
    for window in part.windows:
        index = frame_indices(spans, case.in_frame, window.start)[0 if rule == "symbol" else 1]
        s_i, s_q = model.scrambling_chips(code[window.carrier], index + 16)
        chips = [descrambled(matched_chip(part, window.carrier, window.start + 8 * k), (s_i[index + k], s_q[index + k]))
                 for k in range(16)]
        windows.append(replace(window, chips=(np.array([c[0] for c in chips]), np.array([c[1] for c in chips]))))
    return windows


def check_scrambling_index(case, result, windows):
    # Each window's chips against stage 1's own, and each return chip rescrambled with the code chip
    # of the same index, across every cut by in_symbol up to the next in_frame.
    spans = symbol_spans(case.in_symbol, case.in_frame)
    part = result.stages[1]
    _, code = gen_cases.base_settings(case.carriers)
    apart = 0
    for window, reference in zip(part.windows, windows):
        assert np.array_equal(window.chips[0], reference.chips[0]) and np.array_equal(window.chips[1], reference.chips[1])
        by_symbol, by_writes = frame_indices(spans, case.in_frame, window.start)
        apart += int(by_symbol != by_writes)
        s_i, s_q = model.scrambling_chips(code[window.carrier], by_symbol + 16)
        back_i, back_q = window.returned
        for k in range(16):
            centre = window.start + 8 * k
            if centre >= len(part.returned_i[0]) or centre in part.dropped_reads:
                continue
            index = by_symbol + k
            assert part.returned_i[window.carrier, centre] == model.rnd(back_i[k] * s_i[index] - back_q[k] * s_q[index], 6)
            assert part.returned_q[window.carrier, centre] == model.rnd(back_i[k] * s_q[index] + back_q[k] * s_i[index], 6)
    assert apart >= 20


def test_scrambling_index():
    case = gen_cases.read_case(CASES_DIRECTORY / "realign")[0]
    result = model.run_block(case)
    check_scrambling_index(case, result, scrambling_windows(case, result, "symbol"))
    expect_failure(check_scrambling_index, case, result, scrambling_windows(case, result, "writes"))


LATE_CASES = {"late_strobe_4": (4, 4), "late_strobe_15": (15, 15), "late_strobe_300": (300, 300),
              "late_symbol_23": (23, 31)}


def check_late_strobe(case, result, first, frame_start):
    # Chip k of the frame's first symbol is centred at frame_start + 8k, with z zero before the first
    # strobe, in each stage at its own first strobe. The input clipped before the strobe, chips of
    # that symbol reach back across it, and a limit binds.
    for part in result.stages:
        assert part.first_strobe == first
        assert part.clipped[max(first - 24, 0):first].all()
        _, code = gen_cases.base_settings(case.carriers)
        reaching = 0
        for window in [w for w in part.windows if w.start == frame_start]:
            s_i, s_q = model.scrambling_chips(code[window.carrier], 16)
            for k in range(16):
                centre = frame_start + 8 * k
                chip = matched_chip(part, window.carrier, centre)
                d = descrambled(chip, (s_i[k], s_q[k]))
                assert (window.chips[0][k], window.chips[1][k]) == d, f"chip {k} of carrier {window.carrier}"
                zi, zq = model.mix_down(part.error_i, part.error_q, part.down_phase[window.carrier])
                span = slice(max(centre - 24, 0), first)
                reaching += int(centre - 24 < first and (zi[span].any() or zq[span].any()))
        assert reaching >= 2
        assert any(w.active.any() for w in part.windows if w.start == frame_start)


def test_late_strobe():
    for name, (first, frame_start) in LATE_CASES.items():
        case = gen_cases.read_case(CASES_DIRECTORY / name)[0]
        result = model.run_block(case)
        assert not result.undefined.any()
        check_late_strobe(case, result, first, frame_start)

    rule = model.first_strobe
    model.first_strobe = lambda symbol, frame: 0
    try:
        for name in ("late_strobe_15", "late_symbol_23"):
            case = gen_cases.read_case(CASES_DIRECTORY / name)[0]
            expect_failure(check_late_strobe, case, model.run_block(case), *LATE_CASES[name])
    finally:
        model.first_strobe = rule


FIFTH_STROBES = (1288, 1296, 1304)


def fifth_strobe_case():
    # Regular strobes to 1280, then three more 8 samples apart. The one at 1304 is the fifth within
    # 256 samples, counting the regular one at 1152.
    case = gen_cases.read_case(CASES_DIRECTORY / "realign")[0]
    count = len(case.in_i)
    symbol = np.zeros(count, dtype=np.int64)
    frame = np.zeros(count, dtype=np.int64)
    frame[0] = 1
    symbol[model.SAMPLES_PER_SYMBOL:1281:model.SAMPLES_PER_SYMBOL] = 1
    symbol[list(FIFTH_STROBES)] = 1
    symbol[FIFTH_STROBES[1] + model.SAMPLES_PER_SYMBOL::model.SAMPLES_PER_SYMBOL] = 1
    return replace(case, in_symbol=symbol, in_frame=frame)


def check_fifth_strobe(case):
    # the data path runs as if the strobe had never come, and the output strobes leave it out
    result = model.run_block(case)
    without = replace(case, in_symbol=case.in_symbol.copy())
    without.in_symbol[FIFTH_STROBES[-1]] = 0
    reference = model.run_block(without)
    assert np.array_equal(result.out_i, reference.out_i) and np.array_equal(result.out_q, reference.out_q)
    assert np.array_equal(result.undefined, reference.undefined)
    assert result.out_symbol.tolist() == without.in_symbol[:len(result.out_symbol)].tolist()
    assert result.stages[0].dropped_strobes == [FIFTH_STROBES[-1]] and result.stages[1].dropped_strobes == []


def test_fifth_strobe():
    case = fifth_strobe_case()
    check_fifth_strobe(case)

    keep = model.keep_strobes
    model.keep_strobes = lambda symbol, frame: (np.asarray(symbol), np.asarray(frame), [])
    try:
        expect_failure(check_fifth_strobe, case)
    finally:
        model.keep_strobes = keep


# RESCRAMBLER CATCH-UP
# (strobe kind at 1280 or None for a count wrap there, [(kind, sample)], centres read short)
DEBT_EXAMPLES = [("symbol", [("symbol", 1280 + d)], [1280 + d] if d <= 5 else []) for d in range(1, 9)] \
    + [("frame", [("symbol", 1280 + d)], [1280 + d] if d <= 4 else []) for d in range(1, 7)] \
    + [("symbol", [("symbol", 1281), ("symbol", 1282)], [1282, 1290]),
       ("symbol", [("symbol", 1283), ("frame", 1286)], []),
       (None, [("symbol", 1281), ("symbol", 1282), ("symbol", 1283), ("symbol", 1284)], [1284, 1292, 1300])]


def debt_spans(lead, strobes, count=2400):
    symbol = np.zeros(count, dtype=np.int64)
    frame = np.zeros(count, dtype=np.int64)
    frame[0] = 1
    symbol[model.SAMPLES_PER_SYMBOL:1280 if lead else 1024:model.SAMPLES_PER_SYMBOL] = 1
    if lead:
        (symbol if lead == "symbol" else frame)[1280] = 1
    for kind, sample in strobes:
        (symbol if kind == "symbol" else frame)[sample] = 1
    symbol[strobes[-1][1] + model.STAGE_LATENCY::model.SAMPLES_PER_SYMBOL] = 1
    symbol, frame, dropped = model.keep_strobes(symbol, frame)
    assert dropped == []
    pos, sym, aligned = model.sequence(symbol, frame)
    return model.symbol_spans(pos, aligned), sym


def check_rescrambler_debts():
    # The Realignment section's examples, a cut by in_frame, and four one-sample cuts after a count wrap.
    for lead, strobes, short in DEBT_EXAMPLES:
        spans, sym = debt_spans(lead, strobes)
        assert model.rescrambler_debts(spans, sym, 0, len(sym)) == short, (lead, strobes, short)


def test_rescrambler_debts():
    check_rescrambler_debts()

    shifts = model.RESCRAMBLER_SHIFTS_PER_SLOT
    model.RESCRAMBLER_SHIFTS_PER_SLOT = 4
    try:
        expect_failure(check_rescrambler_debts)
    finally:
        model.RESCRAMBLER_SHIFTS_PER_SLOT = shifts


# SHORT FRAMES
# Every frame's up-mix holder carries the frequency word and start phase that the down-mix used from
# that frame's own strobe, however soon the next strobe comes.
def check_frame_holders(part, frames, base):
    for f in frames:
        state = part.up_holder.at(base + f + model.UP_MIX_SLOT)
        step = (part.down_phase[:, f + 1] - part.down_phase[:, f]) & 0xFFFFFFFF
        assert state.start_phase == tuple(int(p) for p in part.down_phase[:, f])
        assert tuple(word & 0xFFFFFFFF for word in state.freq) == tuple(int(p) for p in step)


def next_frame_holder(part, frames, base):
    # The up-mix holder of each frame replaced by the next frame's, as a copy made at a later strobe gives.
    broken = model.Holder(len(part.up_holder.states[0].freq))
    for f, following in zip(frames, frames[1:]):
        broken.take(base + f + model.UP_MIX_SLOT, part.up_holder.at(base + following + model.UP_MIX_SLOT))
    return replace(part, up_holder=broken)


def test_short_frames():
    for name in ("short_frames", "early_frame"):
        case = gen_cases.read_case(CASES_DIRECTORY / name)[0]
        result = model.run_block(case)
        symbol, frame = case.in_symbol, case.in_frame
        for stage, part in enumerate(result.stages):
            frames = [int(f) for f in np.flatnonzero(model.keep_strobes(symbol, frame)[1])]
            frames = [f for f in frames if f + 1 < len(part.down_phase[0])]
            assert len(frames) > 5
            check_frame_holders(part, frames, model.STAGE_LATENCY * stage)
            symbol, frame = part.out_symbol, part.out_frame
        part = result.stages[0]
        frames = [int(f) for f in np.flatnonzero(case.in_frame)]
        expect_failure(check_frame_holders, next_frame_holder(part, frames, 0), frames[:-1], 0)


# CARRIER SET TAKES
TAKE_SPACING = 252      # from the frame strobe that took the set before
FRAME_SPACING = 6       # from the kept frame strobe before
TAKE_SLOT = 4           # a commit pending by the edge that takes x(f + 4) is taken at f
COMMIT_PENDING = 0x8


def commit_samples(case):
    # sample before which each commit is written, the setup's commit first
    return [0] + sorted(index for index, address, data in case.events if address == model.ADDRESS_COMMIT and data & 1)


def spec_takes(case):
    # (frame strobe, commit number) of each set that stage 0 takes, by the interface's rule
    commits = commit_samples(case)
    _, frame, _ = model.keep_strobes(case.in_symbol, case.in_frame)
    takes = []
    previous = None
    for f in (int(f) for f in np.flatnonzero(frame)):
        latest = max(number for number, sample in enumerate(commits) if sample <= f + TAKE_SLOT)
        newer = not takes or latest > takes[-1][1]
        spaced = not takes or f - takes[-1][0] >= TAKE_SPACING
        apart = previous is None or f - previous >= FRAME_SPACING
        if newer and spaced and apart:
            takes.append((f, latest))
        previous = f
    return takes


def held_strobes(case, takes):
    # (frame strobe, rule) of each strobe that finds a newer commit pending and does not take it
    commits = commit_samples(case)
    _, frame, _ = model.keep_strobes(case.in_symbol, case.in_frame)
    held = []
    for f in (int(f) for f in np.flatnonzero(frame)):
        before = [take for take in takes if take[0] < f]
        latest = max(number for number, sample in enumerate(commits) if sample <= f + TAKE_SLOT)
        if before and latest > before[-1][1] and (f, latest) not in takes:
            held.append((f, "take" if f - before[-1][0] < TAKE_SPACING else "frame"))
    return held


def check_take_rule(case, result):
    # Stage 0 takes each set where the rule says, stage 1 takes it at the same frame, a commit written 4
    # samples after a frame strobe is taken there and one written 5 after is not, each spacing rule holds
    # a set back at least once, and the bench's STATUS reads expect COMMIT_PENDING as the rule gives it.
    takes = spec_takes(case)
    assert result.takes == takes, result.takes
    commits = commit_samples(case)
    frames = set(int(f) for f in np.flatnonzero(model.keep_strobes(case.in_symbol, case.in_frame)[1]))
    assert any(commits[number] == f + TAKE_SLOT for f, number in takes)
    assert any(sample - TAKE_SLOT - 1 in frames and (sample - TAKE_SLOT - 1, number) not in takes
               for number, sample in enumerate(commits))
    assert {rule for _, rule in held_strobes(case, takes)} == {"take", "frame"}

    first, second = result.stages
    for f, _ in takes:
        own = first.up_holder.at(f + model.UP_MIX_SLOT)
        later = second.up_holder.at(model.STAGE_LATENCY + f + model.UP_MIX_SLOT)
        assert (own.freq, own.code) == (later.freq, later.code)

    reads = [(index, data) for index, address, data in case.events if address == model.ADDRESS_STATUS]
    assert len(reads) >= 4
    for index, data in reads:
        written = max(number for number, sample in enumerate(commits) if sample < index)
        taken = max(number for f, number in takes if f + TAKE_SLOT < index)
        assert data == (COMMIT_PENDING if written > taken else 0), index


def test_take_rule():
    case = gen_cases.read_case(CASES_DIRECTORY / "early_frame")[0]
    check_take_rule(case, model.run_block(case))

    spacing = model.TAKE_SPACING
    model.TAKE_SPACING = 128
    try:
        expect_failure(check_take_rule, case, model.run_block(case))
    finally:
        model.TAKE_SPACING = spacing

    lead = model.SET_LEAD
    model.SET_LEAD = 0
    try:
        expect_failure(check_take_rule, case, model.run_block(case))
    finally:
        model.SET_LEAD = lead

    # a commit compared with the frame strobe's own sample instead of slot f + 4
    offered = model.Registers.commit_for_frame
    model.Registers.commit_for_frame = lambda registers, slot, last: offered(registers, slot - TAKE_SLOT, last)
    try:
        expect_failure(check_take_rule, case, model.run_block(case))
    finally:
        model.Registers.commit_for_frame = offered


# CLIP ERROR AT FULL SCALE
def check_stage_clip_error(in_i, in_q, thresholds, error_i, error_q):
    for n in range(len(error_i)):
        gi, gq, _ = model.magnitude_limit(int(in_i[n]), int(in_q[n]), int(thresholds[n]))
        assert error_i[n] == model.sat(int(in_i[n]) - gi, 16) and error_q[n] == model.sat(int(in_q[n]) - gq, 16)


def test_clip_edge():
    case = gen_cases.read_case(CASES_DIRECTORY / "clip_edge")[0]
    result = model.run_block(case)
    first = result.stages[0]
    inputs = (case.in_i, case.in_q, first.thresholds)
    check_stage_clip_error(*inputs, first.error_i, first.error_q)
    assert model.magnitude_limit(-32768, 19120, 1) == (1, -1, True) and first.error_i[1] == -32768
    wrapped = first.error_i.copy()
    wrapped[1] = 32767
    expect_failure(check_stage_clip_error, *inputs, wrapped, first.error_q)


# COMMITTED CASES
def check_case(directory, expected=None):
    case, committed = gen_cases.read_case(directory)
    if expected is not None:
        committed = expected
    result = model.run_block(case)
    computed = [gen_cases.sample_word(f, s, i, q) for f, s, i, q in
                zip(result.out_frame, result.out_symbol, result.out_i, result.out_q)]
    assert computed == committed, f"{directory.name}: expected.hex differs from the model"
    ranges = [(word >> 32, word & 0xFFFFFFFF) for word in gen_cases.read_words(directory / "undefined.hex")]
    assert ranges == gen_cases.undefined_ranges(result), f"{directory.name}: undefined.hex differs from the model"
    symbol, frame, _ = model.keep_strobes(case.in_symbol, case.in_frame)
    assert result.out_symbol.tolist() == symbol[:len(computed)].tolist()
    assert result.out_frame.tolist() == frame[:len(computed)].tolist()


def test_committed_cases():
    names = sorted(path.name for path in CASES_DIRECTORY.iterdir())
    assert names == sorted(gen_cases.CASES), names
    size = sum(path.stat().st_size for path in CASES_DIRECTORY.rglob("*") if path.is_file())
    assert size < CASES_SIZE_LIMIT, size
    for name in names:
        check_case(CASES_DIRECTORY / name)

    _, committed = gen_cases.read_case(CASES_DIRECTORY / "workload")
    committed[1000] ^= 1
    expect_failure(check_case, CASES_DIRECTORY / "workload", committed)


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failures = 0
    for test in tests:
        start = time.time()
        try:
            test()
            print(f"PASS {test.__name__} ({time.time() - start:.1f} s)")
        except Exception as error:
            failures += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
