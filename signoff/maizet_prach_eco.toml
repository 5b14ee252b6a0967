# Timing ECO layout
# Run with -D variant=eco. It shares the base configuration's settings and RTL and
# adds the frozen table against the base layout.
include = "signoff/maizet_prach_common.toml"
name = "maizet_prach"
design = "design.json"

# The ECO only swaps cells to another threshold voltage of the same footprint and
# buffers to hold buffers, so the logic, the placement, the ports, their pins and
# the outline stay as routed in the base layout.
[frozen]
start = "build/flow/results/asap7/maizet_prach/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
