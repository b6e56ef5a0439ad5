# Merge engine, functional mode

source /opt/signoff/sdc.tcl

# Core clock

# The PLL view has no arc from ref_clk to clk_out, so the core clock is
# created on the PLL output pin. The test mode is held low below, so the
# clock mux passes it on to every core register.
create_clock -name clk_core -period 952 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan is off in this mode, so the test mode and the scan enable are tied low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_enable]

# Forwarded core clock. The generated clock makes the port a clock source,
# so that its insertion delay is reported, rather than an output with no
# delay. No data is timed against it: the port budgets count from the mean
# arrival of clk_core at the port registers, and the SoC tree delivers
# clk_core_out to the neighbours at that arrival.
create_generated_clock -name clk_core_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports clk_core_out]

# Reference and ring clocks. The reference reaches only the PLL, whose
# lock output it launches.
create_clock -name clk_ref -period 10000 [get_ports clk_ref]
set_clock_uncertainty -setup 30 [get_clocks clk_ref]
set_clock_uncertainty -hold 8 [get_clocks clk_ref]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# The scan clock is stopped in this mode
set_case_analysis 0 [get_ports clk_scan]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# North interface, reference-frame cache
set north_outside 620
set north_inputs [get_ports {ref_req_ready ref_fill_valid ref_fill_data*}]
set north_outputs [get_ports {ref_req_valid ref_req_tile* ref_fill_ready}]
set_input_delay {*}[at_mean_arrival clk_core] -max $north_outside $north_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $north_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $north_outside $north_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $north_outputs

# West interface, motion-context block
set west_outside 430
set west_inputs [get_ports {mc_mv_valid mc_mv_data* mc_src_valid mc_src_data*}]
set west_outputs [get_ports {mc_mv_ready mc_src_ready}]
set_input_delay {*}[at_mean_arrival clk_core] -max $west_outside $west_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $west_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $west_outside $west_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $west_outputs

# East interface, mode decision
set east_outside 380
set east_inputs [get_ports md_ready]
set east_outputs [get_ports {md_valid md_result*}]
set_input_delay {*}[at_mean_arrival clk_core] -max $east_outside $east_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $east_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $east_outside $east_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $east_outputs

# The core reset seen by the neighbours
set_output_delay {*}[at_mean_arrival clk_core] -max $north_outside [get_ports rst_core_out_n]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_out_n]

# South interface, register ring
set ring_outside 4000
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}[at_mean_arrival clk_ring] -max $ring_outside $ring_inputs
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival clk_ring] -max $ring_outside $ring_outputs
set_output_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_outputs

# Scan ports. The test controller holds them still outside shift, but
# they are timed here as a lane port is, with half the period outside, so
# that the chains' first and last flops stay next to their pins.
set scan_outside 476
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $scan_outside $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $scan_outside $scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $scan_outputs

# The lanes' chains run from their ports straight to the lane pins, whose
# own budget inside the lane is 476 ps. Their ports get 300 ps outside,
# which leaves 176 ps for the wire across the spine.
set lane_scan_outside 300
set lane_scan_inputs {}
set lane_scan_outputs {}
for {set bit 4} {$bit < 28} {incr bit} {
  lappend lane_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend lane_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival clk_core] -max $lane_scan_outside $lane_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $lane_scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $lane_scan_outside $lane_scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $lane_scan_outputs

# Ring scan ports
set_input_delay {*}[at_mean_arrival clk_ring] -max $ring_outside [get_ports scan_ring_in]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 [get_ports scan_ring_in]
set_output_delay {*}[at_mean_arrival clk_ring] -max $ring_outside [get_ports scan_ring_out]
set_output_delay {*}[at_mean_arrival clk_ring] -min 0 [get_ports scan_ring_out]

# Crossings between the ring and core clocks, which are asynchronous. Each
# one enters a two-flop synchronizer, a reset synchronizer or a word held
# stable by a handshake, so its delay is bounded to one core period and
# its hold check is void.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# PLL lock, launched by the reference clock and asynchronous to the ring
# and core clocks. It enters a two-flop synchronizer on clk_ring and
# asserts the core reset synchronizer at once, so its paths are bounded to
# one core period with no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks {clk_core clk_ring}]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks {clk_core clk_ring}]

# Asynchronous reset ports. They may change at any time, so they arrive at
# 0 with no clock. Each asserts reset synchronizers at once and is released
# through them, so it is bounded to one core period with no hold check.
set async_ports [get_ports {rst_core_n rst_ring_n}]
set_input_delay 0 $async_ports
set_max_delay 952 -ignore_clock_latency -from $async_ports
set_false_path -hold -from $async_ports

# The PLL's reset and divider pins change only while the PLL is held in
# reset. Paths from the PLL control registers end there, but the PLL's
# view has no setup or hold check on them, so they stay untimed.

# Two-cycle paths in the candidate loop. Each launching register changes
# only at an edge two or more core cycles before any capture that depends
# on it; scripts/multicycle_paths.py checks this in every bench test
# (tb/multicycle_tb.sv). The hold checks stay at the launch edge.
#
# third_select is written at the end of the list build's first cycle
# (build_valid); match_q_n captures at the end of its third (list_valid).
# A CU starts only while none is in flight, so no build_valid comes
# between them.
set list_launch [get_cells {u_candidate_loop.u_merge_list.third_select*}]
set list_capture [get_cells {u_candidate_loop.u_lane_assign.match_q_n*}]
set_multicycle_path 2 -setup -from $list_launch -to $list_capture
set_multicycle_path 1 -hold -from $list_launch -to $list_capture

# chosen_q and entry_q_n hold the lanes' candidates from the list's
# assignment until the next list. Apart from the lane ports and the next
# list's compares, they reach registers only through winner_motion: the
# history-follow and prune flags of the list (directly and through the
# neighbour store's bypass), the neighbour store's entries and held
# neighbours, and the history tables' shift and entries. Each of these
# selects winner_motion only in the winner_valid cycle, and the history
# entries in the cycle after it. Those cycles come after every lane has
# taken its candidate and given its cost, and the next assignment is at
# least four cycles after the next CU's start, so no list or assignment
# is written at the edge before either cycle.
set winner_launch [get_cells {u_candidate_loop.u_lane_assign.chosen_q* u_candidate_loop.u_lane_assign.entry_q_n*}]
set winner_capture [get_cells {u_candidate_loop.u_merge_list.a1_same* u_candidate_loop.u_merge_list.b1_same*
  u_candidate_loop.u_merge_list.eligible* u_candidate_loop.u_merge_list.pruned*
  u_candidate_loop.u_neighbour_store.g_entry*entry* u_candidate_loop.u_neighbour_store.g_held*motion*
  u_candidate_loop.u_history_16.shift_q* u_candidate_loop.u_history_32.shift_q*
  u_candidate_loop.u_history_16.g_entry*stored* u_candidate_loop.u_history_32.g_entry*stored*}]
set_multicycle_path 2 -setup -from $winner_launch -to $winner_capture
set_multicycle_path 1 -hold -from $winner_launch -to $winner_capture
