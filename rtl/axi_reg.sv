// One register of the AXI map, clock-gated per byte lane
module axi_reg #(
  parameter logic [31:0] FIELD_MASK  = 32'hFFFF_FFFF,
  parameter logic [31:0] RESET_VALUE = 32'h0000_0000,
  parameter bit          RESETTABLE  = 1'b1
) (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [3:0]  strobe,
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] value
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (FIELD_MASK[8*lane +: 8] == 8'h00) begin : g_empty
      assign value[8*lane +: 8] = 8'h00;
    end else begin : g_used
      logic lane_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write & strobe[lane]),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
      );

      logic [7:0] lane_value;

      if (RESETTABLE) begin : g_reset
        always_ff @(posedge lane_clk or negedge rst_n) begin
          if (!rst_n) begin
            lane_value <= RESET_VALUE[8*lane +: 8];
          end else begin
            lane_value <= wdata[8*lane +: 8];
          end
        end
      end else begin : g_plain
        always_ff @(posedge lane_clk) begin
          lane_value <= wdata[8*lane +: 8];
        end
      end

      assign value[8*lane +: 8] = lane_value & FIELD_MASK[8*lane +: 8];
    end
  end

endmodule
