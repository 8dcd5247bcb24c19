"""Tests of the prs_tx reference model."""

from dataclasses import replace

import numpy as np
import pytest

import prs_model as m

NOM = 1 << 23
LOOP = m.DpllSettings(kp=4474, ki=895, shift=16, avg_shift=4, fcw_nom=NOM)


def natural_complex(re, im):
    return m.natural_order(re) + 1j * m.natural_order(im)


def float_reference(re, im):
    return np.fft.ifft(np.asarray(re) + 1j * np.asarray(im)) * m.FFT_SIZE / 32


# IFFT

def test_ifft_random_against_float():
    rng = np.random.default_rng(11)
    errors = []
    for _ in range(40):
        re, im = rng.integers(-2047, 2048, (2, m.FFT_SIZE))
        out_re, out_im, saturations = m.ifft512(re, im)
        assert saturations == 0
        errors.append(natural_complex(out_re, out_im) - float_reference(re, im))
    errors = np.concatenate(errors)
    parts = np.concatenate([errors.real, errors.imag])
    assert np.sqrt(np.mean(parts ** 2)) < 3.0
    assert np.max(np.abs(parts)) < 32


def test_ifft_prs_symbol_against_float():
    cfg = m.LayerConfig(comb=2, nsym=12, n_id=5, amp=2047)
    for symbol in range(12):
        re, im = m.layer_bins(cfg, 0, 0, symbol)
        out_re, out_im, saturations = m.ifft512(re, im)
        error = natural_complex(out_re, out_im) - float_reference(re, im)
        assert saturations == 0
        assert np.max(np.abs(error)) < 16


@pytest.mark.parametrize("bin_index", [0, 1, 5, 143, 200, 368, 511])
def test_ifft_single_bin(bin_index):
    re = np.zeros(m.FFT_SIZE, dtype=np.int64)
    im = np.zeros(m.FFT_SIZE, dtype=np.int64)
    re[bin_index] = 4000
    im[bin_index] = -3000
    out_re, out_im, saturations = m.ifft512(re, im)
    error = natural_complex(out_re, out_im) - float_reference(re, im)
    assert saturations == 0
    assert np.max(np.abs(error)) < 3


def test_ifft_saturation_count():
    re = np.full(m.FFT_SIZE, 8191)
    im = np.zeros(m.FFT_SIZE, dtype=np.int64)
    out_re, out_im, saturations = m.ifft512(re, im)
    assert saturations == 15
    assert out_re[0] == 8191
    assert not np.any(out_re[1:])
    assert not np.any(out_im)


def test_ifft_bit_reversed_output():
    re = np.zeros(m.FFT_SIZE, dtype=np.int64)
    im = np.zeros(m.FFT_SIZE, dtype=np.int64)
    re[128] = 3200
    out_re, out_im, _ = m.ifft512(re, im)
    n = m.BITREV9
    assert np.array_equal(out_re, (100 * np.cos(np.pi * n / 2)).round().astype(np.int64))
    assert np.array_equal(out_im, (100 * np.sin(np.pi * n / 2)).round().astype(np.int64))


def test_ifft_input_range():
    re = np.zeros(m.FFT_SIZE, dtype=np.int64)
    re[3] = 8192
    with pytest.raises(ValueError):
        m.ifft512(re, np.zeros(m.FFT_SIZE, dtype=np.int64))


def test_twiddle_coefficients():
    assert m.twiddle(0, 512) == (32767, 0)
    assert m.twiddle(128, 512) == (0, 32767)
    assert m.twiddle(64, 512) == (23170, 23170)
    assert m.twiddle(1, 512) == (32766, 402)


def test_output_rounding():
    values = np.array([-8191, -8186, -3, -2, 1, 2, 5, 6, 8185, 8189, 8190, 8191])
    i, q, saturations = m.round_output(values, -values)
    assert list(i) == [-2047, -2046, -1, 0, 0, 1, 1, 2, 2046, 2047, 2047, 2047]
    assert list(q) == [2047, 2047, 1, 1, 0, 0, -1, -1, -2046, -2047, -2047, -2047]
    assert saturations == 5


