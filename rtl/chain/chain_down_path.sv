// Down path of the chain: NCO rotation to baseband and decimation by 3.
// The rotator takes each input slot (ph 0, 5, 10) with the phase of that cycle and holds
// c[n] from 21 to 25 cycles later, so c[3g+p] is ready from ph 6+5p of group g+1. The
// decimator holds D[g] on dec_sample from ph 4 of group g+3 to ph 3 of group g+4 with four
// columns. With three it loads I at ph 0 and Q at ph 4 of group g+3, so both rails hold D[g]
// from ph 5 of group g+3 to ph 0 of group g+4.
module chain_down_path #(
  parameter int FILTER_COLUMNS = 3
) (
  input  logic        clk,
  input  logic [3:0]  ph,
  input  logic [31:0] slot_sample,
  input  logic [31:0] nco_phase,
  output logic [31:0] dec_sample
);

  logic load_next;
  logic [31:0] rotated_sample;

  assign load_next = (ph == 4'd4) || (ph == 4'd9) || (ph == 4'd14);

  cordic_rotator #(
    .NEGATE_ANGLE(1'b1)
  ) u_rotator (
    .clk(clk),
    .rst(1'b0),
    .load_next(load_next),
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
