# Maizet-PRACH flow constraints

source /opt/signoff/sdc.tcl

# scan_mode and scan_en are left free, so that shift paths and registers behind
# clock gates are repaired together with the functional paths. Sign-off applies
# each mode's case analysis.

# Core clock
# Defined on the PLL output pin, since the PLL is the source of the core tree.
create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]

# Front-end, APB and reference clocks
create_clock -name fe_clk -period 2034.5 [get_ports clk_fe]
create_clock -name apb_clk -period 10000 [get_ports clk_apb]
create_clock -name ref_clk -period 8138 [get_ports clk_ref]

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk_scan]

# The clock muxes pass either clk_scan or a functional clock, never both.
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk fe_clk apb_clk ref_clk}

# Uncertainty includes the PLL's 12 ps period jitter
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

# Tone ingress
set tone_inputs [get_ports {tone_valid tone_data[*] tone_index[*] tone_symbol[*] tone_occasion tone_empty}]
set_input_delay {*}[at_mean_arrival fe_clk] -max 900 $tone_inputs
set_input_delay {*}[at_mean_arrival fe_clk] -min 0 $tone_inputs
set_output_delay {*}[at_mean_arrival fe_clk] -max 900 [get_ports tone_ready]
set_output_delay {*}[at_mean_arrival fe_clk] -min 0 [get_ports tone_ready]

# Report egress
set_input_delay {*}[at_mean_arrival fe_clk] -max 920 [get_ports report_ready]
set_input_delay {*}[at_mean_arrival fe_clk] -min 0 [get_ports report_ready]
set report_outputs [get_ports {report_valid report_data[*]}]
set_output_delay {*}[at_mean_arrival fe_clk] -max 920 $report_outputs
set_output_delay {*}[at_mean_arrival fe_clk] -min 0 $report_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival apb_clk] -max 4500 $apb_inputs
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival apb_clk] -max 4500 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_outputs

# Reset inputs
# The resets are asserted asynchronously into their synchronizers and port gates.
# Bound each within one period of the fastest clock whose port it closes.
set_max_delay 2034.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# PLL lock
# The lock flag is asynchronous. It feeds synchronizers and, through the core reset,
# the port gates of tone_ready and report_valid, so it has the bound of the reset
# inputs. Its detector is clocked by ref_clk, so the paths start at that pin.
set_max_delay 2034.5 -ignore_clock_latency -from [get_pins u_pll/ref_clk]
set_false_path -hold -from [get_pins u_pll/ref_clk]

