{
  "top": "souris_mrtt",
  "files": [
    "rtl/mrtt_pkg.sv",
    "rtl/mrtt_array.sv",
    "rtl/mrtt_clock_gate.sv",
    "rtl/mrtt_feeder.sv",
    "rtl/mrtt_first_path.sv",
    "rtl/mrtt_ingest.sv",
    "rtl/mrtt_nco.sv",
    "rtl/mrtt_pe.sv",
    "rtl/mrtt_power.sv",
    "rtl/mrtt_profile_ram.sv",
    "rtl/mrtt_re_bank.sv",
    "rtl/mrtt_reset_sync.sv",
    "rtl/mrtt_result.sv",
    "rtl/mrtt_results_ram.sv",
    "rtl/mrtt_ring_cdc.sv",
    "rtl/mrtt_ring_node.sv",
    "rtl/mrtt_sequencer.sv",
    "rtl/mrtt_skid.sv",
    "rtl/mrtt_sync.sv",
    "rtl/mrtt_timeline.sv",
    "rtl/souris_mrtt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "souris_mrtt_tb",
    "files": [
      "tb/souris_mrtt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_trp",
      "+test=idle",
      "+test=sparse_rows",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=backpressure +seed=1",
      "+test=ta_queue",
      "+test=collisions",
      "+test=results",
      "+test=report_order",
      "+test=ring_recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrtt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/souris_mrtt_func.sdc"
    ]
  },
  "goal": {
    "figure": "profile_cycles_per_16_passes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
