{
  "top": "vdcm_decoder",
  "files": [
    "rtl/clock_forward.sv",
    "rtl/clock_gate.sv",
    "rtl/config_ring.sv",
    "rtl/dequantizer.sv",
    "rtl/lane_pointers.sv",
    "rtl/lane_writer.sv",
    "rtl/line_buffer.sv",
    "rtl/link_rx.sv",
    "rtl/pixel_lane.sv",
    "rtl/ram_balance.sv",
    "rtl/ram_line.sv",
    "rtl/rate_control.sv",
    "rtl/reconstruction.sv",
    "rtl/register_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/slice_decoder.sv",
    "rtl/substream_decoder.sv",
    "rtl/substream_demux.sv",
    "rtl/sync_2ff.sv",
    "rtl/vdcm_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.0
    },
    {
      "port": "clk_link",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "clk_px",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_px_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdcm_decoder_tb",
    "files": [
      "tb/metastability_pkg.sv",
      "tb/vdcm_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=mixed",
      "+test=fallback",
      "+test=row_end",
      "+test=lane_full +px_period_ns=3.636",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_px",
      "+test=reset_ring",
      "+test=refused"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdcm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
