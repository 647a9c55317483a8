# Release 1.3: a metal-only change on release 1.2's routed layouts. The
# changed RTL, model and testbench are a patched copy of the released ones;
# release 1.2's sources and layout stages stay as they are, and the change
# itself is eco/dmc_sw.change and eco/dmc_top.change, mapped onto spare cells.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGNS := $(ECO_DIR)/designs
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SW_RTL := $(addprefix $(ECO_SRC)/,$(SW_RTL))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SW_SYNTH := $(ECO_DIR)/syn/dmc_sw
ECO_TOP_SYNTH := $(ECO_DIR)/syn/dmc_top
ECO_SW_NETLIST := $(ECO_SW_SYNTH)/dmc_sw.v
ECO_TOP_NETLIST := $(ECO_TOP_SYNTH)/dmc_top.v
ECO_PNR := $(ECO_DIR)/pnr
ECO_SW_PNR := $(ECO_PNR)/dmc_sw
ECO_TOP_PNR := $(ECO_PNR)/dmc_top
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_SW_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS_DIR)/%,$(SW_VIEWS))
# The frame-start trials run at the end of the markers run, since sign-off
# takes twelve runs at most; alone, they fail on release 1.2.
ECO_BENCH_TESTS := +test=frame_start

.PHONY: eco eco-source eco-synth eco-equiv eco-layout eco-equiv-final eco-bench eco-bench-old

eco: eco-equiv eco-layout

# the patched copy and its design files

eco-source: $(ECO_DESIGNS)/dmc_top.json

$(STAMPS)/eco_source: FORCE
	@$(STAMP) $@ scripts/eco_design.py $(ECO_PATCHES) designs/dmc_sw.json \
		designs/dmc_top.json $(sort $(SW_RTL) $(TOP_RTL) $(BENCH_FILES)) model/dmc_model_pkg.sv

$(ECO_DESIGNS)/dmc_top.json $(ECO_DESIGNS)/dmc_sw.json $(sort $(ECO_SW_RTL) $(ECO_TOP_RTL)) &: $(STAMPS)/eco_source
	python3 scripts/eco_design.py --source $(ECO_SRC) --designs $(ECO_DESIGNS) \
		$(addprefix --patch ,$(ECO_PATCHES)) designs/dmc_sw.json designs/dmc_top.json

# synthesis of the changed RTL, which sign-off's equivalence takes as the
# reference of the final netlists

eco-synth: $(ECO_SW_NETLIST) $(ECO_TOP_NETLIST)

ECO_SW_SYNTH_RUN = $(call synthesize,dmc_sw,$(ECO_SW_SYNTH),$(ECO_SW_RTL),$(SW_SDC),)
ECO_TOP_SYNTH_RUN = $(call synthesize,dmc_top,$(ECO_TOP_SYNTH),$(ECO_TOP_RTL),$(TOP_SDC),dmc_sw)

$(STAMPS)/eco_synth_dmc_sw: FORCE $(ECO_DESIGNS)/dmc_top.json
	@$(STAMP) $@ --text '$(SYNTH_VERSION)' --text '$(ECO_SW_SYNTH_RUN)' $(SYNTH_SCRIPTS) $(ECO_SW_RTL) $(SW_SDC)

$(ECO_SW_NETLIST): $(STAMPS)/eco_synth_dmc_sw
	$(ECO_SW_SYNTH_RUN)

$(STAMPS)/eco_synth_dmc_top: FORCE $(ECO_DESIGNS)/dmc_top.json
	@$(STAMP) $@ --text '$(SYNTH_VERSION)' --text '$(ECO_TOP_SYNTH_RUN)' $(SYNTH_SCRIPTS) $(ECO_TOP_RTL) $(TOP_SDC)

$(ECO_TOP_NETLIST): $(STAMPS)/eco_synth_dmc_top
	$(ECO_TOP_SYNTH_RUN)

eco-equiv: $(ECO_DIR)/syn/equiv/dmc_sw/passed $(ECO_DIR)/syn/equiv/dmc_top/passed

$(ECO_DIR)/syn/equiv/dmc_sw/passed: $(ECO_SW_NETLIST)
	$(call equiv,dmc_sw,$(ECO_SW_SYNTH),$(ECO_DIR)/syn/equiv/dmc_sw,'clk_pix',$(ECO_SW_RTL))
	touch $@

$(ECO_DIR)/syn/equiv/dmc_top/passed: $(ECO_TOP_NETLIST)
	$(call equiv,dmc_top,$(ECO_TOP_SYNTH),$(ECO_DIR)/syn/equiv/dmc_top,'clk_pix'$(COMMA) 'clk_ring',$(ECO_TOP_RTL))
	touch $@

# the testbench on the changed RTL, and its frame-start test on release 1.2's
# RTL and model, where it must fail

