# Timing ECO on the routed block
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the parasitics
# Sign-off's extraction is used where it exists, so that the ECO repairs what
# sign-off saw, and otherwise the final report's. Extraction is never run in this
# session, because it drops the router's patches and the untouched nets then
# fail the router's connectivity check. Sign-off names its corners after the
# libraries.
set signoff_corners {slow SS typical TT fast FF}
set spef_dir $::env(ECO_SPEF_DIR)
foreach corner $::env(CORNERS) {
  if {![file exists $spef_dir/[dict get $signoff_corners $corner].spef]} {
    set spef_dir ""
  }
}
foreach corner $::env(CORNERS) {
  if {$spef_dir ne ""} {
    set spef $spef_dir/[dict get $signoff_corners $corner].spef
  } else {
    set spef $::env(RESULTS_DIR)/6_eco_base.spef
  }
  puts "ECO: reading $spef for $corner"
  read_spef -corner $corner $spef
}

# Report the starting point
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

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

# Repair setup and hold
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper -max_buffer_percent 2

# Mend the last hold endpoints by hand
# repair_timing can leave a few endpoints in each round. A delay cell right at
# each pin mends them where the pin has setup slack to give.
set hold_cell [get_name [lindex [get_lib_cells $::env(ECO_HOLD_CELL)] 0]]
set mended 0
set paths [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
  -group_path_count 200 -endpoint_path_count 1]
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin slack_max] < $::env(ECO_SETUP_RESERVE)} {
    continue
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $pin \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  incr mended
}
puts "ECO: $mended hold endpoints mended with $hold_cell"

# Legalize only the new and resized cells
# Every other cell is locked around the placer and freed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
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
puts "ECO: $touched_cells cells new, resized or moved, [dict size $touched_nets] nets to reroute"

# Reroute only the touched nets
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Refill and reconnect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
