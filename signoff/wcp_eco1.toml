# ECO 1 (STATUS.STALL and STALLS) on release 1.0's routed layout, release 1.1
include = "signoff/wcp.limits.toml"
name = "wcp-eco1"
design = "build/eco1/design.json"

# The tester drives clk_core and clk_axi from one source in shift, and the
# chip divides clk_axi from clk_core in functional use.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/eco1/synth/wcp.v"
def = "build/flow/results/ihp-sg13g2/wcp/eco1/6_final.def"
gds = "build/flow/results/ihp-sg13g2/wcp/eco1/6_final.gds"

# Release 1.0's final database is the start, and only the ECO's own cells
# and the nets they touch may change.
[frozen]
start = "build/flow/results/ihp-sg13g2/wcp/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 is a functional change on the released layout: no released cell moves and the block's abstract stays as handed off"

# Goals from the ECO plan's estimate (about 150 to 180 cells), set before
# the first run
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/wcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan and stitched after global placement, and the ECO's flops join those chains"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset ports, each asserted and released through a two-flop synchronizer on its own domain's clock"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "constant_output"
names = ["rec_data[60]", "rec_data[61]", "rec_data[62]"]
reason = "bits 62:60 of every record are 0 by the record format of the interface specification"
