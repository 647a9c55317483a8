PNR_DIR := build/pnr
VIEWS_DIR := build/views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SW_PNR := $(PNR_DIR)/dmc_sw
TOP_PNR := $(PNR_DIR)/dmc_top
SW_VIEWS := $(VIEWS_DIR)/dmc_sw.lef $(VIEWS_DIR)/dmc_sw_slow.lib $(VIEWS_DIR)/dmc_sw_fast.lib $(VIEWS_DIR)/dmc_sw_typ.lib
SW_VIEW_SDC := constraints/dmc_sw_func.sdc

LAYOUT_COMMON := flow/load.tcl flow/helpers.tcl flow/settings_common.tcl flow/rcx.tcl
# the flow's parasitics come from OpenROAD's extractor (flow/extract.tcl)
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)
# the ECO stage and every script that it sources, at both levels
ECO_SCRIPTS := flow/eco.tcl flow/eco_fix.tcl flow/load_built.tcl flow/balance.tcl flow/clock_raise.tcl flow/clock_sinks.tcl \
	flow/clock_routing.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.py flow/settings.py flow/settings_common.tcl flow/settings_sw.tcl flow/settings_top.tcl
SW_SCRIPTS := $(LAYOUT_COMMON) flow/settings_sw.tcl flow/extract.tcl flow/spef_corners.py
TOP_SCRIPTS := $(LAYOUT_COMMON) flow/settings_top.tcl flow/extract.tcl flow/spef_corners.py

.PHONY: antenna-strict layout floorplan place partition-views cts route final gds layout-check layout-check-final floorplan-check-case layout-images \
	route-check early early-sw early-top ci-layout clock-report drc-extra drc-density \
	drc-extra-dmc_sw drc-extra-dmc_top drc-extra-srams

layout: gds layout-check

floorplan: $(SW_PNR)/1_floorplan.odb $(TOP_PNR)/1_floorplan.odb

place: $(SW_PNR)/3_place.odb $(TOP_PNR)/3_place.odb

partition-views: $(SW_VIEWS)

cts: $(SW_PNR)/4_cts.odb $(TOP_PNR)/4_cts.odb

route: $(SW_PNR)/5_route.odb $(TOP_PNR)/5_route.odb

final: $(SW_PNR)/6_final.odb $(TOP_PNR)/6_final.odb

gds: $(SW_PNR)/6_final.gds $(TOP_PNR)/6_final.gds

# one stage of one level: $(call pnr_run,FOLDER,SCRIPT,SETTINGS,NETLIST,SDC,INPUT_DB,EXTRA,LOG)
# each stage reads the database that the one before saved, so it can be redone alone
pnr_run = (mkdir -p $(1) && cd $(1) && \
	FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(1) SETTINGS=$(3) THREADS=$(TOOL_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) CTS_ARGS="$(PNR_CTS_ARGS)" \
	NETLIST="$(abspath $(4))" SDC="$(abspath $(5))" $(if $(6),LOAD_DB=$(CURDIR)/$(6)) $(7) \
	/usr/bin/time -v -o $(or $(8),$(notdir $(basename $(2)))).time \
	$(PNR_EXE) -exit $(CURDIR)/$(2) > $(or $(8),$(notdir $(basename $(2)))).log 2>&1 || \
	{ tail -5 $(or $(8),$(notdir $(basename $(2)))).log; false; })

# the closing ECO stage: a check of the routed level, then up to three rounds
# of fixes, each checked again, while the check asks for one:
# $(call eco_run,LEVEL_DIR,SETTINGS,SDC,EXTRA)
ECO_ROUNDS := 3
eco_run = $(call pnr_run,$(1),flow/eco.tcl,$(2),,$(3),$(1)/5_route.odb,$(4)) && \
	for round in $(shell seq $(ECO_ROUNDS)); do \
	if [ ! -f $(1)/eco_needed ]; then break; fi; \
	$(call pnr_run,$(1),flow/eco_fix.tcl,$(2),,$(3),$(1)/6_final.odb,$(4) ECO_ROUND=$$$$round ECO_ROUNDS=$(ECO_ROUNDS),eco_fix_$$$$round) && \
	$(call pnr_run,$(1),flow/eco.tcl,$(2),,$(3),$(1)/6_final.odb,$(4),eco_$$$$round) || exit 1; \
	done

