{
  "top": "nrc_slice",
  "files": [
    "rtl/nrc_pkg.sv",
    "rtl/nrc_sync.sv",
    "rtl/nrc_reset_sync.sv",
    "rtl/nrc_clock_gate.sv",
    "rtl/nrc_sram.sv",
    "rtl/nrc_rx_fanout.sv",
    "rtl/nrc_refdelay.sv",
    "rtl/nrc_lane.sv",
    "rtl/nrc_hold_chain.sv",
    "rtl/nrc_doppler.sv",
    "rtl/nrc_readout.sv",
    "rtl/nrc_mbist.sv",
    "rtl/nrc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nrc_slice_tb",
    "files": [
      "tb/nrc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_frames",
      "+test=fullscale",
      "+test=delays",
      "+test=backpressure",
      "+test=drop",
      "+test=bist",
      "+test=bist_fault +sram_fault_ref",
      "+test=bist_fault +sram_fault_bank",
      "+test=resets",
      "+test=delay_step"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nrc_slice_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nrc_slice/config.mk",
    "sdc": [
      "constraints/nrc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_latency_cycles",
    "claimed": 2
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
