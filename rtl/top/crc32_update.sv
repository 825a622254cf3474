// CRC-32 (04C11DB7, no reflection) over WIDTH bits, most significant bit first
module crc32_update #(
  parameter int WIDTH = 8
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  always_comb begin
    crc_out = crc_in;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      crc_out = {crc_out[30:0], 1'b0} ^ ({32{crc_out[31] ^ data[i]}} & POLYNOMIAL);
    end
  end

endmodule
