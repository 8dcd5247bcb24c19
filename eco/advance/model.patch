diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,6 +13,8 @@
 SATURATION_BASE = 8
 SET_BASE = 16
 MAX_SETS = 8
+ADVANCE_BASE = 176
+MAX_ADVANCES = 15
 DESCRIPTOR_BASE = 192
 MAX_BLOCKS = 128
 DATA_BASE = 1024
@@ -130,6 +132,27 @@
     return tod, [first], blocks
 
 
+def advance():
+    tod = 1_760_000_321
+    sfn = model.sfn_from_tod(tod)
+    first = [
+        layer(comb=2, nsym=12, l_start=1, k_off=1, n_id=1234, offset=slot_offset(2, sfn, 0)),
+        layer(comb=4, nsym=12, l_start=0, k_off=2, n_id=77, offset=slot_offset(2, sfn, 0), amp=1800),
+        layer(comb=6, nsym=6, l_start=1, k_off=5, n_id=4000, offset=slot_offset(2, sfn, 0), amp=1600),
+        layer(comb=12, nsym=12, l_start=0, k_off=3, n_id=2222, offset=slot_offset(2, sfn, 0), amp=1400),
+    ]
+    blocks = [(0, 0, symbol) for symbol in range(1, 8)]
+
+    # advances of the shift run: the edges of symbol 1's limit at PPS_LAT 4, and the range
+    outcomes = [model.symbol1_outcome(4, value) for value in range(model.TX_ADVANCE_MAX + 1)]
+    last_exact = outcomes.index("phase") - 1
+    first_lost = outcomes.index("underrun")
+    values = sorted({0, 1, 1000, last_exact, last_exact + 1, first_lost, model.TX_ADVANCE_MAX})
+    codes = {"exact": 0, "phase": 1, "underrun": 2}
+    table = [len(values)] + [value | (codes[outcomes[value]] << 16) for value in values]
+    return tod, [first], blocks, [], {ADVANCE_BASE: table}
+
+
 def quiet():
     tod = 1_234_567
     disabled = [layer(enable=False, offset=0) for _ in range(4)]
@@ -142,6 +165,7 @@
     "config": (config, False),
     "realign": (realign, False),
     "resets": (resets, False),
+    "advance": (advance, False),
     "dpll": (quiet, False),
     "axi": (quiet, False),
     "occ": (quiet, False),
@@ -152,6 +176,7 @@
     scenario, no_saturation = SCENARIOS[name]
     tod, sets, blocks, *rest = scenario()
     unchecked = rest[0] if rest else []
+    figures = rest[1] if len(rest) > 1 else {}
     sfn = model.sfn_from_tod(tod)
     assert len(sets) <= MAX_SETS and len(blocks) <= MAX_BLOCKS
 
@@ -167,6 +192,10 @@
         words = [word for fields in layers for word in registers(fields)]
         header[SET_BASE + 20 * set_index:SET_BASE + 20 * (set_index + 1)] = words
 
+    for base, words in figures.items():
+        assert base == ADVANCE_BASE and len(words) <= MAX_ADVANCES + 1
+        header[base:base + len(words)] = words
+
     # A run may stop before or after an unchecked build, so such a build must not
     # saturate for the count of its set to be exact.
     for set_index, slot, symbol in unchecked:
diff -ruN a/model/prs_model.py b/model/prs_model.py
--- a/model/prs_model.py
+++ b/model/prs_model.py
@@ -23,6 +23,9 @@
   pack_word(i, q) -> int
   next_symbol(sfn, slot, symbol) -> (sfn, slot, symbol)
   sfn_from_tod(tod) -> int
+  aligning_load(pps_lat, tx_advance, pps_period) -> (cycle in second, cycle in symbol)
+  symbol1_outcome(pps_lat, tx_advance, request_delay=0) -> "exact", "underrun" or "phase"
+  aligned_symbols(pps_lat, tx_advance, count, request_delay=0) -> list of AlignedSymbol
   wrap_phase(value, period) -> int
   DpllSettings(...), loop_update(settings, integrator, accumulator, e, first) -> LoopResult
   Dpll(settings) with align(), pps(count), reference_lost()
@@ -462,6 +465,64 @@
     return (tod * 100) % 1024
 
 
