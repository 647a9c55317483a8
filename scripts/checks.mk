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
ISOLATION_NETLIST ?= $(CHECK_TOP_NETLIST)
SCAN_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
SCAN_SW_NETLIST ?= $(CHECK_SW_NETLIST)
TM2_GDS ?= build/pnr/dmc_top/6_final.gds build/pnr/dmc_sw/6_final.gds

CHECK_RUN = SIM_CMD="$(SIM_CMD)" PDK_ROOT=$(PDK_ROOT) CHECK_THREADS=$(CHECK_THREADS) python3

.PHONY: checks check-xreset check-isolation check-scan check-tm2 check-bad

checks: check-xreset check-isolation check-scan check-tm2 check-bad

check-xreset:
	$(CHECK_RUN) scripts/xsim_reset.py --out $(CHECKS_DIR)/xreset/rtl
	$(CHECK_RUN) scripts/xsim_reset.py --out $(CHECKS_DIR)/xreset/netlist $(XRESET_NETLISTS)

check-isolation:
	$(CHECK_RUN) scripts/xsim_isolation.py --out $(CHECKS_DIR)/isolation/netlist $(ISOLATION_NETLIST)

check-scan: $(SCAN_SW_NETLIST) $(SCAN_TOP_NETLIST)
	$(CHECK_RUN) scripts/scan_shift.py --top dmc_sw --out $(CHECKS_DIR)/scan/dmc_sw $(SCAN_SW_NETLIST)
	$(CHECK_RUN) scripts/scan_shift.py --top dmc_top --out $(CHECKS_DIR)/scan/dmc_top $(SCAN_TOP_NETLIST) $(SCAN_SW_NETLIST)

check-tm2:
	$(CHECK_PYTHON) scripts/check_topmetal2.py $(TM2_GDS)

# Each check must fail on its case in tests/cases/ with its own verdict, not
# for want of a file or a tool, while the same run passes without the fault.
BAD_DIR := $(CHECKS_DIR)/bad
seen_to_fail = verdict=$$($(1)); status=$$?; echo "$$verdict"; \
	case "$$status $$verdict" in *"cannot run"*) false ;; "1 FAIL $(2): "*) true ;; *) false ;; esac || \
	{ echo "$(2) did not fail on its case"; exit 1; }

# the clamp case takes the synthesized top, whose scan outputs are still tied
# low, so that its control run passes whatever the stitch left on them
BAD_TOP_NETLIST ?= build/syn/dmc_top/dmc_top.v

check-bad: $(BAD_TOP_NETLIST)
	$(CHECK_RUN) scripts/xsim_reset.py --out $(BAD_DIR)/xreset/control
	$(call seen_to_fail,$(CHECK_RUN) scripts/xsim_reset.py --out $(BAD_DIR)/xreset/case \
		tests/cases/xreset_unreset_output.sv,xsim_reset)
	python3 tests/xsim/tie_pins.py tests/cases/isolation_open_clamp.txt $(BAD_TOP_NETLIST) $(BAD_DIR)/isolation/dmc_top.v
	$(CHECK_RUN) scripts/xsim_isolation.py --out $(BAD_DIR)/isolation/control $(BAD_TOP_NETLIST)
	$(call seen_to_fail,$(CHECK_RUN) scripts/xsim_isolation.py --out $(BAD_DIR)/isolation/case \
		$(BAD_DIR)/isolation/dmc_top.v,xsim_isolation)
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
