# Slew, load and fanout repair on the ECO's route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/repair_top.tcl
read_db $out/$::env(STAGE_IN).odb
read_slow_fast_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
apply_dont_use
set_layers
set block [ord::get_db_block]
set stage $::env(STAGE_OUT)

# A pin is mended from ECO_DRV_MARGIN percent below its limit: the new
# buffers' nets are timed on placement estimates until their route is
# extracted. The first pass runs always; a further pass runs only while
# pins are over their limits on the new route, up to ECO_DRV_PASSES.
set margin [expr {[info exists ::env(ECO_DRV_MARGIN)] ? $::env(ECO_DRV_MARGIN) : 10}]
set passes [expr {[info exists ::env(ECO_DRV_PASSES)] ? $::env(ECO_DRV_PASSES) : 3}]

# Extract the routed wires and annotate every scene with them. The
# placement estimate goes first, for nets that have no route yet.
define_process_corner -ext_model_index 0 X
proc drv_extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/${name}.spef
  set_clock_wire_layer
  estimate_parasitics -placement
  foreach scene [get_scenes *] {
    read_spef -corner $scene $::out/${name}.spef
  }
}

# Pins over their limits in any scene, written to a report and counted.
# OpenSTA's violation counts stop with a segmentation fault in
# CheckFanouts once the shift mode is read, so the report's lines are
# counted.
proc drv_report {name} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set report [open $::out/reports/${name}_drv.rpt w]
  puts -nonewline $report $text
  close $report
  set over [regexp -all {\(VIOLATED\)} $text]
  puts "report: $name pins over the slew, capacitance and fanout limits: $over"
  return $over
}

# Write the database ahead of each extraction, which rewrites the wires in
# it: on L16, extract_parasitics turned 3 router markers in a 13 by 15 um
# box into 22,529
write_db $out/$stage.odb

# Both modes are read once the wires are annotated, as in the ECO: the
# SDC again, so that the port budgets count from the registers' arrivals
# on the extracted wires, then the shift SDC into its own mode
drv_extract ${stage}_in
read_constraints $::env(SDC_FILE)
if {[info exists ::env(SHIFT_SDC_FILE)]} {
  read_shift_constraints
}
report_modes ${stage}_in
set over [drv_report ${stage}_in]

# The ECO repairs slew and load before its setup and hold repair and its
# new route, so the nets that either changes are checked here. Where this
# repair changes a net, every signal net is routed again inside its
# guides, as in the ECO, since the extraction has rewritten the wires.
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {$pass > 1 && $over == 0} {
    break
  }
  lassign [eco_snapshot] cells_before nets_before
  repair_design -slew_margin $margin -cap_margin $margin
  eco_legalize $cells_before
  set changed [eco_changed $cells_before $nets_before]
  puts "report: $stage pass $pass changed [dict size $changed] nets"
  if {[dict size $changed] == 0} {
    break
  }
  eco_route ${stage}_pass$pass $changed
  write_db $out/$stage.odb
  drv_extract ${stage}_pass$pass
  set over [drv_report ${stage}_pass$pass]
}
report_modes $stage
puts "report: $stage pins over the limits at the end: $over"
