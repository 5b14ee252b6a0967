# Timing and electrical ECO on the routed block
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the parasitics
# Every change here is a swap to another threshold voltage of the same cell, which
# keeps its footprint, pins and wires, so the layout needs no new routing. Detailed
# routing of this block on its routed database peaked over 47 GB and was killed
# (run eco_l2), and the resizer's repair commands could not run on it (RSZ-0074,
# EST-0104).
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_base.spef
  }
}
read_parasitics

proc eco_report {title} {
  puts "ECO: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 2
}
eco_report "before the swaps"

# Read the survey lists
# The survey (eco_survey.tcl) times every sign-off mode at every corner. A hold
# point's need is the most that any mode and corner lacks against the target.
set hold_target [expr {$::env(ECO_HOLD_TARGET_PS) * 1.0}]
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

# Add the flow's own hold points
# A path end's slack method gives seconds. Path ends are read out before any other
# timing query, which would free them.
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
puts "ECO: [dict size $hold_need] hold points, [dict size $slew_drivers] slew drivers,\
  [dict size $clock_drivers] clock drivers"

# Threshold voltage steps
# ASAP7 names each cell FUNCTION_ASAP7_75t_<Vt>, with R, L and SL in order of
# speed. Cells on the flow's dont-use list are taken only to replace their own
# kind: clock gates and scan registers are barred from the flow's resizer, not
# from a swap.
set lib_cell_names [lsort -unique [lmap cell [get_lib_cells *] {get_name $cell}]]
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc vt_step {master direction} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  if {$direction eq "faster"} {
    set next [dict get {R L L SL SL ""} $vt]
  } else {
    set next [dict get {SL L L R R ""} $vt]
  }
  if {$next eq "" || "$stem$next" ni $::lib_cell_names || ([dont_use $stem$next] && ![dont_use $master])} {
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
proc output_slack {cell kind} {
  set worst 1e6
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [slack_ps $output $kind])}]
  }
  return $worst
}
proc is_register {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}
proc on_clock {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Swap a list of cells
# A swap leaves the timer's extracted parasitics on the cell's nets unusable (the
# worst slack read -0.8 to -5.6 ns after single swaps), so every cell of a round is
# chosen first and the parasitics are read again after the round.
proc swap_cells {swaps} {
  foreach swap $swaps {
    lassign $swap cell master other
    replace_cell $cell $other
    puts "ECO: [get_full_name $cell] $master -> $other"
  }
  read_parasitics
}

# Speed up the drivers of slow clock pins and slow data pins
# The clock gates over the clock slew target and the drivers of the pins over
# their slew limit go to the fastest threshold voltage.
set swaps {}
foreach driver [concat [dict keys $clock_drivers] [dict keys $slew_drivers]] {
  set cell [get_cells -quiet $driver]
  if {[llength $cell] != 1} {
    error "ECO: no instance $driver"
  }
  set master [get_property $cell ref_name]
  set fastest $master
  while {[set next [vt_step $fastest faster]] ne ""} {
    set fastest $next
  }
  if {$fastest ne $master} {
    lappend swaps [list $cell $master $fastest]
  }
}
swap_cells $swaps
puts "ECO: [llength $swaps] slow drivers swapped"

# Speed up the setup paths
# In each round, every combinational cell on the worst path to each endpoint under
# the setup target goes one threshold voltage faster, unless its output has less
# than ECO_SWAP_HOLD_PS of hold slack.
set setup_target [expr {$::env(ECO_SETUP_TARGET_PS) * 1.0}]
for {set round 1} {$round <= 3} {incr round} {
  set path_cells {}
  set failing 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target \
                  -group_path_count 500 -endpoint_path_count 1] {
    incr failing
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" && ![sta::is_clock $pin]} {
        dict set path_cells [get_full_name $inst] 1
      }
    }
  }
  set swaps {}
  dict for {name -} $path_cells {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set faster [vt_step $master faster]
    if {$faster eq "" || [is_register $cell] || [on_clock $cell] ||
        [output_slack $cell slack_min] < $::env(ECO_SWAP_HOLD_PS)} {
      continue
    }
    lappend swaps [list $cell $master $faster]
  }
  swap_cells $swaps
  puts "ECO: setup round $round, $failing endpoints under $setup_target ps,\
    [dict size $path_cells] cells on their worst paths, [llength $swaps] swapped"
  report_worst_slack -max
  if {![llength $swaps]} {
    break
  }
}
eco_report "after the setup swaps"

# Slow down the hold paths
# In each round, every cell on the shortest path to each hold point that still
# lacks slack, its launching register included, goes one threshold voltage slower,
# unless its output has less than ECO_SETUP_RESERVE of setup slack. Survey points
# of other modes are followed by the gain at the same pin here, which is the delay
# added to their path.
proc min_slack {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set worst 1e6
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}
# The hold points that still lack their need, and the cells that drive a data pin
# on the shortest path to each, as {count {cell 1 ...}}
proc short_path_cells {hold_need start_slack} {
  set path_cells {}
  set short 0
  dict for {name need} $hold_need {
    if {[min_slack $name] - [dict get $start_slack $name] >= $need} {
      continue
    }
    incr short
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
      foreach path_pin [[$path path] pins] {
        set inst [$path_pin instance]
        if {$inst ne "NULL" && ![$path_pin is_top_level_port] && [sta::pin_direction $path_pin] eq "output" &&
            ![sta::is_clock $path_pin]} {
          dict set path_cells [get_full_name $inst] 1
        }
      }
    }
  }
  return [list $short $path_cells]
}
set start_slack {}
dict for {name need} $hold_need {
  dict set start_slack $name [min_slack $name]
}
for {set round 1} {$round <= 3} {incr round} {
  lassign [short_path_cells $hold_need $start_slack] short path_cells
  set swaps {}
  dict for {name -} $path_cells {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set slower [vt_step $master slower]
    if {$slower eq "" || [on_clock $cell] || [output_slack $cell slack_max] < $::env(ECO_SETUP_RESERVE)} {
      continue
    }
    lappend swaps [list $cell $master $slower]
  }
  swap_cells $swaps
  puts "ECO: hold round $round, $short points short, [dict size $path_cells] cells on their\
    shortest paths, [llength $swaps] swapped"
  if {![llength $swaps]} {
    break
  }
}

