SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# the machine's kit and flow folders, for every script that reads them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

# A stamp holds the hash of a step's inputs and is touched only when that hash
# changes, so a step is redone for new content and never for a new date.
STAMPS := build/stamps
STAMP := python3 scripts/stamp.py
json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))

SW_RTL := $(call json,designs/dmc_sw.json,["files"])
TOP_RTL := $(call json,designs/dmc_top.json,["files"])
BENCH_FILES := $(call json,designs/dmc_top.json,["bench"]["files"])

# synthesis and layout are driven by the functional constraints
SW_SDC := constraints/dmc_sw_drive.sdc constraints/dmc_sw_func.sdc
TOP_SDC := constraints/dmc_top_drive.sdc constraints/dmc_top_func.sdc

SW_SYNTH := build/syn/dmc_sw
TOP_SYNTH := build/syn/dmc_top
SW_NETLIST := $(SW_SYNTH)/dmc_sw.v
TOP_NETLIST := $(TOP_SYNTH)/dmc_top.v

COMMA := ,

.PHONY: all check synth equiv equiv-final equiv-final-bad bench bench-powerup bench-powerup-bad layout signoff signoff-sw signoff-top ci ci-layout clean clean-layout FORCE

all: synth layout

check: equiv bench

# synthesis

synth: $(SW_NETLIST) $(TOP_NETLIST)

SYNTH_SCRIPTS := tools/synth.tcl tools/connect_test_enable.py

SW_SYNTH_RUN = $(call synthesize,dmc_sw,$(SW_SYNTH),$(SW_RTL),$(SW_SDC),)
TOP_SYNTH_RUN = $(call synthesize,dmc_top,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),dmc_sw)

$(STAMPS)/synth_dmc_sw: FORCE
	@$(STAMP) $@ --text '$(SYNTH_VERSION)' --text '$(SW_SYNTH_RUN)' $(SYNTH_SCRIPTS) $(SW_RTL) $(SW_SDC)

$(SW_NETLIST): $(STAMPS)/synth_dmc_sw
	$(SW_SYNTH_RUN)

$(STAMPS)/synth_dmc_top: FORCE
	@$(STAMP) $@ --text '$(SYNTH_VERSION)' --text '$(TOP_SYNTH_RUN)' $(SYNTH_SCRIPTS) $(TOP_RTL) $(TOP_SDC)

$(TOP_NETLIST): $(STAMPS)/synth_dmc_top
	$(TOP_SYNTH_RUN)

# equivalence of the synthesized netlists with the RTL

equiv: build/syn/equiv/dmc_sw/passed build/syn/equiv/dmc_top/passed

SW_EQUIV_RUN = $(call equiv,dmc_sw,$(SW_SYNTH),build/syn/equiv/dmc_sw,'clk_pix',$(SW_RTL))
TOP_EQUIV_RUN = $(call equiv,dmc_top,$(TOP_SYNTH),build/syn/equiv/dmc_top,'clk_pix'$(COMMA) 'clk_ring',$(TOP_RTL))

$(STAMPS)/equiv_dmc_sw: FORCE $(SW_NETLIST)
	@$(STAMP) $@ --text '$(EQUIV_VERSION)' --text '$(SW_EQUIV_RUN)' tools/equiv.sh $(SW_NETLIST) $(SW_RTL)

build/syn/equiv/dmc_sw/passed: $(STAMPS)/equiv_dmc_sw
	$(SW_EQUIV_RUN)
	touch $@

$(STAMPS)/equiv_dmc_top: FORCE $(TOP_NETLIST)
	@$(STAMP) $@ --text '$(EQUIV_VERSION)' --text '$(TOP_EQUIV_RUN)' tools/equiv.sh $(TOP_NETLIST) $(TOP_RTL)

build/syn/equiv/dmc_top/passed: $(STAMPS)/equiv_dmc_top
	$(TOP_EQUIV_RUN)
	touch $@

# testbench on the RTL

BENCH_RUN = $(call bench,designs/dmc_top.json,build/bench)

bench: build/bench/passed

