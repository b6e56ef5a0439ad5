# Electrical ECO on the routed lane
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_common.tcl
read_db $out/5_2_route.odb
read_slow_fast_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
apply_dont_use
set_layers

# Time the routed wires, one annotation a scene. Nets that the repair
# changes are timed on placement estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco_in.spef
set_clock_wire_layer
estimate_parasitics -placement
foreach scene [get_scenes *] {
  read_spef -corner $scene $out/5_3_eco_in.spef
}
read_constraints $::env(SDC_FILE)
report_stage 5_3_eco_in
lassign [eco_snapshot] cells_before nets_before

# Give the far registers of a clock leaf their own buffer where their
# clock slew reads over 70 ps at the slow corner, near sign-off's 60 ps
# at the typical one. L13's new route of its leaves left the select of
# the bank read words at 67.7 ps typical (82.2 ps slow).
lassign [eco_split_clock_leaves 70] splits split_nets
puts "eco: $splits leaf splits for $split_nets clock nets over 70 ps"

# Mend slew and load on the extracted wires. L12's select of the bank read
# words (data_bank, 91 loads on one BUFx6f) passed global route and came
# out of detailed route at 374 ps against the 320 ps limit. Every net is
# routed again after this, so the margin is the top ECO's 25%.
repair_design -slew_margin 25 -cap_margin 25

# Repair setup, then hold, on the same wires. L13 read -2.4 ps of slow
# setup on its extracted wires after detailed route, and the new route
# moves a path by a few ps, so setup gets 5 ps of margin. As at global
# route, SLVT comes in only for a second pass while setup still fails:
# without it L13's repair stayed at -3.3 ps, on a fill buffer gate's
# enable.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5 -verbose
if {[sta::worst_slack -max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  apply_dont_use
  repair_timing -setup -setup_margin 5 -verbose
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "eco: hold repair stopped at its buffer share"
}
apply_dont_use
report_stage 5_3_eco_repaired

# Route again, with the global route of every unchanged net kept
eco_legalize $cells_before
set changed [eco_changed $cells_before $nets_before]
eco_route 5_3_eco $changed

write_db $out/5_3_eco.odb
