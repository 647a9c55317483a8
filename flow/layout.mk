PNR_DIR := build/pnr
VIEWS_DIR := build/views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_ROOT ?= /opt/pdk

SW_PNR := $(PNR_DIR)/dmc_sw
TOP_PNR := $(PNR_DIR)/dmc_top
SW_VIEWS := $(VIEWS_DIR)/dmc_sw.lef $(VIEWS_DIR)/dmc_sw_slow.lib $(VIEWS_DIR)/dmc_sw_fast.lib $(VIEWS_DIR)/dmc_sw_typ.lib
SW_VIEW_SDC := constraints/dmc_sw_func.sdc

LAYOUT_COMMON := flow/load.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.py flow/settings_sw.tcl flow/settings_top.tcl
SW_SCRIPTS := $(LAYOUT_COMMON) flow/settings_sw.tcl
TOP_SCRIPTS := $(LAYOUT_COMMON) flow/settings_top.tcl

.PHONY: layout floorplan place views cts route layout-check floorplan-check-case layout-images

layout: route layout-check

floorplan: $(SW_PNR)/1_floorplan.odb $(TOP_PNR)/1_floorplan.odb

place: $(SW_PNR)/3_place.odb $(TOP_PNR)/3_place.odb

views: $(SW_VIEWS)

cts: $(SW_PNR)/4_cts.odb $(TOP_PNR)/4_cts.odb

route: $(SW_PNR)/5_route.odb $(TOP_PNR)/5_route.odb

# one stage of one level: $(call pnr_run,FOLDER,SCRIPT,SETTINGS,NETLIST,SDC,INPUT_DB,EXTRA)
# each stage reads the database that the one before saved, so it can be redone alone
pnr_run = mkdir -p $(1) && cd $(1) && \
	FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(1) SETTINGS=$(3) THREADS=$(TOOL_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) CTS_ARGS="$(PNR_CTS_ARGS)" \
	NETLIST="$(abspath $(4))" SDC="$(abspath $(5))" $(if $(6),LOAD_DB=$(CURDIR)/$(6)) $(7) \
	/usr/bin/time -v -o $(or $(8),$(notdir $(basename $(2)))).time \
	$(PNR_EXE) -exit $(CURDIR)/$(2) > $(or $(8),$(notdir $(basename $(2)))).log 2>&1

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

$(STAMPS)/pnr_sw_floorplan: FORCE $(SW_NETLIST) $(SW_PNR)/floorplan_data.tcl
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(SW_FLOORPLAN_RUN)' $(SW_SCRIPTS) flow/floorplan.tcl \
		flow/scan_swap.tcl $(SW_PNR)/floorplan_data.tcl $(SW_NETLIST) $(SW_SDC)

$(SW_PNR)/1_floorplan.odb: $(STAMPS)/pnr_sw_floorplan
	$(SW_FLOORPLAN_RUN)

$(STAMPS)/pnr_sw_pdn: FORCE $(SW_PNR)/1_floorplan.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(SW_PDN_RUN)' $(SW_SCRIPTS) flow/pdn_sw.tcl $(SW_PNR)/1_floorplan.odb

$(SW_PNR)/2_pdn.odb: $(STAMPS)/pnr_sw_pdn
	$(SW_PDN_RUN)

$(STAMPS)/pnr_sw_place: FORCE $(SW_PNR)/2_pdn.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(SW_PLACE_RUN)' $(SW_SCRIPTS) flow/place.tcl \
		flow/scan_stitch.tcl $(SW_PNR)/2_pdn.odb

$(SW_PNR)/3_place.odb: $(STAMPS)/pnr_sw_place
	$(SW_PLACE_RUN)

SW_CTS_RUN = $(call pnr_run,$(SW_PNR),flow/cts.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_PNR)/3_place.odb)
SW_ROUTE_RUN = $(call pnr_run,$(SW_PNR),flow/route.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_PNR)/4_cts.odb)

$(STAMPS)/pnr_sw_cts: FORCE $(SW_PNR)/3_place.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(SW_CTS_RUN)' $(SW_SCRIPTS) flow/cts.tcl $(SW_PNR)/3_place.odb

$(SW_PNR)/4_cts.odb: $(STAMPS)/pnr_sw_cts
	$(SW_CTS_RUN)

$(STAMPS)/pnr_sw_route: FORCE $(SW_PNR)/4_cts.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(SW_ROUTE_RUN)' $(SW_SCRIPTS) flow/route.tcl $(SW_PNR)/4_cts.odb

$(SW_PNR)/5_route.odb: $(STAMPS)/pnr_sw_route
	$(SW_ROUTE_RUN)

# partition views, one corner a session, from the database with the clock
# tree: before the tree the view's clk_pix pin carries the whole clock net's
# capacitance and no insertion delay, and the top's tree is built to both

SW_VIEW_SOURCE := $(SW_PNR)/4_cts.odb
SW_VIEW_RUN = $(call pnr_run,$(SW_PNR),flow/views.tcl,settings_sw.tcl,,$(SW_SDC),$(SW_VIEW_SOURCE),\
	VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) VIEW_SDC=$(abspath $(SW_VIEW_SDC)) VIEW=$(1) CORNER=$(2),views_$(1)_$(2))

