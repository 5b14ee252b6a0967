# ECO layout
# Run with -D variant=eco. It keeps the base configuration and adds the frozen table.
include = "signoff/maizet_prach.toml"
name = "maizet_prach"

# The ECO only swaps cells to another threshold voltage of the same footprint, so
# the logic, the placement, the ports, their pins and the outline stay as routed in
# the base layout.
[frozen]
start = "build/flow/results/asap7/maizet_prach/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
