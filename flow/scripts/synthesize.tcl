# Synthesis at the slow corner
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep crossing and synchronizer names
# Flattening would otherwise name these registers after the port-level nets they
# drive, and the constraints find them by their own names.
setattr -set keep 1 w:*_xq w:meta_q w:sync_q w:timed_q

# Tag registers whose wire the front end merged into a port
# Such a name survives only on the register cell, as $driver$NAME, and is lost when
# the cell is split into bits. The tag survives the split.
set cell_list $::env(OBJECTS_DIR)/register_cells.txt
tee -q -o $cell_list select -list c:\$driver\$*_xq* c:\$driver\$sync_q c:\$driver\$timed_q
set handle [open $cell_list]
set register_names {}
foreach line [split [string trim [read $handle]] "\n"] {
  set slash [string first /\$driver\$ $line]
  set module [string range $line 0 $slash-1]
  set path ""
  if {[string first \$ $module] >= 0} {
    set path "[string range $module [string first . $module]+1 end]."
  }
  regsub {(_xq)\..*$} $path[string range $line $slash+9 end] {\1} name
  lappend register_names $name
  setattr -set register_name "\"$name\"" [string map {[ \\[ ] \\]} $line]
}
close $handle
set register_names [lsort -unique $register_names]

# Elaborate and flatten
# Multipliers become Booth-encoded trees and carry chains Kogge-Stone lookahead,
# as in the stock flow, because array multipliers and ripple carries are the
# deepest logic of the 1 ns core paths.
set arithmetic [list -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$arithmetic
synth -top $::env(DESIGN_NAME) -run fine:check -noabc {*}$arithmetic
chformal -remove
delete t:\$print
opt -purge

# Infer clock gates
# SE is tied low here and taken to scan_en by the scan swap before placement.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Name registers after their outputs
splitnets
yosys rename -wire t:*DFF*

# Name crossing and synchronizer registers after their own wires
# rename -wire picks one alias of the output net, often the input port of the
# synchronizer that the register feeds, so each kept wire without a register of its
# own name is traced back to its driver and the driver is renamed.
set flop_list $::env(OBJECTS_DIR)/flops.txt
tee -q -o $flop_list select -list t:*DFF*
set handle [open $flop_list]
set named {}
foreach line [split [read $handle] "\n"] {
  set cell [string range $line [string first / $line]+1 end]
  dict set named [string range $cell 0 [string last \$ $cell]-1] 1
}
close $handle

set wire_list $::env(OBJECTS_DIR)/kept_wires.txt
tee -q -o $wire_list select -list w:*_xq* w:*.meta_q w:*.sync_q w:*.timed_q
set handle [open $wire_list]
set wires [split [string trim [read $handle]] "\n"]
close $handle

set driver_list $::env(OBJECTS_DIR)/driver.txt
set renamed 0
yosys cd $::env(DESIGN_NAME)
foreach line $wires {
  set wire [string range $line [string first / $line]+1 end]
  if {[string index $wire 0] eq "\$" || [dict exists $named $wire]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $wire]
  tee -q -o $driver_list select -list w:$pattern %a %ci1 t:*DFF* %i
  set handle [open $driver_list]
  set drivers [split [string trim [read $handle]] "\n"]
  close $handle
  if {$drivers eq ""} {
    puts "Warning: no register drives $wire"
    continue
  }
  if {[llength $drivers] > 1} {
    error "$wire has [llength $drivers] register drivers"
  }
  set driver [string range [lindex $drivers 0] [string first / [lindex $drivers 0]]+1 end]
  yosys rename $driver "$wire\$[lindex [split $driver \$] end]"
  incr renamed
}

# Name tagged registers
# A multi-bit register takes the bit index of the alias that rename -wire chose.
foreach name $register_names {
  tee -q -o $cell_list select -list a:register_name=[string map {[ \\[ ] \\]} $name] t:*DFF* %i
  set handle [open $cell_list]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $cells {
    set cell [string range $line [string first / $line]+1 end]
    set index ""
    if {[llength $cells] > 1 && ![regexp {(\[\d+\])\$[^$]*$} $cell -> index]} {
      error "no bit index for register $cell of $name"
    }
    set new "$name$index\$[lindex [split $cell \$] end]"
    if {$new ne $cell} {
      yosys rename $cell $new
      incr renamed
    }
  }
}
yosys cd ..
puts "Renamed $renamed crossing and synchronizer registers"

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

# Map with one round of structural choices
# The platform's speed script repeats AIG rewriting and left carry chains of MAJ
# cells in the adders (eight 36-bit adders at 620 ps in ABC's own estimate). One
# mapping pass over choices kept the lookahead (366 ps) for 30% more adder area.
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(ABC_SCRIPT_FILE) {*}$liberty {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Swap registers to scan flops
# DFFHQNx1 and SDFHx1 have the same inverted output. SE and SI are tied low through
# one shared tie cell, so that the netlist simulates with no floating input. SE goes
# to scan_en before placement, and SI is taken by chain stitching.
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
