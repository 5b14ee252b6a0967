# Hand-off abstract and constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set name $::env(DESIGN_NAME)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
puts "Views: wrote $name.lef"

# Write the functional constraints
# The SDC is read on the built tree, so port delays carry their reference pins
# and the written file needs nothing outside itself.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_DIR)/${name}_func.sdc
puts "Views: wrote ${name}_func.sdc"
