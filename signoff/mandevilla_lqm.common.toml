# MODES
[[mode]]
name = "func"
sdc = ["constraints/mandevilla_lqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mandevilla_lqm_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after the first placement, so scan_in and scan_out are wired only in the layout"

# PORTS
# The functional budgets of the DFE and register ports also hold in shift mode.
[[timing.port]]
name = "dfe_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

# Scan ports are budgeted at half the functional clk_core period outside the block, in both modes.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through lqm_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode takes both resets straight from the pins, and the tester holds them inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.cfg_state[0]", "u_bridge.core_ack"]
reason = "the register port request and acknowledge, each through its own lqm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_we", "u_bridge.held_addr", "u_bridge.held_wdata"]
to = ["u_bridge.bus_we", "u_bridge.bus_addr", "u_bridge.bus_wdata"]
reason = "the held request is stable from before the request rises until the acknowledge returns, and the core loads it on the launch that follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
to = ["u_bridge.cfg_rdata"]
reason = "the core read data is loaded before the acknowledge rises, and clk_cfg takes it only after the acknowledge synchronizer"