+# Alignment and transmit advance
+
+SYMBOL0_CYCLES = 4 * (FFT_SIZE + 44)
+SYMBOL_CYCLES = 4 * (FFT_SIZE + 36)
+TX_ADVANCE_MAX = 2047
+
+# Symbol 1's buffer is valid from this many clk_smp cycles after its request, and it must be valid
+# in the last cycle before the symbol. The done toggle crosses from clk_core in one cycle more or
+# less, with the phase of the two clocks at the request.
+BUILD_READY_CYCLES = (2062, 2063)
+
+
+def aligning_load(pps_lat, tx_advance, pps_period):
+    # A moves the air-interface counters alone, so the phase detector never sees it.
+    return (pps_lat + 1) % pps_period, pps_lat + tx_advance + 1
+
+
+def _symbol1_start(pps_lat, tx_advance):
+    return SYMBOL0_CYCLES - pps_lat - tx_advance
+
+
+def symbol1_outcome(pps_lat, tx_advance, request_delay=0):
+    # request_delay: the cycles that the request for symbol 1 waits after the aligning cycle, 1 to 3
+    # when a REALIGN's PPS comes 3 to 1 cycles after a boundary of the old timing
+    start = _symbol1_start(pps_lat, tx_advance)
+    ready = [cycles + request_delay for cycles in BUILD_READY_CYCLES]
+    if max(ready) < start:
+        return "exact"
+    if min(ready) >= start:
+        return "underrun"
+    return "phase"
+
+
+@dataclass
+class AlignedSymbol:
+    slot: int
+    symbol: int
+    start: int
+    outcome: str
+
+
+def aligned_symbols(pps_lat, tx_advance, count, request_delay=0):
+    # start: clk_smp cycles from the aligning cycle to the symbol's first cycle, TX_LAT cycles
+    # before its tx_sym.
+    # outcome: "zeros" (not counted), "exact", "underrun" (zeros, counted) or "phase" (exact or
+    # underrun with the phase of the clocks)
+    start = -pps_lat - tx_advance
+    symbols = [AlignedSymbol(0, 0, start, "zeros")]
+    start += SYMBOL0_CYCLES
+    slot, symbol = 0, 1
+    while len(symbols) < count:
+        outcome = symbol1_outcome(pps_lat, tx_advance, request_delay) if len(symbols) == 1 else "exact"
+        symbols.append(AlignedSymbol(slot, symbol, start, outcome))
+        start += SYMBOL0_CYCLES if symbol == 0 else SYMBOL_CYCLES
+        _, slot, symbol = next_symbol(0, slot, symbol)
+    return symbols
+
+
 # DPLL
 
 @dataclass(frozen=True)
@@ -473,6 +534,7 @@
     fcw_nom: int = 0
     pps_period: int = PPS_PERIOD_RESET
     pps_lat: int = 4
+    tx_advance: int = 0
 
 
 @dataclass
diff -ruN a/model/test_prs_model.py b/model/test_prs_model.py
--- a/model/test_prs_model.py
+++ b/model/test_prs_model.py
@@ -323,3 +323,44 @@
     assert result.integrator == -m.INTEGRATOR_MAX
     assert result.fcw == 0
     assert result.fcw_avg == 0
+
+
+# Transmit advance
+
+def test_advance_moves_every_symbol():
+    plain = m.aligned_symbols(4, 0, 30)
+    for advance in (1, 1000, m.TX_ADVANCE_MAX):
+        shifted = m.aligned_symbols(4, advance, 30)
+        assert [s.start for s in shifted] == [s.start - advance for s in plain]
+        assert [(s.slot, s.symbol) for s in shifted] == [(s.slot, s.symbol) for s in plain]
+    assert plain[1].start == m.SYMBOL0_CYCLES - 4
+    assert (plain[14].slot, plain[14].symbol) == (1, 0)
+    assert plain[15].start - plain[14].start == m.SYMBOL0_CYCLES
+    assert m.aligning_load(15, m.TX_ADVANCE_MAX, m.PPS_PERIOD_RESET)[1] < m.SYMBOL0_CYCLES
+
+
+def test_advance_symbol1_limit():
+    outcomes = [m.symbol1_outcome(4, advance) for advance in range(m.TX_ADVANCE_MAX + 1)]
+    assert outcomes[:157] == ["exact"] * 157
+    assert outcomes[157] == "phase"
+    assert set(outcomes[158:]) == {"underrun"}
+    assert m.symbol1_outcome(15, 145) == "exact"
+    assert m.symbol1_outcome(15, 147) == "underrun"
+    assert m.symbol1_outcome(4, 153, request_delay=3) == "exact"
+    assert m.symbol1_outcome(4, 154, request_delay=3) == "phase"
+    for advance, second in ((0, "exact"), (156, "exact"), (157, "phase"), (158, "underrun"), (2047, "underrun")):
+        symbols = m.aligned_symbols(4, advance, 16)
+        assert [s.outcome for s in symbols[:2]] == ["zeros", second]
+        assert all(s.outcome == "exact" for s in symbols[2:])
+
+
+def test_advance_leaves_phase_error():
+    # PPS_PERIOD 2,000 and A 2,047: an exact PPS one period after the aligning one reads e = 0
+    settings = m.DpllSettings(kp=300, ki=20, shift=8, avg_shift=4, fcw_nom=NOM, pps_period=2000,
+                              tx_advance=m.TX_ADVANCE_MAX)
+    second, symbol = m.aligning_load(settings.pps_lat, settings.tx_advance, settings.pps_period)
+    assert (second, symbol) == (5, 5 + m.TX_ADVANCE_MAX)
+    dpll = m.Dpll(settings)
+    dpll.align()
+    assert dpll.pps((second + settings.pps_period - 1) % settings.pps_period) == NOM
+    assert dpll.phase_error == 0
