# static drop at the fast corner, where the power is highest
include = ["signoff/dmc_sw.toml"]
name = "dmc_sw_ir_fast"

[power]
corner = "fast_1p32V_m40C"
