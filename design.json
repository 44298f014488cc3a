{
  "top": "tlbi_top",
  "files": [
    "rtl/tlbi_pkg.sv",
    "rtl/thermal_droop_sensor.sv",
    "rtl/tlbi_ahb_slave.sv",
    "rtl/tlbi_ahb_status.sv",
    "rtl/tlbi_clock_gate.sv",
    "rtl/tlbi_crossing_clk.sv",
    "rtl/tlbi_crossing_receive.sv",
    "rtl/tlbi_crossing_reset_receive.sv",
    "rtl/tlbi_crossing_reset_send.sv",
    "rtl/tlbi_crossing_send.sv",
    "rtl/tlbi_crossing_snapshot.sv",
    "rtl/tlbi_regfile_128x64.sv",
    "rtl/tlbi_reset_sync.sv",
    "rtl/tlbi_root.sv",
    "rtl/tlbi_root_convert.sv",
    "rtl/tlbi_root_queue.sv",
    "rtl/tlbi_root_sender.sv",
    "rtl/tlbi_root_sync_tracker.sv",
    "rtl/tlbi_sensor_readout.sv",
    "rtl/tlbi_slice.sv",
    "rtl/tlbi_slice_arbiter.sv",
    "rtl/tlbi_slice_entries.sv",
    "rtl/tlbi_slice_fill.sv",
    "rtl/tlbi_slice_lookup.sv",
    "rtl/tlbi_slice_message_fifo.sv",
    "rtl/tlbi_slice_response.sv",
    "rtl/tlbi_slice_walker.sv",
    "rtl/tlbi_sram_256x64.sv",
    "rtl/tlbi_station_fill.sv",
    "rtl/tlbi_station_skid.sv",
    "rtl/tlbi_station_tree.sv",
    "rtl/tlbi_sync.sv",
    "rtl/tlbi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlbi_tb",
    "files": [
      "model/tlbi_model_pkg.sv",
      "tb/tlbi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=backpressure",
      "+test=collisions",
      "+test=generation",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sets",
      "+test=fill_stall"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "tlbi_slice",
    "tlbi_root",
    "thermal_droop_sensor",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/tlbi_top/config.mk",
    "sdc": [
      "constraints/tlbi_top_func.sdc",
      "constraints/tlbi_top_crossings.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tlbi_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
