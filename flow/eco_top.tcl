# Timing ECO on the routed top: setup and hold repair timed on the
# extracted wires, then the changed nets routed again
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/5_2_route.odb
read_slow_fast_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source [file dirname [info script]]/repair_top.tcl
apply_dont_use
set_layers
set block [ord::get_db_block]

# Time the routed database on its extracted wires, one annotation a scene.
# The placement estimate goes first, so that the nets that repair changes
# are timed on it, clock nets as M5. Without one, T16g's repair timed them
# with no wire (EST-0027). With the platform's clock wire, its second run
# read the four feeds it repeated 80 ps apart and hold at -157 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco_in.spef
set_clock_wire_layer
estimate_parasitics -placement
foreach scene [get_scenes *] {
  read_spef -corner $scene $out/5_3_eco_in.spef
}

# Read the SDC again, so that the port budgets count from the registers'
# arrivals on the extracted wires. On the lane's routed database this took
# other mean-arrival registers and moved slow setup from 15.2 to 6.2 ps.
# The shift SDC is read in the repair, after the SPEF, which on the lane
# gave the same figures as reading it before.
read_constraints $::env(SDC_FILE)
report_stage 5_3_eco_in

# Note what each cell and net is before the repair
source [file dirname [info script]]/eco_common.tcl
lassign [eco_snapshot] cells_before nets_before

# Repair in both modes at both corners, on the extracted wires and on
# placement estimates for the nets it touches. The margins are those of
# the stages before. ECO_SETUP_TNS is the share of failing endpoints that
# setup repair works on, and ECO_SETUP_ITERATIONS bounds it.
set repair_tns [expr {[info exists ::env(ECO_SETUP_TNS)] ? $::env(ECO_SETUP_TNS) : 100}]
set hold_buffers [expr {[info exists ::env(ECO_HOLD_BUFFER_PERCENT)] ? $::env(ECO_HOLD_BUFFER_PERCENT) : 3}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
# ECO_SLVT = 0 keeps SLVT out of the setup repair
set repair_slvt [expr {[info exists ::env(ECO_SLVT)] ? $::env(ECO_SLVT) : 1}]
set setup_iterations [expr {[info exists ::env(ECO_SETUP_ITERATIONS)] ? $::env(ECO_SETUP_ITERATIONS) : 400}]

# The changed nets get a new global route after the repair, and every
# other net keeps its own. An incremental global route stopped T14's ECO
# with RSZ-0074 (a net's route found to 1 of 2 pins) whenever repair added
# or removed a buffer, and T17i's with GRT-0703 (no segment reaching a pin)
# in setup repair.

# Repeat each group feed of the clock whose input wire is long. Its wire
# delay is the same at both corners, so T16f's north port registers came
# 38 ps after the mean at the fast corner and 25 ps after it at the slow
# one, and the north inputs had no hold window left.
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set clock [lindex [dict keys $arrivals] 0]
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}
set feed_wire_limit [expr {[info exists ::env(ECO_FEED_WIRE_PS)] ? $::env(ECO_FEED_WIRE_PS) : 30}]

# Measure every feed on the extracted wires before the first repeater
set long_feeds {}
foreach feed [$block getInsts] {
  if {![regexp {^clk_(core|ring)_[a-z]+_feed_[0-9]+$} [$feed getName]]} {
    continue
  }
  set net [[$feed findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set wire [expr {[clock_arrival_ps [$feed getName]/A fast] - [clock_arrival_ps [$driver getName]/Y fast]}]
  if {$wire > $feed_wire_limit} {
    lappend long_feeds [list $feed $driver $wire]
  }
}

# Put each repeater halfway between the feed and its driver
set repeaters 0
foreach entry $long_feeds {
  lassign $entry feed driver wire
  lassign [$driver getLocation] x0 y0
  lassign [$feed getLocation] x1 y1
  set name [string map {_feed_ _repeater_} [$feed getName]]
  insert_buffer -buffer_cell [[$feed getMaster] getName] -load_pins [list [$feed getName]/A] \
    -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "eco: repeater on %s, %.1f ps of wire at the fast corner" [$feed getName] $wire]
  incr repeaters
}

# Give the registers at the far end of a long leaf net their own buffer
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 50}]
lassign [eco_split_clock_leaves $clock_slew_limit] splits split_nets
puts "eco: $repeaters clock feed repeaters, $splits leaf splits for $split_nets nets over $clock_slew_limit ps"

# Mend the data nets over the slew and load limits. Every net is routed
# again after this, so a net's slew here is that of its old route: in
# T16g two long nets in the south-west corner (165 um to the
# ring_out_data[4] port buffer, 238 um to a repeater) passed with 10% of
# margin and came out of the new route at 366 and 405 ps, over the 320 ps
# limit. The margin is therefore 25%.
repair_design -slew_margin 25 -cap_margin 25

repair_top_timing 5_3_eco -setup_tns $repair_tns -slvt $repair_slvt -hold_margin $hold_margin -hold_percent $hold_buffers \
  -setup_iterations $setup_iterations

eco_legalize $cells_before
set changed [eco_changed $cells_before $nets_before]
eco_route 5_3_eco $changed

write_db $out/5_3_eco.odb
