# Clock tree slew check
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set mode $::env(CLOCK_SLEW_MODE)
puts "Clock slew: $mode mode at the $corner corner, [file tail $::env(CLOCK_SLEW_ODB)]"
read_db $::env(CLOCK_SLEW_ODB)

# Extract the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/clock_slew_${corner}_$mode.spef
write_spef $spef
read_spef $spef
puts "Clock slew: parasitics extracted"

# Read the mode constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

# Find the limit
# A set_max_transition on clock paths binds every pin of the tree at every
# corner. Without one, the sign-off limit binds the clock pins of registers and
# macros at the typical corner only, and the other corners are reported.
set limit ""
set sdc [open $::env(CLOCK_SLEW_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    foreach word [regexp -all -inline {\S+} $line] {
      if {[string is double -strict $word]} {
        set limit $word
        break
      }
    }
  }
}
close $sdc
if {$limit ne ""} {
  set judged {sink tree}
  puts "Clock slew: limit $limit ps from the SDC, at every pin of the tree"
} elseif {$corner eq "typical"} {
  set limit $::env(CLOCK_SLEW_TYPICAL_PS)
  set judged {sink}
  puts "Clock slew: limit $limit ps at typical, at register and macro clock pins"
} else {
  set judged {}
  puts "Clock slew: no limit at $corner, report only"
}

# Walk every clock tree from its sources
# A load whose cell passes a clock on is part of the tree, and its outputs are
# followed. A load whose cell passes none is a clock pin of a register or macro.
set seen {}
set pins {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net eq "" || $net eq "NULL"} {
      set net [get_nets -quiet [get_full_name $source]]
    }
    if {$net ne "" && $net ne "NULL"} {
      lappend pending $net
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![sta::is_clock $load]} {
      continue
    }
    set clock_outputs {}
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend clock_outputs $output
      }
    }
    if {[llength $clock_outputs]} {
      dict set pins [get_full_name $load] [list tree $load]
      foreach output $clock_outputs {
        dict set pins [get_full_name $output] [list tree $output]
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "" && $output_net ne "NULL"} {
          lappend pending $output_net
        }
      }
    } elseif {[get_property $load is_register_clock]} {
      dict set pins [get_full_name $load] [list sink $load]
    } else {
      dict set pins [get_full_name $load] [list other $load]
    }
  }
}

# Measure every pin
set rows {}
set counts {tree 0 sink 0 other 0}
set worst {tree 0 sink 0 other 0}
set over 0
dict for {name entry} $pins {
  lassign $entry kind pin
  set slew [get_property $pin slew_max]
  dict incr counts $kind
  if {$slew > [dict get $worst $kind]} {
    dict set worst $kind $slew
  }
  set verdict ""
  if {$kind in $judged && $slew > $limit} {
    set verdict OVER
    incr over
  }
  lappend rows [list $slew $kind $name $verdict]
}
set report $::env(REPORTS_DIR)/clock_slew_${corner}_$mode.rpt
set out [open $report w]
puts $out [format "%-10s %-6s %s" "slew (ps)" kind pin]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew kind name verdict
  puts $out [format "%10.1f %-6s %s %s" $slew $kind $name $verdict]
}
close $out

# Report the result
foreach kind {tree sink other} {
  puts [format "Clock slew: %6d %-5s pins, worst %6.1f ps" [dict get $counts $kind] $kind [dict get $worst $kind]]
}
puts "Clock slew: every pin in $report"
if {[dict size $pins] == 0} {
  puts "FAIL clock slew $mode $corner: no clock tree pin found"
  exit 1
}
if {$over} {
  puts "FAIL clock slew $mode $corner: $over pins over $limit ps"
  exit 1
}
if {[llength $judged]} {
  puts "PASS clock slew $mode $corner: every judged pin within $limit ps"
} else {
  puts "PASS clock slew $mode $corner: reported, no limit at this corner"
}
