diff -ruN a/tb/prs_tx_tb.sv b/tb/prs_tx_tb.sv
--- a/tb/prs_tx_tb.sv
+++ b/tb/prs_tx_tb.sv
@@ -17,6 +17,7 @@
   localparam logic [11:0] REG_FCW_NOM          = 12'h050;
   localparam logic [11:0] REG_PPS_PERIOD       = 12'h054;
   localparam logic [11:0] REG_PPS_LAT          = 12'h058;
+  localparam logic [11:0] REG_TX_ADVANCE       = 12'h05C;
   localparam logic [11:0] REG_PHASE_ERROR      = 12'h060;
   localparam logic [11:0] REG_FCW              = 12'h064;
   localparam logic [11:0] REG_FCW_AVG          = 12'h068;
@@ -395,7 +396,7 @@
 
   task automatic load_case(string name);
     string path;
-    path = {"tests/cases/", name, ".hex"};
+    path = {"build/advance/src/tests/cases/", name, ".hex"};
     for (int word = 0; word < DATA_BASE; word++) begin
       case_memory[word] = 32'd0;
     end
@@ -500,6 +501,16 @@
   int     done_symbol;
   bit     vector_missing;
 
+  // The first tx_sym after an aligning PPS comes TX_ADVANCE cycles early. Where the alignment may
+  // use either of two values, both are given, and the scoreboard notes which one it saw.
+  int     align_advance;
+  int     align_advance_other;
+  int     align_advance_used;
+  longint align_tx_sym_cycle;
+  int     align_symbols_done;
+  int     align_symbols_started;
+  bit     symbol1_zero;
+
   localparam int OUTCOME_PRIMARY     = 0;
   localparam int OUTCOME_ALTERNATIVE = 1;
   localparam int OUTCOME_ZERO        = 2;
@@ -548,6 +559,9 @@
       fail($sformatf("slot %0d symbol %0d (started at cycle %0d): %s", run_slot, run_symbol,
                      symbol_start_cycle, first_mismatch));
     end
+    if (run_slot == 0 && run_symbol == 1) begin
+      symbol1_zero = all_zero;
+    end
     done_slot = run_slot;
     done_symbol = run_symbol;
     symbols_done++;
@@ -615,10 +629,21 @@
         CHECK_ALIGN: begin
           since = smp_cycles - pps_pin_cycle;
           if (tx_sym && since >= align_early_window) begin
-            if (since < TX_SYM_AFTER_PPS_MIN || since > TX_SYM_AFTER_PPS_MAX) begin
+            if (since >= TX_SYM_AFTER_PPS_MIN - align_advance && since <= TX_SYM_AFTER_PPS_MAX - align_advance) begin
+              align_advance_used = align_advance;
+            end else if (align_advance_other >= 0 && since >= TX_SYM_AFTER_PPS_MIN - align_advance_other
+                         && since <= TX_SYM_AFTER_PPS_MAX - align_advance_other) begin
+              align_advance_used = align_advance_other;
+            end else if (align_advance_other >= 0) begin
+              fail($sformatf("first tx_sym %0d cycles after the PPS pin, expected %0d or %0d for an advance of %0d, or %0d or %0d for %0d",
+                             since, TX_SYM_AFTER_PPS_MIN - align_advance, TX_SYM_AFTER_PPS_MAX - align_advance,
+                             align_advance, TX_SYM_AFTER_PPS_MIN - align_advance_other,
+                             TX_SYM_AFTER_PPS_MAX - align_advance_other, align_advance_other));
+            end else begin
               fail($sformatf("first tx_sym %0d cycles after the PPS pin, expected %0d or %0d", since,
-                             TX_SYM_AFTER_PPS_MIN, TX_SYM_AFTER_PPS_MAX));
+                             TX_SYM_AFTER_PPS_MIN - align_advance, TX_SYM_AFTER_PPS_MAX - align_advance));
             end
+            align_tx_sym_cycle = smp_cycles;
             check_state = CHECK_RUN;
             start_symbol(0, 1);
             check_sample();
@@ -626,7 +651,8 @@
             fail($sformatf("sample I %0d Q %0d before the first symbol after alignment", $signed(tx_i),
                            $signed(tx_q)));
             align_from_idle = 1'b0;
-          end else if (since > TX_SYM_AFTER_PPS_MAX + 2) begin
+          end else if (since > TX_SYM_AFTER_PPS_MAX + 2 - align_advance
+                       && (align_advance_other < 0 || since > TX_SYM_AFTER_PPS_MAX + 2 - align_advance_other)) begin
             fail($sformatf("no tx_sym within %0d cycles of the aligning PPS", since));
             check_state = CHECK_OFF;
           end
