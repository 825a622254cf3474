// Symmetric FIR decimating by 3: 30 taps on four MAC columns or 22 taps on three.
// The rotator outputs are kept per polyphase branch in shift registers, and each cycle one
// pair of samples that share a coefficient is pre-added and multiplied, so the pre-adders halve
// the multiplies. The exact sum is rounded and saturated once per group.
// With four columns each rail has its own column, fed by recirculating registers that bring
// both samples of a pair to the register ends together. With three, the down path holds one
// and a half: a full column and a half-width one that forms each product from two 8-bit
// coefficient digits in two cycles (see the schedule below).
module chain_decimator #(
  parameter int FILTER_COLUMNS = 3
) (
  input  logic        clk,
  input  logic [3:0]  ph,
  input  logic [31:0] rotated_sample,
  output logic [31:0] dec_sample
);

  localparam logic [31:0] ROUNDING = 32'd16384;

  // Coefficient of the pair formed at this ph. The middle branch comes first (hd[1],
  // hd[4], .. hd[13]), then the outer branches (hd[0], hd[3], .. hd[27]).
  function automatic logic signed [15:0] coefficient_four(input logic [3:0] phase);
    case (phase)
      4'd1: return -16'sd41;
      4'd2: return 16'sd67;
      4'd3: return 16'sd190;
      4'd4: return -16'sd1317;
      4'd5: return 16'sd6563;
      4'd6: return 16'sd2;
      4'd7: return -16'sd97;
      4'd8: return 16'sd483;
      4'd9: return -16'sd1356;
      4'd10: return 16'sd3199;
      4'd11: return 16'sd8800;
      4'd12: return 16'sd228;
      4'd13: return -16'sd575;
      4'd14: return 16'sd341;
      4'd0: return -16'sd103;
      default: return 16'sd0;
    endcase
  endfunction

  // Three columns. Pairs are (c[3m+1], c[3m]) across the two mirrored branches, seven per
  // rail, and (c[3m+2], c[3m+2]) within the self-symmetric branch, four per rail.
  function automatic logic signed [15:0] coefficient_three(input logic [3:0] phase);
    case (phase)
      4'd2: return 16'sd30;
      4'd3: return -16'sd47;
      4'd4: return -16'sd450;
      4'd5: return 16'sd9524;
      4'd6: return 16'sd2497;
      4'd7: return -16'sd815;
      4'd8: return 16'sd182;
      4'd9, 4'd13: return -16'sd16;
      4'd10, 4'd14: return 16'sd268;
      4'd11, 4'd0: return -16'sd1347;
      4'd12, 4'd1: return 16'sd6558;
      default: return 16'sd0;
    endcase
  endfunction

  // Digits of the cross-pair coefficients, hd[3k+1] = 256 * high + low with both signed.
  // ph 12 to 3 selects the high digits of pairs 0 to 6, ph 4 to 10 the low ones.
  function automatic logic signed [7:0] digit_three(input logic [3:0] phase);
    case (phase)
      4'd12: return 8'sd0;
      4'd13: return 8'sd0;
      4'd14: return -8'sd2;
      4'd0: return 8'sd37;
      4'd1: return 8'sd10;
      4'd2: return -8'sd3;
      4'd3: return 8'sd1;
      4'd4: return 8'sd30;
      4'd5: return -8'sd47;
      4'd6: return 8'sd62;
      4'd7: return 8'sd52;
      4'd8: return -8'sd63;
      4'd9: return -8'sd47;
      4'd10: return -8'sd74;
      default: return 8'sd0;
    endcase
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic [3:0] ph_next;

  assign ph_next = (ph == 4'd14) ? 4'd0 : ph + 4'd1;

  if (FILTER_COLUMNS == 4) begin : gen_four
    // Four columns. The schedule starts at ph 1, the first cycle of c[3g+2].
    // Register schedule, decoded one cycle ahead from the next ph
    logic middle_pairs;
    logic middle_new_shift;
    logic middle_new_load;
    logic middle_old_shift;
    logic middle_old_transfer;
    logic outer_new_shift;
    logic outer_new_load;
    logic outer_old_shift;
    logic outer_old_insert;
    logic restart;

    always_ff @(posedge clk) begin
      middle_pairs <= (ph_next >= 4'd1) && (ph_next <= 4'd5);
      middle_new_shift <= (ph_next >= 4'd1) && (ph_next <= 4'd4);
      middle_new_load <= (ph_next == 4'd11);
      middle_old_transfer <= (ph_next == 4'd11);
      middle_old_shift <= ((ph_next >= 4'd1) && (ph_next <= 4'd5)) || (ph_next == 4'd11);
      outer_new_shift <= (ph_next >= 4'd6);
      outer_new_load <= (ph_next == 4'd1);
      outer_old_insert <= (ph_next == 4'd6);
      outer_old_shift <= (ph_next >= 4'd6) || (ph_next <= 4'd1);
      restart <= (ph_next == 4'd3);
    end

    // Shared coefficient and rounding term, aligned with the pre-adders
    logic signed [15:0] coefficient_q;
    logic round_q;

    always_ff @(posedge clk) begin
      coefficient_q <= coefficient_four(ph);
      round_q <= (ph == 4'd1);
    end

    for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
      logic signed [15:0] sample;
      logic signed [15:0] middle_new [5];
      logic signed [15:0] middle_old [5];
      logic signed [15:0] outer_new [10];
      logic signed [15:0] outer_old [10];
      logic signed [15:0] operand_new;
      logic signed [15:0] operand_old;
      logic signed [16:0] pair_sum_q;
      logic signed [31:0] sum;
      logic signed [16:0] scaled;
      logic signed [15:0] result_q;

      assign sample = rotated_sample[16*rail +: 16];

      // Middle branch, newest five samples, read newest first
      always_ff @(posedge clk) begin
        if (middle_new_shift) begin
          middle_new[0] <= middle_new[4];
          for (int k = 1; k < 5; k++) begin
            middle_new[k] <= middle_new[k - 1];
          end
        end else if (middle_new_load) begin
          middle_new[4] <= sample;
        end
      end

      // Middle branch, oldest five samples, read oldest first
      always_ff @(posedge clk) begin
        if (middle_old_shift) begin
          middle_old[0] <= middle_old_transfer ? middle_new[4] : middle_old[4];
          for (int k = 1; k < 5; k++) begin
            middle_old[k] <= middle_old[k - 1];
          end
        end
      end

      // Outer branch with samples c[3m+2], read newest first
      always_ff @(posedge clk) begin
        if (outer_new_shift) begin
          outer_new[0] <= outer_new[9];
          for (int k = 1; k < 10; k++) begin
            outer_new[k] <= outer_new[k - 1];
          end
        end else if (outer_new_load) begin
          outer_new[9] <= sample;
        end
      end

      // Outer branch with samples c[3m], read oldest first
      always_ff @(posedge clk) begin
        if (outer_old_shift) begin
          outer_old[0] <= outer_old_insert ? sample : outer_old[9];
          for (int k = 1; k < 10; k++) begin
            outer_old[k] <= outer_old[k - 1];
          end
        end
      end

      // Pre-adder
      assign operand_new = middle_pairs ? middle_new[4] : outer_new[9];
      assign operand_old = middle_pairs ? middle_old[4] : outer_old[9];

      always_ff @(posedge clk) begin
        pair_sum_q <= 17'(operand_new) + 17'(operand_old);
      end

      pipelined_multiplier #(
        .A_WIDTH(17),
        .B_WIDTH(16),
        .P_WIDTH(32)
      ) u_multiplier (
        .clk(clk),
        .rst(1'b0),
        .a(pair_sum_q),
        .b(coefficient_q),
        .addend(round_q ? ROUNDING : 32'd0),
        .accumulate(!restart),
        .shift(1'b0),
        .product(sum)
      );

      // Output, once the sum of the group is complete
      assign scaled = sum[31:15];

      always_ff @(posedge clk) begin
        if (restart) begin
          if (scaled > 17'sd32767) begin
            result_q <= 16'sh7fff;
          end else if (scaled < -17'sd32768) begin
            result_q <= 16'sh8000;
          end else begin
            result_q <= scaled[15:0];
          end
        end
      end

      assign dec_sample[16*rail +: 16] = result_q;
    end
  end else if (FILTER_COLUMNS == 3) begin : gen_three
    // Schedule of group g, by the ph in which a pair is selected (it is multiplied one cycle
    // later). The branches take c[3g] at ph 10 and c[3g+1] at ph 11 of group g+1, and
    // c[3g+2] at ph 5 of group g+2.
    //   full column   ph 2-8 of g+2     I cross pairs 0-6
    //                 ph 9-12           I self pairs 0-3
    //                 ph 13-1           Q self pairs 0-3, the first with the half column's sum
    //   half column   ph 12-3 of g+1    Q cross pairs 0-6, high digits
    //                 ph 4-10 of g+2    Q cross pairs 0-6, low digits
    // D[g] I is loaded at ph 0 and Q at ph 4 of group g+3.
    logic       branch0_shift;
    logic       branch1_shift;
    logic       branch2_shift;
    logic [6:0] cross_select;
    logic [3:0] self_i_select;
    logic [3:0] self_q_select;
    logic [6:0] half_select;
    logic       full_round;
    logic       full_merge;
    logic       full_restart;
    logic       half_shift;
    logic       half_round;
    logic       half_restart;
    logic       result_i_load;
    logic       result_q_load;

    always_ff @(posedge clk) begin
      for (int k = 0; k < 7; k++) begin
        cross_select[k] <= (ph_next == 4'(2 + k));
        half_select[k] <= (ph_next == 4'((12 + k) % 15)) || (ph_next == 4'(4 + k));
      end
      for (int k = 0; k < 4; k++) begin
        self_i_select[k] <= (ph_next == 4'(9 + k));
        self_q_select[k] <= (ph_next == 4'((13 + k) % 15));
      end
      full_restart <= (ph_next == 4'd4) || (ph_next == 4'd0);
    end

    // Controls that fall in the phase of a pair select take that select's register. Separate
    // registers would always hold the same value, and synthesis would merge them anyway.
    assign branch0_shift = self_i_select[1];
    assign branch1_shift = self_i_select[2];
    assign branch2_shift = cross_select[3];
    assign half_restart = self_q_select[1];
    assign result_i_load = self_q_select[2];
    assign result_q_load = cross_select[2];

    // Coefficients and addend controls, aligned with the pre-adders
    logic signed [15:0] coefficient_q;
    logic signed [7:0]  digit_q;

    always_ff @(posedge clk) begin
      coefficient_q <= coefficient_three(ph);
      digit_q <= digit_three(ph);
      half_shift <= (ph >= 4'd12) || (ph <= 4'd3);
    end

    assign full_round = cross_select[1];
    assign full_merge = self_q_select[1];
    assign half_round = cross_select[3];

    // Branches per rail, newest sample at index 0
    logic signed [15:0] branch0 [2][7];
    logic signed [15:0] branch1 [2][7];
    logic signed [15:0] branch2 [2][8];

    for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
      always_ff @(posedge clk) begin
        if (branch0_shift) begin
          branch0[rail][0] <= rotated_sample[16*rail +: 16];
          for (int k = 1; k < 7; k++) begin
            branch0[rail][k] <= branch0[rail][k - 1];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (branch1_shift) begin
          branch1[rail][0] <= rotated_sample[16*rail +: 16];
          for (int k = 1; k < 7; k++) begin
            branch1[rail][k] <= branch1[rail][k - 1];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (branch2_shift) begin
          branch2[rail][0] <= rotated_sample[16*rail +: 16];
          for (int k = 1; k < 8; k++) begin
            branch2[rail][k] <= branch2[rail][k - 1];
          end
        end
      end
    end

    // Pair selection. Rail 1 is I, rail 0 is Q. Cross pair k is c[3(g-k)+1] with
    // c[3(g-6+k)], self pair k is c[3(g-k)+2] with c[3(g-7+k)+2].
    logic signed [15:0] full_newer;
    logic signed [15:0] full_older;
    logic signed [15:0] half_newer;
    logic signed [15:0] half_older;

    always_comb begin
      full_newer = '0;
      full_older = '0;
      half_newer = '0;
      half_older = '0;
      for (int k = 0; k < 7; k++) begin
        full_newer = full_newer | (branch1[1][k] & {16{cross_select[k]}});
        full_older = full_older | (branch0[1][6 - k] & {16{cross_select[k]}});
        half_newer = half_newer | (branch1[0][k] & {16{half_select[k]}});
        half_older = half_older | (branch0[0][6 - k] & {16{half_select[k]}});
      end
      for (int k = 0; k < 4; k++) begin
        full_newer = full_newer | (branch2[1][k] & {16{self_i_select[k]}}) | (branch2[0][k] & {16{self_q_select[k]}});
        full_older = full_older | (branch2[1][7 - k] & {16{self_i_select[k]}}) | (branch2[0][7 - k] & {16{self_q_select[k]}});
      end
    end

    logic signed [16:0] full_pair_q;
    logic signed [16:0] half_pair_q;

    always_ff @(posedge clk) begin
      full_pair_q <= 17'(full_newer) + 17'(full_older);
      half_pair_q <= 17'(half_newer) + 17'(half_older);
    end

    // Columns. The half column's sum, with the rounding term, holds through ph 14 and
    // enters the full column as the addend of the first Q self pair.
    logic signed [31:0] full_sum;
    logic signed [31:0] half_sum;
    logic        [31:0] full_addend;

    always_comb begin
      if (full_merge) begin
        full_addend = half_sum;
      end else if (full_round) begin
        full_addend = ROUNDING;
      end else begin
        full_addend = '0;
      end
    end

    pipelined_multiplier #(
      .A_WIDTH(17),
      .B_WIDTH(16),
      .P_WIDTH(32)
    ) u_full_column (
      .clk(clk),
      .rst(1'b0),
      .a(full_pair_q),
      .b(coefficient_q),
      .addend(full_addend),
      .accumulate(!full_restart),
      .shift(1'b0),
      .product(full_sum)
    );

    pipelined_multiplier #(
      .A_WIDTH(17),
      .B_WIDTH(8),
      .P_WIDTH(32),
      .SHIFT(8)
    ) u_half_column (
      .clk(clk),
      .rst(1'b0),
      .a(half_pair_q),
      .b(digit_q),
      .addend(half_round ? ROUNDING : 32'd0),
      .accumulate(!half_restart),
      .shift(half_shift),
      .product(half_sum)
    );

    // Output
    logic signed [15:0] result_i_q;
    logic signed [15:0] result_q_q;
    logic signed [15:0] result;

    assign result = saturate(full_sum[31:15]);

    always_ff @(posedge clk) begin
      if (result_i_load) begin
        result_i_q <= result;
      end
    end

    always_ff @(posedge clk) begin
      if (result_q_load) begin
        result_q_q <= result;
      end
    end

    assign dec_sample = {result_i_q, result_q_q};
  end else begin : gen_columns_check
    $fatal(1, "chain_decimator: FILTER_COLUMNS must be 3 or 4");
  end

endmodule
