{
  "top": "quad_labeler",
  "files": [
    "rtl/cct_pkg.sv",
    "rtl/quad_pkg.sv",
    "rtl/quad_closure.sv",
    "rtl/quad_equiv_out.sv",
    "rtl/quad_intake.sv",
    "rtl/quad_label_map.sv",
    "rtl/quad_labeler.sv",
    "rtl/quad_sum_merge.sv",
    "rtl/quad_sum_table.sv",
    "rtl/quad_union.sv",
    "rtl/cct_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cct_tb",
    "files": [
      "rtl/cct_pkg.sv",
      "rtl/quad_pkg.sv",
      "rtl/cct_apb_bridge.sv",
      "rtl/cct_dispatch.sv",
      "rtl/cct_hit_store.sv",
      "rtl/cct_intake.sv",
      "rtl/cct_mbist_ctrl.sv",
      "rtl/cct_mem_collar.sv",
      "rtl/cct_merge.sv",
      "rtl/cct_merge_boundary.sv",
      "rtl/cct_merge_equiv_queue.sv",
      "rtl/cct_merge_frag_queue.sv",
      "rtl/cct_merge_issue.sv",
      "rtl/cct_merge_sums.sv",
      "rtl/cct_merge_union.sv",
      "rtl/cct_output.sv",
      "rtl/cct_quad_queue.sv",
      "rtl/cct_regs.sv",
      "rtl/cct_reset_stage.sv",
      "rtl/cct_reset_sync.sv",
      "rtl/cct_skid_buffer.sv",
      "rtl/cct_sram_256x32.sv",
      "rtl/cct_sram_512x32.sv",
      "rtl/cct_store.sv",
      "rtl/cct_sync2.sv",
      "rtl/cct_top.sv",
      "rtl/cct_wave_stage.sv",
      "tb/cct_tb_stream.sv",
      "tb/cct_tb_wave.sv",
      "tb/cct_tb_port_rules.sv",
      "tb/cct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=random",
      "+test=directed",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_cdc +verilator+rand+reset+2 +verilator+seed+14",
      "+test=backpressure",
      "+test=exhaust",
      "+test=boundary",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cct_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/quad_labeler/block.mk",
    "sdc": [
      "constraints/quad_labeler/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