eco-bench: $(ECO_DIR)/bench/passed

$(ECO_DIR)/bench/passed: $(ECO_DESIGNS)/dmc_top.json
	$(call bench,$(ECO_DESIGNS)/dmc_top.json,$(ECO_DIR)/bench)
	touch $@

eco-bench-old: FORCE
	python3 scripts/eco_design.py --source $(ECO_DIR)/old/src --designs $(ECO_DIR)/old/designs \
		--patch eco/tb.patch --bench-plusargs '$(ECO_BENCH_TESTS)' --bench-only designs/dmc_top.json
	! $(call bench,$(ECO_DIR)/old/designs/dmc_top.json,$(ECO_DIR)/old/bench) > $(ECO_DIR)/old/bench.log 2>&1
	grep -h "frame start rule" $(ECO_DIR)/old/bench/*.log | head -3
	echo "the frame-start test fails on release 1.2's RTL and model, as it must"

# The change on release 1.2's routed partition: spares reconnected, the
# touched nets routed again, no cell added, removed, moved or resized.

eco-layout: $(ECO_SW_PNR)/6_final.gds $(ECO_SW_PNR)/6_final.v $(ECO_SW_VIEWS) \
	$(ECO_TOP_PNR)/6_final.gds $(ECO_TOP_PNR)/6_final.v

ECO_SW_RUN = $(call pnr_run,$(ECO_SW_PNR),flow/eco_metal.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_PNR)/6_final.odb,\
	ECO_CHANGE=$(CURDIR)/eco/dmc_sw.change)

$(STAMPS)/eco_pnr_dmc_sw: FORCE $(SW_PNR)/6_final.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(ECO_SW_RUN)' $(SW_SCRIPTS) flow/eco_metal.tcl flow/clock_routing.tcl \
		eco/dmc_sw.change $(SW_PNR)/6_final.odb

$(ECO_SW_PNR)/6_final.odb $(ECO_SW_PNR)/6_final.def &: $(STAMPS)/eco_pnr_dmc_sw
	$(ECO_SW_RUN)
	cp $(SW_PNR)/scan_chains.json $(ECO_SW_PNR)/
	grep "^eco:" $(ECO_SW_PNR)/eco_metal.log

$(ECO_SW_PNR)/6_final.v: $(ECO_SW_PNR)/6_final.odb flow/netlist.tcl
	$(call NETLIST_RUN,$(ECO_SW_PNR),settings_sw.tcl,$(SW_SDC))

$(ECO_SW_PNR)/6_final.gds: $(ECO_SW_PNR)/6_final.def flow/gds_merge.py
	$(call gds_run,$(ECO_SW_PNR))

# the partition's views for the top, one corner a session

ECO_SW_VIEW_RUN = $(call pnr_run,$(ECO_SW_PNR),flow/views.tcl,settings_sw.tcl,,$(SW_SDC),$(ECO_SW_PNR)/6_final.odb,\
	VIEWS_DIR=$(CURDIR)/$(ECO_VIEWS_DIR) VIEW_SDC=$(abspath $(SW_VIEW_SDC)) VIEW=$(1) CORNER=$(2),views_$(1)_$(2))

$(STAMPS)/eco_views_sw: FORCE $(ECO_SW_PNR)/6_final.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' $(SW_SCRIPTS) flow/views.tcl $(SW_VIEW_SDC) $(ECO_SW_PNR)/6_final.odb

$(ECO_SW_VIEWS) &: $(STAMPS)/eco_views_sw
	mkdir -p $(ECO_VIEWS_DIR)
	$(call ECO_SW_VIEW_RUN,lef,slow)
	$(call ECO_SW_VIEW_RUN,lib,slow)
	$(call ECO_SW_VIEW_RUN,lib,fast)
	$(call ECO_SW_VIEW_RUN,lib,typ)

# the top, timed with the changed partition's views

ECO_TOP_VIEWS_ENV := PARTITION_VIEWS=$(CURDIR)/$(ECO_VIEWS_DIR)
ECO_TOP_RUN = $(call pnr_run,$(ECO_TOP_PNR),flow/eco_metal.tcl,settings_top.tcl,,$(TOP_SDC),$(TOP_PNR)/6_final.odb,\
	$(ECO_TOP_VIEWS_ENV) ECO_CHANGE=$(CURDIR)/eco/dmc_top.change)

$(STAMPS)/eco_pnr_dmc_top: FORCE $(TOP_PNR)/6_final.odb $(ECO_SW_VIEWS)
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(ECO_TOP_RUN)' $(TOP_SCRIPTS) flow/eco_metal.tcl flow/clock_routing.tcl \
		eco/dmc_top.change $(TOP_PNR)/6_final.odb $(ECO_SW_VIEWS)

$(ECO_TOP_PNR)/6_final.odb $(ECO_TOP_PNR)/6_final.def &: $(STAMPS)/eco_pnr_dmc_top
	$(ECO_TOP_RUN)
	cp $(TOP_PNR)/scan_chains.json $(ECO_TOP_PNR)/
	grep "^eco:" $(ECO_TOP_PNR)/eco_metal.log

$(ECO_TOP_PNR)/6_final.v: $(ECO_TOP_PNR)/6_final.odb flow/netlist.tcl
	$(call NETLIST_RUN,$(ECO_TOP_PNR),settings_top.tcl,$(TOP_SDC),$(ECO_TOP_VIEWS_ENV))

$(ECO_TOP_PNR)/6_final.gds: $(ECO_TOP_PNR)/6_final.def $(ECO_SW_PNR)/6_final.gds $(ECO_VIEWS_DIR)/dmc_sw.lef flow/gds_merge.py
	$(call gds_run,$(ECO_TOP_PNR),,$(ECO_VIEWS_DIR)/dmc_sw.lef,$(ECO_SW_PNR)/6_final.gds)

# the lists of used spares, committed beside the change; sign-off compares
# them with the built ones
.PHONY: eco-spares-list

eco-spares-list: $(ECO_SW_PNR)/6_final.odb $(ECO_TOP_PNR)/6_final.odb
	cp $(ECO_SW_PNR)/spares_used.csv eco/dmc_sw_spares_used.csv
	cp $(ECO_TOP_PNR)/spares_used.csv eco/dmc_top_spares_used.csv

# sign-off of release 1.3, the partition first

.PHONY: signoff-eco signoff-sw-eco signoff-top-eco

signoff-eco: signoff-sw-eco signoff-top-eco

signoff-sw-eco: $(ECO_SW_PNR)/6_final.gds $(ECO_DESIGNS)/dmc_sw.json $(ECO_SW_NETLIST) $(SW_PNR)/6_final.def
	signoff run signoff/dmc_sw_eco.toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco: signoff-sw-eco $(ECO_TOP_PNR)/6_final.gds $(ECO_SW_VIEWS) $(ECO_TOP_NETLIST) $(TOP_PNR)/6_final.def \
	$(TOP_PNR)/power_sources.toml
	signoff run signoff/dmc_top_eco.toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS)

# static drop at the fast corner and the sum over both levels, as for
# release 1.2
ECO_IR_FAST_DIR := build/signoff/ir_fast_eco

.PHONY: eco-ir-fast

eco-ir-fast: $(ECO_SW_PNR)/6_final.gds $(ECO_TOP_PNR)/6_final.gds $(TOP_PNR)/power_sources.toml
	signoff run signoff/dmc_sw_eco_ir_fast.toml --only power,ir --out $(ECO_IR_FAST_DIR)/dmc_sw -j $(TOOL_THREADS)
	python3 scripts/macro_power.py --base signoff/dmc_top_eco_ir_fast.toml --macro dmc_sw \
		--report $(ECO_IR_FAST_DIR)/dmc_sw/report.json --out $(ECO_IR_FAST_DIR)/dmc_top_eco_ir_fast.toml
	signoff run $(ECO_IR_FAST_DIR)/dmc_top_eco_ir_fast.toml --only power,ir --out $(ECO_IR_FAST_DIR)/dmc_top \
		-j $(TOOL_THREADS)
	$(IR_SUM) --top build/signoff/dmc_top_eco/report.json --sw build/signoff/dmc_sw_eco/report.json --label typical
	$(IR_SUM) --top $(ECO_IR_FAST_DIR)/dmc_top/report.json --sw $(ECO_IR_FAST_DIR)/dmc_sw/report.json --label fast

# equivalence of the final netlists with the changed RTL

eco-equiv-final: $(ECO_DIR)/eqf/dmc_sw/passed $(ECO_DIR)/eqf/dmc_top/passed

$(ECO_DIR)/eqf/dmc_sw/passed: $(ECO_SW_PNR)/6_final.v $(ECO_SW_RTL) tools/equiv.sh
	$(call equiv,dmc_sw,$(ECO_SW_PNR)/6_final.v,$(ECO_DIR)/eqf/dmc_sw,'clk_pix',$(ECO_SW_RTL))
	touch $@

$(ECO_DIR)/eqf/dmc_top/passed: $(ECO_TOP_PNR)/6_final.v $(ECO_TOP_RTL) tools/equiv.sh
	$(call equiv,dmc_top,$(ECO_TOP_PNR)/6_final.v,$(ECO_DIR)/eqf/dmc_top,'clk_pix'$(COMMA) 'clk_ring',$(ECO_TOP_RTL))
	touch $@

# the same proof must refuse release 1.2's final netlists against the changed
# RTL
.PHONY: eco-equiv-final-bad

eco-equiv-final-bad: $(SW_PNR)/6_final.v $(TOP_PNR)/6_final.v $(ECO_SW_RTL) $(ECO_TOP_RTL) tools/equiv.sh
	$(call equiv_differs,dmc_sw,$(SW_PNR)/6_final.v,$(ECO_DIR)/eqf_bad/dmc_sw,'clk_pix',$(ECO_SW_RTL))
	$(call equiv_differs,dmc_top,$(TOP_PNR)/6_final.v,$(ECO_DIR)/eqf_bad/dmc_top,'clk_pix'$(COMMA) 'clk_ring',$(ECO_TOP_RTL))

# the project's own checks on release 1.3's layouts and sign-off's netlists
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_DIR)/checks CHECK_TOP_NETLIST=$(ECO_TOP_PNR)/6_final.v \
	CHECK_SW_NETLIST=$(ECO_SW_PNR)/6_final.v TM2_GDS="$(ECO_TOP_PNR)/6_final.gds $(ECO_SW_PNR)/6_final.gds" \
	XRESET_DESIGN=$(ECO_DESIGNS)/dmc_top.json POWER_OFF_DESIGN=$(ECO_DESIGNS)/dmc_top.json \
	SCAN_SEARCH=$(ECO_PNR) UPF_SW_SYNTH=$(ECO_SW_NETLIST) UPF_TOP_SYNTH=$(ECO_TOP_NETLIST) \
	OWN_DIR=$(ECO_DIR)/own OWN_TOP_NETLIST=build/signoff/dmc_top_eco/layout/final.v \
	OWN_SW_NETLIST=build/signoff/dmc_sw_eco/layout/final.v \
	OWN_TOP_SPEF=build/signoff/dmc_top_eco/parasitics/{corner}.spef \
	OWN_SW_SPEF=build/signoff/dmc_sw_eco/parasitics/{corner}.spef \
	OWN_TOP_DEF=$(ECO_TOP_PNR)/6_final.def OWN_SW_DEF=$(ECO_SW_PNR)/6_final.def OWN_SW_LEF=$(ECO_VIEWS_DIR)/dmc_sw.lef \
	OWN_TOP_SYNTH=$(ECO_TOP_NETLIST) OWN_SW_SYNTH=$(ECO_SW_NETLIST) OWN_DESIGN_FILE=$(ECO_DESIGNS)/dmc_top.json \
	OWN_CONFIG=signoff/dmc_top_eco.toml PINS_DEF=$(ECO_TOP_PNR)/6_final.def ISOLATION_REVISION=1
ECO_CHECKS := eco-bench-old check-xreset check-isolation check-scan check-tm2 check-upf check-power-off check-flat check-clock-tree \
	check-idle-power check-pins

.PHONY: check-eco eco-layout-check

check-eco: $(ECO_SW_PNR)/6_final.v $(ECO_TOP_PNR)/6_final.v $(ECO_TOP_PNR)/6_final.gds $(ECO_DESIGNS)/dmc_top.json \
	eco-layout-check
	$(MAKE) -k $(ECO_CHECKS) $(ECO_CHECK_VARS)

# floorplan, scan and spare targets of the changed layouts, with the spares
# that the change used
eco-layout-check: $(ECO_SW_PNR)/6_final.def $(ECO_TOP_PNR)/6_final.def $(ECO_SW_VIEWS)
	python3 scripts/check_floorplan.py --sw $(ECO_SW_PNR) --top $(ECO_TOP_PNR) --stage 6_final \
		--sw-used eco/dmc_sw_spares_used.csv --top-used eco/dmc_top_spares_used.csv

# pictures of the changed nets and their spares at both levels, around the
# used clusters (um)
.PHONY: eco-images
ECO_IMAGE_LAYERS :=
ECO_SW_IMAGE_ENV := IMAGE_HIGHLIGHT_NETS='eco_*' IMAGE_AREA='970 1160 1330 1400'
ECO_TOP_IMAGE_ENV := $(ECO_TOP_VIEWS_ENV) IMAGE_HIGHLIGHT_NETS='eco_*' IMAGE_AREA='1280 1500 1500 1840'

eco-images: $(ECO_SW_PNR)/6_final.def $(ECO_TOP_PNR)/6_final.def
	$(call IMAGE_RUN,$(ECO_SW_PNR),$(ECO_SW_IMAGE_ENV),6_final,$(ECO_IMAGE_LAYERS),runs/dmc_sw_metal_eco.png,800)
	$(call IMAGE_RUN,$(ECO_TOP_PNR),$(ECO_TOP_IMAGE_ENV),6_final,$(ECO_IMAGE_LAYERS),runs/dmc_top_metal_eco.png,800)
-include flow/eco_decks.mk
