# Layout threshold-voltage and clock tree check
# Run in openroad with CHECK_ODB set to a clock-tree or routed database and
# CHECK_CORNER set to slow or fast, from the project root.
source [file join [file dirname [info script]] check_common.tcl]

# Limits
# The tree targets are those of the specification, section "Clock trees".
# Any limit can be overridden for a run by CHECK_LIMIT_<name> in the environment.
array set limit {}

# SLVT at most 35% of the standard cells, the block's leakage target
set limit(slvt_pct) 35.0

# Skew at most 10% of the period, the share of a register stage left to the tree beyond the uncertainty
set limit(core_clk_skew) 100.0
set limit(fe_clk_skew) 203.0
set limit(apb_clk_skew) 1000.0

# Insertion delay at most half the period, so that the 5% early and late derates charge a path at most 5% of it
set limit(core_clk_insertion) 500.0
set limit(fe_clk_insertion) 1017.0
set limit(apb_clk_insertion) 5000.0

set root [pwd]

# Apply overrides
foreach name [lsort [array names limit]] {
  if {[info exists ::env(CHECK_LIMIT_$name)]} {
    set limit($name) $::env(CHECK_LIMIT_$name)
    puts "Limit $name set to $limit($name) from the environment"
  }
}

# Choose the corner
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {$corner eq "slow"} {
  set pvt SS
} elseif {$corner eq "fast"} {
  set pvt FF
} else {
  puts "FAIL  corner                 CHECK_CORNER is $corner, not slow or fast"
  puts "FAIL"
  exit 1
}
puts "Corner $corner ($pvt)"

# Read the views
read_corner_views $corner

# Load the database
set block [load_check_database]
set platform $::env(FLOW_HOME)/platforms/asap7

# Count cells by threshold voltage
# Fillers, decaps, taps, tie cells and macros are left out of the count.
array set cells {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr cells($vt)
  } else {
    lappend unknown [$master getName]
  }
}
set counted [expr {$cells(L) + $cells(R) + $cells(SL)}]
puts "Standard cells: $cells(L) LVT, $cells(R) RVT, $cells(SL) SLVT"
report threshold_voltage [expr {![llength $unknown] && $counted > 0}] \
  "$counted cells counted, [llength $unknown] without a threshold-voltage suffix [lrange [lsort -unique $unknown] 0 3]"
set share [expr {$counted ? 100.0 * $cells(SL) / $counted : 100.0}]
report slvt_share [expr {$share <= $limit(slvt_pct)}] [format "%.1f%% SLVT against %.0f%%" $share $limit(slvt_pct)]

# Set up the parasitics
# A routed database is extracted. Before routing the wires are estimated from the
# placement, so the tree figures are estimates.
set routed [database_is_routed $block]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$root/build/layout_checks"}]
  file mkdir $out_dir
  set spef $out_dir/[file rootname [file tail $::env(CHECK_ODB)]]_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "Parasitics extracted from the routing into $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement: the database is not routed, so the tree figures are estimates"
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/maizet_prach_func.sdc
set_propagated_clock [all_clocks]
puts "Functional constraints read, clocks propagated"

# Update the arrivals
report_worst_slack -max -digits 1

# Measure each functional clock
# The insertion delay of a sink is the late arrival of its active edge less the
# time of the source edge that launched it, so inverted branches count correctly.
foreach clock_name {core_clk fe_clk apb_clk} {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} {
    report ${clock_name}_insertion 0 "no clock $clock_name in the constraints"
    report ${clock_name}_skew 0 "no clock $clock_name in the constraints"
    continue
  }
  set latencies {}
  foreach pin_edge {rise fall} {
    foreach pin [sta::find_register_clk_pins [get_clocks $clock_name] $pin_edge 1 1] {
      set vertex [lindex [$pin vertices] 0]
      set latest ""
      set paths [$vertex path_iterator $pin_edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock_name} {
          continue
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e12 * ([$path arrival] - [$clock time $source_edge])}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
      $paths finish
      if {$latest ne ""} {
        lappend latencies [list $latest [get_full_name $pin]]
      }
    }
  }
  set count [llength $latencies]
  if {!$count} {
    report ${clock_name}_insertion 0 "no register or macro clock pin reached"
    report ${clock_name}_skew 0 "no register or macro clock pin reached"
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $latencies $middle 0]
  } else {
    set median [expr {([lindex $latencies $middle-1 0] + [lindex $latencies $middle 0]) / 2.0}]
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks, insertion delay min %.1f ps (%s), median %.1f ps, max %.1f ps (%s)" \
    $clock_name $count $earliest $earliest_pin $median $latest $latest_pin]
  report ${clock_name}_insertion [expr {$latest <= $limit(${clock_name}_insertion)}] \
    [format "max %.1f ps against %.0f ps" $latest $limit(${clock_name}_insertion)]
  report ${clock_name}_skew [expr {$skew <= $limit(${clock_name}_skew)}] \
    [format "%.1f ps against %.0f ps" $skew $limit(${clock_name}_skew)]
}

if {$failures} {
  puts "FAIL ($failures checks, $corner corner)"
  exit 1
}
puts "PASS ($corner corner)"
exit 0
