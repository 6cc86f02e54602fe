# The 125 MHz speed grade of wcp: the same layout, netlist and constraint
# files as signoff/wcp.toml, judged under the grade's limits, with the bench
# run at a core clock period of 8 ns
include = "signoff/wcp125.limits.toml"
name = "wcp125"
design = "design125.json"

# The tester drives clk_core and clk_axi from one source in shift, and the
# chip divides clk_axi from clk_core in functional use.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/synth/wcp.v"
def = "build/flow/results/ihp-sg13g2/wcp/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/wcp/eco/6_final.gds"

# The functional constraints serve both speed grades; this configuration
# judges the 125 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/wcp_func.sdc"]
vars = { CORE_PERIOD_NS = "8" }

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
reason = "the scan flops and chains are put in after the floorplan and stitched after global placement"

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

# Cases for release 2.0's clock gates on the CORDIC phase path and on the
# registers that load once a row or once a ping. They cover pings of 1 to 20
# rows and longer from every start modulo 8, gaps around the rows whose phase
# is kept, pings back to back without gaps (the long test adds no random
# gaps), the first pings after a clean and after a mid-traffic core reset, sets
# changed or kept between pings, and commits in the cycles around a ping start.
[[extra_bench]]
top = "wcp_tb"
files = ["tb/wcp_tb.sv"]
plusargs = [
  "+test=vectors +case=power_lengths,power_gaps +seed=21",
  "+test=long +case=power_lengths +seed=22",
  "+test=vectors +case=power_first,power_config,power_race +seed=23",
  "+test=long +case=power_race +seed=24",
  "+test=reset_core +case=power_first +seed=25",
]

# Commit and CONFIG_BUSY timing of the interface specification, at exact
# clk_core and clk_axi edges: commits just before and after a ping's first
# beat, reads of STATUS and CTRL around the take, and both ends of
# CONFIG_BUSY with the record stream free, held and stalling the input, and
# after a row that completes a decimation window
[[extra_bench]]
top = "config_timing_tb"
files = ["tests/config_timing/config_timing_tb.sv"]
plusargs = [
  "+test=commit",
  "+test=pending",
  "+test=busy",
]

# Release 7.0's rules at the ports: no tile bank missing with rec_ready held
# high after pings of every length band, the places and the exact count at
# which a first beat may wait, the discard state after a core reset with each
# marking of a ping's last row, and the AXI slave and its core-domain fields
# around a core reset at both clk_axi phases. The 3,184-row rate run
# (+test=rate_long) runs in make port-faults.
[[extra_bench]]
top = "port_faults_tb"
files = ["tests/port_faults/port_faults_tb.sv"]
plusargs = [
  "+test=bank_rate",
  "+test=bank_hold",
  "+test=resync",
  "+test=axi_reset_accept",
  "+test=read_before_reset",
]

# Power budget of the 125 MHz grade on the workload at the typical corner:
# release 2.0's 51.9 mW scaled with the clock rate (51.9 x 1.25)
[[goal]]
figure = "power_mw"
max = 64.9
