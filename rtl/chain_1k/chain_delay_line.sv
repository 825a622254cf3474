// Carrier delay line, one 1024x32 SRAM
//
// Each tick's gate sample is written into a 1024x32 SRAM used as a 1,024-word ring. The word d
// samples back is read at the edge into ph = 8 and the new sample written one edge later, so a
// delay of 1,024 reads the word about to be overwritten. A fill counter on the ungated clock
// counts the ticks since the last start and forces the output to zero until d samples have been
// written, and a delay of 0 bypasses the SRAM.

module chain_delay_line (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic [3:0]  ph,
  input  logic        active,
  input  logic        tick,
  input  logic        start,
  input  logic [10:0] delay,
  input  logic [31:0] gate_sample,
  output logic [31:0] dly_sample,
  output logic [10:0] fill_next
);

  localparam logic [10:0] FILL_LIMIT = 11'd1024;

  // Tick in flight
  // Cleared when the chain stops or restarts, so that a sample frozen in the pipeline by a stop
  // is never written after the next wake.
  logic in_flight;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      in_flight <= 1'b0;
    end else if (tick) begin
      in_flight <= 1'b1;
    end else if (ph == 4'd9 || !active) begin
      in_flight <= 1'b0;
    end
  end

  // Fill counter
  // It counts at the tick, so the mask for a sample is taken from the count before it.
  logic [10:0] fill;
  logic        filled;

  always_comb begin
    if (rst || start) begin
      fill_next = 11'd0;
    end else if (tick && fill != FILL_LIMIT) begin
      fill_next = fill + 11'd1;
    end else begin
      fill_next = fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || tick) begin
      fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      filled <= (fill >= delay);
    end
  end

  // SRAM commands, held at ph = 7 (read) and ph = 8 (write)
  logic       bypass;
  logic [9:0] write_address;
  logic [9:0] read_address;
  logic       command_read;
  logic       command_write;
  logic [9:0] sram_address;
  logic       sram_enable;
  logic       sram_write;

  assign bypass = (delay == 11'd0);
  assign read_address = write_address - delay[9:0];
  assign command_read = in_flight && !bypass && ph == 4'd6;
  assign command_write = in_flight && !bypass && ph == 4'd7;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= command_read || command_write;
      sram_write <= command_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (command_read) begin
      sram_address <= read_address;
    end else if (command_write) begin
      sram_address <= write_address;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_address <= 10'd0;
    end else if (in_flight && !bypass && ph == 4'd8) begin
      write_address <= write_address + 10'd1;
    end
  end

  // SRAM and its read-data register
  logic [31:0] sram_rdata;
  logic [31:0] read_data;
  logic [31:0] dly_sample_next;

  sram_1024x32 u_sram (
    .clk    (gclk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (gate_sample),
    .rdata  (sram_rdata)
  );

  always_ff @(posedge gclk) begin
    read_data <= sram_rdata;
  end

  // Output register, loaded at ph = 9
  assign dly_sample_next = bypass ? gate_sample : (filled ? read_data : 32'd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      dly_sample <= 32'd0;
    end else if (in_flight && ph == 4'd9) begin
      dly_sample <= dly_sample_next;
    end
  end

endmodule
