include = ["signoff/dmc_sw.limits.toml", "signoff/dmc_sw_common.toml", "signoff/dmc_sw_eco_frozen.toml"]
design = "build/eco/designs/dmc_sw.json"

# release 1.1: the functional change on release 1.0's routed partition
[files]
synth = "build/eco/syn/dmc_sw/dmc_sw.v"
def = "build/eco/pnr/dmc_sw/6_final.def"
gds = "build/eco/pnr/dmc_sw/6_final.gds"

# Every released cell stays where it was. The cells that the change removes
# are listed in the included file, which the ECO stage writes: the zone and
# row pipelines with their tie cells, and the gates, buffers and diodes that
# only fed them or the old table read.
[frozen]
start = "build/pnr/dmc_sw/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the change removes the zone and row pipelines of the slot correction and the logic that only served them; no released cell moves"

# the list of removed cells is generated, and must equal the one just built
[[rebuilt]]
committed = "signoff/dmc_sw_eco_frozen.toml"
built = "build/eco/pnr/dmc_sw/frozen_except.toml"

# Ceilings of the change: the patch holds 291 cone cells, 104 flip-flops, two
# clock gates with their buffers and about 45 tie cells, and repair and
# antenna diodes add up to as many again; the nets whose pins change are
# about 1,130, and the router may take as many neighbours a new way.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
