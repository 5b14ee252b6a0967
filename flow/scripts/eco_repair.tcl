# Timing and electrical ECO on the routed block
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the parasitics
# The resizer's repair commands are not used in this session. With the extracted
# parasitics alone they built nets from the global router's reading of the
# detailed wires, which missed pins on some nets (RSZ-0074) or crashed in its
# database callback, and placement estimates under the extracted parasitics are
# refused (EST-0104). Cells are swapped and delay cells inserted by the timer's
# own commands instead, which keep the extracted parasitics of every routed net.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_base.spef
}
set hold_target [expr {$::env(ECO_HOLD_TARGET_PS) * 1.0}]
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "1"}]

proc eco_report {title} {
  puts "ECO: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 2
}
eco_report "before repair"

# Read the survey lists
# The survey (eco_survey.tcl) times every sign-off mode at every corner. A hold
# point's need is the most that any mode and corner lacks against the target.
set hold_need {}
set slew_drivers {}
set clock_drivers {}
foreach survey $::env(ECO_SURVEYS) {
  set file $::env(RESULTS_DIR)/eco_survey_[string map {- _} $survey].txt
  if {![file exists $file]} {
    error "ECO: survey list $file is missing"
  }
  set handle [open $file]
  set counts {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set kind [lindex $line 0]
    dict incr counts $kind
    switch -- $kind {
      hold {
        lassign $line - pin slack
        set need [expr {$hold_target - $slack}]
        if {![dict exists $hold_need $pin] || [dict get $hold_need $pin] < $need} {
          dict set hold_need $pin $need
        }
      }
      setup {}
      slew {
        lassign $line - pin slew limit driver
        if {$driver ne "-"} {
          dict set slew_drivers $driver 1
        }
      }
      clock {
        lassign $line - pin slew driver
        if {$driver ne "-"} {
          dict set clock_drivers $driver 1
        }
      }
      default {
        error "ECO: unparsed line in $file: $line"
      }
    }
  }
  close $handle
  puts "ECO: survey $survey: $counts"
}
puts "ECO: [dict size $hold_need] hold points, [dict size $slew_drivers] slew drivers,\
  [dict size $clock_drivers] clock drivers from the survey"

# Record every cell and connection
proc connections {block} {
  set map {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set map [$net getName] [lsort $pins]
  }
  return $map
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [connections $block]

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Stronger drivers
# The next larger drive of the same function and threshold voltage, by the kit's
# cell names (FUNCTIONx<drive>[f]_ASAP7_75t_<Vt>), outside the flow's dont-use list
# unless the cell itself is on it: clock gates are barred from the flow's resizer
# so that it leaves them alone, and are sized here on purpose.
set lib_cell_names [lsort -unique [lmap cell [get_lib_cells *] {get_name $cell}]]
proc drive_of {name} {
  if {![regexp {^(.+?)x(p?)(\d+)f?_ASAP7_75t_(\w+)$} $name -> base point digits vt]} {
    return ""
  }
  if {$point eq "p"} {
    set drive [expr {"0.$digits" + 0.0}]
  } else {
    set drive [expr {$digits + 0.0}]
  }
  return [list $base $vt $drive]
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc upsize {inst_name} {
  # The survey gives the timer's names, which the database escapes: look them up
  # in the timer.
  set sta_inst [get_cells -quiet $inst_name]
  if {[llength $sta_inst] != 1} {
    error "ECO: no instance $inst_name"
  }
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [[$inst getMaster] getName]
  set key [drive_of $master]
  if {$key eq ""} {
    puts "ECO: $inst_name ($master) has no drive in its name, left as it is"
    return 0
  }
  lassign $key base vt drive
  set best ""
  set best_drive 1e9
  foreach name $::lib_cell_names {
    set other [drive_of $name]
    if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 1] ne $vt || ([dont_use $name] && ![dont_use $master])} {
      continue
    }
    set other_drive [lindex $other 2]
    if {$other_drive > $drive && $other_drive < $best_drive} {
      set best $name
      set best_drive $other_drive
    }
  }
  if {$best eq ""} {
    puts "ECO: $inst_name ($master) is the strongest of its kind, left as it is"
    return 0
  }
  replace_cell $sta_inst $best
  puts "ECO: $inst_name $master -> $best"
  return 1
}

set upsized 0
dict for {driver -} $clock_drivers {
  incr upsized [upsize $driver]
}
puts "ECO: $upsized clock drivers upsized"
set upsized 0
dict for {driver -} $slew_drivers {
  incr upsized [upsize $driver]
}
puts "ECO: $upsized data drivers upsized"

