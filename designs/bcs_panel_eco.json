{
  "top": "bcs_panel",
  "files": [
    "build/eco/src/rtl/bcs_clock_inv.sv",
    "build/eco/src/rtl/bcs_clock_gate.sv",
    "build/eco/src/rtl/bcs_sram_256x64.sv",
    "build/eco/src/rtl/bcs_sram_64x256.sv",
    "build/eco/src/rtl/bcs_panel_in.sv",
    "build/eco/src/rtl/bcs_sweep.sv",
    "build/eco/src/rtl/bcs_codebook.sv",
    "build/eco/src/rtl/bcs_calstore.sv",
    "build/eco/src/rtl/bcs_lane.sv",
    "build/eco/src/rtl/bcs_framebuf.sv",
    "build/eco/src/rtl/bcs_latch.sv",
    "build/eco/src/rtl/bcs_serializer.sv",
    "build/eco/src/rtl/bcs_panel.sv"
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
      "build/eco/src/rtl/bcs_sync.sv",
      "build/eco/src/rtl/bcs_clock_buf.sv",
      "build/eco/src/rtl/bcs_clock_mux.sv",
      "build/eco/src/rtl/bcs_clock_divider.sv",
      "build/eco/src/rtl/bcs_clkgen.sv",
      "build/eco/src/rtl/bcs_axi_slave.sv",
      "build/eco/src/rtl/bcs_regs.sv",
      "build/eco/src/rtl/bcs_walker.sv",
      "build/eco/src/rtl/bcs_calinterp.sv",
      "build/eco/src/rtl/bcs_latmon.sv",
      "build/eco/src/rtl/bcs_top.sv",
      "build/eco/src/tb/bcs_ref_pkg.sv",
      "build/eco/src/tb/bcs_top_tb.sv"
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
