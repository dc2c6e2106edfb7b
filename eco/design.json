{
  "top": "tile_binner",
  "files": [
    "build/eco/src/rtl/binner_pkg.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_enables.sv",
    "build/eco/src/rtl/bank_ram.sv",
    "build/eco/src/rtl/intake.sv",
    "build/eco/src/rtl/entry_coder.sv",
    "build/eco/src/rtl/bin_walker.sv",
    "build/eco/src/rtl/concentrator.sv",
    "build/eco/src/rtl/crossbar.sv",
    "build/eco/src/rtl/bank_queue.sv",
    "build/eco/src/rtl/landing_buffer.sv",
    "build/eco/src/rtl/list_bank.sv",
    "build/eco/src/rtl/assembly_buffers.sv",
    "build/eco/src/rtl/bank_arbiter.sv",
    "build/eco/src/rtl/pointer_pipeline.sv",
    "build/eco/src/rtl/head_table.sv",
    "build/eco/src/rtl/l2_master.sv",
    "build/eco/src/rtl/block_writer.sv",
    "build/eco/src/rtl/core_control.sv",
    "build/eco/src/rtl/csr_slave.sv",
    "build/eco/src/rtl/tile_binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tile_binner_tb",
    "files": [
      "build/eco/src/tb/binner_model.sv",
      "build/eco/src/tb/binner_stimulus.sv",
      "build/eco/src/tb/axi_monitor.sv",
      "build/eco/src/tb/axi_lite_monitor.sv",
      "build/eco/src/tb/tile_binner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=sweep",
      "+test=burst",
      "+test=views",
      "+test=backpressure",
      "+test=errors",
      "+test=overflow",
      "+test=frames",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/binner_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "eco/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_primitives_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A survey of ATM switch architectures, section 4.1.1",
      "Design and performance analysis of input-output buffering delta-based ATM switch with backpressure mechanism, section 2.2"
    ]
  }
}
