{
  "top": "bcs_panel",
  "files": [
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
    "rtl/bcs_panel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lane",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bcs_top_tb",
    "files": [
      "rtl/bcs_sync.sv",
      "rtl/bcs_clock_buf.sv",
      "rtl/bcs_clock_mux.sv",
      "rtl/bcs_clock_divider.sv",
      "rtl/bcs_clkgen.sv",
      "rtl/bcs_axi_slave.sv",
      "rtl/bcs_regs.sv",
      "rtl/bcs_walker.sv",
      "rtl/bcs_calinterp.sv",
      "rtl/bcs_latmon.sv",
      "rtl/bcs_top.sv",
      "tb/bcs_ref_pkg.sv",
      "tb/bcs_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_panel0",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=calstore",
      "+test=temperature",
      "+test=registers",
      "+test=schedule",
      "+test=lanephase",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bcs_panel/config.mk",
    "sdc": [
      "constraints/bcs_panel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Neuron Project, section Audio Codec Controller"
    ]
  }
}
