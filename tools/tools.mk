GATESYN ?= gatesyn
POPPY ?= poppy
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
# Thread counts change no result, so they stay out of the commands that the
# stamps hash.
TOOL_THREADS ?= 8
export TOOL_THREADS

# versions, hashed into the stamps of the steps that use each tool
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
SIM_VERSION := $(shell $(POPPY) --version 2>/dev/null)

# the simulator command of the own four-state checks
SIM := $(POPPY) sim
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# place and route: the layout flow runs OpenROAD's commands on this executable
PNR_EXE := $(LAYPNR)

# The tree builder spends skew on data paths unless a bound is given, which at
# dmc_sw spread the registers over 945 ps.
PNR_CTS_ARGS := -max_skew 0.3

# synthesis of one level
# $(call synthesize,TOP,OUT,FILES,SDC,BLACKBOXES)
synthesize = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC="$(4)" SYNTH_BLACKBOX="$(5)" \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 && \
	python3 tools/connect_test_enable.py $(2)/$(1).v >> $(2)/synth.log || \
	{ tail -20 $(2)/synth.log; false; }

# the testbench's runs on the RTL, with the kit's models for cells and macros
# $(call bench,DESIGN_JSON,OUT)
bench = python3 tools/bench.py --design $(1) --out $(2) --simulator "$(POPPY) sim -nospecify"

# equivalence of a netlist with the RTL
# $(call equiv,TOP,NETLIST,OUT,CLOCKS,FILES), NETLIST a synthesis folder or a final netlist
equiv = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) bash tools/equiv.sh $(1) $(2) $(3) "$(4)" $(5)
# the same, passing only where the netlist differs from the RTL
equiv_differs = EQUIV_EXPECT=different $(call equiv,$(1),$(2),$(3),$(4),$(5))

# One testbench run that also writes the switching activity of a window as
# SAIF, for the own idle power check. The check fills in the fields in braces
# and adds the plusargs; times are in ticks of 1 ps.
SIM_ACTIVITY = $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 --threads {threads} -f {files} --top {top} \
	--activity {saif} --activity-scope {scope} --activity-from {start} -timeout {end}

