import bisect
import math
from dataclasses import dataclass, field, replace

import numpy as np

# FRAMING
SAMPLES_PER_CHIP = 8
CHIPS_PER_SYMBOL = 16
SAMPLES_PER_SYMBOL = SAMPLES_PER_CHIP * CHIPS_PER_SYMBOL
SYMBOLS_PER_FRAME = 2400
STAGES = 2
STAGE_LATENCY = 256
SAMPLE_RATE_HZ = 30.72e6

# SCHEDULE WITHIN A STAGE
DOWN_MIX_SLOT = 4               # after the input slot of the sample
CHIP_WRITE_SLOT = 30            # after the chip centre
WINDOW_START_SLOT = 151         # after the symbol start
LAST_CHIP_POSITION = 120        # a symbol counted up to here is whole
STROBE_QUEUE_DEPTH = 4          # strobes held within one stage latency
RETURN_READ_SLOT = 228          # after the chip centre
RESCRAMBLER_SHIFTS_PER_SLOT = 3  # catch-up shifts in phases 1 to 3
UP_MIX_SLOT = 255               # after the input slot of the sample
TAKE_SPACING = UP_MIX_SLOT - DOWN_MIX_SLOT + 1  # from a frame that took a set to the next that may take one
SET_LEAD = STAGE_LATENCY + DOWN_MIX_SLOT - UP_MIX_SLOT  # from stage 0's up-mix copy to stage 1's take

# MAGNITUDE LIMIT CORE
CORDIC_ITERATIONS = 16
CORDIC_GUARD_BITS = 2
GAIN_Q = 53961
INVERSE_GAIN_Q = 19898
LIMIT_SHIFT = 8

# FILTER
FILTER_HALF_TAPS = [
    -55, -22, 22, 69, 112, 140, 146, 123, 72, -4,
    -95, -186, -260, -300, -290, -219, -83, 113, 358, 631,
    907, 1159, 1361, 1492, 1538,
]
FILTER_TAPS = np.array(FILTER_HALF_TAPS + FILTER_HALF_TAPS[-2::-1], dtype=np.int64)
FILTER_DELAY = 24
MATCHED_SHIFT = 8
INTERPOLATOR_SHIFT = 10
RETURN_SHIFT = 6
NCO_AMPLITUDE = 2047
MIX_SHIFT = 11
NORMALISED_BITS = 16
INVERSE_SHIFT = 4

# WORD WIDTHS
SAMPLE_BITS = 16
MIXED_BITS = 17
CHIP_BITS = 24
COEFFICIENT_BITS = 28
RETURN_BITS = 20
INTERPOLATED_BITS = 18

# REGISTER MAP
ADDRESS_STATUS = 0x008
ADDRESS_COMMIT = 0x00C
ADDRESS_THRESHOLD = 0x010
ADDRESS_NCO_FREQ = 0x040
ADDRESS_SCRAMBLE_CODE = 0x044
ADDRESS_LIMIT = 0x400
RESET_THRESHOLD = 0xFFFF
RESET_LIMIT = 0xFFFF
CODE_NUMBER_BITS = 18


def threshold_address(stage):
    return ADDRESS_THRESHOLD + 4 * stage


def nco_freq_address(carrier):
    return ADDRESS_NCO_FREQ + 8 * carrier


def scramble_code_address(carrier):
    return ADDRESS_SCRAMBLE_CODE + 8 * carrier


def limit_address(stage, carrier, code):
    return ADDRESS_LIMIT + 0x100 * stage + 0x40 * carrier + 4 * code


def frequency_word(offset_hz):
    return int(round(offset_hz / SAMPLE_RATE_HZ * 2**32))


# ARITHMETIC
def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high) if isinstance(value, np.ndarray) else min(max(value, low), high)


