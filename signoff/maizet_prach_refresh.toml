# Release 1.1 layout
# It runs at commit ec4c1a2, whose Makefile builds release 1.1. Run with -D variant=refresh -D synth_variant=refresh, after 'make refresh-rtl'. It
# shares the base configuration's settings, takes release 1.1's RTL (the frozen RTL
# with eco/rtl.patch and eco/refresh_reset.patch applied, listed in
# build/refresh/design.json), compares the layout with the synthesis of that RTL and
# adds the frozen table against release 1.0's layout.
include = "signoff/maizet_prach_common.toml"
# Its own name keeps the pending rows of release 1.0's RTL (name maizet_prach) off
# this layout. The locked limits come in through the common settings, and the
# lock check compares that file.
name = "maizet_prach_refresh"
design = "build/refresh/design.json"

# The ECO adds three gates and reroutes only their nets, so the ports, their pins
# and order, the outline, the placement of every cell of release 1.0 and the clock
# tree stay as they were. 'logic' and 'netlist' cannot be kept: the gates change
# the next state of three registers, which no sizing, buffering or pin swap does,
# and they add cells and connections.
[frozen]
start = "build/flow/results/asap7/maizet_prach/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates take the sites of twelve fillers, which the check does not count as
# cells, so no exception is needed (run refresh_frozen: cells_removed 0).

# Cells added: one OA21 gate for each of the three busy registers, in sites that
# fillers filled exactly. Nets rerouted: for each gate its output net, the busy
# register's old D net and the triggered register's D net, and one net of
# core_abort_n for all three (release 1.1 ECO, section "Logic change").
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 10
