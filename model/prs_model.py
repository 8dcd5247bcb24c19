"""Bit-exact reference model of prs_tx: sequence, mapping, fixed-point IFFT, cyclic prefix, output and DPLL.

Public names:
  bitrev9(t) -> int
  twiddle(n, size) -> (c, s)
  ifft512(re, im, width=IFFT_W) -> (re, im, saturations), output position t holds x[bitrev9(t)]
  round_output(re, im) -> (i, q, saturations)
  natural_order(values) -> array
  c_init(n_id, slot, symbol) -> int
  gold_direct(init, length) -> array of bits
  gold_jump_matrix() -> list of 31 row masks, X1_AFTER_PRE_ROLL
  jump_x2(init) -> int
  gold(init, length) -> array of bits
  LayerConfig(...), LayerConfig.from_registers(cfg, nid, period, muting, amp)
  occasion(cfg, sfn, slot) -> occasion number or None
  layer_active(cfg, sfn, slot, symbol) -> bool
  subcarriers(cfg, symbol) -> array of k
  subcarrier_to_bin(k) -> bin
  layer_bins(cfg, sfn, slot, symbol) -> (re, im), bin order
  build_symbol(cfgs, sfn, slot, symbol, width=IFFT_W) -> Build
  cp_length(symbol) -> int
  symbol_stream(buffer_i, buffer_q, symbol) -> Stream
  pack_word(i, q) -> int
  next_symbol(sfn, slot, symbol) -> (sfn, slot, symbol)
  sfn_from_tod(tod) -> int
  aligning_load(pps_lat, tx_advance, pps_period) -> (cycle in second, cycle in symbol)
  symbol1_outcome(pps_lat, tx_advance, request_delay=0) -> "exact" or "underrun"
  aligned_symbols(pps_lat, tx_advance, count, request_delay=0) -> list of AlignedSymbol
  wrap_phase(value, period) -> int
  DpllSettings(...), loop_update(settings, integrator, accumulator, e, first) -> LoopResult
  Dpll(settings) with align(), load(settings), pps(count), reference_lost()
  simulate_loop(settings, seconds, offset_ppm, missing=()) -> list of SecondRecord
  check_layer(cfg) -> list of failed checks
  check_commit(cfgs) -> bool
"""

import math
from dataclasses import dataclass

import numpy as np

IFFT_W = 14
FFT_SIZE = 512
NUM_LAYERS = 4
NUM_SUBCARRIERS = 288
SAMPLE_MAX = 2047
TX_LAT = 3

GOLD_NC = 1600

COMB_VALUES = (2, 4, 6, 12)
NSYM_VALUES = (2, 4, 6, 12)
VALID_PAIRS = {2: (2, 4, 6, 12), 4: (4, 12), 6: (6, 12), 12: (12,)}
K_PRIME = {
    2: (0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1),
    4: (0, 2, 1, 3, 0, 2, 1, 3, 0, 2, 1, 3),
    6: (0, 3, 1, 4, 2, 5, 0, 3, 1, 4, 2, 5),
    12: (0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11),
}

SLOTS_PER_FRAME = 20
SYMBOLS_PER_SLOT = 14
SLOT_INDEX_RANGE = 20480

INTEGRATOR_MAX = (1 << 47) - 1
FCW_MAX = (1 << 24) - 1
ACCUMULATOR_MASK = (1 << 40) - 1
PPS_PERIOD_RESET = 61_440_000


# Fixed-point helpers

def _saturate(values, limit):
    clipped = np.clip(values, -limit, limit)
    return clipped, int(np.count_nonzero(clipped != values))


def _round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def bitrev9(t):
    return int(f"{t:09b}"[::-1], 2)


BITREV9 = np.array([bitrev9(t) for t in range(FFT_SIZE)])


def twiddle(n, size):
    theta = 2.0 * math.pi * n / size
    c = min(_round_half_away(math.cos(theta) * 32768.0), 32767)
    s = min(_round_half_away(math.sin(theta) * 32768.0), 32767)
    return c, s


