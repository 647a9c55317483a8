include = ["signoff/dmc_sw.limits.toml", "signoff/dmc_sw_common.toml"]
design = "designs/dmc_sw.json"

[files]
synth = "build/syn/dmc_sw/dmc_sw.v"
def = "build/pnr/dmc_sw/6_final.def"
gds = "build/pnr/dmc_sw/6_final.gds"

