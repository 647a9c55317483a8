# the kit's extra rules run on one core for over an hour at this size, and a
# release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/dmc_top_drive.sdc", "constraints/dmc_top_func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/dmc_top_drive.sdc", "constraints/dmc_top_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_top_drive.sdc", "constraints/dmc_top_shift.sdc"]

# port budgets that the specification leaves open: the functional ports keep
# theirs in shift, and the scan ports take a quarter of the pixel period in
# the functional modes and a fifth of the shift period in shift
[[timing.port]]
name = ["pix_i_*"]
modes = ["shift"]
input_ns = [0.2, 3.2]

[[timing.port]]
name = ["pix_o_*"]
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["plane_*"]
modes = ["shift"]
input_ns = [0.2, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "off"]
input_ns = [0.2, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "off"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.2, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.req", "u_reg_ring.ack"]
reason = "request and acknowledge of the four-phase configuration transfer, each taken by a two-flop synchronizer (sync_2ff) in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.req_take", "u_cfg_sync.req_holds_set", "u_cfg_sync.req_status*", "u_cfg_sync.req_notready*"]
reason = "status words and flags, held while the request is high and taken by the ring node under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.mailbox_*", "u_reg_ring.snapshot_frame_lines*", "u_reg_ring.snapshot_plane_range*",
        "u_reg_ring.snapshot_pwr_delay*", "u_reg_ring.snapshot_zone_gain*", "u_reg_ring.snapshot_decay*"]
reason = "ring mailbox and configuration snapshot, held while the acknowledge is high and taken by cfg_sync under the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
to = ["u_power_seq.u_pin_sync.meta"]
reason = "the sequencer also watches the pin itself in SUPPLY through a two-flop synchronizer (sync_2ff), so that a good flag that falls again before the fault reset synchronizer has released ends the power-up"

[[crossing]]
scheme = "reset"
from = ["pwr_sw_good"]
reason = "the good flag of the external load switch clears the fault reset synchronizer (reset_sync) at once, which closes the clamps and selects the bypass, and its release is synchronized. The sequencer reads the synchronized fault reset through a second two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["func", "off"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer (reset_sync) in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets straight to every flip-flop, and holds them released during shift"

# the committed supply taps are those of the current power grid
[[rebuilt]]
committed = "signoff/dmc_top_power.toml"
built = "build/pnr/dmc_top/power_sources.toml"

[[inserted]]
hold = { test_mode = 0 }
stage = "synthesis"
reason = "synthesis ties the test enable of each clock gate that it infers to test_mode, which the RTL leaves to the enable alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after the floorplan, and scan outputs 12 to 19 are tied low until then"

# power and static IR drop at the peak draw of the requirements: the corrected
# rows just after a slot in the sustained workload, at full rate with
# full-scale planes, whose window the workload run prints
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
