{
  "top": "tda_chain",
  "files": [
    "rtl/common/sram_512x32.sv",
    "rtl/common/tda_clock_gate.sv",
    "rtl/chain/chain_control.sv",
    "rtl/chain/chain_decimator.sv",
    "rtl/chain/chain_delay_line.sv",
    "rtl/chain/chain_down_path.sv",
    "rtl/chain/chain_gate.sv",
    "rtl/chain/chain_interpolator.sv",
    "rtl/chain/chain_up_path.sv",
    "rtl/chain/cordic_rotator.sv",
    "rtl/chain/pipelined_multiplier.sv",
    "rtl/chain/tda_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tarn_tda_tb",
    "files": [
      "rtl/common/sram_256x32.sv",
      "rtl/top/carrier_sum.sv",
      "rtl/top/chain_distribution.sv",
      "rtl/top/config_parser.sv",
      "rtl/top/crc32_update.sv",
      "rtl/top/event_sequencer.sv",
      "rtl/top/frame_acquisition.sv",
      "rtl/top/frame_timer.sv",
      "rtl/top/frame_residue.sv",
      "rtl/top/pi_filter.sv",
      "rtl/top/pilot_correlator.sv",
      "rtl/top/status_sender.sv",
      "rtl/top/tarn_tda.sv",
      "rtl/top/top_port_stage.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/top_reset.sv",
      "tb/tarn_tda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=packets",
      "+case=swap",
      "+case=gate",
      "+case=delay",
      "+case=loop",
      "+case=reset",
      "+case=straps",
      "+case=idle",
      "+case=frame_credit",
      "+case=acquire_settle",
      "+case=lock_lost"
    ],
    "instance": "dut.u_chain_dl0"
  },
  "spec": "doc/interface.rst",
  "model": "model/tarn_tda_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tda_chain/config.mk",
    "sdc": [
      "constraints/tda_chain_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
