{
  "top": "dvf",
  "files": [
    "rtl/dvf_pkg.sv",
    "rtl/dvf_anchor_fifo.sv",
    "rtl/dvf_axil_regs.sv",
    "rtl/dvf_back_end.sv",
    "rtl/dvf_bdt.sv",
    "rtl/dvf_bdt_bank.sv",
    "rtl/dvf_clock_gate.sv",
    "rtl/dvf_cluster_select.sv",
    "rtl/dvf_clusterer.sv",
    "rtl/dvf_divider.sv",
    "rtl/dvf_enumerator.sv",
    "rtl/dvf_front_end.sv",
    "rtl/dvf_ingress.sv",
    "rtl/dvf_lane.sv",
    "rtl/dvf_lane_monitor.sv",
    "rtl/dvf_multiply.sv",
    "rtl/dvf_pair_queue.sv",
    "rtl/dvf_product_rows.sv",
    "rtl/dvf_reset_sync.sv",
    "rtl/dvf_rsqrt.sv",
    "rtl/dvf_sin_table.sv",
    "rtl/dvf_sorter.sv",
    "rtl/dvf_sqrt.sv",
    "rtl/dvf_sram_128x64.sv",
    "rtl/dvf_sram_256x128.sv",
    "rtl/dvf_sram_256x32.sv",
    "rtl/dvf_status.sv",
    "rtl/dvf_track_buffer.sv",
    "rtl/dvf_track_regfile.sv",
    "rtl/dvf_trigger_out.sv",
    "rtl/dvf.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "axil_clk",
      "period_ns": 1.782,
      "target_ns": 1.782
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dvf_tb",
    "files": [
      "tb/dvf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worstcase",
      "+test=breach",
      "+test=sorter",
      "+test=config",
      "+test=clusters",
      "+test=wrap_reload",
      "+test=vertices",
      "+test=reset_core +seed=1",
      "+test=reset_axil +seed=2",
      "+test=reset_both +seed=3",
      "+test=axil +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dvf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dvf_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
