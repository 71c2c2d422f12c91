{
  "top": "ossa_simt",
  "files": [
    "rtl/ossa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_ram.sv",
    "rtl/stack_ram.sv",
    "rtl/int_unit.sv",
    "rtl/fma_unit.sv",
    "rtl/lane.sv",
    "rtl/collector_slot.sv",
    "rtl/operand_collector.sv",
    "rtl/bank_arbiter.sv",
    "rtl/register_file.sv",
    "rtl/writeback.sv",
    "rtl/lsu_port.sv",
    "rtl/branch_unit.sv",
    "rtl/warp_scheduler.sv",
    "rtl/ring_node.sv",
    "rtl/ossa_simt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ossa_simt_tb",
    "files": [
      "tb/front_end_model.sv",
      "tb/load_store_model.sv",
      "tb/ring_master.sv",
      "tb/interface_monitor.sv",
      "tb/ossa_simt_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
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
      "+test=hazards",
      "+test=banks",
      "+test=launch",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ossa.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cycles_per_instruction", "claimed": null},
  "lineage": {"kind": "own", "documents": ["NVIDIA GPU Microarchitecture from Tesla to Blackwell, Vol. 2, sections 1.3 Scheduling and 1.5 Register File"]}
}
