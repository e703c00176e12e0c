{
  "top": "nrc_top",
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
    "rtl/nrc_slice.sv",
    "rtl/nrc_ahb_regs.sv",
    "rtl/nrc_cfar.sv",
    "rtl/nrc_ingress.sv",
    "rtl/nrc_link_slice.sv",
    "rtl/nrc_magnitude.sv",
    "rtl/nrc_merge.sv",
    "rtl/nrc_outlink.sv",
    "rtl/nrc_rle.sv",
    "rtl/nrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "nrc_top_tb",
    "files": [
      "tb/nrc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gates",
      "+test=overrun",
      "+test=resets",
      "+test=ahb",
      "+test=delay_change",
      "+test=bist_mid",
      "+test=bist_fault +sram_fault_bank",
      "+test=crossing +hclk_ns=1.6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nrc_top_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "nrc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nrc_top/config.mk",
    "sdc": [
      "constraints/nrc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 16384
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
