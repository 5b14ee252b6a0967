# Hold buffers that keep the routed wires, for the ECO (eco_repair.tcl)
# delay_swap returns the hold buffer, and the filler beside it, that may take a
# BUFx2's place without new wires, or "" where none may.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::m1_spacing [expr {round(0.018 * $dbu)}]
set ::tech_db [ord::get_db]
set ::eco_scripts_dir [file dirname [file normalize [info script]]]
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
proc to_world {inst x y} {
  lassign [$inst getOrigin] ox oy
  switch -- [$inst getOrient] {
    R0 {return [list [expr {$ox + $x}] [expr {$oy + $y}]]}
    MX {return [list [expr {$ox + $x}] [expr {$oy - $y}]]}
    MY {return [list [expr {$ox - $x}] [expr {$oy + $y}]]}
    R180 {return [list [expr {$ox - $x}] [expr {$oy - $y}]]}
  }
  error "ECO: [$inst getName] has orientation [$inst getOrient], which is not handled here"
}
proc world_box {inst box} {
  lassign [to_world $inst [lindex $box 0] [lindex $box 1]] ax ay
  lassign [to_world $inst [lindex $box 2] [lindex $box 3]] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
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
# A routed wire as the list of its decoder's operations, each with its junction id:
# {PATH id layer type}, {JUNCTION id junction layer type}, {SHORT id junction layer
# type}, {POINT id x y}, {POINT_EXT id x y ext}, {TECH_VIA id via x y}, {RECT id dx1
# dy1 dx2 dy2}, {RULE id rule}, {ITERM id iterm}, {BTERM id bterm}. The decoder gives
# no patch rectangle in Tcl, so RECT reads its four values from the wire's data.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list PATH $id [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend ops [list JUNCTION $id [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      lappend ops [list SHORT $id [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list POINT $id {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list POINT_EXT $id {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list TECH_VIA $id [$decoder getTechVia] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list VIA $id [$decoder getVia] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend ops [list RECT $id {*}[lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend ops [list RULE $id [$decoder getRule]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend ops [list ITERM $id [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend ops [list BTERM $id [$decoder getBTerm]]
    } else {
      error "ECO: wire of [[$wire getNet] getName]: decoder operation $op is not known here"
    }
  }
  return $ops
}
# Write the operations into the wire again, each M1 path's point in `shifts`
# (a dict of junction id to x offset) moved along x
proc encode_ops {wire ops shifts {patches {}}} {
  # each of `patches` is a path of its own appended at the end, as the router
  # writes its patches: {layer x y dx1 dy1 dx2 dy2}
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  foreach op $ops {
    lassign $op kind id a b c d
    set new ""
    switch -- $kind {
      PATH {$encoder newPath $a $b}
      JUNCTION {$encoder newPath [dict get $ids $a] $c}
      SHORT {$encoder newPathShort [dict get $ids $a] $b $c}
      POINT {
        set new [$encoder addPoint [expr {$a + ([dict exists $shifts $id] ? [dict get $shifts $id] : 0)}] $b]
      }
      POINT_EXT {
        set new [$encoder addPoint [expr {$a + ([dict exists $shifts $id] ? [dict get $shifts $id] : 0)}] $b $c]
      }
      TECH_VIA {set new [$encoder addTechVia $a]}
      VIA {set new [$encoder addVia $a]}
      RECT {$encoder addRect $a $b $c $d}
      RULE {error "ECO: wire of [[$wire getNet] getName] has a non-default rule, which is not written here"}
      ITERM {$encoder addITerm $a}
      BTERM {$encoder addBTerm $a}
    }
    if {$new ne ""} {
      dict set ids $id $new
    }
  }
  foreach patch $patches {
    lassign $patch layer x y dx1 dy1 dx2 dy2
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $dx1 $dy1 $dx2 $dy2
  }
  $encoder end
}
# The operations as text without junction ids, a junction named by the place of
# the operation that it refers to
proc ops_text {ops} {
  set place {}
  set index 0
  foreach op $ops {
    dict set place [lindex $op 1] $index
    incr index
  }
  set text {}
  foreach op $ops {
    lassign $op kind id a b c d e
    switch -- $kind {
      PATH {lappend text "PATH [$a getName] $b"}
      JUNCTION {lappend text "JUNCTION [dict get $place $a] [$b getName] $c"}
      SHORT {lappend text "SHORT [dict get $place $a] [$b getName] $c"}
      TECH_VIA - VIA {lappend text "$kind [$a getName] $b $c"}
      ITERM - BTERM {lappend text "$kind [$a getId]"}
      RULE {lappend text "RULE $a"}
      default {lappend text [concat $kind [lrange $op 2 end]]}
    }
  }
  return $text
}
proc pin_vias {inst} {
  # Every M1 via of the nets on the cell's signal pins inside its outline, as
  # {pin {cut box} {M1 box} net x y movable point via} with boxes in the cell's
  # coordinates and x y the via's place; "wire" if such a net has an M1 wire there.
  # A via is movable where it is a tech via alone on an M1 path of one point (the
  # router's pin access), and `point` is then that point's junction id.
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
    set ops [wire_ops $wire]
    set ruled [expr {[lsearch -index 0 $ops RULE] >= 0}]
    set last ""
    set layer ""
    for {set i 0} {$i < [llength $ops]} {incr i} {
      set op [lindex $ops $i]
      set kind [lindex $op 0]
      if {$kind in {PATH JUNCTION SHORT}} {
        set last ""
        set layer [[lindex $op [expr {$kind eq "PATH" ? 2 : 3}]] getName]
      } elseif {$kind in {POINT POINT_EXT}} {
        lassign $op - - x y
        if {$layer eq "M1" && $last ne "" && [lindex $last 2] eq "M1"} {
          set seg [list [expr {min($x, [lindex $last 0])}] [expr {min($y, [lindex $last 1])}] \
                     [expr {max($x, [lindex $last 0])}] [expr {max($y, [lindex $last 1])}]]
          if {[box_overlap [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] \
                 [list [expr {[lindex $seg 0] - 1}] [expr {[lindex $seg 1] - 1}] [expr {[lindex $seg 2] + 1}] [expr {[lindex $seg 3] + 1}]]] > 0} {
            return wire
          }
        }
        set last [list $x $y $layer]
      } elseif {$kind eq "TECH_VIA"} {
        lassign $op - - via x y
        if {[[$via getBottomLayer] getName] eq "M1" &&
            $x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
          set cut ""
          set m1 ""
          foreach box [$via getBoxes] {
            set box_layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$box_layer eq "V1"} {
              set cut [local_box $inst $x $y $rect]
            } elseif {$box_layer eq "M1"} {
              set m1 [local_box $inst $x $y $rect]
            }
          }
          set start [path_start $ops $i]
          set next [lindex [lindex $ops [expr {$i + 1}]] 0]
          set movable [expr {!$ruled && [lindex [lindex $ops $start] 0] eq "PATH" && $i == $start + 2 &&
                             [[lindex [lindex $ops $start] 2] getName] eq "M1" &&
                             [lindex [lindex $ops [expr {$i - 1}]] 0] eq "POINT" &&
                             [lrange [lindex $ops [expr {$i - 1}]] 2 3] eq [list $x $y] &&
                             ($next eq "" || $next in {PATH JUNCTION SHORT})}]
          lappend vias [list [[$iterm getMTerm] getName] $cut $m1 $net $x $y $movable \
                          [lindex [lindex $ops [expr {$i - 1}]] 1] $via]
        }
        set layer [expr {[[$via getTopLayer] getName] eq $layer ? [[$via getBottomLayer] getName] : [[$via getTopLayer] getName]}]
        set last [list $x $y $layer]
      } elseif {$kind eq "VIA"} {
        # a generated via on M1 is not judged
        return wire
      }
    }
  }
  return $vias
}
proc path_start {ops i} {
  while {$i > 0 && [lindex [lindex $ops $i] 0] ni {PATH JUNCTION SHORT}} {
    incr i -1
  }
  return $i
}
proc overlap_diagonal {a b} {
  set w [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set h [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$w <= 0 || $h <= 0} {
    return 0
  }
  return [expr {sqrt($w * $w + $h * $h)}]
}
proc shift_box {box dx} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1]
}
# How a via's cut and pad sit on the cell's shapes: {landed diagonal full clear}.
# landed: cut area on the pin; diagonal: the largest overlap of the via's M1 pad
# with one rectangle of the pin, across (the router's rule for metal of one net
# that overlaps too little); full: 1 where that rectangle holds the pad's whole
# width in x; clear: distance of cut and pad to every shape of another pin.
proc via_on_cell {shapes pin cut m1} {
  set landed 0
  set diagonal 0
  set full 0
  set clear 1e9
  foreach shape $shapes {
    set rect [lrange $shape 1 4]
    if {[lindex $shape 0] eq $pin} {
      set landed [expr {$landed + [box_overlap $cut $rect]}]
      set diagonal [expr {max($diagonal, [overlap_diagonal $m1 $rect])}]
      if {[lindex $rect 0] <= [lindex $m1 0] && [lindex $rect 2] >= [lindex $m1 2] &&
          [overlap_diagonal $m1 $rect] >= $::m1_width} {
        set full 1
      }
    } else {
      set clear [expr {min($clear, [box_distance $m1 $rect], [box_distance $cut $rect])}]
    }
  }
  return [list $landed $diagonal $full $clear]
}
# M1 that fills a gap narrower than the M1 spacing between a moved via's pad and a
# rectangle of the same pin beside it, over the height (or width) that they share,
# as boxes in the cell's coordinates. A pad moved onto the Y bar of HB1xp67 stands
# 14 nm from the pin's vertical bar, a notch that the router's check marks (run
# signoff_eco_l4); the fill closes it, as the router's own patches close gaps.
proc notch_fills {shapes pin pad} {
  set fills {}
  lassign $pad px0 py0 px1 py1
  foreach shape $shapes {
    if {[lindex $shape 0] ne $pin} {
      continue
    }
    lassign [lrange $shape 1 4] rx0 ry0 rx1 ry1
    set share_y [list [expr {max($py0, $ry0)}] [expr {min($py1, $ry1)}]]
    set share_x [list [expr {max($px0, $rx0)}] [expr {min($px1, $rx1)}]]
    if {[lindex $share_y 1] > [lindex $share_y 0]} {
      if {$rx0 > $px1 && $rx0 - $px1 < $::m1_spacing} {
        lappend fills [list $px1 {*}[lindex $share_y 0] $rx0 [lindex $share_y 1]]
      } elseif {$px0 > $rx1 && $px0 - $rx1 < $::m1_spacing} {
        lappend fills [list $rx1 [lindex $share_y 0] $px0 [lindex $share_y 1]]
      }
    }
    if {[lindex $share_x 1] > [lindex $share_x 0]} {
      if {$ry0 > $py1 && $ry0 - $py1 < $::m1_spacing} {
        lappend fills [list [lindex $share_x 0] $py1 [lindex $share_x 1] $ry0]
      } elseif {$py0 > $ry1 && $py0 - $ry1 < $::m1_spacing} {
        lappend fills [list [lindex $share_x 0] $ry1 [lindex $share_x 1] $py0]
      }
    }
  }
  return $fills
}
set ::m1_width [[[ord::get_db_tech] findLayer M1] getWidth]
set ::via_shift_max [expr {round(0.009 * $dbu)}]
proc pins_fit {inst new_master} {
  # {1 moves} where the new master fits the routed vias, each of `moves` a via to
  # move along x as {net x y point dx via fills} in the block's coordinates, the
  # fills as M1 boxes relative to the moved via; {0 {}} where not
  set vias [pin_vias $inst]
  if {$vias eq "wire"} {
    return {0 {}}
  }
  set old_shapes [master_m1 [$inst getMaster]]
  set new_shapes [master_m1 $new_master]
  set moves {}
  foreach via $vias {
    lassign $via pin cut m1 net x y movable point tech_via
    lassign [via_on_cell $old_shapes $pin $cut $m1] landed_old - - clear_old
    if {$landed_old == 0} {
      return {0 {}}
    }
    # At least three quarters of the cut area that lay on the pin still lies on the
    # same pin, the pad overlaps one of the pin's rectangles by at least the M1
    # width across, and the via keeps at least the M1 spacing that it had to every
    # other shape of the new cell.
    lassign [via_on_cell $new_shapes $pin $cut $m1] landed diagonal - clear
    if {$landed >= 0.75 * $landed_old && $diagonal >= $::m1_width &&
        $clear >= min($::m1_spacing, $clear_old)} {
      continue
    }
    # Else the router's lone pin-access via may move along its M2 wire, by the
    # least shift up to 9 nm that puts its pad on one rectangle of the pin over the
    # pad's whole width with at least the cut area that it had on the old pin.
    if {!$movable} {
      return {0 {}}
    }
    set found ""
    for {set step 1} {$step <= $::via_shift_max && $found eq ""} {incr step} {
      foreach shift [list $step [expr {-$step}]] {
        lassign [via_on_cell $new_shapes $pin [shift_box $cut $shift] [shift_box $m1 $shift]] \
          landed diagonal full clear
        if {$full && $landed >= $landed_old && $clear >= min($::m1_spacing, $clear_old)} {
          set found $shift
          break
        }
      }
    }
    if {$found eq ""} {
      return {0 {}}
    }
    set dx [expr {[$inst getOrient] in {MY R180} ? -$found : $found}]
    # Fill the notches that the moved pad leaves against the pin; each fill keeps
    # the M1 spacing to every shape of another pin and to the obstructions.
    set fills {}
    foreach fill [notch_fills $new_shapes $pin [shift_box $m1 $found]] {
      foreach shape $new_shapes {
        if {[lindex $shape 0] ne $pin && [box_distance $fill [lrange $shape 1 4]] < $::m1_spacing} {
          return {0 {}}
        }
      }
      lassign [world_box $inst $fill] fx0 fy0 fx1 fy1
      set vx [expr {$x + $dx}]
      lappend fills [list [expr {$fx0 - $vx}] [expr {$fy0 - $y}] [expr {$fx1 - $vx}] [expr {$fy1 - $y}]]
    }
    lappend moves [list $net $x $y $point $dx $tech_via $fills]
  }
  return [list 1 $moves]
}
# Moved vias against the other nets' wires
# A moved via's pads keep at least the spacing that they had to every shape of
# another net, or the layer's spacing on M1 and its end-to-end spacing on M2
# (0.018 and 0.031 um in the kit's technology LEF), whichever is less.
set ::m2_end_spacing [expr {round(0.031 * $dbu)}]
proc via_box {via layer x y dx} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [expr {$x + $dx + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + $dx + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  error "ECO: via [$via getName] has no $layer box"
}
# M1 and M2 shapes of every routed signal net within the windows, as
# {net layer x0 y0 x1 y1}, from the database as it stands, by eco_wire_shapes.py
# in a subprocess (decoding every wire in Tcl took 749 s on this block)
proc wire_shapes_near {windows} {
  set scratch [file join $::env(RESULTS_DIR) eco_shapes]
  file mkdir $scratch
  write_db [file join $scratch now.odb]
  set handle [open [file join $scratch windows.txt] w]
  puts $handle [join $windows \n]
  close $handle
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(ECO_SHAPES_ODB) [file join $scratch now.odb]
  set ::env(ECO_SHAPES_WINDOWS) [file join $scratch windows.txt]
  set ::env(ECO_SHAPES_OUT) [file join $scratch shapes.txt]
  file delete $::env(ECO_SHAPES_OUT)
  puts [exec $openroad -python -exit [file join $::eco_scripts_dir eco_wire_shapes.py] 2>@1]
  set handle [open $::env(ECO_SHAPES_OUT)]
  set shapes [lmap line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 6} {
      error "ECO: unparsed shape line: $line"
    }
    set line
  }]
  close $handle
  file delete -force $scratch
  return $shapes
}
# The moves whose pads come too near another net, each as {move reason}
proc moves_blocked {moves} {
  set windows [lmap move $moves {
    lassign $move - x y
    list [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}]
  }]
  if {![llength $moves]} {
    return {}
  }
  set shapes [wire_shapes_near $windows]
  set blocked {}
  foreach move $moves {
    lassign $move net x y point dx via fills
    foreach shape $shapes {
      lassign $shape other layer
      set rect [lrange $shape 2 5]
      if {$other eq [$net getName] || $layer ni {M1 M2}} {
        continue
      }
      set limit [expr {$layer eq "M1" ? $::m1_spacing : $::m2_end_spacing}]
      set before [box_distance [via_box $via $layer $x $y 0] $rect]
      set after [box_distance [via_box $via $layer $x $y $dx] $rect]
      if {$layer eq "M1"} {
        foreach fill $fills {
          lassign $fill a b c d
          set vx [expr {$x + $dx}]
          set after [expr {min($after, [box_distance [list [expr {$vx + $a}] [expr {$y + $b}] \
            [expr {$vx + $c}] [expr {$y + $d}]] $rect])}]
        }
      }
      if {$after < min($limit, $before)} {
        lappend blocked [list $move "$layer of $other at [format %.0f $after] nm, was [format %.0f $before] nm"]
        break
      }
    }
  }
  return $blocked
}
# Move the vias of one net and add their fills. The wire is written again from its
# decoder's operations; decoded again, it must hold exactly the operations from
# before with each moved point's x changed, and then one M1 path with its fill
# rectangle per fill, else the ECO stops.
proc move_vias {net moves} {
  set wire [$net getWire]
  set ops [wire_ops $wire]
  set shifts {}
  set patches {}
  foreach move $moves {
    lassign $move - x y point dx - fills
    dict set shifts $point $dx
    foreach fill $fills {
      lappend patches [list [[ord::get_db_tech] findLayer M1] [expr {$x + $dx}] $y {*}$fill]
    }
  }
  # a moved point's via sits at the moved point
  set expected {}
  set moved ""
  foreach op $ops {
    lassign $op kind id
    if {$kind in {POINT POINT_EXT} && [dict exists $shifts $id]} {
      set moved [list [lindex $op 2] [lindex $op 3] [dict get $shifts $id]]
      lset op 2 [expr {[lindex $op 2] + [dict get $shifts $id]}]
    } elseif {$kind eq "TECH_VIA" && $moved ne "" && [lrange $op 3 4] eq [lrange $moved 0 1]} {
      lset op 3 [expr {[lindex $op 3] + [lindex $moved 2]}]
      set moved ""
    } else {
      set moved ""
    }
    lappend expected $op
  }
  set expected [ops_text $expected]
  foreach patch $patches {
    lassign $patch layer x y dx1 dy1 dx2 dy2
    lappend expected "PATH [$layer getName] ROUTED" "POINT $x $y" "RECT $dx1 $dy1 $dx2 $dy2"
  }
  encode_ops $wire $ops $shifts $patches
  set written [ops_text [wire_ops $wire]]
  if {$written ne $expected} {
    error "ECO: wire of [$net getName] written again as\n[join $written \n]\nexpected\n[join $expected \n]"
  }
}
proc delay_swap {inst} {
  # the first hold buffer whose pins fit, as {master filler moves}, or ""
  set master [$inst getMaster]
  if {![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    return ""
  }
  set hb2 [$::tech_db findMaster HB2xp67_ASAP7_75t_R]
  if {[$hb2 getWidth] == [$master getWidth]} {
    lassign [pins_fit $inst $hb2] fit moves
    if {$fit} {
      return [list $hb2 "" $moves]
    }
  }
  set hb1 [$::tech_db findMaster HB1xp67_ASAP7_75t_R]
  set filler [$::tech_db findMaster FILLERxp5_ASAP7_75t_R]
  if {[$inst getOrient] in {R0 MX} && [$hb1 getWidth] + [$filler getWidth] == [$master getWidth]} {
    lassign [pins_fit $inst $hb1] fit moves
    if {$fit} {
      return [list $hb1 $filler $moves]
    }
  }
  return ""
}