@@ -1054,11 +1080,7 @@
 
   task automatic align(input bit from_idle, input int early_window);
     pps_pulse(100);
-    pps_pin_cycle = last_pps_cycle;
-    align_from_idle = from_idle;
-    align_early_window = early_window;
-    run_may_stop = 1'b0;
-    check_state = CHECK_ALIGN;
+    enter_align(from_idle, early_window, 0, -1);
   endtask
 
   // strobes
@@ -2681,7 +2703,7 @@
 
     // unmapped and misaligned addresses
     write_register(REG_DPLL_KP, 32'h1111);
-    unmapped = '{12'h020, 12'h03C, 12'h05C, 12'h06C, 12'h0FC, 12'h114, 12'h17C, 12'h180, 12'h840, 12'hFFC,
+    unmapped = '{12'h020, 12'h03C, 12'h06C, 12'h0FC, 12'h114, 12'h17C, 12'h180, 12'h840, 12'hFFC,
                  12'h041, 12'h042, 12'h043, 12'h101};
     foreach (unmapped[index]) begin
       read_expect(unmapped[index], value, SLVERR);
@@ -3221,6 +3243,652 @@
     wait_symbol_done(0, 2);
   endtask
 
+  // Transmit advance
+  // The case file lists the advances of the shift run, each with the outcome of symbol 1 after an
+  // alignment at PPS_LAT 4 that the reference model gives.
+  localparam int ADVANCE_BASE     = 176;
+  localparam int SYMBOL1_EXACT    = 0;
+  localparam int SYMBOL1_PHASE    = 1;
+  localparam int SYMBOL1_UNDERRUN = 2;
+  localparam int TX_ADVANCE_MAX   = 2047;
+
+  // The edges of clk_core and clk_smp repeat every 52,164.58 ns (4,069 and 3,205 cycles), so PPS
+  // pins a whole number of these steps apart meet both clocks in the same phase.
+  localparam realtime GRID_NS      = 52164.58;
+  localparam realtime SMP_CYCLE_NS = 2.0 * SMP_HALF_PS * 0.001;
+
+  // Outputs from a PPS pin. The trace of an alignment at A = 0 is the reference, and one at A
+  // must equal it A cycles later.
+  localparam int OUTPUT_CYCLES = 9200;
+  localparam int OUTPUT_FROM   = 12;
+
+  logic [26:0] output_reference [OUTPUT_CYCLES];
+  logic [26:0] output_current [OUTPUT_CYCLES];
+  bit          output_on;
+  longint      output_pin;
+
+  always @(negedge clk_smp) begin
+    longint index;
+    index = smp_cycles - output_pin;
+    if (output_on && index >= 0 && index < OUTPUT_CYCLES) begin
+      output_current[index] = {tx_sym, tx_layer, tx_q, tx_i};
+    end
+  end
+
+  function automatic int advance_count();
+    return int'(case_memory[ADVANCE_BASE]);
+  endfunction
+
+  function automatic int advance_value(int index);
+    return int'(case_memory[ADVANCE_BASE + 1 + index][15:0]);
+  endfunction
+
+  function automatic int advance_outcome(int index);
+    return int'(case_memory[ADVANCE_BASE + 1 + index][31:16]);
+  endfunction
+
+  // the largest advance at which symbol 1 is exact at every phase
+  function automatic int symbol1_last_exact();
+    int last_exact;
+    last_exact = -1;
+    for (int index = 0; index < advance_count(); index++) begin
+      if (advance_outcome(index) == SYMBOL1_EXACT && advance_value(index) > last_exact) begin
+        last_exact = advance_value(index);
+      end
+    end
+    return last_exact;
+  endfunction
+
+  function automatic int symbol1_expected(int advance);
+    int first_lost;
+    first_lost = TX_ADVANCE_MAX + 1;
+    for (int index = 0; index < advance_count(); index++) begin
+      if (advance_outcome(index) == SYMBOL1_UNDERRUN && advance_value(index) < first_lost) begin
+        first_lost = advance_value(index);
+      end
+    end
+    if (advance <= symbol1_last_exact()) begin
+      return SYMBOL1_EXACT;
+    end
+    return (advance >= first_lost) ? SYMBOL1_UNDERRUN : SYMBOL1_PHASE;
+  endfunction
+
+  // set 0 on air from symbol 1, which may be sent as zeros
+  function automatic void plan_advance(int outcome);
+    plan_fill(0, PLAN_NONE, 1'b0);
+    if (outcome == SYMBOL1_UNDERRUN) begin
+      plan_primary[0][1] = PLAN_ZERO;
+    end else if (outcome == SYMBOL1_PHASE) begin
+      plan_alternative[0][1] = PLAN_ZERO;
+    end
+  endfunction
+
+  // scoreboard state for a PPS that has just risen at the pin
+  task automatic enter_align(input bit from_idle, input int early_window, input int advance, input int other);
+    align_advance = advance;
+    align_advance_other = other;
+    align_advance_used = -1;
+    align_symbols_done = symbols_done;
+    align_symbols_started = symbols_started;
+    symbol1_zero = 1'b0;
+    pps_pin_cycle = last_pps_cycle;
+    output_pin = last_pps_cycle;
+    align_from_idle = from_idle;
+    align_early_window = early_window;
+    run_may_stop = 1'b0;
+    check_state = CHECK_ALIGN;
+  endtask
+
+  task automatic check_on_time(input realtime when);
+    if (when <= $realtime) begin
+      fail($sformatf("run timing: a PPS due at %0.3f ns comes late", when));
+    end
+  endtask
+
+  task automatic align_at(input realtime when, input bit from_idle, input int early_window, input int advance,
+                          input int other);
+    check_on_time(when);
+    pps_at_time(when, 100);
+    enter_align(from_idle, early_window, advance, other);
+  endtask
+
+  task automatic wait_aligned_symbols(input int count);
+    wait (symbols_done >= align_symbols_done + count || check_state == CHECK_OFF);
+    give_up_if_stopped("the symbols after an alignment");
+  endtask
+
+  // DPLL values and strobes of an alignment, in order
+  longint record_current [$];
+  longint record_reference [$];
+
+  task automatic record_update(input int e);
+    record_current.push_back(e);
+    record_current.push_back(model_fcw);
+    record_current.push_back(model_fcw_avg);
+  endtask
+
+  task automatic record_strobes(input longint pin, input longint window);
+    foreach (logged_strobe_cycle[index]) begin
+      if (logged_strobe_cycle[index] >= pin && logged_strobe_cycle[index] < pin + window) begin
+        record_current.push_back(logged_strobe_cycle[index] - pin);
+        record_current.push_back(longint'(logged_strobe_value[index]));
+      end
+    end
+    logged_strobe_cycle.delete();
+    logged_strobe_value.delete();
+  endtask
+
+  // The outputs are taken from the next PPS pin on.
+  task automatic start_record();
+    record_current.delete();
+    logged_strobe_cycle.delete();
+    logged_strobe_value.delete();
+    output_pin = 64'h7FFF_FFFF_FFFF_FFFF;
+    output_on = 1'b1;
+  endtask
+
+  task automatic keep_reference();
+    output_reference = output_current;
+    record_reference = record_current;
+  endtask
+
+  task automatic compare_alignment(input int advance, input string what);
+    int mismatches;
+    int first_symbol;
+    logic [26:0] expected;
+    mismatches = 0;
+    first_symbol = -1;
+    for (int index = OUTPUT_FROM; index + advance < OUTPUT_CYCLES; index++) begin
+      expected = output_reference[index + advance];
+      if (first_symbol < 0 && output_current[index][26]) begin
+        first_symbol = index;
+      end
+      if (symbol1_zero && first_symbol >= 0 && index < first_symbol + SYMBOL_CYCLES) begin
+        expected[23:0] = 24'd0;
+      end
+      if (output_current[index] !== expected) begin
+        if (mismatches == 0) begin
+          fail($sformatf("%s: at %0d cycles after the PPS pin sym %0d layer %0d I %0d Q %0d, at A = 0 %0d cycles later sym %0d layer %0d I %0d Q %0d",
+                         what, index, output_current[index][26], output_current[index][25:24],
+                         $signed(output_current[index][11:0]), $signed(output_current[index][23:12]), advance,
+                         expected[26], expected[25:24], $signed(expected[11:0]), $signed(expected[23:12])));
+        end
+        mismatches++;
+      end
+    end
+    if (mismatches > 1) begin
+      fail($sformatf("%s: %0d cycles differ from A = 0 in all", what, mismatches));
+    end
+    if (record_current.size() != record_reference.size()) begin
+      fail($sformatf("%s: %0d DPLL values and strobes, %0d at A = 0", what, record_current.size() / 2,
+                     record_reference.size() / 2));
+    end else begin
+      foreach (record_current[index]) begin
+        if (record_current[index] != record_reference[index]) begin
+          fail($sformatf("%s: DPLL record item %0d is %0d, at A = 0 %0d", what, index, record_current[index],
+                         record_reference[index]));
+          break;
+        end
+      end
+    end
+  endtask
+
+  task automatic check_symbol1(input int advance, input int outcome, input logic [31:0] underruns_before,
+                               output logic [31:0] underruns);
+    logic [31:0] status;
+    string seen;
+    seen = "exact";
+    if (symbol1_zero) begin
+      seen = "sent as zeros with one underrun";
+    end
+    if ((outcome == SYMBOL1_EXACT && symbol1_zero) || (outcome == SYMBOL1_UNDERRUN && !symbol1_zero)) begin
+      fail($sformatf("advance %0d: symbol 1 %s", advance, seen));
+    end
+    wait_cfg(30);
+    read_register(REG_UNDERRUN_COUNT, underruns);
+    if (underruns != underruns_before + 32'(symbol1_zero)) begin
+      fail($sformatf("advance %0d: UNDERRUN_COUNT %0d after the alignment, expected %0d", advance, underruns,
+                     underruns_before + 32'(symbol1_zero)));
+    end
+    read_status(status);
+    if (status[STATUS_UNDERRUN] != symbol1_zero) begin
+      fail($sformatf("advance %0d: STATUS %h after the alignment, UNDERRUN expected %0d", advance, status,
+                     symbol1_zero));
+    end
+    if (symbol1_zero) begin
+      write_register(REG_STATUS, 32'h1 << STATUS_UNDERRUN);
+    end
+    $display("advance %0d: first tx_sym %0d cycles after the PPS pin, symbol 1 %s", advance,
+             align_tx_sym_cycle - pps_pin_cycle, seen);
+  endtask
+
+  // The same PPS stimulus at each advance of the case file. An alignment takes three grid steps:
+  // two DPLL updates with e = -5 and -10, a commit of the next advance while aligned, symbols 1 to 3
+  // on air, then a REALIGN for the next pin.
+  localparam int SHIFT_PERIOD = 3200;
+
+  task automatic test_advance_shift();
+    realtime first;
+    realtime pin;
+    int advance;
+    int outcome;
+    int e;
+    logic [31:0] underruns;
+    string what;
+
+    load_case("advance");
+    start_bench();
+    write_dpll(LOOP_KP, LOOP_KI, LOOP_SHIFT, LOOP_AVERAGE, FCW_CENTER, SHIFT_PERIOD);
+    write_register(REG_TX_ADVANCE, advance_value(0));
+    commit_dpll();
+    stage_set(0);
+    commit_at_once("advance set");
+    set_enable(1'b1);
+    strobe_logging = 1'b1;
+    underruns = 0;
+    first = $realtime + 2000.0;
+
+    for (int index = 0; index < advance_count(); index++) begin
+      advance = advance_value(index);
+      outcome = advance_outcome(index);
+      what = $sformatf("advance %0d", advance);
+      pin = first + 3 * index * GRID_NS;
+      plan_advance(outcome);
+      model_align();
+      start_record();
+      align_at(pin, index == 0, 12, advance, -1);
+
+      for (int update = 1; update <= 2; update++) begin
+        check_on_time(pin + update * GRID_NS);
+        loop_pps(pin + update * GRID_NS, $sformatf("%s, update %0d", what, update), e);
+        if (e != -5 * update) begin
+          fail($sformatf("%s, update %0d: e %0d, expected %0d", what, update, e, -5 * update));
+        end
+        record_update(e);
+
+        // the next advance, committed while aligned, changes nothing until the REALIGN below
+        if (update == 1) begin
+          write_register(REG_TX_ADVANCE, advance_value((index + 1) % advance_count()));
+          commit_dpll();
+        end
+      end
+
+      wait_aligned_symbols(3);
+      wait_until_cycle(output_pin + OUTPUT_CYCLES);
+      output_on = 1'b0;
+      record_strobes(output_pin, OUTPUT_CYCLES);
+      check_symbol1(advance, outcome, underruns, underruns);
+      if (index == 0) begin
+        keep_reference();
+      end else begin
+        compare_alignment(advance, what);
+      end
+      write_ctrl(CTRL_REALIGN);
+    end
+  endtask
+
+  // PPS_PERIOD 2,000 with a missing pulse, at A = 0 and at A = 2,047. The pulses come 1,997 cycles
+  // apart, so e grows by 3 a pulse, wrapping in the 2,000-cycle second.
+  localparam int SHORT_PERIOD  = 2000;
+  localparam int SHORT_SPACING = 1997;
+
+  task automatic short_period_alignment(input realtime pin, input int advance);
+    realtime spacing;
+    int e;
+    int strobes_before;
+    logic [31:0] value;
+    logic [31:0] underruns;
+    string what;
+
+    what = $sformatf("PPS_PERIOD %0d, advance %0d", SHORT_PERIOD, advance);
+    spacing = SHORT_SPACING * SMP_CYCLE_NS;
+    read_register(REG_UNDERRUN_COUNT, underruns);
+    plan_advance(symbol1_expected(advance));
+    model_align();
+    start_record();
+    align_at(pin, 1'b1, 0, advance, -1);
+
+    for (int count = 1; count <= 2; count++) begin
+      loop_pps(pin + count * spacing, $sformatf("%s, PPS %0d", what, count + 1), e);
+      if (e < 3 * count - 1 || e > 3 * count + 1) begin
+        fail($sformatf("%s, PPS %0d: e %0d, expected %0d within one cycle", what, count + 1, e, 3 * count));
+      end
+      record_update(e);
+    end
+
+    // no pulse at 3 x spacing: the reference is lost 1.5 PPS_PERIOD after the last one
+    expect_loss(last_pps_cycle, 24'(model_fcw_avg), {what, ", missing PPS"});
+    model_fcw = model_fcw_avg;
+    wait_cfg(40);
+    check_status_bit(STATUS_HOLDOVER, 1'b1, {what, ", missing PPS"});
+    quiet_pps(pin + 4 * spacing, {what, ", first PPS in holdover"});
+
+    // the second good pulse ends holdover with the word FCW_AVG
+    strobes_before = strobe_count;
+    pps_at_time(pin + 5 * spacing, 100);
+    wait_smp(64);
+    if (strobe_count != strobes_before + 1 || strobe_value !== 24'(model_fcw_avg)) begin
+      fail($sformatf("%s, holdover exit: %0d strobes, last %0d, expected one with %0d", what,
+                     strobe_count - strobes_before, strobe_value, model_fcw_avg));
+    end
+    wait_cfg(40);
+    read_register(REG_PHASE_ERROR, value);
+    e = int'(value);
+    if (e < 14 || e > 16) begin
+      fail($sformatf("%s, holdover exit: e %0d, expected 15 within one cycle", what, e));
+    end
+    model_exit_holdover(e);
+    check_register(REG_FCW, model_fcw, {what, ", FCW at the holdover exit"});
+    check_register(REG_FCW_AVG, model_fcw_avg, {what, ", FCW_AVG at the holdover exit"});
+    check_status_bit(STATUS_HOLDOVER, 1'b0, {what, ", holdover exit"});
+    record_update(e);
+
+    wait_until_cycle(output_pin + OUTPUT_CYCLES);
+    output_on = 1'b0;
+    record_strobes(output_pin, 5 * SHORT_SPACING + 200);
+    check_symbol1(advance, symbol1_expected(advance), underruns, underruns);
+  endtask
+
+  task automatic test_advance_period();
+    realtime first;
+
+    load_case("advance");
+    start_bench();
+    write_dpll(LOOP_KP, LOOP_KI, LOOP_SHIFT, LOOP_AVERAGE, FCW_CENTER, SHORT_PERIOD);
+    commit_dpll();
+    stage_set(0);
+    commit_at_once("advance set");
+    set_enable(1'b1);
+    strobe_logging = 1'b1;
+    first = $realtime + 2000.0;
+
+    short_period_alignment(first, 0);
+    keep_reference();
+    stop_traffic();
+    write_register(REG_TX_ADVANCE, TX_ADVANCE_MAX);
+    commit_dpll();
+    set_enable(1'b1);
+    short_period_alignment(first + 4 * GRID_NS, TX_ADVANCE_MAX);
+    compare_alignment(TX_ADVANCE_MAX, $sformatf("PPS_PERIOD %0d, advance %0d", SHORT_PERIOD, TX_ADVANCE_MAX));
+  endtask
+
+  // Pairs of PPS_LAT and TX_ADVANCE whose sums differ, also when mixed (2,004 and 1,909 against
+  // 1,904 and 2,009), so the first tx_sym shows which pair an alignment used. FCW_NOM differs too,
+  // so that the strobe of each commit shows when the DPLL loaded it.
+  localparam int PAIR_LAT [2]     = '{4, 9};
+  localparam int PAIR_ADVANCE [2] = '{2000, 1900};
+  localparam int PAIR_NOMINAL [2] = '{FCW_CENTER + 40, FCW_CENTER + 60};
+  localparam int COMMIT_PERIOD    = 1000;
+
+  int held_pair;
+
+  function automatic int pair_shift(int pair);
+    return PAIR_LAT[pair] - PPS_LAT + PAIR_ADVANCE[pair];
+  endfunction
+
+  task automatic write_pair(input int pair);
+    write_register(REG_PPS_LAT, PAIR_LAT[pair]);
+    write_register(REG_TX_ADVANCE, PAIR_ADVANCE[pair]);
+    write_register(REG_FCW_NOM, PAIR_NOMINAL[pair]);
+  endtask
+
+  // Seen at the ports, the first tx_sym comes SYMBOL0_CYCLES - (PPS_LAT + A) + TX_LAT cycles after
+  // the aligning cycle, and the FCW_NOM strobe of a commit before the first lock COMMIT_STROBE_CYCLES
+  // after the DPLL loads the commit, both as this bench counts cycles.
+  localparam int COMMIT_STROBE_CYCLES = 5;
+
+  // A CTRL write and a PPS at the pin delay clk_core cycles after a clk_cfg edge, from which the write
+  // is presented, or after the write is accepted. With DPLL_COMMIT in the write, the other pair is
+  // committed, and load_to_align gives the cycles from the aligning cycle to the DPLL's load.
+  task automatic commit_race(input int delay, input bit after_accept, input logic [31:0] bits, input bit from_idle,
+                             output bit used_new, output int load_to_align);
+    int next;
+    int strobes_before;
+    longint aligning;
+    string what;
+    string pair;
+    next = (bits & CTRL_DPLL_COMMIT) ? 1 - held_pair : held_pair;
+    what = $sformatf("CTRL %h with a PPS %0d clk_core cycles after the clk_cfg edge before it", bits, delay);
+    if (after_accept) begin
+      what = $sformatf("CTRL %h with a PPS %0d clk_core cycles after its acceptance", bits, delay);
+    end
+    wait_until_cycle(last_pps_cycle + COMMIT_PERIOD / 2 + 20);
+    strobes_before = strobe_count;
+    @(posedge clk_cfg);
+    fork
+      write_ctrl(bits);
+      begin
+        if (after_accept) begin
+          wait (s_axi_awvalid && s_axi_wvalid);
+          wait_write_accept();
+        end
+        repeat (delay) @(posedge clk_core);
+        settle();
+        ptp_pps = 1'b1;
+        last_pps_cycle = smp_cycles;
+        enter_align(from_idle, from_idle ? 0 : 12, pair_shift(next), (next != held_pair) ? pair_shift(held_pair) : -1);
+        repeat (100) @(posedge clk_core);
+        settle();
+        ptp_pps = 1'b0;
+      end
+    join
+    wait_aligned();
+    used_new = align_advance_used == pair_shift(next);
+    load_to_align = 0;
+    if (bits & CTRL_DPLL_COMMIT) begin
+      wait_status(STATUS_DPLL_PENDING, 1'b0, 20, what);
+      if (strobe_count != strobes_before + 1 || strobe_value !== 24'(PAIR_NOMINAL[next])) begin
+        fail($sformatf("%s: %0d strobes, last %0d, expected one with %0d", what, strobe_count - strobes_before,
+                       strobe_value, PAIR_NOMINAL[next]));
+      end
+      aligning = align_tx_sym_cycle - (SYMBOL0_CYCLES - PPS_LAT - align_advance_used + TX_LAT);
+      load_to_align = int'(strobe_cycle - COMMIT_STROBE_CYCLES - aligning);
+      held_pair = next;
+    end
+    pair = "old";
+    if (used_new) begin
+      pair = "new";
+    end
+    if (bits & CTRL_DPLL_COMMIT) begin
+      $display("%s: the alignment used the %s pair, DPLL load %0d cycles from the aligning cycle", what, pair,
+               load_to_align);
+    end else begin
+      $display("%s: the alignment used the %s pair", what, pair);
+    end
+  endtask
+
+  task automatic align_next(input bit from_idle, input int early_window, input int advance);
+    pps_pulse(100);
+    enter_align(from_idle, early_window, advance, -1);
+  endtask
+
+  localparam int RACE_STEPS = 16;
+
+  // A PPS this many clk_core cycles after the acceptance of a REALIGN comes after the REALIGN reaches
+  // the timing unit, so it realigns rather than updating the loop.
+  localparam int REALIGN_FIRST = 3;
+
+  task automatic test_advance_commit();
+    bit used_new;
+    int load_to_align;
+    bit seen_old;
+    bit seen_new;
+    bit seen_load_cycle;
+
+    load_case("advance");
+    start_bench();
+    write_dpll(0, 0, 16, 8, FCW_CENTER, COMMIT_PERIOD);
+    write_pair(0);
+    commit_dpll();
+    held_pair = 0;
+    stage_set(0);
+    commit_at_once("advance set");
+    plan_advance(SYMBOL1_UNDERRUN);
+    pps_spacing = COMMIT_PERIOD / 2 + 20;
+
+    // DPLL_COMMIT against the aligning PPS after ENABLE, the PPS one clk_core cycle later each time
+    seen_old = 1'b0;
+    seen_new = 1'b0;
+    seen_load_cycle = 1'b0;
+    for (int delay = 0; delay <= RACE_STEPS; delay++) begin
+      write_pair(1 - held_pair);
+      set_enable(1'b1);
+      wait_cfg(2);
+      commit_race(delay, 1'b0, CTRL_DPLL_COMMIT, 1'b1, used_new, load_to_align);
+      if (used_new != (load_to_align < 0)) begin
+        fail($sformatf("DPLL_COMMIT with a PPS %0d clk_core cycles after it: the load %0d cycles from the aligning cycle, but the alignment used the other pair",
+                       delay, load_to_align));
+      end
+      seen_old |= !used_new;
+      seen_new |= used_new;
+      seen_load_cycle |= load_to_align == 0;
+      stop_traffic();
+    end
+    if (!seen_old || !seen_new || !seen_load_cycle) begin
+      fail("the DPLL_COMMIT sweep missed the new pair, the old pair or a load in the aligning cycle");
+    end
+
+    // REALIGN and DPLL_COMMIT in one CTRL write: either pair, never one of each
+    set_enable(1'b1);
+    align_next(1'b1, 0, pair_shift(held_pair));
+    wait_aligned();
+    for (int delay = REALIGN_FIRST; delay <= REALIGN_FIRST + 5; delay++) begin
+      write_pair(1 - held_pair);
+      commit_race(delay, 1'b1, CTRL_REALIGN | CTRL_DPLL_COMMIT, 1'b0, used_new, load_to_align);
+    end
+
+    // REALIGN written after DPLL_PENDING has cleared: the new pair
+    write_pair(1 - held_pair);
+    commit_dpll();
+    held_pair = 1 - held_pair;
+    commit_race(REALIGN_FIRST, 1'b1, CTRL_REALIGN, 1'b0, used_new, load_to_align);
+    wait_aligned_symbols(1);
+  endtask
+
+  // REALIGN with the aligning PPS just after a boundary of the old timing. The request for symbol 1
+  // then waits up to three cycles behind that boundary's request, so symbol 1 stays exact only up to
+  // three cycles below the limit in the case file.
+  task automatic test_advance_realign();
+    int advance;
+    longint boundary;
+    logic [31:0] underruns;
+
+    load_case("advance");
+    start_bench();
+    advance = symbol1_last_exact() - 3;
+    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
+    write_register(REG_TX_ADVANCE, advance);
+    commit_dpll();
+    stage_set(0);
+    commit_at_once("advance set");
+    set_enable(1'b1);
+    plan_advance(SYMBOL1_EXACT);
+    align_next(1'b1, 0, advance);
+    underruns = 0;
+
+    // the aligning cycle from the boundary at the end of symbol 2 to 3 cycles after it
+    for (int offset = -2; offset <= 1; offset++) begin
+      wait (symbols_started >= align_symbols_started + 2 || check_state == CHECK_OFF);
+      give_up_if_stopped("symbol 2");
+      boundary = next_boundary();
+      wait_until_cycle(boundary - 300);
+      write_ctrl(CTRL_REALIGN);
+      wait_until_cycle(boundary + offset - PPS_LAT);
+      align_next(1'b0, 12, advance);
+      wait_aligned_symbols(1);
+      check_symbol1(advance, SYMBOL1_EXACT, underruns, underruns);
+    end
+  endtask
+
+  // each reset alone with a new TX_ADVANCE committed and not yet used, and the register itself
+  task automatic test_advance_resets();
+    int strobes_before;
+
+    load_case("advance");
+    start_bench();
+
+    // reset value, writable bits and byte lanes
+    check_register(REG_TX_ADVANCE, 0, "TX_ADVANCE after reset");
+    write_register(REG_TX_ADVANCE, 32'hFFFF_FFFF);
+    check_register(REG_TX_ADVANCE, 32'h7FF, "TX_ADVANCE writable bits");
+    write_expect(REG_TX_ADVANCE, 32'hFFFF_FF12, 4'b0001, OKAY);
+    check_register(REG_TX_ADVANCE, 32'h712, "TX_ADVANCE byte lane 0");
+    write_expect(REG_TX_ADVANCE, 32'hFFFF_0300, 4'b0010, OKAY);
+    check_register(REG_TX_ADVANCE, 32'h312, "TX_ADVANCE byte lane 1");
+    write_expect(REG_TX_ADVANCE, 32'hFFFF_0000, 4'b1100, OKAY);
+    check_register(REG_TX_ADVANCE, 32'h312, "TX_ADVANCE under byte lanes 2 and 3");
+    write_expect(REG_TX_ADVANCE, 32'h0000_0000, 4'b0000, OKAY);
+    check_register(REG_TX_ADVANCE, 32'h312, "TX_ADVANCE under no byte lane");
+    check_register(REG_PPS_LAT, PPS_LAT, "PPS_LAT after writes to TX_ADVANCE");
+    check_register(REG_PHASE_ERROR, 0, "PHASE_ERROR after writes to TX_ADVANCE");
+
+    // traffic at A = 100
+    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
+    write_register(REG_TX_ADVANCE, 100);
+    commit_dpll();
+    stage_set(0);
+    commit_at_once("advance set");
+    set_enable(1'b1);
+    plan_advance(symbol1_expected(100));
+    align_next(1'b1, 0, 100);
+    wait_aligned_symbols(2);
+
+    // rst_cfg_n alone: TX_ADVANCE reads 0, and the next alignment uses the value committed before it
+    write_register(REG_TX_ADVANCE, 1500);
+    commit_dpll();
+    wait_aligned_symbols(3);
+    wait_smp(900);
+    run_may_stop = 1'b1;
+    pulse_rst_cfg(8);
+    ctrl_enable = 1'b0;
+    check_register(REG_TX_ADVANCE, 0, "TX_ADVANCE in the first cycle after rst_cfg_n");
+    wait_idle();
+    set_enable(1'b1);
+    plan_advance(symbol1_expected(1500));
+    align_next(1'b1, 0, 1500);
+    wait_aligned_symbols(2);
+    check_register(REG_TX_ADVANCE, 0, "TX_ADVANCE after an alignment at the committed 1,500");
+
+    // rst_smp_n alone: unaligned, and the next alignment uses the value committed before it
+    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
+    write_register(REG_TX_ADVANCE, 700);
+    commit_dpll();
+    wait_aligned_symbols(3);
+    wait_smp(900);
+    strobes_before = strobe_count;
+    check_state = CHECK_IDLE;
+    pulse_rst_smp(8);
+    check_register(REG_TX_ADVANCE, 700, "TX_ADVANCE in the first cycle after rst_smp_n");
+    expect_strobes(strobes_before, 1, FCW_CENTER, 40, "release of rst_smp_n");
+    wait_cfg(30);
+    check_status_bit(STATUS_ALIGNED, 1'b0, "after rst_smp_n");
+    plan_advance(symbol1_expected(700));
+    align_next(1'b1, 0, 700);
+    wait_aligned_symbols(2);
+
+    // rst_smp_n after rst_cfg_n and before a DPLL_COMMIT: the DPLL's reset values, A = 0
+    run_may_stop = 1'b1;
+    pulse_rst_cfg(8);
+    ctrl_enable = 1'b0;
+    wait_idle();
+    strobes_before = strobe_count;
+    pulse_rst_smp(8);
+    expect_strobes(strobes_before, 0, 0, 40, "rst_smp_n after rst_cfg_n");
+    set_enable(1'b1);
+    plan_advance(SYMBOL1_EXACT);
+    align_next(1'b1, 0, 0);
+    wait_aligned_symbols(2);
+
+    // that DPLL_COMMIT applies at the next alignment
+    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
+    write_register(REG_TX_ADVANCE, 300);
+    commit_dpll();
+    write_ctrl(CTRL_REALIGN);
+    plan_advance(symbol1_expected(300));
+    align_next(1'b0, 12, 300);
+    wait_aligned_symbols(2);
+  endtask
+
   // watchdog
   initial begin
     realtime limit;
@@ -3250,6 +3918,9 @@
     ctrl_enable = 1'b0;
     symbols_started = 0;
     symbols_done = 0;
+    align_advance = 0;
+    align_advance_other = -1;
+    output_on = 1'b0;
     synth_follow = 1'b0;
     scan_clock_run = 1'b0;
     rst_core_n = 1'b0;
@@ -3417,5 +4088,50 @@
       end_run();
     end
   end
+
+  initial begin
+    wait (run_selected);
+    if (test_name == "advance" && part_name == "shift") begin
+      run_known = 1'b1;
+      test_advance_shift();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (run_selected);
+    if (test_name == "advance" && part_name == "period") begin
+      run_known = 1'b1;
+      test_advance_period();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (run_selected);
+    if (test_name == "advance" && part_name == "commit") begin
+      run_known = 1'b1;
+      test_advance_commit();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (run_selected);
+    if (test_name == "advance" && part_name == "realign") begin
+      run_known = 1'b1;
+      test_advance_realign();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (run_selected);
+    if (test_name == "advance" && part_name == "resets") begin
+      run_known = 1'b1;
+      test_advance_resets();
+      end_run();
+    end
+  end
 
 endmodule
