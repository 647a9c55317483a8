{
  "top": "dmc_sw",
  "files": [
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/sw/lane_csa.sv",
    "rtl/sw/lane_csa_tree.sv",
    "rtl/sw/lane_weights.sv",
    "rtl/sw/lane_weighted_sum.sv",
    "rtl/sw/lane_gain_offset.sv",
    "rtl/sw/lane_slot.sv",
    "rtl/sw/pixel_lane.sv",
    "rtl/sw/frame_timing.sv",
    "rtl/sw/plane_decoder.sv",
    "rtl/sw/node_rows.sv",
    "rtl/sw/node_fetch.sv",
    "rtl/sw/preslot_store.sv",
    "rtl/sw/dmc_sw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_sw_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmc_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/pix_input.sv",
      "rtl/top/bypass_delay.sv",
      "rtl/top/out_select.sv",
      "rtl/top/iso_clamp.sv",
      "rtl/top/iso_enable.sv",
      "rtl/top/plane_store.sv",
      "rtl/top/power_seq.sv",
      "rtl/top/cfg_sync.sv",
      "rtl/top/reg_ring.sv",
      "rtl/top/dmc_top.sv",
      "model/dmc_model_pkg.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_sw",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=power",
      "+test=fault",
      "+test=config",
      "+test=reload",
      "+test=ring",
      "+test=resets",
      "+test=markers",
      "+test=config +seed=2",
      "+test=resets +seed=3",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings_sw.tcl",
    "sdc": [
      "constraints/dmc_sw_drive.sdc",
      "constraints/dmc_sw_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
