{
  "top": "isc_lane",
  "files": [
    "build/low_power_eco3/src/rtl/common/isc_pkg.sv",
    "build/low_power_eco3/src/rtl/common/isc_clock_gate.sv",
    "build/low_power_eco3/src/rtl/common/isc_sram_64x28.sv",
    "build/low_power_eco3/src/rtl/lane/isc_lane_control.sv",
    "build/low_power_eco3/src/rtl/lane/isc_decompress.sv",
    "build/low_power_eco3/src/rtl/lane/isc_stress_lookup.sv",
    "build/low_power_eco3/src/rtl/lane/isc_update.sv",
    "build/low_power_eco3/src/rtl/lane/isc_predistort.sv",
    "build/low_power_eco3/src/rtl/lane/isc_recompress.sv",
    "build/low_power_eco3/src/rtl/lane/isc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "isc_top_tb",
    "files": [
      "build/low_power_eco3/src/rtl/common/isc_sram_256x128.sv",
      "build/low_power_eco3/src/rtl/top/isc_pixel_input.sv",
      "build/low_power_eco3/src/rtl/top/isc_config_decoder.sv",
      "build/low_power_eco3/src/rtl/top/isc_state_buffer.sv",
      "build/low_power_eco3/src/rtl/top/isc_crossbar.sv",
      "build/low_power_eco3/src/rtl/top/isc_fabric_port.sv",
      "build/low_power_eco3/src/rtl/top/isc_pixel_output.sv",
      "build/low_power_eco3/src/rtl/top/isc_top.sv",
      "build/low_power_eco3/src/tb/isc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/low_power_eco3/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=config",
      "+test=back_to_back",
      "+test=modes",
      "+test=odd_height",
      "+test=edges",
      "+test=reset",
      "+test=pause",
      "+test=reset_traffic",
      "+test=reset_random +verilator+rand+reset+2",
      "+test=coefficients"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/low_power_eco3/src/model/isc_ref.py",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isc_lane/setup.tcl",
    "sdc": [
      "constraints/isc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
