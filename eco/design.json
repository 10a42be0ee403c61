{
  "top": "prattle_mc",
  "files": [
    "build/eco/source/rtl/pmc_pkg.sv",
    "build/eco/source/rtl/pmc_clock_gate.sv",
    "build/eco/source/rtl/pmc_sync.sv",
    "build/eco/source/rtl/pmc_reset_sync.sv",
    "build/eco/source/rtl/pmc_bank.sv",
    "build/eco/source/rtl/pmc_apb.sv",
    "build/eco/source/rtl/pmc_config.sv",
    "build/eco/source/rtl/pmc_cmd_queue.sv",
    "build/eco/source/rtl/pmc_sequencer.sv",
    "build/eco/source/rtl/pmc_address.sv",
    "build/eco/source/rtl/pmc_ref_cache.sv",
    "build/eco/source/rtl/pmc_axi_read.sv",
    "build/eco/source/rtl/pmc_aligner.sv",
    "build/eco/source/rtl/pmc_hfilter_column.sv",
    "build/eco/source/rtl/pmc_hfilter.sv",
    "build/eco/source/rtl/pmc_vfilter_column.sv",
    "build/eco/source/rtl/pmc_vfilter.sv",
    "build/eco/source/rtl/pmc_weighted_lane.sv",
    "build/eco/source/rtl/pmc_weighted.sv",
    "build/eco/source/rtl/pmc_output.sv",
    "build/eco/source/rtl/prattle_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "m_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prattle_mc_tb",
    "files": [
      "build/eco/source/tb/models/fakeram7_64x256.sv",
      "build/eco/source/tb/prattle_mc_tb.sv"
    ],
    "inc": [
      "build/eco/source/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uni_stream",
      "+test=latency",
      "+test=idle",
      "+test=half_load",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=axi_faults",
      "+test=flush_disable",
      "+test=apb",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bi_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
