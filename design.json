{
  "top": "opuwo_pfe",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/pfe_clock_mux.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_sync_bit.sv",
    "rtl/pfe_init.sv",
    "rtl/pfe_reset_seen.sv",
    "rtl/pfe_sram_256x64.sv",
    "rtl/pfe_sram_256x32.sv",
    "rtl/pfe_regfile_64x64.sv",
    "rtl/pfe_desc_in.sv",
    "rtl/pfe_stride_buffer.sv",
    "rtl/pfe_degree_table.sv",
    "rtl/pfe_stride.sv",
    "rtl/pfe_scan_lane.sv",
    "rtl/pfe_scan.sv",
    "rtl/pfe_region_table.sv",
    "rtl/pfe_filter_bank.sv",
    "rtl/pfe_filter.sv",
    "rtl/pfe_issue.sv",
    "rtl/pfe_track_buffer.sv",
    "rtl/pfe_track_queue.sv",
    "rtl/pfe_track.sv",
    "rtl/pfe_cfg_mgmt.sv",
    "rtl/pfe_cfg_core.sv",
    "rtl/pfe_counters.sv",
    "rtl/pfe_regs.sv",
    "rtl/opuwo_pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9346,
      "target_ns": 0.9346
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/AO22x2_ASAP7_75t_L.sv",
      "tb/models/INVx1_ASAP7_75t_L.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stride",
      "+test=filter",
      "+test=pointer",
      "+test=tracker",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=region_update",
      "+test=credits",
      "+test=long_stream",
      "+test=test_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
