{
  "top": "moire_tx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/register_file.sv",
    "rtl/read_engine.sv",
    "rtl/ingress.sv",
    "rtl/mapper.sv",
    "rtl/ifft.sv",
    "rtl/shaper.sv",
    "rtl/dpd.sv",
    "rtl/conv_fifo.sv",
    "rtl/obs_fifo.sv",
    "rtl/adapt_capture.sv",
    "rtl/basis.sv",
    "rtl/correlation_lane.sv",
    "rtl/accumulator_bank.sv",
    "rtl/expansion.sv",
    "rtl/adapt.sv",
    "rtl/moire_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_conv",
      "period_ns": 62.5,
      "target_ns": 62.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_conv_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moire_tx_tb",
    "files": [
      "tb/moire_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mcs2",
      "+test=mcs1",
      "+test=coef",
      "+test=backpressure",
      "+test=dpd",
      "+test=reset_core",
      "+test=reset_conv",
      "+test=reset_sweep",
      "+test=errors",
      "+test=clock_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/moire.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/moire_tx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
