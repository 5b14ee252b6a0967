# Upper metal resistance

# Set M8 and M9 from the extraction rules
# The platform leaves both at zero, and the IR analysis then stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