# Gold sequence

def test_c_init_values():
    assert m.c_init(0, 0, 0) == 1024
    assert m.c_init(1500, 3, 5) == 51036636
    assert m.c_init(4095, 19, 13) == 599499775


@pytest.mark.parametrize("init", [0, 1, 1024, 51036636, 599499775, (1 << 31) - 1])
def test_gold_jump_equals_direct(init):
    assert np.array_equal(m.gold(init, 600), m.gold_direct(init, 600))


def test_gold_jump_random():
    rng = np.random.default_rng(5)
    for init in rng.integers(0, 1 << 31, 30):
        assert np.array_equal(m.gold(int(init), 300), m.gold_direct(int(init), 300))


# Mapping and occasions

VALID = [(comb, nsym) for comb, counts in m.VALID_PAIRS.items() for nsym in counts]


@pytest.mark.parametrize("comb,nsym", VALID)
def test_mapping_counts(comb, nsym):
    cfg = m.LayerConfig(comb=comb, nsym=nsym, l_start=14 - nsym, k_off=comb - 1, n_id=321, amp=1000)
    used = np.zeros(m.NUM_SUBCARRIERS, dtype=int)
    for symbol in range(14):
        re, im = m.layer_bins(cfg, 7, 0, symbol)
        if not cfg.l_start <= symbol < cfg.l_start + nsym:
            assert not np.any(re) and not np.any(im)
            continue
        nonzero = np.flatnonzero(re)
        assert len(nonzero) == m.NUM_SUBCARRIERS // comb
        assert np.array_equal(nonzero, np.flatnonzero(im))
        assert set(np.abs(re[nonzero])) == {1000}
        assert set(np.abs(im[nonzero])) == {1000}
        assert not np.any(re[144:368])
        if symbol - cfg.l_start < comb:
            used[(nonzero + 144) % 512] += 1
    if nsym >= comb:
        assert np.all(used == 1)


def test_mapping_bin_order_and_sequence():
    cfg = m.LayerConfig(comb=4, nsym=4, l_start=2, k_off=1, n_id=1500, period_log2=2, offset=3, amp=700)
    re, im = m.layer_bins(cfg, 0, 3, 5)
    bits = m.gold(m.c_init(1500, 3, 5), 2 * 72)
    k = 4 * np.arange(72) + (1 + 3) % 4
    bins = (k - 144) % 512
    assert np.array_equal(re[bins], 700 * (1 - 2 * bits[0::2].astype(int)))
    assert np.array_equal(im[bins], 700 * (1 - 2 * bits[1::2].astype(int)))
    assert bins[0] == 368 and bins[36] == 0


