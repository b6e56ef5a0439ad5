# Merge engine top-level sign-off

include = ["signoff/merge_engine.limits.toml", "signoff/merge_engine.bumps.toml"]
design = "design.json"
patience = 4

# The top's build folder, the lane's, and the lane's views: the routed
# lane's, or the placed lane's for an early run
[vars]
top = "build/merge_engine"
lane = "build/merge_lane"
lane_views = "build/merge_lane/views"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128_model.sv"]

[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["sim/core_pll_model.sv"]

[[macro]]
name = "merge_lane"
lef = "$lane_views/merge_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane_views/merge_lane_ss.lib", typical = "$lane_views/merge_lane_tt.lib", fast = "$lane_views/merge_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/merge_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_engine_shift.sdc"]

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { test_scan_enable = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# scan ports outside shift: the engine's own chains timed as lane ports
# (0.476 ns outside), the lanes' chains with 0.3 ns outside, since the
# lane's pin takes the other half period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# the core reset seen by the north, west and east neighbours
[[timing.port]]
name = "rst_core_out_n"
modes = ["func"]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "rst_core_out_n"
modes = ["shift"]
output_ns = [0.0, 4.0]

# functional ports in shift, timed on the 10 ns scan clock
[[timing.port]]
name = "mc_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "md_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# reserved fields of the west and north records
[[allow]]
what = "unread_input"
names = ["mc_mv_data[70]", "mc_mv_data[71]", "mc_mv_data[72]", "mc_mv_data[73]", "mc_mv_data[74]",
  "mc_mv_data[75]", "mc_mv_data[76]", "mc_mv_data[77]", "mc_mv_data[78]", "mc_mv_data[79]",
  "mc_mv_data[80]", "mc_mv_data[81]", "mc_mv_data[82]", "mc_mv_data[83]", "mc_mv_data[84]",
  "mc_mv_data[85]", "mc_mv_data[86]", "mc_mv_data[87]", "mc_mv_data[88]", "mc_mv_data[89]",
  "mc_mv_data[90]", "mc_mv_data[91]", "mc_mv_data[92]",
  "ref_fill_data[133]", "ref_fill_data[134]", "ref_fill_data[135]"]
reason = "reserved bits of the motion record ([92:70]) and of the fill beat ([135:133]), which the interface lets the sender drive to any value"

# the ring node's handshake between clk_ring and clk_core, and the PLL's lock
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_ack", "u_ring_node.core_request", "u_pll.lock"]
gated_by = ["u_clock_reset.rst_core_top_n"]
reason = "request and acknowledge levels of the ring node's four-phase handshake, and the PLL's lock for the ring's status register, each into a two-flop synchroniser; the core's synchroniser is cleared by the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_status", "u_ring_node.hold_rdata"]
to = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "read data and status held by the core until the acknowledge, whose synchronised level enables the ring's response registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_addr", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "request address, data and direction held by the ring until the acknowledge, whose synchronised request level enables every core register write and the read capture"

# resets into their synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_clock_reset.u_power_core.chain", "u_clock_reset.u_power_ring.chain", "u_clock_reset.u_ring_release.chain", "u_clock_reset.u_ring_start.chain"]
reason = "the ring reset port, asserted asynchronously and released through reset synchronisers in each clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_start.chain", "u_clock_reset.u_power_core.chain", "u_clock_reset.u_power_ring.chain"]
reason = "the core reset port, asserted asynchronously and released through reset synchronisers in each clock"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_release.chain[1]", "u_pll.lock", "u_pll_control.reset_bit"]
reason = "the core's internal resets (loss of lock, the ring's PLL reset bit, the core release seen by the ring nodes) assert asynchronously and release through reset synchronisers of the receiving clock"

# each lane takes the core reset on its core registers and on its ring
# node's reset synchroniser, which the lane's own sign-off lists
[[crossing]]
scheme = "other"
from = ["u_clock_reset.core_lane_tree", "u_clock_reset.u_core_start.chain[1]"]
to = ["u_lane_*.rst_core_n"]
reason = "the core reset into each lane, timed on clk_core at the lane's core registers and taken into clk_ring by the lane ring node's reset synchroniser"
