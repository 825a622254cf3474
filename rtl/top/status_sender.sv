// Status answer queue of two entries and the sender of S0, S1 and S2 in idle
// fh_tx cycles. An answer may leave 3 cycles after it was queued, so its S0
// reaches the port 4 cycles after entering the queue at the earliest. A word
// is offered only when the port register takes no sample at the next edge.
// The data of a chain read arrives a cycle after its answer is queued and is
// written into the youngest entry.
module status_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [2:0]  code,
  input  logic [3:0]  sequence_number,
  input  logic [11:0] address,
  input  logic [31:0] data,
  input  logic [15:0] frame,
  input  logic        patch,
  input  logic [31:0] patch_data,
  input  logic [3:0]  unit_id,
  input  logic        line_busy,
  output logic [31:0] word,
  output logic        busy
);

  localparam logic [7:0] TAG_S0 = 8'hD5;
  localparam logic [7:0] TAG_S1 = 8'hD6;
  localparam logic [7:0] TAG_S2 = 8'hD7;

  logic [1:0]       entry_valid;
  logic [1:0][1:0]  entry_age;
  logic [1:0][66:0] entry;
  logic [66:0]      incoming;
  logic [66:0]      head;
  logic [1:0]       word_index;
  logic             send;
  logic             pop;
  logic             sent;

  assign incoming = {code, sequence_number, address, data, frame};
  assign head = entry[0];
  assign send = entry_valid[0] & (entry_age[0] == 2'd3) & ~line_busy;
  assign pop = send & (word_index == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_age <= '0;
      word_index <= '0;
      sent <= 1'b0;
    end else begin
      sent <= send;
      if (send) begin
        word_index <= pop ? 2'd0 : word_index + 2'd1;
      end
      if (pop) begin
        entry_valid[0] <= entry_valid[1] | push;
        entry_valid[1] <= entry_valid[1] & push;
        entry_age[0] <= entry_valid[1] ? entry_age[1] + {1'b0, entry_age[1] != 2'd3} : 2'd0;
        entry_age[1] <= 2'd0;
      end else begin
        if (push & ~entry_valid[0]) begin
          entry_valid[0] <= 1'b1;
          entry_age[0] <= 2'd0;
        end else if (entry_age[0] != 2'd3) begin
          entry_age[0] <= entry_age[0] + 2'd1;
        end
        if (push & entry_valid[0]) begin
          entry_valid[1] <= 1'b1;
          entry_age[1] <= 2'd0;
        end else if (entry_age[1] != 2'd3) begin
          entry_age[1] <= entry_age[1] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry_valid[1] ? entry[1] : incoming;
      entry[1] <= incoming;
    end else begin
      if (push & ~entry_valid[0]) begin
        entry[0] <= incoming;
      end
      if (push & entry_valid[0]) begin
        entry[1] <= incoming;
      end
    end
    // no answer is queued in the cycle of a patch
    if (patch & entry_valid[1] & ~pop) begin
      entry[1][47:16] <= patch_data;
    end else if (patch) begin
      entry[0][47:16] <= patch_data;
    end
  end

  always_comb begin
    word = 32'd0;
    if (send) begin
      case (word_index)
        2'd0: word = {TAG_S0, unit_id, 1'b0, head[66:48]};
        2'd1: word = {TAG_S1, head[47:24]};
        default: word = {TAG_S2, head[23:0]};
      endcase
    end
  end

  // port register clock: a word now, or one to clear at the next edge
  assign busy = send | sent;

`ifndef SYNTHESIS
  // Checked only once a reset has acted, since a simulation may start from any state.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push & entry_valid[1] & ~pop)) else $error("status queue overflow");
      assert (!(patch & push)) else $error("status patch meets a push");
    end
  end
`endif

endmodule
