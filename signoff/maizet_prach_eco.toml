# Timing ECO layout
# Run with -D variant=eco. It shares the base configuration's settings and RTL and
# adds the frozen table against the base layout.
include = "signoff/maizet_prach_common.toml"
name = "maizet_prach"
design = "design.json"

# The ECO swaps cells to another threshold voltage of the same footprint and
# buffers to hold buffers, and puts a clock buffer in front of each macro clock pin
# over the ECO's clock slew target on fill sites, with only the touched nets routed
# again. Buffers are what 'logic' allows, and no cell of the base moves, so the
# logic, the placement, the ports, their pins and the outline stay as in the base
# layout.
[frozen]
start = "build/flow/results/asap7/maizet_prach/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
