# Hand-off views of one level
source [file dirname [info script]]/common.tcl
set views $::env(LEVEL_VIEWS)
file mkdir $views
read_db $::env(DATABASE)

# Abstract
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
  exit
}

# Load one corner alone. With several corners in one session, every model
# gets the slow corner's clock-to-output.
set corner $::env(VIEW)
read_corner_libraries $corner

# Copy the functional SDC without set_driving_cell, which
# write_timing_model would add into every arc
file mkdir $out/model
set model_sdc $out/model/${design}_$corner.sdc
set source [open $::env(MODE_SDC)]
set copy [open $model_sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

# Time the routed level on its extracted parasitics with the tree built,
# so that the port delays count from the registers' mean clock arrival
# and the model carries the clock insertion
set ::clock_tree_built 1
read_constraints $model_sdc
read_spef $views/${design}_$corner.spef
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $design $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Record each clock's mean register arrival and, for a clock forwarded
# through an output port, every clock's early and late arrival at that
# port. The neighbours' budgets count from these figures.
set report_file $out/reports/${design}_${corner}_clocks.rpt
set report [open $report_file w]
puts $report "$design $corner clocks, [file tail $::env(MODE_SDC)] on extracted parasitics (ps)"
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name registers means
  if {[dict size $means] == 0} {
    set line "clock $name reaches no register"
  } else {
    set line [format "clock %s mean register arrival %.1f (%d registers)" $name \
      [expr {[lindex [dict values $means] 0] * 1e12}] [dict size $registers]]
  }
  puts $report $line
  puts "views: $design $corner $line"
}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {![$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [::clock_arrival::edges $vertex rise min]
    set late [::clock_arrival::edges $vertex rise max]
    dict for {key time} $early {
      lassign $key arriving scene edge
      if {![dict exists $late $key]} {
        continue
      }
      set early_ps [expr {$time * 1e12}]
      set late_ps [expr {[dict get $late $key] * 1e12}]
      set line [format "forwarded %s clock %s %s early %.1f late %.1f mean %.1f" [get_full_name $pin] \
        $arriving $edge $early_ps $late_ps [expr {($early_ps + $late_ps) / 2}]]
      puts $report $line
      puts "views: $design $corner $line"
    }
  }
}
close $report
puts "views: wrote $report_file"

# Take each forwarded clock off before the model is written, or the model
# gets an arc from that output to itself, which OpenSTA reads back with
# STA-1212. The top's core clock starts at the PLL inside the block, so
# its model has no arcs for the core interfaces either, and the SoC
# times those from the SDC's budgets and the clock report above.
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      puts "views: $design $corner model leaves out the forwarded clock [get_name $clock]"
      delete_generated_clock $clock
      break
    }
  }
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"
