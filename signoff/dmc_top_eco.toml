include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top_common.toml", "signoff/dmc_top_power.toml"]
design = "build/eco/designs/dmc_top.json"

# release 1.1: release 1.0's routed top around the changed partition
[files]
synth = "build/syn/dmc_top/dmc_top.v"
def = "build/eco/pnr/dmc_top/6_final.def"
gds = "build/eco/pnr/dmc_top/6_final.gds"

[[macro]]
name = "dmc_sw"
lef = "build/eco/views/dmc_sw.lef"
gds = "build/eco/pnr/dmc_sw/6_final.gds"
lib = { slow = "build/eco/views/dmc_sw_slow.lib", typical = "build/eco/views/dmc_sw_typ.lib", fast = "build/eco/views/dmc_sw_fast.lib" }
report = "build/signoff/dmc_sw_eco/report.json"

[frozen]
start = "build/pnr/dmc_top/6_final.def"
keep = ["netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change lies inside the partition, whose pins and outline stay, so the top's cells and wires are release 1.0's"
