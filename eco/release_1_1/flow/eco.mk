# Release 1.1: a functional change made on release 1.0's routed databases.
# The changed RTL, model and testbench are a patched copy of the released ones;
# release 1.0's sources and layout steps stay as they are.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGNS := $(ECO_DIR)/designs
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_SW_RTL := $(addprefix $(ECO_SRC)/,$(SW_RTL))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SW_SYNTH := $(ECO_DIR)/syn/dmc_sw
ECO_SW_NETLIST := $(ECO_SW_SYNTH)/dmc_sw.v
ECO_PNR := $(ECO_DIR)/pnr
ECO_SW_PNR := $(ECO_PNR)/dmc_sw
ECO_TOP_PNR := $(ECO_PNR)/dmc_top
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_SW_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS_DIR)/%,$(SW_VIEWS))

.PHONY: eco eco-source eco-synth eco-equiv eco-layout eco-route eco-images

eco: eco-equiv eco-layout

# the patched copy and its design files

eco-source: $(ECO_DESIGNS)/dmc_top.json

$(STAMPS)/eco_source: FORCE
	@$(STAMP) $@ scripts/eco_design.py $(ECO_PATCHES) designs/dmc_sw.json designs/dmc_top.json \
		$(sort $(SW_RTL) $(TOP_RTL) $(BENCH_FILES)) model/dmc_model_pkg.sv

$(ECO_DESIGNS)/dmc_top.json $(ECO_DESIGNS)/dmc_sw.json $(sort $(ECO_SW_RTL) $(ECO_TOP_RTL)) &: $(STAMPS)/eco_source
	python3 scripts/eco_design.py --source $(ECO_SRC) --designs $(ECO_DESIGNS) \
		$(addprefix --patch ,$(ECO_PATCHES)) designs/dmc_sw.json designs/dmc_top.json

# synthesis of the changed partition, and its equivalence with the changed RTL

eco-synth: $(ECO_SW_NETLIST)

ECO_SW_SYNTH_RUN = $(call synthesize,dmc_sw,$(ECO_SW_SYNTH),$(ECO_SW_RTL),$(SW_SDC),)

$(STAMPS)/eco_synth_dmc_sw: FORCE $(ECO_DESIGNS)/dmc_top.json
	@$(STAMP) $@ --text '$(SYNTH_VERSION)' --text '$(ECO_SW_SYNTH_RUN)' $(SYNTH_SCRIPTS) $(ECO_SW_RTL) $(SW_SDC)

$(ECO_SW_NETLIST): $(STAMPS)/eco_synth_dmc_sw
	$(ECO_SW_SYNTH_RUN)

eco-equiv: $(ECO_DIR)/syn/equiv/dmc_sw/passed

ECO_SW_EQUIV_RUN = $(call equiv,dmc_sw,$(ECO_SW_SYNTH),$(ECO_DIR)/syn/equiv/dmc_sw,'clk_pix',$(ECO_SW_RTL))

$(STAMPS)/eco_equiv_dmc_sw: FORCE $(ECO_SW_NETLIST)
	@$(STAMP) $@ --text '$(EQUIV_VERSION)' --text '$(ECO_SW_EQUIV_RUN)' tools/equiv.sh $(ECO_SW_NETLIST) $(ECO_SW_RTL)

$(ECO_DIR)/syn/equiv/dmc_sw/passed: $(STAMPS)/eco_equiv_dmc_sw
	$(ECO_SW_EQUIV_RUN)
	touch $@

# the patch: cones of the changed registers, read from both synthesized netlists

$(STAMPS)/eco_patch_dmc_sw: FORCE $(SW_NETLIST) $(ECO_SW_NETLIST) $(SW_PNR)/6_final.odb
	@$(STAMP) $@ scripts/eco_patch.py scripts/netlist.py $(SW_NETLIST) $(ECO_SW_NETLIST) $(SW_PNR)/scan_chains.json

$(ECO_SW_PNR)/eco_patch.tcl: $(STAMPS)/eco_patch_dmc_sw
	mkdir -p $(ECO_SW_PNR)
	python3 scripts/eco_patch.py --top dmc_sw --released $(SW_NETLIST) --changed $(ECO_SW_NETLIST) \
		--chains $(SW_PNR)/scan_chains.json --pdk-root $(PDK_ROOT) --tcl $@ --summary $(ECO_SW_PNR)/eco_patch.json

