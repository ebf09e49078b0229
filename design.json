{
  "top": "bfa",
  "files": [
    "rtl/bfa_clock_gate.sv",
    "rtl/bfa_reset_sync.sv",
    "rtl/bfa_sram.sv",
    "rtl/bfa_cos_rom.sv",
    "rtl/bfa_snr_rom.sv",
    "rtl/bfa_rsqrt_rom.sv",
    "rtl/bfa_trig_table.sv",
    "rtl/bfa_givens.sv",
    "rtl/bfa_rsqrt.sv",
    "rtl/bfa_engine_multiply.sv",
    "rtl/bfa_lane.sv",
    "rtl/bfa_engine_norm.sv",
    "rtl/bfa_engine_schedule.sv",
    "rtl/bfa_engine.sv",
    "rtl/bfa_parser.sv",
    "rtl/bfa_membank.sv",
    "rtl/bfa_snr_decode.sv",
    "rtl/bfa_fetch_lanes.sv",
    "rtl/bfa_fetch.sv",
    "rtl/bfa_formatter.sv",
    "rtl/bfa_revision.sv",
    "rtl/bfa_cfg.sv",
    "rtl/bfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.3334,
      "target_ns": 1.3334
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfa_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "tb/models/TIELOx1_ASAP7_75t_L.sv",
      "tb/bfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=malformed",
      "+test=dependent",
      "+test=snr_extremes",
      "+test=backpressure +seed=1",
      "+test=axil",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axil +verilator+rand+reset+1",
      "+test=dropped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfa_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
