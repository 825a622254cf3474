// Block reset: port register, then two stages that match the chain distribution and chain pin registers
module top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic top_rst_n,
  output logic reset_busy
);

  logic middle_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    middle_rst_n <= port_rst_n;
    top_rst_n <= middle_rst_n;
  end

  // Clock gates stay open until the release has passed the last stage
  assign reset_busy = ~port_rst_n | ~middle_rst_n | ~top_rst_n;

endmodule
