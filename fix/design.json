{
  "top": "ossa_simt",
  "files": [
    "build/fix/src/rtl/ossa_pkg.sv",
    "build/fix/src/rtl/clock_gate.sv",
    "build/fix/src/rtl/sync_2ff.sv",
    "build/fix/src/rtl/reset_sync.sv",
    "build/fix/src/rtl/rf_ram.sv",
    "build/fix/src/rtl/stack_ram.sv",
    "build/fix/src/rtl/int_unit.sv",
    "build/fix/src/rtl/fma_unit.sv",
    "build/fix/src/rtl/lane.sv",
    "build/fix/src/rtl/collector_slot.sv",
    "build/fix/src/rtl/operand_collector.sv",
    "build/fix/src/rtl/bank_arbiter.sv",
    "build/fix/src/rtl/register_file.sv",
    "build/fix/src/rtl/writeback.sv",
    "build/fix/src/rtl/lsu_port.sv",
    "build/fix/src/rtl/branch_unit.sv",
    "build/fix/src/rtl/warp_scheduler.sv",
    "build/fix/src/rtl/ring_node.sv",
    "build/fix/src/rtl/ossa_simt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ossa_simt_tb",
    "files": [
      "build/fix/src/tb/front_end_model.sv",
      "build/fix/src/tb/load_store_model.sv",
      "build/fix/src/tb/ring_master.sv",
      "build/fix/src/tb/interface_monitor.sv",
      "build/fix/src/tb/ossa_simt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial_half",
      "+test=partial_alt",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=divergence",
      "+test=arith",
      "+test=hazards_rate",
      "+test=banks",
      "+test=launch",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ossa.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/g900/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_instruction",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NVIDIA GPU Microarchitecture from Tesla to Blackwell, Vol. 2, sections 1.3 Scheduling and 1.5 Register File"
    ]
  }
}
