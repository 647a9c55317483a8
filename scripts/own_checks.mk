ifndef PNR_EXE
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_ROOT ?= /opt/pdk

OWN_DIR := build/own
OWN_THREADS ?= 4
OWN_SW_INSTANCE ?= u_sw

# final netlists and parasitics of both levels, as sign-off writes them
OWN_TOP_NETLIST ?= build/signoff/dmc_top/layout/final.v
OWN_SW_NETLIST ?= build/signoff/dmc_sw/layout/final.v
OWN_TOP_SPEF ?= build/signoff/dmc_top/parasitics/{corner}.spef
OWN_SW_SPEF ?= build/signoff/dmc_sw/parasitics/{corner}.spef

# until sign-off has run: the latest routed databases, then the synthesized
# netlists, each giving an estimate
OWN_TOP_DEF ?= $(firstword $(wildcard build/pnr/dmc_top/6_final.def build/pnr/dmc_top/5_route.def))
OWN_SW_DEF ?= $(firstword $(wildcard build/pnr/dmc_sw/6_final.def build/pnr/dmc_sw/5_route.def))
OWN_SW_LEF ?= build/views/dmc_sw.lef
OWN_TOP_SYNTH ?= build/syn/dmc_top/dmc_top.v
OWN_SW_SYNTH ?= build/syn/dmc_sw/dmc_sw.v
OWN_DESIGN_FILE ?= designs/dmc_top.json
OWN_CONFIG ?= signoff/dmc_top.toml

# targets of the specification
CLOCK_LATENCY_MAX ?= 3.0
CLOCK_SKEW_MAX ?= 0.6
IDLE_POWER_MAX_PCT ?= 15

OWN_RUN = PNR_EXE="$(PNR_EXE)" SIM_ACTIVITY='$(SIM_ACTIVITY)' PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) \
	THREADS=$(OWN_THREADS) python3
OWN_DESIGN = --config $(OWN_CONFIG) --instance $(OWN_SW_INSTANCE) --top-netlist $(OWN_TOP_NETLIST) --sw-netlist $(OWN_SW_NETLIST) \
	--top-spef '$(OWN_TOP_SPEF)' --sw-spef '$(OWN_SW_SPEF)' --sw-lef $(OWN_SW_LEF) \
	$(if $(OWN_TOP_DEF),--top-def $(OWN_TOP_DEF)) $(if $(OWN_SW_DEF),--sw-def $(OWN_SW_DEF))

FLAT_RUN = $(OWN_RUN) scripts/flat_timing.py $(OWN_DESIGN)
CLOCK_TREE_RUN = $(OWN_RUN) scripts/clock_tree.py $(OWN_DESIGN) \
	--max-latency $(CLOCK_LATENCY_MAX) --max-skew $(CLOCK_SKEW_MAX)
IDLE_POWER_RUN = $(OWN_RUN) scripts/idle_power.py $(OWN_DESIGN) --design $(OWN_DESIGN_FILE) \
	--top-synth $(OWN_TOP_SYNTH) --sw-synth $(OWN_SW_SYNTH) \
	--max-ratio-pct $(IDLE_POWER_MAX_PCT)

.PHONY: check-own check-flat check-clock-tree check-idle-power check-own-bad check-own-bad-timing FORCE

check-own: check-flat check-clock-tree check-idle-power check-own-bad

check-flat:
	$(FLAT_RUN) --out $(OWN_DIR)/flat

# both corners run, and either failing fails the target
check-clock-tree:
	status=0; \
	$(CLOCK_TREE_RUN) --corners slow --out $(OWN_DIR)/clock_tree || status=1; \
	$(CLOCK_TREE_RUN) --corners fast --out $(OWN_DIR)/clock_tree_fast || status=1; \
	exit $$status

# one run of the idle power simulations serves the check and its faulty case
$(OWN_DIR)/idle_power/status: FORCE
	mkdir -p $(OWN_DIR)/idle_power
	$(IDLE_POWER_RUN) --out $(OWN_DIR)/idle_power; echo $$? > $@

check-idle-power: $(OWN_DIR)/idle_power/status
	exit $$(cat $<)

# Each check must fail on its faulty input with its own verdict, which names
# the fault, and not because it could not run.
OWN_BAD := $(OWN_DIR)/bad
own_seen_to_fail = mkdir -p $(OWN_BAD); $(1) > $(OWN_BAD)/$(2).log; status=$$?; verdict=$$(tail -n 1 $(OWN_BAD)/$(2).log); \
	echo "$$verdict"; case "$$status $$verdict" in *"cannot run"*) false ;; "1 FAIL $(2): "*"$(3)"*) true ;; *) false ;; esac || \
	{ echo "$(2) did not fail on its faulty input"; exit 1; }

# The power case takes the simulations of the idle power run (about nine
# minutes), so CI runs only the timing cases.
check-own-bad: check-own-bad-timing $(OWN_DIR)/idle_power/status
	$(call own_seen_to_fail,$(IDLE_POWER_RUN) --out $(OWN_BAD)/idle_power --reuse $(OWN_DIR)/idle_power \
		--edit tests/cases/idle_gate_open.tcl,idle_power,idle against)

check-own-bad-timing:
	$(call own_seen_to_fail,$(FLAT_RUN) --out $(OWN_BAD)/flat --modes func --corners slow \
		--edit tests/cases/flat_slow_clamps.tcl,flat_timing,setup -)
	$(call own_seen_to_fail,$(CLOCK_TREE_RUN) --out $(OWN_BAD)/clock_tree \
		--edit tests/cases/clock_cut_root_gate.tcl,clock_tree,reached by no clock)