$(STAMPS)/bench: FORCE
	@$(STAMP) $@ --text '$(SIM_VERSION)' --text '$(BENCH_RUN)' tools/bench.py designs/dmc_top.json $(TOP_RTL) $(BENCH_FILES) model

build/bench/passed: $(STAMPS)/bench
	$(BENCH_RUN)
	touch $@

# power-up line sweep, a testbench of its own on the same RTL

POWERUP_DIR := build/bench_powerup
POWERUP_DESIGN = python3 scripts/bench_design.py designs/dmc_top.json --top dmc_powerup_tb \
	--files model/dmc_model_pkg.sv tb/dmc_powerup_tb.sv --plusargs +seed=1

bench-powerup:
	$(POWERUP_DESIGN) --out $(POWERUP_DIR)/design.json
	$(call bench,$(POWERUP_DIR)/design.json,$(POWERUP_DIR))

# The partition of this copy takes every slot as valid, so a line that never
# reached it becomes a pre-slot line. The sweep must fail on the
# specification's rule, which the model's own miss never trips.
POWERUP_BAD_DIR := build/bench_powerup_bad

bench-powerup-bad:
	rm -rf $(POWERUP_BAD_DIR)
	mkdir -p $(POWERUP_BAD_DIR)/rtl
	sed 's/slot_rows <= slot_valid ?/slot_rows <= 1 ?/' rtl/sw/frame_timing.sv > $(POWERUP_BAD_DIR)/rtl/frame_timing.sv
	grep -q 'slot_rows <= 1 ?' $(POWERUP_BAD_DIR)/rtl/frame_timing.sv
	$(POWERUP_DESIGN) --replace rtl/sw/frame_timing.sv=$(POWERUP_BAD_DIR)/rtl/frame_timing.sv \
		--out $(POWERUP_BAD_DIR)/design.json
	! $(call bench,$(POWERUP_BAD_DIR)/design.json,$(POWERUP_BAD_DIR))
	grep 'BENCH FAIL powerup rule:' $(POWERUP_BAD_DIR)/seed=1.log

# layout of both levels, from flow/layout.mk

include flow/layout.mk
include flow/handoff.mk
include scripts/pins.mk

# supply taps of the top's grid as the sign-off's power sources; the
# result is committed as signoff/dmc_top_power.toml

$(STAMPS)/power_sources: FORCE $(TOP_PNR)/2_pdn.odb
	@$(STAMP) $@ scripts/power_sources.py $(TOP_PNR)/supply_taps.json

$(TOP_PNR)/power_sources.toml: $(STAMPS)/power_sources
	python3 scripts/power_sources.py $(TOP_PNR)/supply_taps.json $@

# sign-off, one whole run a level, the partition first, then the project's
# own checks where another makefile brings them; SIGNOFF_FLAGS=--record renews
# runs/signoff.csv
include scripts/checks.mk
include scripts/own_checks.mk
CHECK_TARGETS ?= checks check-own check-pins check-pins-bad layout-check-final spares-check-case ir-fast ir-sum-bad \
	bench-powerup-bad

signoff: signoff-sw signoff-top $(CHECK_TARGETS)

signoff-sw: $(SW_PNR)/6_final.gds
	signoff run signoff/dmc_sw.toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS)

signoff-top: signoff-sw $(TOP_PNR)/6_final.gds $(TOP_PNR)/power_sources.toml
	signoff run signoff/dmc_top.toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS)

# Static drop at the fast corner, each level in a run of its own, and the drop
# over both levels at 1.25 times peak power at both corners. Run after the
# levels' sign-off, whose typical drops it reads. A run of some checks only
# does not count a hardened block with its own run, so the top's run is told
# the partition's power at that corner.
IR_FAST_DIR := build/signoff/ir_fast
IR_SUM = python3 scripts/ir_sum.py --factor 1.25 --max-pct 2.0

.PHONY: ir-fast ir-sum-bad