# the patch on release 1.0's routed partition, through detailed routing,
# antennas, fill and extraction

eco-route: $(ECO_SW_PNR)/6_final.odb

ECO_SW_RUN = $(call pnr_run,$(ECO_SW_PNR),flow/eco_function.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_PNR)/6_final.odb,\
	ECO_PATCH=$(CURDIR)/$(ECO_SW_PNR)/eco_patch.tcl RELEASED_DIR=$(CURDIR)/$(SW_PNR))

$(STAMPS)/eco_pnr_dmc_sw: FORCE $(SW_PNR)/6_final.odb $(ECO_SW_PNR)/eco_patch.tcl
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(ECO_SW_RUN)' $(SW_SCRIPTS) flow/eco_function.tcl flow/settings_eco.tcl \
		flow/clock_routing.tcl $(SW_PNR)/6_final.odb $(ECO_SW_PNR)/eco_patch.tcl

$(ECO_SW_PNR)/6_final.odb: $(STAMPS)/eco_pnr_dmc_sw
	$(ECO_SW_RUN)
	grep "^eco:" $(ECO_SW_PNR)/eco_function.log

$(ECO_SW_PNR)/6_final.v: $(ECO_SW_PNR)/6_final.odb flow/netlist.tcl
	$(call NETLIST_RUN,$(ECO_SW_PNR),settings_sw.tcl,$(SW_SDC))

$(ECO_SW_PNR)/6_final.gds: $(ECO_SW_PNR)/6_final.odb flow/gds_merge.py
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

eco-layout: $(ECO_SW_PNR)/6_final.gds $(ECO_SW_PNR)/6_final.v $(ECO_SW_VIEWS)

# The top keeps release 1.0's routed database, since the partition keeps its
# pins and outline; its GDS takes the changed partition's layout.

$(ECO_TOP_PNR)/6_final.odb $(ECO_TOP_PNR)/6_final.def $(ECO_TOP_PNR)/6_final.v &: $(TOP_PNR)/6_final.odb $(TOP_PNR)/6_final.v
	mkdir -p $(ECO_TOP_PNR)
	cp $(TOP_PNR)/6_final.odb $(TOP_PNR)/6_final.def $(TOP_PNR)/6_final.v $(TOP_PNR)/scan_chains.json $(ECO_TOP_PNR)/

$(ECO_TOP_PNR)/6_final.gds: $(ECO_TOP_PNR)/6_final.def $(ECO_SW_PNR)/6_final.gds $(ECO_VIEWS_DIR)/dmc_sw.lef flow/gds_merge.py
	$(call gds_run,$(ECO_TOP_PNR),,$(ECO_VIEWS_DIR)/dmc_sw.lef,$(ECO_SW_PNR)/6_final.gds)

eco-layout: $(ECO_TOP_PNR)/6_final.gds

# sign-off of release 1.1, the partition first

.PHONY: signoff-eco signoff-sw-eco signoff-top-eco

signoff-eco: signoff-sw-eco signoff-top-eco

signoff-sw-eco: $(ECO_SW_PNR)/6_final.gds $(ECO_DESIGNS)/dmc_sw.json
	signoff run signoff/dmc_sw_eco.toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco: signoff-sw-eco $(ECO_TOP_PNR)/6_final.gds $(ECO_SW_VIEWS) $(TOP_PNR)/power_sources.toml
	signoff run signoff/dmc_top_eco.toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS)

