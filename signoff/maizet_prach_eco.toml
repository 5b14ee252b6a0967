# ECO layout
# Run with -D variant=eco. It keeps the base configuration and adds the frozen table.
include = "signoff/maizet_prach.toml"
name = "maizet_prach"

# The ECO only resizes cells, adds buffers and delay cells, and reroutes the nets
# that it touched, so the logic, the ports, their pins and the outline stay as
# routed in the base layout.
[frozen]
start = "build/flow/results/asap7/maizet_prach/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
