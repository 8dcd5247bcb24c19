// Self-checking top-level testbench of prs_tx
module prs_tx_tb;

  // register map
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h008;
  localparam logic [11:0] REG_UNDERRUN_COUNT   = 12'h00C;
  localparam logic [11:0] REG_SATURATION_COUNT = 12'h010;
  localparam logic [11:0] REG_PPS_SPURIOUS     = 12'h014;
  localparam logic [11:0] REG_TIME             = 12'h018;
  localparam logic [11:0] REG_FEED_MAX         = 12'h01C;
  localparam logic [11:0] REG_DPLL_KP          = 12'h040;
  localparam logic [11:0] REG_DPLL_KI          = 12'h044;
  localparam logic [11:0] REG_DPLL_SHIFT       = 12'h048;
  localparam logic [11:0] REG_DPLL_AVG_SHIFT   = 12'h04C;
  localparam logic [11:0] REG_FCW_NOM          = 12'h050;
  localparam logic [11:0] REG_PPS_PERIOD       = 12'h054;
  localparam logic [11:0] REG_PPS_LAT          = 12'h058;
  localparam logic [11:0] REG_TX_ADVANCE       = 12'h05C;
  localparam logic [11:0] REG_PHASE_ERROR      = 12'h060;
  localparam logic [11:0] REG_FCW              = 12'h064;
  localparam logic [11:0] REG_FCW_AVG          = 12'h068;
  localparam logic [11:0] REG_LAYER            = 12'h100;

  localparam logic [31:0] CTRL_ENABLE      = 32'h1;
  localparam logic [31:0] CTRL_REALIGN     = 32'h2;
  localparam logic [31:0] CTRL_COMMIT      = 32'h4;
  localparam logic [31:0] CTRL_DPLL_COMMIT = 32'h8;

  localparam int STATUS_LOCKED         = 0;
  localparam int STATUS_HOLDOVER       = 1;
  localparam int STATUS_ALIGNED        = 2;
  localparam int STATUS_COMMIT_PENDING = 3;
  localparam int STATUS_DPLL_PENDING   = 4;
  localparam int STATUS_UNDERRUN       = 8;
  localparam int STATUS_SATURATION     = 9;
  localparam int STATUS_CONFIG_ERROR   = 10;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // expected-stream file layout, as model/gen_cases.py writes it
  localparam logic [31:0] CASE_MAGIC = 32'h50525343;
  localparam int SATURATION_BASE = 8;
  localparam int SET_BASE        = 16;
  localparam int DESCRIPTOR_BASE = 192;
  localparam int DATA_BASE       = 1024;
  localparam int BLOCK_WORDS     = 2048;
  localparam int CASE_WORDS      = DATA_BASE + 32 * BLOCK_WORDS;

  // air interface and latencies
  localparam int SYMBOL_CYCLES  = 2192;
  localparam int SYMBOL0_CYCLES = 2224;
  localparam int TX_LAT         = 3;
  localparam int PPS_LAT        = 4;
  localparam int TX_SYM_AFTER_PPS_MIN = SYMBOL0_CYCLES - PPS_LAT + TX_LAT + 3;
  localparam int TX_SYM_AFTER_PPS_MAX = SYMBOL0_CYCLES - PPS_LAT + TX_LAT + 4;

  // synthesizer and DPLL settings
  localparam int FCW_CENTER   = 24'h800000;
  localparam int DATA_PERIOD  = 4000;
  localparam int LOOP_PERIOD  = 6410;
  localparam int LOOP_KP      = 246;
  localparam int LOOP_KI      = 82;
  localparam int LOOP_SHIFT   = 8;
  localparam int LOOP_AVERAGE = 2;
  localparam int SYNTH_ERROR  = 13;
  localparam realtime SMP_HALF_PS = 8138.0;

  localparam int PLAN_ZERO = -1;
  localparam int PLAN_ANY  = -2;
  localparam int PLAN_NONE = -3;

  // ports
  logic        clk_core;
  logic        clk_smp;
  logic        clk_cfg;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_cfg_n;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        ptp_pps;
  logic [47:0] ptp_tod;
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic [1:0]  tx_layer;
  logic        tx_sym;
  logic [23:0] syn_fcw;
  logic        syn_fcw_stb;
  logic        scan_en;
  logic        scan_mode;
  // The 512x32 SRAM model reports a CP port selected while this is 1 (see its file).
  always @(scan_mode) sram_scan_probe::scan_mode = scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  prs_tx dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .ptp_pps       (ptp_pps),
    .ptp_tod       (ptp_tod),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_layer      (tx_layer),
    .tx_sym        (tx_sym),
    .syn_fcw       (syn_fcw),
    .syn_fcw_stb   (syn_fcw_stb),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run selection
  bit      run_selected;
  bit      run_known;
  string   test_name;
  string   part_name;
  int      seed;
  realtime core_period;

  // errors and verdict
  int    error_count;
  string first_error;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 40) begin
      $display("ERROR at %0t ns: %s", $time, message);
    end
  endfunction

  initial begin
    wait (error_count >= 40);
    finish_bench();
  end

  task automatic finish_bench();
    string name;
    name = (part_name == "") ? test_name : {test_name, ",part=", part_name};
    $display("run test=%s ended at %0t ns: %0d symbols checked, %0d sent as zeros for an underrun, %0d from the other set, %0d errors",
             name, $time, symbols_done, zero_symbols, alternative_symbols, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  // clk_core and clk_cfg from one process, edge aligned
  bit core_clock_run;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    core_clock_run = 1'b1;
    core_period = 12.82;
    void'($value$plusargs("period_ns=%f", core_period));
    #3.0;
    forever begin
      if (!core_clock_run && !clk_cfg) begin
        wait (core_clock_run);
      end
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // clk_smp from the synthesizer model
  // The synthesizer loads syn_fcw on each strobe. Its frequency is
  // f = 61.44 MHz x (1 + GAIN x (word - FCW_CENTER + synth_error)), GAIN = 2^-13 per LSB,
  // so a word of FCW_CENTER - synth_error gives the exact 16.276 ns.
  bit  smp_clock_run;
  bit  synth_follow;
  int  synth_word;
  real synth_error;
  real smp_fraction_ps;

  initial begin
    int  step_ps;
    real half_ps;
    clk_smp = 1'b0;
    smp_clock_run = 1'b1;
    synth_word = FCW_CENTER;
    synth_error = 0.0;
    smp_fraction_ps = 0.0;
    #1.003;
    forever begin
      if (!smp_clock_run && !clk_smp) begin
        wait (smp_clock_run);
      end
      clk_smp = ~clk_smp;
      if (synth_follow && (synth_word != FCW_CENTER || synth_error != 0.0)) begin
        half_ps = SMP_HALF_PS / (1.0 + (2.0 ** -13) * (real'(synth_word - FCW_CENTER) + synth_error));
        // The synthesizer tunes over +-10% at most; a word beyond that stops the run.
        if (half_ps < 0.9 * SMP_HALF_PS || half_ps > 1.1 * SMP_HALF_PS) begin
          fail($sformatf("syn_fcw %0d is outside the synthesizer's tuning range", synth_word));
          half_ps = SMP_HALF_PS;
        end
      end else begin
        half_ps = SMP_HALF_PS;
      end
      smp_fraction_ps += half_ps;
      step_ps = int'($floor(smp_fraction_ps));
      smp_fraction_ps -= real'(step_ps);
      #(real'(step_ps) * 0.001);
    end
  end

  // scan_clk
  bit scan_clock_run;

  initial begin
    scan_clk = 1'b0;
    forever begin
      if (!scan_clock_run) begin
        wait (scan_clock_run);
      end
      #25.0;
      scan_clk = 1'b1;
      #25.0;
      scan_clk = 1'b0;
    end
  end

  // A start from random flops can hold a reset synchroniser at 0 from time zero, which gives the
  // flops behind it no reset edge, so the reset rules are judged from start_bench's second assertion on.
  bit resets_acted;

  // cycle counts and the control-word monitor
  longint      smp_cycles;
  longint      cfg_cycles;
  int          strobe_count;
  logic [23:0] strobe_value;
  longint      strobe_cycle;
  logic [23:0] fcw_previous;
  bit          strobe_logging;
  longint      logged_strobe_cycle [$];
  logic [23:0] logged_strobe_value [$];

  always @(posedge clk_cfg) begin
    cfg_cycles++;
  end

  always @(posedge clk_smp) begin
    smp_cycles++;
    if (!scan_mode) begin
      if (!rst_smp_n) begin
        if (resets_acted && syn_fcw !== 24'd0) begin
          fail($sformatf("syn_fcw is %0d during rst_smp_n", syn_fcw));
        end
      end else if (syn_fcw_stb) begin
        strobe_count++;
        strobe_value = syn_fcw;
        strobe_cycle = smp_cycles;
        synth_word = syn_fcw;
        if (strobe_logging) begin
          logged_strobe_cycle.push_back(smp_cycles);
          logged_strobe_value.push_back(syn_fcw);
        end
      end else if (syn_fcw !== fcw_previous) begin
        fail($sformatf("syn_fcw changed from %0d to %0d without a strobe", fcw_previous, syn_fcw));
      end
      fcw_previous = syn_fcw;
    end
  end

  // no strobe in test modes
  always @(posedge scan_mode or posedge syn_fcw_stb) begin
    #0.001;
    if (scan_mode && syn_fcw_stb) begin
      fail("syn_fcw_stb high while scan_mode is 1");
    end
  end

  always @(negedge scan_clk) begin
    if (scan_mode && syn_fcw_stb) begin
      fail("syn_fcw_stb high at a scan_clk edge while scan_mode is 1");
    end
  end

  always @(negedge clk_cfg) begin
    if (!scan_mode && scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %h while scan_mode is 0", scan_out));
    end
  end

  // AXI response rules
  logic        bvalid_held;
  logic [1:0]  bresp_held;
  logic        rvalid_held;
  logic [31:0] rdata_held;
  logic [1:0]  rresp_held;

  always @(posedge clk_cfg) begin
    if (!scan_mode) begin
      if (!rst_cfg_n) begin
        if (resets_acted && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
          fail("AXI ready or valid high while rst_cfg_n is asserted");
        end
      end else begin
        if (s_axi_awready !== s_axi_wready) begin
          fail("s_axi_awready and s_axi_wready differ");
        end
        if ((s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) || (s_axi_arready && !s_axi_arvalid)) begin
          fail("AXI ready without a valid request");
        end
        if (bvalid_held && (!s_axi_bvalid || s_axi_bresp !== bresp_held)) begin
          fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
        end
        if (rvalid_held && (!s_axi_rvalid || s_axi_rdata !== rdata_held || s_axi_rresp !== rresp_held)) begin
          fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before s_axi_rready");
        end
      end
      bvalid_held = rst_cfg_n && s_axi_bvalid && !s_axi_bready;
      bresp_held = s_axi_bresp;
      rvalid_held = rst_cfg_n && s_axi_rvalid && !s_axi_rready;
      rdata_held = s_axi_rdata;
      rresp_held = s_axi_rresp;
    end
  end

  // AXI outputs while no request is presented
  bit          axi_watch;
  logic [31:0] watch_rdata;
  logic [1:0]  watch_rresp;
  logic [1:0]  watch_bresp;

  always @(posedge clk_cfg) begin
    if (axi_watch && !scan_mode
        && !(s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || s_axi_bready || s_axi_rready)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI ready or valid high while no request is presented");
      end
      if (s_axi_rdata !== watch_rdata || s_axi_rresp !== watch_rresp || s_axi_bresp !== watch_bresp) begin
        fail($sformatf("AXI outputs changed while no request is presented: rdata %h to %h, rresp %b to %b, bresp %b to %b",
                       watch_rdata, s_axi_rdata, watch_rresp, s_axi_rresp, watch_bresp, s_axi_bresp));
      end
    end
    watch_rdata = s_axi_rdata;
    watch_rresp = s_axi_rresp;
    watch_bresp = s_axi_bresp;
  end

  // expected streams
  logic [31:0] case_memory [0:CASE_WORDS-1];
  logic [47:0] case_tod;
  int          case_sfn;

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int word = 0; word < DATA_BASE; word++) begin
      case_memory[word] = 32'd0;
    end
    $readmemh(path, case_memory);
    if (case_memory[0] !== CASE_MAGIC) begin
      fail($sformatf("%s is missing or not a case file", path));
      finish_bench();
    end
    case_tod = {case_memory[4][15:0], case_memory[3]};
    case_sfn = case_memory[5];
  endtask

  function automatic logic [31:0] set_register(int set_index, int layer, int field);
    return case_memory[SET_BASE + 20 * set_index + 5 * layer + field];
  endfunction

  // saturations of every build made with a set, and of the checked symbols first to last of a slot
  function automatic int set_saturations(int set_index);
    return int'(case_memory[SATURATION_BASE + set_index]);
  endfunction

  function automatic int block_saturations(int set_index, int slot, int first, int last);
    int total;
    logic [31:0] key;
    total = 0;
    for (int block = 0; block < int'(case_memory[2]); block++) begin
      key = case_memory[DESCRIPTOR_BASE + 4 * block];
      if (int'(key[31:16]) == set_index && int'(key[15:8]) == slot && int'(key[7:0]) >= first
          && int'(key[7:0]) <= last) begin
        total += int'(case_memory[DESCRIPTOR_BASE + 4 * block + 3]);
      end
    end
    return total;
  endfunction

  // data offset of a block, -1 for an all-zero block
  function automatic int block_offset(int set_index, int slot, int symbol);
    logic [31:0] key;
    key = (set_index << 16) | (slot << 8) | symbol;
    for (int block = 0; block < int'(case_memory[2]); block++) begin
      if (case_memory[DESCRIPTOR_BASE + 4 * block] == key) begin
        if (case_memory[DESCRIPTOR_BASE + 4 * block + 1][0]) begin
          return -1;
        end
        return DATA_BASE + BLOCK_WORDS * int'(case_memory[DESCRIPTOR_BASE + 4 * block + 2]);
      end
    end
    vector_missing = 1'b1;
    return -1;
  endfunction

  // symbol plan: set index, PLAN_ZERO or PLAN_ANY for each slot and symbol
  int plan_primary [20][14];
  int plan_alternative [20][14];
  bit plan_underrun_ok [20][14];

  function automatic void plan_fill(int set_index, int alternative, bit underrun_ok);
    for (int slot = 0; slot < 20; slot++) begin
      for (int symbol = 0; symbol < 14; symbol++) begin
        plan_primary[slot][symbol] = set_index;
        plan_alternative[slot][symbol] = alternative;
        plan_underrun_ok[slot][symbol] = underrun_ok;
      end
    end
  endfunction

  function automatic void plan_slot(int slot, int set_index);
    for (int symbol = 0; symbol < 14; symbol++) begin
      plan_primary[slot][symbol] = set_index;
    end
  endfunction

  // scoreboard on the sample bus, sampled mid-cycle
  typedef enum int {CHECK_OFF, CHECK_IDLE, CHECK_ALIGN, CHECK_RUN} check_state_t;

  check_state_t check_state;
  longint pps_pin_cycle;
  bit     align_from_idle;
  int     align_early_window;
  bit     run_may_stop;
  int     run_slot;
  int     run_symbol;
  int     run_cycle;
  int     run_period;
  int     run_cp;
  longint symbol_start_cycle;
  int     primary_offset;
  int     alternative_offset;
  bit     primary_any;
  bit     alternative_used;
  bit     underrun_ok;
  bit     match_primary;
  bit     match_alternative;
  bit     all_zero;
  string  first_mismatch;
  int     symbols_started;
  int     symbols_done;
  int     last_outcome;
  int     zero_symbols;
  int     alternative_symbols;
  int     done_slot;
  int     done_symbol;
  bit     vector_missing;

  // The first tx_sym after an aligning PPS comes TX_ADVANCE cycles early. Where the alignment may
  // use either of two values, both are given, and the scoreboard notes which one it saw.
  int     align_advance;
  int     align_advance_other;
  int     align_advance_used;
  longint align_tx_sym_cycle;
  int     align_symbols_done;
  int     align_symbols_started;
  bit     symbol1_zero;

  localparam int OUTCOME_PRIMARY     = 0;
  localparam int OUTCOME_ALTERNATIVE = 1;
  localparam int OUTCOME_ZERO        = 2;
  localparam int OUTCOME_BAD         = 3;

  function automatic void start_symbol(int slot, int symbol);
    int primary;
    int alternative;
    run_slot = slot;
    run_symbol = symbol;
    run_cycle = 0;
    run_cp = (symbol == 0) ? 44 : 36;
    run_period = (symbol == 0) ? SYMBOL0_CYCLES : SYMBOL_CYCLES;
    symbol_start_cycle = smp_cycles;
    primary = plan_primary[slot][symbol];
    alternative = plan_alternative[slot][symbol];
    primary_any = (primary == PLAN_ANY);
    primary_offset = (primary >= 0) ? block_offset(primary, slot, symbol) : -1;
    alternative_used = (alternative >= 0 || alternative == PLAN_ZERO);
    alternative_offset = (alternative >= 0) ? block_offset(alternative, slot, symbol) : -1;
    underrun_ok = plan_underrun_ok[slot][symbol];
    vector_missing = 1'b0;
    primary_offset = (primary >= 0) ? block_offset(primary, slot, symbol) : -1;
    alternative_offset = (alternative >= 0) ? block_offset(alternative, slot, symbol) : -1;
    match_primary = 1'b1;
    match_alternative = 1'b1;
    all_zero = 1'b1;
    first_mismatch = "";
    symbols_started++;
  endfunction

  function automatic void finish_symbol();
    if (vector_missing && !primary_any) begin
      fail($sformatf("no expected stream for slot %0d symbol %0d", run_slot, run_symbol));
    end
    if (primary_any || match_primary) begin
      last_outcome = OUTCOME_PRIMARY;
    end else if (alternative_used && match_alternative) begin
      last_outcome = OUTCOME_ALTERNATIVE;
      alternative_symbols++;
    end else if (underrun_ok && all_zero) begin
      last_outcome = OUTCOME_ZERO;
      zero_symbols++;
    end else begin
      last_outcome = OUTCOME_BAD;
      fail($sformatf("slot %0d symbol %0d (started at cycle %0d): %s", run_slot, run_symbol,
                     symbol_start_cycle, first_mismatch));
    end
    if (run_slot == 0 && run_symbol == 1) begin
      symbol1_zero = all_zero;
    end
    done_slot = run_slot;
    done_symbol = run_symbol;
    symbols_done++;
  endfunction

  function automatic logic [23:0] expected_word(int offset, int layer, int word);
    if (offset < 0) begin
      return 24'd0;
    end
    return case_memory[offset + 512 * layer + word][23:0];
  endfunction

  function automatic void check_sample();
    int layer;
    int word;
    logic [23:0] sample;
    logic [23:0] expected;
    layer = run_cycle % 4;
    word = (512 - run_cp + run_cycle / 4) % 512;
    sample = {tx_q, tx_i};
    if (tx_layer !== 2'(layer)) begin
      fail($sformatf("tx_layer %0d at cycle %0d of slot %0d symbol %0d, expected %0d", tx_layer, run_cycle,
                     run_slot, run_symbol, layer));
    end
    if (tx_sym !== (run_cycle == 0)) begin
      fail($sformatf("tx_sym %0d at cycle %0d of slot %0d symbol %0d", tx_sym, run_cycle, run_slot, run_symbol));
    end
    if (sample !== 24'd0) begin
      all_zero = 1'b0;
    end
    expected = expected_word(primary_offset, layer, word);
    if (sample !== expected) begin
      if (match_primary) begin
        first_mismatch = $sformatf("cycle %0d layer %0d word %0d: expected I %0d Q %0d, got I %0d Q %0d",
                                   run_cycle, layer, word, $signed(expected[11:0]), $signed(expected[23:12]),
                                   $signed(tx_i), $signed(tx_q));
      end
      match_primary = 1'b0;
    end
    if (alternative_used && sample !== expected_word(alternative_offset, layer, word)) begin
      match_alternative = 1'b0;
    end
    run_cycle++;
    if (run_cycle == run_period) begin
      finish_symbol();
    end
  endfunction

  function automatic bit output_idle();
    return tx_i == 12'd0 && tx_q == 12'd0 && tx_layer == 2'd0 && !tx_sym;
  endfunction

  always @(negedge clk_smp) begin
    longint since;
    if (!scan_mode) begin
      case (check_state)
        CHECK_IDLE: begin
          if (!output_idle()) begin
            fail($sformatf("sample bus not idle while unaligned: I %0d Q %0d layer %0d sym %0d", $signed(tx_i),
                           $signed(tx_q), tx_layer, tx_sym));
            check_state = CHECK_OFF;
          end
        end

        CHECK_ALIGN: begin
          since = smp_cycles - pps_pin_cycle;
          if (tx_sym && since >= align_early_window) begin
            if (since >= TX_SYM_AFTER_PPS_MIN - align_advance && since <= TX_SYM_AFTER_PPS_MAX - align_advance) begin
              align_advance_used = align_advance;
            end else if (align_advance_other >= 0 && since >= TX_SYM_AFTER_PPS_MIN - align_advance_other
                         && since <= TX_SYM_AFTER_PPS_MAX - align_advance_other) begin
              align_advance_used = align_advance_other;
            end else if (align_advance_other >= 0) begin
              fail($sformatf("first tx_sym %0d cycles after the PPS pin, expected %0d or %0d for an advance of %0d, or %0d or %0d for %0d",
                             since, TX_SYM_AFTER_PPS_MIN - align_advance, TX_SYM_AFTER_PPS_MAX - align_advance,
                             align_advance, TX_SYM_AFTER_PPS_MIN - align_advance_other,
                             TX_SYM_AFTER_PPS_MAX - align_advance_other, align_advance_other));
            end else begin
              fail($sformatf("first tx_sym %0d cycles after the PPS pin, expected %0d or %0d", since,
                             TX_SYM_AFTER_PPS_MIN - align_advance, TX_SYM_AFTER_PPS_MAX - align_advance));
            end
            align_tx_sym_cycle = smp_cycles;
            check_state = CHECK_RUN;
            start_symbol(0, 1);
            check_sample();
          end else if (align_from_idle && (tx_i != 12'd0 || tx_q != 12'd0)) begin
            fail($sformatf("sample I %0d Q %0d before the first symbol after alignment", $signed(tx_i),
                           $signed(tx_q)));
            align_from_idle = 1'b0;
          end else if (since > TX_SYM_AFTER_PPS_MAX + 2 - align_advance
                       && (align_advance_other < 0 || since > TX_SYM_AFTER_PPS_MAX + 2 - align_advance_other)) begin
            fail($sformatf("no tx_sym within %0d cycles of the aligning PPS", since));
            check_state = CHECK_OFF;
          end
        end

        CHECK_RUN: begin
          if (run_may_stop && output_idle() && run_cycle < run_period && (tx_layer !== 2'(run_cycle % 4))) begin
            check_state = CHECK_IDLE;
          end else if (run_cycle == run_period) begin
            if (!tx_sym) begin
              if (run_may_stop && output_idle()) begin
                check_state = CHECK_IDLE;
              end else begin
                fail($sformatf("no tx_sym after slot %0d symbol %0d", run_slot, run_symbol));
                check_state = CHECK_OFF;
              end
            end else if (run_symbol == 13) begin
              start_symbol((run_slot + 1) % 20, 0);
              check_sample();
            end else begin
              start_symbol(run_slot, run_symbol + 1);
              check_sample();
            end
          end else begin
            check_sample();
          end
        end

        default: begin
        end
      endcase
    end
  end

  // AXI master
  bit ctrl_enable;

  task automatic axi_idle();
    s_axi_awaddr = 12'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // The bench samples DUT outputs at a clock edge and drives its inputs one nanosecond after it.
  // Nonblocking assignments in initial processes run as blocking ones in this simulator, so
  // driving on the edge itself would race with the registers that sample there.
  task automatic settle();
    #1.0;
  endtask

  // AXI master: one process serves the requests of the test, so the transfer code is built once.
  // A transfer cut by rst_cfg_n returns done = 0.
  int          requests_posted;
  int          requests_served;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [1:0]  request_response;
  bit          request_done;

  task automatic serve_write();
    int cycles;
    request_done = 1'b0;
    request_response = 2'b11;
    @(posedge clk_cfg);
    settle();
    s_axi_awaddr = request_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = request_data;
    s_axi_wstrb = request_strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        settle();
        axi_idle();
        return;
      end
      if (s_axi_awready && s_axi_wready) begin
        break;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("write to %h not accepted", request_address));
        settle();
        axi_idle();
        return;
      end
    end
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge clk_cfg);
    if (!rst_cfg_n) begin
      settle();
      axi_idle();
      return;
    end
    if (!s_axi_bvalid) begin
      fail($sformatf("no write response in the cycle after the write to %h", request_address));
      cycles = 0;
      while (!s_axi_bvalid && cycles < 50) begin
        @(posedge clk_cfg);
        cycles++;
      end
    end
    request_response = s_axi_bresp;
    request_done = s_axi_bvalid;
    settle();
    s_axi_bready = 1'b0;
  endtask

  task automatic serve_read();
    int cycles;
    request_done = 1'b0;
    request_response = 2'b11;
    request_data = 32'd0;
    @(posedge clk_cfg);
    settle();
    s_axi_araddr = request_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        settle();
        axi_idle();
        return;
      end
      if (s_axi_arready) begin
        break;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("read of %h not accepted", request_address));
        settle();
        axi_idle();
        return;
      end
    end
    settle();
    s_axi_arvalid = 1'b0;
    @(posedge clk_cfg);
    if (!rst_cfg_n) begin
      settle();
      axi_idle();
      return;
    end
    if (!s_axi_rvalid) begin
      fail($sformatf("no read data in the cycle after the read of %h", request_address));
      cycles = 0;
      while (!s_axi_rvalid && cycles < 50) begin
        @(posedge clk_cfg);
        cycles++;
      end
    end
    request_data = s_axi_rdata;
    request_response = s_axi_rresp;
    request_done = s_axi_rvalid;
    settle();
    s_axi_rready = 1'b0;
  endtask

  initial begin
    requests_posted = 0;
    requests_served = 0;
    forever begin
      wait (requests_posted != requests_served);
      if (request_write) begin
        serve_write();
      end else begin
        serve_read();
      end
      requests_served++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    requests_posted++;
    wait (requests_served == requests_posted);
    response = request_response;
    done = request_done;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    request_write = 1'b0;
    request_address = address;
    requests_posted++;
    wait (requests_served == requests_posted);
    data = request_data;
    response = request_response;
    done = request_done;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
    if (done && response !== expected) begin
      fail($sformatf("write %h to %h with strobes %b: response %b, expected %b", data, address, strobe, response,
                     expected));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_expect(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (done && response !== expected) begin
      fail($sformatf("read of %h: response %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    read_expect(address, data, OKAY);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic write_ctrl(input logic [31:0] bits);
    write_register(REG_CTRL, bits | (ctrl_enable ? CTRL_ENABLE : 32'd0));
  endtask

  task automatic set_enable(input bit enable);
    ctrl_enable = enable;
    write_ctrl(32'd0);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic wait_write_accept();
    do begin
      @(posedge clk_cfg);
    end while (!(s_axi_awready && s_axi_wready));
  endtask

  task automatic wait_write_response();
    do begin
      @(posedge clk_cfg);
    end while (!s_axi_bvalid);
  endtask

  task automatic wait_read_accept();
    do begin
      @(posedge clk_cfg);
    end while (!s_axi_arready);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int reads, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < reads; attempt++) begin
      read_status(status);
      if (status[bit_index] == value) begin
        return;
      end
      repeat (4) @(posedge clk_cfg);
    end
    fail($sformatf("%s: STATUS bit %0d did not become %0d", what, bit_index, value));
  endtask

  task automatic check_status_bit(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value) begin
      fail($sformatf("%s: STATUS bit %0d is %0d, expected %0d (STATUS %h)", what, bit_index, status[bit_index],
                     value, status));
    end
  endtask

  // waits
  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
    settle();
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    settle();
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (smp_cycles < cycle) begin
      @(posedge clk_smp);
    end
    settle();
  endtask

  task automatic give_up_if_stopped(input string what);
    if (check_state == CHECK_OFF) begin
      fail($sformatf("scoreboard stopped while waiting for %s", what));
      finish_bench();
    end
  endtask

  task automatic wait_symbols(input int count);
    int target;
    target = symbols_started + count;
    wait (symbols_started >= target || check_state == CHECK_OFF);
    give_up_if_stopped("symbols");
  endtask

  task automatic wait_symbol_done(input int slot, input int symbol);
    int start;
    start = symbols_done;
    wait ((symbols_done > start && done_slot == slot && done_symbol == symbol) || check_state == CHECK_OFF);
    give_up_if_stopped($sformatf("slot %0d symbol %0d", slot, symbol));
  endtask

  task automatic wait_aligned();
    wait (check_state == CHECK_RUN || check_state == CHECK_OFF);
    give_up_if_stopped("alignment");
  endtask

  task automatic wait_idle();
    wait (check_state == CHECK_IDLE || check_state == CHECK_OFF);
    give_up_if_stopped("the end of traffic");
  endtask

  // clear ENABLE and let the scoreboard follow the bus to idle
  task automatic stop_traffic();
    run_may_stop = 1'b1;
    set_enable(1'b0);
    if (check_state == CHECK_RUN) begin
      wait_idle();
    end else begin
      wait_smp(20);
      check_state = CHECK_IDLE;
    end
  endtask

  function automatic longint next_boundary();
    return symbol_start_cycle - TX_LAT + run_period;
  endfunction

  // resets at their minimum length, asserted and released after a clock edge
  task automatic pulse_rst_core(input int cycles);
    rst_core_n = 1'b0;
    wait_smp(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_rst_smp(input int cycles);
    rst_smp_n = 1'b0;
    wait_smp(cycles);
    rst_smp_n = 1'b1;
  endtask

  task automatic pulse_rst_cfg(input int cycles);
    @(posedge clk_cfg);
    settle();
    rst_cfg_n = 1'b0;
    axi_idle();
    wait_cfg(cycles);
    rst_cfg_n = 1'b1;
  endtask

  // PPS, driven on clk_core
  longint last_pps_cycle;
  int     pps_spacing;

  task automatic pps_pulse(input int high_cycles);
    longint earliest;
    earliest = last_pps_cycle + pps_spacing;
    wait_until_cycle(earliest);
    @(posedge clk_core);
    settle();
    ptp_pps = 1'b1;
    last_pps_cycle = smp_cycles;
    if (high_cycles > 0) begin
      fork
        begin
          repeat (high_cycles) @(posedge clk_core);
          settle();
          ptp_pps = 1'b0;
        end
      join_none
    end
  endtask

  task automatic pps_at_time(input realtime when, input int high_cycles);
    if (when > $realtime) begin
      #(when - $realtime);
    end
    @(posedge clk_core);
    settle();
    ptp_pps = 1'b1;
    last_pps_cycle = smp_cycles;
    fork
      begin
        repeat (high_cycles) @(posedge clk_core);
        settle();
        ptp_pps = 1'b0;
      end
    join_none
  endtask

  task automatic align(input bit from_idle, input int early_window);
    pps_pulse(100);
    enter_align(from_idle, early_window, 0, -1);
  endtask

  // strobes
  // In the data runs only the aligning PPS arrives, so the DPLL declares a loss of reference
  // 1.5 PPS_PERIOD later and sends one more strobe, which a window may include.
  function automatic int loss_strobes(longint from, longint to);
    longint due;
    due = last_pps_cycle + (3 * longint'(dpll_period)) / 2;
    return (due >= from - 40 && due <= to + 40) ? 1 : 0;
  endfunction

  task automatic expect_strobes(input int count_before, input int count, input logic [23:0] value,
                                input int window, input string what);
    longint start;
    int extra;
    start = smp_cycles;
    wait_smp(window);
    extra = loss_strobes(start - window - 400, smp_cycles);
    if (strobe_count - count_before < count || strobe_count - count_before > count + extra) begin
      fail($sformatf("%s: %0d strobes, expected %0d", what, strobe_count - count_before, count));
    end else if (count > 0 && strobe_value !== value) begin
      fail($sformatf("%s: strobe with %0d, expected %0d", what, strobe_value, value));
    end
  endtask

  // configuration helpers
  int dpll_kp;
  int dpll_ki;
  int dpll_shift;
  int dpll_average;
  int dpll_nominal;
  int dpll_period;

  task automatic write_dpll(input int kp, input int ki, input int shift, input int average, input int nominal,
                            input int period);
    dpll_kp = kp;
    dpll_ki = ki;
    dpll_shift = shift;
    dpll_average = average;
    dpll_nominal = nominal;
    dpll_period = period;
    write_register(REG_DPLL_KP, kp);
    write_register(REG_DPLL_KI, ki);
    write_register(REG_DPLL_SHIFT, shift);
    write_register(REG_DPLL_AVG_SHIFT, average);
    write_register(REG_FCW_NOM, nominal);
    write_register(REG_PPS_PERIOD, period);
    write_register(REG_PPS_LAT, PPS_LAT);
  endtask

  task automatic commit_dpll();
    write_ctrl(CTRL_DPLL_COMMIT);
    wait_status(STATUS_DPLL_PENDING, 1'b0, 40, "DPLL commit");
  endtask

  task automatic stage_set(input int set_index);
    for (int layer = 0; layer < 4; layer++) begin
      for (int field = 0; field < 5; field++) begin
        write_register(REG_LAYER + 12'(32 * layer + 4 * field), set_register(set_index, layer, field));
      end
    end
  endtask

  task automatic commit_at_once(input string what);
    write_ctrl(CTRL_COMMIT);
    wait_status(STATUS_COMMIT_PENDING, 1'b0, 20, what);
    check_status_bit(STATUS_CONFIG_ERROR, 1'b0, what);
  endtask

  // bench start: every reset asserted, then released
  task automatic start_bench();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    ptp_pps = 1'b0;
    ptp_tod = case_tod;
    axi_idle();
    wait_smp(20);

    // Two-state simulation starts the synchronisers at 0, so their outputs never
    // fall. Release them once and assert again, so that every flop sees the edge.
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    wait_cfg(4);
    rst_cfg_n = 1'b0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    wait_cfg(2);
    resets_acted = 1'b1;
    wait_cfg(6);

    @(posedge clk_cfg);
    settle();
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    settle();
    rst_core_n = 1'b1;
    @(posedge clk_smp);
    settle();
    rst_smp_n = 1'b1;
    wait_smp(10);
    check_state = CHECK_IDLE;
    check_register(REG_ID, 32'h50525401, "ID");
  endtask

  // The IFFT's clock gate holds both delay lines still while no build runs. The 256x32 model
  // counts the clock edges at its pins, so the count must not move over such a stretch.
  task automatic check_delay_lines_idle(input longint edges, input string what);
    if (sram_clock_probe::edges != edges) begin
      fail($sformatf("%s: the IFFT delay lines took %0d clock edges while no build ran", what,
                     sram_clock_probe::edges - edges));
    end
  endtask

  // data runs: fixed clk_smp, short PPS_PERIOD, zero gains
  task automatic start_data_run(input int set_index);
    longint edges;
    start_bench();
    edges = sram_clock_probe::edges;
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    commit_dpll();
    stage_set(set_index);
    commit_at_once("first commit");
    check_delay_lines_idle(edges, "before the first request");
    set_enable(1'b1);
  endtask

  task automatic check_underruns(input int expected, input string what);
    logic [31:0] count;
    wait_cfg(30);
    read_register(REG_UNDERRUN_COUNT, count);
    if (count !== expected) begin
      fail($sformatf("%s: UNDERRUN_COUNT %0d, expected %0d", what, count, expected));
    end
  endtask

  // workload: comb 2 on four layers through a slot boundary, a commit while aligned
  task automatic test_workload();
    logic [31:0] value;
    load_case("workload");
    start_data_run(0);
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    plan_slot(0, 0);
    plan_slot(1, 1);
    align(1'b1, 0);
    wait_symbol_done(0, 1);
    $display("FIGURE traffic_start_ns %0d", $time);

    // second set while aligned, copied at the request for symbol 0 of slot 1
    stage_set(1);
    write_ctrl(CTRL_COMMIT);
    check_status_bit(STATUS_COMMIT_PENDING, 1'b1, "commit while aligned");
    wait_symbol_done(1, 2);
    $display("FIGURE traffic_end_ns %0d", $time);
    check_status_bit(STATUS_COMMIT_PENDING, 1'b0, "commit copied at slot 1");

    read_register(REG_FEED_MAX, value);
    $display("FIGURE feed_cycles %0d", value);
    if (value != 2048) begin
      fail($sformatf("FEED_MAX %0d: the 2,048 bins of a build did not stream without a gap", value));
    end
    read_status(value);
    if (value[STATUS_UNDERRUN] || value[STATUS_SATURATION] || value[STATUS_CONFIG_ERROR]) begin
      fail($sformatf("STATUS %h after the workload: underrun, saturation or configuration error", value));
    end
    if (!value[STATUS_ALIGNED]) begin
      fail("STATUS.ALIGNED low during traffic");
    end
    check_underruns(0, "workload");
    check_register(REG_SATURATION_COUNT, 0, "SATURATION_COUNT");
    read_register(REG_TIME, value);
    if (value[9:0] != 10'(case_sfn) || value[20:16] != 5'd1 || value[27:24] > 4'd3) begin
      fail($sformatf("TIME %h, expected SFN %0d in slot 1 symbol 2 or 3", value, case_sfn));
    end
  endtask

  // mixed configurations: combs 4, 6 and 12, offsets, muting, a disabled layer, then full-scale symbols
  task automatic test_mixed();
    int saturations;
    longint edges;
    load_case("mixed");
    start_data_run(0);
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    plan_slot(0, 0);
    plan_slot(1, 1);
    align(1'b1, 0);
    wait_symbol_done(0, 2);
    stage_set(1);
    write_ctrl(CTRL_COMMIT);
    check_status_bit(STATUS_CONFIG_ERROR, 1'b0, "mixed set");
    wait_symbol_done(1, 2);
    check_underruns(0, "mixed");

    // The last build requested before ENABLE falls still runs, so wait for it before reading the count.
    stop_traffic();
    wait_smp(3000);
    edges = sram_clock_probe::edges;
    saturations = set_saturations(0) + set_saturations(1);
    check_saturations(saturations, saturations, "mixed sets");
    check_delay_lines_idle(edges, "after the last build");

    // full-scale comb 2: saturated symbols, counts and the sticky bit
    stage_set(2);
    commit_at_once("full-scale set");
    set_enable(1'b1);
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    plan_slot(0, 2);
    align(1'b1, 0);
    wait_symbol_done(0, 2);
    check_saturations(saturations + block_saturations(2, 0, 1, 3), saturations + block_saturations(2, 0, 1, 4),
                      "full-scale symbols 1 to 3");
    wait_symbol_done(0, 13);
    stop_traffic();
    wait_smp(3000);
    saturations += set_saturations(2);
    check_saturations(saturations, saturations, "full-scale set");
    write_expect(REG_STATUS, 32'h1 << STATUS_SATURATION, 4'b1101, OKAY);
    check_status_bit(STATUS_SATURATION, saturations != 0, "SATURATION W1C with its byte strobe low");
    write_register(REG_STATUS, 32'h1 << STATUS_SATURATION);
    check_status_bit(STATUS_SATURATION, 1'b0, "SATURATION cleared");
    check_register(REG_SATURATION_COUNT, saturations, "SATURATION_COUNT after the W1C of SATURATION");
    check_underruns(0, "full-scale set");
  endtask

  // SATURATION_COUNT is one of two values when a build that may saturate can be running
  task automatic check_saturations(input int expected, input int other, input string what);
    logic [31:0] value;
    read_register(REG_SATURATION_COUNT, value);
    if (value !== expected && value !== other) begin
      fail($sformatf("%s: SATURATION_COUNT %0d, expected %0d", what, value, expected));
    end
    check_status_bit(STATUS_SATURATION, value != 0, what);
  endtask

  // DPLL model for checking each update against the registers and the strobe
  longint model_integrator;
  longint model_accumulator;
  int     model_fcw;
  int     model_fcw_avg;
  bit     model_seeded;

  localparam longint INTEGRATOR_MAX = (64'sd1 <<< 47) - 1;

  function automatic int model_word(int e, longint integrator);
    longint value;
    value = longint'(dpll_nominal) + ((longint'(dpll_kp) * e + integrator) >>> dpll_shift);
    if (value < 0) begin
      value = 0;
    end
    if (value > 24'hFFFFFF) begin
      value = 24'hFFFFFF;
    end
    return int'(value);
  endfunction

  function automatic void model_average(int fcw, bit first);
    if (first) begin
      model_accumulator = longint'(fcw) <<< dpll_average;
    end else begin
      model_accumulator = model_accumulator + fcw - (model_accumulator >>> dpll_average);
    end
    model_fcw_avg = int'((model_accumulator + ((64'sd1 <<< dpll_average) >>> 1)) >>> dpll_average);
    model_accumulator = model_accumulator & ((64'sd1 <<< 40) - 1);
  endfunction

  function automatic void model_update(int e);
    model_integrator = model_limit(model_integrator + longint'(dpll_ki) * e);
    model_fcw = model_word(e, model_integrator);
    model_average(model_fcw, !model_seeded);
    model_seeded = 1'b1;
  endfunction

  function automatic longint model_limit(longint integrator);
    if (integrator > INTEGRATOR_MAX) begin
      return INTEGRATOR_MAX;
    end
    if (integrator < -INTEGRATOR_MAX) begin
      return -INTEGRATOR_MAX;
    end
    return integrator;
  endfunction

  function automatic void model_exit_holdover(int e);
    model_integrator = model_limit((longint'(model_fcw_avg - dpll_nominal) <<< dpll_shift) - longint'(dpll_kp) * e);
    model_fcw = model_word(e, model_integrator);
    model_average(model_fcw, 1'b0);
  endfunction

  function automatic void model_align();
    model_integrator = 0;
    model_seeded = 1'b0;
  endfunction

  // A DPLL load that changes AVG_SHIFT puts the accumulator on the new scale, keeping FCW_AVG.
  function automatic void model_load(int previous_average);
    if (dpll_average != previous_average) begin
      model_accumulator = longint'(model_fcw_avg) <<< dpll_average;
    end
  endfunction

  // one PPS that must update the loop; returns e
  task automatic loop_pps(input realtime when, input string what, output int e);
    int strobes_before;
    logic [31:0] value;
    strobes_before = strobe_count;
    pps_at_time(when, 100);
    wait_smp(64);
    if (strobe_count != strobes_before + 1) begin
      fail($sformatf("%s: %0d strobes after the PPS, expected 1", what, strobe_count - strobes_before));
    end
    wait_cfg(40);
    read_register(REG_PHASE_ERROR, value);
    e = int'(value);
    model_update(e);
    if (strobe_value !== 24'(model_fcw)) begin
      fail($sformatf("%s: e %0d, FCW %0d, expected %0d", what, e, strobe_value, model_fcw));
    end
    check_register(REG_FCW, model_fcw, {what, " FCW"});
    check_register(REG_FCW_AVG, model_fcw_avg, {what, " FCW_AVG"});
    check_status_bit(STATUS_LOCKED, 1'b1, what);
  endtask

  task automatic quiet_pps(input realtime when, input string what);
    int strobes_before;
    strobes_before = strobe_count;
    pps_at_time(when, 100);
    wait_smp(64);
    if (strobe_count != strobes_before) begin
      fail($sformatf("%s: strobe after a PPS that must not update the loop", what));
    end
  endtask

  // loss of reference: one strobe about 1.5 PPS_PERIOD after the last accepted PPS
  task automatic expect_loss(input longint last_pin, input logic [23:0] value, input string what);
    int strobes_before;
    longint due;
    longint late;
    strobes_before = strobe_count;
    due = last_pin + (dpll_period * 3) / 2;
    late = due + 24;
    wait_until_cycle(due - 8);
    if (strobe_count != strobes_before) begin
      fail($sformatf("%s: strobe before 1.5 PPS_PERIOD", what));
      strobes_before = strobe_count;
    end
    wait_until_cycle(late);
    if (strobe_count != strobes_before + 1) begin
      fail($sformatf("%s: %0d strobes at 1.5 PPS_PERIOD, expected 1", what, strobe_count - strobes_before));
    end else if (strobe_value !== value) begin
      fail($sformatf("%s: strobe with %0d, expected %0d", what, strobe_value, value));
    end
  endtask

  // closed loop from a frequency offset, spurious PPS, holdover and its exit
  task automatic test_dpll_loop();
    realtime second;
    realtime first;
    int e;
    int e_first;
    int fcw_settled;
    logic [31:0] value;
    int strobes_before;

    load_case("dpll");
    synth_follow = 1'b1;
    synth_error = SYNTH_ERROR;
    start_bench();
    wait_smp(100);
    if (strobe_count != 0 || syn_fcw !== 24'd0) begin
      fail("strobe or nonzero syn_fcw before the first DPLL commit");
    end
    stage_set(0);
    commit_at_once("quiet set");
    write_dpll(LOOP_KP, LOOP_KI, LOOP_SHIFT, LOOP_AVERAGE, FCW_CENTER, LOOP_PERIOD);
    strobes_before = strobe_count;
    commit_dpll();
    expect_strobes(strobes_before, 1, FCW_CENTER, 20, "DPLL commit before lock");
    set_enable(1'b1);
    check_state = CHECK_OFF;

    second = real'(LOOP_PERIOD) * 2.0 * SMP_HALF_PS * 0.001;
    first = $realtime + 2000.0;
    model_align();
    quiet_pps(first, "aligning PPS");
    check_status_bit(STATUS_ALIGNED, 1'b1, "aligning PPS");

    for (int k = 2; k <= 10; k++) begin
      loop_pps(first + (k - 1) * second, $sformatf("PPS %0d", k), e);
      $display("PPS %0d: e %0d FCW %0d FCW_AVG %0d", k, e, model_fcw - FCW_CENTER, model_fcw_avg - FCW_CENTER);
      if (k == 2) begin
        e_first = e;
      end
      if (k >= 9) begin
        if (e < -1 || e > 1) begin
          fail($sformatf("PPS %0d: phase error %0d after convergence", k, e));
        end
        if (model_fcw - (FCW_CENTER - SYNTH_ERROR) < -2 || model_fcw - (FCW_CENTER - SYNTH_ERROR) > 2) begin
          fail($sformatf("PPS %0d: FCW %0d has not settled near %0d", k, model_fcw, FCW_CENTER - SYNTH_ERROR));
        end
      end
      if (k == 6) begin
        quiet_pps(first + 5.3 * second, "spurious PPS");
        check_register(REG_PPS_SPURIOUS, 1, "spurious PPS");
      end
    end
    if (e_first > -5) begin
      fail($sformatf("first phase error %0d: the frequency offset was not seen", e_first));
    end
    fcw_settled = model_fcw;

    // reference lost after lock
    expect_loss(last_pps_cycle, 24'(model_fcw_avg), "holdover after lock");
    if (model_fcw_avg - fcw_settled < -1 || model_fcw_avg - fcw_settled > 1) begin
      fail($sformatf("holdover word %0d not within 1 LSB of the settled %0d", model_fcw_avg, fcw_settled));
    end
    model_fcw = model_fcw_avg;
    wait_cfg(40);
    check_status_bit(STATUS_HOLDOVER, 1'b1, "holdover");

    // two good PPS end holdover with the first word equal to FCW_AVG
    quiet_pps(first + 11 * second, "first PPS in holdover");
    strobes_before = strobe_count;
    pps_at_time(first + 12 * second, 100);
    wait_smp(64);
    if (strobe_count != strobes_before + 1) begin
      fail($sformatf("holdover exit: %0d strobes, expected 1", strobe_count - strobes_before));
    end else if (strobe_value !== 24'(model_fcw_avg)) begin
      fail($sformatf("holdover exit: FCW step from %0d to %0d", model_fcw_avg, strobe_value));
    end
    wait_cfg(40);
    read_register(REG_PHASE_ERROR, value);
    model_exit_holdover(int'(value));
    check_register(REG_FCW_AVG, model_fcw_avg, "FCW_AVG after holdover");
    check_status_bit(STATUS_HOLDOVER, 1'b0, "holdover exit");
    loop_pps(first + 13 * second, "PPS after holdover", e);
  endtask

  // holdover exit with FCW_NOM moved 2^17 away from FCW_AVG and SHIFT 31, so that the loaded
  // integrator passes its limit
  task automatic limited_exit(input realtime when, input realtime second, input int nominal, input string what);
    int strobes_before;
    logic [31:0] value;

    write_dpll(0, 0, 31, LOOP_AVERAGE, nominal, LOOP_PERIOD);
    strobes_before = strobe_count;
    commit_dpll();
    expect_strobes(strobes_before, 0, 0, 20, {what, ": DPLL commit after lock"});
    quiet_pps(when, {what, ": first PPS in holdover"});

    strobes_before = strobe_count;
    pps_at_time(when + second, 100);
    wait_smp(64);
    wait_cfg(40);
    read_register(REG_PHASE_ERROR, value);
    model_exit_holdover(int'(value));
    if (model_integrator != INTEGRATOR_MAX && model_integrator != -INTEGRATOR_MAX) begin
      fail($sformatf("%s: the loaded integrator %0d is within its limit", what, model_integrator));
    end
    if (strobe_count != strobes_before + 1) begin
      fail($sformatf("%s: %0d strobes at the holdover exit, expected 1", what, strobe_count - strobes_before));
    end else if (strobe_value !== 24'(model_fcw)) begin
      fail($sformatf("%s: FCW %0d at the holdover exit, expected %0d", what, strobe_value, model_fcw));
    end
    check_register(REG_FCW, model_fcw, {what, " FCW"});
    check_register(REG_FCW_AVG, model_fcw_avg, {what, " FCW_AVG"});
    check_status_bit(STATUS_HOLDOVER, 1'b0, what);
  endtask

  // strobe rules, exact alignment, loss before and right after the first lock
  task automatic test_dpll_edges();
    realtime second;
    realtime first;
    int strobes_before;
    int e;
    logic [31:0] value;

    load_case("dpll");
    synth_follow = 1'b1;
    synth_error = 0.0;
    start_bench();
    stage_set(0);
    commit_at_once("quiet set");

    // nothing is sent before the first DPLL commit
    write_dpll(0, 0, 16, 8, FCW_CENTER + 5, LOOP_PERIOD);
    wait_smp(200);
    if (strobe_count != 0 || syn_fcw !== 24'd0) begin
      fail("strobe before the first DPLL commit");
    end
    strobes_before = strobe_count;
    commit_dpll();
    expect_strobes(strobes_before, 1, FCW_CENTER + 5, 20, "first DPLL commit");

    // rst_smp_n sends the committed FCW_NOM again
    strobes_before = strobe_count;
    wait_smp(1);
    pulse_rst_smp(8);
    expect_strobes(strobes_before, 1, FCW_CENTER + 5, 40, "release of rst_smp_n");

    // rst_cfg_n after an even and an odd number of commits reloads nothing
    write_register(REG_FCW_NOM, FCW_CENTER + 7);
    strobes_before = strobe_count;
    commit_dpll();
    expect_strobes(strobes_before, 1, FCW_CENTER + 7, 20, "second DPLL commit");
    strobes_before = strobe_count;
    pulse_rst_cfg(8);
    ctrl_enable = 1'b0;
    expect_strobes(strobes_before, 0, 0, 200, "rst_cfg_n after two commits");
    check_register(REG_FCW_NOM, 0, "FCW_NOM after rst_cfg_n");
    check_register(REG_PPS_PERIOD, 61440000, "PPS_PERIOD after rst_cfg_n");
    write_dpll(LOOP_KP, LOOP_KI, LOOP_SHIFT, LOOP_AVERAGE, FCW_CENTER, LOOP_PERIOD);
    strobes_before = strobe_count;
    wait_smp(100);
    if (strobe_count != strobes_before) begin
      fail("strobe after rst_cfg_n before a DPLL commit");
    end
    commit_dpll();
    expect_strobes(strobes_before, 1, FCW_CENTER, 20, "DPLL commit after rst_cfg_n");
    strobes_before = strobe_count;
    pulse_rst_cfg(8);
    expect_strobes(strobes_before, 0, 0, 200, "rst_cfg_n after one commit");
    if (syn_fcw !== 24'(FCW_CENTER)) begin
      fail($sformatf("syn_fcw %0d after rst_cfg_n", syn_fcw));
    end

    // loss before the first lock sends FCW_NOM; the DPLL keeps the committed PPS_PERIOD
    set_enable(1'b1);
    check_state = CHECK_OFF;
    second = real'(LOOP_PERIOD) * 2.0 * SMP_HALF_PS * 0.001;
    first = $realtime + 2000.0;
    quiet_pps(first, "aligning PPS before a loss");
    expect_loss(last_pps_cycle, FCW_CENTER, "loss before the first lock");
    wait_cfg(40);
    read_status(value);
    if (value[STATUS_HOLDOVER] || value[STATUS_LOCKED]) begin
      fail($sformatf("STATUS %h after a loss before the first lock", value));
    end
    set_enable(1'b0);

    // the first PPS aligns so that the second reads e = 0 with an exact clock
    set_enable(1'b1);
    model_align();
    quiet_pps(first + 3 * second, "aligning PPS");
    loop_pps(first + 4 * second, "second PPS with an exact clock", e);
    if (e != 0) begin
      fail($sformatf("phase error %0d at the second PPS with an exact clock", e));
    end

    // REALIGN with a frequency offset, one update, then loss: FCW_AVG is the seed
    synth_error = SYNTH_ERROR;
    write_ctrl(CTRL_REALIGN);
    model_align();
    quiet_pps(first + 5 * second, "realigning PPS");
    wait_cfg(40);
    check_status_bit(STATUS_LOCKED, 1'b0, "LOCKED after realignment");
    loop_pps(first + 6 * second, "first update after REALIGN", e);
    if (model_fcw == FCW_CENTER) begin
      fail("the frequency offset did not move the first FCW");
    end
    expect_loss(last_pps_cycle, 24'(model_fcw), "loss right after the first lock");
    wait_cfg(40);
    check_status_bit(STATUS_HOLDOVER, 1'b1, "holdover right after the first lock");

    // integrator limit at the holdover exit, upper and lower
    // The exit words lie far outside the synthesizer's tuning range, so clk_smp keeps its nominal period.
    synth_follow = 1'b0;
    limited_exit(first + 8 * second, second, model_fcw_avg - (1 << 17), "integrator upper limit");
    expect_loss(last_pps_cycle, 24'(model_fcw_avg), "loss after the upper limit");
    wait_cfg(40);
    check_status_bit(STATUS_HOLDOVER, 1'b1, "holdover after the upper limit");
    limited_exit(first + 11 * second, second, model_fcw_avg + (1 << 17), "integrator lower limit");
  endtask

  // DPLL commit while locked, with no strobe and FCW_AVG kept
  localparam int RESCALE_PERIOD  = 6000;
  localparam int RESCALE_NOMINAL = 24'h9A0000;

  task automatic rescale_commit(input int kp, input int ki, input int average, input string what);
    int previous;
    int strobes_before;
    previous = dpll_average;
    write_dpll(kp, ki, 0, average, RESCALE_NOMINAL, RESCALE_PERIOD);
    strobes_before = strobe_count;
    commit_dpll();
    model_load(previous);
    expect_strobes(strobes_before, 0, 0, 20, {what, ": DPLL commit while locked"});
    check_register(REG_FCW_AVG, model_fcw_avg, {what, ": FCW_AVG after the commit"});
  endtask

  // AVG_SHIFT lowered and raised by a DPLL commit while locked, each followed by a loss of reference
  task automatic test_dpll_rescale();
    realtime second;
    realtime cycle;
    realtime first;
    int e;
    int offsets [$];

    load_case("dpll");
    start_bench();
    stage_set(0);
    commit_at_once("quiet set");
    write_dpll(0, 0, 0, 8, RESCALE_NOMINAL, RESCALE_PERIOD);
    commit_dpll();
    set_enable(1'b1);
    check_state = CHECK_OFF;
    cycle = 2.0 * SMP_HALF_PS * 0.001;
    second = real'(RESCALE_PERIOD) * cycle;

    // constant word, AVG_SHIFT 8 to 4
    first = $realtime + 2000.0;
    model_align();
    quiet_pps(first, "aligning PPS");
    for (int k = 1; k <= 4; k++) begin
      loop_pps(first + k * second, $sformatf("PPS %0d at AVG_SHIFT 8", k), e);
    end
    if (model_fcw_avg != RESCALE_NOMINAL) begin
      fail($sformatf("bench model: FCW_AVG %h at a constant word", model_fcw_avg));
    end
    rescale_commit(0, 0, 4, "AVG_SHIFT 8 to 4");
    loop_pps(first + 5 * second, "first PPS at AVG_SHIFT 4", e);
    expect_loss(last_pps_cycle, 24'(model_fcw_avg), "loss after AVG_SHIFT 8 to 4");
    wait_cfg(40);
    check_status_bit(STATUS_HOLDOVER, 1'b1, "holdover after AVG_SHIFT 8 to 4");
    check_register(REG_FCW, model_fcw_avg, "FCW in holdover after AVG_SHIFT 8 to 4");
    check_register(REG_FCW_AVG, model_fcw_avg, "FCW_AVG in holdover after AVG_SHIFT 8 to 4");

    // Gains and PPS offsets make the word move, so the average carries a fraction. A load with
    // the same AVG_SHIFT keeps that fraction, and AVG_SHIFT 4 to 12 then drops it. The offsets
    // are picked so that a fraction lost at the first load moves FCW_AVG by one LSB.
    rescale_commit(1500, 300, 4, "gains in holdover");
    write_ctrl(CTRL_REALIGN);
    first = $realtime + 2000.0;
    model_align();
    quiet_pps(first, "realigning PPS");
    wait_cfg(40);
    check_status_bit(STATUS_LOCKED, 1'b0, "LOCKED after realignment");
    check_status_bit(STATUS_HOLDOVER, 1'b0, "HOLDOVER after realignment");
    offsets = '{6, -4, -5, 10, -2, -30};
    foreach (offsets[index]) begin
      loop_pps(first + (index + 1) * second + offsets[index] * cycle,
               $sformatf("PPS %0d at AVG_SHIFT %0d", index + 1, dpll_average), e);
      if (index == 2) begin
        rescale_commit(1200, 300, 4, "KP with AVG_SHIFT 4 kept");
      end
      if (index == 4) begin
        rescale_commit(1200, 300, 12, "AVG_SHIFT 4 to 12");
      end
    end
    expect_loss(last_pps_cycle, 24'(model_fcw_avg), "loss after AVG_SHIFT 4 to 12");
    wait_cfg(40);
    check_status_bit(STATUS_HOLDOVER, 1'b1, "holdover after AVG_SHIFT 4 to 12");
    check_register(REG_FCW_AVG, model_fcw_avg, "FCW_AVG in holdover after AVG_SHIFT 4 to 12");
  endtask

  // each reset alone in traffic, an access right after it, resets together, long PPS pulses
  task automatic test_resets_alone();
    logic [31:0] value;
    logic [31:0] spurious;
    logic [31:0] underruns;
    logic [1:0] response;
    bit done;
    int strobes_before;
    longint target;
    int order [$];
    int pick;
    int delay;

    load_case("resets");
    start_data_run(0);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 3);

    // rst_cfg_n: AXI held off, ENABLE cleared, the active set and the DPLL kept
    wait_symbols(1);
    target = symbol_start_cycle + 700;
    wait_until_cycle(target);
    strobes_before = strobe_count;
    run_may_stop = 1'b1;
    wait_cfg(1);
    rst_cfg_n = 1'b0;
    ctrl_enable = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = REG_DPLL_KP;
    s_axi_wdata = 32'h1234;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ID;
    s_axi_rready = 1'b1;
    wait_cfg(8);
    rst_cfg_n = 1'b1;
    axi_idle();
    axi_write(REG_CTRL, CTRL_ENABLE, 4'hF, response, done);
    if (!done || response !== OKAY) begin
      fail("write in the first cycle after rst_cfg_n failed");
    end
    ctrl_enable = 1'b1;
    check_register(REG_DPLL_KP, 0, "DPLL_KP presented while rst_cfg_n was asserted");
    wait_smp(100);
    if (check_state != CHECK_IDLE) begin
      fail("traffic went on after rst_cfg_n cleared ENABLE");
      check_state = CHECK_IDLE;
    end
    expect_strobes(strobes_before, 0, 0, 10, "rst_cfg_n alone");
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    commit_dpll();
    expect_strobes(strobes_before, 1, FCW_CENTER, 10, "DPLL commit after rst_cfg_n alone");
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    // rst_core_n: the symbol on air goes on, the next is an underrun, the active set is cleared
    wait_symbols(1);
    target = symbol_start_cycle + 900;
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    wait_until_cycle(target);
    pulse_rst_core(8);
    read_register(REG_FEED_MAX, value);
    if (value != 0) begin
      fail($sformatf("FEED_MAX %0d in the first cycle after rst_core_n", value));
    end
    wait_symbols(3);
    check_underruns(1, "rst_core_n in traffic");
    check_status_bit(STATUS_UNDERRUN, 1'b1, "rst_core_n in traffic");
    write_register(REG_STATUS, 32'h1 << STATUS_UNDERRUN);
    check_status_bit(STATUS_UNDERRUN, 1'b0, "UNDERRUN cleared");

    // rst_smp_n: outputs zero at once, FCW_NOM sent again, alignment lost
    stop_traffic();
    commit_at_once("commit after rst_core_n");
    set_enable(1'b1);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);
    wait_symbols(1);
    target = symbol_start_cycle + 1100;
    wait_until_cycle(target);
    strobes_before = strobe_count;
    check_state = CHECK_IDLE;
    pulse_rst_smp(8);
    read_expect(REG_STATUS, value, OKAY);
    expect_strobes(strobes_before, 1, FCW_CENTER, 40, "release of rst_smp_n in traffic");
    wait_cfg(30);
    check_status_bit(STATUS_ALIGNED, 1'b0, "after rst_smp_n");
    read_register(REG_UNDERRUN_COUNT, underruns);
    align(1'b1, 0);
    wait_symbol_done(0, 3);
    check_underruns(underruns, "realigned after rst_smp_n");

    // a long PPS pulse with rst_core_n in its high phase, past PPS_PERIOD / 2, makes no PPS event
    read_register(REG_PPS_SPURIOUS, spurious);
    pps_pulse(0);
    wait_smp(DATA_PERIOD / 2 + 100);
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    strobes_before = strobe_count;
    pulse_rst_core(8);
    wait_smp(100);
    ptp_pps = 1'b0;
    expect_strobes(strobes_before, 0, 0, 10, "rst_core_n inside a PPS pulse");
    check_register(REG_PPS_SPURIOUS, spurious, "rst_core_n inside a PPS pulse");
    wait_symbols(3);

    // the same with rst_smp_n early in the pulse: no alignment until the next real PPS
    stop_traffic();
    commit_at_once("commit after rst_core_n");
    set_enable(1'b1);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 1);
    pps_pulse(0);
    wait_smp(100);
    strobes_before = strobe_count;
    check_state = CHECK_IDLE;
    pulse_rst_smp(8);
    expect_strobes(strobes_before, 1, FCW_CENTER, 40, "rst_smp_n inside a PPS pulse");
    wait_smp(300);
    ptp_pps = 1'b0;
    wait_smp(SYMBOL0_CYCLES + 100);
    if (check_state != CHECK_IDLE) begin
      fail("false PPS event from rst_smp_n inside a PPS pulse");
    end
    check_register(REG_PPS_SPURIOUS, spurious, "rst_smp_n inside a PPS pulse");
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    // two more DPLL commits, then rst_cfg_n after the even count: no reload
    strobes_before = strobe_count;
    commit_dpll();
    commit_dpll();
    expect_strobes(strobes_before, 2, FCW_CENTER, 20, "two DPLL commits before lock");
    strobes_before = strobe_count;
    run_may_stop = 1'b1;
    pulse_rst_cfg(8);
    ctrl_enable = 1'b0;
    expect_strobes(strobes_before, 0, 0, 200, "rst_cfg_n after two DPLL commits");
    wait_idle();
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    commit_dpll();
    set_enable(1'b1);
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    // all three resets from a random point in traffic, released in a random order
    delay = $urandom_range(3 * SYMBOL_CYCLES, 0);
    wait_smp(delay);
    $display("resets together after %0d cycles", delay);
    check_state = CHECK_OFF;
    strobes_before = strobe_count;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    axi_idle();
    ctrl_enable = 1'b0;
    wait_cfg(8);
    order = '{0, 1, 2};
    fork
      begin
        for (int index = 0; index < 3; index++) begin
          wait_smp($urandom_range(12, 0));
          pick = $urandom_range(order.size() - 1, 0);
          case (order[pick])
            0: rst_core_n = 1'b1;
            1: rst_smp_n = 1'b1;
            default: rst_cfg_n = 1'b1;
          endcase
          $display("released %s at %0t ns", (order[pick] == 0) ? "rst_core_n" : (order[pick] == 1) ? "rst_smp_n" : "rst_cfg_n",
                   $time);
          order.delete(pick);
        end
      end
      begin
        wait (rst_cfg_n === 1'b1);
        write_register(REG_DPLL_KP, 0);
      end
    join
    wait_smp(20);
    check_state = CHECK_IDLE;
    expect_strobes(strobes_before, 0, 0, 200, "resets together, before a DPLL commit");
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    commit_dpll();
    expect_strobes(strobes_before, 1, FCW_CENTER, 20, "DPLL commit after resets together");
    stage_set(0);
    commit_at_once("commit after resets together");
    set_enable(1'b1);
    wait_cfg(30);
    read_register(REG_UNDERRUN_COUNT, underruns);
    align(1'b1, 0);
    wait_symbol_done(0, 3);
    check_underruns(underruns, "traffic after resets together");
  endtask

  // A COMMIT pending while aligned, then rst_core_n alone during symbol 3 of slot 0. The timing
  // unit stays aligned, so the copy still waits for the request for symbol 0 of slot 1, which is
  // issued at the boundary of symbol 13. core_phase_ns < 0 releases the reset after a clk_smp
  // edge, otherwise that long after a clk_core edge.
  task automatic pending_reset(input int set_index, input realtime core_phase_ns, input string what);
    longint request;
    longint next_read;
    logic [31:0] status;
    logic [31:0] underruns;

    wait_symbol_done(0, 2);
    read_register(REG_UNDERRUN_COUNT, underruns);
    stage_set(set_index);
    write_ctrl(CTRL_COMMIT);
    check_status_bit(STATUS_COMMIT_PENDING, 1'b1, {what, ": COMMIT while aligned"});
    if (run_slot != 0 || run_symbol != 3 || smp_cycles >= symbol_start_cycle + 900) begin
      fail($sformatf("%s: run timing, the COMMIT ends at cycle %0d of slot %0d symbol %0d", what,
                     smp_cycles - symbol_start_cycle, run_slot, run_symbol));
    end
    wait_until_cycle(symbol_start_cycle + 900);
    request = next_boundary() + 9 * SYMBOL_CYCLES;

    rst_core_n = 1'b0;
    wait_smp(8);
    if (core_phase_ns >= 0.0) begin
      @(posedge clk_core);
      #(core_phase_ns);
    end
    rst_core_n = 1'b1;
    $display("%s: rst_core_n released at %0t ns, %0d cycles before the request for symbol 0 of slot 1", what,
             $time, request - smp_cycles);

    // COMMIT_PENDING holds through the rest of slot 0
    wait_smp(200);
    check_status_bit(STATUS_ALIGNED, 1'b1, {what, ": ALIGNED after rst_core_n"});
    next_read = smp_cycles;
    while (next_read < request - 40) begin
      wait_until_cycle(next_read);
      read_status(status);
      if (!status[STATUS_COMMIT_PENDING]) begin
        fail($sformatf("%s: COMMIT_PENDING cleared %0d cycles before the request for symbol 0 of slot 1", what,
                       request - smp_cycles));
        break;
      end
      next_read = (next_read + 3000 < request - 40) ? next_read + 3000 : request - 40;
    end
    wait_until_cycle(request + 100);
    check_status_bit(STATUS_COMMIT_PENDING, 1'b0, {what, ": COMMIT_PENDING after the request for symbol 0 of slot 1"});
    check_underruns(underruns + 1, {what, ": one underrun for rst_core_n"});
  endtask

  // rst_core_n alone at its minimum length while a COMMIT is pending, in three release phases
  task automatic test_resets_pending();
    load_case("workload");
    start_bench();
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    commit_dpll();
    for (int layer = 0; layer < 4; layer++) begin
      write_register(REG_LAYER + 12'(32 * layer), 32'd0);
    end
    commit_at_once("disabled layers");
    set_enable(1'b1);

    // set 0 sends in slot 0 and set 1 in slot 1, so an early copy of set 0 shows in slot 0
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    pending_reset(0, -1.0, "set 0 after disabled layers");
    wait_symbol_done(1, 0);
    stop_traffic();

    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    for (int symbol = 1; symbol <= 3; symbol++) begin
      plan_primary[0][symbol] = 0;
    end
    plan_slot(1, PLAN_ANY);
    for (int symbol = 0; symbol <= 2; symbol++) begin
      plan_primary[1][symbol] = 1;
    end
    set_enable(1'b1);
    align(1'b1, 0);
    pending_reset(1, 1.0, "set 1 after set 0");
    wait_symbol_done(1, 2);
    stop_traffic();

    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    set_enable(1'b1);
    align(1'b1, 0);
    pending_reset(0, 0.5 * core_period + 1.0, "set 0 after set 1");
    wait_symbol_done(1, 0);
  endtask

  // rst_core_n in each cycle around the request crossing and across the build
  task automatic test_resets_core();
    int offsets [$];
    int expected_min;
    int expected_max;
    int total;
    logic [31:0] count;
    longint boundary;
    int offset;

    load_case("resets");
    start_data_run(0);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    for (int value = -4; value <= 4; value++) begin
      offsets.push_back(value);
    end
    offsets.push_back(1000);
    offsets.push_back(2050);
    offsets.push_back(2175);

    total = 0;
    wait_symbols(1);
    foreach (offsets[index]) begin
      offset = offsets[index];
      boundary = next_boundary();
      if (index == 0) begin
        plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
        plan_alternative[0][run_symbol + 1] = 0;
      end
      wait_until_cycle(boundary + offset);
      pulse_rst_core(8);
      if (offset <= -4) begin
        expected_min = 2;
        expected_max = 2;
      end else if (offset <= 1 || offset >= SYMBOL_CYCLES - 16) begin
        expected_min = 1;
        expected_max = 2;
      end else begin
        expected_min = 1;
        expected_max = 1;
      end
      wait_symbols(2);
      wait_cfg(30);
      read_register(REG_UNDERRUN_COUNT, count);
      if (int'(count) - total < expected_min || int'(count) - total > expected_max) begin
        fail($sformatf("rst_core_n at %0d cycles from a boundary: %0d underruns, expected %0d to %0d", offset,
                       int'(count) - total, expected_min, expected_max));
      end
      $display("rst_core_n at %0d cycles from a boundary: %0d underruns", offset, int'(count) - total);
      total = count;
    end

    // the handshake recovers: a new set is built and sent
    stop_traffic();
    commit_at_once("commit after the rst_core_n sweep");
    set_enable(1'b1);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 3);
    check_underruns(total, "after the rst_core_n sweep");
  endtask

  // rst_smp_n in each cycle of a build handshake; each reset in each cycle of a DPLL commit
  task automatic test_resets_smp();
    int offsets [$];
    longint boundary;
    int strobes_before;
    int offset;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    int word;

    load_case("resets");
    start_data_run(0);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    for (int item = -2; item <= 3; item++) begin
      offsets.push_back(item);
    end
    offsets.push_back(1000);
    offsets.push_back(2050);
    offsets.push_back(2170);

    foreach (offsets[index]) begin
      offset = offsets[index];
      wait_symbols(1);
      boundary = next_boundary();
      wait_until_cycle(boundary + offset);
      strobes_before = strobe_count;
      check_state = CHECK_IDLE;
      pulse_rst_smp(8);
      expect_strobes(strobes_before, 1, FCW_CENTER, 40, $sformatf("rst_smp_n at %0d cycles from a boundary", offset));
      align(1'b1, 0);
      wait_symbol_done(0, 1);
    end

    // rst_smp_n in each cycle of a DPLL commit: the new word is the last one sent
    check_state = CHECK_OFF;
    for (int item = 0; item <= 12; item++) begin
      word = FCW_CENTER + 16 + item;
      write_register(REG_FCW_NOM, word);
      strobes_before = strobe_count;
      fork
        begin
          write_ctrl(CTRL_DPLL_COMMIT);
        end
        begin
          wait (s_axi_awvalid && s_axi_wvalid);
          wait_write_accept();
          wait_smp(item);
          pulse_rst_smp(8);
        end
      join
      wait_smp(60);
      if (strobe_count - strobes_before < 1 || strobe_count - strobes_before > 2 || strobe_value !== 24'(word)) begin
        fail($sformatf("rst_smp_n %0d cycles into a DPLL commit: %0d strobes, last %0d, expected %0d", item,
                       strobe_count - strobes_before, strobe_value, word));
      end
      wait_status(STATUS_DPLL_PENDING, 1'b0, 20, $sformatf("rst_smp_n %0d cycles into a DPLL commit", item));
    end

    // rst_cfg_n in each cycle of a DPLL commit: all or nothing, then a commit works again
    for (int item = 0; item <= 8; item++) begin
      word = FCW_CENTER + 48 + item;
      write_dpll(0, 0, 16, 8, word, DATA_PERIOD);
      strobes_before = strobe_count;
      fork
        begin
          axi_write(REG_CTRL, CTRL_DPLL_COMMIT, 4'hF, response, done);
        end
        begin
          wait (s_axi_awvalid && s_axi_wvalid);
          wait_write_accept();
          wait_cfg(item);
          rst_cfg_n = 1'b0;
          wait_cfg(8);
          rst_cfg_n = 1'b1;
        end
      join
      axi_idle();
      ctrl_enable = 1'b0;
      wait_smp(100);
      if (strobe_count - strobes_before > 1 || (strobe_count != strobes_before && strobe_value !== 24'(word))) begin
        fail($sformatf("rst_cfg_n %0d cycles into a DPLL commit: %0d strobes, last %0d, expected none or %0d",
                       item, strobe_count - strobes_before, strobe_value, word));
      end
      check_status_bit(STATUS_DPLL_PENDING, 1'b0, "DPLL_PENDING after rst_cfg_n");
      word = FCW_CENTER + 80 + item;
      write_dpll(0, 0, 16, 8, word, DATA_PERIOD);
      strobes_before = strobe_count;
      commit_dpll();
      expect_strobes(strobes_before, 1, word, 20, $sformatf("DPLL commit after rst_cfg_n at %0d", item));
    end
  endtask

  // REALIGN beside a boundary and at several phases of a build
  task automatic test_resets_realign();
    int offsets [$];
    longint boundary;
    int offset;
    int strobes_before;

    load_case("realign");
    start_data_run(0);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    // a PPS without REALIGN changes nothing on the bus
    pps_pulse(100);
    wait_symbol_done(0, 3);
    wait_symbols(2);

    for (int item = -2; item <= 2; item++) begin
      offsets.push_back(item);
    end
    offsets.push_back(40);

    // Aborts while the IFFT still sends samples, in three phases of the layer rotation. The new
    // build goes into the buffer that was on air until the realignment, so a sample of the
    // aborted build written there lands inside the SRAM model's busy window of the last read.
    offsets.push_back(1300);
    offsets.push_back(1301);
    offsets.push_back(1302);
    offsets.push_back(2100);

    check_underruns(0, "before the realignments");
    foreach (offsets[index]) begin
      offset = offsets[index];
      wait_symbols(1);
      boundary = next_boundary();
      wait_until_cycle(boundary - 200 + 7 * index);
      write_ctrl(CTRL_REALIGN);
      wait_until_cycle(boundary + offset - PPS_LAT);
      align(1'b0, 12);
      wait_symbol_done(0, 1);
    end
    check_underruns(0, "after the realignments");

    // the REALIGN write itself on a boundary
    wait_symbols(1);
    boundary = next_boundary();
    wait_until_cycle(boundary - 2);
    write_ctrl(CTRL_REALIGN);
    wait_smp(300);
    align(1'b0, 12);
    wait_symbol_done(0, 1);
    check_underruns(0, "after a REALIGN write on a boundary");
  endtask

  // rst_smp_n and rst_core_n in each cycle of the done handshake. Done toggles 2,059 or 2,060 cycles
  // after the boundary that requested the build, and clk_smp takes it one or two cycles later, so
  // the sweep runs from about three cycles before the toggle to about six after the take.
  localparam int DONE_FIRST = 2055;
  localparam int DONE_LAST  = 2066;

  task automatic test_resets_done();
    longint boundary;
    int strobes_before;
    int total;
    logic [31:0] count;

    load_case("resets");
    start_data_run(0);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_aligned();

    // rst_smp_n: outputs zero at once, FCW_NOM again, and after realignment symbol 1 is exact with
    // no underrun counted
    for (int offset = DONE_FIRST; offset <= DONE_LAST; offset++) begin
      boundary = next_boundary();
      check_underruns(0, $sformatf("realigned before rst_smp_n at %0d cycles from a boundary", offset));
      wait_until_cycle(boundary + offset);
      strobes_before = strobe_count;
      check_state = CHECK_IDLE;
      pulse_rst_smp(8);
      expect_strobes(strobes_before, 1, FCW_CENTER, 40, $sformatf("rst_smp_n at %0d cycles from a boundary", offset));
      align(1'b1, 0);
      wait_aligned();
    end

    // rst_core_n: the symbol on air goes on, the next one is an underrun, and the active set is
    // cleared, so every later symbol is zeros
    total = 0;
    for (int offset = DONE_FIRST; offset <= DONE_LAST; offset++) begin
      boundary = next_boundary();
      if (offset == DONE_FIRST) begin
        check_underruns(0, "realigned after the rst_smp_n sweep");
        plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
        plan_alternative[run_slot][run_symbol + 1] = 0;
      end
      wait_until_cycle(boundary + offset);
      pulse_rst_core(8);
      wait_symbols(1);
      wait_cfg(30);
      read_register(REG_UNDERRUN_COUNT, count);
      if (int'(count) - total != 1) begin
        fail($sformatf("rst_core_n at %0d cycles from a boundary: %0d underruns, expected 1", offset,
                       int'(count) - total));
      end
      $display("rst_core_n at %0d cycles from a boundary: %0d underruns", offset, int'(count) - total);
      total = count;
    end
    wait_symbols(2);
    check_underruns(total, "builds after the rst_core_n sweep");

    // the handshake builds a set again
    stop_traffic();
    commit_at_once("commit after the rst_core_n sweep");
    set_enable(1'b1);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);
    check_underruns(total, "traffic after the rst_core_n sweep");
  endtask

  // rst_smp_n alone while the done toggle from clk_core stands at 1. Only rst_core_n clears that toggle
  // and every completed build flips it, so the run counts builds from start_bench. A build returns done
  // 2,059 or 2,060 cycles after the boundary that requests it, so a reset 1,000 cycles after a boundary
  // aborts that build and one 2,120 cycles after it comes after its done. The request tag restarts with
  // each rst_smp_n, and the last build before the three resets is the 5th, 2nd and 4th since the restart,
  // so one of them returns tag 0 however the count starts.
  //
  // The checks allow exactly the effects of the reset that the specification states:
  // - tx_i, tx_q, tx_layer and tx_sym are 0 from the assertion until the next aligning PPS
  // - syn_fcw is 0 during the reset, and one strobe sends FCW_NOM after the release
  // - the loss of reference is counted from the release (FCW_NOM again 1.5 PPS_PERIOD later without PPS)
  // - STATUS.DPLL_PENDING is set in the first cycle after the release
  longint      toggle_pins [$];
  longint      toggle_assertions [$];
  longint      toggle_releases [$];
  logic [11:0] trace_address [$];
  logic [33:0] trace_reference [$];
  logic [33:0] trace_values [$];

  task automatic read_trace();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    trace_values.delete();
    foreach (trace_address[index]) begin
      axi_read(trace_address[index], data, response, done);
      if (!done) begin
        fail($sformatf("read of %h not completed", trace_address[index]));
      end
      trace_values.push_back({response, data});
    end
  endtask

  task automatic compare_trace(input string what);
    foreach (trace_reference[index]) begin
      if (trace_values[index] !== trace_reference[index]) begin
        fail($sformatf("%s: register %h reads %h with response %b, before the first reset %h with %b", what,
                       trace_address[index], trace_values[index][31:0], trace_values[index][33:32],
                       trace_reference[index][31:0], trace_reference[index][33:32]));
      end
    end
  endtask

  // register reads 300 cycles into symbol 2
  task automatic trace_point();
    wait_symbol_done(0, 1);
    wait_symbols(1);
    wait_until_cycle(symbol_start_cycle + 300);
    read_trace();
  endtask

  task automatic toggle_reset(input int symbol, input int offset, input string what);
    logic [31:0] status;
    if (symbol == 1) begin
      wait_aligned();
    end else begin
      wait_symbol_done(0, symbol - 1);
      wait_symbols(1);
    end
    wait_until_cycle(symbol_start_cycle - TX_LAT + offset);

    // the symbol on air proves that its build completed
    if (check_state != CHECK_RUN || run_symbol != symbol || !match_primary || all_zero) begin
      fail($sformatf("%s: slot 0 symbol %0d is not on air with its built samples", what, symbol));
    end
    check_state = CHECK_IDLE;
    toggle_assertions.push_back(smp_cycles);
    pulse_rst_smp(8);
    toggle_releases.push_back(smp_cycles);
    $display("%s at %0d cycles after the boundary of symbol %0d", what, offset, symbol);

    // an access in the first cycle after the release
    read_register(REG_STATUS, status);
    if (!status[STATUS_DPLL_PENDING]) begin
      fail($sformatf("%s: STATUS %h in the first cycle after it, expected DPLL_PENDING", what, status));
    end
    wait_smp(40);
    align(1'b1, 0);
    toggle_pins.push_back(last_pps_cycle);
  endtask

  task automatic test_resets_toggle();
    longint starts [$];
    longint ends [$];
    longint window_low [$];
    longint window_base [$];
    string  window_name [$];
    bit     window_used [$];
    longint due;
    longint next_end;
    bit     found;

    load_case("resets");
    start_data_run(0);
    plan_fill(0, PLAN_NONE, 1'b0);
    trace_address = '{REG_STATUS, REG_UNDERRUN_COUNT, REG_SATURATION_COUNT, REG_PPS_SPURIOUS, REG_TIME,
                      REG_FEED_MAX, REG_PHASE_ERROR, REG_FCW, REG_FCW_AVG};
    strobe_logging = 1'b1;
    axi_watch = 1'b1;
    align(1'b1, 0);
    toggle_pins.push_back(last_pps_cycle);

    // builds 1 to 5 done and 6 aborted, so the toggle stands at 1 (5 dones)
    trace_point();
    trace_reference = trace_values;
    toggle_reset(5, 1000, "first rst_smp_n");

    // two more builds done and none running (7 dones)
    toggle_reset(1, 2120, "second rst_smp_n");

    // four more builds done and the fifth aborted (11 dones)
    trace_point();
    compare_trace("after the second rst_smp_n");
    toggle_reset(4, 1000, "third rst_smp_n");

    // seven build periods after the third reset
    trace_point();
    compare_trace("after the third rst_smp_n");
    wait_symbol_done(0, 7);
    check_underruns(0, "seven symbols after the third rst_smp_n");
    check_status_bit(STATUS_UNDERRUN, 1'b0, "seven symbols after the third rst_smp_n");
    strobe_logging = 1'b0;
    axi_watch = 1'b0;

    // expected strobes: one after each release, and one for a loss 1.5 PPS_PERIOD after an aligning PPS
    // or a release that no PPS or reset follows
    foreach (toggle_releases[index]) begin
      window_low.push_back(toggle_releases[index]);
      window_base.push_back(toggle_releases[index]);
      window_name.push_back($sformatf("release %0d", index + 1));
      window_used.push_back(1'b0);
    end
    starts = {toggle_pins, toggle_releases};
    ends = {toggle_pins, toggle_assertions};
    foreach (starts[index]) begin
      due = starts[index] + (3 * longint'(dpll_period)) / 2;
      next_end = smp_cycles;
      foreach (ends[other]) begin
        if (ends[other] > starts[index] && ends[other] < next_end) begin
          next_end = ends[other];
        end
      end
      if (next_end > due + 40) begin
        window_low.push_back(due - 10);
        window_base.push_back(starts[index]);
        window_name.push_back($sformatf("loss after cycle %0d", starts[index]));
        window_used.push_back(1'b0);
      end else if (next_end > due - 10) begin
        fail($sformatf("run timing: cycle %0d meets the loss window after cycle %0d", next_end, starts[index]));
      end
    end

    // every logged strobe belongs to exactly one expected one
    foreach (logged_strobe_cycle[index]) begin
      found = 1'b0;
      foreach (window_low[window]) begin
        if (!found && !window_used[window] && logged_strobe_cycle[index] >= window_low[window]
            && logged_strobe_cycle[index] <= window_low[window] + 50) begin
          window_used[window] = 1'b1;
          found = 1'b1;
          $display("strobe with %0d at %0d cycles after the %s", logged_strobe_value[index],
                   logged_strobe_cycle[index] - window_base[window], window_name[window]);
        end
      end
      if (!found) begin
        fail($sformatf("syn_fcw_stb at cycle %0d, which no release or loss explains", logged_strobe_cycle[index]));
      end
      if (logged_strobe_value[index] !== 24'(FCW_CENTER)) begin
        fail($sformatf("strobe at cycle %0d with %0d, expected FCW_NOM %0d", logged_strobe_cycle[index],
                       logged_strobe_value[index], FCW_CENTER));
      end
    end
    foreach (window_used[window]) begin
      if (!window_used[window]) begin
        fail($sformatf("no strobe for the %s", window_name[window]));
      end
    end
  endtask

  // rst_cfg_n and rst_smp_n in each cycle of the status snapshot handshake. The handshake runs all
  // the time, one round in six or seven clk_smp cycles, and starts again after either reset, so
  // resets at twelve consecutive cycles from a fixed point after the last release meet every cycle
  // of a round.
  task automatic check_snapshot(input logic [31:0] underruns, input logic [31:0] spurious, input logic [31:0] fcw,
                                input logic [31:0] time_value, input string what);
    check_register(REG_UNDERRUN_COUNT, underruns, what);
    check_register(REG_PPS_SPURIOUS, spurious, what);
    check_register(REG_FCW, fcw, what);
    check_register(REG_TIME, time_value, what);
  endtask

  task automatic test_resets_snapshot();
    logic [31:0] status;
    logic [31:0] underruns;
    logic [31:0] spurious;
    logic [31:0] time_value;
    longint anchor;
    int strobes_before;
    int word;
    string what;

    load_case("resets");
    start_data_run(0);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);

    // clk_smp counts that are not zero: a spurious PPS and one underrun, then traffic stops
    wait_smp(1000);
    @(posedge clk_core);
    settle();
    ptp_pps = 1'b1;
    repeat (100) @(posedge clk_core);
    settle();
    ptp_pps = 1'b0;
    wait_symbol_done(0, 2);
    wait_symbols(1);
    wait_until_cycle(symbol_start_cycle + 900);
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    pulse_rst_core(8);
    wait_symbols(2);
    stop_traffic();
    wait_cfg(30);
    read_register(REG_UNDERRUN_COUNT, underruns);
    read_register(REG_PPS_SPURIOUS, spurious);
    read_register(REG_TIME, time_value);
    if (underruns != 1 || spurious != 1) begin
      fail($sformatf("UNDERRUN_COUNT %0d and PPS_SPURIOUS %0d before the snapshot sweeps, expected 1 and 1",
                     underruns, spurious));
    end
    check_snapshot(underruns, spurious, FCW_CENTER, time_value, "before the snapshot sweeps");

    // rst_cfg_n: an access in the first cycle after it, then the clk_smp values again
    anchor = cfg_cycles;
    for (int offset = 0; offset < 12; offset++) begin
      what = $sformatf("rst_cfg_n at %0d cycles into the snapshot sweep", offset);
      if (cfg_cycles > anchor + 48 + offset) begin
        fail($sformatf("%s: the sweep point has passed", what));
      end
      while (cfg_cycles < anchor + 48 + offset) begin
        @(posedge clk_cfg);
      end
      settle();
      rst_cfg_n = 1'b0;
      axi_idle();
      wait_cfg(8);
      rst_cfg_n = 1'b1;
      anchor = cfg_cycles;
      ctrl_enable = 1'b0;
      read_register(REG_STATUS, status);
      if (!status[STATUS_DPLL_PENDING] || status[STATUS_ALIGNED]) begin
        fail($sformatf("%s: STATUS %h in the first cycle after it, expected DPLL_PENDING and not ALIGNED", what,
                       status));
      end
      wait_cfg(14);
      check_snapshot(underruns, spurious, FCW_CENTER, time_value, what);
    end
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    commit_dpll();

    // the snapshot registers read 0 while clk_smp is in reset
    rst_smp_n = 1'b0;
    wait_cfg(12);
    check_snapshot(0, 0, 0, 0, "while rst_smp_n is asserted");
    rst_smp_n = 1'b1;
    wait_cfg(10);

    // rst_smp_n: FCW_NOM again at the release, an access in the first cycle after it, and the
    // counts read 0 once the snapshot has come back
    anchor = smp_cycles;
    for (int offset = 0; offset < 12; offset++) begin
      what = $sformatf("rst_smp_n at %0d cycles into the snapshot sweep", offset);
      word = FCW_CENTER + 16 + offset;
      write_register(REG_FCW_NOM, word);
      commit_dpll();
      wait_cfg(14);
      check_register(REG_FCW, word, $sformatf("DPLL commit before %s", what));
      if (smp_cycles > anchor + 400 + offset) begin
        fail($sformatf("%s: the sweep point has passed", what));
      end
      wait_until_cycle(anchor + 400 + offset);
      strobes_before = strobe_count;
      pulse_rst_smp(8);
      anchor = smp_cycles;
      read_register(REG_STATUS, status);
      if (!status[STATUS_DPLL_PENDING]) begin
        fail($sformatf("%s: STATUS %h in the first cycle after it, expected DPLL_PENDING", what, status));
      end
      expect_strobes(strobes_before, 1, word, 40, what);
      wait_cfg(14);
      check_snapshot(0, 0, word, 0, what);
    end

    // traffic again
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    commit_dpll();
    commit_at_once("commit after the snapshot sweeps");
    set_enable(1'b1);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);
    check_underruns(0, "traffic after the snapshot sweeps");
  endtask

  // two and three resets together, each at its minimum length, from random points in traffic
  task automatic test_resets_together();
    int masks [$];
    int mask;
    int delay;
    int strobes_before;
    logic [31:0] value;
    logic [31:0] underruns;
    logic [1:0] response;
    bit done;
    string names;

    load_case("resets");
    start_data_run(0);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    // bit 0 rst_core_n, bit 1 rst_smp_n, bit 2 rst_cfg_n
    masks = '{3, 5, 6, 7, 3, 5, 6, 7};
    foreach (masks[index]) begin
      mask = masks[index];
      names = {mask[0] ? " rst_core_n" : "", mask[1] ? " rst_smp_n" : "", mask[2] ? " rst_cfg_n" : ""};
      delay = $urandom_range(SYMBOL_CYCLES + 200, 0);
      wait_smp(delay);
      $display("resets%s together after %0d cycles", names, delay);
      check_state = CHECK_OFF;
      strobes_before = strobe_count;
      #($urandom_range(15000, 0) * 0.001);
      if (mask[0]) begin
        rst_core_n = 1'b0;
      end
      if (mask[1]) begin
        rst_smp_n = 1'b0;
      end
      if (mask[2]) begin
        rst_cfg_n = 1'b0;
        axi_idle();
        ctrl_enable = 1'b0;
      end
      fork
        begin
          if (mask[0]) begin
            wait_smp(8);
            rst_core_n = 1'b1;
          end
        end
        begin
          if (mask[1]) begin
            wait_smp(8);
            rst_smp_n = 1'b1;
          end
        end
        begin
          if (mask[2]) begin
            wait_cfg(8);
            rst_cfg_n = 1'b1;
          end
        end
      join

      // an access in the first cycle after the last release
      axi_read(REG_ID, value, response, done);
      if (!done || response !== OKAY || value !== 32'h50525401) begin
        fail($sformatf("resets%s: ID read in the first cycle after them: done %0d, response %b, data %h", names,
                       done, response, value));
      end

      // ENABLE falls with rst_cfg_n and alignment with rst_smp_n, so the bus is idle now.
      wait_smp(20);
      check_state = CHECK_IDLE;
      run_may_stop = 1'b0;
      if (mask[1] && !mask[2]) begin
        expect_strobes(strobes_before, 1, FCW_CENTER, 40, {"release of", names});
      end else begin
        expect_strobes(strobes_before, 0, 0, 40, {"release of", names});
      end
      if (mask[2]) begin
        write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
        strobes_before = strobe_count;
        commit_dpll();
        expect_strobes(strobes_before, 1, FCW_CENTER, 20, {"DPLL commit after", names});
      end

      // The staging registers have no reset, so the set staged at the start is committed again.
      commit_at_once({"commit after", names});
      set_enable(1'b1);
      wait_cfg(30);
      read_register(REG_UNDERRUN_COUNT, underruns);
      if (mask[1] && underruns != 0) begin
        fail($sformatf("resets%s: UNDERRUN_COUNT %0d after rst_smp_n", names, underruns));
      end
      plan_fill(0, PLAN_NONE, 1'b0);
      align(1'b1, 0);
      wait_symbol_done(0, 3);
      check_underruns(underruns, {"traffic after", names});
    end
  endtask

  // rst_smp_n early in a saturating build. The reset clears the request toggle to 0, so it is aimed at a
  // build that leaves the toggle at 0 (the second request since the reset of start_bench): an ignored
  // reset then shows no toggle change, and the build would run on. A build stopped before bin 256 of
  // layer 0 has no stage result, so SATURATION_COUNT keeps its value until a new alignment.
  task automatic test_resets_abort();
    logic [31:0] earlier;
    int symbol1;

    load_case("mixed");
    start_data_run(2);
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    plan_slot(0, 2);
    symbol1 = block_saturations(2, 0, 1, 1);
    if (symbol1 == 0) begin
      fail("the full-scale set does not saturate in symbol 1");
    end

    // first request, then traffic stops
    align(1'b1, 0);
    wait_until_cycle(last_pps_cycle + 100);
    stop_traffic();
    wait_smp(2500);
    read_register(REG_SATURATION_COUNT, earlier);
    if (earlier > symbol1) begin
      fail($sformatf("SATURATION_COUNT %0d after one build of symbol 1, expected at most %0d", earlier, symbol1));
    end

    // second request, reset about 130 clk_core cycles into its build
    set_enable(1'b1);
    align(1'b1, 0);
    wait_until_cycle(last_pps_cycle + 100);
    check_state = CHECK_IDLE;
    pulse_rst_smp(8);
    wait_smp(2400);
    check_saturations(earlier, earlier, "rst_smp_n 100 cycles into the build of symbol 1");

    // the next alignment builds symbol 1 whole
    align(1'b1, 0);
    wait_symbol_done(0, 1);
    check_saturations(earlier + symbol1, earlier + block_saturations(2, 0, 1, 2), "symbol 1 after rst_smp_n");
    check_underruns(0, "symbol 1 after rst_smp_n");
  endtask

  // configuration commit: at once while unaligned, refusals, pending, rst_cfg_n around the copy
  task automatic test_config();
    logic [31:0] value;
    logic [31:0] saved;
    logic [1:0] response;
    bit done;
    int active;
    int staged;
    int refused_layer [$];
    int refused_field [$];
    logic [31:0] refused_value [$];
    string refused_what [$];
    logic [11:0] address;

    load_case("config");
    start_data_run(0);

    // commit before enable and with no PPS completes at once
    stage_set(1);
    commit_at_once("commit while enabled without a PPS");

    // each refused check leaves everything unchanged, other CTRL bits act
    refused_layer = '{0, 1, 2, 3, 0, 1, 2};
    refused_field = '{0, 0, 0, 0, 2, 2, 2};
    refused_value = '{32'h00000023, 32'h00000017, 32'h00060025, 32'h00000331, 32'h00000001, 32'h0000000D,
                      32'h00080003};
    refused_what = '{"comb 4 with 6 symbols", "comb 12 with 4 symbols", "k_off 6 with comb 6",
                     "l_start 3 with 12 symbols", "P 1", "P 13", "OFFSET 8 with P 3"};
    foreach (refused_layer[index]) begin
      address = REG_LAYER + 12'(32 * refused_layer[index] + 4 * refused_field[index]);
      read_register(address, saved);
      write_register(address, refused_value[index]);
      if (index == 0) begin
        write_register(REG_CTRL, CTRL_COMMIT);
        check_register(REG_CTRL, 0, "ENABLE written with a refused COMMIT");
        ctrl_enable = 1'b0;
      end else begin
        write_ctrl(CTRL_COMMIT);
      end
      wait_cfg(10);
      read_status(value);
      if (!value[STATUS_CONFIG_ERROR] || value[STATUS_COMMIT_PENDING]) begin
        fail($sformatf("%s: STATUS %h, expected CONFIG_ERROR and no COMMIT_PENDING", refused_what[index], value));
      end
      write_register(REG_STATUS, 32'h1 << STATUS_CONFIG_ERROR);
      check_status_bit(STATUS_CONFIG_ERROR, 1'b0, "CONFIG_ERROR cleared");
      write_register(address, saved);
    end
    set_enable(1'b1);

    // the set committed at once is on air
    plan_fill(1, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    // while aligned the commit waits: layer writes and a second COMMIT are refused
    stage_set(0);
    write_ctrl(CTRL_COMMIT);
    check_status_bit(STATUS_COMMIT_PENDING, 1'b1, "commit while aligned");
    read_register(REG_LAYER + 12'h04, saved);
    write_expect(REG_LAYER + 12'h04, 32'h00000ABC, 4'hF, SLVERR);
    check_register(REG_LAYER + 12'h04, saved, "layer write during COMMIT_PENDING");
    write_expect(REG_CTRL, CTRL_COMMIT, 4'hF, SLVERR);
    check_register(REG_CTRL, CTRL_ENABLE, "COMMIT during COMMIT_PENDING");
    write_register(REG_DPLL_KP, 0);
    wait_symbols(1);
    check_status_bit(STATUS_COMMIT_PENDING, 1'b1, "commit waits for symbol 0");

    // clearing ENABLE leaves the unit unaligned and the copy goes ahead
    stop_traffic();
    wait_status(STATUS_COMMIT_PENDING, 1'b0, 40, "copy once unaligned");
    set_enable(1'b1);
    plan_fill(0, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 2);

    // rst_cfg_n in each cycle around the copy leaves a whole old or new set
    active = 0;
    for (int item = -1; item <= 4; item++) begin
      stop_traffic();
      staged = 1 - active;
      stage_set(staged);
      fork
        begin
          axi_write(REG_CTRL, CTRL_COMMIT, 4'hF, response, done);
        end
        begin
          wait (s_axi_awvalid && s_axi_wvalid);
          if (item < 0) begin
            wait_cfg(1);
          end else begin
            wait_write_accept();
            wait_cfg(item);
          end
          rst_cfg_n = 1'b0;
          wait_cfg(8);
          rst_cfg_n = 1'b1;
        end
      join
      axi_idle();
      wait_cfg(4);
      read_status(value);
      if (value[STATUS_COMMIT_PENDING] || value[STATUS_CONFIG_ERROR]) begin
        fail($sformatf("STATUS %h after rst_cfg_n around a copy", value));
      end
      set_enable(1'b1);
      plan_fill(staged, active, 1'b0);
      align(1'b1, 0);
      wait_symbol_done(0, 1);
      if (last_outcome == OUTCOME_PRIMARY) begin
        active = staged;
      end
      $display("rst_cfg_n %0d cycles after the COMMIT: %s set on air", item,
               (last_outcome == OUTCOME_PRIMARY) ? "new" : "old");
    end
  endtask

  // AXI errors, strobes, same-cycle access and back-pressure
  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    longint read_accept;
    longint write_accept;
    bit write_seen;
    bit read_seen;
    bit data_seen;
    bit response_seen;
    int cycles;
    logic [11:0] unmapped [$];
    logic [11:0] resets_address [$];
    logic [31:0] resets_value [$];
    logic [11:0] mask_address [$];
    logic [31:0] mask_value [$];
    logic [11:0] held_address [$];
    logic [31:0] held_value [$];
    logic [31:0] held_mask [$];
    logic [31:0] update;
    logic [3:0] strobe;
    int other;

    load_case("axi");
    start_bench();
    check_state = CHECK_IDLE;

    // reset values
    resets_address = '{REG_ID, REG_CTRL, REG_STATUS, REG_UNDERRUN_COUNT, REG_SATURATION_COUNT, REG_PPS_SPURIOUS,
                       REG_TIME, REG_FEED_MAX, REG_DPLL_KP, REG_DPLL_KI, REG_DPLL_SHIFT, REG_DPLL_AVG_SHIFT,
                       REG_FCW_NOM, REG_PPS_PERIOD, REG_PPS_LAT, REG_PHASE_ERROR, REG_FCW, REG_FCW_AVG};
    resets_value = '{32'h50525401, 0, 0, 0, 0, 0, 0, 0, 0, 0, 16, 8, 0, 61440000, 4, 0, 0, 0};
    foreach (resets_address[index]) begin
      check_register(resets_address[index], resets_value[index], "reset value");
    end

    // writable bits
    mask_address = '{REG_DPLL_KP, REG_DPLL_KI, REG_DPLL_SHIFT, REG_DPLL_AVG_SHIFT, REG_FCW_NOM, REG_PPS_PERIOD,
                     REG_PPS_LAT, REG_LAYER + 12'h60, REG_LAYER + 12'h64, REG_LAYER + 12'h68, REG_LAYER + 12'h6C,
                     REG_LAYER + 12'h70};
    mask_value = '{32'hFFFF, 32'hFFFF, 32'h1F, 32'hF, 32'hFFFFFF, 32'h3FFFFFF, 32'hF, 32'h000F0F37, 32'hFFF,
                   32'h0FFF000F, 32'hFFFFFFFF, 32'hFFF};
    foreach (mask_address[index]) begin
      write_register(mask_address[index], 32'hFFFFFFFF);
      check_register(mask_address[index], mask_value[index], "writable bits");
    end
    write_register(REG_ID, 32'h0);
    check_register(REG_ID, 32'h50525401, "ID after a write");

    // unmapped and misaligned addresses
    write_register(REG_DPLL_KP, 32'h1111);
    unmapped = '{12'h020, 12'h03C, 12'h06C, 12'h0FC, 12'h114, 12'h17C, 12'h180, 12'h840, 12'hFFC,
                 12'h041, 12'h042, 12'h043, 12'h101};
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], value, SLVERR);
      if (value !== 32'd0) begin
        fail($sformatf("SLVERR read of %h returned %h", unmapped[index], value));
      end
      write_expect(unmapped[index], 32'h2222, 4'hF, SLVERR);
    end
    check_register(REG_DPLL_KP, 32'h1111, "DPLL_KP after writes to unmapped addresses");

    // byte strobes
    write_register(REG_LAYER + 12'h0C, 32'h11223344);
    write_expect(REG_LAYER + 12'h0C, 32'hAABBCCDD, 4'b0101, OKAY);
    check_register(REG_LAYER + 12'h0C, 32'h11BB33DD, "strobes 0101");
    write_expect(REG_LAYER + 12'h0C, 32'h55667788, 4'b1000, OKAY);
    check_register(REG_LAYER + 12'h0C, 32'h55BB33DD, "strobe 1000");
    write_expect(REG_DPLL_KP, 32'hABCD, 4'b0001, OKAY);
    check_register(REG_DPLL_KP, 32'h11CD, "strobe 0001");
    write_expect(REG_DPLL_KP, 32'h0000, 4'b0000, OKAY);
    check_register(REG_DPLL_KP, 32'h11CD, "no strobe");

    // W1 and W1C bits under a low strobe
    write_register(REG_LAYER + 12'h20, 32'h0);
    write_register(REG_LAYER + 12'h40, 32'h0);
    write_register(REG_LAYER + 12'h00, 32'h000F0F37);
    write_expect(REG_CTRL, CTRL_COMMIT, 4'b1110, OKAY);
    wait_cfg(10);
    read_status(value);
    if (value[STATUS_CONFIG_ERROR] || value[STATUS_COMMIT_PENDING]) begin
      fail($sformatf("COMMIT acted with its byte strobe low: STATUS %h", value));
    end
    write_register(REG_CTRL, CTRL_COMMIT);
    wait_cfg(10);
    check_status_bit(STATUS_CONFIG_ERROR, 1'b1, "refused commit");
    write_expect(REG_STATUS, 32'h1 << STATUS_CONFIG_ERROR, 4'b1101, OKAY);
    check_status_bit(STATUS_CONFIG_ERROR, 1'b1, "W1C with its byte strobe low");
    write_expect(REG_STATUS, 32'h1 << STATUS_CONFIG_ERROR, 4'b0010, OKAY);
    check_status_bit(STATUS_CONFIG_ERROR, 1'b0, "W1C");

    // read and write of one register presented in one cycle
    write_register(REG_DPLL_KI, 32'h1111);
    @(posedge clk_cfg);
    settle();
    s_axi_awaddr = REG_DPLL_KI;
    s_axi_wdata = 32'h2222;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = REG_DPLL_KI;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    read_accept = -1;
    write_accept = -1;
    value = 32'hDEAD;
    cycles = 0;
    while ((s_axi_awvalid || s_axi_arvalid || s_axi_rready || s_axi_bready) && cycles < 100) begin
      @(posedge clk_cfg);
      cycles++;
      write_seen = s_axi_awready && s_axi_wready && s_axi_awvalid;
      read_seen = s_axi_arready && s_axi_arvalid;
      data_seen = s_axi_rvalid && s_axi_rready;
      response_seen = s_axi_bvalid && s_axi_bready;
      if (data_seen) begin
        value = s_axi_rdata;
      end
      settle();
      if (write_seen) begin
        write_accept = cfg_cycles;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_seen) begin
        read_accept = cfg_cycles;
        s_axi_arvalid = 1'b0;
      end
      if (data_seen) begin
        s_axi_rready = 1'b0;
      end
      if (response_seen) begin
        s_axi_bready = 1'b0;
      end
    end
    axi_idle();
    if (read_accept < 0 || write_accept < 0) begin
      fail("read and write presented together were not both served");
    end else if (read_accept <= write_accept && value !== 32'h1111) begin
      fail($sformatf("read accepted with or before the write returned %h, expected the old 1111", value));
    end else if (read_accept > write_accept && value !== 32'h2222) begin
      fail($sformatf("read accepted after the write returned %h", value));
    end
    $display("read accepted %0d cycles after the write", read_accept - write_accept);

    // no write without both address and data
    @(posedge clk_cfg);
    settle();
    s_axi_awaddr = REG_DPLL_KI;
    s_axi_awvalid = 1'b1;
    repeat (6) begin
      @(posedge clk_cfg);
      if (s_axi_awready) begin
        fail("write address accepted without write data");
      end
    end
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h3333;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    repeat (6) begin
      @(posedge clk_cfg);
      if (s_axi_wready) begin
        fail("write data accepted without a write address");
      end
    end
    settle();
    s_axi_wvalid = 1'b0;
    check_register(REG_DPLL_KI, 32'h2222, "DPLL_KI after half requests");

    // back-pressure on B: the response holds and no other write is accepted
    @(posedge clk_cfg);
    settle();
    s_axi_awaddr = REG_DPLL_KI;
    s_axi_wdata = 32'h4444;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    wait_write_accept();
    settle();
    s_axi_wdata = 32'h5555;
    repeat (12) begin
      @(posedge clk_cfg);
      if (s_axi_awready) begin
        fail("write accepted while a write response was pending");
      end
    end
    if (!s_axi_bvalid || s_axi_bresp !== OKAY) begin
      fail("write response not held under back-pressure");
    end
    settle();
    s_axi_bready = 1'b1;
    wait_write_accept();
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_write_response();
    settle();
    s_axi_bready = 1'b0;
    check_register(REG_DPLL_KI, 32'h5555, "writes under back-pressure");

    // back-pressure on R
    @(posedge clk_cfg);
    settle();
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    wait_read_accept();
    settle();
    s_axi_arvalid = 1'b0;
    repeat (12) @(posedge clk_cfg);
    if (!s_axi_rvalid || s_axi_rdata !== 32'h50525401 || s_axi_rresp !== OKAY) begin
      fail("read data not held under back-pressure");
    end
    settle();
    s_axi_rready = 1'b1;
    @(posedge clk_cfg);
    settle();
    s_axi_rready = 1'b0;

    // DPLL_COMMIT while the previous one is pending: SLVERR and the whole write ignored
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    write_register(REG_CTRL, CTRL_DPLL_COMMIT);
    write_expect(REG_CTRL, CTRL_DPLL_COMMIT | CTRL_ENABLE, 4'hF, SLVERR);
    check_register(REG_CTRL, 0, "CTRL after a refused DPLL_COMMIT");
    wait_status(STATUS_DPLL_PENDING, 1'b0, 20, "DPLL commit");
    write_register(REG_CTRL, CTRL_DPLL_COMMIT);
    wait_status(STATUS_DPLL_PENDING, 1'b0, 20, "DPLL commit after a refusal");

    // staging and DPLL registers hold their values through traffic on the others
    held_address = '{REG_DPLL_KP, REG_DPLL_KI, REG_DPLL_SHIFT, REG_DPLL_AVG_SHIFT, REG_FCW_NOM, REG_PPS_PERIOD,
                     REG_PPS_LAT};
    held_mask = '{32'hFFFF, 32'hFFFF, 32'h1F, 32'hF, 32'hFFFFFF, 32'h3FFFFFF, 32'hF};
    for (int layer = 0; layer < 4; layer++) begin
      for (int field = 0; field < 5; field++) begin
        held_address.push_back(REG_LAYER + 12'(32 * layer + 4 * field));
        held_mask.push_back(mask_value[7 + field]);
      end
    end
    foreach (held_address[index]) begin
      held_value.push_back(register_pattern(index));
      write_register(held_address[index], held_value[index]);
    end
    foreach (held_address[index]) begin
      write_expect(held_address[index], ~held_value[index], 4'b0000, OKAY);
      other = (index + 7) % held_address.size();
      check_register(held_address[other], held_value[other] & held_mask[other], "read between writes");
      write_register(REG_ID, held_value[index] ^ 32'h5A5A5A5A);
      write_expect(12'h0FC, ~held_value[index], 4'hF, SLVERR);
      write_register(REG_CTRL, 32'd0);
      read_register(REG_STATUS, value);
    end
    check_held(held_address, held_value, held_mask, "after traffic on other registers");

    // byte strobes 0001 to 1111 in turn across the registers
    foreach (held_address[index]) begin
      strobe = 4'((index % 15) + 1);
      update = register_pattern(index + held_address.size());
      write_expect(held_address[index], update, strobe, OKAY);
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          held_value[index][8 * lane +: 8] = update[8 * lane +: 8];
        end
      end
    end
    check_held(held_address, held_value, held_mask, "after byte-strobe writes");
  endtask

  // a distinct byte for every register and lane
  function automatic logic [31:0] register_pattern(int index);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[8 * lane +: 8] = 8'((4 * index + lane) * 37 + 11);
    end
    return value;
  endfunction

  task automatic check_held(input logic [11:0] address [$], input logic [31:0] value [$],
                            input logic [31:0] mask [$], input string what);
    foreach (address[index]) begin
      check_register(address[index], value[index] & mask[index], what);
    end
  endtask

  // OCC: shift on scan_clk, two capture pulses per fall of scan_en, no strobe in test modes
  // The RTL runs the clk_smp logic on scan_clk in shift, while a scan-inserted netlist shifts its
  // chains there instead. The checks in shift therefore judge only when outputs change, and the
  // capture pulses are counted on tx_layer only from the functional state, before any scan_clk edge.
  localparam realtime OCC_WINDOW = 40 * 2.0 * SMP_HALF_PS * 0.001;

  realtime layer_change_time [$];
  realtime sample_change_time [$];
  realtime axi_change_time [$];
  realtime scan_out_change_time [$];
  realtime scan_rise_time [$];
  realtime smp_rise_time [$];
  realtime core_rise_time [$];

  always @(tx_layer) begin
    if (scan_mode) begin
      layer_change_time.push_back($realtime);
    end
  end

  always @(tx_i or tx_q or tx_layer or tx_sym or syn_fcw or syn_fcw_stb) begin
    if (scan_mode) begin
      sample_change_time.push_back($realtime);
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bresp or s_axi_bvalid or s_axi_arready or s_axi_rdata
           or s_axi_rresp or s_axi_rvalid) begin
    if (scan_mode) begin
      axi_change_time.push_back($realtime);
    end
  end

  always @(scan_out) begin
    if (scan_mode) begin
      scan_out_change_time.push_back($realtime);
    end
  end

  always @(posedge scan_clk) begin
    if (scan_mode) begin
      scan_rise_time.push_back($realtime);
    end
  end

  always @(posedge clk_smp) begin
    if (scan_mode) begin
      smp_rise_time.push_back($realtime);
    end
  end

  always @(posedge clk_core) begin
    if (scan_mode) begin
      core_rise_time.push_back($realtime);
    end
  end

  task automatic clear_activity();
    layer_change_time.delete();
    sample_change_time.delete();
    axi_change_time.delete();
    scan_out_change_time.delete();
    scan_rise_time.delete();
    smp_rise_time.delete();
    core_rise_time.delete();
  endtask

  task automatic stop_clocks();
    core_clock_run = 1'b0;
    smp_clock_run = 1'b0;
    scan_clock_run = 1'b0;
    #100.0;
  endtask

  task automatic start_functional_clocks();
    core_clock_run = 1'b1;
    smp_clock_run = 1'b1;
  endtask

  function automatic int edge_index(input realtime edges [$], input realtime when);
    foreach (edges[index]) begin
      if (edges[index] == when) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Changes of one group lie on the rising edges of its clock. A capture limit (most >= 0) also
  // holds them to that many edges, and to consecutive ones, as the pulses of one OCC arrive.
  function automatic void check_edges(input string what, input realtime changes [$], input realtime edges [$],
                                      input int most);
    int first;
    int last;
    int index;
    int distinct;
    realtime previous;
    first = -1;
    last = -1;
    distinct = 0;
    previous = -1.0;
    foreach (changes[change]) begin
      index = edge_index(edges, changes[change]);
      if (index < 0) begin
        fail($sformatf("%s: a change at %0.3f ns off the clock edges", what, changes[change]));
        return;
      end
      if (changes[change] != previous) begin
        distinct++;
        previous = changes[change];
      end
      first = (first < 0 || index < first) ? index : first;
      last = (index > last) ? index : last;
    end
    if (most < 0) begin
      return;
    end
    if (distinct > most) begin
      fail($sformatf("%s: changes at %0d clock edges, expected at most %0d", what, distinct, most));
    end else if (distinct > 0 && last - first + 1 != distinct) begin
      fail($sformatf("%s: changes at %0d clock edges that are not consecutive", what, distinct));
    end
  endfunction

  // shift with scan_clk stopped: no register of any domain may move while the functional clocks run
  task automatic check_quiet(input string what);
    clear_activity();
    #(OCC_WINDOW);
    if (smp_rise_time.size() == 0 || core_rise_time.size() == 0) begin
      fail($sformatf("%s: functional clocks not running", what));
    end
    if (sample_change_time.size() != 0 || axi_change_time.size() != 0 || scan_out_change_time.size() != 0) begin
      fail($sformatf("%s: outputs changed %0d times with scan_clk stopped (sample bus and control word %0d, AXI %0d, scan_out %0d)",
                     what, sample_change_time.size() + axi_change_time.size() + scan_out_change_time.size(),
                     sample_change_time.size(), axi_change_time.size(), scan_out_change_time.size()));
    end
  endtask

  // Shift with scan_clk running: outputs change on its rising edges alone, and the sample bus, the
  // control word or scan_out must move, since AXI alone runs on the clk_cfg mux. The RTL steps its
  // clk_smp logic there. A netlist shifts its chains, and with scan_in inverted every cycle each
  // scan_out bit toggles once its chain is flushed, so the shift goes on without a change for at most
  // SHIFT_LIMIT cycles, well above the longest chain of this design (about 1,100 flops).
  localparam int SHIFT_LIMIT = 4096;

  task automatic check_shift(input string what, input int cycles);
    int sent;
    clear_activity();
    scan_clock_run = 1'b1;
    sent = 0;
    while (sent < cycles || (sent < SHIFT_LIMIT && sample_change_time.size() == 0
                             && scan_out_change_time.size() == 0)) begin
      @(negedge scan_clk);
      scan_in = ~scan_in;
      sent++;
    end
    scan_clock_run = 1'b0;
    #100.0;
    if (scan_rise_time.size() < sent) begin
      fail($sformatf("%s: %0d scan_clk edges seen, expected %0d", what, scan_rise_time.size(), sent));
    end
    if (sample_change_time.size() == 0 && scan_out_change_time.size() == 0) begin
      fail($sformatf("%s: neither the sample bus, the control word nor scan_out changed in %0d scan_clk cycles",
                     what, sent));
    end
    check_edges({what, ", sample bus and control word"}, sample_change_time, scan_rise_time, -1);
    check_edges({what, ", AXI"}, axi_change_time, scan_rise_time, -1);
    check_edges({what, ", scan_out"}, scan_out_change_time, scan_rise_time, -1);
    $display("%s: %0d scan_clk edges, output changes: sample bus and control word %0d, AXI %0d, scan_out %0d", what,
             scan_rise_time.size(), sample_change_time.size(), axi_change_time.size(), scan_out_change_time.size());
  endtask

  // Every capture may move the clk_smp outputs on two consecutive clk_smp edges and nothing on
  // scan_clk. From the functional state tx_layer steps on both pulses.
  task automatic check_capture(input string what, input bit from_functional_state);
    realtime gap;
    realtime core_changes [$];
    realtime smp_changes [$];
    clear_activity();
    scan_en = 1'b0;
    #(OCC_WINDOW);
    check_edges({what, ", sample bus and control word"}, sample_change_time, smp_rise_time, 2);
    if (axi_change_time.size() != 0) begin
      fail($sformatf("%s: AXI outputs changed %0d times with scan_clk stopped", what, axi_change_time.size()));
    end
    foreach (scan_out_change_time[change]) begin
      if (edge_index(core_rise_time, scan_out_change_time[change]) >= 0) begin
        core_changes.push_back(scan_out_change_time[change]);
      end else begin
        smp_changes.push_back(scan_out_change_time[change]);
      end
    end
    check_edges({what, ", scan_out on clk_core"}, core_changes, core_rise_time, 2);
    check_edges({what, ", scan_out on clk_smp"}, smp_changes, smp_rise_time, 2);
    $display("%s: output changes: sample bus and control word %0d, tx_layer %0d, scan_out %0d on clk_core and %0d on clk_smp",
             what, sample_change_time.size(), layer_change_time.size(), core_changes.size(), smp_changes.size());
    if (!from_functional_state) begin
      return;
    end
    if (layer_change_time.size() != 2) begin
      fail($sformatf("%s: tx_layer changed %0d times in capture, expected 2", what, layer_change_time.size()));
    end else begin
      gap = layer_change_time[1] - layer_change_time[0];
      if (gap < 16.0 || gap > 16.6) begin
        fail($sformatf("%s: capture pulses %0.3f ns apart, expected one clk_smp period", what, gap));
      end
    end
  endtask

  task automatic test_occ();
    logic [31:0] value;
    int strobes_before;

    load_case("occ");
    start_data_run(0);

    // A ToD with its low byte 0 gives SFN 0, so every slot index lies below an OFFSET of 4,095.
    // Disabled layers are not checked at COMMIT and must send zeros with any setting.
    ptp_tod = 48'h1234_5678_9A00;
    for (int n = 0; n < 4; n++) begin
      write_register(REG_LAYER + 12'(32 * n + 8), 32'h0FFF_0002);
    end
    commit_at_once("disabled layers with OFFSET 4,095");
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);
    align(1'b1, 0);
    wait_symbol_done(0, 1);
    read_register(REG_TIME, value);
    if (value[9:0] != 10'd0 || value[20:16] != 5'd0) begin
      fail($sformatf("TIME %h after alignment to ToD %h, expected SFN 0 in slot 0", value, ptp_tod));
    end

    // The clocks stop about 1,000 clk_smp cycles after the boundary, while the next build writes
    // the CP buffers, so that the test modes begin with both ports of the macros in use.
    wait_smp(1000);

    // a DPLL commit in flight when the clocks stop would strobe during shift
    write_register(REG_FCW_NOM, FCW_CENTER + 3);
    strobes_before = strobe_count;
    wait_cfg(1);
    s_axi_awaddr = REG_CTRL;
    s_axi_wdata = CTRL_DPLL_COMMIT | CTRL_ENABLE;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    wait_write_accept();
    settle();
    axi_idle();
    check_state = CHECK_OFF;
    stop_clocks();

    // shift entered with scan_clk stopped, so the state stays the functional one
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'hA5;
    #20.0;
    start_functional_clocks();
    check_quiet("shift");

    // two captures from that state, each with a clean return to shift
    check_capture("first capture", 1'b1);
    scan_en = 1'b1;
    check_quiet("shift after the first capture");
    check_capture("second capture", 1'b1);
    scan_en = 1'b1;
    check_quiet("shift after the second capture");

    // shift on scan_clk, and a capture from whatever state it leaves
    check_shift("shift on scan_clk", 24);
    check_quiet("shift with scan_clk stopped again");
    check_capture("capture after shift", 1'b0);
    scan_en = 1'b1;
    check_quiet("shift after the capture after shift");
    check_shift("second shift on scan_clk", 5);
    if (strobe_count != strobes_before) begin
      fail("strobe counted in test modes");
    end

    // Reset through the test-mode bypass before leaving shift, since a netlist holds chain data.
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    #20.0;
    stop_clocks();
    scan_mode = 1'b0;
    scan_en = 1'b0;
    fcw_previous = syn_fcw;
    #20.0;

    // functional again
    start_functional_clocks();
    wait_smp(4);
    ctrl_enable = 1'b0;
    start_bench();
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    strobes_before = strobe_count;
    commit_dpll();
    expect_strobes(strobes_before, 1, FCW_CENTER, 20, "DPLL commit after test modes");
    stage_set(0);
    commit_at_once("commit after test modes");
    set_enable(1'b1);
    align(1'b1, 0);
    wait_symbol_done(0, 2);
  endtask

  // Transmit advance
  // The case file lists the advances of the shift run, each with the outcome of symbol 1 after an
  // alignment at PPS_LAT 4 that the reference model gives.
  localparam int ADVANCE_BASE     = 176;
  localparam int SYMBOL1_EXACT    = 0;
  localparam int SYMBOL1_UNDERRUN = 2;
  localparam int TX_ADVANCE_MAX   = 2047;

  // The edges of clk_core and clk_smp repeat every 52,164.58 ns (4,069 and 3,205 cycles), so PPS
  // pins a whole number of these steps apart meet both clocks in the same phase.
  localparam realtime GRID_NS      = 52164.58;
  localparam realtime SMP_CYCLE_NS = 2.0 * SMP_HALF_PS * 0.001;

  // Outputs from a PPS pin. The trace of an alignment at A = 0 is the reference, and one at A
  // must equal it A cycles later.
  localparam int OUTPUT_CYCLES = 9200;
  localparam int OUTPUT_FROM   = 12;

  logic [26:0] output_reference [OUTPUT_CYCLES];
  logic [26:0] output_current [OUTPUT_CYCLES];
  bit          output_on;
  longint      output_pin;

  always @(negedge clk_smp) begin
    longint index;
    index = smp_cycles - output_pin;
    if (output_on && index >= 0 && index < OUTPUT_CYCLES) begin
      output_current[index] = {tx_sym, tx_layer, tx_q, tx_i};
    end
  end

  function automatic int advance_count();
    return int'(case_memory[ADVANCE_BASE]);
  endfunction

  function automatic int advance_value(int index);
    return int'(case_memory[ADVANCE_BASE + 1 + index][15:0]);
  endfunction

  function automatic int advance_outcome(int index);
    return int'(case_memory[ADVANCE_BASE + 1 + index][31:16]);
  endfunction

  // the largest advance at which symbol 1 is exact
  function automatic int symbol1_last_exact();
    int last_exact;
    last_exact = -1;
    for (int index = 0; index < advance_count(); index++) begin
      if (advance_outcome(index) == SYMBOL1_EXACT && advance_value(index) > last_exact) begin
        last_exact = advance_value(index);
      end
    end
    return last_exact;
  endfunction

  function automatic int symbol1_expected(int advance);
    return (advance <= symbol1_last_exact()) ? SYMBOL1_EXACT : SYMBOL1_UNDERRUN;
  endfunction

  // set 0 on air from symbol 1, which may be sent as zeros
  function automatic void plan_advance(int outcome);
    plan_fill(0, PLAN_NONE, 1'b0);
    if (outcome == SYMBOL1_UNDERRUN) begin
      plan_primary[0][1] = PLAN_ZERO;
    end
  endfunction

  // scoreboard state for a PPS that has just risen at the pin
  task automatic enter_align(input bit from_idle, input int early_window, input int advance, input int other);
    align_advance = advance;
    align_advance_other = other;
    align_advance_used = -1;
    align_symbols_done = symbols_done;
    align_symbols_started = symbols_started;
    symbol1_zero = 1'b0;
    pps_pin_cycle = last_pps_cycle;
    output_pin = last_pps_cycle;
    align_from_idle = from_idle;
    align_early_window = early_window;
    run_may_stop = 1'b0;
    check_state = CHECK_ALIGN;
  endtask

  task automatic check_on_time(input realtime when);
    if (when <= $realtime) begin
      fail($sformatf("run timing: a PPS due at %0.3f ns comes late", when));
    end
  endtask

  task automatic align_at(input realtime when, input bit from_idle, input int early_window, input int advance,
                          input int other);
    check_on_time(when);
    pps_at_time(when, 100);
    enter_align(from_idle, early_window, advance, other);
  endtask

  task automatic wait_aligned_symbols(input int count);
    wait (symbols_done >= align_symbols_done + count || check_state == CHECK_OFF);
    give_up_if_stopped("the symbols after an alignment");
  endtask

  // DPLL values and strobes of an alignment, in order
  longint record_current [$];
  longint record_reference [$];

  task automatic record_update(input int e);
    record_current.push_back(e);
    record_current.push_back(model_fcw);
    record_current.push_back(model_fcw_avg);
  endtask

  task automatic record_strobes(input longint pin, input longint window);
    foreach (logged_strobe_cycle[index]) begin
      if (logged_strobe_cycle[index] >= pin && logged_strobe_cycle[index] < pin + window) begin
        record_current.push_back(logged_strobe_cycle[index] - pin);
        record_current.push_back(longint'(logged_strobe_value[index]));
      end
    end
    logged_strobe_cycle.delete();
    logged_strobe_value.delete();
  endtask

  // The outputs are taken from the next PPS pin on.
  task automatic start_record();
    record_current.delete();
    logged_strobe_cycle.delete();
    logged_strobe_value.delete();
    output_pin = 64'h7FFF_FFFF_FFFF_FFFF;
    output_on = 1'b1;
  endtask

  task automatic keep_reference();
    output_reference = output_current;
    record_reference = record_current;
  endtask

  task automatic compare_alignment(input int advance, input string what);
    int mismatches;
    int first_symbol;
    logic [26:0] expected;
    mismatches = 0;
    first_symbol = -1;
    for (int index = OUTPUT_FROM; index + advance < OUTPUT_CYCLES; index++) begin
      expected = output_reference[index + advance];
      if (first_symbol < 0 && output_current[index][26]) begin
        first_symbol = index;
      end
      if (symbol1_zero && first_symbol >= 0 && index < first_symbol + SYMBOL_CYCLES) begin
        expected[23:0] = 24'd0;
      end
      if (output_current[index] !== expected) begin
        if (mismatches == 0) begin
          fail($sformatf("%s: at %0d cycles after the PPS pin sym %0d layer %0d I %0d Q %0d, at A = 0 %0d cycles later sym %0d layer %0d I %0d Q %0d",
                         what, index, output_current[index][26], output_current[index][25:24],
                         $signed(output_current[index][11:0]), $signed(output_current[index][23:12]), advance,
                         expected[26], expected[25:24], $signed(expected[11:0]), $signed(expected[23:12])));
        end
        mismatches++;
      end
    end
    if (mismatches > 1) begin
      fail($sformatf("%s: %0d cycles differ from A = 0 in all", what, mismatches));
    end
    if (record_current.size() != record_reference.size()) begin
      fail($sformatf("%s: %0d DPLL values and strobes, %0d at A = 0", what, record_current.size() / 2,
                     record_reference.size() / 2));
    end else begin
      foreach (record_current[index]) begin
        if (record_current[index] != record_reference[index]) begin
          fail($sformatf("%s: DPLL record item %0d is %0d, at A = 0 %0d", what, index, record_current[index],
                         record_reference[index]));
          break;
        end
      end
    end
  endtask

  task automatic check_symbol1(input int advance, input int outcome, input logic [31:0] underruns_before,
                               output logic [31:0] underruns);
    logic [31:0] status;
    string seen;
    seen = "exact";
    if (symbol1_zero) begin
      seen = "sent as zeros with one underrun";
    end
    if ((outcome == SYMBOL1_EXACT && symbol1_zero) || (outcome == SYMBOL1_UNDERRUN && !symbol1_zero)) begin
      fail($sformatf("advance %0d: symbol 1 %s", advance, seen));
    end
    wait_cfg(30);
    read_register(REG_UNDERRUN_COUNT, underruns);
    if (underruns != underruns_before + 32'(symbol1_zero)) begin
      fail($sformatf("advance %0d: UNDERRUN_COUNT %0d after the alignment, expected %0d", advance, underruns,
                     underruns_before + 32'(symbol1_zero)));
    end
    read_status(status);
    if (status[STATUS_UNDERRUN] != symbol1_zero) begin
      fail($sformatf("advance %0d: STATUS %h after the alignment, UNDERRUN expected %0d", advance, status,
                     symbol1_zero));
    end
    if (symbol1_zero) begin
      write_register(REG_STATUS, 32'h1 << STATUS_UNDERRUN);
    end
    $display("advance %0d: first tx_sym %0d cycles after the PPS pin, symbol 1 %s", advance,
             align_tx_sym_cycle - pps_pin_cycle, seen);
  endtask

  // The same PPS stimulus at each advance of the case file. An alignment takes three grid steps:
  // two DPLL updates with e = -5 and -10, a commit of the next advance while aligned, symbols 1 to 3
  // on air, then a REALIGN for the next pin.
  localparam int SHIFT_PERIOD = 3200;

  task automatic test_advance_shift();
    realtime first;
    realtime pin;
    int advance;
    int outcome;
    int e;
    logic [31:0] underruns;
    string what;

    load_case("advance");
    start_bench();
    write_dpll(LOOP_KP, LOOP_KI, LOOP_SHIFT, LOOP_AVERAGE, FCW_CENTER, SHIFT_PERIOD);
    write_register(REG_TX_ADVANCE, advance_value(0));
    commit_dpll();
    stage_set(0);
    commit_at_once("advance set");
    set_enable(1'b1);
    strobe_logging = 1'b1;
    underruns = 0;
    first = $realtime + 2000.0;

    for (int index = 0; index < advance_count(); index++) begin
      advance = advance_value(index);
      outcome = advance_outcome(index);
      what = $sformatf("advance %0d", advance);
      pin = first + 3 * index * GRID_NS;
      plan_advance(outcome);
      model_align();
      start_record();
      align_at(pin, index == 0, 12, advance, -1);

      for (int update = 1; update <= 2; update++) begin
        check_on_time(pin + update * GRID_NS);
        loop_pps(pin + update * GRID_NS, $sformatf("%s, update %0d", what, update), e);
        if (e != -5 * update) begin
          fail($sformatf("%s, update %0d: e %0d, expected %0d", what, update, e, -5 * update));
        end
        record_update(e);

        // the next advance, committed while aligned, changes nothing until the REALIGN below
        if (update == 1) begin
          write_register(REG_TX_ADVANCE, advance_value((index + 1) % advance_count()));
          commit_dpll();
        end
      end

      wait_aligned_symbols(3);
      wait_until_cycle(output_pin + OUTPUT_CYCLES);
      output_on = 1'b0;
      record_strobes(output_pin, OUTPUT_CYCLES);
      check_symbol1(advance, outcome, underruns, underruns);
      if (index == 0) begin
        keep_reference();
      end else begin
        compare_alignment(advance, what);
      end
      write_ctrl(CTRL_REALIGN);
    end
  endtask

  // PPS_PERIOD 2,000 with a missing pulse, at A = 0 and at A = 2,047. The pulses come 1,997 cycles
  // apart, so e grows by 3 a pulse, wrapping in the 2,000-cycle second.
  localparam int SHORT_PERIOD  = 2000;
  localparam int SHORT_SPACING = 1997;

  task automatic short_period_alignment(input realtime pin, input int advance);
    realtime spacing;
    int e;
    int strobes_before;
    logic [31:0] value;
    logic [31:0] underruns;
    string what;

    what = $sformatf("PPS_PERIOD %0d, advance %0d", SHORT_PERIOD, advance);
    spacing = SHORT_SPACING * SMP_CYCLE_NS;
    read_register(REG_UNDERRUN_COUNT, underruns);
    plan_advance(symbol1_expected(advance));
    model_align();
    start_record();
    align_at(pin, 1'b1, 0, advance, -1);

    for (int count = 1; count <= 2; count++) begin
      loop_pps(pin + count * spacing, $sformatf("%s, PPS %0d", what, count + 1), e);
      if (e < 3 * count - 1 || e > 3 * count + 1) begin
        fail($sformatf("%s, PPS %0d: e %0d, expected %0d within one cycle", what, count + 1, e, 3 * count));
      end
      record_update(e);
    end

    // no pulse at 3 x spacing: the reference is lost 1.5 PPS_PERIOD after the last one
    expect_loss(last_pps_cycle, 24'(model_fcw_avg), {what, ", missing PPS"});
    model_fcw = model_fcw_avg;
    wait_cfg(40);
    check_status_bit(STATUS_HOLDOVER, 1'b1, {what, ", missing PPS"});
    quiet_pps(pin + 4 * spacing, {what, ", first PPS in holdover"});

    // the second good pulse ends holdover with the word FCW_AVG
    strobes_before = strobe_count;
    pps_at_time(pin + 5 * spacing, 100);
    wait_smp(64);
    if (strobe_count != strobes_before + 1 || strobe_value !== 24'(model_fcw_avg)) begin
      fail($sformatf("%s, holdover exit: %0d strobes, last %0d, expected one with %0d", what,
                     strobe_count - strobes_before, strobe_value, model_fcw_avg));
    end
    wait_cfg(40);
    read_register(REG_PHASE_ERROR, value);
    e = int'(value);
    if (e < 14 || e > 16) begin
      fail($sformatf("%s, holdover exit: e %0d, expected 15 within one cycle", what, e));
    end
    model_exit_holdover(e);
    check_register(REG_FCW, model_fcw, {what, ", FCW at the holdover exit"});
    check_register(REG_FCW_AVG, model_fcw_avg, {what, ", FCW_AVG at the holdover exit"});
    check_status_bit(STATUS_HOLDOVER, 1'b0, {what, ", holdover exit"});
    record_update(e);

    wait_until_cycle(output_pin + OUTPUT_CYCLES);
    output_on = 1'b0;
    record_strobes(output_pin, 5 * SHORT_SPACING + 200);
    check_symbol1(advance, symbol1_expected(advance), underruns, underruns);
  endtask

  task automatic test_advance_period();
    realtime first;

    load_case("advance");
    start_bench();
    write_dpll(LOOP_KP, LOOP_KI, LOOP_SHIFT, LOOP_AVERAGE, FCW_CENTER, SHORT_PERIOD);
    commit_dpll();
    stage_set(0);
    commit_at_once("advance set");
    set_enable(1'b1);
    strobe_logging = 1'b1;
    first = $realtime + 2000.0;

    short_period_alignment(first, 0);
    keep_reference();
    stop_traffic();
    write_register(REG_TX_ADVANCE, TX_ADVANCE_MAX);
    commit_dpll();
    set_enable(1'b1);
    short_period_alignment(first + 4 * GRID_NS, TX_ADVANCE_MAX);
    compare_alignment(TX_ADVANCE_MAX, $sformatf("PPS_PERIOD %0d, advance %0d", SHORT_PERIOD, TX_ADVANCE_MAX));
  endtask

  // Pairs of PPS_LAT and TX_ADVANCE whose sums differ, also when mixed (2,004 and 1,909 against
  // 1,904 and 2,009), so the first tx_sym shows which pair an alignment used. FCW_NOM differs too,
  // so that the strobe of each commit shows when the DPLL loaded it.
  localparam int PAIR_LAT [2]     = '{4, 9};
  localparam int PAIR_ADVANCE [2] = '{2000, 1900};
  localparam int PAIR_NOMINAL [2] = '{FCW_CENTER + 40, FCW_CENTER + 60};
  localparam int COMMIT_PERIOD    = 1000;

  int held_pair;

  function automatic int pair_shift(int pair);
    return PAIR_LAT[pair] - PPS_LAT + PAIR_ADVANCE[pair];
  endfunction

  task automatic write_pair(input int pair);
    write_register(REG_PPS_LAT, PAIR_LAT[pair]);
    write_register(REG_TX_ADVANCE, PAIR_ADVANCE[pair]);
    write_register(REG_FCW_NOM, PAIR_NOMINAL[pair]);
  endtask

  // Seen at the ports, the first tx_sym comes SYMBOL0_CYCLES - (PPS_LAT + A) + TX_LAT cycles after
  // the aligning cycle, and the FCW_NOM strobe of a commit before the first lock COMMIT_STROBE_CYCLES
  // after the DPLL loads the commit, both as this bench counts cycles.
  localparam int COMMIT_STROBE_CYCLES = 5;

  // A CTRL write and a PPS at the pin delay clk_core cycles after a clk_cfg edge, from which the write
  // is presented, or after the write is accepted. With DPLL_COMMIT in the write, the other pair is
  // committed, and load_to_align gives the cycles from the aligning cycle to the DPLL's load.
  task automatic commit_race(input int delay, input bit after_accept, input logic [31:0] bits, input bit from_idle,
                             output bit used_new, output int load_to_align);
    int next;
    int strobes_before;
    longint aligning;
    string what;
    string pair;
    next = (bits & CTRL_DPLL_COMMIT) ? 1 - held_pair : held_pair;
    what = $sformatf("CTRL %h with a PPS %0d clk_core cycles after the clk_cfg edge before it", bits, delay);
    if (after_accept) begin
      what = $sformatf("CTRL %h with a PPS %0d clk_core cycles after its acceptance", bits, delay);
    end
    wait_until_cycle(last_pps_cycle + COMMIT_PERIOD / 2 + 20);
    strobes_before = strobe_count;
    @(posedge clk_cfg);
    fork
      write_ctrl(bits);
      begin
        if (after_accept) begin
          wait (s_axi_awvalid && s_axi_wvalid);
          wait_write_accept();
        end
        repeat (delay) @(posedge clk_core);
        settle();
        ptp_pps = 1'b1;
        last_pps_cycle = smp_cycles;
        enter_align(from_idle, from_idle ? 0 : 12, pair_shift(next), (next != held_pair) ? pair_shift(held_pair) : -1);
        repeat (100) @(posedge clk_core);
        settle();
        ptp_pps = 1'b0;
      end
    join
    wait_aligned();
    used_new = align_advance_used == pair_shift(next);
    load_to_align = 0;
    if (bits & CTRL_DPLL_COMMIT) begin
      wait_status(STATUS_DPLL_PENDING, 1'b0, 20, what);
      if (strobe_count != strobes_before + 1 || strobe_value !== 24'(PAIR_NOMINAL[next])) begin
        fail($sformatf("%s: %0d strobes, last %0d, expected one with %0d", what, strobe_count - strobes_before,
                       strobe_value, PAIR_NOMINAL[next]));
      end
      aligning = align_tx_sym_cycle - (SYMBOL0_CYCLES - PPS_LAT - align_advance_used + TX_LAT);
      load_to_align = int'(strobe_cycle - COMMIT_STROBE_CYCLES - aligning);
      held_pair = next;
    end
    pair = "old";
    if (used_new) begin
      pair = "new";
    end
    if (bits & CTRL_DPLL_COMMIT) begin
      $display("%s: the alignment used the %s pair, DPLL load %0d cycles from the aligning cycle", what, pair,
               load_to_align);
    end else begin
      $display("%s: the alignment used the %s pair", what, pair);
    end
  endtask

  task automatic align_next(input bit from_idle, input int early_window, input int advance);
    pps_pulse(100);
    enter_align(from_idle, early_window, advance, -1);
  endtask

  localparam int RACE_STEPS = 16;

  // A PPS this many clk_core cycles after the acceptance of a REALIGN comes after the REALIGN reaches
  // the timing unit, so it realigns rather than updating the loop.
  localparam int REALIGN_FIRST = 3;

  task automatic test_advance_commit();
    bit used_new;
    int load_to_align;
    bit seen_old;
    bit seen_new;
    bit seen_load_cycle;

    load_case("advance");
    start_bench();
    write_dpll(0, 0, 16, 8, FCW_CENTER, COMMIT_PERIOD);
    write_pair(0);
    commit_dpll();
    held_pair = 0;
    stage_set(0);
    commit_at_once("advance set");
    plan_advance(SYMBOL1_UNDERRUN);
    pps_spacing = COMMIT_PERIOD / 2 + 20;

    // DPLL_COMMIT against the aligning PPS after ENABLE, the PPS one clk_core cycle later each time
    seen_old = 1'b0;
    seen_new = 1'b0;
    seen_load_cycle = 1'b0;
    for (int delay = 0; delay <= RACE_STEPS; delay++) begin
      write_pair(1 - held_pair);
      set_enable(1'b1);
      wait_cfg(2);
      commit_race(delay, 1'b0, CTRL_DPLL_COMMIT, 1'b1, used_new, load_to_align);
      if (used_new != (load_to_align < 0)) begin
        fail($sformatf("DPLL_COMMIT with a PPS %0d clk_core cycles after it: the load %0d cycles from the aligning cycle, but the alignment used the other pair",
                       delay, load_to_align));
      end
      seen_old |= !used_new;
      seen_new |= used_new;
      seen_load_cycle |= load_to_align == 0;
      stop_traffic();
    end
    if (!seen_old || !seen_new || !seen_load_cycle) begin
      fail("the DPLL_COMMIT sweep missed the new pair, the old pair or a load in the aligning cycle");
    end

    // REALIGN and DPLL_COMMIT in one CTRL write: either pair, never one of each
    set_enable(1'b1);
    align_next(1'b1, 0, pair_shift(held_pair));
    wait_aligned();
    for (int delay = REALIGN_FIRST; delay <= REALIGN_FIRST + 5; delay++) begin
      write_pair(1 - held_pair);
      commit_race(delay, 1'b1, CTRL_REALIGN | CTRL_DPLL_COMMIT, 1'b0, used_new, load_to_align);
    end

    // REALIGN written after DPLL_PENDING has cleared: the new pair
    write_pair(1 - held_pair);
    commit_dpll();
    held_pair = 1 - held_pair;
    commit_race(REALIGN_FIRST, 1'b1, CTRL_REALIGN, 1'b0, used_new, load_to_align);
    wait_aligned_symbols(1);
  endtask

  // REALIGN with the aligning PPS just after a boundary of the old timing. The request for symbol 1
  // then waits up to three cycles behind that boundary's request, so symbol 1 stays exact only up to
  // three cycles below the limit in the case file.
  task automatic test_advance_realign();
    int advance;
    longint boundary;
    logic [31:0] underruns;

    load_case("advance");
    start_bench();
    advance = symbol1_last_exact() - 3;
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    write_register(REG_TX_ADVANCE, advance);
    commit_dpll();
    stage_set(0);
    commit_at_once("advance set");
    set_enable(1'b1);
    plan_advance(SYMBOL1_EXACT);
    align_next(1'b1, 0, advance);
    underruns = 0;

    // the aligning cycle from the boundary at the end of symbol 2 to 3 cycles after it
    for (int offset = -2; offset <= 1; offset++) begin
      wait (symbols_started >= align_symbols_started + 2 || check_state == CHECK_OFF);
      give_up_if_stopped("symbol 2");
      boundary = next_boundary();
      wait_until_cycle(boundary - 300);
      write_ctrl(CTRL_REALIGN);
      wait_until_cycle(boundary + offset - PPS_LAT);
      align_next(1'b0, 12, advance);
      wait_aligned_symbols(1);
      check_symbol1(advance, SYMBOL1_EXACT, underruns, underruns);
    end
  endtask

  // each reset alone with a new TX_ADVANCE committed and not yet used, and the register itself
  task automatic test_advance_resets();
    int strobes_before;

    load_case("advance");
    start_bench();

    // reset value, writable bits and byte lanes
    check_register(REG_TX_ADVANCE, 0, "TX_ADVANCE after reset");
    write_register(REG_TX_ADVANCE, 32'hFFFF_FFFF);
    check_register(REG_TX_ADVANCE, 32'h7FF, "TX_ADVANCE writable bits");
    write_expect(REG_TX_ADVANCE, 32'hFFFF_FF12, 4'b0001, OKAY);
    check_register(REG_TX_ADVANCE, 32'h712, "TX_ADVANCE byte lane 0");
    write_expect(REG_TX_ADVANCE, 32'hFFFF_0300, 4'b0010, OKAY);
    check_register(REG_TX_ADVANCE, 32'h312, "TX_ADVANCE byte lane 1");
    write_expect(REG_TX_ADVANCE, 32'hFFFF_0000, 4'b1100, OKAY);
    check_register(REG_TX_ADVANCE, 32'h312, "TX_ADVANCE under byte lanes 2 and 3");
    write_expect(REG_TX_ADVANCE, 32'h0000_0000, 4'b0000, OKAY);
    check_register(REG_TX_ADVANCE, 32'h312, "TX_ADVANCE under no byte lane");
    check_register(REG_PPS_LAT, PPS_LAT, "PPS_LAT after writes to TX_ADVANCE");
    check_register(REG_PHASE_ERROR, 0, "PHASE_ERROR after writes to TX_ADVANCE");

    // traffic at A = 100
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    write_register(REG_TX_ADVANCE, 100);
    commit_dpll();
    stage_set(0);
    commit_at_once("advance set");
    set_enable(1'b1);
    plan_advance(symbol1_expected(100));
    align_next(1'b1, 0, 100);
    wait_aligned_symbols(2);

    // rst_cfg_n alone: TX_ADVANCE reads 0, and the next alignment uses the value committed before it
    write_register(REG_TX_ADVANCE, 1500);
    commit_dpll();
    wait_aligned_symbols(3);
    wait_smp(900);
    run_may_stop = 1'b1;
    pulse_rst_cfg(8);
    ctrl_enable = 1'b0;
    check_register(REG_TX_ADVANCE, 0, "TX_ADVANCE in the first cycle after rst_cfg_n");
    wait_idle();
    set_enable(1'b1);
    plan_advance(symbol1_expected(1500));
    align_next(1'b1, 0, 1500);
    wait_aligned_symbols(2);
    check_register(REG_TX_ADVANCE, 0, "TX_ADVANCE after an alignment at the committed 1,500");

    // rst_smp_n alone: unaligned, and the next alignment uses the value committed before it
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    write_register(REG_TX_ADVANCE, 700);
    commit_dpll();
    wait_aligned_symbols(3);
    wait_smp(900);
    strobes_before = strobe_count;
    check_state = CHECK_IDLE;
    pulse_rst_smp(8);
    check_register(REG_TX_ADVANCE, 700, "TX_ADVANCE in the first cycle after rst_smp_n");
    expect_strobes(strobes_before, 1, FCW_CENTER, 40, "release of rst_smp_n");
    wait_cfg(30);
    check_status_bit(STATUS_ALIGNED, 1'b0, "after rst_smp_n");
    plan_advance(symbol1_expected(700));
    align_next(1'b1, 0, 700);
    wait_aligned_symbols(2);

    // rst_smp_n after rst_cfg_n and before a DPLL_COMMIT: the DPLL's reset values, A = 0
    run_may_stop = 1'b1;
    pulse_rst_cfg(8);
    ctrl_enable = 1'b0;
    wait_idle();
    strobes_before = strobe_count;
    pulse_rst_smp(8);
    expect_strobes(strobes_before, 0, 0, 40, "rst_smp_n after rst_cfg_n");
    set_enable(1'b1);
    plan_advance(SYMBOL1_EXACT);
    align_next(1'b1, 0, 0);
    wait_aligned_symbols(2);

    // that DPLL_COMMIT applies at the next alignment
    write_dpll(0, 0, 16, 8, FCW_CENTER, DATA_PERIOD);
    write_register(REG_TX_ADVANCE, 300);
    commit_dpll();
    write_ctrl(CTRL_REALIGN);
    plan_advance(symbol1_expected(300));
    align_next(1'b0, 12, 300);
    wait_aligned_symbols(2);
  endtask

  // watchdog
  initial begin
    realtime limit;
    limit = 30.0e6;
    if ($test$plusargs("test=dpll")) begin
      limit = 60.0e6;
    end
    #(limit);
    fail($sformatf("watchdog: run still going at %0t ns", $time));
    finish_bench();
  end

  initial begin
    $timeformat(-9, 1, "", 0);
    error_count = 0;
    first_error = "";
    check_state = CHECK_OFF;
    resets_acted = 1'b0;
    smp_cycles = 0;
    cfg_cycles = 0;
    strobe_count = 0;
    fcw_previous = 24'd0;
    strobe_logging = 1'b0;
    axi_watch = 1'b0;
    last_pps_cycle = -1000000;
    pps_spacing = DATA_PERIOD;
    ctrl_enable = 1'b0;
    symbols_started = 0;
    symbols_done = 0;
    align_advance = 0;
    align_advance_other = -1;
    output_on = 1'b0;
    synth_follow = 1'b0;
    scan_clock_run = 1'b0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    ptp_pps = 1'b0;
    ptp_tod = 48'd0;
    test_name = "";
    part_name = "";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    plan_fill(PLAN_ZERO, PLAN_NONE, 1'b0);

    run_selected = 1'b1;
    wait_smp(2);
    if (!run_known) begin
      fail($sformatf("unknown run test=%s part=%s", test_name, part_name));
      finish_bench();
    end
  end

  // one process per run keeps each compiled coroutine small
  task automatic end_run();
    wait_smp(50);
    finish_bench();
  endtask

  initial begin
    wait (run_selected);
    if (test_name == "workload") begin
      run_known = 1'b1;
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "mixed") begin
      run_known = 1'b1;
      test_mixed();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "dpll" && part_name == "loop") begin
      run_known = 1'b1;
      test_dpll_loop();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "dpll" && part_name == "edges") begin
      run_known = 1'b1;
      test_dpll_edges();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "dpll" && part_name == "rescale") begin
      run_known = 1'b1;
      test_dpll_rescale();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "alone") begin
      run_known = 1'b1;
      test_resets_alone();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "core") begin
      run_known = 1'b1;
      test_resets_core();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "pending") begin
      run_known = 1'b1;
      test_resets_pending();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "smp") begin
      run_known = 1'b1;
      test_resets_smp();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "realign") begin
      run_known = 1'b1;
      test_resets_realign();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "done") begin
      run_known = 1'b1;
      test_resets_done();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "toggle") begin
      run_known = 1'b1;
      test_resets_toggle();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "snapshot") begin
      run_known = 1'b1;
      test_resets_snapshot();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "together") begin
      run_known = 1'b1;
      test_resets_together();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets" && part_name == "abort") begin
      run_known = 1'b1;
      test_resets_abort();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "config") begin
      run_known = 1'b1;
      test_config();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "axi") begin
      run_known = 1'b1;
      test_axi();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "occ") begin
      run_known = 1'b1;
      test_occ();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "advance" && part_name == "shift") begin
      run_known = 1'b1;
      test_advance_shift();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "advance" && part_name == "period") begin
      run_known = 1'b1;
      test_advance_period();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "advance" && part_name == "commit") begin
      run_known = 1'b1;
      test_advance_commit();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "advance" && part_name == "realign") begin
      run_known = 1'b1;
      test_advance_realign();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "advance" && part_name == "resets") begin
      run_known = 1'b1;
      test_advance_resets();
      end_run();
    end
  end

endmodule
