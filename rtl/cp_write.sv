// Rounds IFFT outputs to 12-bit I/Q and writes them to the build's buffer at the bit-reversed address
module cp_write #(
  parameter int W = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        build_abort,
  input  logic        build_buffer,

  input  logic        out_valid,
  input  logic signed [W-1:0] out_re,
  input  logic signed [W-1:0] out_im,
  input  logic [8:0]  out_index,
  input  logic [1:0]  out_frame,
  input  logic [4:0]  sat_events,

  output logic        wr_en,
  output logic [1:0]  wr_layer,
  output logic        wr_buffer,
  output logic [8:0]  wr_addr,
  output logic [23:0] wr_data,
  output logic        last_write,
  output logic [15:0] sat_count
);

  // (v + 2) >> 2, limited to +-2,047
  function automatic logic [12:0] round_sample(logic signed [W-1:0] value);
    logic signed [16:0] rounded;
    logic [11:0]        sample;
    logic               saturated;
    rounded   = (17'(value) + 17'sd2) >>> 2;
    saturated = 1'b1;
    if (rounded > 17'sd2047) begin
      sample = 12'sd2047;
    end else if (rounded < -17'sd2047) begin
      sample = -12'sd2047;
    end else begin
      sample    = rounded[11:0];
      saturated = 1'b0;
    end
    return {saturated, sample};
  endfunction

  logic        take;
  logic [12:0] real_part;
  logic [12:0] imag_part;
  logic [5:0]  sat_increment;
  logic [16:0] sat_sum;

  // Outputs still in the IFFT's last cycle before a clear belong to the aborted build.
  assign take      = out_valid && !build_abort;
  assign real_part = round_sample(out_re);
  assign imag_part = round_sample(out_im);

  // Write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en      <= 1'b0;
      last_write <= 1'b0;
    end else begin
      wr_en      <= take;
      last_write <= take && out_frame == 2'd3 && out_index == 9'd511;
    end
  end

  logic [8:0] reversed_index;

  always_comb begin
    for (int k = 0; k < 9; k++)
      reversed_index[k] = out_index[8 - k];
  end

  always_ff @(posedge clk) begin
    wr_layer  <= out_frame;
    wr_buffer <= build_buffer;
    wr_addr   <= reversed_index;
    wr_data   <= {imag_part[11:0], real_part[11:0]};
  end

  // Saturation count
  assign sat_sum = {1'b0, sat_count} + 17'(sat_increment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_increment <= '0;
      sat_count     <= '0;
    end else begin
      sat_increment <= 6'(sat_events) + 6'(take && real_part[12]) + 6'(take && imag_part[12]);
      sat_count     <= sat_sum[16] ? 16'hffff : sat_sum[15:0];
    end
  end

endmodule
