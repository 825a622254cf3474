// Two-stage signed multiply-accumulate: product = a * b + addend, plus the previous product
// when accumulate is 1, modulo 2^P_WIDTH. The first stage forms radix-4 Booth partial
// products of b and reduces them, with the addend, in a tree of 3:2 compressors to a sum and
// a carry word. The second stage adds those two words and, for accumulation, the previous
// product. The product appears two cycles after its operands, and accumulate belongs to the
// cycle in between. With SHIFT set, shift (given with the operands) scales a * b + addend by
// 2^SHIFT, so that a narrow multiplier can form a wide coefficient one digit at a time.
module pipelined_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH,
  parameter int SHIFT = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic        [P_WIDTH-1:0] addend,
  input  logic                      accumulate,
  input  logic                      shift,
  output logic signed [P_WIDTH-1:0] product
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int PP_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 3;

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Each partial product is stored with its sign bit inverted, which turns the
  // sign extension into one constant: minus 2^A_WIDTH at every row offset.
  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] sum;
    sum = '0;
    for (int j = 0; j < DIGITS; j++) begin
      sum = sum - (P_WIDTH'(1) << (A_WIDTH + 2 * j));
    end
    return sum;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [P_WIDTH-1:0] initial_rows [ROWS];
  logic [2*DIGITS:0] b_digits;
  logic [DIGITS-1:0] negate;

  assign b_digits = {(2 * DIGITS)'(b), 1'b0};

  // Booth partial products
  for (genvar j = 0; j < DIGITS; j++) begin : gen_booth
    logic [2:0] code;
    logic one;
    logic two;
    logic [PP_WIDTH-1:0] magnitude;
    logic [PP_WIDTH-1:0] partial;
    logic [P_WIDTH-1:0] row;

    assign code = b_digits[2*j +: 3];
    assign one = code[1] ^ code[0];
    assign two = (code == 3'b100) || (code == 3'b011);
    assign negate[j] = code[2];

    always_comb begin
      if (one) begin
        magnitude = PP_WIDTH'(a);
      end else if (two) begin
        magnitude = PP_WIDTH'(a) <<< 1;
      end else begin
        magnitude = '0;
      end
    end

    assign partial = negate[j] ? ~magnitude : magnitude;

    // The +1 of the previous row's negation fills the two free bits below
    // this row's offset.
    if (j == 0) begin : gen_first
      assign row = P_WIDTH'({~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]});
    end else begin : gen_next
      assign row = (P_WIDTH'({~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]}) << (2 * j)) | (P_WIDTH'(negate[j-1]) << (2 * j - 2));
    end

    assign initial_rows[j] = row;
  end

  assign initial_rows[DIGITS] = P_WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2);
  assign initial_rows[DIGITS + 1] = sign_constant();
  assign initial_rows[DIGITS + 2] = addend;

  // Carry-save reduction
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    logic [P_WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : gen_start
      for (genvar k = 0; k < ROWS; k++) begin : gen_copy
        assign rows[k] = initial_rows[k];
      end
    end else begin : gen_reduce
      localparam int IN_ROWS = rows_at(level - 1);
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar k = 0; k < GROUPS; k++) begin : gen_compress
        logic [P_WIDTH-1:0] in0;
        logic [P_WIDTH-1:0] in1;
        logic [P_WIDTH-1:0] in2;

        assign in0 = gen_level[level - 1].rows[3*k];
        assign in1 = gen_level[level - 1].rows[3*k + 1];
        assign in2 = gen_level[level - 1].rows[3*k + 2];
        assign rows[2*k] = in0 ^ in1 ^ in2;
        assign rows[2*k + 1] = ((in0 & in1) | (in0 & in2) | (in1 & in2)) << 1;
      end

      for (genvar k = 3 * GROUPS; k < IN_ROWS; k++) begin : gen_pass
        assign rows[k - GROUPS] = gen_level[level - 1].rows[k];
      end
    end
  end

  // Sum and carry words, then the final adder with the accumulated product
  logic [P_WIDTH-1:0] sum_q;
  logic [P_WIDTH-1:0] carry_q;
  logic [P_WIDTH-1:0] previous;
  logic [P_WIDTH-1:0] tree_sum;
  logic [P_WIDTH-1:0] tree_carry;

  assign previous = accumulate ? product : '0;
  assign tree_sum = (SHIFT > 0 && shift) ? gen_level[LEVELS].rows[0] << SHIFT : gen_level[LEVELS].rows[0];
  assign tree_carry = (SHIFT > 0 && shift) ? gen_level[LEVELS].rows[1] << SHIFT : gen_level[LEVELS].rows[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_q <= '0;
      carry_q <= '0;
      product <= '0;
    end else begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
      product <= sum_q + carry_q + previous;
    end
  end

endmodule
