// Input port registers of the fronthaul, antenna and strap ports
module top_port_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reset_busy,
  input  logic [31:0] fh_rx_data,
  input  logic        fh_rx_valid,
  input  logic [31:0] ant_rx_data,
  input  logic        ant_rx_valid,
  input  logic [3:0]  strap_unit_id,
  input  logic [1:0]  strap_carrier_en,
  input  logic        uplink_strobe,
  input  logic        uplink_active,
  output logic [31:0] fh_data,
  output logic        fh_valid,
  output logic [31:0] ant_data,
  output logic        ant_valid,
  output logic [3:0]  unit_id,
  output logic [1:0]  carrier_enable
);

  logic [3:0] wake_pipe;
  logic       ant_enable;
  logic       ant_clk;

  // Straps are static outside reset, so their registers need no reset
  always_ff @(posedge clk) begin
    unit_id <= strap_unit_id;
    carrier_enable <= strap_carrier_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fh_data <= '0;
      fh_valid <= 1'b0;
      ant_valid <= 1'b0;
      wake_pipe <= '0;
    end else begin
      fh_data <= fh_rx_data;
      fh_valid <= fh_rx_valid;
      ant_valid <= ant_rx_valid;
      wake_pipe <= {wake_pipe[2:0], uplink_strobe};
    end
  end

  // The antenna data register runs only while an uplink chain is active.
  // A switch-point strobe opens it 4 cycles before the chain reports active.
  assign ant_enable = reset_busy | uplink_active | uplink_strobe | (|wake_pipe);

  tda_clock_gate u_ant_gate (
    .clk         (clk),
    .enable      (ant_enable),
    .test_enable (test_mode),
    .gclk        (ant_clk)
  );

  always_ff @(posedge ant_clk) begin
    if (!rst_n) begin
      ant_data <= '0;
    end else begin
      ant_data <= ant_rx_data;
    end
  end

endmodule
