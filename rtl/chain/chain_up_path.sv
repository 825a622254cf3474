// Up path of the chain: interpolation by 3 and rotation back to the carrier.
// The interpolator presents U[3g+p] at ph 4+5p of group g+6, the cycle whose
// nco_phase is the phase of that sample, and the rotator starts it there. The
// rotator's last three registers load only at ph 4, 9 and 14, which places
// Y[3g+p] on up_sample from ph 5p to ph 4+5p of group g+8.
module chain_up_path #(
  parameter int FILTER_COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  ph,
  input  logic [31:0] dly_sample,
  input  logic [31:0] nco_phase,
  output logic [31:0] up_sample
);

  logic [31:0] interp_sample;
  logic output_slot;

  assign output_slot = (ph == 4'd4) || (ph == 4'd9) || (ph == 4'd14);

  chain_interpolator #(
    .FILTER_COLUMNS(FILTER_COLUMNS)
  ) u_interpolator (
    .clk(clk),
    .rst(rst),
    .ph(ph),
    .dly_sample(dly_sample),
    .interp_sample(interp_sample)
  );

  cordic_rotator #(
    .NEGATE_ANGLE(1'b0),
    .TAIL_STAGES(3)
  ) u_rotator (
    .clk(clk),
    .rst(rst),
    .tail_load(output_slot),
    .phase(nco_phase),
    .sample_in(interp_sample),
    .sample_out(up_sample)
  );

endmodule
