# Maizet-PRACH scan shift mode

source /opt/signoff/sdc.tcl

# Shift mode holds both scan controls high. Every clock mux then selects clk_scan,
# the PLL enable pin is low and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_fe_n rst_apb_n}]

# The PLL is disabled in shift, and the tester holds its reference low, so the
# lock detector and the control pins see no clock edge.
set_case_analysis 0 [get_ports clk_ref]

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

# Scan and functional ports
# The tester drives and samples every data port on the scan clock while the chains
# shift, with the budget of the scan ports.
set shift_inputs [get_ports {scan_in[*] tone_valid tone_data[*] tone_index[*] tone_symbol[*] tone_occasion tone_empty report_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set shift_outputs [get_ports {scan_out[*] tone_ready report_valid report_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $shift_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_outputs
