// TDD gate and chain activity
//
// The state machine runs on the ungated clock. It advances once a group at the tick (ph = 13
// while active), and a switch-point action from the pin register is then applied to the
// advanced state on the same edge. It also owns the chain's activity: a wake starts the
// datapath clock and a 16-tick warm-up, and a drain of DELAY + 16 ticks after the gate has
// closed stops it again. On the gated clock one 16x4 multiplier-accumulator scales the sample
// held at the tick by the raised-cosine ramp, a gain nibble per cycle, I from ph = 14 to 2 and
// Q from ph = 3 to 6, so G is complete from ph = 7.

module chain_gate (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic [3:0]  ph,
  input  logic        sw_strobe,
  input  logic [1:0]  sw_action,
  input  logic [10:0] delay_setting,
  input  logic [31:0] dec_sample,
  output logic        active,
  output logic        active_next,
  output logic        draining_next,
  output logic [1:0]  state_next,
  output logic        pending_next,
  output logic        tick,
  output logic        start,
  output logic [10:0] delay,
  output logic [31:0] gate_sample
);

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] RAMP_UP = 2'd1;
  localparam logic [1:0] OPEN = 2'd2;
  localparam logic [1:0] RAMP_DOWN = 2'd3;

  localparam logic [1:0] ACTION_WAKE = 2'd1;
  localparam logic [1:0] ACTION_OPEN = 2'd2;
  localparam logic [1:0] ACTION_CLOSE = 2'd3;

  localparam logic [4:0] WARMUP_TICKS = 5'd16;
  localparam logic [10:0] DRAIN_EXTRA_TICKS = 11'd16;
  localparam logic [10:0] DELAY_LIMIT = 11'd1024;

  logic        draining;
  logic        open_pending;
  // Kept in binary: a state register recoded by synthesis would lose its clock gate
  (* fsm_encoding = "none" *)
  logic [1:0]  gate_state;
  logic [4:0]  ramp_index;
  logic [4:0]  warmup_count;
  logic [10:0] drain_count;

  logic        advanced_active;
  logic        advanced_draining;
  logic        advanced_pending;
  logic [1:0]  advanced_state;
  logic [4:0]  advanced_index;
  logic [4:0]  advanced_warmup;
  logic [10:0] advanced_drain;

  logic [4:0]  index_next;
  logic [4:0]  warmup_next;
  logic [10:0] drain_next;
  logic [10:0] delay_next;

  assign tick = active & (ph == 4'd13);

  // Advance at the tick
  always_comb begin
    advanced_active = active;
    advanced_draining = draining;
    advanced_pending = open_pending;
    advanced_state = gate_state;
    advanced_index = ramp_index;
    advanced_warmup = warmup_count;
    advanced_drain = drain_count;
    if (tick) begin
      if (gate_state == RAMP_UP || gate_state == RAMP_DOWN) begin
        advanced_index = ramp_index + 5'd1;
      end
      if (gate_state == RAMP_UP && ramp_index == 5'd31) begin
        advanced_state = OPEN;
      end
      if (gate_state == RAMP_DOWN && ramp_index == 5'd31) begin
        advanced_state = CLOSED;
        advanced_draining = 1'b1;
        advanced_drain = delay + DRAIN_EXTRA_TICKS;
      end
      if (warmup_count != 5'd0) begin
        advanced_warmup = warmup_count - 5'd1;
      end
      if (warmup_count == 5'd1 && open_pending && gate_state == CLOSED) begin
        advanced_state = RAMP_UP;
        advanced_index = 5'd0;
        advanced_pending = 1'b0;
      end
      if (draining) begin
        advanced_drain = drain_count - 11'd1;
      end
      if (draining && drain_count == 11'd1) begin
        advanced_active = 1'b0;
        advanced_draining = 1'b0;
        advanced_pending = 1'b0;
        advanced_warmup = 5'd0;
      end
    end
  end

  // Switch-point action on the advanced state
  always_comb begin
    start = 1'b0;
    active_next = advanced_active;
    draining_next = advanced_draining;
    pending_next = advanced_pending;
    state_next = advanced_state;
    index_next = advanced_index;
    warmup_next = advanced_warmup;
    drain_next = advanced_drain;
    delay_next = delay;
    if (sw_strobe) begin
      case (sw_action)
        ACTION_WAKE: begin
          if (!advanced_active) begin
            start = 1'b1;
          end
          draining_next = 1'b0;
        end
        ACTION_OPEN: begin
          if (!advanced_active) begin
            start = 1'b1;
            pending_next = 1'b1;
          end else if (advanced_warmup != 5'd0) begin
            pending_next = 1'b1;
          end else if (advanced_state == CLOSED) begin
            state_next = RAMP_UP;
            index_next = 5'd0;
          end else if (advanced_state == RAMP_DOWN) begin
            state_next = RAMP_UP;
            index_next = ~advanced_index;
          end
          draining_next = 1'b0;
        end
        ACTION_CLOSE: begin
          if (advanced_active) begin
            pending_next = 1'b0;
          end
          if (advanced_active && advanced_state == OPEN) begin
            state_next = RAMP_DOWN;
            index_next = 5'd0;
          end
          if (advanced_active && advanced_state == RAMP_UP) begin
            state_next = RAMP_DOWN;
            index_next = ~advanced_index;
          end
          if (advanced_active && advanced_state == CLOSED && !advanced_draining) begin
            draining_next = 1'b1;
            drain_next = delay + DRAIN_EXTRA_TICKS;
          end
        end
        default: begin
        end
      endcase
    end
    if (start) begin
      active_next = 1'b1;
      draining_next = 1'b0;
      state_next = CLOSED;
      index_next = 5'd0;
      warmup_next = WARMUP_TICKS;
      delay_next = (delay_setting > DELAY_LIMIT) ? DELAY_LIMIT : delay_setting;
    end
  end

  // State registers
  // The state changes only at a tick or a strobe, which with the reset form the enable of one
  // clock gate.
  logic state_load;

  assign state_load = rst || tick || sw_strobe;

  always_ff @(posedge clk) begin
    if (state_load) begin
      active <= rst ? 1'b0 : active_next;
      draining <= rst ? 1'b0 : draining_next;
      open_pending <= rst ? 1'b0 : pending_next;
      gate_state <= rst ? CLOSED : state_next;
      ramp_index <= rst ? 5'd0 : index_next;
      warmup_count <= rst ? 5'd0 : warmup_next;
      drain_count <= rst ? 11'd0 : drain_next;
      delay <= rst ? 11'd0 : delay_next;
    end
  end

  // Gain for the state held at the tick
  logic [4:0]  ramp_address;
  logic [14:0] ramp_value;
  logic [15:0] gain_next;

  assign ramp_address = (gate_state == RAMP_DOWN) ? ~ramp_index : ramp_index;

  always_comb begin
    case (ramp_address)
      5'd0: ramp_value = 15'd20;
      5'd1: ramp_value = 15'd177;
      5'd2: ramp_value = 15'd491;
      5'd3: ramp_value = 15'd958;
      5'd4: ramp_value = 15'd1573;
      5'd5: ramp_value = 15'd2331;
      5'd6: ramp_value = 15'd3224;
      5'd7: ramp_value = 15'd4244;
      5'd8: ramp_value = 15'd5381;
      5'd9: ramp_value = 15'd6624;
      5'd10: ramp_value = 15'd7961;
      5'd11: ramp_value = 15'd9379;
      5'd12: ramp_value = 15'd10864;
      5'd13: ramp_value = 15'd12403;
      5'd14: ramp_value = 15'd13980;
      5'd15: ramp_value = 15'd15580;
      5'd16: ramp_value = 15'd17187;
      5'd17: ramp_value = 15'd18787;
      5'd18: ramp_value = 15'd20364;
      5'd19: ramp_value = 15'd21903;
      5'd20: ramp_value = 15'd23388;
      5'd21: ramp_value = 15'd24806;
      5'd22: ramp_value = 15'd26143;
      5'd23: ramp_value = 15'd27386;
      5'd24: ramp_value = 15'd28523;
      5'd25: ramp_value = 15'd29543;
      5'd26: ramp_value = 15'd30436;
      5'd27: ramp_value = 15'd31194;
      5'd28: ramp_value = 15'd31809;
      5'd29: ramp_value = 15'd32276;
      5'd30: ramp_value = 15'd32590;
      default: ramp_value = 15'd32747;
    endcase
  end

  // An open gate uses a gain of 2^15, which gives D exactly after the rounding shift
  always_comb begin
    case (gate_state)
      OPEN: gain_next = 16'h8000;
      CLOSED: gain_next = 16'h0000;
      default: gain_next = {1'b0, ramp_value};
    endcase
  end

  // Sample and gain taken at the tick
  // The gain rotates by a nibble every cycle, so its low nibble is the one in use and it is back
  // in place for the Q rail after four cycles. A closed gate loads a zero sample, so that unknown
  // down-path contents never reach the multiplier.
  logic [31:0] held_sample;
  logic [15:0] gain;

  always_ff @(posedge gclk) begin
    if (tick) begin
      held_sample <= (gate_state == CLOSED) ? 32'd0 : dec_sample;
    end
  end

  always_ff @(posedge gclk) begin
    if (tick) begin
      gain <= gain_next;
    end else begin
      gain <= {gain[3:0], gain[15:4]};
    end
  end

  // Rail and first nibble, decoded a cycle ahead to keep ph off the multiplier path
  logic rail_i;
  logic first_nibble;
  logic last_nibble_i;
  logic last_nibble_q;

  always_ff @(posedge gclk) begin
    rail_i <= (ph == 4'd13) || (ph == 4'd14) || (ph == 4'd0) || (ph == 4'd1);
    first_nibble <= (ph == 4'd13) || (ph == 4'd2);
  end

  assign last_nibble_i = (ph == 4'd2);
  assign last_nibble_q = (ph == 4'd6);

  // Multiply-accumulate, least significant nibble first
  // The accumulator starts at the rounding constant 2^14 and drops 4 final bits a cycle, so
  // after the last nibble the sum is (D * gain + 2^14) >>> 12 exactly.
  logic signed [15:0] operand;
  logic signed [16:0] accumulator;
  logic signed [20:0] accumulator_in;
  logic signed [20:0] product;
  logic signed [20:0] sum;

  assign operand = rail_i ? held_sample[31:16] : held_sample[15:0];
  assign accumulator_in = first_nibble ? 21'sd16384 : 21'(accumulator);
  assign product = operand * $signed({1'b0, gain[3:0]});
  assign sum = accumulator_in + product;

  always_ff @(posedge gclk) begin
    accumulator <= 17'(sum >>> 4);
  end

  always_ff @(posedge gclk) begin
    if (last_nibble_i) begin
      gate_sample[31:16] <= sum[18:3];
    end
    if (last_nibble_q) begin
      gate_sample[15:0] <= sum[18:3];
    end
  end

endmodule
