# Faulty copies for the check scripts

source [file join [file dirname [info script]] ../../../flow/scripts/refresh_wires.tcl]

read_db $::env(ECO_BREAK_IN)
set block [ord::get_db_block]
set mode $::env(ECO_BREAK_MODE)
set route_names [read_net_names $::env(ECO_NETS)]

# Return the operations with the middle wire segment left out
proc drop_segment {operations} {
  set starts {}
  for {set index 0} {$index < [llength $operations]} {incr index} {
    set operation [lindex $operations $index]
    set next [lindex $operations [expr {$index + 1}]]
    set after [lindex $operations [expr {$index + 2}]]
    if {[lindex $operation 0] eq "path" && [lindex $next 0] eq "point" && [lindex $after 0] eq "point"} {
      lappend starts $index
    }
  }
  set start [lindex $starts [expr {[llength $starts] / 2}]]
  set end [expr {$start + 1}]
  while {$end < [llength $operations] && [lindex $operations $end 0] ni {path junction short vwire}} {
    incr end
  }
  log_step "dropped [lrange $operations $start [expr {$end - 1}]]"
  return [lreplace $operations $start [expr {$end - 1}]]
}

# Move a cell one site to the east. ODB refuses to move a FIRM cell, so its status
# is lifted for the move and given back.
proc move_cell {inst} {
  set block [ord::get_db_block]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setPlacementStatus $status
  log_step "moved [$inst getName] ($status) from $x $y to [$inst getLocation]"
}

proc rebuild {net operations} {
  odb::dbWire_destroy [$net getWire]
  build_wire $net $operations
}

switch $mode {
  drop_route_segment {
    set net [$block findNet [lindex $route_names 0]]
    log_step "net [$net getName]"
    rebuild $net [drop_segment [wire_operations [$net getWire]]]
  }
  drop_held_segment {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $route_names
          && [llength [wire_operations [$net getWire]]] > 20} {
        break
      }
    }
    log_step "net [$net getName]"
    rebuild $net [drop_segment [wire_operations [$net getWire]]]
  }
  move_instance {
    # One of the ECO's gates, one site to the east: its pins leave their wires
    move_cell [$block findInst $::env(ECO_BREAK_INST)]
  }
  move_held_instance {
    # The first cell of release 1.0 that has no pin on the ECO's nets, one site to
    # the east: only the comparison with release 1.0 can see it
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED FIRM}} {
        continue
      }
      set on_route 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $route_names} {
          set on_route 1
        }
      }
      if {!$on_route && ![string match eco_* [$inst getName]]} {
        break
      }
    }
    move_cell $inst
  }
  widen_route_via {
    # Add an M2 patch around the first via of a routed net that has M2 as its bottom
    # or top layer. In the wire's operations a via follows the point where it stands.
    set net [$block findNet [lindex $route_names 0]]
    set operations [wire_operations [$net getWire]]
    set tech [ord::get_db_tech]
    set index -1
    for {set step 0} {$step + 1 < [llength $operations]} {incr step} {
      set next [lindex $operations [expr {$step + 1}]]
      if {[lindex $operations $step 0] ne "point" || [lindex $next 0] ni {techvia via}} {
        continue
      }
      if {[lindex $next 0] eq "techvia"} {
        set via [$tech findVia [lindex $next 1]]
      } else {
        set via [$block findVia [lindex $next 1]]
      }
      if {"M2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        set index $step
        break
      }
    }
    if {$index < 0} {
      error "no M2 via on [$net getName]"
    }
    set point [lindex $operations $index]
    set patch [list [list path M2 ROUTED {}] $point [list rect -40 -40 40 40]]
    rebuild $net [concat $operations $patch]
    log_step "net [$net getName]: M2 patch of 80 x 80 nm at [lrange $point 1 2]"
  }
  default {
    error "unknown mode $mode"
  }
}

write_db $::env(ECO_BREAK_OUT)
log_step "wrote $::env(ECO_BREAK_OUT)"
