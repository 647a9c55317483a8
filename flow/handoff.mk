HANDOFF_DIR := build/views/handoff
HANDOFF_WORK := build/h_views
HANDOFF_PNR := $(PNR_DIR)
HANDOFF_SW_VIEWS := $(SW_VIEWS)
HANDOFF_SIGNOFF := build/signoff/{level}
HANDOFF_TOP_VIEWS_ENV := $(TOP_VIEWS_ENV)
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEW_SDC := constraints/dmc_top_func.sdc
SW_HANDOFF_SDC := constraints/dmc_sw_func.sdc

# modes of the top, each read from the drivers and its own file
HANDOFF_MODES := func off shift
mode_sdc = constraints/dmc_top_drive.sdc constraints/dmc_top_$(1).sdc
HANDOFF_MODE_SDCS := $(sort $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(mode))))

# corners by the kit's names, as sign-off names its parasitics
pvt_slow := slow_1p08V_125C
pvt_typ := typ_1p20V_25C
pvt_fast := fast_1p32V_m40C
HANDOFF_PVTS := $(foreach corner,$(HANDOFF_CORNERS),$(pvt_$(corner)))

# bound of the timing model against flat timing (integration notes, Timing
# model accuracy)
VIEWS_TOLERANCE := 0.030

HANDOFF_LIBS := $(foreach pvt,$(HANDOFF_PVTS),$(HANDOFF_DIR)/dmc_top_$(pvt).lib)
HANDOFF_SPEFS := $(foreach level,dmc_top dmc_sw,$(foreach pvt,$(HANDOFF_PVTS),$(HANDOFF_DIR)/$(level)_$(pvt).spef))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/dmc_top_$(mode).sdc)
HANDOFF_COPIES := $(patsubst upf/%,$(HANDOFF_DIR)/%,$(wildcard upf/*.upf))
HANDOFF_FILES := $(HANDOFF_DIR)/dmc_top.gds $(HANDOFF_DIR)/dmc_top.lef $(HANDOFF_DIR)/dmc_top.v \
	$(HANDOFF_DIR)/dmc_sw.v $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_COPIES) \
	$(HANDOFF_DIR)/spares.csv

.PHONY: views views-check views-check-bad

views: views-check

# one view of one level from its final database:
# $(call handoff_run,LEVEL,SETTINGS,SDC,VIEW,CORNER,EXTRA,LOG)
handoff_run = $(call view_run,$(HANDOFF_WORK)/$(1),flow/handoff_views.tcl,$(2),$(3),$(HANDOFF_PNR)/$(1)/6_final.odb,$(4),$(5),\
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) $(6),$(7))

HANDOFF_SCRIPTS := flow/handoff_views.tcl $(LAYOUT_COMMON) flow/extract.tcl flow/spef_corners.py

# The views take the final databases as they stand and never start the
# layout flow, whose stages write into the levels' own folders.

$(HANDOFF_STAMPS)/dmc_sw: FORCE
	@$(STAMP) $@ --text '$(PNR_VERSION)' $(HANDOFF_SCRIPTS) flow/settings_sw.tcl $(SW_HANDOFF_SDC) $(HANDOFF_PNR)/dmc_sw/6_final.odb

$(HANDOFF_STAMPS)/dmc_top: FORCE
	@$(STAMP) $@ --text '$(PNR_VERSION)' $(HANDOFF_SCRIPTS) flow/settings_top.tcl $(HANDOFF_MODE_SDCS) \
		$(HANDOFF_PNR)/dmc_top/6_final.odb $(HANDOFF_SW_VIEWS)

# netlists, the top's abstract and the flow's own extraction of both levels

$(HANDOFF_DIR)/dmc_sw.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/dmc_sw/dmc_sw_$(corner).spef) &: \
		$(HANDOFF_STAMPS)/dmc_sw
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_run,dmc_sw,settings_sw.tcl,$(SW_HANDOFF_SDC),netlist,slow)
	$(call handoff_run,dmc_sw,settings_sw.tcl,$(SW_HANDOFF_SDC),spef,slow)

$(HANDOFF_DIR)/dmc_top.v $(HANDOFF_DIR)/dmc_top.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/dmc_top/dmc_top_$(corner).spef) &: $(HANDOFF_STAMPS)/dmc_top
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_run,dmc_top,settings_top.tcl,$(HANDOFF_VIEW_SDC),netlist,slow,$(HANDOFF_TOP_VIEWS_ENV))
	$(call handoff_run,dmc_top,settings_top.tcl,$(HANDOFF_VIEW_SDC),lef,slow,$(HANDOFF_TOP_VIEWS_ENV))
	$(call handoff_run,dmc_top,settings_top.tcl,$(HANDOFF_VIEW_SDC),spef,slow,$(HANDOFF_TOP_VIEWS_ENV))

# Sign-off's parasitics stand in for the flow's own where it has extracted
# the level's final layout, that is, where they are newer than its database.
# A file is copied only when its content changes, so that the timing models
# follow the parasitics and nothing else.
$(HANDOFF_SPEFS) &: FORCE $(foreach level,dmc_sw dmc_top,$(foreach corner,$(HANDOFF_CORNERS),\
		$(HANDOFF_WORK)/$(level)/$(level)_$(corner).spef))
	for level in dmc_sw dmc_top; do \
	for corner in $(HANDOFF_CORNERS); do \
	case $$corner in slow) pvt=$(pvt_slow) ;; typ) pvt=$(pvt_typ) ;; fast) pvt=$(pvt_fast) ;; esac; \
	source=$(subst {level},$$level,$(HANDOFF_SIGNOFF))/parasitics/$$pvt.spef; \
	if [ ! -f $$source ] || [ ! $$source -nt $(HANDOFF_PNR)/$$level/6_final.odb ]; then \
		source=$(HANDOFF_WORK)/$$level/$${level}_$$corner.spef; fi; \
	echo "$(HANDOFF_DIR)/$${level}_$$pvt.spef from $$source"; \
	cmp -s $$source $(HANDOFF_DIR)/$${level}_$$pvt.spef || cp $$source $(HANDOFF_DIR)/$${level}_$$pvt.spef || exit 1; \
	done; done

# Timing models, one corner a session, from the constraints without the
# driving cell. The top's model takes the partition's own, written again on
# the partition's parasitics that are handed over, so that both levels stand
# on the same extraction as flat timing of the hand-off.
HANDOFF_PARTITION := $(HANDOFF_WORK)/dmc_sw

# $(call handoff_models,CORNER)
define handoff_models
$(HANDOFF_PARTITION)/dmc_sw_$(1).lib: $(HANDOFF_DIR)/dmc_sw_$(pvt_$(1)).spef $(HANDOFF_STAMPS)/dmc_sw
	$$(call handoff_run,dmc_sw,settings_sw.tcl,$(SW_HANDOFF_SDC),lib,$(1),SPEF=$$(CURDIR)/$$< LIBRARY=$$(CURDIR)/$$@)

$(HANDOFF_DIR)/dmc_top_$(pvt_$(1)).lib: $(HANDOFF_DIR)/dmc_top_$(pvt_$(1)).spef $(HANDOFF_PARTITION)/dmc_sw_$(1).lib \
		$(HANDOFF_STAMPS)/dmc_top
	$$(call handoff_run,dmc_top,settings_top.tcl,$(HANDOFF_VIEW_SDC),lib,$(1),\
		PARTITION_VIEWS=$$(CURDIR)/$(HANDOFF_PARTITION) SPEF=$$(CURDIR)/$$< LIBRARY=$$(CURDIR)/$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_models,$(corner))))

# Each mode's constraints are written as the router holds them on the final
# database, because the sources take their port budgets through a procedure
# of the sign-off installation that a chip team does not have. The register
# that stands for the mean clock arrival is picked at the slow corner.
# $(call handoff_sdc,MODE,VIEW,FILE)
handoff_sdc = $(call handoff_run,dmc_top,settings_top.tcl,$(call mode_sdc,$(1)),$(2),slow,\
	MODE_SDC=$(CURDIR)/$(3) PARTITION_VIEWS=$(CURDIR)/$(HANDOFF_PARTITION) \
	SPEF=$(CURDIR)/$(HANDOFF_DIR)/dmc_top_$(pvt_slow).spef,$(2)_$(1))

# the origin of the functional mode's port budgets at a corner, against the
# mean clock arrival there: $(call handoff_origin,CORNER)
handoff_origin = $(call handoff_run,dmc_top,settings_top.tcl,$(call mode_sdc,func),sdc_origin,$(1),\
	MODE_SDC=$(CURDIR)/$(HANDOFF_DIR)/dmc_top_func.sdc PARTITION_VIEWS=$(CURDIR)/$(HANDOFF_PARTITION) \
	SPEF=$(CURDIR)/$(HANDOFF_DIR)/dmc_top_$(pvt_$(1)).spef)

# copies of the source constraints from earlier hand-offs are removed
$(HANDOFF_SDCS) &: $(HANDOFF_DIR)/dmc_top_$(pvt_slow).spef $(HANDOFF_PARTITION)/dmc_sw_slow.lib $(HANDOFF_STAMPS)/dmc_top
	rm -f $(filter-out $(HANDOFF_SDCS),$(patsubst constraints/%,$(HANDOFF_DIR)/%,$(wildcard constraints/*.sdc)))
	$(call handoff_sdc,func,sdc,$(HANDOFF_DIR)/dmc_top_func.sdc)
	$(call handoff_sdc,off,sdc,$(HANDOFF_DIR)/dmc_top_off.sdc)
	$(call handoff_sdc,shift,sdc,$(HANDOFF_DIR)/dmc_top_shift.sdc)

# the top's GDS already holds the partition's layout
$(HANDOFF_DIR)/dmc_top.gds: FORCE
	mkdir -p $(HANDOFF_DIR)
	cmp -s $(HANDOFF_PNR)/dmc_top/6_final.gds $@ || cp $(HANDOFF_PNR)/dmc_top/6_final.gds $@

# spare cells of both levels for metal-only fixes, as the integration notes
# list them
$(HANDOFF_DIR)/spares.csv: $(HANDOFF_PNR)/dmc_sw/6_final.def $(HANDOFF_PNR)/dmc_top/6_final.def scripts/spare_list.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/spare_list.py --sw-def $(HANDOFF_PNR)/dmc_sw/6_final.def \
		--top-def $(HANDOFF_PNR)/dmc_top/6_final.def --sw-chains $(HANDOFF_PNR)/dmc_sw/scan_chains.json \
		--top-chains $(HANDOFF_PNR)/dmc_top/scan_chains.json --out $@

$(HANDOFF_DIR)/%.upf: upf/%.upf
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# read-back of each mode's constraints on the final database, of the LEF and
# GDS against the final DEF, and of the timing models against flat timing of
# the final netlists

VIEWS_CHECK = PNR_EXE="$(PNR_EXE)" PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) python3 scripts/check_views.py \
	--def $(HANDOFF_PNR)/dmc_top/6_final.def --threads $(TOOL_THREADS) --tolerance $(VIEWS_TOLERANCE) \
	--top-netlist $(HANDOFF_DIR)/dmc_top.v --sw-netlist $(HANDOFF_DIR)/dmc_sw.v \
	--top-spef '$(HANDOFF_DIR)/dmc_top_{corner}.spef' --sw-spef '$(HANDOFF_DIR)/dmc_sw_{corner}.spef'

views-check: $(HANDOFF_FILES)
	$(call handoff_sdc,func,sdc_read,$(HANDOFF_DIR)/dmc_top_func.sdc)
	$(call handoff_sdc,off,sdc_read,$(HANDOFF_DIR)/dmc_top_off.sdc)
	$(call handoff_sdc,shift,sdc_read,$(HANDOFF_DIR)/dmc_top_shift.sdc)
	grep -h "^read back" $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/dmc_top/sdc_read_$(mode).log)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_origin,$(corner)) &&) true
	grep -h "^origin" $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/dmc_top/sdc_origin_$(corner).log)
	$(VIEWS_CHECK) --out $(HANDOFF_WORK)/check --lef $(HANDOFF_DIR)/dmc_top.lef --gds $(HANDOFF_DIR)/dmc_top.gds \
		--lib '$(HANDOFF_DIR)/dmc_top_{corner}.lib' --corners $(subst $() ,$(COMMA),$(HANDOFF_CORNERS))

# Each read must fail on its faulty view with its own verdict, which names
# the fault, and not because it could not run. The cases are written anew
# from the views of the last run.
VIEWS_BAD := $(HANDOFF_WORK)/bad
SETUP_CASE_PIN := pix_i_data[0]
views_seen_to_fail = $(3) > $(VIEWS_BAD)/$(1).log; status=$$?; verdict=$$(tail -n 1 $(VIEWS_BAD)/$(1).log); \
	echo "$$verdict"; case "$$status $$verdict" in *"cannot run"*) false ;; "1 FAIL check_views: "*"$(2)"*) true ;; *) false ;; esac || \
	{ echo "check_views did not fail on $(1)"; exit 1; }

views-check-bad: $(HANDOFF_FILES)
	python3 tests/cases/views_make_cases.py --views $(HANDOFF_DIR) --out $(VIEWS_BAD) \
		--setup-pin '$(SETUP_CASE_PIN)' --tolerance $(VIEWS_TOLERANCE)
	$(call views_seen_to_fail,lef_side,edge,\
		$(VIEWS_CHECK) --out $(VIEWS_BAD)/check --only lef --lef $(VIEWS_BAD)/dmc_top_side.lef)
	$(call views_seen_to_fail,gds_two_tops,top cells,\
		$(VIEWS_CHECK) --out $(VIEWS_BAD)/check --only gds --gds $(VIEWS_BAD)/dmc_top_two_tops.gds)
	$(call views_seen_to_fail,lib_setup,setup rise of $(SETUP_CASE_PIN),\
		$(VIEWS_CHECK) --out $(VIEWS_BAD)/check --only lib --corners slow --lib '$(VIEWS_BAD)/dmc_top_setup_{corner}.lib')
