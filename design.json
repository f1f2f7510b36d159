{
  "top": "veena_crg",
  "files": [
    "rtl/crg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/completion_queue.sv",
    "rtl/core_crossing.sv",
    "rtl/crg_lane.sv",
    "rtl/crg_regs.sv",
    "rtl/ctx_ram.sv",
    "rtl/finalize.sv",
    "rtl/gf_multiply.sv",
    "rtl/lane_beat_crc.sv",
    "rtl/lane_chunk.sv",
    "rtl/lane_context.sv",
    "rtl/lane_end_check.sv",
    "rtl/lane_input.sv",
    "rtl/lane_residue.sv",
    "rtl/reduced_input.sv",
    "rtl/residue_mod3.sv",
    "rtl/ring_crossing.sv",
    "rtl/ring_frame.sv",
    "rtl/ring_node.sv",
    "rtl/segment_fold.sv",
    "rtl/slot_bank.sv",
    "rtl/slot_crc_ram.sv",
    "rtl/slot_meta_ram.sv",
    "rtl/slot_verdicts.sv",
    "rtl/sync_2ff.sv",
    "rtl/veena_crg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "veena_crg_tb",
    "files": [
      "tb/crc_reference_pkg.sv",
      "tb/veena_crg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/crc_known.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=known",
      "+test=ingress",
      "+test=ingress_verdicts",
      "+test=reduced",
      "+test=completion",
      "+test=edges",
      "+test=mixed +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crg_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34",
    "fakeram_256x64",
    "crg_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/veena_crg.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
