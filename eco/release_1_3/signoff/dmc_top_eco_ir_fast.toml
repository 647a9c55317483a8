# static drop of release 1.3's top at the fast corner; make eco-ir-fast
# includes this file in one that gives the partition's power at that corner
include = ["signoff/dmc_top_eco.toml"]
name = "dmc_top_eco_ir_fast"

[power]
corner = "fast_1p32V_m40C"
