include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top_common.toml", "signoff/dmc_top_power.toml"]
design = "build/eco/designs/dmc_top.json"

# release 1.3: a metal-only change on release 1.2's routed top, around the
# changed partition
[files]
synth = "build/eco/syn/dmc_top/dmc_top.v"
def = "build/eco/pnr/dmc_top/6_final.def"
gds = "build/eco/pnr/dmc_top/6_final.gds"

[[macro]]
name = "dmc_sw"
lef = "build/eco/views/dmc_sw.lef"
gds = "build/eco/pnr/dmc_sw/6_final.gds"
lib = { slow = "build/eco/views/dmc_sw_slow.lib", typical = "build/eco/views/dmc_sw_typ.lib", fast = "build/eco/views/dmc_sw_fast.lib" }

[frozen]
start = "build/pnr/dmc_top/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 is made in metal alone, with release 1.2's spare cells"

[[rebuilt]]
committed = "eco/dmc_top_spares_used.csv"
built = "build/eco/pnr/dmc_top/spares_used.csv"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
