# PLL rail, bump pads and supply checks
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Remove the temporary obstructions over the PLL
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M7 M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# PLL rail
# Its own grid joins the PLL's M7 pins to an 8 um M9 strap per rail, VDDA over the
# west half and VSSA over the east half, and touches no core net. Offsets are to
# strap centers, and a macro grid starts with ground unless told otherwise. pdngen
# counts the offset against the strap widths, so the M9 pair sits at 0 to 8 um and
# 12 to 20 um of the PLL rather than centered on each half.
pdngen -reset
set_voltage_domain -name CORE -power VDDA -ground VSSA
define_pdn_grid -name pll_rail -macro -instances u_pll -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid pll_rail -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6 -starts_with POWER
add_pdn_stripe -grid pll_rail -layer M9 -width 8.0 -spacing 4.0 -pitch 24.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid pll_rail -layers {M7 M8}
add_pdn_connect -grid pll_rail -layers {M8 M9} -cut_pitch 0.114
pdngen

# Pad pins
# A block pin on M9 marks each supply source: 16 um pads at the crossings of the
# core M8 and M9 straps of one net, and an 8 um pad on each PLL rail strap.
proc add_pad {block net x y size} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M9]
  set half [ord::microns_to_dbu [expr {$size / 2.0}]]
  set name [format "%s_%d_%d" [$net getName] [expr {round([ord::dbu_to_microns $x])}] [expr {round([ord::dbu_to_microns $y])}]]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
}

set die [$block getDieArea]
set reach [ord::microns_to_dbu 8.0]
set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  set rows {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "M9" && [$shape getDX] < [$shape getDY]} {
        lappend columns [expr {([$shape xMin] + [$shape xMax]) / 2}]
      } elseif {$layer eq "M8" && [$shape getDY] < [$shape getDX]} {
        lappend rows [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
  foreach x [lsort -unique -integer $columns] {
    foreach y [lsort -unique -integer $rows] {
      if {$x - $reach < [$die xMin] || $y - $reach < [$die yMin] || $x + $reach > [$die xMax] || $y + $reach > [$die yMax]} {
        continue
      }
      add_pad $block $net $x $y 16.0
      incr pads
    }
  }
}

set pll [$block findInst u_pll]
set box [$pll getBBox]
set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
add_pad $block [$block findNet VDDA] [expr {[$box xMin] + [ord::microns_to_dbu 4.0]}] $center_y 8.0
add_pad $block [$block findNet VSSA] [expr {[$box xMin] + [ord::microns_to_dbu 16.0]}] $center_y 8.0
puts "Pads: $pads core bumps, 2 PLL pads"

# Check every supply pin
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] == "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 30 "[llength $floating] unconnected supply pins, first [lindex $floating 0]"
}

# Check each grid
# Only fixed instances are judged here. Tie cells from repair_tie_fanout stand off
# the rows until placement legalizes them, so their rail pins touch no followpin yet.
foreach net_name {VDD VSS VDDA VSSA} {
  check_power_grid -net $net_name -floorplanning
}
puts "Supplies: every supply pin connected, grids of VDD, VSS, VDDA and VSSA checked"
