{
  "top": "sce_top",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_256x32.sv",
    "rtl/sce_sram_256x64.sv",
    "rtl/sce_slice.sv",
    "rtl/sce_slice_bank.sv",
    "rtl/sce_slice_lane.sv",
    "rtl/sce_merge.sv",
    "rtl/sce_merge_compactor.sv",
    "rtl/sce_merge_queue.sv",
    "rtl/sce_merge_word_buffer.sv",
    "rtl/sce_merge_write_arbiter.sv",
    "rtl/sce_top.sv",
    "rtl/sce_top_clock_enable.sv",
    "rtl/sce_top_drain.sv",
    "rtl/sce_top_ingest.sv",
    "rtl/sce_top_mask.sv",
    "rtl/sce_top_program.sv",
    "rtl/sce_top_reset.sv",
    "rtl/sce_top_sequencer.sv",
    "rtl/sce_top_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sce_tb",
    "files": [
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=twocol",
      "+test=case",
      "+test=reject +seed=4",
      "+test=backpressure +seed=5",
      "+test=skip",
      "+test=reset_pass +seed=7",
      "+test=reset_load +seed=8",
      "+test=reset_egress +seed=9",
      "+test=sparse +seed=10",
      "+test=nested",
      "+test=overlap +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "sce_slice",
    "sce_merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_top/config.mk",
    "sdc": [
      "constraints/sce_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
