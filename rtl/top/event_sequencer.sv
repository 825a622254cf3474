// Switch-point sequencer on two event tables, one active and one shadow.
// Entries are read through the SRAM pin registers into a three-slot queue for
// the frame under way, whose head goes to the strobe register when the frame
// counter holds its cycle, so events in adjacent cycles all issue. Three
// cycles before every boundary the fetch turns to entry 0 of the next frame's
// table, whose entries fill a second queue. At the boundary that queue becomes
// the current one and whatever is left of the ending frame is dropped. A
// commit swaps the tables at the first boundary at least 4 cycles after it
// reaches the sequencer.
module event_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reset_busy,
  input  logic [20:0] frame_count,
  input  logic        frame_parity,
  input  logic        frame_end,
  input  logic        prefetch,
  input  logic [20:0] frame_last,
  input  logic        correct,
  input  logic        locked_next,
  input  logic        table_write,
  input  logic        table_fetch,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_data,
  input  logic        commit,
  output logic [31:0] table_read_data,
  output logic        active_valid,
  output logic        commit_pending,
  output logic        active_table,
  output logic [3:0]  sw_strobe,
  output logic [7:0]  sw_action
);

  // tables and commit
  logic [1:0]       commit_age;
  logic             armed;
  logic             swap;
  logic             issue_frame;

  // queues of the frame under way and the next one
  logic [2:0]       slot_valid;
  logic [2:0][7:0]  slot_action;
  logic [2:0][20:0] slot_cycle;
  logic [2:0]       next_slot_valid;
  logic [2:0][7:0]  next_slot_action;
  logic [2:0][20:0] next_slot_cycle;
  logic [2:0]       slot_valid_d;
  logic [2:0][7:0]  slot_action_d;
  logic [2:0][20:0] slot_cycle_d;
  logic [2:0]       next_slot_valid_d;
  logic [2:0][7:0]  next_slot_action_d;
  logic [2:0][20:0] next_slot_cycle_d;
  logic [2:0]       insert;
  logic [2:0]       next_insert;
  logic             hit;
  logic             pop;
  logic             issue;

  // fetch
  logic [7:0]       read_pointer;
  logic             read_tag;
  logic             read_source;
  logic             read_stop;
  logic             prefetched;
  logic             next_tag;
  logic             current_read;
  logic [2:0]       current_count;
  logic [2:0]       next_count;
  logic             room;
  logic             read_go;
  logic             read_now;
  logic [7:0]       read_index_now;
  logic             read_tag_now;
  logic             read_source_now;
  logic             read_issued;
  logic             read_issued_tag;
  logic             read_issued_source;

  // pin registers and push
  logic             pin_clk;
  logic             pin_enable;
  logic [31:0]      pin_data_a;
  logic [31:0]      pin_data_b;
  logic [31:0]      rdata_a;
  logic [31:0]      rdata_b;
  logic             pin_valid;
  logic             pin_tag;
  logic             pin_source;
  logic             pin_kept;
  logic             issued_kept;
  logic [31:0]      entry;
  logic             push_first;
  logic             push_tag;
  logic             push_open;
  logic             push_fresh;
  logic             push_fresh_tag;
  logic [20:0]      last_cycle;
  logic             new_frame;
  logic             closed;
  logic             accept;
  logic             accept_current;
  logic             accept_next;
  logic             table_end;

  // host access to the shadow table
  logic             swap_soon;
  logic             fetch_source;
  logic             host_read_issued;
  logic             host_read_source;
  logic             sram_enable_a;
  logic             sram_enable_b;
  logic             host_to_a;
  logic             host_to_b;
  logic [7:0]       sram_addr_a;
  logic [7:0]       sram_addr_b;

  // commit and swap
  assign armed = commit_pending & (commit_age != 2'd0);
  assign swap = frame_end & commit_pending & (commit_age == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      active_valid <= 1'b0;
      commit_pending <= 1'b0;
      commit_age <= '0;
      issue_frame <= 1'b0;
    end else begin
      if (swap) begin
        active_table <= ~active_table;
        active_valid <= 1'b1;
        commit_pending <= 1'b0;
      end else if (commit) begin
        commit_pending <= 1'b1;
        commit_age <= '0;
      end else if (commit_pending & (commit_age != 2'd3)) begin
        commit_age <= commit_age + 2'd1;
      end
      // A counter correction leaves the rest of its frame without events
      if (correct) begin
        issue_frame <= 1'b0;
      end else if (frame_end) begin
        issue_frame <= locked_next & (active_valid | swap);
      end
    end
  end

  // head compare
  assign hit = slot_valid[0] & (slot_cycle[0] == frame_count);
  assign pop = hit;
  assign issue = hit & issue_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_strobe <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        sw_strobe[c] <= issue & (slot_action[0][2 * c +: 2] != 2'd0);
      end
    end
  end

  // Reset acts through the enable, so that the enable becomes a clock gate
  always_ff @(posedge clk) begin
    if (!rst_n || issue) begin
      sw_action <= !rst_n ? '0 : slot_action[0];
    end
  end

  // Entries carry the parity of their frame. At a boundary, and at a correction, whatever the
  // ending frame still holds in the pin register or in flight is dropped. The frame timer flags
  // every boundary three edges ahead, so the next frame's first entries are always read in time.
  assign pin_kept = pin_valid & ~((frame_end | correct) & (pin_tag == frame_parity)) &
    ~(prefetch & ~frame_end & (pin_tag != frame_parity));
  assign issued_kept = read_issued & ~((frame_end | correct) & (read_issued_tag == frame_parity));

  // A prefetch in a boundary's own cycle, ahead of a correction two cycles later, is for the
  // frame after the one that begins
  assign next_tag = frame_end ? frame_parity : ~frame_parity;

  // fetch credit: each queue with its entries at the pins and in flight holds at most 3
  assign current_count = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]) +
    3'(pin_valid & (pin_tag == frame_parity)) + 3'(read_issued & (read_issued_tag == frame_parity));
  assign next_count = 3'(next_slot_valid[0]) + 3'(next_slot_valid[1]) + 3'(next_slot_valid[2]) +
    3'(pin_valid & (pin_tag != frame_parity)) + 3'(read_issued & (read_issued_tag != frame_parity));

  always_comb begin
    if (prefetch) begin
      read_go = armed | active_valid;
      read_index_now = 8'd0;
      read_tag_now = next_tag;
      read_source_now = armed ? ~active_table : active_table;
    end else begin
      read_go = ~read_stop;
      read_index_now = read_pointer;
      read_tag_now = read_tag;
      read_source_now = read_source;
    end
  end

  // A prefetch empties what its queue held, and the corrected frame reads no more
  assign current_read = read_tag_now == frame_parity;
  assign room = prefetch | (current_read ? ((current_count < 3'd3) | pop) : (next_count < 3'd3));
  assign read_now = read_go & room & ~(correct & current_read & ~prefetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_tag <= 1'b0;
      read_source <= 1'b0;
      read_stop <= 1'b1;
      prefetched <= 1'b0;
      read_issued <= 1'b0;
      read_issued_tag <= 1'b0;
      read_issued_source <= 1'b0;
      pin_valid <= 1'b0;
      pin_tag <= 1'b0;
      pin_source <= 1'b0;
    end else begin
      read_issued <= read_now;
      read_issued_tag <= read_tag_now;
      read_issued_source <= read_source_now;
      pin_valid <= issued_kept & ~(prefetch & ~frame_end & (read_issued_tag != frame_parity));
      pin_tag <= read_issued_tag;
      pin_source <= read_issued_source;

      read_tag <= read_tag_now;
      read_source <= read_source_now;
      if (read_now) begin
        read_pointer <= read_index_now + 8'd1;
      end else begin
        read_pointer <= read_index_now;
      end
      if (prefetch) begin
        read_stop <= ~read_go;
      end else if (correct & current_read) begin
        read_stop <= 1'b1;
      end else if ((read_now & (read_index_now == 8'hFF)) | (table_end & (pin_tag == read_tag))) begin
        read_stop <= 1'b1;
      end
      if (prefetch) begin
        prefetched <= 1'b1;
      end else if (frame_end) begin
        prefetched <= 1'b0;
      end
    end
  end

  // SRAM ports. A table write (refused while a commit waits) goes to the
  // shadow at edge t+2. A table fetch at edge e reads the table that will be
  // the shadow in cycle e+2, which the sequencer never reads at edge e: it
  // reads the committed table only from 2 edges before the swap, and the
  // old one only up to 3 edges before it.
  assign swap_soon = swap | (prefetch & armed) | (prefetched & (read_source != active_table));
  assign fetch_source = swap_soon ? active_table : ~active_table;
  assign host_to_a = (table_write & active_table) | (table_fetch & ~fetch_source);
  assign host_to_b = (table_write & ~active_table) | (table_fetch & fetch_source);
  assign sram_enable_a = host_to_a | (read_now & ~read_source_now);
  assign sram_enable_b = host_to_b | (read_now & read_source_now);
  assign sram_addr_a = host_to_a ? table_index : read_index_now;
  assign sram_addr_b = host_to_b ? table_index : read_index_now;

  sram_256x32 u_table_a (
    .clk    (clk),
    .enable (sram_enable_a),
    .write  (table_write & active_table),
    .addr   (sram_addr_a),
    .wdata  (table_data),
    .rdata  (rdata_a)
  );

  sram_256x32 u_table_b (
    .clk    (clk),
    .enable (sram_enable_b),
    .write  (table_write & ~active_table),
    .addr   (sram_addr_b),
    .wdata  (table_data),
    .rdata  (rdata_b)
  );

  // read data registers at the SRAM pins, clocked only after a read
  assign pin_enable = reset_busy | read_issued | host_read_issued;

  tda_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_enable),
    .test_enable (test_mode),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data_a <= rdata_a;
    pin_data_b <= rdata_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read_issued <= 1'b0;
      host_read_source <= 1'b0;
    end else begin
      host_read_issued <= table_fetch;
      if (table_fetch) begin
        host_read_source <= fetch_source;
      end
    end
  end

  assign table_read_data = host_read_source ? pin_data_b : pin_data_a;

  // table end rules at the push
  assign entry = pin_source ? pin_data_b : pin_data_a;
  assign new_frame = push_first | (pin_tag != push_tag) | (push_fresh & (pin_tag == push_fresh_tag));
  assign closed = ~new_frame & ~push_open;
  assign accept = pin_kept & ~closed & entry[31] & (entry[20:0] <= frame_last) & (new_frame | (entry[20:0] > last_cycle));
  assign table_end = pin_kept & ~closed & ~accept;
  assign accept_current = accept & (pin_tag == frame_parity);
  assign accept_next = accept & (pin_tag != frame_parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_first <= 1'b1;
      push_tag <= 1'b0;
      push_open <= 1'b0;
    end else if (pin_kept) begin
      push_first <= 1'b0;
      push_tag <= pin_tag;
      push_open <= accept;
    end
  end

  // The first entry of a prefetched stream starts its frame, even after entries of the same
  // parity that a prefetch dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_fresh <= 1'b0;
      push_fresh_tag <= 1'b0;
    end else if (prefetch) begin
      push_fresh <= 1'b1;
      push_fresh_tag <= next_tag;
    end else if (pin_kept & (pin_tag == push_fresh_tag)) begin
      push_fresh <= 1'b0;
    end
  end

  // last_cycle is read only while the push is open and in the same frame, that is right after
  // an accepted entry, so it may take every entry at the pin registers. Its enable is then
  // pin_valid alone, a register, rather than the accept compares.
  always_ff @(posedge clk) begin
    if (!rst_n || pin_valid) begin
      last_cycle <= !rst_n ? '0 : entry[20:0];
    end
  end

  // queues: pop the head, push into the first free slot, and hand over at the boundary
  always_comb begin
    slot_valid_d = slot_valid;
    slot_action_d = slot_action;
    slot_cycle_d = slot_cycle;
    if (pop) begin
      slot_valid_d = {1'b0, slot_valid[2:1]};
      slot_action_d = {8'd0, slot_action[2:1]};
      slot_cycle_d = {21'd0, slot_cycle[2:1]};
    end
    insert = accept_current ? ~slot_valid_d & {slot_valid_d[1:0], 1'b1} : 3'b000;
    for (int s = 0; s < 3; s++) begin
      if (insert[s]) begin
        slot_valid_d[s] = 1'b1;
        slot_action_d[s] = entry[28:21];
        slot_cycle_d[s] = entry[20:0];
      end
    end

    next_slot_valid_d = next_slot_valid;
    next_slot_action_d = next_slot_action;
    next_slot_cycle_d = next_slot_cycle;
    if (prefetch & ~frame_end) begin
      next_slot_valid_d = '0;
    end
    next_insert = accept_next ? ~next_slot_valid_d & {next_slot_valid_d[1:0], 1'b1} : 3'b000;
    for (int s = 0; s < 3; s++) begin
      if (next_insert[s]) begin
        next_slot_valid_d[s] = 1'b1;
        next_slot_action_d[s] = entry[28:21];
        next_slot_cycle_d[s] = entry[20:0];
      end
    end

    if (frame_end) begin
      slot_valid_d = next_slot_valid_d;
      slot_action_d = next_slot_action_d;
      slot_cycle_d = next_slot_cycle_d;
      next_slot_valid_d = '0;
    end else if (correct) begin
      slot_valid_d = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      next_slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_d;
      next_slot_valid <= next_slot_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    slot_action <= slot_action_d;
    slot_cycle <= slot_cycle_d;
  end

  // The next frame's slots load only with an entry, so that their clock is gated
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (next_insert[s]) begin
        next_slot_action[s] <= entry[28:21];
        next_slot_cycle[s] <= entry[20:0];
      end
    end
  end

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

  // every boundary three edges after its prefetch
  logic [1:0] prefetch_history;

  always_ff @(posedge clk) begin
    prefetch_history <= rst_n ? {prefetch_history[0], prefetch} : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (frame_end == prefetch_history[1]) else $error("boundary and prefetch apart");
      assert (!(host_to_a & read_now & ~read_source_now)) else $error("table A: host access meets a sequencer read");
      assert (!(host_to_b & read_now & read_source_now)) else $error("table B: host access meets a sequencer read");
      assert (!(accept_current & (&slot_valid) & ~pop)) else $error("event queue overflow");
      assert (!(accept_next & (&next_slot_valid) & ~(prefetch & ~frame_end))) else $error("next event queue overflow");
    end
  end
`endif

endmodule