ir-fast: $(SW_PNR)/6_final.gds $(TOP_PNR)/6_final.gds $(TOP_PNR)/power_sources.toml
	signoff run signoff/dmc_sw_ir_fast.toml --only power,ir --out $(IR_FAST_DIR)/dmc_sw -j $(TOOL_THREADS)
	python3 scripts/macro_power.py --base signoff/dmc_top_ir_fast.toml --macro dmc_sw \
		--report $(IR_FAST_DIR)/dmc_sw/report.json --out $(IR_FAST_DIR)/dmc_top_ir_fast.toml
	signoff run $(IR_FAST_DIR)/dmc_top_ir_fast.toml --only power,ir --out $(IR_FAST_DIR)/dmc_top -j $(TOOL_THREADS)
	$(IR_SUM) --top build/signoff/dmc_top/report.json --sw build/signoff/dmc_sw/report.json --label typical
	$(IR_SUM) --top $(IR_FAST_DIR)/dmc_top/report.json --sw $(IR_FAST_DIR)/dmc_sw/report.json --label fast

ir-sum-bad:
	verdict=$$($(IR_SUM) --top tests/cases/ir_sum_over/top.json --sw tests/cases/ir_sum_over/sw.json --label case \
		| tail -n 1); echo "$$verdict"; case "$$verdict" in "FAIL ir_sum: case: over"*) true ;; *) false ;; esac
	verdict=$$($(IR_SUM) --top tests/cases/ir_sum_over/top_no_partition.json --sw tests/cases/ir_sum_over/sw.json \
		--label case | tail -n 1); echo "$$verdict"; case "$$verdict" in *"VDD_SW of the top carry no drop"*) true ;; *) false ;; esac

# the layout part of CI: both levels through routing and the ECO, the routed
# checks, sign-off's early checks on the placed DEFs and the floorplan check
ci-layout: route-check early layout-check

ci:
	bash scripts/ci_steps.sh

clean-layout:
	rm -rf $(PNR_DIR)/dmc_sw $(PNR_DIR)/dmc_top $(VIEWS_DIR)
	rm -f $(STAMPS)/pnr_* $(STAMPS)/views_* $(STAMPS)/floorplan_data_*

clean: clean-layout
	rm -rf build/syn build/bench build/signoff build/signoff_*
	rm -f $(STAMPS)/synth_* $(STAMPS)/equiv_* $(STAMPS)/bench $(STAMPS)/power_sources

# equivalence of the final netlists with the RTL

equiv-final: build/eqf/dmc_sw/passed build/eqf/dmc_top/passed

build/eqf/dmc_sw/passed: $(SW_PNR)/6_final.v $(SW_RTL) tools/equiv.sh
	$(call equiv,dmc_sw,$(SW_PNR)/6_final.v,build/eqf/dmc_sw,'clk_pix',$(SW_RTL))
	touch $@

build/eqf/dmc_top/passed: $(TOP_PNR)/6_final.v $(TOP_RTL) tools/equiv.sh
	$(call equiv,dmc_top,$(TOP_PNR)/6_final.v,build/eqf/dmc_top,'clk_pix'$(COMMA) 'clk_ring',$(TOP_RTL))
	touch $@

# the same proof must refuse the top's final netlist against RTL whose ID
# carries another revision
EQUIV_BAD_DIR := build/eqf_bad
EQUIV_BAD_RTL := $(addprefix $(EQUIV_BAD_DIR)/src/,$(TOP_RTL))

equiv-final-bad: $(TOP_PNR)/6_final.v $(TOP_RTL) tools/equiv.sh
	rm -rf $(EQUIV_BAD_DIR)/src
	mkdir -p $(EQUIV_BAD_DIR)/src
	cp --parents $(TOP_RTL) $(EQUIV_BAD_DIR)/src
	sed -i 's/REVISION = 4.d4;/REVISION = 4'"'"'d5;/' $(EQUIV_BAD_DIR)/src/rtl/top/reg_ring.sv
	grep -q "REVISION = 4'd5;" $(EQUIV_BAD_DIR)/src/rtl/top/reg_ring.sv
	$(call equiv_differs,dmc_top,$(TOP_PNR)/6_final.v,$(EQUIV_BAD_DIR)/dmc_top,'clk_pix'$(COMMA) 'clk_ring',$(EQUIV_BAD_RTL))
