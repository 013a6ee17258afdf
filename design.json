{
  "top": "lsf_top",
  "files": [
    "rtl/lsf_pkg.sv",
    "rtl/lsf_clock_gate.sv",
    "rtl/lsf_reset_sync.sv",
    "rtl/lsf_sram_512x64.sv",
    "rtl/lsf_bank_port.sv",
    "rtl/lsf_mbist_engine.sv",
    "rtl/lsf_column.sv",
    "rtl/lsf_variance.sv",
    "rtl/lsf_view_buffer.sv",
    "rtl/lsf_window.sv",
    "rtl/lsf_sorter.sv",
    "rtl/lsf_trim_mean.sv",
    "rtl/lsf_blend.sv",
    "rtl/lsf_part_config.sv",
    "rtl/lsf_part.sv",
    "rtl/lsf_sync.sv",
    "rtl/lsf_sram_256x32.sv",
    "rtl/lsf_link_rx.sv",
    "rtl/lsf_distribute.sv",
    "rtl/lsf_config.sv",
    "rtl/lsf_log.sv",
    "rtl/lsf_link_tx.sv",
    "rtl/lsf_tap.sv",
    "rtl/lsf_mbist_ctrl.sv",
    "rtl/lsf_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_lsf_top",
    "files": [
      "tb/lsf_tb_pkg.sv",
      "tb/tb_lsf_top.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=ramp_forced +seed=3",
      "+test=control +seed=4",
      "+test=row_constants,sat_count +seed=5",
      "+test=bist_midview +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_test +seed=8",
      "+test=reset_min +seed=9 +verilator+rand+reset+2",
      "+test=mbist +seed=10 +verilator+rand+reset+2",
      "+test=random +seed=11",
      "+test=registers,sat_carry,stall_full +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lsf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "lsf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
