{
  "top": "pou_top",
  "files": [
    "rtl/pou_pkg.sv",
    "rtl/lib/pou_clock_gate.sv",
    "rtl/lib/pou_sram_256x32.sv",
    "rtl/lib/pou_sram_256x64.sv",
    "rtl/slice/pou_pending_matrix.sv",
    "rtl/slice/pou_barrier_table.sv",
    "rtl/slice/pou_intake.sv",
    "rtl/slice/pou_waiter_list.sv",
    "rtl/slice/pou_release_walker.sv",
    "rtl/slice/pou_release_port.sv",
    "rtl/slice/pou_slice_regs.sv",
    "rtl/slice/pou_slice.sv",
    "rtl/lib/pou_sync.sv",
    "rtl/lib/pou_reset_sync.sv",
    "rtl/top/pou_target_sequencer.sv",
    "rtl/top/pou_fabric_arbiter.sv",
    "rtl/top/pou_response.sv",
    "rtl/top/pou_reg_port.sv",
    "rtl/top/pou_config_master.sv",
    "rtl/top/pou_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pou_tb",
    "files": [
      "tb/pou_tb_pkg.sv",
      "tb/pou_tb_fabric.sv",
      "tb/pou_tb_reg_master.sv",
      "tb/pou_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,held_stream,held_rate",
      "+test=burst",
      "+test=walk_parity,held_stall",
      "+test=ordering",
      "+test=ordering_rows",
      "+test=status",
      "+test=limits",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_transfer",
      "+test=registers",
      "+test=close_rate,close_block"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pou_ref.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "pou_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pou_top/setup.tcl",
    "sdc": [
      "constraints/pou_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fabric_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ]
}
