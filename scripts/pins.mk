# the top's outline, pin places and pin order against the committed list of
# release 1.1's top DEF

PINS_LIST ?= constraints/dmc_top_pins.txt
PINS_DEF ?= $(or $(TOP_PNR),build/pnr/dmc_top)/6_final.def
PINS_BAD ?= build/checks/bad/pins
PINS_CHECK = python3 scripts/check_pins.py --list $(PINS_LIST)
PIN_SOURCE ?= release 1.1's top DEF (commit 1694f16)

.PHONY: check-pins check-pins-bad pin-list

check-pins: $(PINS_DEF)
	$(PINS_CHECK) --def $(PINS_DEF)

# as seen_to_fail, with the words of the case's .expect file in the verdict
pins_seen_to_fail = mkdir -p $(PINS_BAD); $(PINS_CHECK) --def $(PINS_BAD)/$(1).def > $(PINS_BAD)/$(1).log; \
	status=$$?; verdict=$$(tail -n 1 $(PINS_BAD)/$(1).log); expect=$$(cat $(PINS_BAD)/$(1).expect); echo "$$verdict"; \
	case "$$status $$verdict" in *"cannot run"*) false ;; "1 FAIL check_pins: "*"$$expect"*) true ;; *) false ;; esac || \
	{ echo "check_pins did not fail on its $(1) case with '$$expect'"; exit 1; }

check-pins-bad: $(PINS_DEF)
	$(PINS_CHECK) --def $(PINS_DEF)
	python3 tests/cases/pins_moved/make_case.py --def $(PINS_DEF) --out $(PINS_BAD)
	$(call pins_seen_to_fail,moved)
	$(call pins_seen_to_fail,swapped)

pin-list:
	test -n "$(PIN_SOURCE_DEF)" || { echo "pin-list: give the DEF as PIN_SOURCE_DEF"; exit 1; }
	python3 scripts/pin_list.py --def $(PIN_SOURCE_DEF) --out $(PINS_LIST) --source "$(PIN_SOURCE)"
