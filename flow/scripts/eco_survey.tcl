# Survey of the routed base layout for the ECO, in one mode at one corner
# The ECO session times the flow's constraints at the slow and fast corners. The
# sign-off modes and the typical corner are each timed here in a session of their
# own, on the extracted parasitics, and every point that the ECO must mend is
# written to a list:
#   hold   <pin> <slack ps> <setup slack ps>   hold below ECO_HOLD_TARGET_PS
#   setup  <pin> <slack ps>                    setup below zero
#   slew   <pin> <slew ps> <limit ps> <driver> data pins over their limit
#   clock  <pin> <slew ps> <driver>            register clock pins over
#                                              ECO_CLOCK_SLEW_TARGET_PS (typical only)
source $::env(SCRIPTS_DIR)/util.tcl
set corner [lindex $::env(CORNERS) 0]
set mode $::env(ECO_SURVEY_MODE)

# Read the corner's Liberty files
# OpenSTA honours the condition on the clock gates' CLK to GCLK arcs, so with
# scan_en held at 1 (shift mode) no edge passes the gate and the registers behind
# it go untimed. Sign-off times them. The run-time copies of the register
# libraries read here drop that condition, so that the survey times them too.
define_corners $corner
set patched 0
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    if {[file extension $lib] eq ".gz"} {
      set text [exec zcat $lib]
    } else {
      set handle [open $lib]
      set text [read $handle]
      close $handle
    }
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
    set lib $::env(OBJECTS_DIR)/eco_survey_${mode}_[file rootname [file tail [file rootname $lib]]].lib
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
    incr patched $count
  }
  read_liberty -corner $corner $lib
}
if {$patched == 0} {
  error "ECO survey: no clock gate condition found in the register libraries"
}
puts "ECO survey: $patched clock gate arc conditions dropped"
read_db $::env(RESULTS_DIR)/6_eco_base.odb
read_spef $::env(RESULTS_DIR)/6_eco_base.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SURVEY_SDC)
set_propagated_clock [all_clocks]

set hold_target [expr {$::env(ECO_HOLD_TARGET_PS) * 1.0}]
set clock_target [expr {$::env(ECO_CLOCK_SLEW_TARGET_PS) * 1.0}]
set out_file $::env(RESULTS_DIR)/eco_survey_${mode}_$corner.txt
set out [open $out_file w]
puts $out "# ECO survey of 6_eco_base.odb: mode $mode, corner $corner"

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return -
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return -
}

# Times are in ps, the unit of the Liberty files and the SDC; a path end's own
# slack method gives seconds.

# Hold, with the setup slack that each endpoint has to give
# The path ends are read out before any other timing query, which would free them.
set counts {hold 0 setup 0 slew 0 clock 0}
set hold_points {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend hold_points [list [[$path vertex] pin] [expr {[$path slack] * 1e12}]]
}
foreach point $hold_points {
  lassign $point pin slack
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup eq "INF"} {
    set setup 1e6
  }
  puts $out [format "hold %s %.2f %.2f" [get_full_name $pin] $slack $setup]
  dict incr counts hold
}

# Setup
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  puts $out [format "setup %s %.2f" [get_full_name [[$path vertex] pin]] [expr {[$path slack] * 1e12}]]
  dict incr counts setup
}

# Data slew over its limit
report_check_types -max_slew -violators > $::env(OBJECTS_DIR)/eco_survey_slew_${mode}_$corner.rpt
set rpt [open $::env(OBJECTS_DIR)/eco_survey_slew_${mode}_$corner.rpt]
foreach line [split [read $rpt] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    puts $out [format "slew %s %.2f %.2f %s" $name $slew $limit [driver_of $pin]]
    dict incr counts slew
  }
}
close $rpt

# Clock slew at the register clock pins, judged at typical
if {$corner eq "typical"} {
  foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $clock_target} {
      puts $out [format "clock %s %.2f %s" [get_full_name $pin] $slew [driver_of $pin]]
      dict incr counts clock
    }
  }
}
close $out
puts "ECO survey $mode $corner: [dict get $counts hold] hold endpoints below $hold_target ps,\
  [dict get $counts setup] setup endpoints below 0, [dict get $counts slew] slew pins over,\
  [dict get $counts clock] clock pins over $clock_target ps"
report_worst_slack -max
report_worst_slack -min
puts "ECO survey: wrote $out_file"
