// Tarn-TDA block: four tda_chain partitions and the top logic
module tarn_tda (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] fh_rx_data,
  input  logic        fh_rx_valid,
  output logic [31:0] fh_tx_data,
  output logic        fh_tx_valid,
  input  logic [31:0] ant_rx_data,
  input  logic        ant_rx_valid,
  output logic [31:0] ant_tx_data,
  output logic        ant_tx_valid,
  output logic [15:0] vcxo_word,
  output logic        vcxo_update,
  input  logic [3:0]  strap_unit_id,
  input  logic [1:0]  strap_carrier_en,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chain order in the vectors below: dl0, dl1, ul0, ul1
  localparam int DL0 = 0;
  localparam int DL1 = 1;
  localparam int UL0 = 2;
  localparam int UL1 = 3;

  // reset
  logic              port_rst_n;
  logic              top_rst_n;
  logic              reset_busy;

  // port stage
  logic [31:0]       fh_data;
  logic              fh_valid;
  logic [31:0]       ant_data;
  logic              ant_valid;
  logic [3:0]        unit_id;
  logic [1:0]        carrier_enable;
  logic [3:0]        chain_enable;

  // frame timing
  logic [20:0]       frame_count;
  logic [20:0]       count_corrected;
  logic [20:0]       count_next;
  logic [20:0]       count_residue;
  logic [20:0]       pilot_residue;
  logic [20:0]       residue_last;
  logic [15:0]       frame_number;
  logic              frame_end;
  logic              prefetch;
  logic              detect;
  logic signed [21:0] timing_error;
  logic              locked;
  logic              locked_next;
  logic              correct;
  logic [1:0]        correct_ahead;
  logic              loop_start;
  logic signed [11:0] loop_error;
  logic signed [11:0] last_error;

  // registers
  logic              loop_enable;
  logic              drop_lock;
  logic              vcxo_write;
  logic [20:0]       frame_last;
  logic [20:0]       pilot_cycle;
  logic [6:0]        pilot_threshold;
  logic [7:0]        gain_kp;
  logic [7:0]        gain_ki;
  logic              settings_written;
  logic              correction_on_last;
  logic              setting_take;
  logic              setting_wait;
  logic              correction_soon;
  logic              setting_length;
  logic [20:0]       setting_value;
  logic              setting_start;
  logic [31:0]       reg_read_data;

  // parser
  logic              reg_write;
  logic [3:0]        reg_index;
  logic              crc_error;
  logic              table_write;
  logic              table_fetch;
  logic [7:0]        table_index;
  logic              commit;
  logic [3:0]        chain_write;
  logic [3:0]        chain_read;
  logic [5:0]        chain_offset;
  logic [31:0]       command_data;
  logic [3:0]        read_index;
  logic              read_taken;
  logic [31:0]       table_read_data;
  logic              answer_push;
  logic [2:0]        answer_code;
  logic [3:0]        answer_sequence;
  logic [11:0]       answer_address;
  logic [31:0]       answer_data;
  logic [15:0]       answer_frame;
  logic              answer_patch;
  logic [31:0]       answer_patch_data;
  logic [31:0]       status_word;
  logic              status_busy;
  logic              uplink_line_busy;

  // sequencer
  logic              active_valid;
  logic              commit_pending;
  logic              active_table;
  logic [3:0]        sequencer_strobe;
  logic [7:0]        sequencer_action;

  // chain pins
  logic [3:0]        chain_rst_n;
  logic [3:0]        chain_carrier_en;
  logic [3:0]        sw_strobe;
  logic [3:0][1:0]   sw_action;
  logic [3:0]        cfg_wr;
  logic [3:0]        cfg_rd;
  logic [3:0][5:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0][31:0]  chain_read_data;
  logic [3:0]        chain_active;
  logic [3:0][31:0]  out_data;
  logic [3:0]        out_valid;
  logic [3:0][3:0]   chain_scan_out;
  logic [3:0][31:0]  in_data;
  logic [3:0]        in_valid;

  top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .top_rst_n  (top_rst_n),
    .reset_busy (reset_busy)
  );

  top_port_stage u_port_stage (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .test_mode        (test_mode),
    .reset_busy       (reset_busy),
    .fh_rx_data       (fh_rx_data),
    .fh_rx_valid      (fh_rx_valid),
    .ant_rx_data      (ant_rx_data),
    .ant_rx_valid     (ant_rx_valid),
    .strap_unit_id    (strap_unit_id),
    .strap_carrier_en (strap_carrier_en),
    .uplink_strobe    (sequencer_strobe[UL0] | sequencer_strobe[UL1]),
    .uplink_active    ((chain_active[UL0] & chain_enable[UL0]) | (chain_active[UL1] & chain_enable[UL1])),
    .fh_data          (fh_data),
    .fh_valid         (fh_valid),
    .ant_data         (ant_data),
    .ant_valid        (ant_valid),
    .unit_id          (unit_id),
    .carrier_enable   (carrier_enable)
  );

  assign chain_enable = {carrier_enable[1], carrier_enable[0], carrier_enable[1], carrier_enable[0]};

  // frame timing loop
  frame_timer u_frame_timer (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .frame_last       (frame_last),
    .pilot_cycle      (pilot_cycle),
    .settings_written (settings_written),
    .correct          (correct),
    .correct_ahead    (correct_ahead),
    .correction_on_last (correction_on_last),
    .count            (frame_count),
    .count_next       (count_next),
    .corrected        (count_corrected),
    .frame_number     (frame_number),
    .frame_end        (frame_end),
    .prefetch         (prefetch)
  );

  frame_residue u_residue (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .count_next       (count_next),
    .corrected        (count_corrected),
    .correct          (correct),
    .correction_soon  (correction_soon),
    .frame_end        (frame_end),
    .frame_last       (frame_last),
    .pilot_cycle      (pilot_cycle),
    .settings_written (settings_written),
    .setting_take     (setting_take),
    .setting_wait     (setting_wait),
    .setting_length   (setting_length),
    .setting_value    (setting_value),
    .setting_start    (setting_start),
    .count_residue    (count_residue),
    .pilot_residue    (pilot_residue),
    .residue_last     (residue_last)
  );

  pilot_correlator u_correlator (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .sample_valid  (fh_valid),
    .sample_sign   (fh_data[31]),
    .count_residue (count_residue),
    .pilot_residue (pilot_residue),
    .residue_last  (residue_last),
    .threshold     (pilot_threshold),
    .detect        (detect),
    .timing_error  (timing_error)
  );

  frame_acquisition u_acquisition (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .detect        (detect),
    .timing_error  (timing_error),
    .frame_end     (frame_end),
    .drop_lock     (drop_lock),
    .loop_enable   (loop_enable),
    .locked        (locked),
    .locked_next   (locked_next),
    .correct       (correct),
    .correct_ahead (correct_ahead),
    .correction_soon (correction_soon),
    .loop_start    (loop_start),
    .loop_error    (loop_error),
    .last_error    (last_error)
  );

  pi_filter u_pi_filter (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .loop_start  (loop_start),
    .loop_error  (loop_error),
    .gain_kp     (gain_kp),
    .gain_ki     (gain_ki),
    .word_write  (vcxo_write),
    .word_data   (command_data[15:0]),
    .vcxo_word   (vcxo_word),
    .vcxo_update (vcxo_update)
  );

  // configuration and status
  config_parser u_parser (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .rx_valid         (fh_valid),
    .rx_data          (fh_data),
    .unit_id          (unit_id),
    .loop_enable      (loop_enable),
    .commit_pending   (commit_pending),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .crc_error        (crc_error),
    .table_write      (table_write),
    .table_fetch      (table_fetch),
    .table_index      (table_index),
    .commit           (commit),
    .chain_write      (chain_write),
    .chain_read       (chain_read),
    .chain_offset     (chain_offset),
    .command_data     (command_data),
    .setting_take     (setting_take),
    .setting_wait     (setting_wait),
    .setting_length   (setting_length),
    .setting_value    (setting_value),
    .setting_start    (setting_start),
    .read_index       (read_index),
    .read_taken       (read_taken),
    .reg_read_data    (reg_read_data),
    .table_read_data  (table_read_data),
    .chain_read_data  (chain_read_data),
    .frame_number     (frame_number),
    .answer_push      (answer_push),
    .answer_code      (answer_code),
    .answer_sequence  (answer_sequence),
    .answer_address   (answer_address),
    .answer_data      (answer_data),
    .answer_frame     (answer_frame),
    .answer_patch     (answer_patch),
    .answer_patch_data (answer_patch_data)
  );

  top_registers u_registers (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .write            (reg_write),
    .write_index      (reg_index),
    .write_data       (command_data),
    .crc_error        (crc_error),
    .read_index       (read_index),
    .read_taken       (read_taken),
    .read_data        (reg_read_data),
    .locked           (locked),
    .active_valid     (active_valid),
    .commit_pending   (commit_pending),
    .active_table     (active_table),
    .last_error       (last_error),
    .frame_number     (frame_number),
    .vcxo_word        (vcxo_word),
    .loop_enable      (loop_enable),
    .drop_lock        (drop_lock),
    .vcxo_write       (vcxo_write),
    .frame_last       (frame_last),
    .pilot_cycle      (pilot_cycle),
    .pilot_threshold  (pilot_threshold),
    .gain_kp          (gain_kp),
    .gain_ki          (gain_ki),
    .settings_written (settings_written),
    .correction_on_last (correction_on_last)
  );

  status_sender u_status (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .push            (answer_push),
    .code            (answer_code),
    .sequence_number (answer_sequence),
    .address         (answer_address),
    .data            (answer_data),
    .frame           (answer_frame),
    .patch           (answer_patch),
    .patch_data      (answer_patch_data),
    .unit_id         (unit_id),
    .line_busy       (uplink_line_busy),
    .word            (status_word),
    .busy            (status_busy)
  );

  // switch points
  event_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .test_mode       (test_mode),
    .reset_busy      (reset_busy),
    .frame_count     (frame_count),
    .frame_parity    (frame_number[0]),
    .frame_end       (frame_end),
    .prefetch        (prefetch),
    .frame_last      (frame_last),
    .correct         (correct),
    .locked_next     (locked_next),
    .table_write     (table_write),
    .table_fetch     (table_fetch),
    .table_index     (table_index),
    .table_data      (command_data),
    .commit          (commit),
    .table_read_data (table_read_data),
    .active_valid    (active_valid),
    .commit_pending  (commit_pending),
    .active_table    (active_table),
    .sw_strobe       (sequencer_strobe),
    .sw_action       (sequencer_action)
  );

  // sums
  carrier_sum u_downlink_sum (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .test_mode  (test_mode),
    .reset_busy (reset_busy),
    .data_a     (out_data[DL0]),
    .valid_a    (out_valid[DL0]),
    .active_a   (chain_active[DL0]),
    .enable_a   (chain_enable[DL0]),
    .data_b     (out_data[DL1]),
    .valid_b    (out_valid[DL1]),
    .active_b   (chain_active[DL1]),
    .enable_b   (chain_enable[DL1]),
    .idle_word  (32'd0),
    .idle_busy  (1'b0),
    .line_busy  (),
    .port_data  (ant_tx_data),
    .port_valid (ant_tx_valid)
  );

  carrier_sum u_uplink_sum (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .test_mode  (test_mode),
    .reset_busy (reset_busy),
    .data_a     (out_data[UL0]),
    .valid_a    (out_valid[UL0]),
    .active_a   (chain_active[UL0]),
    .enable_a   (chain_enable[UL0]),
    .data_b     (out_data[UL1]),
    .valid_b    (out_valid[UL1]),
    .active_b   (chain_active[UL1]),
    .enable_b   (chain_enable[UL1]),
    .idle_word  (status_word),
    .idle_busy  (status_busy),
    .line_busy  (uplink_line_busy),
    .port_data  (fh_tx_data),
    .port_valid (fh_tx_valid)
  );

  // chain distribution and the four partitions
  assign in_data = {ant_data, ant_data, fh_data, fh_data};
  assign in_valid = {ant_valid, ant_valid, fh_valid, fh_valid};

  for (genvar c = 0; c < 4; c++) begin : g_distribution
    chain_distribution u_distribution (
      .clk             (clk),
      .rst_n           (top_rst_n),
      .port_rst_n      (port_rst_n),
      .test_mode       (test_mode),
      .reset_busy      (reset_busy),
      .carrier_enable  (chain_enable[c]),
      .strobe_request  (sequencer_strobe[c]),
      .action_request  (sequencer_action[2 * c +: 2]),
      .write_request   (chain_write[c]),
      .read_request    (chain_read[c]),
      .offset          (chain_offset),
      .write_data      (command_data),
      .chain_read_data (cfg_rdata[c]),
      .chain_rst_n     (chain_rst_n[c]),
      .chain_carrier_en (chain_carrier_en[c]),
      .sw_strobe       (sw_strobe[c]),
      .sw_action       (sw_action[c]),
      .cfg_wr          (cfg_wr[c]),
      .cfg_rd          (cfg_rd[c]),
      .cfg_addr        (cfg_addr[c]),
      .cfg_wdata       (cfg_wdata[c]),
      .read_data       (chain_read_data[c])
    );
  end

  tda_chain u_chain_dl0 (
    .clk           (clk),
    .rst_n         (chain_rst_n[DL0]),
    .carrier_en    (chain_carrier_en[DL0]),
    .in_data       (in_data[DL0]),
    .in_valid      (in_valid[DL0]),
    .strap_carrier (1'b0),
    .strap_dir     (1'b0),
    .sw_strobe     (sw_strobe[DL0]),
    .sw_action     (sw_action[DL0]),
    .cfg_wr        (cfg_wr[DL0]),
    .cfg_rd        (cfg_rd[DL0]),
    .cfg_addr      (cfg_addr[DL0]),
    .cfg_wdata     (cfg_wdata[DL0]),
    .cfg_rdata     (cfg_rdata[DL0]),
    .chain_active  (chain_active[DL0]),
    .out_data      (out_data[DL0]),
    .out_valid     (out_valid[DL0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (chain_scan_out[DL0])
  );

  tda_chain u_chain_dl1 (
    .clk           (clk),
    .rst_n         (chain_rst_n[DL1]),
    .carrier_en    (chain_carrier_en[DL1]),
    .in_data       (in_data[DL1]),
    .in_valid      (in_valid[DL1]),
    .strap_carrier (1'b1),
    .strap_dir     (1'b0),
    .sw_strobe     (sw_strobe[DL1]),
    .sw_action     (sw_action[DL1]),
    .cfg_wr        (cfg_wr[DL1]),
    .cfg_rd        (cfg_rd[DL1]),
    .cfg_addr      (cfg_addr[DL1]),
    .cfg_wdata     (cfg_wdata[DL1]),
    .cfg_rdata     (cfg_rdata[DL1]),
    .chain_active  (chain_active[DL1]),
    .out_data      (out_data[DL1]),
    .out_valid     (out_valid[DL1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (chain_scan_out[DL1])
  );

  tda_chain u_chain_ul0 (
    .clk           (clk),
    .rst_n         (chain_rst_n[UL0]),
    .carrier_en    (chain_carrier_en[UL0]),
    .in_data       (in_data[UL0]),
    .in_valid      (in_valid[UL0]),
    .strap_carrier (1'b0),
    .strap_dir     (1'b1),
    .sw_strobe     (sw_strobe[UL0]),
    .sw_action     (sw_action[UL0]),
    .cfg_wr        (cfg_wr[UL0]),
    .cfg_rd        (cfg_rd[UL0]),
    .cfg_addr      (cfg_addr[UL0]),
    .cfg_wdata     (cfg_wdata[UL0]),
    .cfg_rdata     (cfg_rdata[UL0]),
    .chain_active  (chain_active[UL0]),
    .out_data      (out_data[UL0]),
    .out_valid     (out_valid[UL0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (chain_scan_out[UL0])
  );

  tda_chain u_chain_ul1 (
    .clk           (clk),
    .rst_n         (chain_rst_n[UL1]),
    .carrier_en    (chain_carrier_en[UL1]),
    .in_data       (in_data[UL1]),
    .in_valid      (in_valid[UL1]),
    .strap_carrier (1'b1),
    .strap_dir     (1'b1),
    .sw_strobe     (sw_strobe[UL1]),
    .sw_action     (sw_action[UL1]),
    .cfg_wr        (cfg_wr[UL1]),
    .cfg_rd        (cfg_rd[UL1]),
    .cfg_addr      (cfg_addr[UL1]),
    .cfg_wdata     (cfg_wdata[UL1]),
    .cfg_rdata     (cfg_rdata[UL1]),
    .chain_active  (chain_active[UL1]),
    .out_data      (out_data[UL1]),
    .out_valid     (out_valid[UL1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (chain_scan_out[UL1])
  );

  // The top's own scan chains are stitched at insertion
  assign scan_out = 8'd0;

endmodule
