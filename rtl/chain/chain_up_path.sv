// Up path of the chain: interpolation by 3 and rotation back to the carrier.
// The phase of U[3g+p] is taken from nco_phase at ph 4+5p of group g+6 and held, because
// the interpolator presents U[3g+p] four cycles later, where the rotator starts it. The
// rotator then holds Y[3g+p] on up_sample for the five cycles that end with ph 3+5p of
// group g+8.
module chain_up_path #(
  parameter int FILTER_COLUMNS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  ph,
  input  logic [31:0] dly_sample,
  input  logic [31:0] nco_phase,
  output logic [31:0] up_sample
);

  logic [31:0] interp_sample;
  logic [19:0] phase_q;
  logic load_next;

  chain_interpolator #(
    .FILTER_COLUMNS(FILTER_COLUMNS)
  ) u_interpolator (
    .clk(clk),
    .rst(rst),
    .ph(ph),
    .dly_sample(dly_sample),
    .interp_sample(interp_sample)
  );

  // Only bits 31:12 of the phase reach the rotator. Reset acts through the enable, so
  // that the enable can become a clock gate.
  always_ff @(posedge clk) begin
    if (rst || ph == 4'd4 || ph == 4'd9 || ph == 4'd14) begin
      phase_q <= rst ? '0 : nco_phase[31:12];
    end
  end

  assign load_next = (ph == 4'd2) || (ph == 4'd7) || (ph == 4'd12);

  cordic_rotator #(
    .NEGATE_ANGLE(1'b0)
  ) u_rotator (
    .clk(clk),
    .rst(rst),
    .load_next(load_next),
    .phase({phase_q, 12'd0}),
    .sample_in(interp_sample),
    .sample_out(up_sample)
  );

endmodule