# Delay cells of the same footprint
# Where threshold voltages leave a hold point short, a BUFx2 on its shortest path
# becomes a hold buffer that keeps the routed wires: HB2xp67, which has BUFx2's
# footprint, or HB1xp67, which is 0.054 um narrower and gets a FILLERxp5 beside it.
# A swap is taken only where every via that the router put on the cell's pins
# lands on the same pin of the new cell with at least three quarters of the cut
# area that it had on the old one, its M1 pad overlaps one rectangle of that pin
# by at least the M1 width across (the router's rule for metal of one net that
# overlaps too little), and it keeps at least the M1 spacing that it had to every
# other shape of the new cell. Where a lone pin-access via misses only this, it
# may move along its M2 wire by the least shift up to 9 nm that puts its pad on
# the pin over its whole width, if its pads keep their spacing to other nets'
# wires (run eco_l3 swapped 22 buffers whose pads overlapped the new pin by
# 14 x 11 nm, and the router's check marked all 22). A moved pad that stands
# nearer than the M1 spacing to another rectangle of the same pin gets an M1 fill
# in the gap (run eco_l4 left a 14 nm notch there). Cells with M1 wires of their
# own, and narrower cells mirrored in x (whose corner would move), are left.
# Delays at FF and 11.5 fF (Liberty): BUFx2 28 ps, HB2xp67 64 ps, HB1xp67 53 ps.
source [file join [file dirname [info script]] eco_delay_cells.tcl]
set delay_count 0
set filler_count 0
set via_moves 0
set fill_count 0
for {set round 1} {$round <= 2} {incr round} {
  lassign [short_path_cells $hold_need $start_slack] short path_cells
  set swaps {}
  dict for {name -} $path_cells {
    set cell [get_cells $name]
    if {[on_clock $cell] || [output_slack $cell slack_max] < $::env(ECO_SETUP_RESERVE)} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set choice [delay_swap $inst]
    if {$choice ne ""} {
      lappend swaps [list $cell $inst {*}$choice]
    }
  }
  set moves [concat {*}[lmap swap $swaps {lindex $swap 4}]]
  set blocked {}
  foreach item [moves_blocked $moves] {
    lassign $item move reason
    dict set blocked [lrange $move 0 2] $reason
  }
  set kept {}
  foreach swap $swaps {
    set reason ""
    foreach move [lindex $swap 4] {
      if {[dict exists $blocked [lrange $move 0 2]]} {
        set reason [dict get $blocked [lrange $move 0 2]]
      }
    }
    if {$reason ne ""} {
      puts "ECO: [get_full_name [lindex $swap 0]] left: a via to move would have $reason"
    } else {
      lappend kept $swap
    }
  }
  set swaps $kept
  foreach swap $swaps {
    lassign $swap cell inst master filler moves
    set old [[$inst getMaster] getName]
    set origin [$inst getOrigin]
    set location [$inst getLocation]
    replace_cell $cell [$master getName]
    $inst setOrigin {*}$origin
    if {$filler ne ""} {
      set fill [odb::dbInst_create $block $filler eco_fill_[$inst getName]]
      $fill setOrient [$inst getOrient]
      $fill setLocation [expr {[lindex $location 0] + [$master getWidth]}] [lindex $location 1]
      $fill setPlacementStatus FIRM
      incr filler_count
    }
    if {[$inst getLocation] ne $location} {
      error "ECO: [$inst getName] moved from $location to [$inst getLocation]"
    }
    puts "ECO: [$inst getName] $old -> [$master getName][expr {$filler ne "" ? " with [$filler getName]" : ""}]"
    incr delay_count
    set by_net {}
    foreach move $moves {
      dict lappend by_net [lindex $move 0] $move
    }
    dict for {net net_moves} $by_net {
      move_vias $net $net_moves
      foreach move $net_moves {
        lassign $move - x y - dx - fills
        puts [format "ECO: via of %s at %.3f %.3f um moved by %d nm, %d notch fills %s" [$net getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {round($dx * 1000.0 / $dbu)}] \
          [llength $fills] $fills]
        incr via_moves
        incr fill_count [llength $fills]
      }
    }
  }
  read_parasitics
  puts "ECO: delay round $round, $short points short, [dict size $path_cells] cells on their\
    shortest paths, [llength $swaps] swapped to hold buffers"
  if {![llength $swaps]} {
    break
  }
}
global_connect
puts "ECO: $delay_count hold buffers of the same wires, $filler_count fillers, $via_moves vias moved,\
  $fill_count notch fills"

# Report the hold points left short
set left 0
dict for {name need} $hold_need {
  set gained [expr {[min_slack $name] - [dict get $start_slack $name]}]
  if {$gained < $need} {
    puts [format "ECO: hold point left: %s needs %.1f ps, gained %.1f ps" $name $need $gained]
    incr left
  }
}
puts "ECO: [dict size $hold_need] hold points, $left left short"
eco_report "after the hold swaps"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