# PLL control
# enable and cfg are static while the PLL runs. The APB slave drops enable at least
# one apb_clk cycle before cfg moves and raises it at least one cycle after, so a
# bound of one APB period keeps cfg settled before enable rises.
set pll_controls [get_pins {u_pll/enable u_pll/cfg[*]}]
set_max_delay 10000 -ignore_clock_latency -to $pll_controls
set_false_path -hold -to $pll_controls

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# Functional ports in shift
# The shift mode's constraints time every functional data port against the scan
# clock with the scan ports' budget. The same budgets stand here beside the
# functional ones, so that the flow repairs the hold of those paths: without them
# the flow timed the report and tone outputs only against fe_clk, and the shift
# mode's output hold, against the scan clock's mean arrival over all three trees,
# was left about 47 ps short at the report outputs.
set shift_functional_inputs [get_ports {tone_valid tone_data[*] tone_index[*] tone_symbol[*] tone_occasion tone_empty report_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set shift_functional_outputs [get_ports {tone_ready report_valid report_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival scan_clk] -add_delay -max 2000 $shift_functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -add_delay -min 0 $shift_functional_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -add_delay -max 2000 $shift_functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -add_delay -min 0 $shift_functional_outputs

# scan_mode is static in every mode and only selects clocks and gates the PLL enable.
set_false_path -from [get_ports scan_mode]

# Tone FIFO crossings
# Gray pointers change one bit per write or read, so a bound of one source period
# keeps the synchronizer sample coherent.
set_max_delay 2034.5 -ignore_clock_latency -from [get_cells u_tone_fifo*wr_gray_xq*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_tone_fifo*wr_gray_xq*] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_tone_fifo*rd_gray_xq*] -to [get_clocks fe_clk]
set_false_path -hold -from [get_cells u_tone_fifo*rd_gray_xq*] -to [get_clocks fe_clk]

# Storage is read only after its pointer has passed two synchronizer stages, so one
# destination period is enough.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_tone_fifo*mem_xq*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_tone_fifo*mem_xq*] -to [get_clocks core_clk]

# Report FIFO crossings
# Same rules as the tone FIFO with the clocks swapped.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_report_fifo*wr_gray_xq*] -to [get_clocks fe_clk]
set_false_path -hold -from [get_cells u_report_fifo*wr_gray_xq*] -to [get_clocks fe_clk]
set_max_delay 2034.5 -ignore_clock_latency -from [get_cells u_report_fifo*rd_gray_xq*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_report_fifo*rd_gray_xq*] -to [get_clocks core_clk]
set_max_delay 2034.5 -ignore_clock_latency -from [get_cells u_report_fifo*mem_xq*] -to [get_clocks fe_clk]
set_false_path -hold -from [get_cells u_report_fifo*mem_xq*] -to [get_clocks fe_clk]

# Configuration and access handshakes
# Request and acknowledge are levels of a four-phase handshake, each bounded to one
# period of the clock that launches it.
set_max_delay 10000 -ignore_clock_latency -from [get_cells {*cfg_req_xq* *acc_req_xq*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*cfg_req_xq* *acc_req_xq*}] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {*cfg_ack_xq* *acc_ack_xq*}] -to [get_clocks apb_clk]
set_false_path -hold -from [get_cells {*cfg_ack_xq* *acc_ack_xq*}] -to [get_clocks apb_clk]

# The bundles are stable while their request or acknowledge is raised, and are
# captured after a synchronized level, so one destination period is enough.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {*cfg_bundle_xq* *acc_fields_xq*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*cfg_bundle_xq* *acc_fields_xq*}] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_cells *acc_rdata_xq*] -to [get_clocks apb_clk]
set_false_path -hold -from [get_cells *acc_rdata_xq*] -to [get_clocks apb_clk]

# Reset crossings
# A domain's early reset enters the other domains' synchronizers and port gates
# asynchronously. Each is bounded to one period of the fastest destination clock.
# The core reset also gates tone_ready and report_valid at the south ports, where
# the output delay takes 900 ps of the fe_clk period.
# The synchronized lock flag of the APB domain clears the front-end resets too.
# Each bound starts at the last synchronizer stage of one domain. Synthesis names
# the tie cell on a flop's unused set pin after the flop, so tie cells are filtered out.
set core_reset_syncs [get_cells -filter "ref_name !~ TIE*" {u_clock_reset.u_core*_reset.sync_q*}]
set fe_reset_syncs [get_cells -filter "ref_name !~ TIE*" {u_clock_reset.u_fe*_reset.sync_q*}]
set apb_reset_syncs [get_cells -filter "ref_name !~ TIE*" {u_clock_reset.u_apb*_reset.sync_q* *.u_lock*_sync.sync_q*}]
set_max_delay 2034.5 -ignore_clock_latency -from $core_reset_syncs -to [get_clocks {fe_clk apb_clk}]
set_false_path -hold -from $core_reset_syncs -to [get_clocks {fe_clk apb_clk}]
set_max_delay 1000 -ignore_clock_latency -from $fe_reset_syncs -to [get_clocks {core_clk apb_clk}]
set_false_path -hold -from $fe_reset_syncs -to [get_clocks {core_clk apb_clk}]
set_max_delay 1000 -ignore_clock_latency -from $apb_reset_syncs -to [get_clocks core_clk]
set_false_path -hold -from $apb_reset_syncs -to [get_clocks core_clk]
set_max_delay 2034.5 -ignore_clock_latency -from $apb_reset_syncs -to [get_clocks fe_clk]
set_false_path -hold -from $apb_reset_syncs -to [get_clocks fe_clk]
