{
  "top": "ptk_lane",
  "files": [
    "rtl/common/ptk_pkg.sv",
    "rtl/lane/ptk_schedule_pkg.sv",
    "rtl/common/ptk_clock_gate.sv",
    "rtl/common/ptk_reset_sync.sv",
    "rtl/common/ptk_sram_512x64.sv",
    "rtl/common/ptk_sync.sv",
    "rtl/lane/ptk_column.sv",
    "rtl/lane/ptk_column_regfile.sv",
    "rtl/lane/ptk_cordic.sv",
    "rtl/lane/ptk_ekf_engine.sv",
    "rtl/lane/ptk_fixed_to_float.sv",
    "rtl/lane/ptk_float_to_fixed.sv",
    "rtl/lane/ptk_lane.sv",
    "rtl/lane/ptk_lane_input_fifo.sv",
    "rtl/lane/ptk_lane_issue.sv",
    "rtl/lane/ptk_lane_sram_control.sv",
    "rtl/lane/ptk_lane_sweep.sv",
    "rtl/lane/ptk_reciprocal_seed.sv",
    "rtl/lane/ptk_schedule_table.sv",
    "rtl/lane/ptk_sequencer.sv",
    "rtl/lane/ptk_state_unit.sv",
    "rtl/lane/ptk_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ptk_tb",
    "files": [
      "rtl/common/ptk_sram_512x32.sv",
      "rtl/common/ptk_reset_mux.sv",
      "rtl/top/ptk_bank_control.sv",
      "rtl/top/ptk_cdc_fifo.sv",
      "rtl/top/ptk_dealer.sv",
      "rtl/top/ptk_merger.sv",
      "rtl/top/ptk_registers.sv",
      "rtl/top/ptk_result_fifo.sv",
      "rtl/top/ptk_ring_handshake.sv",
      "rtl/top/ptk_ring_node.sv",
      "rtl/top/ptk_sample_input.sv",
      "rtl/top/ptk_settings.sv",
      "rtl/top/ptk_top.sv",
      "model/ptk_model_pkg.sv",
      "tb/ptk_tb_ring_node.sv",
      "tb/ptk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=resets",
      "+test=reset_sweep",
      "+test=banks",
      "+test=gating",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptk_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ptk_lane/config.mk",
    "sdc": [
      "constraints/ptk_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
