# Hand-off timing view of one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/6_final.odb
puts "Views: $corner corner from $::env(RESULTS_DIR)/6_final.odb"

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEWS_DIR)/${name}_$corner.spef
write_spef $spef
read_spef $spef
puts "Views: wrote [file tail $spef]"

# Read the constraints without driving cells
# write_timing_model would count the clock port's driving cell into every arc,
# which makes hold at the next level look better than it is.
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept \n]
close $copy
puts "Views: $dropped set_driving_cell lines left out of [file tail $sdc]"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the timing model
# The model includes the source latency, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
puts "Views: wrote ${name}_$corner.lib"
