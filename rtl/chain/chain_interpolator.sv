// Symmetric FIR interpolating by 3, direct form: 30 taps on two MAC columns or 22 taps on
// one and a half. The last input samples E sit in a shift register that moves once per group.
// Of the three output phases, one is self-symmetric and the other two are mirror images, so
// the column forms the mirrored pair's sum S and difference D from pre-added and
// pre-subtracted sample pairs, runs the accumulator on from S to S + D (twice the first of
// the pair) and takes twice the second as 2 S - (S + D). The self-symmetric phase uses doubled
// coefficients, so every output is the rounded upper half of a 33-bit sum.
// With three columns the full column takes the 11 pairs of I and the phase 0 pairs of Q, and a
// half-width column forms Q's S and D one 8-bit coefficient digit at a time.
module chain_interpolator #(
  parameter int FILTER_COLUMNS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  ph,
  input  logic [31:0] dly_sample,
  output logic [31:0] interp_sample
);

  localparam logic [32:0] ROUNDING = 33'd32768;

  // Coefficient of the pair formed at this ph, with c0[k] = hi[3k]:
  // S pairs take c0[k] + c0[9-k], D pairs c0[k] - c0[9-k], phase 1 pairs 2 hi[3k+1].
  function automatic logic signed [16:0] coefficient_four(input logic [3:0] phase);
    case (phase)
      4'd6: return -17'sd302;
      4'd7: return 17'sd734;
      4'd8: return -17'sd278;
      4'd9: return -17'sd3385;
      4'd10: return 17'sd35995;
      4'd11: return 17'sd316;
      4'd12: return -17'sd1314;
      4'd13: return 17'sd3174;
      4'd14: return -17'sd4753;
      4'd0: return -17'sd16799;
      4'd1: return -17'sd244;
      4'd2: return 17'sd400;
      4'd3: return 17'sd1142;
      4'd4: return -17'sd7900;
      4'd5: return 17'sd39378;
      default: return 17'sd0;
    endcase
  endfunction

  function automatic logic signed [15:0] round_saturate(input logic [32:0] value);
    logic [32:0] rounded;
    logic signed [16:0] upper;
    rounded = value + ROUNDING;
    upper = rounded[32:16];
    if (upper > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (upper < -17'sd32768) begin
      return 16'sh8000;
    end
    return upper[15:0];
  endfunction

  // Three columns, with a[k] = hi[3k+1]. By the ph of selection: S pairs take a[k] + a[6-k]
  // (the middle one, E[g-3] twice, a[3]), D pairs a[k] - a[6-k], phase 0 pairs 2 hi[3k].
  function automatic logic signed [16:0] coefficient_three(input logic [3:0] phase);
    case (phase)
      4'd5: return 17'sd636;
      4'd6: return -17'sd2585;
      4'd7: return 17'sd6140;
      4'd8: return 17'sd28575;
      4'd9: return -17'sd454;
      4'd10: return 17'sd2305;
      4'd11: return -17'sd8840;
      4'd12, 4'd1: return -17'sd98;
      4'd13, 4'd2: return 17'sd1606;
      4'd14, 4'd3: return -17'sd8082;
      4'd0, 4'd4: return 17'sd39346;
      default: return 17'sd0;
    endcase
  endfunction

  // Digits of the S and D coefficients, 256 * high + low with both signed: S high at ph 6-9,
  // S low at ph 10-13, D high at ph 14-1, D low at ph 2-4.
  function automatic logic signed [7:0] digit_three(input logic [3:0] phase);
    case (phase)
      4'd6: return 8'sd2;
      4'd7: return -8'sd10;
      4'd8: return 8'sd24;
      4'd9: return 8'sd112;
      4'd10: return 8'sd124;
      4'd11: return -8'sd25;
      4'd12: return -8'sd4;
      4'd13: return -8'sd97;
      4'd14: return -8'sd2;
      4'd0: return 8'sd9;
      4'd1: return -8'sd35;
      4'd2: return 8'sd58;
      4'd3: return 8'sd1;
      4'd4: return 8'sd120;
      default: return 8'sd0;
    endcase
  endfunction

  logic [3:0] ph_next;

  assign ph_next = (ph == 4'd14) ? 4'd0 : ph + 4'd1;

  if (FILTER_COLUMNS == 4) begin : gen_four
    // Four columns, one per rail
    // Register schedule, decoded one cycle ahead from the next ph.
    // Pairs are formed in every cycle: S at ph 6-10, D at ph 11-0, phase 1 at ph 1-5,
    // each for k = 0 to 4. A pair's product reaches the sum three cycles later.
    logic       history_shift;
    logic [4:0] pair_select;
    logic       pair_difference;
    logic       sum_restart;
    logic       s_capture;
    logic       output_load;
    logic       output_transfer;
    logic       phase2_load;

    always_ff @(posedge clk) begin
      if (rst) begin
        history_shift <= 1'b0;
        pair_select <= '0;
        pair_difference <= 1'b0;
        sum_restart <= 1'b0;
        s_capture <= 1'b0;
        output_load <= 1'b0;
        output_transfer <= 1'b0;
        phase2_load <= 1'b0;
      end else begin
        history_shift <= (ph_next == 4'd5);
        pair_select <= 5'b00001 << ((5'(ph_next) + 5'd4) % 5'd5);
        pair_difference <= (ph_next >= 4'd11) || (ph_next == 4'd0);
        sum_restart <= (ph_next == 4'd3) || (ph_next == 4'd8);
        s_capture <= (ph_next == 4'd13);
        output_load <= (ph_next == 4'd3) || (ph_next == 4'd8) || (ph_next == 4'd13);
        output_transfer <= (ph_next == 4'd13);
        phase2_load <= (ph_next == 4'd3);
      end
    end

    logic signed [16:0] coefficient_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        coefficient_q <= '0;
      end else begin
        coefficient_q <= coefficient_four(ph);
      end
    end

    for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
      logic signed [15:0] input_q;
      logic signed [15:0] history [10];
      logic signed [15:0] newer;
      logic signed [15:0] older;
      logic signed [16:0] pair_q;
      logic signed [32:0] sum;
      logic [31:0] s_q;
      logic signed [32:0] phase2;
      logic signed [15:0] phase2_q;
      logic signed [15:0] output_q;

      // Input and history. E[g] arrives at ph 10 and enters the history at ph 5, after the
      // last pair of the previous group has been read.
      // Here and below, reset acts through the enable, so that the enable can become a
      // clock gate.
      always_ff @(posedge clk) begin
        if (rst || ph == 4'd10) begin
          input_q <= rst ? '0 : dly_sample[16*rail +: 16];
        end
      end

      always_ff @(posedge clk) begin
        if (rst || history_shift) begin
          history[0] <= rst ? '0 : input_q;
          for (int m = 1; m < 10; m++) begin
            history[m] <= rst ? '0 : history[m - 1];
          end
        end
      end

      // Pair k is E[g-k] with E[g-9+k]
      always_comb begin
        newer = '0;
        older = '0;
        for (int k = 0; k < 5; k++) begin
          newer = newer | (history[k] & {16{pair_select[k]}});
          older = older | (history[9 - k] & {16{pair_select[k]}});
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          pair_q <= '0;
        end else begin
          pair_q <= 17'(newer) + (17'(older) ^ {17{pair_difference}}) + 17'(pair_difference);
        end
      end

      pipelined_multiplier #(
        .A_WIDTH(17),
        .B_WIDTH(17),
        .P_WIDTH(33)
      ) u_multiplier (
        .clk(clk),
        .rst(rst),
        .a(pair_q),
        .b(coefficient_q),
        .addend(33'd0),
        .accumulate(!sum_restart),
        .shift(1'b0),
        .product(sum)
      );

      // The sum holds S at ph 13, S + D = 2 P0 at ph 3 and 2 P1 at ph 8. Sums are exact
      // modulo 2^33 because every result fits in 33 bits, and 2 S modulo 2^33 needs only
      // the low 32 bits of S.
      always_ff @(posedge clk) begin
        if (rst || s_capture) begin
          s_q <= rst ? '0 : sum[31:0];
        end
      end

      // Outputs. output_q presents U[3g] at ph 4-8, U[3g+1] at ph 9-13 and U[3g+2] at ph 14-3.
      assign phase2 = {s_q, 1'b0} - sum;

      always_ff @(posedge clk) begin
        if (rst || phase2_load) begin
          phase2_q <= rst ? '0 : round_saturate(phase2);
        end
      end

      always_ff @(posedge clk) begin
        if (rst || output_load) begin
          if (rst) begin
            output_q <= '0;
          end else if (output_transfer) begin
            output_q <= phase2_q;
          end else begin
            output_q <= round_saturate(sum);
          end
        end
      end

      assign interp_sample[16*rail +: 16] = output_q;
    end
  end else if (FILTER_COLUMNS == 3) begin : gen_three
    // Schedule of group g, by the ph in which a pair is selected (it is multiplied one cycle
    // later). E[g] arrives at ph 10 of group g+4 and enters the history at ph 4 of group g+5.
    //   full column   ph 5-8 of g+5     I S pairs 0-3
    //                 ph 9-11           I D pairs 0-2
    //                 ph 12-0           Q phase 0 pairs 0-3
    //                 ph 1-4 of g+6     I phase 0 pairs 0-3
    //   half column   ph 6-13 of g+5    Q S pairs 0-3, high then low digits
    //                 ph 14-4 of g+6    Q D pairs 0-2, high then low digits
    // I holds its S + D and 2 S - (S + D) from ph 14 of group g+5. interp_sample then takes
    // U[3g] at ph 3 (Q) and 7 (I), U[3g+1] at ph 8 and U[3g+2] at ph 13 of group g+6.
    logic       history_shift;
    logic [3:0] i_sd_select;
    logic [3:0] i_p0_select;
    logic [3:0] q_p0_select;
    logic [3:0] q_sd_select;
    logic       full_difference;
    logic       half_difference;
    logic       half_shift;
    logic       full_restart;
    logic       half_restart;
    logic       i_s_capture;
    logic       i_sd_done;
    logic       q_s_capture;
    logic       q_sd_done;
    logic       i_p0_done;
    logic       q_p0_done;
    logic       phase2_transfer;

    always_ff @(posedge clk) begin
      if (rst) begin
        i_sd_select <= '0;
        i_p0_select <= '0;
        q_p0_select <= '0;
        q_sd_select <= '0;
        full_difference <= 1'b0;
        half_difference <= 1'b0;
        full_restart <= 1'b0;
        i_s_capture <= 1'b0;
        i_p0_done <= 1'b0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          i_sd_select[k] <= (ph_next == 4'(5 + k)) || (k < 3 && ph_next == 4'(9 + k));
          i_p0_select[k] <= (ph_next == 4'(1 + k));
          q_p0_select[k] <= (ph_next == 4'((12 + k) % 15));
          q_sd_select[k] <= (ph_next == 4'(6 + k)) || (ph_next == 4'(10 + k))
                            || (k < 3 && (ph_next == 4'((14 + k) % 15) || ph_next == 4'(2 + k)));
        end
        full_difference <= (ph_next >= 4'd9) && (ph_next <= 4'd11);
        half_difference <= (ph_next == 4'd14) || (ph_next <= 4'd4);
        full_restart <= (ph_next == 4'd7) || (ph_next == 4'd14) || (ph_next == 4'd3);
        i_s_capture <= (ph_next == 4'd11);
        i_p0_done <= (ph_next == 4'd7);
      end
    end

    // Controls that fall in the phase of a pair select take that select's register. Separate
    // registers would always hold the same value, and synthesis would merge them anyway.
    assign history_shift = i_p0_select[3];
    assign half_restart = i_sd_select[3];
    assign i_sd_done = q_p0_select[2];
    assign q_s_capture = i_p0_select[0];
    assign q_sd_done = i_sd_select[3];
    assign q_p0_done = i_p0_select[2];
    assign phase2_transfer = q_p0_select[1];

    logic signed [16:0] coefficient_q;
    logic signed [7:0]  digit_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        coefficient_q <= '0;
        digit_q <= '0;
        half_shift <= 1'b0;
      end else begin
        coefficient_q <= coefficient_three(ph);
        digit_q <= digit_three(ph);
        half_shift <= ((ph >= 4'd6) && (ph <= 4'd9)) || (ph == 4'd14) || (ph <= 4'd1);
      end
    end

    // Input and history per rail, rail 1 is I and rail 0 is Q. Reset acts through the
    // enable, so that the enable can become a clock gate.
    logic signed [15:0] input_q [2];
    logic signed [15:0] history [2][8];

    for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
      always_ff @(posedge clk) begin
        if (rst || ph == 4'd10) begin
          input_q[rail] <= rst ? '0 : dly_sample[16*rail +: 16];
        end
      end

      always_ff @(posedge clk) begin
        if (rst || history_shift) begin
          history[rail][0] <= rst ? '0 : input_q[rail];
          for (int m = 1; m < 8; m++) begin
            history[rail][m] <= rst ? '0 : history[rail][m - 1];
          end
        end
      end
    end

    // Pairs. S and D pair k is E[g-k] with E[g-6+k], phase 0 pair k is E[g-k] with E[g-7+k].
    logic signed [15:0] full_newer;
    logic signed [15:0] full_older;
    logic signed [15:0] half_newer;
    logic signed [15:0] half_older;

    always_comb begin
      full_newer = '0;
      full_older = '0;
      half_newer = '0;
      half_older = '0;
      for (int k = 0; k < 4; k++) begin
        full_newer = full_newer | (history[1][k] & {16{i_sd_select[k] | i_p0_select[k]}})
                                | (history[0][k] & {16{q_p0_select[k]}});
        full_older = full_older | (history[1][6 - k] & {16{i_sd_select[k]}})
                                | (history[1][7 - k] & {16{i_p0_select[k]}})
                                | (history[0][7 - k] & {16{q_p0_select[k]}});
        half_newer = half_newer | (history[0][k] & {16{q_sd_select[k]}});
        half_older = half_older | (history[0][6 - k] & {16{q_sd_select[k]}});
      end
    end

    logic signed [16:0] full_pair_q;
    logic signed [16:0] half_pair_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        full_pair_q <= '0;
        half_pair_q <= '0;
      end else begin
        full_pair_q <= 17'(full_newer) + (17'(full_older) ^ {17{full_difference}}) + 17'(full_difference);
        half_pair_q <= 17'(half_newer) + (17'(half_older) ^ {17{half_difference}}) + 17'(half_difference);
      end
    end

    // Columns
    logic signed [32:0] full_sum;
    logic signed [32:0] half_sum;

    pipelined_multiplier #(
      .A_WIDTH(17),
      .B_WIDTH(17),
      .P_WIDTH(33)
    ) u_full_column (
      .clk(clk),
      .rst(rst),
      .a(full_pair_q),
      .b(coefficient_q),
      .addend(33'd0),
      .accumulate(!full_restart),
      .shift(1'b0),
      .product(full_sum)
    );

    pipelined_multiplier #(
      .A_WIDTH(17),
      .B_WIDTH(8),
      .P_WIDTH(33),
      .SHIFT(8)
    ) u_half_column (
      .clk(clk),
      .rst(rst),
      .a(half_pair_q),
      .b(digit_q),
      .addend(33'd0),
      .accumulate(!half_restart),
      .shift(half_shift),
      .product(half_sum)
    );

    // Results. The half column's S + D holds at ph 7 and 8, since its ph 5 selection is idle.
    // As with four columns, 2 S modulo 2^33 needs only the low 32 bits of S.
    logic [31:0]        i_s_q;
    logic [31:0]        q_s_q;
    logic signed [15:0] i_phase1_q;
    logic signed [15:0] i_phase2_q;
    logic signed [15:0] q_phase2_q;
    logic signed [15:0] i_output_q;
    logic signed [15:0] q_output_q;
    logic signed [15:0] full_rounded;

    assign full_rounded = round_saturate(full_sum);

    always_ff @(posedge clk) begin
      if (rst || i_s_capture) begin
        i_s_q <= rst ? '0 : full_sum[31:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || q_s_capture) begin
        q_s_q <= rst ? '0 : half_sum[31:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || i_sd_done) begin
        i_phase1_q <= rst ? '0 : full_rounded;
        i_phase2_q <= rst ? '0 : round_saturate({i_s_q, 1'b0} - full_sum);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || q_sd_done) begin
        q_phase2_q <= rst ? '0 : round_saturate({q_s_q, 1'b0} - half_sum);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || i_p0_done || q_sd_done || phase2_transfer) begin
        if (rst) begin
          i_output_q <= '0;
        end else if (i_p0_done) begin
          i_output_q <= full_rounded;
        end else if (q_sd_done) begin
          i_output_q <= i_phase1_q;
        end else begin
          i_output_q <= i_phase2_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || q_p0_done || q_sd_done || phase2_transfer) begin
        if (rst) begin
          q_output_q <= '0;
        end else if (q_p0_done) begin
          q_output_q <= full_rounded;
        end else if (q_sd_done) begin
          q_output_q <= round_saturate(half_sum);
        end else begin
          q_output_q <= q_phase2_q;
        end
      end
    end

    assign interp_sample = {i_output_q, q_output_q};
  end else begin : gen_columns_check
    $fatal(1, "chain_interpolator: FILTER_COLUMNS must be 3 or 4");
  end

endmodule
