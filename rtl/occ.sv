// On-chip clock controller for one functional clock.
// In func the clock gate's test enable holds it open and the functional clock passes.
// In shift the mux passes scan_clk. In capture a controller on the free-running
// functional clock synchronises the fall of scan_en and opens the gate for exactly
// two cycles, launch and capture, then keeps it closed until scan_en rises and falls again.
module occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_out
);

  logic scan_en_meta;
  logic scan_en_sync;
  logic scan_en_last;
  logic [1:0] pulse_window;
  logic capture_start;
  logic shift_select;
  logic gated_clk;

  // scan_en fall detection
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      scan_en_meta <= 1'b0;
      scan_en_sync <= 1'b0;
      scan_en_last <= 1'b0;
    end else begin
      scan_en_meta <= scan_en;
      scan_en_sync <= scan_en_meta;
      scan_en_last <= scan_en_sync;
    end
  end

  assign capture_start = scan_en_last & ~scan_en_sync;

  // two-cycle gate window
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      pulse_window <= 2'b00;
    end else if (capture_start) begin
      pulse_window <= 2'b11;
    end else begin
      pulse_window <= {1'b0, pulse_window[1]};
    end
  end

  // gate and mux
  clock_gate u_gate (
    .clk         (clk_func),
    .enable      (pulse_window[0]),
    .test_enable (~scan_mode),
    .gated_clk   (gated_clk)
  );

  assign shift_select = scan_mode & scan_en;

  clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (shift_select),
    .clk_out (clk_out)
  );

`ifndef SYNTHESIS
  // capture pulse checks
  int unsigned pulses_total;
  int unsigned pulses_at_fall;
  logic capture_seen;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses_total <= 0;
    end else begin
      pulses_total <= pulses_total + 1;
    end
  end

  always @(negedge scan_en or negedge rst_n) begin
    if (!rst_n) begin
      pulses_at_fall <= 0;
      capture_seen <= 1'b0;
    end else begin
      pulses_at_fall <= pulses_total;
      capture_seen <= scan_mode;
    end
  end

  always @(posedge gated_clk) begin
    if (scan_mode) begin
      no_pulse_in_shift: assert (!scan_en);
      at_most_two_pulses: assert (pulses_total - pulses_at_fall < 2);
    end
  end

  always @(posedge scan_en) begin
    if (scan_mode && capture_seen) begin
      two_pulses_per_capture: assert (pulses_total - pulses_at_fall == 2);
    end
  end
`endif

endmodule