def _twiddle_table(size):
    quarter = size // 4
    c = np.zeros((2, 2, quarter), dtype=np.int64)
    s = np.zeros((2, 2, quarter), dtype=np.int64)
    for h in range(2):
        for k in range(2):
            for i in range(quarter):
                c[h, k, i], s[h, k, i] = twiddle((h + 2 * k) * i, size)
    return c, s


_TWIDDLES = {size: _twiddle_table(size) for size in (512, 128, 32)}


# IFFT

def _butterfly(a_re, a_im, b_re, b_im, stage, limit):
    sums = (a_re + b_re, a_im + b_im)
    diffs = (a_re - b_re, a_im - b_im)
    if stage <= 5:
        return [(v + 1) >> 1 for v in sums], [(v + 1) >> 1 for v in diffs], 0

    total = 0
    out = []
    for v in sums + diffs:
        v, count = _saturate(v, limit)
        out.append(v)
        total += count
    return out[0:2], out[2:4], total


def _w8(re, im, limit):
    out_re, count_re = _saturate(((re - im) * 181 + 128) >> 8, limit)
    out_im, count_im = _saturate(((re + im) * 181 + 128) >> 8, limit)
    return out_re, out_im, count_re + count_im


def ifft512(re, im, width=IFFT_W):
    limit = (1 << (width - 1)) - 1
    x_re = np.array(re, dtype=np.int64).reshape(FFT_SIZE)
    x_im = np.array(im, dtype=np.int64).reshape(FFT_SIZE)
    if np.any(np.abs(x_re) > limit) or np.any(np.abs(x_im) > limit):
        raise ValueError(f"IFFT input outside +-{limit}")
    saturations = 0

    for p in range(4):
        size = FFT_SIZE >> (2 * p)
        quarter = size // 4
        blocks = FFT_SIZE // size

        # first butterfly
        v_re = x_re.reshape(blocks, 2, size // 2)
        v_im = x_im.reshape(blocks, 2, size // 2)
        top, bottom, count = _butterfly(v_re[:, 0], v_im[:, 0], v_re[:, 1], v_im[:, 1], 2 * p + 1, limit)
        saturations += count
        v_re = np.stack([top[0], bottom[0]], axis=1)
        v_im = np.stack([top[1], bottom[1]], axis=1)

        # trivial rotation of the last quarter
        v_re = v_re.reshape(blocks, 2, 2, quarter)
        v_im = v_im.reshape(blocks, 2, 2, quarter)
        rotated_re = -v_im[:, 1, 1].copy()
        v_im[:, 1, 1] = v_re[:, 1, 1]
        v_re[:, 1, 1] = rotated_re

        # second butterfly
        top, bottom, count = _butterfly(v_re[:, :, 0], v_im[:, :, 0], v_re[:, :, 1], v_im[:, :, 1], 2 * p + 2, limit)
        saturations += count
        v_re = np.stack([top[0], bottom[0]], axis=2)
        v_im = np.stack([top[1], bottom[1]], axis=2)

        # twiddle
        if p < 3:
            c, s = _TWIDDLES[size]
            t_re = (v_re * c - v_im * s + (1 << 14)) >> 15
            t_im = (v_re * s + v_im * c + (1 << 14)) >> 15
            v_re, count_re = _saturate(t_re, limit)
            v_im, count_im = _saturate(t_im, limit)
            saturations += count_re + count_im
        else:
            for h, k in ((1, 0), (1, 1)):
                w_re, w_im, count = _w8(v_re[:, h, k, 1], v_im[:, h, k, 1], limit)
                saturations += count
                if k == 1:
                    w_re, w_im = -w_im, w_re
                v_re[:, h, k, 1] = w_re
                v_im[:, h, k, 1] = w_im
            rotated_re = -v_im[:, 0, 1, 1].copy()
            v_im[:, 0, 1, 1] = v_re[:, 0, 1, 1]
            v_re[:, 0, 1, 1] = rotated_re

        x_re = v_re.reshape(FFT_SIZE)
        x_im = v_im.reshape(FFT_SIZE)

    # last radix-2 stage
    v_re = x_re.reshape(FFT_SIZE // 2, 2)
    v_im = x_im.reshape(FFT_SIZE // 2, 2)
    top, bottom, count = _butterfly(v_re[:, 0], v_im[:, 0], v_re[:, 1], v_im[:, 1], 9, limit)
    saturations += count
    x_re = np.stack([top[0], bottom[0]], axis=1).reshape(FFT_SIZE)
    x_im = np.stack([top[1], bottom[1]], axis=1).reshape(FFT_SIZE)
    return x_re, x_im, saturations


def round_output(re, im):
    i, count_i = _saturate((np.asarray(re, dtype=np.int64) + 2) >> 2, SAMPLE_MAX)
    q, count_q = _saturate((np.asarray(im, dtype=np.int64) + 2) >> 2, SAMPLE_MAX)
    return i, q, count_i + count_q


def natural_order(values):
    values = np.asarray(values)
    out = np.empty_like(values)
    out[BITREV9] = values
    return out


# Gold sequence

def c_init(n_id, slot, symbol):
    n_low = n_id % 1024
    value = (1 << 22) * (n_id // 1024) + (1 << 10) * (14 * slot + symbol + 1) * (2 * n_low + 1) + n_low
    return value % (1 << 31)


def gold_direct(init, length):
    total = GOLD_NC + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (init >> n) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return np.array([x1[n + GOLD_NC] ^ x2[n + GOLD_NC] for n in range(length)], dtype=np.uint8)


def _step_x1(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _step_x2(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _matrix_multiply(left, right):
    out = []
    for row in left:
        value = 0
        for j in range(31):
            if (row >> j) & 1:
                value ^= right[j]
        out.append(value)
    return out


def gold_jump_matrix():
    # row i is the mask of x2(0..30) bits whose parity gives x2(1600 + i)
    step = [1 << (i + 1) for i in range(30)] + [0b1111]
    result = [1 << i for i in range(31)]
    power = step
    exponent = GOLD_NC
    while exponent:
        if exponent & 1:
            result = _matrix_multiply(power, result)
        power = _matrix_multiply(power, power)
        exponent >>= 1
    return result


def _x1_after_pre_roll():
    state = 1
    for _ in range(GOLD_NC):
        state = _step_x1(state)
    return state


X1_AFTER_PRE_ROLL = _x1_after_pre_roll()
GOLD_JUMP = gold_jump_matrix()


def jump_x2(init):
    state = 0
    for i, row in enumerate(GOLD_JUMP):
        state |= (bin(row & init).count("1") & 1) << i
    return state


def gold(init, length):
    x1 = X1_AFTER_PRE_ROLL
    x2 = jump_x2(init)
    bits = np.zeros(length, dtype=np.uint8)
    for n in range(length):
        bits[n] = (x1 ^ x2) & 1
        x1 = _step_x1(x1)
        x2 = _step_x2(x2)
    return bits


# Layer configuration and mapping

@dataclass
class LayerConfig:
    enable: bool = True
    comb: int = 2
    nsym: int = 2
    l_start: int = 0
    k_off: int = 0
    n_id: int = 0
    period_log2: int = 2
    offset: int = 0
    muting: int = 0xFFFF_FFFF
    amp: int = 2047

    @classmethod
    def from_registers(cls, cfg, nid, period, muting, amp):
        return cls(
            enable=bool(cfg & 1),
            comb=COMB_VALUES[(cfg >> 1) & 3],
            nsym=NSYM_VALUES[(cfg >> 4) & 3],
            l_start=(cfg >> 8) & 0xF,
            k_off=(cfg >> 16) & 0xF,
            n_id=nid & 0xFFF,
            period_log2=period & 0xF,
            offset=(period >> 16) & 0xFFF,
            muting=muting & 0xFFFF_FFFF,
            amp=amp & 0xFFF,
        )


def check_layer(cfg):
    failed = []
    if cfg.nsym not in VALID_PAIRS.get(cfg.comb, ()):
        failed.append("comb_nsym")
    if cfg.k_off >= cfg.comb:
        failed.append("k_off")
    if cfg.l_start + cfg.nsym > SYMBOLS_PER_SLOT:
        failed.append("symbols")
    if not 2 <= cfg.period_log2 <= 12:
        failed.append("period")
    if cfg.offset >= (1 << cfg.period_log2):
        failed.append("offset")
    return failed


def check_commit(cfgs):
    return all(not check_layer(cfg) for cfg in cfgs if cfg.enable)


def occasion(cfg, sfn, slot):
    index = SLOTS_PER_FRAME * sfn + slot
    delta = (index - cfg.offset) % SLOT_INDEX_RANGE
    if delta % (1 << cfg.period_log2):
        return None
    return delta >> cfg.period_log2


def layer_active(cfg, sfn, slot, symbol):
    if not cfg.enable:
        return False
    if not cfg.l_start <= symbol < cfg.l_start + cfg.nsym:
        return False
    number = occasion(cfg, sfn, slot)
    if number is None:
        return False
    return bool((cfg.muting >> (number % 32)) & 1)


def subcarriers(cfg, symbol):
    k_prime = K_PRIME[cfg.comb][symbol - cfg.l_start]
    m = np.arange(NUM_SUBCARRIERS // cfg.comb)
    return m * cfg.comb + (cfg.k_off + k_prime) % cfg.comb


def subcarrier_to_bin(k):
    return (np.asarray(k) - NUM_SUBCARRIERS // 2) % FFT_SIZE


def layer_bins(cfg, sfn, slot, symbol):
    re = np.zeros(FFT_SIZE, dtype=np.int64)
    im = np.zeros(FFT_SIZE, dtype=np.int64)
    if not layer_active(cfg, sfn, slot, symbol):
        return re, im

    count = NUM_SUBCARRIERS // cfg.comb
    bits = gold(c_init(cfg.n_id, slot, symbol), 2 * count).astype(np.int64)
    bins = subcarrier_to_bin(subcarriers(cfg, symbol))
    re[bins] = cfg.amp * (1 - 2 * bits[0::2])
    im[bins] = cfg.amp * (1 - 2 * bits[1::2])
    return re, im


# One symbol

@dataclass
class Build:
    bins_re: np.ndarray
    bins_im: np.ndarray
    ifft_re: np.ndarray
    ifft_im: np.ndarray
    buffer_i: np.ndarray
    buffer_q: np.ndarray
    ifft_saturations: list
    output_saturations: list

    @property
    def saturations(self):
        return sum(self.ifft_saturations) + sum(self.output_saturations)


def build_symbol(cfgs, sfn, slot, symbol, width=IFFT_W):
    shape = (NUM_LAYERS, FFT_SIZE)
    build = Build(*(np.zeros(shape, dtype=np.int64) for _ in range(6)), [], [])
    for layer, cfg in enumerate(cfgs):
        re, im = layer_bins(cfg, sfn, slot, symbol)
        out_re, out_im, ifft_count = ifft512(re, im, width)
        i, q, output_count = round_output(out_re, out_im)
        build.bins_re[layer], build.bins_im[layer] = re, im
        build.ifft_re[layer], build.ifft_im[layer] = out_re, out_im
        build.buffer_i[layer] = natural_order(i)
        build.buffer_q[layer] = natural_order(q)
        build.ifft_saturations.append(ifft_count)
        build.output_saturations.append(output_count)
    return build


def cp_length(symbol):
    return 44 if symbol == 0 else 36


@dataclass
class Stream:
    layer: np.ndarray
    i: np.ndarray
    q: np.ndarray
    sym: np.ndarray
    word: np.ndarray


def symbol_stream(buffer_i, buffer_q, symbol):
    cp = cp_length(symbol)
    cycle = np.arange(NUM_LAYERS * (FFT_SIZE + cp))
    layer = cycle % NUM_LAYERS
    word = (FFT_SIZE - cp + (cycle >> 2)) % FFT_SIZE
    buffer_i = np.asarray(buffer_i)
    buffer_q = np.asarray(buffer_q)
    return Stream(layer, buffer_i[layer, word], buffer_q[layer, word], (cycle == 0).astype(np.uint8), word)


def pack_word(i, q):
    return (int(i) & 0xFFF) | ((int(q) & 0xFFF) << 12)


def next_symbol(sfn, slot, symbol):
    symbol += 1
    if symbol == SYMBOLS_PER_SLOT:
        symbol = 0
        slot += 1
    if slot == SLOTS_PER_FRAME:
        slot = 0
        sfn = (sfn + 1) % 1024
    return sfn, slot, symbol


def sfn_from_tod(tod):
    return (tod * 100) % 1024


# Alignment and transmit advance

SYMBOL0_CYCLES = 4 * (FFT_SIZE + 44)
SYMBOL_CYCLES = 4 * (FFT_SIZE + 36)
TX_ADVANCE_MAX = 2047

# Symbol 1's buffer is valid from this many clk_smp cycles after its request, at every phase of
# the clocks, and it must be valid in the last cycle before the symbol.
BUILD_READY_CYCLES = 2063


def aligning_load(pps_lat, tx_advance, pps_period):
    # A moves the air-interface counters alone, so the phase detector never sees it.
    return (pps_lat + 1) % pps_period, pps_lat + tx_advance + 1


def _symbol1_start(pps_lat, tx_advance):
    return SYMBOL0_CYCLES - pps_lat - tx_advance


def symbol1_outcome(pps_lat, tx_advance, request_delay=0):
    # request_delay: the cycles that the request for symbol 1 waits after the aligning cycle, 1 to 3
    # when a REALIGN's PPS comes 3 to 1 cycles after a boundary of the old timing
    start = _symbol1_start(pps_lat, tx_advance)
    if BUILD_READY_CYCLES + request_delay < start:
        return "exact"
    return "underrun"


@dataclass
class AlignedSymbol:
    slot: int
    symbol: int
    start: int
    outcome: str


def aligned_symbols(pps_lat, tx_advance, count, request_delay=0):
    # start: clk_smp cycles from the aligning cycle to the symbol's first cycle, TX_LAT cycles
    # before its tx_sym.
    # outcome: "zeros" (not counted), "exact" or "underrun" (zeros, counted)
    start = -pps_lat - tx_advance
    symbols = [AlignedSymbol(0, 0, start, "zeros")]
    start += SYMBOL0_CYCLES
    slot, symbol = 0, 1
    while len(symbols) < count:
        outcome = symbol1_outcome(pps_lat, tx_advance, request_delay) if len(symbols) == 1 else "exact"
        symbols.append(AlignedSymbol(slot, symbol, start, outcome))
        start += SYMBOL0_CYCLES if symbol == 0 else SYMBOL_CYCLES
        _, slot, symbol = next_symbol(0, slot, symbol)
    return symbols


# DPLL

@dataclass(frozen=True)
class DpllSettings:
    kp: int = 0
    ki: int = 0
    shift: int = 16
    avg_shift: int = 8
    fcw_nom: int = 0
    pps_period: int = PPS_PERIOD_RESET
    pps_lat: int = 4
    tx_advance: int = 0


@dataclass
class LoopResult:
    integrator: int
    fcw: int
    accumulator: int
    fcw_avg: int


def wrap_phase(value, period):
    half = period >> 1
    return (value + half) % period - half


def _saturate_integrator(value):
    return max(-INTEGRATOR_MAX, min(INTEGRATOR_MAX, value))


def _fcw(settings, e, integrator):
    value = settings.fcw_nom + ((settings.kp * e + integrator) >> settings.shift)
    return max(0, min(FCW_MAX, value))


def _average(settings, accumulator, fcw, first):
    if first:
        accumulator = fcw << settings.avg_shift
    else:
        accumulator = accumulator + fcw - (accumulator >> settings.avg_shift)
    rounding = (1 << settings.avg_shift) >> 1
    return accumulator & ACCUMULATOR_MASK, (accumulator + rounding) >> settings.avg_shift


def loop_update(settings, integrator, accumulator, e, first):
    integrator = _saturate_integrator(integrator + settings.ki * e)
    fcw = _fcw(settings, e, integrator)
    accumulator, fcw_avg = _average(settings, accumulator, fcw, first)
    return LoopResult(integrator, fcw, accumulator, fcw_avg)


class Dpll:
    def __init__(self, settings):
        self.settings = settings
        self.fcw = settings.fcw_nom
        self.fcw_avg = 0
        self.integrator = 0
        self.accumulator = 0
        self.phase_error = 0
        self.locked = False
        self.holdover = False
        self.holdover_pps = 0
        self.seeded = False

    def align(self):
        self.integrator = 0
        self.locked = False
        self.holdover = False
        self.holdover_pps = 0
        self.seeded = False

    # A new AVG_SHIFT rescales the accumulator from FCW_AVG, so the average itself is kept.
    def load(self, settings):
        if settings.avg_shift != self.settings.avg_shift:
            self.accumulator = (self.fcw_avg << settings.avg_shift) & ACCUMULATOR_MASK
        self.settings = settings

    def pps(self, count):
        settings = self.settings
        e = wrap_phase(settings.pps_lat - count, settings.pps_period)
        self.phase_error = e

        if self.holdover:
            self.holdover_pps += 1
            if self.holdover_pps < 2:
                return None
            self.holdover = False
            target = ((self.fcw_avg - settings.fcw_nom) << settings.shift) - settings.kp * e
            self.integrator = _saturate_integrator(target)
            self.fcw = _fcw(settings, e, self.integrator)
            self.accumulator, self.fcw_avg = _average(settings, self.accumulator, self.fcw, False)
            return self.fcw

        result = loop_update(settings, self.integrator, self.accumulator, e, not self.seeded)
        self.integrator = result.integrator
        self.fcw = result.fcw
        self.accumulator = result.accumulator
        self.fcw_avg = result.fcw_avg
        self.seeded = True
        self.locked = True
        return self.fcw

    def reference_lost(self):
        if self.holdover:
            self.holdover_pps = 0
            return None
        if self.locked:
            self.holdover = True
            self.holdover_pps = 0
            self.fcw = self.fcw_avg
        else:
            self.fcw = self.settings.fcw_nom
        return self.fcw


@dataclass
class SecondRecord:
    time: float
    event: str
    phase: float
    e: int
    fcw: int
    fcw_avg: int
    strobe: bool
    holdover: bool


def simulate_loop(settings, seconds, offset_ppm, missing=()):
    # clk_smp runs at (1 + offset_ppm 1e-6) FCW / FCW_NOM times the nominal rate, a synthesizer
    # whose frequency is proportional to its control word
    dpll = Dpll(settings)
    dpll.align()
    missing = set(missing)
    phase = 0.0
    last_pps = 0.0
    lost = False
    records = []
    half = settings.pps_period / 2.0

    for step in range(1, 2 * seconds + 1):
        time = step / 2.0
        ratio = (1.0 + offset_ppm * 1e-6) * dpll.fcw / settings.fcw_nom
        phase += half * (ratio - 1.0)

        if time == int(time) and int(time) not in missing:
            count = (settings.pps_lat + math.floor(phase)) % settings.pps_period
            sent = dpll.pps(count)
            last_pps = time
            lost = False
            records.append(SecondRecord(time, "pps", phase, dpll.phase_error, dpll.fcw, dpll.fcw_avg,
                                        sent is not None, dpll.holdover))
        elif not lost and time - last_pps >= 1.5:
            sent = dpll.reference_lost()
            lost = True
            records.append(SecondRecord(time, "lost", phase, dpll.phase_error, dpll.fcw, dpll.fcw_avg,
                                        sent is not None, dpll.holdover))
    return records
