// Chain phase, phase accumulators and registers
//
// Everything here runs on the ungated clock. The phase counter ph numbers the 15 cycles of a
// group and is realigned by an input valid that falls off an input slot, and the two phase
// accumulators advance at the input and output slots. The configuration registers sit behind
// write-enable clock gates, and a read returns the values they hold in the next cycle, the
// cycle in which a write would show.

module chain_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic        strap_carrier,
  input  logic        strap_dir,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        active_next,
  input  logic        draining_next,
  input  logic [1:0]  state_next,
  input  logic        pending_next,
  input  logic [10:0] fill_next,
  output logic [3:0]  ph,
  output logic [3:0]  input_ph,
  output logic        output_slot_next,
  output logic [31:0] acc_down,
  output logic [31:0] acc_up,
  output logic [10:0] delay_setting,
  output logic [31:0] cfg_rdata
);

  localparam logic [5:0] ADDR_CHAIN_ID = 6'h00;
  localparam logic [5:0] ADDR_NCO_DOWN = 6'h01;
  localparam logic [5:0] ADDR_NCO_UP = 6'h02;
  localparam logic [5:0] ADDR_DELAY = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;

  localparam logic [15:0] CHAIN_ID_CODE = 16'h7DA1;

  // Phase counter
  logic input_slot;
  logic output_slot;
  logic realign;

  assign input_slot = (ph == 4'd0) || (ph == 4'd5) || (ph == 4'd10);
  assign output_slot = (ph == 4'd4) || (ph == 4'd9) || (ph == 4'd14);
  assign realign = in_valid && !input_slot;

  // The cycle of a realigning sample counts as ph = 0 for the input side
  assign input_ph = realign ? 4'd0 : ph;
  assign output_slot_next = !rst && !realign && ((ph == 4'd3) || (ph == 4'd8) || (ph == 4'd13));

  always_ff @(posedge clk) begin
    if (rst) begin
      ph <= 4'd0;
    end else if (realign) begin
      ph <= 4'd1;
    end else if (ph == 4'd14) begin
      ph <= 4'd0;
    end else begin
      ph <= ph + 4'd1;
    end
  end

  // Configuration registers
  logic        write_nco_down;
  logic        write_nco_up;
  logic        write_delay;
  logic [31:0] nco_down;
  logic [31:0] nco_up;
  logic [31:0] nco_down_next;
  logic [31:0] nco_up_next;
  logic [10:0] delay_setting_next;
  logic        nco_down_clk;
  logic        nco_up_clk;
  logic        delay_clk;

  assign write_nco_down = cfg_wr && cfg_addr == ADDR_NCO_DOWN;
  assign write_nco_up = cfg_wr && cfg_addr == ADDR_NCO_UP;
  assign write_delay = cfg_wr && cfg_addr == ADDR_DELAY;

  assign nco_down_next = write_nco_down ? cfg_wdata : nco_down;
  assign nco_up_next = write_nco_up ? cfg_wdata : nco_up;
  assign delay_setting_next = write_delay ? cfg_wdata[10:0] : delay_setting;

  tda_clock_gate u_nco_down_gate (
    .clk         (clk),
    .enable      (rst || write_nco_down),
    .test_enable (test_enable),
    .gclk        (nco_down_clk)
  );

  tda_clock_gate u_nco_up_gate (
    .clk         (clk),
    .enable      (rst || write_nco_up),
    .test_enable (test_enable),
    .gclk        (nco_up_clk)
  );

  tda_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (rst || write_delay),
    .test_enable (test_enable),
    .gclk        (delay_clk)
  );

  always_ff @(posedge nco_down_clk) begin
    nco_down <= rst ? 32'd0 : cfg_wdata;
  end

  always_ff @(posedge nco_up_clk) begin
    nco_up <= rst ? 32'd0 : cfg_wdata;
  end

  always_ff @(posedge delay_clk) begin
    delay_setting <= rst ? 11'd0 : cfg_wdata[10:0];
  end

  // Phase accumulators
  // Here and below, reset acts through the enable, so that the enable can become a clock gate.
  // A valid off an input slot is a realignment, so in_valid alone stands for realign.
  always_ff @(posedge clk) begin
    if (rst || input_slot || in_valid) begin
      acc_down <= rst ? 32'd0 : acc_down + nco_down;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || output_slot) begin
      acc_up <= rst ? 32'd0 : acc_up + nco_up;
    end
  end

  // Register read
  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr)
      ADDR_CHAIN_ID: read_value = {CHAIN_ID_CODE, 14'd0, strap_dir, strap_carrier};
      ADDR_NCO_DOWN: read_value = nco_down_next;
      ADDR_NCO_UP: read_value = nco_up_next;
      ADDR_DELAY: read_value = {21'd0, delay_setting_next};
      ADDR_STATUS: read_value = {5'd0, fill_next, 11'd0, pending_next, state_next, draining_next, active_next};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_rd) begin
      cfg_rdata <= rst ? 32'd0 : read_value;
    end
  end

endmodule
