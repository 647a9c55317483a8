# written by scripts/power_sources.py from build/pnr/dmc_top/supply_taps.json, the supply taps of the power grid
[power.sources]
VDD_AON = [["TopMetal1", 846.80, 2055.00], ["TopMetal1", 2478.80, 2055.00], ["TopMetal1", 846.80, 5.00], ["TopMetal1", 2478.80, 5.00]]
VDD_SW = [["TopMetal1", 334.80, 5.00], ["TopMetal1", 910.80, 5.00], ["TopMetal1", 1486.80, 5.00], ["TopMetal1", 2062.80, 5.00]]
VSS = [["TopMetal1", 830.80, 2055.00], ["TopMetal1", 2462.80, 2055.00], ["TopMetal1", 830.80, 5.00], ["TopMetal1", 2462.80, 5.00]]
