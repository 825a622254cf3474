// Register stage beside one chain's control pins: reset, switch points and
// the configuration bus, and the capture of its read data. The reset and
// carrier-enable registers run on the ungated clock; the second holds a
// disabled carrier's chain in reset outside test mode. The rest is clock-gated and runs only while a strobe,
// a configuration access or a reset is under way.
module chain_distribution (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_mode,
  input  logic        reset_busy,
  input  logic        carrier_enable,
  input  logic        strobe_request,
  input  logic [1:0]  action_request,
  input  logic        write_request,
  input  logic        read_request,
  input  logic [5:0]  offset,
  input  logic [31:0] write_data,
  input  logic [31:0] chain_read_data,
  output logic        chain_rst_n,
  output logic        chain_carrier_en,
  output logic        sw_strobe,
  output logic [1:0]  sw_action,
  output logic        cfg_wr,
  output logic        cfg_rd,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [31:0] read_data
);

  logic       stage_enable;
  logic       stage_clk;
  logic [1:0] read_wait;

  // A disabled carrier holds its chains in reset through their own pin, apart from the block
  // reset, so that the chains can tell the two apart and stop their clock only for the first.
  always_ff @(posedge clk) begin
    chain_rst_n <= port_rst_n;
    chain_carrier_en <= carrier_enable | test_mode;
  end

  // The chain shows read data 2 cycles after cfg_rd, so the gate stays open
  // until the capture 3 cycles after it
  assign stage_enable = reset_busy | strobe_request | write_request | read_request | sw_strobe | cfg_wr | cfg_rd | (|read_wait);

  tda_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_mode),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      sw_strobe <= 1'b0;
      sw_action <= '0;
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      read_wait <= '0;
    end else begin
      sw_strobe <= strobe_request;
      sw_action <= action_request;
      cfg_wr <= write_request;
      cfg_rd <= read_request;
      read_wait <= {read_wait[0], cfg_rd};
    end
  end

  always_ff @(posedge stage_clk) begin
    cfg_addr <= offset;
    cfg_wdata <= write_data;
    read_data <= chain_read_data;
  end

endmodule
