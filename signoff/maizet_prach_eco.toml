# ECO layout
# Run with -D variant=eco, after 'make eco-rtl'. It shares the base configuration's
# settings, takes the ECO's RTL (the frozen RTL with eco/rtl.patch applied, listed in
# build/eco/design.json) and adds the frozen table.
include = "signoff/maizet_prach_common.toml"
name = "maizet_prach"
design = "build/eco/design.json"

# The ECO only swaps cells to another threshold voltage of the same footprint, so
# the logic, the placement, the ports, their pins and the outline stay as routed in
# the base layout.
[frozen]
start = "build/flow/results/asap7/maizet_prach/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
