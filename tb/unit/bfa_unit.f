tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/TIEHIx1_ASAP7_75t_L.sv
tb/models/TIELOx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
rtl/bfa_snr_rom.sv
rtl/bfa_cos_rom.sv
rtl/bfa_rsqrt_rom.sv
rtl/bfa_trig_table.sv
rtl/bfa_givens.sv
rtl/bfa_lane.sv
rtl/bfa_rsqrt.sv
rtl/bfa_engine_multiply.sv
rtl/bfa_engine_norm.sv
rtl/bfa_engine_schedule.sv
rtl/bfa_engine.sv
rtl/bfa_clock_gate.sv
rtl/bfa_reset_sync.sv
rtl/bfa_sram.sv
rtl/bfa_membank.sv
rtl/bfa_parser.sv
rtl/bfa_snr_decode.sv
rtl/bfa_fetch_lanes.sv
rtl/bfa_fetch.sv
rtl/bfa_formatter.sv
rtl/bfa_revision.sv
rtl/bfa_cfg.sv
rtl/bfa.sv
tb/unit/bfa_unit_tb.sv
