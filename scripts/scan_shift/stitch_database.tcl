# Stitch a copy of a placed database
read_db $::env(SCAN_INPUT_ODB)
source $::env(SCAN_PROJECT)/flow/scripts/scan_stitch.tcl

# Write the stitched database and its netlist
write_db $::env(SCAN_WORK)/stitched.odb
write_verilog $::env(SCAN_WORK)/stitched.v