def fits(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return value.size == 0 or (value.min() >= low and value.max() <= high)
    return low <= value <= high


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def magnitude_limit(vi, vq, limit):
    x = vi << CORDIC_GUARD_BITS
    y = vq << CORDIC_GUARD_BITS
    flip = x < 0
    if flip:
        x = -x
        y = -y
    rx = (limit * INVERSE_GAIN_Q) >> 13
    ry = 0

    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            rx, ry = rx - (ry >> i), ry + (rx >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            rx, ry = rx + (ry >> i), ry - (rx >> i)

    if x <= (limit * GAIN_Q) >> 13:
        return vi, vq, False
    if flip:
        rx = -rx
        ry = -ry
    return rnd(rx, CORDIC_GUARD_BITS), rnd(ry, CORDIC_GUARD_BITS), True


def clip_error(xi, xq, threshold):
    # At a threshold of 1 or 2 the core can answer a full-scale input with a point across the
    # origin, and the difference then needs 17 bits: it is saturated to 16.
    gi, gq, hit = magnitude_limit(xi, xq, threshold)
    return sat(xi - gi, SAMPLE_BITS), sat(xq - gq, SAMPLE_BITS), hit


def limit_coefficient(ci, cq, limit):
    # The core runs on 16 bits: both parts are shifted right by the same s until they fit, and a
    # limited result is shifted back. A coefficient inside its limit passes exactly.
    largest = max(abs(ci), abs(cq))
    shift = 0
    while (largest >> shift) >= 1 << (NORMALISED_BITS - 1):
        shift += 1
    scaled_limit = min(limit >> shift, (1 << NORMALISED_BITS) - 1)
    gi, gq, hit = magnitude_limit(ci >> shift, cq >> shift, scaled_limit)
    if not hit:
        return ci, cq, False
    return gi << shift, gq << shift, True


# NCO
def quarter_wave_table():
    table = []
    for k in range(257):
        exact = NCO_AMPLITUDE * math.sin(2 * math.pi * k / 1024)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, "sine entry too close to a rounding tie"
        table.append(math.floor(exact + 0.5))
    return table


QUARTER_WAVE = quarter_wave_table()


def sine(index):
    quadrant = (index >> 8) & 3
    offset = index & 255
    if quadrant == 0:
        return QUARTER_WAVE[offset]
    if quadrant == 1:
        return QUARTER_WAVE[256 - offset]
    if quadrant == 2:
        return -QUARTER_WAVE[offset]
    return -QUARTER_WAVE[256 - offset]


SINE = np.array([sine(p) for p in range(1024)], dtype=np.int64)
COSINE = np.array([sine((p + 256) & 1023) for p in range(1024)], dtype=np.int64)


def mix_down(error_i, error_q, phase):
    index = phase >> 22
    c = COSINE[index]
    s = SINE[index]
    return rnd(error_i * c + error_q * s, MIX_SHIFT), rnd(error_q * c - error_i * s, MIX_SHIFT)


def mix_up(value_i, value_q, phase):
    index = phase >> 22
    c = COSINE[index]
    s = SINE[index]
    return rnd(value_i * c - value_q * s, MIX_SHIFT), rnd(value_i * s + value_q * c, MIX_SHIFT)


# SCRAMBLING CODE
X_MASK_Q = (1 << 4) | (1 << 6) | (1 << 15)
Y_MASK_Q = sum(1 << b for b in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15))
Y_START = (1 << 18) - 1


def parity(value):
    return bin(value).count("1") & 1


def shift_x(state):
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << 17)


