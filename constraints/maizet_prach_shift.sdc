# Maizet-PRACH scan shift mode

source /opt/signoff/sdc.tcl

# Shift mode holds both scan controls high. Every clock mux then selects clk_scan,
# the PLL enable pin is low and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_fe_n rst_apb_n}]

# Scan clock
# One clock through all three muxes, so every chain hop between the trees is timed.
create_clock -name scan_clk -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only views
# The fakeram and PLL views are typical figures used at every corner, so they
# take twice the standard derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32 */fracn_pll}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Scan ports
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# Functional outputs
# The tester does not observe them while the chains shift.
set_false_path -to [get_ports {tone_ready report_valid report_data[*] apb_prdata[*] apb_pready apb_pslverr}]

# PLL lock
# The lock flag is asynchronous and only feeds synchronizers. It stays bounded in
# shift because the PLL can still be settling when shift starts.
set_max_delay 10000 -ignore_clock_latency -from [get_pins u_pll/locked]
set_false_path -hold -from [get_pins u_pll/locked]
