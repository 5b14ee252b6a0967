# Hold buffers that keep the routed wires, for the ECO (eco_repair.tcl)
# delay_swap returns the hold buffer, and the filler beside it, that may take a
# BUFx2's place without new wires, or "" where none may.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::m1_spacing [expr {round(0.018 * $dbu)}]
set ::tech_db [ord::get_db]
proc master_m1 {master} {
  # M1 shapes of a master in its own coordinates: {pin x0 y0 x1 y1} ...
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M1"} {
          lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M1"} {
      lappend shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
proc to_local {inst x y} {
  lassign [$inst getOrigin] ox oy
  switch -- [$inst getOrient] {
    R0 {return [list [expr {$x - $ox}] [expr {$y - $oy}]]}
    MX {return [list [expr {$x - $ox}] [expr {$oy - $y}]]}
    MY {return [list [expr {$ox - $x}] [expr {$y - $oy}]]}
    R180 {return [list [expr {$ox - $x}] [expr {$oy - $y}]]}
  }
  return ""
}
proc local_box {inst cx cy box} {
  # a via's box, given around its centre, in the cell's coordinates
  lassign [to_local $inst [expr {$cx + [lindex $box 0]}] [expr {$cy + [lindex $box 1]}]] ax ay
  lassign [to_local $inst [expr {$cx + [lindex $box 2]}] [expr {$cy + [lindex $box 3]}]] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}
proc box_overlap {a b} {
  set w [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set h [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$w <= 0 || $h <= 0} {
    return 0
  }
  return [expr {$w * $h}]
}
proc box_distance {a b} {
  set dx [expr {max(0, max([lindex $a 0], [lindex $b 0]) - min([lindex $a 2], [lindex $b 2]))}]
  set dy [expr {max(0, max([lindex $a 1], [lindex $b 1]) - min([lindex $a 3], [lindex $b 3]))}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}
proc pin_vias {inst} {
  # Every M1 via of the nets on the cell's signal pins inside its outline, as
  # {pin {cut box} {M1 box}} in the cell's coordinates; "wire" if such a net has
  # an M1 wire there.
  set bbox [$inst getBBox]
  set vias {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {$layer eq "M1" && $last ne "" && [lindex $last 2] eq "M1"} {
          set seg [list [expr {min($x, [lindex $last 0])}] [expr {min($y, [lindex $last 1])}] \
                     [expr {max($x, [lindex $last 0])}] [expr {max($y, [lindex $last 1])}]]
          if {[box_overlap [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] \
                 [list [expr {[lindex $seg 0] - 1}] [expr {[lindex $seg 1] - 1}] [expr {[lindex $seg 2] + 1}] [expr {[lindex $seg 3] + 1}]]] > 0} {
            return wire
          }
        }
        set last [list $x $y $layer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        lassign [$decoder getPoint] x y
        if {[[$via getBottomLayer] getName] eq "M1" &&
            $x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
          set cut ""
          set m1 ""
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq "V1"} {
              set cut [local_box $inst $x $y $rect]
            } elseif {$layer eq "M1"} {
              set m1 [local_box $inst $x $y $rect]
            }
          }
          lappend vias [list [[$iterm getMTerm] getName] $cut $m1]
        }
        set last [list $x $y [[$via getTopLayer] getName]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        # a generated via on M1 is not judged
        return wire
      }
    }
  }
  return $vias
}
proc pins_fit {inst new_master} {
  set vias [pin_vias $inst]
  if {$vias eq "wire"} {
    return 0
  }
  set old_shapes [master_m1 [$inst getMaster]]
  set new_shapes [master_m1 $new_master]
  foreach via $vias {
    lassign $via pin cut m1
    foreach {shapes name} [list $old_shapes old $new_shapes new] {
      set landed($name) 0
      set clear($name) 1e9
      foreach shape $shapes {
        set rect [lrange $shape 1 4]
        if {[lindex $shape 0] eq $pin} {
          set landed($name) [expr {$landed($name) + [box_overlap $cut $rect]}]
        } else {
          set clear($name) [expr {min($clear($name), [box_distance $m1 $rect], [box_distance $cut $rect])}]
        }
      }
    }
    # At least three quarters of the cut area that lay on the pin still lies on the
    # same pin. The router's own M1 pad around the cut joins the rest to the pin's
    # metal, as it already does where the router put the cut half off a pin's bar.
    if {$landed(old) == 0 || $landed(new) < 0.75 * $landed(old)} {
      return 0
    }
    if {$clear(new) < min($::m1_spacing, $clear(old))} {
      return 0
    }
  }
  return 1
}
proc delay_swap {inst} {
  # the first hold buffer whose pins fit, as {master filler}, or ""
  set master [$inst getMaster]
  if {![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    return ""
  }
  set hb2 [$::tech_db findMaster HB2xp67_ASAP7_75t_R]
  if {[$hb2 getWidth] == [$master getWidth] && [pins_fit $inst $hb2]} {
    return [list $hb2 ""]
  }
  set hb1 [$::tech_db findMaster HB1xp67_ASAP7_75t_R]
  set filler [$::tech_db findMaster FILLERxp5_ASAP7_75t_R]
  if {[$inst getOrient] in {R0 MX} && [$hb1 getWidth] + [$filler getWidth] == [$master getWidth] &&
      [pins_fit $inst $hb1]} {
    return [list $hb1 $filler]
  }
  return ""
}
