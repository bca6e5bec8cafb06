{
  "top": "tsf_fabric",
  "files": [
    "rtl/tsf_pkg.sv",
    "rtl/tsf_sync.sv",
    "rtl/tsf_reset_sync.sv",
    "rtl/tsf_clock_gate.sv",
    "rtl/tsf_spare_bit.sv",
    "rtl/tsf_sram_256x128.sv",
    "rtl/tsf_sram_64x256.sv",
    "rtl/tsf_sram_256x32.sv",
    "rtl/tsf_async_fifo.sv",
    "rtl/tsf_ring_node.sv",
    "rtl/tsf_fabric_timebase.sv",
    "rtl/tsf_fabric_registers.sv",
    "rtl/tsf_fabric_calendar.sv",
    "rtl/tsf_fabric_crossbar.sv",
    "rtl/tsf_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.953674,
      "target_ns": 0.953674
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsf_tb",
    "files": [
      "rtl/tsf_ingress_assembler.sv",
      "rtl/tsf_ingress_placement.sv",
      "rtl/tsf_ingress_buffer.sv",
      "rtl/tsf_ingress_counters.sv",
      "rtl/tsf_ingress_config.sv",
      "rtl/tsf_ingress.sv",
      "rtl/tsf_egress_buffer.sv",
      "rtl/tsf_egress_slot_tag.sv",
      "rtl/tsf_egress_counters.sv",
      "rtl/tsf_egress.sv",
      "rtl/tsf_slice_timebase.sv",
      "rtl/tsf_slice_registers.sv",
      "rtl/tsf_slice.sv",
      "rtl/tsf_timebase.sv",
      "rtl/tsf_top.sv",
      "tb/tsf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_fabric",
    "plusargs": [
      "+test=traffic",
      "+test=switchover",
      "+test=switch_faults",
      "+test=jitter",
      "+test=placement",
      "+test=errors",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=idle",
      "+test=workload",
      "+test=hold_off"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tsf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsf_fabric.cfg",
    "sdc": [
      "constraints/tsf_fabric.func.sdc",
      "constraints/tsf_fabric.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}