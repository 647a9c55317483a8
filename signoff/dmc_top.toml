include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top_common.toml", "signoff/dmc_top_power.toml"]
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
