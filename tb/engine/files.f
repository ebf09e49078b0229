tb/engine/bfa_clock_gate.sv
rtl/bfa_cos_rom.sv
rtl/bfa_rsqrt_rom.sv
rtl/bfa_trig_table.sv
rtl/bfa_givens.sv
rtl/bfa_engine_multiply.sv
rtl/bfa_rsqrt.sv
rtl/bfa_lane.sv
rtl/bfa_engine_norm.sv
rtl/bfa_engine_schedule.sv
rtl/bfa_engine.sv
tb/engine/tb_engine.sv