# the project's own checks on release 1.1's layouts and sign-off's netlists
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_DIR)/checks CHECK_TOP_NETLIST=$(ECO_TOP_PNR)/6_final.v \
	CHECK_SW_NETLIST=$(ECO_SW_PNR)/6_final.v TM2_GDS="$(ECO_TOP_PNR)/6_final.gds $(ECO_SW_PNR)/6_final.gds" \
	XRESET_DESIGN=$(ECO_DESIGNS)/dmc_top.json POWER_OFF_DESIGN=$(ECO_DESIGNS)/dmc_top.json \
	SCAN_SEARCH=$(ECO_PNR) UPF_SW_SYNTH=$(ECO_SW_NETLIST) \
	OWN_DIR=$(ECO_DIR)/own OWN_TOP_NETLIST=build/signoff/dmc_top_eco/layout/final.v \
	OWN_SW_NETLIST=build/signoff/dmc_sw_eco/layout/final.v \
	OWN_TOP_SPEF=build/signoff/dmc_top_eco/parasitics/{corner}.spef \
	OWN_SW_SPEF=build/signoff/dmc_sw_eco/parasitics/{corner}.spef \
	OWN_TOP_DEF=$(ECO_TOP_PNR)/6_final.def OWN_SW_DEF=$(ECO_SW_PNR)/6_final.def OWN_SW_LEF=$(ECO_VIEWS_DIR)/dmc_sw.lef \
	OWN_SW_SYNTH=$(ECO_SW_NETLIST) OWN_DESIGN_FILE=$(ECO_DESIGNS)/dmc_top.json OWN_CONFIG=signoff/dmc_top_eco.toml
ECO_CHECKS := check-xreset check-isolation check-scan check-tm2 check-upf check-power-off check-flat check-clock-tree \
	check-idle-power eco-top-unchanged eco-top-unchanged-bad

.PHONY: check-eco

check-eco: $(ECO_SW_PNR)/6_final.v $(ECO_TOP_PNR)/6_final.v $(ECO_TOP_PNR)/6_final.gds $(ECO_DESIGNS)/dmc_top.json
	$(MAKE) -k $(ECO_CHECKS) $(ECO_CHECK_VARS)

# equivalence of the changed partition's final netlist with the changed RTL
.PHONY: eco-equiv-final

eco-equiv-final: $(ECO_DIR)/eqf/dmc_sw/passed

$(ECO_DIR)/eqf/dmc_sw/passed: $(ECO_SW_PNR)/6_final.v $(ECO_SW_RTL) tools/equiv.sh
	$(call equiv,dmc_sw,$(ECO_SW_PNR)/6_final.v,$(ECO_DIR)/eqf/dmc_sw,'clk_pix',$(ECO_SW_RTL))
	touch $@

# The top of release 1.1 is release 1.0's, so its final DEF must equal the
# released one. The faulty case moves one cell.
.PHONY: eco-top-unchanged eco-top-unchanged-bad

eco-top-unchanged: $(ECO_TOP_PNR)/6_final.def
	cmp $(TOP_PNR)/6_final.def $(ECO_TOP_PNR)/6_final.def
	echo "top unchanged: $(ECO_TOP_PNR)/6_final.def equals $(TOP_PNR)/6_final.def"

eco-top-unchanged-bad: $(ECO_TOP_PNR)/6_final.def
	sed '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /' $(ECO_TOP_PNR)/6_final.def > $(ECO_DIR)/top_moved.def
	! cmp -s $(TOP_PNR)/6_final.def $(ECO_DIR)/top_moved.def
	echo "top unchanged check refuses a DEF with one cell moved"

# picture of the changed partition
eco-images: $(ECO_SW_PNR)/6_final.odb
	$(call IMAGE_RUN,$(ECO_SW_PNR),,6_final,Metal4 Metal5,runs/dmc_sw_eco_route.png,480)

# the kit's extra DRC rules and density on release 1.1's GDS, as for release
# 1.0's (flow/layout.mk), in a folder of their own; make -j3 runs the levels
# side by side
.PHONY: drc-extra-eco drc-density-eco
ECO_DRC = DRC_SW_GDS=$(ECO_SW_PNR)/6_final.gds DRC_TOP_GDS=$(ECO_TOP_PNR)/6_final.gds DRC_EXTRA_DIR=build/drc_extra_eco

drc-extra-eco: $(ECO_SW_PNR)/6_final.gds $(ECO_TOP_PNR)/6_final.gds
	$(MAKE) drc-extra $(ECO_DRC)

drc-density-eco: $(ECO_TOP_PNR)/6_final.gds
	$(MAKE) drc-density $(ECO_DRC)
