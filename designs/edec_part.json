{
  "top": "edec_part",
  "files": [
    "rtl/lib/edec_clock_gate.v",
    "rtl/lib/edec_iso_and.v",
    "rtl/lib/edec_sync2.v",
    "rtl/part/edec_anchor_ram.v",
    "rtl/part/edec_anchor_store.v",
    "rtl/part/edec_cdf_ram.v",
    "rtl/part/edec_cdf_stage.v",
    "rtl/part/edec_ctx_fetch.v",
    "rtl/part/edec_ctx_mac.v",
    "rtl/part/edec_dequant.v",
    "rtl/part/edec_fifo.v",
    "rtl/part/edec_part.v",
    "rtl/part/edec_part_bist.v",
    "rtl/part/edec_part_regs.v",
    "rtl/part/edec_pass_ctrl.v",
    "rtl/part/edec_pos_walker.v",
    "rtl/part/edec_rans_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "edec_tb",
    "files": [
      "rtl/top/edec_access_check.v",
      "rtl/top/edec_apb_slave.v",
      "rtl/top/edec_bist_ctrl.v",
      "rtl/top/edec_cfg_bus.v",
      "rtl/top/edec_cfg_stage.v",
      "rtl/top/edec_clock_enable.v",
      "rtl/top/edec_ctl_link.v",
      "rtl/top/edec_gather_router.v",
      "rtl/top/edec_lane_in.v",
      "rtl/top/edec_lane_out.v",
      "rtl/top/edec_part_reset.v",
      "rtl/top/edec_pipe_stage.v",
      "rtl/top/edec_power_ctrl.v",
      "rtl/top/edec_regs.v",
      "rtl/top/edec_segment_and.v",
      "rtl/top/edec_tile_ctrl.v",
      "rtl/top/edec_top.v",
      "tb/edec_tb_pkg.sv",
      "tb/edec_tb_switch.sv",
      "tb/edec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=iso",
      "+test=backpressure",
      "+test=escapes",
      "+test=edges",
      "+test=power",
      "+test=bist",
      "+test=resets",
      "+test=reset_min",
      "+test=regs",
      "+test=pauses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edec_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "constraints/edec_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nonanchor_rate_permille",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