# one view of a level in a session of its own:
# $(call view_run,FOLDER,SCRIPT,SETTINGS,SDC,INPUT_DB,VIEW,CORNER,EXTRA,LOG)
view_run = $(call pnr_run,$(1),$(2),$(3),,$(4),$(5),VIEW_SDC="$(abspath $(4))" VIEW=$(6) CORNER=$(7) $(8),$(or $(9),$(6)_$(7)))

# one stage with its stamp: $(call stage,LEVEL_DIR,NAME,SCRIPT,RUN,INPUTS)
define stage
$(STAMPS)/pnr_$(notdir $(1))_$(2): FORCE $(5)
	@$$(STAMP) $$@ --text '$$(PNR_VERSION) $$(EXTRACT_VERSION)' --text '$(4)' $(3) $(5)

$(1)/$(2).odb: $(STAMPS)/pnr_$(notdir $(1))_$(2)
	$(4)
endef

# GDS of a level from its final DEF, with the cells' own layouts
GDS_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
gds_run = python3 flow/gds_merge.py --def $(1)/6_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	$(addprefix --lef ,$(GDS_LEF) $(3)) $(addprefix --gds ,$(GDS_CELLS) $(4)) --out $(1)/6_final.gds \
	> $(1)/gds.log 2>&1 || { cat $(1)/gds.log; false; }

# floorplan data of both levels

$(STAMPS)/floorplan_data_sw: FORCE
	@$(STAMP) $@ --text '$(PDK_ROOT)' $(FLOORPLAN_SCRIPTS)

$(SW_PNR)/floorplan_data.tcl: $(STAMPS)/floorplan_data_sw
	python3 flow/floorplan.py dmc_sw --out $(SW_PNR)

# the top's run also estimates utilization and density from both netlists
$(STAMPS)/floorplan_data_top: FORCE $(SW_NETLIST) $(TOP_NETLIST)
	@$(STAMP) $@ --text '$(PDK_ROOT)' $(FLOORPLAN_SCRIPTS) $(SW_NETLIST) $(TOP_NETLIST)

$(TOP_PNR)/floorplan_data.tcl: $(STAMPS)/floorplan_data_top
	mkdir -p $(TOP_PNR)
	python3 flow/floorplan.py dmc_top --out $(TOP_PNR) --netlist-sw $(SW_NETLIST) --netlist-top $(TOP_NETLIST) \
		> $(TOP_PNR)/floorplan_estimate.txt
	cat $(TOP_PNR)/floorplan_estimate.txt

# dmc_sw

SW_FLOORPLAN_RUN = $(call pnr_run,$(SW_PNR),flow/floorplan.tcl,settings_sw.tcl,$(SW_NETLIST),$(SW_SDC))
SW_PDN_RUN = $(call pnr_run,$(SW_PNR),flow/pdn_sw.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_PNR)/1_floorplan.odb)
SW_PLACE_RUN = $(call pnr_run,$(SW_PNR),flow/place.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_PNR)/2_pdn.odb)
SW_CTS_RUN = $(call pnr_run,$(SW_PNR),flow/cts.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_PNR)/3_place.odb)
SW_ROUTE_RUN = $(call pnr_run,$(SW_PNR),flow/route.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_PNR)/4_cts.odb)
SW_ECO_RUN = $(call eco_run,$(SW_PNR),settings_sw.tcl,$(SW_SDC))