def shift_y(state):
    feedback = (state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1
    return (state >> 1) | (feedback << 17)


def code_start_state(code_number):
    state = 1
    for _ in range(code_number):
        state = shift_x(state)
    return state


_scrambling_cache = {}


def scrambling_chips(code_number, count):
    cached = _scrambling_cache.get(code_number)
    if cached is not None and len(cached[0]) >= count:
        return cached[0][:count], cached[1][:count]
    x = code_start_state(code_number)
    y = Y_START
    chip_i = np.empty(count, dtype=np.int64)
    chip_q = np.empty(count, dtype=np.int64)
    for i in range(count):
        z_i = (x ^ y) & 1
        z_q = parity(x & X_MASK_Q) ^ parity(y & Y_MASK_Q)
        chip_i[i] = 1 - 2 * z_i
        chip_q[i] = 1 - 2 * z_q
        x = shift_x(x)
        y = shift_y(y)
    _scrambling_cache[code_number] = (chip_i, chip_q)
    return chip_i, chip_q


# TRANSFORM
def reverse4(k):
    return int(f"{k:04b}"[::-1], 2)


def ovsf_matrix():
    matrix = np.empty((CHIPS_PER_SYMBOL, CHIPS_PER_SYMBOL), dtype=np.int64)
    for k in range(CHIPS_PER_SYMBOL):
        row = reverse4(k)
        for i in range(CHIPS_PER_SYMBOL):
            matrix[k, i] = -1 if parity(i & row) else 1
    return matrix


OVSF = ovsf_matrix()


def limit_symbol(chips_i, chips_q, limits):
    coefficient_i = OVSF @ chips_i
    coefficient_q = OVSF @ chips_q
    assert fits(coefficient_i, COEFFICIENT_BITS) and fits(coefficient_q, COEFFICIENT_BITS)

    limited_i = np.empty(CHIPS_PER_SYMBOL, dtype=np.int64)
    limited_q = np.empty(CHIPS_PER_SYMBOL, dtype=np.int64)
    active = np.zeros(CHIPS_PER_SYMBOL, dtype=bool)
    for k in range(CHIPS_PER_SYMBOL):
        gi, gq, hit = limit_coefficient(int(coefficient_i[k]), int(coefficient_q[k]), limits[k] << LIMIT_SHIFT)
        limited_i[k] = gi
        limited_q[k] = gq
        active[k] = hit

    return_i = sat(rnd(OVSF.T @ limited_i, INVERSE_SHIFT), CHIP_BITS)
    return_q = sat(rnd(OVSF.T @ limited_q, INVERSE_SHIFT), CHIP_BITS)
    return (coefficient_i, coefficient_q), (limited_i, limited_q), active, (return_i, return_q)


# REGISTERS
@dataclass(frozen=True)
class CarrierSet:
    freq: tuple
    code: tuple


@dataclass
class RegisterState:
    threshold: list
    freq: list
    code: list
    limit: list                                 # [stage][carrier][code]

    def copy(self):
        return RegisterState(
            list(self.threshold), list(self.freq), list(self.code),
            [[list(row) for row in stage] for stage in self.limit],
        )


class Registers:
    # Times are stage 0 slots. The setup writes are followed by one COMMIT before the first sample.
    # An event at the STATUS address is a read that the testbench checks, and changes nothing here.

    def __init__(self, carriers, setup_writes, events):
        self.carriers = carriers
        state = RegisterState(
            [RESET_THRESHOLD] * STAGES, [0] * carriers, [0] * carriers,
            [[[RESET_LIMIT] * CHIPS_PER_SYMBOL for _ in range(carriers)] for _ in range(STAGES)],
        )
        for address, data in setup_writes:
            self._write(state, address, data, None, None)
        self.commits = [(0, self._bank(state))]
        self.snapshots = [(-1, state.copy())]
        for index, address, data in sorted(events, key=lambda event: event[0]):
            if address == ADDRESS_STATUS:
                continue
            self._write(state, address, data, self.commits, index)
            self.snapshots.append((index, state.copy()))
        self._indices = [index for index, _ in self.snapshots]

    def _bank(self, state):
        return CarrierSet(tuple(state.freq), tuple(state.code))

    def _write(self, state, address, data, commits, index):
        n = self.carriers
        if address == ADDRESS_COMMIT:
            if data & 1 and commits is not None:
                commits.append((index, self._bank(state)))
        elif ADDRESS_THRESHOLD <= address < ADDRESS_THRESHOLD + 4 * STAGES:
            state.threshold[(address - ADDRESS_THRESHOLD) // 4] = data & 0xFFFF
        elif ADDRESS_NCO_FREQ <= address < ADDRESS_NCO_FREQ + 8 * n and address % 8 == 0:
            state.freq[(address - ADDRESS_NCO_FREQ) // 8] = to_signed(data, 32)
        elif ADDRESS_SCRAMBLE_CODE <= address < ADDRESS_SCRAMBLE_CODE + 8 * n and address % 8 == 4:
            state.code[(address - ADDRESS_SCRAMBLE_CODE) // 8] = data & ((1 << CODE_NUMBER_BITS) - 1)
        elif ADDRESS_LIMIT <= address < ADDRESS_LIMIT + 0x100 * STAGES:
            offset = address - ADDRESS_LIMIT
            stage, carrier, code = offset // 0x100, (offset % 0x100) // 0x40, (offset % 0x40) // 4
            if carrier >= n:
                raise ValueError(f"LIMIT write to carrier {carrier} of {n}")
            state.limit[stage][carrier][code] = data & 0xFFFF
        else:
            raise ValueError(f"write to unsupported address 0x{address:03X}")

    def at(self, slot):
        position = bisect.bisect_right(self._indices, slot) - 1
        return self.snapshots[position][1]

    def commit_for_frame(self, frame_slot, last_taken):
        latest = None
        for number, (index, bank) in enumerate(self.commits):
            if index <= frame_slot:
                latest = number
        if latest is None or latest == last_taken:
            return None, last_taken
        return self.commits[latest][1], latest


# CARRIER SETTINGS
@dataclass(frozen=True)
class HolderState:
    valid: bool
    freq: tuple
    code: tuple
    start_phase: tuple


class Holder:

    def __init__(self, carriers):
        zero = (0,) * carriers
        self.slots = [-(1 << 40)]
        self.states = [HolderState(False, zero, zero, zero)]

    def take(self, slot, state):
        assert slot >= self.slots[-1]
        self.slots.append(slot)
        self.states.append(state)

    def at(self, slot):
        return self.states[bisect.bisect_right(self.slots, slot) - 1]


# STAGE
@dataclass
class Window:
    start: int                  # symbol start sample, stage local
    carrier: int
    chips: tuple                # d
    coefficients: tuple         # C
    limited: tuple              # C'
    active: np.ndarray
    returned: tuple             # d'
    limits: list


@dataclass
class StageResult:
    out_i: np.ndarray
    out_q: np.ndarray
    out_symbol: np.ndarray
    out_frame: np.ndarray
    clipped: np.ndarray
    error_i: np.ndarray
    error_q: np.ndarray
    correcting: np.ndarray
    rebuilt_i: np.ndarray       # carrier sum of the rebuilt error
    rebuilt_q: np.ndarray
    windows: list = field(default_factory=list)
    up_holder: Holder = None
    thresholds: np.ndarray = None
    down_phase: np.ndarray = None
    first_strobe: int = None        # sample that first aligned the counters
    returned_i: np.ndarray = None   # rescrambled return chips by carrier and centre
    returned_q: np.ndarray = None
    undefined: np.ndarray = None    # outputs reached by undefined chips
    cut_chips: list = None          # centres of the chips of cut symbols
    dropped_reads: list = None      # centres of return chips read as zero
    undefined_chips: list = None    # centres of every undefined chip
    dropped_strobes: list = None    # samples whose strobes the full queue dropped


def keep_strobes(symbol, frame):
    # A strobe that meets four kept ones within the last 255 samples finds the queue full and is dropped.
    symbol = np.array(symbol, dtype=np.int64)
    frame = np.array(frame, dtype=np.int64)
    kept = []
    dropped = []
    for n in np.flatnonzero(symbol | frame):
        n = int(n)
        if sum(1 for m in kept[-STROBE_QUEUE_DEPTH:] if n - m < STAGE_LATENCY) >= STROBE_QUEUE_DEPTH:
            dropped.append(n)
            symbol[n] = 0
            frame[n] = 0
        else:
            kept.append(n)
    return symbol, frame, dropped


def first_strobe(symbol, frame):
    # The first in_symbol or in_frame after reset aligns the counters; the count when none comes.
    strobes = np.flatnonzero(np.asarray(symbol) | np.asarray(frame))
    return int(strobes[0]) if strobes.size else len(symbol)


def sequence(symbol, frame):
    count = len(symbol)
    pos = np.zeros(count, dtype=np.int64)
    sym = np.zeros(count, dtype=np.int64)
    aligned = np.zeros(count, dtype=bool)
    current_pos, current_sym, is_aligned = SAMPLES_PER_SYMBOL - 1, 0, False
    for n in range(count):
        if frame[n]:
            current_pos, current_sym, is_aligned = 0, 0, True
        elif symbol[n]:
            current_pos, current_sym, is_aligned = 0, (current_sym + 1) % SYMBOLS_PER_FRAME, True
        else:
            current_pos = (current_pos + 1) % SAMPLES_PER_SYMBOL
            if current_pos == 0:
                current_sym = (current_sym + 1) % SYMBOLS_PER_FRAME
        pos[n], sym[n], aligned[n] = current_pos, current_sym, is_aligned
    return pos, sym, aligned


def symbol_spans(pos, aligned):
    # (first sample, next symbol's first sample or the count) of each symbol that starts while aligned
    starts = [n for n in range(len(pos)) if aligned[n] and pos[n] == 0]
    return list(zip(starts, starts[1:] + [len(pos)]))


def run_stage(stage, in_i, in_q, in_symbol, in_frame, registers, source):
    # source(sample, slot) gives the set offered to the down-mix holder at a frame strobe, or None.
    count = len(in_i)
    carriers = registers.carriers
    base = STAGE_LATENCY * stage
    out_count = max(count - STAGE_LATENCY, 0)
    in_symbol, in_frame, dropped_strobes = keep_strobes(in_symbol, in_frame)
    pos, sym, aligned = sequence(in_symbol, in_frame)
    first = first_strobe(in_symbol, in_frame)
    frames = [n for n in range(count) if in_frame[n]]

    # clip error
    thresholds = np.array([registers.at(base + n).threshold[stage] for n in range(count)], dtype=np.int64)
    error_i = np.zeros(count, dtype=np.int64)
    error_q = np.zeros(count, dtype=np.int64)
    clipped = np.zeros(count, dtype=bool)
    for n in range(count):
        error_i[n], error_q[n], clipped[n] = clip_error(int(in_i[n]), int(in_q[n]), int(thresholds[n]))

    # down-mix holder and NCO
    down = Holder(carriers)
    current = down.at(0)
    phase = [0] * carriers
    down_phase = np.zeros((carriers, count), dtype=np.int64)
    for n in range(count):
        if in_frame[n]:
            slot = base + n + DOWN_MIX_SLOT
            offered = source(n, slot)
            if offered is not None:
                current = HolderState(True, offered.freq, offered.code, tuple(phase))
            else:
                current = replace(current, start_phase=tuple(phase))
            down.take(slot, current)
        for c in range(carriers):
            down_phase[c, n] = phase[c]
            phase[c] = (phase[c] + current.freq[c]) & 0xFFFFFFFF

    # later holders
    # Each holds the set of its own frame, as the down-mix holder took it at the frame strobe.
    descrambler = Holder(carriers)
    rescrambler = Holder(carriers)
    up = Holder(carriers)
    for f in frames:
        state = down.at(base + f + DOWN_MIX_SLOT)
        descrambler.take(base + f + CHIP_WRITE_SLOT, state)
        rescrambler.take(base + f + RETURN_READ_SLOT, state)
        up.take(base + f + UP_MIX_SLOT, state)

    # down-mix and matched filter
    # z counts as zero before the first strobe, so the first chips never reach back across it.
    filtered = []
    for c in range(carriers):
        zi, zq = mix_down(error_i, error_q, down_phase[c])
        assert fits(zi, MIXED_BITS) and fits(zq, MIXED_BITS)
        zi[:first] = 0
        zq[:first] = 0
        tail = np.zeros(SAMPLES_PER_SYMBOL, dtype=np.int64)
        ri = rnd(np.convolve(np.concatenate([zi, tail]), FILTER_TAPS), MATCHED_SHIFT)
        rq = rnd(np.convolve(np.concatenate([zq, tail]), FILTER_TAPS), MATCHED_SHIFT)
        filtered.append((ri, rq))

    # symbols
    # A strobe before position 121 cuts a symbol. Its window never opens, so its forward chips are
    # never used and its return chips are zero. A chip write of any symbol takes the port from a
    # return-chip read in the same slot, which then reads a zero chip.
    spans = symbol_spans(pos, aligned)
    written = written_chips(spans)
    cut_chips = [c for start, end in spans if is_cut(start, end, count) for c in formed_chips(start, end)]
    dropped_reads = []
    returned_i = np.zeros((carriers, count), dtype=np.int64)
    returned_q = np.zeros((carriers, count), dtype=np.int64)
    windows = []
    for start, end in spans:
        if end - start <= LAST_CHIP_POSITION and end < count:
            continue
        centres = start + SAMPLES_PER_CHIP * np.arange(CHIPS_PER_SYMBOL)
        centres_in = [int(c) for c in centres if c < count and not read_collides(int(c), written)]
        dropped_reads += [int(c) for c in centres if c < count and read_collides(int(c), written)]
        first_index = int(sym[start]) * CHIPS_PER_SYMBOL
        window_slot = base + start + WINDOW_START_SLOT
        for c in range(carriers):

            # descramble chips
            chips_i = np.zeros(CHIPS_PER_SYMBOL, dtype=np.int64)
            chips_q = np.zeros(CHIPS_PER_SYMBOL, dtype=np.int64)
            for k, centre in enumerate(centres):
                settings = descrambler.at(base + int(centre) + CHIP_WRITE_SLOT)
                s_i, s_q = scrambling_chips(settings.code[c], first_index + CHIPS_PER_SYMBOL)
                ri = int(filtered[c][0][centre + FILTER_DELAY])
                rq = int(filtered[c][1][centre + FILTER_DELAY])
                assert fits(ri, CHIP_BITS) and fits(rq, CHIP_BITS)
                index = first_index + k
                chips_i[k] = (ri * s_i[index] + rq * s_q[index]) >> 1
                chips_q[k] = (rq * s_i[index] - ri * s_q[index]) >> 1

            # transform and limit
            limits = registers.at(window_slot).limit[stage][c]
            coefficients, limited, active, (back_i, back_q) = limit_symbol(chips_i, chips_q, limits)
            windows.append(Window(start, c, (chips_i, chips_q), coefficients, limited, active,
                                  (back_i, back_q), list(limits)))

            # rescramble return chips
            for centre in centres_in:
                settings = rescrambler.at(base + centre + RETURN_READ_SLOT)
                if not settings.valid:
                    continue                        # zero until the rescrambler holds a valid set
                s_i, s_q = scrambling_chips(settings.code[c], first_index + CHIPS_PER_SYMBOL)
                k = (centre - start) // SAMPLES_PER_CHIP
                index = first_index + k
                returned_i[c, centre] = rnd(back_i[k] * s_i[index] - back_q[k] * s_q[index], RETURN_SHIFT)
                returned_q[c, centre] = rnd(back_i[k] * s_q[index] + back_q[k] * s_i[index], RETURN_SHIFT)
    assert fits(returned_i, RETURN_BITS) and fits(returned_q, RETURN_BITS)

    # up-mix NCO
    up_phase = np.zeros((carriers, out_count), dtype=np.int64)
    phase = [0] * carriers
    freq = [0] * carriers
    correcting = np.zeros(out_count, dtype=bool)
    for n in range(out_count):
        slot = base + n + UP_MIX_SLOT
        state = up.at(slot)
        if in_frame[n]:
            phase = list(state.start_phase)
            freq = list(state.freq)
        correcting[n] = state.valid
        for c in range(carriers):
            up_phase[c, n] = phase[c]
            phase[c] = (phase[c] + freq[c]) & 0xFFFFFFFF

    # interpolate, mix up and combine
    rebuilt_i = np.zeros(out_count, dtype=np.int64)
    rebuilt_q = np.zeros(out_count, dtype=np.int64)
    for c in range(carriers):
        vi = sat(rnd(np.convolve(returned_i[c], FILTER_TAPS)[FILTER_DELAY:FILTER_DELAY + out_count], INTERPOLATOR_SHIFT),
                 INTERPOLATED_BITS)
        vq = sat(rnd(np.convolve(returned_q[c], FILTER_TAPS)[FILTER_DELAY:FILTER_DELAY + out_count], INTERPOLATOR_SHIFT),
                 INTERPOLATED_BITS)
        ri, rq = mix_up(vi, vq, up_phase[c])
        rebuilt_i += ri
        rebuilt_q += rq
    rebuilt_i[~correcting] = 0
    rebuilt_q[~correcting] = 0
    out_i = sat(np.asarray(in_i[:out_count], dtype=np.int64) - rebuilt_i, SAMPLE_BITS)
    out_q = sat(np.asarray(in_q[:out_count], dtype=np.int64) - rebuilt_q, SAMPLE_BITS)

    # undefined outputs
    # While the clip error has been zero up to a chip's last sample on either grid, the chip is zero.
    undefined_chips = []
    for centre, strobe in undefined_seeds(spans, count):
        last = max(centre, strobe) + FILTER_DELAY
        if error_i[first:last + 1].any() or error_q[first:last + 1].any():
            undefined_chips.append(centre)
    undefined_chips = spread_chips(spans, count, undefined_chips)
    undefined = np.zeros(out_count, dtype=bool)
    for centre in undefined_chips:
        undefined[max(centre - FILTER_DELAY, 0):min(centre + FILTER_DELAY + 1, out_count)] = True

    # The interpolator forms outputs t - 24 to t - 1 of a grid move while it already holds chips of
    # the new grid, so they are undefined unless every return chip that it can hold then is zero.
    returned = returned_i.any(axis=0) | returned_q.any(axis=0)
    for strobe in grid_moves(spans, count):
        if returned[max(strobe - 2 * FILTER_DELAY, 0):strobe + FILTER_DELAY + 1].any():
            undefined[max(strobe - FILTER_DELAY, 0):min(strobe, out_count)] = True

    # A return chip read while the rescramblers still owe shifts for a cut symbol is undefined unless
    # it is zero.
    for centre in rescrambler_debts(spans, sym, frames[0] if frames else count, count):
        if returned[centre]:
            undefined[max(centre - FILTER_DELAY, 0):min(centre + FILTER_DELAY + 1, out_count)] = True

    return StageResult(
        out_i, out_q,
        np.asarray(in_symbol[:out_count], dtype=np.int64), np.asarray(in_frame[:out_count], dtype=np.int64),
        clipped, error_i, error_q, correcting, rebuilt_i, rebuilt_q, windows, up, thresholds, down_phase,
        first, returned_i, returned_q, undefined, cut_chips, dropped_reads, undefined_chips, dropped_strobes,
    )


def formed_chips(start, end):
    return [start + SAMPLES_PER_CHIP * k for k in range(CHIPS_PER_SYMBOL) if start + SAMPLES_PER_CHIP * k < end]


def is_cut(start, end, count):
    return end - start <= LAST_CHIP_POSITION and end < count


def written_chips(spans):
    # Centres of every chip written to the chip buffer: each chip of a symbol that starts while
    # aligned, centred before the next symbol start, cut symbols included.
    return {centre for start, end in spans for centre in formed_chips(start, end)}


def read_collides(centre, written):
    # The return read of the chip centred here meets the write of the chip whose write slot it shares.
    return centre + RETURN_READ_SLOT - CHIP_WRITE_SLOT in written


def windowed_chips(spans, count):
    # Centres of the chips of every symbol that has a window, the last one included.
    return {centre for start, end in spans if not is_cut(start, end, count) for centre in formed_chips(start, end)}


def grid_moves(spans, count):
    # Strobes that move the chip grid.
    return [end for start, end in spans if end < count and (end - start) % SAMPLES_PER_CHIP]


def undefined_seeds(spans, count):
    # (chip centre, strobe) of every chip that a strobe moving the chip grid leaves undefined: each
    # chip of a symbol with a window whose matched-filter span crosses the strobe, and the last chip
    # of a symbol cut 1 modulo 8 samples in, whose return read comes one slot before the next one.
    windowed = windowed_chips(spans, count)
    seeds = []
    for start, end in spans:
        if end < count and (end - start) % SAMPLES_PER_CHIP:
            seeds += [(centre, end) for centre in range(end - FILTER_DELAY, end + FILTER_DELAY) if centre in windowed]
        if end < count and is_cut(start, end, count) and (end - start) % SAMPLES_PER_CHIP == 1:
            seeds.append((end - 1, end))
    return seeds


def rescrambler_debts(spans, sym, frame_from, count):
    # Centres of the return chips of symbols with a window that are read while the rescramblers still
    # owe code shifts. A cut symbol owes 16 from its first return read (15 where it is the first of a
    # frame, whose read makes one), a frame's first symbol drops what is owed, and the shifts are made
    # three a slot at one sample every four cycles.
    owed = 0
    previous = None
    debts = []
    for start, end in spans:
        if start >= count:
            break
        if previous is not None:
            owed = max(owed - RESCRAMBLER_SHIFTS_PER_SLOT * (start - previous), 0)
        previous = start
        frame_first = sym[start] == 0 and start >= frame_from
        if frame_first:
            owed = 0
        if is_cut(start, end, count):
            owed += CHIPS_PER_SYMBOL - 1 if frame_first else CHIPS_PER_SYMBOL
            continue
        debts += [centre for centre in formed_chips(start, end)
                  if owed > RESCRAMBLER_SHIFTS_PER_SLOT * (centre - start)]
    return debts


def spread_chips(spans, count, chips):
    # The limiter spreads an undefined chip over every return chip of its symbol.
    chips = set(chips)
    spread = set(chips)
    for start, end in spans:
        formed = formed_chips(start, end)
        if not is_cut(start, end, count) and chips.intersection(formed):
            spread.update(formed)
    return sorted(spread)


def undefined_reach(stage_result, in_symbol, in_frame, inputs):
    # Outputs of a stage that can depend on its undefined input samples: the sample itself, and every
    # symbol with a window whose chips filter it, through the transform to all 16 of its return chips.
    out_count = len(stage_result.out_i)
    reached = np.zeros(out_count, dtype=bool)
    reached[:min(len(inputs), out_count)] = inputs[:out_count]
    tainted = np.flatnonzero(inputs)
    if tainted.size == 0:
        return reached
    in_symbol, in_frame, _ = keep_strobes(in_symbol, in_frame)
    pos, _, aligned = sequence(in_symbol, in_frame)
    for start, end in symbol_spans(pos, aligned):
        if is_cut(start, end, len(pos)):
            continue                        # return chips zero whatever the input
        centres = start + SAMPLES_PER_CHIP * np.arange(CHIPS_PER_SYMBOL)
        if np.any(np.abs(tainted[:, None] - centres[None, :]) <= FILTER_DELAY):
            first = max(start - FILTER_DELAY, 0)
            last = min(int(centres[-1]) + FILTER_DELAY + 1, out_count)
            reached[first:last] = True
    return reached


# BLOCK
@dataclass
class Case:
    carriers: int
    in_i: np.ndarray
    in_q: np.ndarray
    in_symbol: np.ndarray
    in_frame: np.ndarray
    setup_writes: list          # (address, data), then COMMIT
    events: list                # (sample_index, address, data)


@dataclass
class BlockResult:
    out_i: np.ndarray
    out_q: np.ndarray
    out_symbol: np.ndarray
    out_frame: np.ndarray
    stages: list
    undefined: np.ndarray = None
    takes: list = None          # (stage 0 frame strobe, commit number) of each set taken


def run_block(case):
    registers = Registers(case.carriers, case.setup_writes, case.events)
    last_taken = [None]
    taking_frame = [None]
    takes = []
    _, kept_frame, _ = keep_strobes(case.in_symbol, case.in_frame)

    def pending_set(sample, slot):
        # A set is taken only once the set before it has reached stage 0's up-mix holder, and not
        # within SET_LEAD samples after another frame strobe, so that stage 1 takes it at the same frame.
        if taking_frame[0] is not None and sample - taking_frame[0] < TAKE_SPACING:
            return None
        if kept_frame[max(sample - SET_LEAD, 0):sample].any():
            return None
        # The take is in slot f + 4, so a commit that becomes pending up to then is taken.
        bank, last_taken[0] = registers.commit_for_frame(slot, last_taken[0])
        if bank is not None:
            taking_frame[0] = sample
            takes.append((sample, last_taken[0]))
        return bank

    first = run_stage(0, case.in_i, case.in_q, case.in_symbol, case.in_frame, registers, pending_set)

    def stage0_up_set(sample, slot):
        state = first.up_holder.at(slot)
        return CarrierSet(state.freq, state.code) if state.valid else None

    second = run_stage(1, first.out_i, first.out_q, first.out_symbol, first.out_frame, registers, stage0_up_set)
    undefined = second.undefined | undefined_reach(second, first.out_symbol, first.out_frame, first.undefined)
    return BlockResult(second.out_i, second.out_q, second.out_symbol, second.out_frame, [first, second], undefined,
                       takes)
