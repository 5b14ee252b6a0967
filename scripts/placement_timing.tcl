# Placement timing by endpoint group
set odb $::env(TIMING_ODB)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the slow corner views
foreach vt {LVT RVT SLVT} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(PROJECT_ROOT)/views/pll/fracn_pll_slow.lib

# Load the database and the flow's constraints
read_db $odb
read_sdc $::env(PROJECT_ROOT)/constraints/maizet_prach_flow.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1

# List every endpoint below the margin
set report [open $::env(TIMING_REPORT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max -0.030 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report "[format %.1f [get_property $path slack]] $endpoint"
}
close $report