$(eval $(call stage,$(SW_PNR),1_floorplan,$(SW_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl,$(SW_FLOORPLAN_RUN),$(SW_NETLIST) $(SW_PNR)/floorplan_data.tcl $(SW_SDC)))
$(eval $(call stage,$(SW_PNR),2_pdn,$(SW_SCRIPTS) flow/pdn_sw.tcl,$(SW_PDN_RUN),$(SW_PNR)/1_floorplan.odb))
$(eval $(call stage,$(SW_PNR),3_place,$(SW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares.py,$(SW_PLACE_RUN),$(SW_PNR)/2_pdn.odb))
$(eval $(call stage,$(SW_PNR),4_cts,$(SW_SCRIPTS) flow/cts.tcl,$(SW_CTS_RUN),$(SW_PNR)/3_place.odb))
$(eval $(call stage,$(SW_PNR),5_route,$(SW_SCRIPTS) flow/route.tcl flow/load_built.tcl flow/clock_routing.tcl,$(SW_ROUTE_RUN),$(SW_PNR)/4_cts.odb))
$(eval $(call stage,$(SW_PNR),6_final,$(SW_SCRIPTS) $(ECO_SCRIPTS),$(SW_ECO_RUN),$(SW_PNR)/5_route.odb))

$(SW_PNR)/6_final.gds: $(SW_PNR)/6_final.odb flow/gds_merge.py
	$(call gds_run,$(SW_PNR))

# partition views from the routed partition

SW_VIEW_SOURCE := $(SW_PNR)/6_final.odb
SW_VIEW_RUN = $(call view_run,$(SW_PNR),flow/views.tcl,settings_sw.tcl,$(SW_VIEW_SDC),$(SW_VIEW_SOURCE),$(1),$(2),\
	VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR),views_$(1)_$(2))

$(STAMPS)/views_sw: FORCE $(SW_VIEW_SOURCE)
	@$(STAMP) $@ --text '$(PNR_VERSION) $(EXTRACT_VERSION)' $(SW_SCRIPTS) flow/views.tcl $(SW_VIEW_SDC) $(SW_VIEW_SOURCE)

$(SW_VIEWS) &: $(STAMPS)/views_sw
	mkdir -p $(VIEWS_DIR)
	$(call SW_VIEW_RUN,lef,slow)
	$(call SW_VIEW_RUN,lib,slow)
	$(call SW_VIEW_RUN,lib,fast)
	$(call SW_VIEW_RUN,lib,typ)

# dmc_top, with the partition's abstract

TOP_VIEWS_ENV := PARTITION_VIEWS=$(CURDIR)/$(VIEWS_DIR)
TOP_FLOORPLAN_RUN = $(call pnr_run,$(TOP_PNR),flow/floorplan.tcl,settings_top.tcl,$(TOP_NETLIST),$(TOP_SDC),,$(TOP_VIEWS_ENV))
TOP_PDN_RUN = $(call pnr_run,$(TOP_PNR),flow/pdn_top.tcl,settings_top.tcl,,$(TOP_SDC),$(TOP_PNR)/1_floorplan.odb,$(TOP_VIEWS_ENV))
TOP_PLACE_RUN = $(call pnr_run,$(TOP_PNR),flow/place.tcl,settings_top.tcl,,$(TOP_SDC),$(TOP_PNR)/2_pdn.odb,$(TOP_VIEWS_ENV))
TOP_CTS_RUN = $(call pnr_run,$(TOP_PNR),flow/cts.tcl,settings_top.tcl,,$(TOP_SDC),$(TOP_PNR)/3_place.odb,$(TOP_VIEWS_ENV))
TOP_ROUTE_RUN = $(call pnr_run,$(TOP_PNR),flow/route.tcl,settings_top.tcl,,$(TOP_SDC),$(TOP_PNR)/4_cts.odb,$(TOP_VIEWS_ENV))
TOP_ECO_RUN = $(call eco_run,$(TOP_PNR),settings_top.tcl,$(TOP_SDC),$(TOP_VIEWS_ENV))

$(eval $(call stage,$(TOP_PNR),1_floorplan,$(TOP_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl,$(TOP_FLOORPLAN_RUN),$(TOP_NETLIST) $(TOP_PNR)/floorplan_data.tcl $(TOP_SDC) $(SW_VIEWS)))
$(eval $(call stage,$(TOP_PNR),2_pdn,$(TOP_SCRIPTS) flow/pdn_top.tcl,$(TOP_PDN_RUN),$(TOP_PNR)/1_floorplan.odb))
$(eval $(call stage,$(TOP_PNR),3_place,$(TOP_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares.py,$(TOP_PLACE_RUN),$(TOP_PNR)/2_pdn.odb))
$(eval $(call stage,$(TOP_PNR),4_cts,$(TOP_SCRIPTS) flow/cts.tcl flow/balance.tcl flow/clock_sinks.tcl,$(TOP_CTS_RUN),$(TOP_PNR)/3_place.odb))
$(eval $(call stage,$(TOP_PNR),5_route,$(TOP_SCRIPTS) flow/route.tcl flow/load_built.tcl flow/boundary_diodes.tcl flow/clock_routing.tcl,$(TOP_ROUTE_RUN),$(TOP_PNR)/4_cts.odb))
$(eval $(call stage,$(TOP_PNR),6_final,$(TOP_SCRIPTS) $(ECO_SCRIPTS),$(TOP_ECO_RUN),$(TOP_PNR)/5_route.odb))

$(TOP_PNR)/6_final.gds: $(TOP_PNR)/6_final.odb $(SW_PNR)/6_final.gds $(VIEWS_DIR)/dmc_sw.lef flow/gds_merge.py
	$(call gds_run,$(TOP_PNR),,$(VIEWS_DIR)/dmc_sw.lef,$(SW_PNR)/6_final.gds)

# floorplan and scan targets of the placed levels

layout-check: $(SW_PNR)/3_place.odb $(TOP_PNR)/3_place.odb floorplan-check-case
	python3 scripts/check_floorplan.py --sw $(SW_PNR) --top $(TOP_PNR)

# the same on the final layouts, where the spares' reach is judged
layout-check-final: $(SW_PNR)/6_final.odb $(TOP_PNR)/6_final.odb
	python3 scripts/check_floorplan.py --sw $(SW_PNR) --top $(TOP_PNR) --stage 6_final

# the check must refuse a layout with known faults, each of them
FLOORPLAN_CASE := tests/cases/floorplan_bad
FLOORPLAN_CASE_FAULTS := macro-orientation macro-region macro-overlap halo pin-edge scan scan-clock spare-count spare-name spare-mix spare-region spare-domain spare-tie spare-clock spare-reset spare-scan spare-reach

# the case follows the floorplan, so it is written anew from its generator
floorplan-check-case:
	python3 $(FLOORPLAN_CASE)/make_case.py $(PNR_DIR)/floorplan_case
	! python3 scripts/check_floorplan.py --sw $(PNR_DIR)/floorplan_case --top $(PNR_DIR)/floorplan_case/top --quiet \
		> $(PNR_DIR)/floorplan_case.txt
	for fault in $(FLOORPLAN_CASE_FAULTS); do grep -q "^FAIL $$fault:" $(PNR_DIR)/floorplan_case.txt || exit 1; done
	grep -q "^FAIL spare-region: dmc_top: .* partition" $(PNR_DIR)/floorplan_case.txt

# the check with the lists of used spares must refuse a spare wired into the
# logic but left off its list, and a listed spare still on its tie; the case
# is written anew from the final layouts
SPARES_CASE := tests/cases/spares_used_bad
SPARES_CASE_DIR := $(PNR_DIR)/spares_case
SPARES_CASE_CHECK = python3 scripts/check_floorplan.py --sw $(SPARES_CASE_DIR)/dmc_sw --top $(SPARES_CASE_DIR)/dmc_top \
	--stage 6_final --sw-used $(SPARES_CASE_DIR)/dmc_sw_spares_used.csv --top-used $(SPARES_CASE_DIR)/dmc_top_spares_used.csv

.PHONY: spares-check-case

spares-check-case: $(SW_PNR)/6_final.odb $(TOP_PNR)/6_final.odb
	python3 $(SPARES_CASE)/make_case.py --sw $(SW_PNR) --top $(TOP_PNR) $(SPARES_CASE_DIR)
	! $(SPARES_CASE_CHECK) --quiet > $(SPARES_CASE_DIR).txt
	grep -q "^FAIL spare-unlisted: dmc_sw: spare_sw_12_inv_1_0 " $(SPARES_CASE_DIR).txt
	grep -q "^FAIL spare-used: dmc_sw: spare_sw_12_nand2_1_0 is on the list .* still tied" $(SPARES_CASE_DIR).txt
	grep -q "^floorplan check: [0-9]* failures (spare-tie, spare-unlisted, spare-used)$$" $(SPARES_CASE_DIR).txt

# routed levels against what CI refuses: unconstrained endpoints, constraints
# that match nothing, illegal macros, open supplies, unrouted nets, router
# violations and negative slack that the open items don't list
ROUTE_CHECK_RUN = $(call pnr_run,$(1),flow/route_check.tcl,$(2),,$(3),$(1)/6_final.odb,$(4) PENDING=$(CURDIR)/signoff/pending LEVEL=$(notdir $(1)),route_check)

route-check: $(SW_PNR)/6_final.odb $(TOP_PNR)/6_final.odb
	$(call ROUTE_CHECK_RUN,$(SW_PNR),settings_sw.tcl,$(SW_SDC))
	$(call ROUTE_CHECK_RUN,$(TOP_PNR),settings_top.tcl,$(TOP_SDC),$(TOP_VIEWS_ENV))
	grep -h "^route check" $(SW_PNR)/route_check.log $(TOP_PNR)/route_check.log

# insertion delay and skew of clk_pix over both levels, timed flat
NETLIST_RUN = $(call pnr_run,$(1),flow/netlist.tcl,$(2),,$(3),$(1)/6_final.odb,$(4),netlist)

$(SW_PNR)/6_final.v: $(SW_PNR)/6_final.odb flow/netlist.tcl
	$(call NETLIST_RUN,$(SW_PNR),settings_sw.tcl,$(SW_SDC))

$(TOP_PNR)/6_final.v: $(TOP_PNR)/6_final.odb flow/netlist.tcl
	$(call NETLIST_RUN,$(TOP_PNR),settings_top.tcl,$(TOP_SDC),$(TOP_VIEWS_ENV))

clock-report: $(SW_PNR)/6_final.v $(TOP_PNR)/6_final.v flow/clock_report.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) SW_PNR=$(SW_PNR) TOP_PNR=$(TOP_PNR) SDC="$(TOP_SDC)" \
		REPORT=$(PNR_DIR)/clock_report.txt TARGET_LATENCY=3.0 TARGET_SKEW=0.6 \
		sta -exit flow/clock_report.tcl > $(PNR_DIR)/clock_report.log 2>&1 || { tail -5 $(PNR_DIR)/clock_report.log; false; }
	grep "^clock report" $(PNR_DIR)/clock_report.log
	cat $(PNR_DIR)/clock_report.txt

# sign-off's early checks on each level's placed DEF
early: early-sw early-top

early-sw: $(SW_PNR)/3_place.odb
	signoff run signoff/dmc_sw.toml --early $(SW_PNR)/3_place.def --out build/signoff/dmc_sw.early -j $(TOOL_THREADS)

early-top: $(TOP_PNR)/3_place.odb
	signoff run signoff/dmc_top.toml --early $(TOP_PNR)/3_place.def --out build/signoff/dmc_top.early -j $(TOOL_THREADS)

# pictures of the routed levels and of the top's straps
IMAGE_RUN = cd $(1) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) $(2) \
	IMAGE_DEF=$(CURDIR)/$(1)/$(3).def IMAGE_PNG=$(CURDIR)/$(5) IMAGE_LAYERS="$(4)" IMAGE_WIDTH=$(6) \
	openroad -no_init -exit $(CURDIR)/flow/image.tcl > image.log 2>&1

layout-images: $(SW_PNR)/6_final.odb $(TOP_PNR)/6_final.odb
	$(call IMAGE_RUN,$(SW_PNR),,6_final,Metal4 Metal5,runs/dmc_sw_route.png,480)
	$(call IMAGE_RUN,$(TOP_PNR),$(TOP_VIEWS_ENV),6_final,Metal4 Metal5 TopMetal1,runs/dmc_top_route.png,640)
	$(call IMAGE_RUN,$(TOP_PNR),$(TOP_VIEWS_ENV) IMAGE_SUPPLIES=1,2_pdn,TopMetal1,runs/dmc_top_grid.png,640)
	$(call IMAGE_RUN,$(SW_PNR),IMAGE_HIGHLIGHT='spare_sw_*',6_final,,runs/dmc_sw_spares.png,480)
	$(call IMAGE_RUN,$(TOP_PNR),$(TOP_VIEWS_ENV) IMAGE_HIGHLIGHT='spare_aon_*',6_final,,runs/dmc_top_spares.png,640)

# the kit's whole DRC deck, its extra rules included, on both final GDS; sign-off
# leaves the extra rules out, and they run for over an hour a level, so this
# stays out of CI and sign-off and is started by hand. The deck's exit status
# is 1 on any marker, so each level runs whatever the other found, the kit's
# SRAM layouts are checked alone for the off-grid rule that flags their pins,
# and the rules that each run found are printed at the end.
DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_EXTRA_DIR ?= build/drc_extra
DRC_SW_GDS ?= $(SW_PNR)/6_final.gds
DRC_TOP_GDS ?= $(TOP_PNR)/6_final.gds
DRC_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
DRC_RUN = $(or $(PYTHON_EXE),python3) $(DRC_DECK)

# one target a level, so that make -j runs them side by side
drc-extra: drc-extra-dmc_sw drc-extra-dmc_top drc-extra-srams
	grep -H "Violated rules\|errors for\|Total DRC Run time" $(DRC_EXTRA_DIR)/*.log

drc-extra-dmc_sw: $(DRC_SW_GDS)
drc-extra-dmc_top: $(DRC_TOP_GDS)
drc-extra-dmc_sw drc-extra-dmc_top:
	mkdir -p $(DRC_EXTRA_DIR)
	-$(DRC_RUN) --path=$< --topcell=$(@:drc-extra-%=%) \
		--run_dir=$(abspath $(DRC_EXTRA_DIR))/$(@:drc-extra-%=%) --mp=2 --no_density > $(DRC_EXTRA_DIR)/$(@:drc-extra-%=%).log 2>&1

drc-extra-srams:
	mkdir -p $(DRC_EXTRA_DIR)
	-$(foreach sram,$(DRC_SRAMS),$(DRC_RUN) --path=$(KIT_REF)/sg13g2_sram/gds/$(sram).gds --topcell=$(sram) \
		--table=offgrid --run_dir=$(abspath $(DRC_EXTRA_DIR))/$(sram) > $(DRC_EXTRA_DIR)/$(sram).log 2>&1;)

# the kit's density rules on the top's final GDS, which holds no fill
drc-density: $(DRC_TOP_GDS)
	mkdir -p $(DRC_EXTRA_DIR)
	-$(DRC_RUN) --path=$< --topcell=dmc_top --run_dir=$(abspath $(DRC_EXTRA_DIR))/density \
		--density_only --density_thr=$(TOOL_THREADS) > $(DRC_EXTRA_DIR)/density.log 2>&1
	grep "Density % =" $(DRC_EXTRA_DIR)/density/*.log

# the kit's antenna deck with a diode counted for a layer's ratio only once
# the layers up to that one join it to the gate; the copy is written anew
# each run and the target fails on any item
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT := $(DRC_EXTRA_DIR)/antenna_strict
ANTENNA_THREADS ?= 1

# KLayout puts a relative report path beside the layout and still exits 0
# when it cannot write there, so the paths are absolute and the count fails
# on a missing report.
antenna-strict: $(DRC_TOP_GDS) scripts/antenna_strict.py
	mkdir -p $(DRC_EXTRA_DIR)
	python3 scripts/antenna_strict.py copy $(ANTENNA_DECK) $(ANTENNA_STRICT).drc
	rm -f $(ANTENNA_STRICT).lyrdb
	/usr/bin/time -v -o $(ANTENNA_STRICT).time klayout -b -r $(ANTENNA_STRICT).drc -rd input=$(abspath $<) \
		-rd topcell=dmc_top -rd report=$(abspath $(ANTENNA_STRICT)).lyrdb -rd threads=$(ANTENNA_THREADS) \
		> $(ANTENNA_STRICT).log 2>&1 || { tail -5 $(ANTENNA_STRICT).log; false; }
	python3 scripts/antenna_strict.py count $(ANTENNA_STRICT).lyrdb | tee $(ANTENNA_STRICT).txt

# the flow's timing against sign-off's on a routed level: sign-off's 200 worst
# setup endpoints at the slow corner, timed by the router on the flow's old and
# new extraction and on sign-off's SPEF (physical design document, Timing in
# the flow and at sign-off). {level} stands for dmc_sw or dmc_top, and the top
# reads the partition's views from GAP_VIEWS, as sign-off does.
GAP_DIR := build/timing_gap
GAP_LAYOUT ?= $(PNR_DIR)/{level}
GAP_SIGNOFF ?= build/signoff/{level}
GAP_VIEWS ?= $(VIEWS_DIR)
GAP_COUNT := 200
gap_layout = $(abspath $(subst {level},$(1),$(GAP_LAYOUT)))
gap_signoff = $(abspath $(subst {level},$(1),$(GAP_SIGNOFF)))

# one session a kind of parasitics: $(call gap_run,LEVEL,SETTINGS,SDC,NAME,EXTRA)
gap_run = $(call pnr_run,$(GAP_DIR)/$(1),flow/timing_gap.tcl,$(2),,$(3),,LOAD_DB=$(call gap_layout,$(1))/6_final.odb \
	GAP_ENDPOINTS=$(CURDIR)/$(GAP_DIR)/$(1)/endpoints.txt $(5),$(4))

# the layouts and sign-off's reports are taken as they stand
.PHONY: timing-gap timing-gap-bad timing-gap-dmc_sw timing-gap-dmc_top

timing-gap: timing-gap-dmc_sw timing-gap-dmc_top
	python3 scripts/timing_gap.py table $(GAP_DIR) --count $(GAP_COUNT) \
		dmc_sw=$(call gap_signoff,dmc_sw) dmc_top=$(call gap_signoff,dmc_top)

timing-gap-dmc_sw:
	python3 scripts/timing_gap.py endpoints $(call gap_signoff,dmc_sw) $(GAP_DIR)/dmc_sw/endpoints.txt --count $(GAP_COUNT)
	$(call gap_run,dmc_sw,settings_sw.tcl,$(SW_SDC),router,EXTRACTOR=router)
	$(call gap_run,dmc_sw,settings_sw.tcl,$(SW_SDC),openroad,EXTRACTOR=openroad)
	$(call gap_run,dmc_sw,settings_sw.tcl,$(SW_SDC),signoff,SIGNOFF_PARASITICS=$(call gap_signoff,dmc_sw)/parasitics)

GAP_TOP_ENV = PARTITION_VIEWS=$(abspath $(GAP_VIEWS))

timing-gap-dmc_top:
	python3 scripts/timing_gap.py endpoints $(call gap_signoff,dmc_top) $(GAP_DIR)/dmc_top/endpoints.txt --count $(GAP_COUNT)
	$(call gap_run,dmc_top,settings_top.tcl,$(TOP_SDC),router,$(GAP_TOP_ENV) EXTRACTOR=router)
	$(call gap_run,dmc_top,settings_top.tcl,$(TOP_SDC),openroad,$(GAP_TOP_ENV) EXTRACTOR=openroad)
	$(call gap_run,dmc_top,settings_top.tcl,$(TOP_SDC),signoff,$(GAP_TOP_ENV) SIGNOFF_PARASITICS=$(call gap_signoff,dmc_top)/parasitics)

# The script must refuse a sign-off report cut short, here the first rows of
# release 1.3's dmc_sw report ending inside a row, and name both faults.
GAP_BAD := tests/cases/timing_gap_bad

timing-gap-bad:
	mkdir -p $(GAP_DIR)
	python3 scripts/timing_gap.py endpoints $(GAP_BAD) $(GAP_DIR)/bad/endpoints.txt > $(GAP_DIR)/bad.log; \
	status=$$?; verdict=$$(tail -n 1 $(GAP_DIR)/bad.log); echo "$$verdict"; \
	case "$$status $$verdict" in "1 FAIL timing_gap: "*"line 16 cannot be parsed"*"no 'end' row"*) true ;; *) false ;; esac || \
	{ echo "timing_gap did not refuse the report cut short"; exit 1; }
