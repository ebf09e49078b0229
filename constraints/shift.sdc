# bfa scan shift mode

# core_clk and cfg_clk
# The tester shifts both domains at 100 MHz from one edge.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the margin. Its setup checks grow
# by the same share; an early check derate would shrink its hold checks, so none is given.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Mode
# Every scan flop takes SI, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan ports
# The tester drives scan_in and strobes scan_out with up to 4 ns of pad and board delay each
# way, which leaves 6 ns inside for the head and tail of each chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Functional ports
# They carry nothing while the chains shift, and keep their functional budgets.
set fb_inputs [get_ports fb_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 400 $fb_inputs
set_input_delay {*}$core_outside -min 0 $fb_inputs
set_output_delay {*}$core_outside -max 400 [get_ports fb_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fb_tready]

set st_outputs [get_ports st_* -filter "direction == output"]
set_output_delay {*}$core_outside -max 300 $st_outputs
set_output_delay {*}$core_outside -min 0 $st_outputs
set_input_delay {*}$core_outside -max 300 [get_ports st_tready]
set_input_delay {*}$core_outside -min 0 [get_ports st_tready]

set axil_inputs [get_ports axil_* -filter "direction == input"]
set cfg_outputs [concat [get_ports axil_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$cfg_outside -max 740 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 740 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets
# core_rst_n and cfg_rst_n are asynchronous and reach only their own two-flop synchronisers.
# Bound the wire to one functional core_clk period and drop the hold check, which a pin with no
# clock relation cannot keep.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
