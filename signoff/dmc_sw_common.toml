# the kit's extra rules run on one core for over an hour at this size, and a
# release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/dmc_sw_drive.sdc", "constraints/dmc_sw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_sw_drive.sdc", "constraints/dmc_sw_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# port budgets of the partition, derived from the top's side of each port
[[timing.port]]
name = ["in_*", "frame_lines*", "zone_gain*", "decay*", "next_range*", "planes_loaded", "cfg_done", "ps_rd_valid", "ps_rd_data*", "rst_sw_n"]
modes = ["func", "shift"]
input_ns = [0.2, 3.0]

[[timing.port]]
name = ["out_data*", "line_skip", "ps_rd_req", "ps_rd_addr*", "cfg_req", "rows_ready", "busy"]
modes = ["func", "shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.2, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.2, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { test_mode = 0 }
stage = "synthesis"
reason = "synthesis ties the test enable of each clock gate that it infers to test_mode, which the RTL leaves to the enable alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after the floorplan, and the scan outputs are tied low until then"

# power and static IR drop at the peak draw of the requirements: the corrected
# rows just after a slot in the sustained workload, at full rate with
# full-scale planes, whose window the workload run prints
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
