{
  "top": "uopc",
  "files": [
    "rtl/uopc_pkg.sv",
    "rtl/uopc.sv",
    "rtl/uopc_clock_gate.sv",
    "rtl/uopc_command.sv",
    "rtl/uopc_fill.sv",
    "rtl/uopc_invalidate.sv",
    "rtl/uopc_line_state.sv",
    "rtl/uopc_lookup.sv",
    "rtl/uopc_mbist.sv",
    "rtl/uopc_queue.sv",
    "rtl/uopc_ram_data.sv",
    "rtl/uopc_ram_len.sv",
    "rtl/uopc_ram_tag.sv",
    "rtl/uopc_regfile.sv",
    "rtl/uopc_request.sv",
    "rtl/uopc_reset_sync.sv",
    "rtl/uopc_revalidate.sv",
    "rtl/uopc_scheduler.sv",
    "rtl/uopc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.901,
      "target_ns": 0.901
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uopc_tb",
    "files": [
      "model/macros/sram_fault.sv",
      "model/uopc_model.sv",
      "tb/uopc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=invalidate",
      "+test=stalls",
      "+test=revalidation",
      "+test=control",
      "+test=mbist",
      "+test=fault +stuck_macro=g_way[5].u_data1 +stuck_bit=200 +stuck_value=1 +stuck_expect=000000200000",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/uopc_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/uopc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}