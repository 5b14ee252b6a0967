# Synthesis at the slow corner
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep crossing and synchronizer names
# Flattening would otherwise name these registers after the port-level nets they
# drive, and the constraints find them by their own names.
setattr -set keep 1 w:*_xq w:meta_q w:sync_q w:timed_q

# Elaborate and flatten
synth -flatten -top $::env(DESIGN_NAME) -run :fine
synth -top $::env(DESIGN_NAME) -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge

# Infer clock gates
# SE is tied low here and taken to scan_en by the scan swap before placement.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Name registers after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}
dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Swap registers to scan flops
# DFFHQNx1 and SDFHx1 have the same inverted output. SE and SI are tied low here
# and SE goes to scan_en before placement.
techmap -map $::env(FLOW_SCRIPTS)/scan_cells.v

# Tie cells and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
