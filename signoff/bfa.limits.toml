# Mender-BFA sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of about 75,000 cells
cells = 150000

# cfg_clk is divided from core_clk outside the block and timed as synchronous
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3

# M1 to M7 for signal, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every SRAM counted as active
[power]
macro_mw.fakeram_256x128 = 2.5

# clocks: 1.35 GHz core, 675 MHz configuration, 100 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# feedback stream: the MAC sits across the die
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# steering stream: the precoder abuts the block
[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# AXI4-Lite and its interrupt, against the 1,481 ps cfg_clk period
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.740]

# throughput: one eight-user tone per engine every 256 cycles
[[goal]]
figure = "bench_tone_cycles"
max = 256

# outline of release 2.1: the chip's slot of 330.0 x 165.0 um, 2:1 (release 2.0 and earlier:
# die 343.764 x 173.880 um, 2:1 at 66% utilization, fixed at the RTL freeze of release 1.0)
[[goal]]
figure = "die_area_um2"
max = 54450

# speed grade of release 2.0: core_clk at 1.5 GHz at the slow corner; cfg_clk stays half of it
[[goal]]
figure = "period_ns"
max = 0.6667
