# Parasitics of the routed base layout for the ECO
# Extraction runs in a session of its own, because in the ECO session it would
# drop the router's patches and the untouched nets would then fail the router's
# connectivity check. The kit's extraction rules are one model for every corner,
# so one file serves all of them. The cut resistances are the platform's
# (setRC.tcl, in kilohms), set on the technology's cut layers in ohms, because
# the extractor reads them there.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_eco_base.odb

set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "eco_extract: no cut layer $layer in the technology"
    }
    $tech_layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "eco_extract: no cut resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "ECO extraction: $cuts cut layer resistances from the platform"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_base.spef
puts "ECO extraction: wrote $::env(RESULTS_DIR)/6_eco_base.spef"