$(STAMPS)/views_sw: FORCE $(SW_VIEW_SOURCE)
	@$(STAMP) $@ --text '$(PNR_VERSION)' $(SW_SCRIPTS) flow/views.tcl $(SW_VIEW_SDC) $(SW_VIEW_SOURCE)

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

$(STAMPS)/pnr_top_floorplan: FORCE $(TOP_NETLIST) $(TOP_PNR)/floorplan_data.tcl $(SW_VIEWS)
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(TOP_FLOORPLAN_RUN)' $(TOP_SCRIPTS) flow/floorplan.tcl \
		flow/scan_swap.tcl $(TOP_PNR)/floorplan_data.tcl $(TOP_NETLIST) $(TOP_SDC) $(SW_VIEWS)

$(TOP_PNR)/1_floorplan.odb: $(STAMPS)/pnr_top_floorplan
	$(TOP_FLOORPLAN_RUN)

$(STAMPS)/pnr_top_pdn: FORCE $(TOP_PNR)/1_floorplan.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(TOP_PDN_RUN)' $(TOP_SCRIPTS) flow/pdn_top.tcl $(TOP_PNR)/1_floorplan.odb

$(TOP_PNR)/2_pdn.odb: $(STAMPS)/pnr_top_pdn
	$(TOP_PDN_RUN)

$(STAMPS)/pnr_top_place: FORCE $(TOP_PNR)/2_pdn.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(TOP_PLACE_RUN)' $(TOP_SCRIPTS) flow/place.tcl \
		flow/scan_stitch.tcl $(TOP_PNR)/2_pdn.odb

$(TOP_PNR)/3_place.odb: $(STAMPS)/pnr_top_place
	$(TOP_PLACE_RUN)

TOP_CTS_RUN = $(call pnr_run,$(TOP_PNR),flow/cts.tcl,settings_top.tcl,,$(TOP_SDC),$(TOP_PNR)/3_place.odb,$(TOP_VIEWS_ENV))
TOP_ROUTE_RUN = $(call pnr_run,$(TOP_PNR),flow/route.tcl,settings_top.tcl,,$(TOP_SDC),$(TOP_PNR)/4_cts.odb,$(TOP_VIEWS_ENV))

$(STAMPS)/pnr_top_cts: FORCE $(TOP_PNR)/3_place.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(TOP_CTS_RUN)' $(TOP_SCRIPTS) flow/cts.tcl $(TOP_PNR)/3_place.odb

$(TOP_PNR)/4_cts.odb: $(STAMPS)/pnr_top_cts
	$(TOP_CTS_RUN)

$(STAMPS)/pnr_top_route: FORCE $(TOP_PNR)/4_cts.odb
	@$(STAMP) $@ --text '$(PNR_VERSION)' --text '$(TOP_ROUTE_RUN)' $(TOP_SCRIPTS) flow/route.tcl $(TOP_PNR)/4_cts.odb

$(TOP_PNR)/5_route.odb: $(STAMPS)/pnr_top_route
	$(TOP_ROUTE_RUN)

# floorplan and scan targets of the placed levels

layout-check: $(SW_PNR)/3_place.odb $(TOP_PNR)/3_place.odb floorplan-check-case
	python3 scripts/check_floorplan.py --sw $(SW_PNR) --top $(TOP_PNR)

# the check must refuse a layout with known faults, each of them
FLOORPLAN_CASE := tests/cases/floorplan_bad
FLOORPLAN_CASE_FAULTS := macro-orientation macro-region macro-overlap halo pin-edge scan scan-clock

# the case follows the floorplan, so it is written anew from its generator
floorplan-check-case:
	python3 $(FLOORPLAN_CASE)/make_case.py $(PNR_DIR)/floorplan_case
	! python3 scripts/check_floorplan.py --sw $(PNR_DIR)/floorplan_case --quiet > $(PNR_DIR)/floorplan_case.txt
	for fault in $(FLOORPLAN_CASE_FAULTS); do grep -q "^FAIL $$fault:" $(PNR_DIR)/floorplan_case.txt || exit 1; done

# pictures of the placed levels
IMAGE_RUN = cd $(1) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) $(2) \
	IMAGE_DEF=$(CURDIR)/$(1)/$(3).def IMAGE_PNG=$(CURDIR)/$(1)/$(3).png IMAGE_LAYERS="$(4)" IMAGE_WIDTH=$(5) \
	openroad -no_init -exit $(CURDIR)/flow/image.tcl > image.log 2>&1

layout-images: $(SW_PNR)/3_place.odb $(TOP_PNR)/3_place.odb
	$(call IMAGE_RUN,$(SW_PNR),,3_place,,640)
	$(call IMAGE_RUN,$(TOP_PNR),$(TOP_VIEWS_ENV),3_place,,900)
	$(call IMAGE_RUN,$(TOP_PNR),$(TOP_VIEWS_ENV),2_pdn,TopMetal1,640)
