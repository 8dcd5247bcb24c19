// Capture-mode netlist simulation of the two OCCs of prs_tx
`timescale 1ns/1ps
`include "occ_probes.svh"

module occ_capture_tb;

  localparam realtime CORE_PERIOD = 12.82;
  localparam realtime SMP_PERIOD = 16.276;
  localparam realtime SCAN_PERIOD = 50.0;
  localparam realtime SMP_PHASE = 3.7;
  localparam int SHIFT_PULSES = 4;
  localparam int CAPTURES = 3;
  localparam realtime CAPTURE_TIME = 400.0;
  localparam int MAX_WINDOWS = 16;
  localparam int MAX_SCAN_PULSES = 64;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_out;

  // free-running functional clocks, clk_cfg at half clk_core with rising edges aligned
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always @(posedge clk_core) clk_cfg <= !clk_cfg;
  initial begin
    #(SMP_PHASE);
    forever #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  end

  prs_tx dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .ptp_pps       (1'b0),
    .ptp_tod       (48'd0),
    .tx_i          (),
    .tx_q          (),
    .tx_layer      (),
    .tx_sym        (),
    .syn_fcw       (),
    .syn_fcw_stb   (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

`ifdef SDF_RUN
  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("OCC CAPTURE FAIL: no +sdf=FILE for an SDF run");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end
`endif

  // shift and capture windows, and the scan_clk pulses sent
  realtime window_start [MAX_WINDOWS];
  realtime window_end [MAX_WINDOWS];
  bit window_capture [MAX_WINDOWS];
  int windows = 0;
  realtime scan_rise [MAX_SCAN_PULSES];
  int scan_pulses = 0;
  bit checking = 1'b0;

  task automatic open_window(bit capture);
    window_start[windows] = $realtime;
    window_capture[windows] = capture;
  endtask

  task automatic close_window();
    window_end[windows] = $realtime;
    windows++;
  endtask

  task automatic shift(int pulses);
    repeat (pulses) begin
      #(SCAN_PERIOD / 2);
      scan_rise[scan_pulses] = $realtime;
      scan_pulses++;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
  endtask

  // The first rising edge of each functional clock at its port, from which the probes measure insertion
  localparam realtime CORE_FIRST_RISE = CORE_PERIOD / 2;
  localparam realtime SMP_FIRST_RISE = SMP_PHASE + SMP_PERIOD / 2;

  occ_probe #(.NAME(`CORE_MUX_NAME), .PERIOD(CORE_PERIOD), .FIRST_RISE(CORE_FIRST_RISE)) core_mux (.clk(`CORE_MUX));
  occ_probe #(.NAME(`SMP_MUX_NAME), .PERIOD(SMP_PERIOD), .FIRST_RISE(SMP_FIRST_RISE)) smp_mux (.clk(`SMP_MUX));
`ifdef CORE_LEAF
  occ_probe #(.NAME(`CORE_LEAF_NAME), .PERIOD(CORE_PERIOD), .FIRST_RISE(CORE_FIRST_RISE)) core_leaf (.clk(`CORE_LEAF));
`endif
`ifdef SMP_LEAF
  occ_probe #(.NAME(`SMP_LEAF_NAME), .PERIOD(SMP_PERIOD), .FIRST_RISE(SMP_FIRST_RISE)) smp_leaf (.clk(`SMP_LEAF));
`endif

  // Resets and mode changes fall between clock edges, away from the scan_clk edges.
  initial begin
    bit core_pass;
    bit smp_pass;
    bit probe_pass;
    string core_times;
    string smp_times;
    string probe_times;

    #(SCAN_PERIOD * 2 + 3.3);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(SCAN_PERIOD * 2);

    checking = 1'b1;
    for (int capture = 0; capture < CAPTURES; capture++) begin
      open_window(1'b0);
      shift(SHIFT_PULSES);

      // each capture starts at another phase of the functional clocks
      #(SCAN_PERIOD / 2 + 1.9 * capture);
      scan_en = 1'b0;
      close_window();

      open_window(1'b1);
      #(CAPTURE_TIME);
      scan_en = 1'b1;
      close_window();
    end
    open_window(1'b0);
    #(SCAN_PERIOD);
    shift(SHIFT_PULSES);
    #(SCAN_PERIOD);
    close_window();
    checking = 1'b0;

    core_mux.report(core_pass, core_times);
    smp_mux.report(smp_pass, smp_times);
`ifdef CORE_LEAF
    core_leaf.report(probe_pass, probe_times);
    core_pass &= probe_pass;
`endif
`ifdef SMP_LEAF
    smp_leaf.report(probe_pass, probe_times);
    smp_pass &= probe_pass;
`endif
    $display("OCC CAPTURE %s u_occ_core (clk_core, %0.3f ns): pulse pairs at %0s", core_pass ? "PASS" : "FAIL",
             CORE_PERIOD, core_times);
    $display("OCC CAPTURE %s u_occ_smp (clk_smp, %0.3f ns): pulse pairs at %0s", smp_pass ? "PASS" : "FAIL",
             SMP_PERIOD, smp_times);
    $finish;
  end

endmodule

// Edge record of one OCC clock net, checked against the windows at the end of the run
module occ_probe #(
  parameter NAME = "",
  parameter real PERIOD = 10.0,
  parameter real FIRST_RISE = 0.0
) (
  input logic clk
);

  localparam int MAX_EDGES = 256;
  localparam real MIN_PHASE = 0.4;
  localparam real SPACING_TOLERANCE = 0.01;
  localparam realtime MAX_INSERTION = 6.0;
  localparam realtime WIDTH_TOLERANCE = 2.0;

  realtime rises [MAX_EDGES];
  realtime falls [MAX_EDGES];
  int rise_count = 0;
  int fall_count = 0;
  int unknown_count = 0;
  realtime first_unknown;
  bit started = 1'b0;
  logic start_level;

  always @(clk) begin
    if (occ_capture_tb.checking) begin
      if (clk === 1'b1 && rise_count < MAX_EDGES) begin
        rises[rise_count] = $realtime;
        rise_count++;
      end else if (clk === 1'b0 && fall_count < MAX_EDGES) begin
        falls[fall_count] = $realtime;
        fall_count++;
      end else if (clk !== 1'b0 && clk !== 1'b1) begin
        if (unknown_count == 0) begin
          first_unknown = $realtime;
        end
        unknown_count++;
      end
    end
  end

  always @(posedge occ_capture_tb.checking) begin
    start_level = clk;
    started = 1'b1;
  end

  task automatic report(output bit pass, output string times);
    int first;
    int count;
    int shift_total;
    int sent_total;
    realtime high_first;
    realtime high_second;
    realtime low;
    realtime spacing;
    realtime insertion;

    pass = 1'b1;
    times = "";
    shift_total = 0;
    sent_total = 0;

    // every rise has its fall, from a low start
    if (!started || start_level !== 1'b0) begin
      $display("  %s: not low when the check started (%b)", NAME, start_level);
      pass = 1'b0;
    end
    if (unknown_count != 0) begin
      $display("  %s: %0d unknown values, the first at %0.3f ns", NAME, unknown_count, first_unknown);
      pass = 1'b0;
    end
    if (rise_count >= MAX_EDGES || fall_count != rise_count) begin
      $display("  %s: %0d rising and %0d falling edges", NAME, rise_count, fall_count);
      pass = 1'b0;
    end

    for (int window = 0; window < occ_capture_tb.windows && pass; window++) begin
      first = -1;
      count = 0;
      for (int pulse = 0; pulse < rise_count; pulse++) begin
        if (rises[pulse] >= occ_capture_tb.window_start[window] &&
            rises[pulse] < occ_capture_tb.window_end[window]) begin
          if (first < 0) begin
            first = pulse;
          end
          count++;
        end
      end

      if (occ_capture_tb.window_capture[window]) begin
        // two whole pulses one period apart
        if (count != 2) begin
          $display("  %s: %0d pulses in the capture from %0.3f to %0.3f ns, expected 2", NAME, count,
                   occ_capture_tb.window_start[window], occ_capture_tb.window_end[window]);
          for (int pulse = first; pulse >= 0 && pulse < first + count && pulse < first + 6; pulse++) begin
            $display("    pulse %0.3f to %0.3f ns", rises[pulse], falls[pulse]);
          end
          pass = 1'b0;
        end else begin
          spacing = rises[first + 1] - rises[first];
          times = {times, times.len() == 0 ? "" : ", ", $sformatf("%0.3f/%0.3f", rises[first], rises[first + 1])};
          high_first = falls[first] - rises[first];
          low = rises[first + 1] - falls[first];
          high_second = falls[first + 1] - rises[first + 1];
          insertion = rises[first] - FIRST_RISE;
          insertion = insertion - PERIOD * $floor(insertion / PERIOD + 0.0001);
          insertion = (insertion < 0.0) ? 0.0 : insertion;
          $display("  %s: capture pulses at %0.3f and %0.3f ns, %0.3f ns apart, high %0.3f and %0.3f ns, low %0.3f ns, %0.3f ns after the port edge",
                   NAME, rises[first], rises[first + 1], spacing, high_first, high_second, low, insertion);
`ifdef SDF_RUN
          // A pulse on the port edge itself means that the SDF did not reach this clock path.
          if (insertion < 0.01) begin
            $display("  %s: no delay from the clock port, the SDF did not annotate this path", NAME);
            pass = 1'b0;
          end
`endif
          if (spacing < PERIOD * (1.0 - SPACING_TOLERANCE) || spacing > PERIOD * (1.0 + SPACING_TOLERANCE)) begin
            $display("  %s: pulses %0.3f ns apart, expected the period %0.3f ns", NAME, spacing, PERIOD);
            pass = 1'b0;
          end
          if (high_first < MIN_PHASE * PERIOD || high_second < MIN_PHASE * PERIOD || low < MIN_PHASE * PERIOD) begin
            $display("  %s: runt pulse, a phase under %0.0f%% of %0.3f ns", NAME, 100 * MIN_PHASE, PERIOD);
            pass = 1'b0;
          end
          if (falls[first + 1] >= occ_capture_tb.window_end[window]) begin
            $display("  %s: second pulse still high when scan_en rose", NAME);
            pass = 1'b0;
          end
        end
      end else begin
        // every pulse is one of the scan_clk pulses, and every scan_clk pulse passes
        int sent;
        sent = 0;
        for (int scan = 0; scan < occ_capture_tb.scan_pulses; scan++) begin
          if (occ_capture_tb.scan_rise[scan] >= occ_capture_tb.window_start[window] &&
              occ_capture_tb.scan_rise[scan] < occ_capture_tb.window_end[window]) begin
            sent++;
          end
        end
        sent_total += sent;
        shift_total += count;
        if (count != sent) begin
          $display("  %s: %0d pulses in the shift from %0.3f to %0.3f ns, %0d scan_clk pulses sent", NAME, count,
                   occ_capture_tb.window_start[window], occ_capture_tb.window_end[window], sent);
          pass = 1'b0;
        end
        for (int pulse = first; pulse >= 0 && pulse < first + count; pulse++) begin
          bit matched;
          matched = 1'b0;
          for (int scan = 0; scan < occ_capture_tb.scan_pulses; scan++) begin
            if (rises[pulse] >= occ_capture_tb.scan_rise[scan] &&
                rises[pulse] <= occ_capture_tb.scan_rise[scan] + MAX_INSERTION &&
                falls[pulse] - rises[pulse] >= occ_capture_tb.SCAN_PERIOD / 2 - WIDTH_TOLERANCE &&
                falls[pulse] - rises[pulse] <= occ_capture_tb.SCAN_PERIOD / 2 + WIDTH_TOLERANCE) begin
              matched = 1'b1;
            end
          end
          if (!matched) begin
            $display("  %s: pulse from %0.3f to %0.3f ns in shift is not a scan_clk pulse", NAME, rises[pulse],
                     falls[pulse]);
            pass = 1'b0;
          end
        end
      end
    end
    if (pass) begin
      $display("  %s: shift passed %0d of %0d scan_clk pulses", NAME, shift_total, sent_total);
    end
    if (times.len() == 0) begin
      times = "none";
    end else begin
      times = {times, " ns"};
    end
  endtask

endmodule
