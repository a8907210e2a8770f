{
  "top": "acq_decimator",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/acq_input.sv",
    "rtl/capture_ring.sv",
    "rtl/channel_reducer.sv",
    "rtl/rate_control.sv",
    "rtl/mean_scaler.sv",
    "rtl/bin_packer.sv",
    "rtl/bin_fifo.sv",
    "rtl/write_arbiter.sv",
    "rtl/bank_port.sv",
    "rtl/drain.sv",
    "rtl/revision_ties.sv",
    "rtl/sram_clock_tie.sv",
    "rtl/apb_regs.sv",
    "rtl/acq_decimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "acq_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "acq_rst_n",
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
    "top": "acq_decimator_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/acq_decimator_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": {
      "ACQ_REVISION": "0x0000_0400"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +phase=0",
      "+test=workload +phase=1 +pclk_phase_ns=11.3",
      "+test=rates",
      "+test=long_bin",
      "+test=ring",
      "+test=drain",
      "+test=overflow +then=saturation",
      "+test=resets",
      "+test=offsets +cmd=commit",
      "+test=offsets +cmd=arm",
      "+test=random +seed=3",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acq_decimator.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_rate_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Space Base Digital Command System study",
      "A Datalink Interface for a Guidance System"
    ]
  }
}
