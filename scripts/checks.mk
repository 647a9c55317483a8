# the project's own checks, beside sign-off
# SIM is the simulator command of tools/tools.mk

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
PDK_ROOT ?= /opt/pdk
SIM_CMD ?= $(SIM)

# the final netlists and GDS of the layout flow
CHECK_TOP_NETLIST ?= build/pnr/dmc_top/6_final.v
CHECK_SW_NETLIST ?= build/pnr/dmc_sw/6_final.v
XRESET_NETLISTS ?= $(CHECK_TOP_NETLIST) $(CHECK_SW_NETLIST)
ISOLATION_NETLISTS ?= $(CHECK_TOP_NETLIST) $(CHECK_SW_NETLIST)
SCAN_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
SCAN_SW_NETLIST ?= $(CHECK_SW_NETLIST)
TM2_GDS ?= build/pnr/dmc_top/6_final.gds build/pnr/dmc_sw/6_final.gds
XRESET_DESIGN ?= designs/dmc_top.json
POWER_OFF_DESIGN ?= designs/dmc_top.json
SCAN_SEARCH ?= build/pnr

CHECK_RUN = SIM_CMD="$(SIM_CMD)" PDK_ROOT=$(PDK_ROOT) CHECK_THREADS=$(CHECK_THREADS) python3

.PHONY: checks check-xreset check-isolation check-scan check-tm2 check-power-off check-bad

checks: check-xreset check-isolation check-scan check-tm2 check-upf check-power-off check-bad

check-xreset: $(XRESET_NETLISTS)
	$(CHECK_RUN) scripts/xsim_reset.py --design $(XRESET_DESIGN) --out $(CHECKS_DIR)/xreset/rtl
	$(CHECK_RUN) scripts/xsim_reset.py --out $(CHECKS_DIR)/xreset/netlist $(XRESET_NETLISTS)

# the revision that ID reads in the netlists
ISOLATION_REVISION ?= 4

check-isolation: $(ISOLATION_NETLISTS)
	$(CHECK_RUN) scripts/xsim_isolation.py --revision $(ISOLATION_REVISION) --out $(CHECKS_DIR)/isolation/netlist \
		$(ISOLATION_NETLISTS)

check-scan: $(SCAN_SW_NETLIST) $(SCAN_TOP_NETLIST)
	$(CHECK_RUN) scripts/scan_shift.py --top dmc_sw --search $(SCAN_SEARCH) --out $(CHECKS_DIR)/scan/dmc_sw $(SCAN_SW_NETLIST)
	$(CHECK_RUN) scripts/scan_shift.py --top dmc_top --search $(SCAN_SEARCH) --out $(CHECKS_DIR)/scan/dmc_top \
		$(SCAN_TOP_NETLIST) $(SCAN_SW_NETLIST)

check-tm2:
	$(CHECK_PYTHON) scripts/check_topmetal2.py $(TM2_GDS)

# the testbench on the RTL with the partition's outputs unknown while its
# supply is off
check-power-off:
	$(CHECK_RUN) scripts/xsim_power_off.py --design $(POWER_OFF_DESIGN) --out $(CHECKS_DIR)/power_off

# power intent of both levels, against the synthesized netlists and then the
# final ones, whose supply pins come from their DEFs
UPF_TOP ?= upf/dmc_top.upf
UPF_SW ?= upf/dmc_sw.upf
UPF_TOP_SYNTH ?= build/syn/dmc_top/dmc_top.v
UPF_SW_SYNTH ?= build/syn/dmc_sw/dmc_sw.v
UPF_TOP_DEF ?= $(basename $(CHECK_TOP_NETLIST)).def
UPF_SW_DEF ?= $(basename $(CHECK_SW_NETLIST)).def
UPF_DIR ?= $(CHECKS_DIR)/upf
UPF_RUN = PNR_EXE="$(PNR_EXE)" PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) CHECK_THREADS=$(CHECK_THREADS) \
	python3 scripts/check_upf.py --sw-upf $(UPF_SW)
UPF_SYNTH = --top-netlist $(UPF_TOP_SYNTH) --sw-netlist $(UPF_SW_SYNTH)

.PHONY: check-upf

check-upf: $(CHECK_TOP_NETLIST) $(CHECK_SW_NETLIST)
	$(UPF_RUN) --top-upf $(UPF_TOP) $(UPF_SYNTH) --out $(UPF_DIR)/synthesized
	$(UPF_RUN) --top-upf $(UPF_TOP) --top-netlist $(CHECK_TOP_NETLIST) --sw-netlist $(CHECK_SW_NETLIST) \
		--top-def $(UPF_TOP_DEF) --sw-def $(UPF_SW_DEF) --out $(UPF_DIR)/final

# Each check must fail on its case in tests/cases/ with its own verdict, not
# for want of a file or a tool, while the same run passes without the fault.
# Where words are given, the verdict must hold them.
BAD_DIR := $(CHECKS_DIR)/bad
UPF_BAD_DIR ?= $(BAD_DIR)/upf
seen_to_fail = verdict=$$($(1)); status=$$?; echo "$$verdict"; \
	case "$$status $$verdict" in *"cannot run"*) false ;; "1 FAIL $(2): "*"$(3)"*) true ;; *) false ;; esac || \
	{ echo "$(2) did not fail on its case$(if $(3), with '$(3)')"; exit 1; }

# the clamp case takes the synthesized levels, whose scan outputs are still
# tied low, so that its control run passes whatever the stitch left on them
BAD_TOP_NETLIST ?= build/syn/dmc_top/dmc_top.v
BAD_SW_NETLIST ?= build/syn/dmc_sw/dmc_sw.v

