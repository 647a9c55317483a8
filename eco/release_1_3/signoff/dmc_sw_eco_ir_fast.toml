# static drop of release 1.3's partition at the fast corner
include = ["signoff/dmc_sw_eco.toml"]
name = "dmc_sw_eco_ir_fast"

[power]
corner = "fast_1p32V_m40C"
