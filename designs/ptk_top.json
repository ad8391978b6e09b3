{
  "top": "ptk_top",
  "files": [
    "rtl/common/ptk_pkg.sv",
    "rtl/lane/ptk_schedule_pkg.sv",
    "rtl/common/ptk_clock_gate.sv",
    "rtl/common/ptk_reset_mux.sv",
    "rtl/common/ptk_reset_sync.sv",
    "rtl/common/ptk_sram_512x32.sv",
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
    "rtl/lane/ptk_writeback.sv",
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
    "rtl/top/ptk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptk_tb",
    "files": [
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "ptk_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ptk_top/config.mk",
    "sdc": [
      "constraints/ptk_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