def test_occasions_and_muting():
    cfg = m.LayerConfig(comb=12, nsym=12, period_log2=2, offset=1, muting=0b10)
    active = [s for s in range(200) if m.layer_active(cfg, s // 20, s % 20, 0)]
    assert active == [5, 133]
    assert m.occasion(cfg, 0, 1) == 0
    assert m.occasion(cfg, 0, 5) == 1
    assert m.occasion(cfg, 0, 2) is None


def test_occasions_across_sfn_wrap():
    cfg = m.LayerConfig(comb=2, nsym=2, period_log2=5, offset=3)
    indices = [s for s in range(m.SLOT_INDEX_RANGE - 100, m.SLOT_INDEX_RANGE + 100)
               if m.occasion(cfg, (s // 20) % 1024, s % 20) is not None]
    assert np.all(np.diff(indices) == 32)
    cfg = m.LayerConfig(comb=2, nsym=2, period_log2=12, offset=100)
    numbers = {s: m.occasion(cfg, s // 20, s % 20) for s in range(20480)}
    assert {s: q for s, q in numbers.items() if q is not None} == {100: 0, 4196: 1, 8292: 2, 12388: 3, 16484: 4}
    cfg = m.LayerConfig(comb=2, nsym=2, period_log2=2, offset=0, muting=1, enable=False)
    assert not m.layer_active(cfg, 0, 0, 0)


# One symbol

def test_build_and_stream():
    cfgs = [
        m.LayerConfig(comb=2, nsym=12, n_id=5),
        m.LayerConfig(comb=4, nsym=4, k_off=1, n_id=77),
        m.LayerConfig(enable=False),
        m.LayerConfig(comb=12, nsym=12, n_id=4095, amp=4095),
    ]
    build = m.build_symbol(cfgs, 0, 0, 0)
    assert build.saturations == 0
    assert not np.any(build.buffer_i[2])
    for layer in range(4):
        i, _, _ = m.round_output(build.ifft_re[layer], build.ifft_im[layer])
        assert np.array_equal(build.buffer_i[layer][m.BITREV9], i)

    for symbol, cp in ((0, 44), (1, 36)):
        stream = m.symbol_stream(build.buffer_i, build.buffer_q, symbol)
        assert len(stream.layer) == 4 * (512 + cp)
        assert list(stream.layer[:8]) == [0, 1, 2, 3, 0, 1, 2, 3]
        assert list(np.flatnonzero(stream.sym)) == [0]
        assert stream.word[0] == 512 - cp and stream.word[4 * cp] == 0 and stream.word[-1] == 511
        assert np.array_equal(stream.i[: 4 * cp], stream.i[4 * 512:])
        assert np.array_equal(stream.q[4 * cp::4], build.buffer_q[0])


def test_pack_word_and_counters():
    assert m.pack_word(-1, 1) == 0x001FFF
    assert m.pack_word(2047, -2047) == 0x8017FF
    assert m.next_symbol(1023, 19, 13) == (0, 0, 0)
    assert m.next_symbol(5, 19, 13) == (6, 0, 0)
    assert m.sfn_from_tod(1_800_000_000) == (1_800_000_000 * 100) % 1024


# Commit checks

def test_commit_checks():
    for comb, nsym in VALID:
        assert m.check_layer(m.LayerConfig(comb=comb, nsym=nsym, l_start=14 - nsym, k_off=comb - 1)) == []
    assert m.check_layer(m.LayerConfig(comb=12, nsym=2)) == ["comb_nsym"]
    assert m.check_layer(m.LayerConfig(comb=4, nsym=4, k_off=4)) == ["k_off"]
    assert m.check_layer(m.LayerConfig(comb=2, nsym=4, l_start=11)) == ["symbols"]
    assert m.check_layer(m.LayerConfig(period_log2=13, offset=0)) == ["period"]
    assert m.check_layer(m.LayerConfig(period_log2=1, offset=0)) == ["period"]
    assert m.check_layer(m.LayerConfig(period_log2=3, offset=8)) == ["offset"]
    bad = m.LayerConfig(comb=6, nsym=4)
    assert not m.check_commit([m.LayerConfig(), bad])
    bad.enable = False
    assert m.check_commit([m.LayerConfig(), bad])


def test_register_decoding():
    cfg = m.LayerConfig.from_registers(0x0003_0B37, 0xABC, 0x0123_0009, 0xDEAD_BEEF, 0x7FF)
    assert (cfg.enable, cfg.comb, cfg.nsym, cfg.l_start, cfg.k_off) == (True, 12, 12, 11, 3)
    assert (cfg.n_id, cfg.period_log2, cfg.offset, cfg.muting, cfg.amp) == (0xABC, 9, 0x123, 0xDEADBEEF, 0x7FF)


# DPLL

def test_phase_wrap():
    assert m.wrap_phase(4 - 65, 61_440_000) == -61
    assert m.wrap_phase(4 - 61_439_990, 61_440_000) == 14
    assert m.wrap_phase(-30_720_000, 61_440_000) == -30_720_000
    assert m.wrap_phase(30_720_000, 61_440_000) == -30_720_000
    assert m.wrap_phase(30_719_999, 61_440_000) == 30_719_999


def test_fast_clock_lowers_fcw():
    records = m.simulate_loop(LOOP, 1, 1.0)
    assert records[0].e < 0
    assert records[0].fcw < NOM


@pytest.mark.parametrize("offset_ppm", [1.0, -2.0, 20.0, -50.0])
def test_loop_converges(offset_ppm):
    records = m.simulate_loop(LOOP, 60, offset_ppm)
    settled = records[-20:]
    ideal = NOM / (1 + offset_ppm * 1e-6) - NOM
    assert max(abs(r.e) for r in settled) <= 8
    assert all(abs(r.fcw - NOM - ideal) <= 2 for r in settled)
    assert abs(settled[-1].fcw_avg - NOM - ideal) <= 2


def test_holdover_word_and_exit_without_step():
    records = m.simulate_loop(LOOP, 70, 1.0, missing=range(51, 56))
    before = [r for r in records if r.event == "pps" and 30 <= r.time <= 50]
    lost = [r for r in records if r.event == "lost"]
    assert len(lost) == 1 and lost[0].time == 51.5 and lost[0].holdover and lost[0].strobe
    assert abs(lost[0].fcw - np.mean([r.fcw for r in before])) <= 1
    first, second = [r for r in records if r.time in (56, 57)]
    assert first.holdover and not first.strobe and first.fcw == lost[0].fcw
    assert not second.holdover and second.strobe
    assert second.fcw == lost[0].fcw == second.fcw_avg


def test_holdover_exit_units():
    settings = m.DpllSettings(kp=300, ki=20, shift=8, avg_shift=8, fcw_nom=8_388_608)
    dpll = m.Dpll(settings)
    dpll.align()
    dpll.pps(4)
    dpll.locked = True
    dpll.fcw_avg = 8_388_808
    dpll.reference_lost()
    assert dpll.fcw == 8_388_808
    assert dpll.pps(4 + 37) is None
    assert dpll.pps(4 + 41) == 8_388_808
    assert dpll.integrator == (200 << 8) + 300 * 41


def test_holdover_soon_after_lock():
    records = m.simulate_loop(LOOP, 5, 30.0, missing=range(2, 6))
    first = records[0]
    lost = records[1]
    assert lost.event == "lost" and lost.holdover
    assert abs(lost.fcw - first.fcw) <= 1


def test_loss_before_lock_sends_nominal():
    records = m.simulate_loop(LOOP, 3, 30.0, missing=range(1, 4))
    assert [(r.event, r.fcw, r.holdover) for r in records] == [("lost", NOM, False)]


def test_average_reaches_constant_word():
    settings = m.DpllSettings(avg_shift=8, fcw_nom=NOM + 201)
    accumulator = NOM << 8
    for _ in range(6000):
        result = m.loop_update(settings, 0, accumulator, 0, False)
        accumulator = result.accumulator
    assert result.fcw_avg == NOM + 201


def test_average_rounding():
    settings = m.DpllSettings(avg_shift=8, fcw_nom=NOM)
    assert m.loop_update(settings, 0, (NOM << 8) + 127, 0, False).fcw_avg == NOM
    assert m.loop_update(settings, 0, (NOM << 8) + 128, 0, False).fcw_avg == NOM + 1
    assert m.loop_update(settings, 0, 0, 0, True).accumulator == NOM << 8
    settings = m.DpllSettings(avg_shift=0, fcw_nom=NOM + 3)
    assert m.loop_update(settings, 0, 12345, 0, False).fcw_avg == NOM + 3


def test_average_rescaled_by_a_new_shift():
    # constant word, AVG_SHIFT lowered from 8 to 4
    settings = m.DpllSettings(shift=0, avg_shift=8, fcw_nom=0x9A0000, pps_period=6000)
    dpll = m.Dpll(settings)
    dpll.align()
    assert [dpll.pps(4) for _ in range(4)] == [0x9A0000] * 4
    dpll.load(replace(settings, avg_shift=4))
    assert dpll.accumulator == 0x9A0000 << 4 and dpll.fcw_avg == 0x9A0000
    assert dpll.pps(4) == 0x9A0000 and dpll.fcw_avg == 0x9A0000
    assert dpll.reference_lost() == 0x9A0000 and dpll.holdover

    # varying word, a load with the same AVG_SHIFT, then AVG_SHIFT raised from 4 to 12
    settings = m.DpllSettings(kp=1500, ki=300, shift=0, avg_shift=4, fcw_nom=0x9A0000, pps_period=6000)
    dpll = m.Dpll(settings)
    dpll.align()
    for e in (-5, 12, -20, 3, -9):
        dpll.pps(4 - e)
    average = dpll.fcw_avg
    kept = dpll.accumulator
    assert kept != average << 4
    settings = replace(settings, kp=1200)
    dpll.load(settings)
    assert dpll.accumulator == kept
    dpll.load(replace(settings, avg_shift=12))
    assert dpll.accumulator == average << 12 and dpll.fcw_avg == average
    assert abs((average << 12) - (kept << 8)) <= 1 << 11
    fcw = dpll.pps(4 + 30)
    assert dpll.fcw_avg == ((average << 12) + fcw - average + (1 << 11)) >> 12
    assert dpll.fcw_avg != average
    assert dpll.reference_lost() == dpll.fcw_avg


def test_integrator_and_word_saturate():
    settings = m.DpllSettings(kp=65535, ki=65535, shift=0, avg_shift=0, fcw_nom=NOM)
    result = m.loop_update(settings, m.INTEGRATOR_MAX - 5, 0, 30_000_000, True)
    assert result.integrator == m.INTEGRATOR_MAX
    assert result.fcw == m.FCW_MAX
    result = m.loop_update(settings, -m.INTEGRATOR_MAX + 5, 0, -30_000_000, True)
    assert result.integrator == -m.INTEGRATOR_MAX
    assert result.fcw == 0
    assert result.fcw_avg == 0


# Transmit advance

def test_advance_moves_every_symbol():
    plain = m.aligned_symbols(4, 0, 30)
    for advance in (1, 1000, m.TX_ADVANCE_MAX):
        shifted = m.aligned_symbols(4, advance, 30)
        assert [s.start for s in shifted] == [s.start - advance for s in plain]
        assert [(s.slot, s.symbol) for s in shifted] == [(s.slot, s.symbol) for s in plain]
    assert plain[1].start == m.SYMBOL0_CYCLES - 4
    assert (plain[14].slot, plain[14].symbol) == (1, 0)
    assert plain[15].start - plain[14].start == m.SYMBOL0_CYCLES
    assert m.aligning_load(15, m.TX_ADVANCE_MAX, m.PPS_PERIOD_RESET)[1] < m.SYMBOL0_CYCLES


def test_advance_symbol1_limit():
    outcomes = [m.symbol1_outcome(4, advance) for advance in range(m.TX_ADVANCE_MAX + 1)]
    assert outcomes[:157] == ["exact"] * 157
    assert set(outcomes[157:]) == {"underrun"}
    assert m.symbol1_outcome(15, 145) == "exact"
    assert m.symbol1_outcome(15, 147) == "underrun"
    assert m.symbol1_outcome(4, 153, request_delay=3) == "exact"
    assert m.symbol1_outcome(4, 154, request_delay=3) == "underrun"
    for advance, second in ((0, "exact"), (156, "exact"), (157, "underrun"), (2047, "underrun")):
        symbols = m.aligned_symbols(4, advance, 16)
        assert [s.outcome for s in symbols[:2]] == ["zeros", second]
        assert all(s.outcome == "exact" for s in symbols[2:])


def test_advance_leaves_phase_error():
    # PPS_PERIOD 2,000 and A 2,047: an exact PPS one period after the aligning one reads e = 0
    settings = m.DpllSettings(kp=300, ki=20, shift=8, avg_shift=4, fcw_nom=NOM, pps_period=2000,
                              tx_advance=m.TX_ADVANCE_MAX)
    second, symbol = m.aligning_load(settings.pps_lat, settings.tx_advance, settings.pps_period)
    assert (second, symbol) == (5, 5 + m.TX_ADVANCE_MAX)
    dpll = m.Dpll(settings)
    dpll.align()
    assert dpll.pps((second + settings.pps_period - 1) % settings.pps_period) == NOM
    assert dpll.phase_error == 0
