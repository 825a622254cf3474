// Carrier chain partition
//
// One carrier in one direction: rotation to baseband and decimation, the TDD gate, the delay
// line, then interpolation and rotation back. Every pin is registered at the pin. Control,
// registers, phase and the output stage run on the ungated clock, and the datapath runs on a
// root clock gate that is open while the chain is active and during a block reset.

module tda_chain #(
  parameter int FILTER_COLUMNS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        carrier_en,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        strap_carrier,
  input  logic        strap_dir,
  input  logic        sw_strobe,
  input  logic [1:0]  sw_action,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        chain_active,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Pin registers
  logic        rst_n_pin;
  logic        carrier_en_pin;
  logic        in_valid_pin;
  logic        strap_carrier_pin;
  logic        strap_dir_pin;
  logic        sw_strobe_pin;
  logic [1:0]  sw_action_pin;
  logic        cfg_wr_pin;
  logic        cfg_rd_pin;
  logic [5:0]  cfg_addr_pin;
  logic [31:0] cfg_wdata_pin;
  logic [31:0] in_data_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    carrier_en_pin <= carrier_en;
    in_valid_pin <= in_valid;
    strap_carrier_pin <= strap_carrier;
    strap_dir_pin <= strap_dir;
    sw_strobe_pin <= sw_strobe;
    sw_action_pin <= sw_action;
    cfg_wr_pin <= cfg_wr;
    cfg_rd_pin <= cfg_rd;
  end

  // The address and write data are used only with their strobe, so they load only with it and
  // their enable becomes a clock gate.
  always_ff @(posedge clk) begin
    if (cfg_wr || cfg_rd) begin
      cfg_addr_pin <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_wr) begin
      cfg_wdata_pin <= cfg_wdata;
    end
  end

  // Test mode overrides the reset, so that no reset holds a flop during shift.
  // test_mode is static in each mode and is used straight from its pin: a register would sit in
  // the scan chains and could turn the clock gates off while shifting.
  logic rst;

  assign rst = (!rst_n_pin || !carrier_en_pin) && !test_mode;

  // The datapath clock runs through a block reset, so that the reset reaches every gated
  // register, but not while a disabled carrier holds the chain in reset.
  logic block_reset;

  assign block_reset = !rst_n_pin && !test_mode;

  // Scan is inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_en_unused;
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_en_unused = scan_en;
  assign scan_in_unused = scan_in;
  assign scan_out = 4'd0;

  // Control
  logic [3:0]  ph;
  logic [3:0]  input_ph;
  logic        output_slot_next;
  logic [31:0] acc_down;
  logic [31:0] acc_up;
  logic [10:0] delay_setting;
  logic        active;
  logic        active_next;
  logic        draining_next;
  logic [1:0]  state_next;
  logic        pending_next;
  logic        tick;
  logic        start;
  logic [10:0] delay;
  logic [10:0] fill_next;

  chain_control u_control (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_mode),
    .in_valid         (in_valid_pin),
    .strap_carrier    (strap_carrier_pin),
    .strap_dir        (strap_dir_pin),
    .cfg_wr           (cfg_wr_pin),
    .cfg_rd           (cfg_rd_pin),
    .cfg_addr         (cfg_addr_pin),
    .cfg_wdata        (cfg_wdata_pin),
    .active_next      (active_next),
    .draining_next    (draining_next),
    .state_next       (state_next),
    .pending_next     (pending_next),
    .fill_next        (fill_next),
    .ph               (ph),
    .input_ph         (input_ph),
    .output_slot_next (output_slot_next),
    .acc_down         (acc_down),
    .acc_up           (acc_up),
    .delay_setting    (delay_setting),
    .cfg_rdata        (cfg_rdata)
  );

  // Root clock gate
  logic datapath_enable;
  logic gclk;

  assign datapath_enable = active || block_reset;

  tda_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Datapath phase
  // The paths get ph only while their clock gate is enabled, and 0 otherwise, so that the
  // filters' select and coefficient decode stays still in idle. Every datapath edge follows a
  // cycle with the enable set, so the registers load exactly what they would from ph.
  logic [3:0] down_ph;
  logic [3:0] up_ph;

  assign down_ph = datapath_enable ? input_ph : 4'd0;
  assign up_ph = datapath_enable ? ph : 4'd0;

  // Input data register
  // It sits on the gated clock, because the chain uses its data only while active.
  logic [31:0] slot_sample;

  always_ff @(posedge gclk) begin
    in_data_pin <= in_data;
  end

  assign slot_sample = in_valid_pin ? in_data_pin : 32'd0;

  // Datapath
  logic [31:0] dec_sample;
  logic [31:0] gate_sample;
  logic [31:0] dly_sample;
  logic [31:0] up_sample;

  chain_down_path #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) u_down_path (
    .clk         (gclk),
    .ph          (down_ph),
    .slot_sample (slot_sample),
    .nco_phase   (acc_down),
    .dec_sample  (dec_sample)
  );

  chain_gate u_gate (
    .clk           (clk),
    .gclk          (gclk),
    .rst           (rst),
    .ph            (ph),
    .sw_strobe     (sw_strobe_pin),
    .sw_action     (sw_action_pin),
    .delay_setting (delay_setting),
    .dec_sample    (dec_sample),
    .active        (active),
    .active_next   (active_next),
    .draining_next (draining_next),
    .state_next    (state_next),
    .pending_next  (pending_next),
    .tick          (tick),
    .start         (start),
    .delay         (delay),
    .gate_sample   (gate_sample)
  );

  chain_delay_line u_delay_line (
    .clk         (clk),
    .gclk        (gclk),
    .rst         (rst),
    .ph          (ph),
    .active      (active),
    .tick        (tick),
    .start       (start),
    .delay       (delay),
    .gate_sample (gate_sample),
    .dly_sample  (dly_sample),
    .fill_next   (fill_next)
  );

  // Up path clear after a start
  // The up path is cleared on the first datapath edge of a burst, so that partial sums frozen
  // by the last stop can never leak into the new burst.
  logic up_path_clear;

  always_ff @(posedge clk) begin
    up_path_clear <= start;
  end

  chain_up_path #(
    .FILTER_COLUMNS (FILTER_COLUMNS)
  ) u_up_path (
    .clk        (gclk),
    .rst        (rst || up_path_clear),
    .ph         (up_ph),
    .dly_sample (dly_sample),
    .nco_phase  (acc_up),
    .up_sample  (up_sample)
  );

  // Output stage
  // The data register clears on the edge at which the chain stops, so it is zero in every
  // cycle with chain_active low. It loads only at output slots, at the stop and in reset, since
  // while the chain is inactive it already holds zero.
  logic stop;

  assign stop = active && !active_next;

  always_ff @(posedge clk) begin
    if (rst || output_slot_next || stop) begin
      out_data <= (rst || !active_next) ? 32'd0 : up_sample;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= output_slot_next;
  end

  assign chain_active = active;

endmodule
