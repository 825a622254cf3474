// Clock gate model for Verilator, which the kit's Liberty describes only as a state table

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  // The latch is open while CLK is low and holds through the high phase, so a flop on GCLK
  // sees the enable from before its edge, never one that its own edge changes.
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
