# static drop at the fast corner, where the power is highest; make ir-fast
# includes this file in one that gives the partition's power at that corner
include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top_common.toml", "signoff/dmc_top_power.toml"]
name = "dmc_top_ir_fast"
design = "designs/dmc_top.json"

[files]
synth = "build/syn/dmc_top/dmc_top.v"
def = "build/pnr/dmc_top/6_final.def"
gds = "build/pnr/dmc_top/6_final.gds"

[[macro]]
name = "dmc_sw"
lef = "build/views/dmc_sw.lef"
gds = "build/pnr/dmc_sw/6_final.gds"
lib = { slow = "build/views/dmc_sw_slow.lib", typical = "build/views/dmc_sw_typ.lib", fast = "build/views/dmc_sw_fast.lib" }

[power]
corner = "fast_1p32V_m40C"
