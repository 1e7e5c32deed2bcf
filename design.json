{
  "top": "bcs_top",
  "files": [
    "rtl/bcs_sync.sv",
    "rtl/bcs_clock_buf.sv",
    "rtl/bcs_clock_mux.sv",
    "rtl/bcs_clock_divider.sv",
    "rtl/bcs_clkgen.sv",
    "rtl/bcs_clock_inv.sv",
    "rtl/bcs_clock_gate.sv",
    "rtl/bcs_sram_256x64.sv",
    "rtl/bcs_sram_64x256.sv",
    "rtl/bcs_panel_in.sv",
    "rtl/bcs_sweep.sv",
    "rtl/bcs_codebook.sv",
    "rtl/bcs_calstore.sv",
    "rtl/bcs_lane.sv",
    "rtl/bcs_framebuf.sv",
    "rtl/bcs_latch.sv",
    "rtl/bcs_serializer.sv",
    "rtl/bcs_panel.sv",
    "rtl/bcs_axi_slave.sv",
    "rtl/bcs_regs.sv",
    "rtl/bcs_walker.sv",
    "rtl/bcs_calinterp.sv",
    "rtl/bcs_latmon.sv",
    "rtl/bcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcs_top_tb",
    "files": [
      "tb/bcs_ref_pkg.sv",
      "tb/bcs_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=calstore",
      "+test=temperature",
      "+test=registers",
      "+test=schedule",
      "+test=lanephase",
      "+test=collisions",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bcs_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "bcs_panel"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bcs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Neuron Project, section Audio Codec Controller"
    ]
  }
}
