# Constraint checks before placement

# Read the SDC again
# The stage has already read it once, so this second read only adds the same
# constraints again. It is captured so that a name that matches nothing stops the flow.
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_log]
foreach line $sdc_warnings {
  puts "SDC: $line"
}
if {[llength $sdc_warnings]} {
  utl::error FLW 40 "[llength $sdc_warnings] warnings while reading [file tail $::env(FLOW_SDC)]"
}
puts "Constraints: [file tail $::env(FLOW_SDC)] read without warnings"

# Find unconstrained endpoints
# The SI pins stay unconnected until the chains are stitched, so an endpoint pin
# without a net is left out.
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set block [ord::get_db_block]
set unconstrained {}
set unstitched 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr unstitched
    continue
  }
  lappend unconstrained $name
}
foreach name [lrange $unconstrained 0 19] {
  puts "Unconstrained: $name"
}
if {[llength $unconstrained]} {
  utl::error FLW 41 "[llength $unconstrained] unconstrained endpoints"
}
puts "Constraints: no unconstrained endpoint, $unstitched unconnected endpoint pins left out"
