{
  "top": "epdcch",
  "files": [
    "rtl/epd_pkg.sv",
    "rtl/epd_alloc.sv",
    "rtl/epd_alloc_candidate.sv",
    "rtl/epd_alloc_check.sv",
    "rtl/epd_alloc_mask.sv",
    "rtl/epd_alloc_record.sv",
    "rtl/epd_alloc_response.sv",
    "rtl/epd_alloc_skip.sv",
    "rtl/epd_alloc_stage.sv",
    "rtl/epd_alloc_subframe.sv",
    "rtl/epd_clock_gate.sv",
    "rtl/epd_hash.sv",
    "rtl/epd_hash_engine.sv",
    "rtl/epd_mapper.sv",
    "rtl/epd_mapper_gold.sv",
    "rtl/epd_mapper_walk.sv",
    "rtl/epd_mapper_walk_emit.sv",
    "rtl/epd_mapper_walk_pick.sv",
    "rtl/epd_mapper_walk_scan.sv",
    "rtl/epd_mapper_walk_symbol.sv",
    "rtl/epd_mapper_writer.sv",
    "rtl/epd_precoder.sv",
    "rtl/epd_precoder_beam_link.sv",
    "rtl/epd_precoder_gated_register.sv",
    "rtl/epd_precoder_lane.sv",
    "rtl/epd_precoder_output.sv",
    "rtl/epd_precoder_scale.sv",
    "rtl/epd_precoder_slots.sv",
    "rtl/epd_reset_sync.sv",
    "rtl/epd_ring.sv",
    "rtl/epd_ring_core.sv",
    "rtl/epd_ring_node.sv",
    "rtl/epd_sram_128x64.sv",
    "rtl/epd_sram_256x34.sv",
    "rtl/epd_sram_256x64.sv",
    "rtl/epd_sync.sv",
    "rtl/epdcch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epdcch_tb",
    "files": [
      "model/epd_model.sv",
      "tb/epd_tb_pkg.sv",
      "tb/epd_tb_core.sv",
      "tb/epd_tb_ring.sv",
      "tb/epdcch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,throughput",
      "+test=levels",
      "+test=hash",
      "+test=codedbits",
      "+test=config,settings",
      "+test=centre",
      "+test=beams,sharing",
      "+test=stalls",
      "+test=reset_core,reset_held",
      "+test=reset_ring,reset_both",
      "+test=ring",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/epd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_map_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
