// Another domain's reset view, retimed on our own clock
module reset_view (
  input  logic clk,
  input  logic rst_n,
  input  logic view_n,
  output logic running
);

  // The view asserts asynchronously, so it may steer clock-gate enables and handshakes only from here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= view_n;
    end
  end

endmodule
