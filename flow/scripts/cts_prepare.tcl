# Clock tree preparation
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, near the figure of M2, but the
# tree is routed on M4 to M7 and M5 has about 19 ohm/um.
set_wire_rc -clock -layer M5

# Find an instance by its path in either hierarchy separator
proc find_path_instance {block path} {
  foreach name [list $path [string map {/ .} $path]] {
    set inst [$block findInst $name]
    if {$inst != "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

# Place the core clock mux beside the PLL
# The mux is the root of the core tree. It goes just south of the PLL output pin,
# outside the keep-out, and the tree step legalizes it.
set mux [find_path_instance $block $::env(CORE_CLOCK_ROOT)]
set source_path [split $::env(CORE_CLOCK_SOURCE) /]
set pll [find_path_instance $block [join [lrange $source_path 0 end-1] /]]
if {$mux != "NULL" && $pll != "NULL"} {
  set output [$pll findITerm [lindex $source_path end]]
  set pin_box [$output getBBox]
  set pll_box [$pll getBBox]
  set keepout [ord::microns_to_dbu [expr {$::env(PLL_KEEPOUT) + 0.54}]]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
  set y [expr {[$pll_box yMin] - $keepout - [[$mux getMaster] getHeight]}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  puts [format "Clock root %s at %.3f %.3f, below %s" [$mux getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $::env(CORE_CLOCK_SOURCE)]
} else {
  puts "Clock root $::env(CORE_CLOCK_ROOT) not found, tree roots left where placement put them"
}

# Disconnect the SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well before the
# registers, which costs many hold buffers. The pins go back on the register tree
# after the tree is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $::env(SRAM_MASTERS) [$master getName]] < 0} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net == "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [$inst getName] [$net getName]
  $clock_pin disconnect
}
puts "SRAM clock pins: [expr {[llength $::sram_clock_pins] / 2}] disconnected for the tree"

# Split large clock gates
source $::env(CTS_GATE_CLONE_TCL)
