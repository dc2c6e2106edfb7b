{
  "top": "tile_binner",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_enables.sv",
    "rtl/bank_ram.sv",
    "rtl/intake.sv",
    "rtl/entry_coder.sv",
    "rtl/bin_walker.sv",
    "rtl/concentrator.sv",
    "rtl/crossbar.sv",
    "rtl/bank_queue.sv",
    "rtl/landing_buffer.sv",
    "rtl/list_bank.sv",
    "rtl/assembly_buffers.sv",
    "rtl/bank_arbiter.sv",
    "rtl/pointer_pipeline.sv",
    "rtl/head_table.sv",
    "rtl/l2_master.sv",
    "rtl/block_writer.sv",
    "rtl/core_control.sv",
    "rtl/csr_slave.sv",
    "rtl/tile_binner.sv"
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
      "build/bench/tb/binner_model.sv",
      "build/bench/tb/binner_stimulus.sv",
      "build/bench/tb/axi_monitor.sv",
      "build/bench/tb/axi_lite_monitor.sv",
      "build/bench/tb/tile_binner_tb.sv"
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
  "model": "tb/binner_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
