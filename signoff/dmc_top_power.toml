# written by scripts/power_sources.py from build/pnr/dmc_top/supply_taps.json, the supply taps of the power grid
[power.sources]
VDD_AON = [["TopMetal1", 798.80, 1995.00], ["TopMetal1", 2382.80, 1995.00], ["TopMetal1", 798.80, 5.00], ["TopMetal1", 2382.80, 5.00]]
VDD_SW = [["TopMetal1", 286.80, 5.00], ["TopMetal1", 862.80, 5.00], ["TopMetal1", 1438.80, 5.00], ["TopMetal1", 1966.80, 5.00]]
VSS = [["TopMetal1", 782.80, 1995.00], ["TopMetal1", 2366.80, 1995.00], ["TopMetal1", 782.80, 5.00], ["TopMetal1", 2366.80, 5.00]]
