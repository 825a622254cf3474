// Symmetric 30-tap FIR decimating by 3, one MAC column per rail.
// The last 30 rotator outputs sit in four recirculating shift registers, two for the outer
// polyphase branches and two for the halves of the middle one, arranged so that the two
// samples sharing a coefficient reach the register ends in the same cycle. Each cycle one
// such pair is pre-added and multiplied, 15 products per group, and the sum is rounded and
// saturated once per group. The schedule starts at ph 1, the first cycle of c[3g+2].
module chain_decimator #(
  parameter int FILTER_COLUMNS = 4
) (
  input  logic        clk,
  input  logic [3:0]  ph,
  input  logic [31:0] rotated_sample,
  output logic [31:0] dec_sample
);

  if (FILTER_COLUMNS != 4) begin : gen_columns_check
    $fatal(1, "chain_decimator: only FILTER_COLUMNS = 4 is implemented");
  end

  localparam logic [31:0] ROUNDING = 32'd16384;

  // Coefficient of the pair formed at this ph. The middle branch comes first (hd[1],
  // hd[4], .. hd[13]), then the outer branches (hd[0], hd[3], .. hd[27]).
  function automatic logic signed [15:0] coefficient(input logic [3:0] phase);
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

  // Register schedule, decoded one cycle ahead from the next ph
  logic [3:0] ph_next;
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

  assign ph_next = (ph == 4'd14) ? 4'd0 : ph + 4'd1;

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
    coefficient_q <= coefficient(ph);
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

endmodule
