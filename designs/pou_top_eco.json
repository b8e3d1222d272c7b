{
  "top": "pou_top",
  "files": [
    "build/eco/src/rtl/pou_pkg.sv",
    "build/eco/src/rtl/lib/pou_clock_gate.sv",
    "build/eco/src/rtl/lib/pou_sram_256x32.sv",
    "build/eco/src/rtl/lib/pou_sram_256x64.sv",
    "build/eco/src/rtl/slice/pou_pending_matrix.sv",
    "build/eco/src/rtl/slice/pou_barrier_table.sv",
    "build/eco/src/rtl/slice/pou_intake.sv",
    "build/eco/src/rtl/slice/pou_waiter_list.sv",
    "build/eco/src/rtl/slice/pou_release_walker.sv",
    "build/eco/src/rtl/slice/pou_release_port.sv",
    "build/eco/src/rtl/slice/pou_slice_regs.sv",
    "build/eco/src/rtl/slice/pou_slice.sv",
    "build/eco/src/rtl/lib/pou_sync.sv",
    "build/eco/src/rtl/lib/pou_reset_sync.sv",
    "build/eco/src/rtl/top/pou_target_sequencer.sv",
    "build/eco/src/rtl/top/pou_fabric_arbiter.sv",
    "build/eco/src/rtl/top/pou_response.sv",
    "build/eco/src/rtl/top/pou_reg_port.sv",
    "build/eco/src/rtl/top/pou_config_master.sv",
    "build/eco/src/rtl/top/pou_top.sv"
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
      "build/eco/src/tb/pou_tb_pkg.sv",
      "build/eco/src/tb/pou_tb_fabric.sv",
      "build/eco/src/tb/pou_tb_reg_master.sv",
      "build/eco/src/tb/pou_tb.sv"
    ],
    "inc": [],
    "defines": ["POU_LATE_REVISION"],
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
      "+test=reset_transfer,registers,close_rate,close_block",
      "+test=retry",
      "+test=watermark"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/pou_ref.py",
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
