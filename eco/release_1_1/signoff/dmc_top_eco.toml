include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top_common.toml", "signoff/dmc_top_power.toml"]
design = "build/eco/designs/dmc_top.json"

# release 1.1: release 1.0's routed top around the changed partition
#
# There is no [frozen] table, because the change leaves the top as it was.
# Its DEF, netlist and database are release 1.0's files, copied by the build,
# and only the partition's views and GDS beside them are new. make
# eco-top-unchanged compares the DEF with release 1.0's byte for byte.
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
