# the kit's extra DRC rules, density and the stricter antenna deck on release
# 1.3's GDS, as for release 1.0's (flow/layout.mk), in a folder of their own;
# make -j4 runs both levels and the antenna deck side by side
.PHONY: drc-extra-eco drc-density-eco antenna-strict-eco

ECO_DRC_DIR := build/drc_extra_eco
ECO_GDS := $(ECO_SW_PNR)/6_final.gds $(ECO_TOP_PNR)/6_final.gds
ECO_DRC := DRC_SW_GDS=$(ECO_SW_PNR)/6_final.gds DRC_TOP_GDS=$(ECO_TOP_PNR)/6_final.gds DRC_EXTRA_DIR=$(ECO_DRC_DIR)

# This make has brought the GDS files up to date, and -o keeps the sub-make
# from judging their stamps again, because -o is not passed down.
drc-extra-eco: $(ECO_GDS)
	$(MAKE) drc-extra $(ECO_DRC) $(addprefix -o ,$(ECO_GDS))

drc-density-eco: $(ECO_TOP_PNR)/6_final.gds
	$(MAKE) drc-density $(ECO_DRC) $(addprefix -o ,$(ECO_GDS))

# the kit's antenna deck with a diode counted for a layer's ratio only once
# the layers up to that one join it to the gate; the copy is written anew
# each run and the target fails on any item
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT := $(ECO_DRC_DIR)/antenna_strict
ANTENNA_THREADS ?= 1

# KLayout puts a relative report path beside the layout and still exits 0
# when it cannot write there, so the paths are absolute and the count fails
# on a missing report.
antenna-strict-eco: $(ECO_TOP_PNR)/6_final.gds scripts/antenna_strict.py
	mkdir -p $(ECO_DRC_DIR)
	python3 scripts/antenna_strict.py copy $(ANTENNA_DECK) $(ANTENNA_STRICT).drc
	rm -f $(ANTENNA_STRICT).lyrdb
	/usr/bin/time -v -o $(ANTENNA_STRICT).time klayout -b -r $(ANTENNA_STRICT).drc -rd input=$(abspath $<) \
		-rd topcell=dmc_top -rd report=$(abspath $(ANTENNA_STRICT)).lyrdb -rd threads=$(ANTENNA_THREADS) \
		> $(ANTENNA_STRICT).log 2>&1 || { tail -5 $(ANTENNA_STRICT).log; false; }
	python3 scripts/antenna_strict.py count $(ANTENNA_STRICT).lyrdb | tee $(ANTENNA_STRICT).txt
