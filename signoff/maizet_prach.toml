# Base layout, judged against the frozen RTL
include = "signoff/maizet_prach_common.toml"
design = "design.json"

# The seed table of each reciprocal square root (maizet_inverter_seed) reads a
# registered 6-bit index. Yosys moves that register behind the table when it maps
# the table (memory_dff), so the netlist registers the table's 35 output bits
# (named front_seed_y, front_seed_t1, seed_y and seed_t1) in place of the index.
[[retimed]]
registers = ["u_inverter.u_front.u_seed.index", "u_inverter.u_engine.u_seed.index"]
reason = "synthesis moves the seed table's address register to the table's outputs"
