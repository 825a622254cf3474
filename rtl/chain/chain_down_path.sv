// Down path of the chain: NCO rotation to baseband and decimation by 3.
// The rotator takes each input slot (ph 0, 5, 10) with the phase of that
// cycle and delivers c[n] 18 cycles later, at ph 3, 8 and 13. dec_sample
// holds D[g] from ph 2 of group g+3 to ph 1 of group g+4.
module chain_down_path #(
  parameter int FILTER_COLUMNS = 4
) (
  input  logic        clk,
  input  logic [3:0]  ph,
  input  logic [31:0] slot_sample,
  input  logic [31:0] nco_phase,
  output logic [31:0] dec_sample
);

  logic [31:0] rotated_sample;

  cordic_rotator #(
    .NEGATE_ANGLE(1'b1),
    .TAIL_STAGES(0)
  ) u_rotator (
    .clk(clk),
    .rst(1'b0),
    .tail_load(1'b1),
    .phase(nco_phase),
    .sample_in(slot_sample),
    .sample_out(rotated_sample)
  );

  chain_decimator #(
    .FILTER_COLUMNS(FILTER_COLUMNS)
  ) u_decimator (
    .clk(clk),
    .ph(ph),
    .rotated_sample(rotated_sample),
    .dec_sample(dec_sample)
  );

endmodule
