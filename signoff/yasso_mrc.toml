include = "signoff/yasso_mrc.limits.toml"
design = "design.json"

# The signed-off layout is the flow's own
[vars]
layout = "build/flow/results/ihp-sg13g2/yasso_mrc/base"

[files]
synth = "build/flow/results/ihp-sg13g2/yasso_mrc/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; scan_out is tied low in the RTL"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req"]
to = ["u_reg_core.u_req_sync.*"]
reason = "request of the register transfer into clk_core, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.xfer_ack"]
to = ["u_reg_port.u_ack_sync.*"]
reason = "acknowledge of the register transfer into clk_reg, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_alive"]
to = ["u_reg_port.u_alive_sync.*"]
reason = "the register side learns of a core reset through a two-flop synchronizer"

# Held transfer data
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_write", "u_reg_port.xfer_addr", "u_reg_port.xfer_wdata"]
reason = "loaded only at launch and stable while the request is high; the core captures them on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.xfer_rdata"]
reason = "loaded before the acknowledge rises and stable until the request falls; the register side takes them when the synchronized acknowledge completes a read"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so the tester drives every flop's reset from the pin; the pins are held inactive during shift"

# Power at the peak workload
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The chip's taps, at the centres of the block's supply pins: five per rail on
# TopMetal2 along the north and south die edges, the two rails alternating.
# They move with the floorplan, and the floorplan check holds them to the pins.
sources.VDD = [
    ["TopMetal2", 173.185, 6.62],
    ["TopMetal2", 744.960, 6.62],
    ["TopMetal2", 1316.735, 6.62],
    ["TopMetal2", 1888.510, 6.62],
    ["TopMetal2", 2460.290, 6.62],
    ["TopMetal2", 173.185, 1940.08],
    ["TopMetal2", 744.960, 1940.08],
    ["TopMetal2", 1316.735, 1940.08],
    ["TopMetal2", 1888.510, 1940.08],
    ["TopMetal2", 2460.290, 1940.08],
]
sources.VSS = [
    ["TopMetal2", 459.070, 14.12],
    ["TopMetal2", 1030.850, 14.12],
    ["TopMetal2", 1602.625, 14.12],
    ["TopMetal2", 2174.400, 14.12],
    ["TopMetal2", 2746.175, 14.12],
    ["TopMetal2", 459.070, 1932.58],
    ["TopMetal2", 1030.850, 1932.58],
    ["TopMetal2", 1602.625, 1932.58],
    ["TopMetal2", 2174.400, 1932.58],
    ["TopMetal2", 2746.175, 1932.58],
]