check-bad: $(BAD_TOP_NETLIST)
	$(CHECK_RUN) scripts/xsim_reset.py --out $(BAD_DIR)/xreset/control
	python3 tests/cases/rtl_cases.py xreset_unreset_output $(BAD_DIR)/xreset
	$(call seen_to_fail,$(CHECK_RUN) scripts/xsim_reset.py --out $(BAD_DIR)/xreset/case \
		$(BAD_DIR)/xreset/xreset_unreset_output.sv,xsim_reset,ring_o_data)
	$(CHECK_RUN) scripts/xsim_power_off.py --design $(POWER_OFF_DESIGN) --run +test=power \
		--out $(BAD_DIR)/power_off/control
	python3 tests/cases/rtl_cases.py power_off_open_clamp $(BAD_DIR)/power_off
	$(call seen_to_fail,$(CHECK_RUN) scripts/xsim_power_off.py --design $(POWER_OFF_DESIGN) --run +test=power \
		--replace $(BAD_DIR)/power_off/power_off_open_clamp.sv --out $(BAD_DIR)/power_off/case,xsim_power_off)
	python3 tests/cases/rtl_cases.py power_off_generate_flag $(BAD_DIR)/power_off
	$(call seen_to_fail,$(CHECK_RUN) scripts/xsim_power_off.py --design $(POWER_OFF_DESIGN) --run +test=power \
		--replace $(BAD_DIR)/power_off/power_off_generate_flag.sv \
		--out $(BAD_DIR)/power_off/generate_flag,xsim_power_off,g_busy)
	python3 tests/xsim/tie_pins.py tests/cases/isolation_open_clamp.txt $(BAD_TOP_NETLIST) $(BAD_DIR)/isolation/dmc_top.v
	$(CHECK_RUN) scripts/xsim_isolation.py --revision $(ISOLATION_REVISION) --out $(BAD_DIR)/isolation/control \
		$(BAD_TOP_NETLIST) $(BAD_SW_NETLIST)
	$(call seen_to_fail,$(CHECK_RUN) scripts/xsim_isolation.py --revision $(ISOLATION_REVISION) \
		--out $(BAD_DIR)/isolation/case $(BAD_DIR)/isolation/dmc_top.v $(BAD_SW_NETLIST),xsim_isolation)
	python3 tests/scan/mini_netlist.py tests/cases/scan_mini_good.json $(BAD_DIR)/scan/control
	python3 tests/scan/mini_netlist.py tests/cases/scan_sce_low.json $(BAD_DIR)/scan/case
	$(CHECK_RUN) scripts/scan_shift.py --top dmc_sw --chains $(BAD_DIR)/scan/control/dmc_sw/scan_chains.json \
		--out $(BAD_DIR)/scan/control/run $(BAD_DIR)/scan/control/dmc_sw.v
	$(call seen_to_fail,$(CHECK_RUN) scripts/scan_shift.py --top dmc_sw \
		--chains $(BAD_DIR)/scan/case/dmc_sw/scan_chains.json --out $(BAD_DIR)/scan/case/run \
		$(BAD_DIR)/scan/case/dmc_sw.v,scan_shift)
	$(CHECK_PYTHON) tests/topmetal2/make_layout.py tests/cases/topmetal2_clean.json $(BAD_DIR)/topmetal2/clean.gds
	$(CHECK_PYTHON) tests/topmetal2/make_layout.py tests/cases/topmetal2_straps.json $(BAD_DIR)/topmetal2/straps.gds
	$(CHECK_PYTHON) scripts/check_topmetal2.py $(BAD_DIR)/topmetal2/clean.gds
	$(call seen_to_fail,$(CHECK_PYTHON) scripts/check_topmetal2.py $(BAD_DIR)/topmetal2/straps.gds,check_topmetal2)
	$(UPF_RUN) --top-upf $(UPF_TOP) $(UPF_SYNTH) --out $(UPF_BAD_DIR)/control
	$(call seen_to_fail,$(UPF_RUN) --top-upf $(UPF_TOP) --top-upf tests/cases/upf_isolation_signal.upf \
		$(UPF_SYNTH) --out $(UPF_BAD_DIR)/isolation_signal,check_upf,isolation signal is no net)
	$(call seen_to_fail,$(UPF_RUN) --top-upf $(UPF_TOP) --top-upf tests/cases/upf_wrong_elements.upf \
		$(UPF_SYNTH) --out $(UPF_BAD_DIR)/wrong_elements,check_upf,domain element is no instance)
	$(call seen_to_fail,$(UPF_RUN) --top-upf $(UPF_TOP) --top-upf tests/cases/upf_isolation_sense.upf \
		$(UPF_SYNTH) --out $(UPF_BAD_DIR)/isolation_sense,check_upf,enable polarity does not clamp)
	$(call seen_to_fail,$(UPF_RUN) --top-upf $(UPF_TOP) --top-upf tests/cases/upf_pst_state.upf \
		$(UPF_SYNTH) --out $(UPF_BAD_DIR)/pst_state,check_upf,undeclared supply state)
	$(call seen_to_fail,$(UPF_RUN) --top-upf $(UPF_TOP) --top-upf tests/cases/upf_supply_pins.upf \
		$(UPF_SYNTH) --out $(UPF_BAD_DIR)/supply_pins,check_upf,read_upf reports)
	python3 tests/xsim/tie_pins.py tests/cases/upf_unclamped_output.txt $(UPF_TOP_SYNTH) $(UPF_BAD_DIR)/dmc_top.v
	$(call seen_to_fail,$(UPF_RUN) --top-upf $(UPF_TOP) --top-netlist $(UPF_BAD_DIR)/dmc_top.v \
		--sw-netlist $(UPF_SW_SYNTH) --out $(UPF_BAD_DIR)/unclamped_output,check_upf,exactly one clamp)