# Speed up the setup paths
# In each round, every combinational cell on the worst path to each endpoint under
# the setup target goes one threshold voltage faster (R to L, L to SL), which keeps its
# footprint, pins and wires. Cells whose output has less than ECO_SWAP_HOLD_PS of
# hold slack are left. The paths are all read before the first swap, because a
# swap leaves the timer's extracted parasitics on the cell's nets unusable (the
# worst slack read -0.8 to -5.6 ns after single swaps), so the parasitics are
# read again after each round of swaps.
proc faster_vt {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq "" || "$stem$next" ni $::lib_cell_names} {
    return ""
  }
  return $stem$next
}
proc slack_ps {pin kind} {
  set slack [get_property $pin $kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}
set setup_target [expr {$::env(ECO_SETUP_TARGET_PS) * 1.0}]
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set path_cells {}
  set failing 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target \
                  -group_path_count 500 -endpoint_path_count 1] {
    incr failing
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [sta::pin_direction $pin] eq "output" && ![sta::is_clock $pin]} {
        dict set path_cells [get_full_name $inst] 1
      }
    }
  }
  set swaps {}
  dict for {cell_name -} $path_cells {
    set cell [get_cells $cell_name]
    set clocked 0
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set clocked 1
      }
    }
    set master [get_property $cell ref_name]
    set faster [faster_vt $master]
    if {$clocked || $faster eq "" || ([dont_use $faster] && ![dont_use $master])} {
      continue
    }
    set hold 1e6
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set hold [expr {min($hold, [slack_ps $output slack_min])}]
    }
    if {$hold < $::env(ECO_SWAP_HOLD_PS)} {
      continue
    }
    lappend swaps [list $cell $master $faster]
  }
  foreach swap $swaps {
    lassign $swap cell master faster
    replace_cell $cell $faster
    puts "ECO: [get_full_name $cell] $master -> $faster"
  }
  puts "ECO: setup round $round, $failing endpoints under $setup_target ps,\
    [dict size $path_cells] cells on their worst paths, [llength $swaps] swapped"
  incr swapped [llength $swaps]

  # Read the parasitics again
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_base.spef
  }
  report_worst_slack -max
  if {![llength $swaps]} {
    break
  }
}
puts "ECO: $swapped cells swapped to a faster threshold voltage"
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
eco_report "after the setup swaps"

# Mend the hold points with delay cells at their pins
# Survey points in every mode and corner, and the flow's own points here, each get delay cells right at the pin until the pin's hold slack
# here has risen by what the survey lacked. The rise is read at the fast corner,
# where a delay cell is quickest, so slower corners gain more. A pin whose setup
# slack here is below ECO_SETUP_RESERVE is left and reported.
# A path end's slack method gives seconds. Path ends are read out before any
# other timing query, which would free them.
set hold_cell [get_name [lindex [get_lib_cells $::env(ECO_HOLD_CELL)] 0]]
set flow_points {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend flow_points [list [get_full_name [[$path vertex] pin]] [expr {$hold_target - [$path slack] * 1e12}]]
}
foreach point $flow_points {
  lassign $point pin need
  if {![dict exists $hold_need $pin] || [dict get $hold_need $pin] < $need} {
    dict set hold_need $pin $need
  }
}
proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}
proc min_slack {pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}
set mended 0
set cells 0
set left {}
dict for {name need} $hold_need {
  if {$need <= 0} {
    continue
  }
  set pin [pin_object $name]
  if {$pin eq ""} {
    error "ECO: survey point $name is not in the design"
  }
  set setup [get_property $pin slack_max]
  if {$setup eq "INF" || $setup eq ""} {
    set setup 1e6
  }
  set start [min_slack $pin]
  set gained 0.0
  set added 0
  while {$gained < $need && $added < 4 && $setup - $gained > $::env(ECO_SETUP_RESERVE)} {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets [[[$::block findBTerm $name] getNet] getName]]
      insert_buffer -buffer_cell $hold_cell -net $net \
        -buffer_name eco_hold_$cells -net_name eco_hold_net_$cells
    } else {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -buffer_name eco_hold_$cells -net_name eco_hold_net_$cells
    }
    incr cells
    incr added
    set gained [expr {[min_slack $pin] - $start}]
  }
  if {$gained < $need} {
    lappend left [format "%s needs %.1f ps, gained %.1f ps with %d cells, setup slack %.1f ps" \
      $name $need $gained $added $setup]
  } else {
    incr mended
  }
}
puts "ECO: $mended hold points mended with $cells cells of $hold_cell"
foreach line $left {
  puts "ECO: hold point left: $line"
}
eco_report "after the hold cells"
if {$dry} {
  puts "ECO: dry run, nothing written"
  exit 0
}

# A swap to another threshold voltage in place keeps the footprint, pins and
# wires, so its nets stay routed.
proc same_footprint {before now} {
  set stem {^(.+_ASAP7_75t_)(R|L|SL)$}
  if {[lrange $before 1 end] ne [lrange $now 1 end]} {
    return 0
  }
  if {![regexp $stem [lindex $before 0] -> old] || ![regexp $stem [lindex $now 0] -> new]} {
    return 0
  }
  return [expr {$old eq $new}]
}

# Legalize only the new and resized cells
# Every other cell, those swapped in place included, is locked around the placer
# and freed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $now 0] && ![same_footprint $before $now]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the touched nets
# A net is touched when its pins changed, or when one of its cells was resized
# or moved.
set touched_nets {}
dict for {name pins} [connections $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched_nets $name [$block findNet $name]
  }
}
set touched_cells 0
set swapped_in_place 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  if {[dict exists $cells_before $name] && [same_footprint [dict get $cells_before $name] $now]} {
    incr swapped_in_place
    continue
  }
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "ECO: $swapped_in_place cells swapped in place, $touched_cells cells new, resized or moved,\
  [dict size $touched_nets] nets to reroute"

# Reroute only the touched nets
# Global routing skips every net that still has its wires, so it routes exactly the
# touched nets.
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Route in detail with the flow's route settings
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args -verbose 1
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# Refill and reconnect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
