# Base layout
include = "signoff/maizet_prach_common.toml"
design = "design.json"
