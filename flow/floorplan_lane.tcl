# Lane floorplan
source [file dirname [info script]]/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries ss
read_verilog $out/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist by query
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQNx* [$master getName]]} {
      incr scan_flops
    }
  }
}
set sram_inputs 0
foreach inst $macros {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      incr sram_inputs
    }
  }
}

# Size the core. Scan swaps each flop for a wider SDFH. Hold repair puts
# about five buffers on each SRAM input, and repair and the clock tree add
# about 15% to the scan netlist. Taps are counted from a first outline.
set utilization 0.52
set aspect 1.4
set repair_share 0.15
set hold_per_input 5
set scan_area [expr {$scan_flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set repair_area [expr {$repair_share * ($cell_area + $scan_area)}]
set hold_area [expr {$hold_per_input * $sram_inputs * [master_area BUFx2_ASAP7_75t_R]}]
set tap_area 0.0
set tap_distance 25.0
foreach pass {1 2} {
  set needed [expr {$cell_area + $scan_area + $repair_area + $hold_area + $tap_area + $macro_area}]
  set core_area [expr {$needed / $utilization}]
  set width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$aspect * $width / 0.27}]
  set tap_area [expr {$rows * ($width / $tap_distance + 2) * [master_area TAPCELL_ASAP7_75t_R]}]
}
puts [format "floorplan: netlist cells  %9.1f um2" $cell_area]
puts [format "floorplan: scan swap      %9.1f um2 (%d flops)" $scan_area $scan_flops]
puts [format "floorplan: repair, tree   %9.1f um2 (%.0f%%)" $repair_area [expr {100 * $repair_share}]]
puts [format "floorplan: hold buffers   %9.1f um2 (%d SRAM inputs x %d)" $hold_area $sram_inputs $hold_per_input]
puts [format "floorplan: taps           %9.1f um2" $tap_area]
puts [format "floorplan: SRAMs          %9.1f um2 (%d)" $macro_area [llength $macros]]
puts [format "floorplan: core at %.0f%%  %9.1f um2" [expr {100 * $utilization}] $core_area]

# Fit the outline. Steps of 0.432 um in x fall on the site and the M5
# track, and the 2.16 um margin puts the SRAMs' M4 pins on track. The
# width is rounded up, which keeps the utilization a little under target.
set x_step 0.432
set row_h 0.27
set margin 2.16
set core_w [expr {(-0.8 * $margin + sqrt(0.64 * $margin * $margin + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set die_w [expr {ceil(($core_w + 2 * $margin) / $x_step) * $x_step}]
set die_h [expr {round($aspect * $die_w * 1000) / 1000.0}]

# Keep the outline within the specification's area (DIE_AREA_MAX, um2).
# Where the cells outgrow the estimate, the utilization rises above its
# target instead.
if {[info exists ::env(DIE_AREA_MAX)]} {
  while {$die_w * $die_h > $::env(DIE_AREA_MAX)} {
    set die_w [expr {$die_w - $x_step}]
    set die_h [expr {round($aspect * $die_w * 1000) / 1000.0}]
  }
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_w - $margin}]
set core_y1 [expr {$core_y0 + floor(($die_h - 2 * $margin) / $row_h + 1e-6) * $row_h}]
puts [format "floorplan: die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um" \
  $die_w $die_h [expr {$die_h / $die_w}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl
set_layers

# Order the SRAMs by the bank number in their names
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> index] && ![regexp {([0-9]+)[^0-9]*$} $name -> index]} {
    error "floorplan: no bank number in $name"
  }
  lappend banks [list $index $name]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4} {
  error "floorplan: found [llength $banks] SRAMs, expected 4"
}

# Place the SRAMs along the south edge in two pairs, with the pairs back to
# back at the middle. Banks 0 and 2 are mirrored so that each pair's pins
# face the channel between its banks. Logic fills the strips outside.
set sram_w [expr {[[[$block findInst [lindex $banks 0 1]] getMaster] getWidth] / double($dbu)}]
set channel 20.0
set middle [expr {$die_w / 2}]
set x1 [expr {floor(($middle - $sram_w) / $x_step) * $x_step}]
set x2 [expr {ceil(($x1 + $sram_w) / $x_step) * $x_step}]
set x0 [expr {round(($x1 - $channel - $sram_w) / $x_step) * $x_step}]
set x3 [expr {round(($x2 + $sram_w + $channel) / $x_step) * $x_step}]
if {$x0 < $core_x0 || $x3 + $sram_w > $core_x1} {
  error "floorplan: the SRAMs and their channels do not fit the core"
}
foreach bank $banks x [list $x0 $x1 $x2 $x3] orient {MY R0 MY R0} {
  lassign $bank index name
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient -exact
  puts [format "floorplan: bank %d %s at %.3f %.3f %s" $index $name $x $core_y0 $orient]
}
set channel_0 [list [expr {$x0 + $sram_w}] $x1]
set channel_1 [list [expr {$x2 + $sram_w}] $x3]
puts [format "floorplan: channels %.3f and %.3f um, strips %.3f and %.3f um" \
  [expr {[lindex $channel_0 1] - [lindex $channel_0 0]}] [expr {[lindex $channel_1 1] - [lindex $channel_1 0]}] \
  [expr {$x0 - $core_x0}] [expr {$core_x1 - $x3 - $sram_w}]]

# Fix the SRAMs with a halo
set halo 2.0
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}

# Cut rows around the SRAMs and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo
fail_on "macro placement" [macro_faults]

# Keep room in the channels. Each channel takes the hold buffers of two
# SRAMs, about 1,400 cells, and the read alignment, so the placer may fill
# it to half its density at most.
set sram_top [expr {$core_y0 + [[[$block findInst [lindex $banks 0 1]] getMaster] getHeight] / double($dbu)}]
foreach channel [list $channel_0 $channel_1] {
  lassign $channel left right
  create_blockage -region [list [expr {$left + $halo}] $core_y0 [expr {$right - $halo}] $sram_top] -max_density 50
}

# Place the signal pins on the north edge in data-flow order, with clk_core
# at the middle. Pins alternate between M3 and M5.
set west_groups {ring_in_* scan_ring_in scan_in* clk_ring rst_ring_n node_id* fill_* src_* rst_core_n test_*}
set east_groups {cand_* miss_* cost_* scan_out* scan_ring_out ring_out_*}
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name in $names || $name in $group} {
        continue
      }
      if {[string match $pattern $name]} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set west [ports_of $west_groups]
set east [ports_of $east_groups]
set placed [concat $west $east clk_core]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}

set pin_depth 0.4
set edge_clearance 4.0
proc pin_at {name layer x} {
  if {$layer eq "M3"} {
    set pitch 0.036
    set offset 0.009
    set width 0.018
  } else {
    set pitch 0.048
    set offset 0.012
    set width 0.024
  }
  set x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$::die_h - $::pin_depth / 2}]] \
    -pin_size [list $width $::pin_depth] -force_to_die_boundary
}
pin_at clk_core M5 $middle
set west_step [expr {($middle - $edge_clearance) / ([llength $west] + 1)}]
set east_step [expr {($die_w - $edge_clearance - $middle) / ([llength $east] + 1)}]
set position 0
foreach name [lreverse $west] {
  incr position
  pin_at $name [expr {$position % 2 ? "M3" : "M5"}] [expr {$middle - $position * $west_step}]
}
set position 0
foreach name $east {
  incr position
  pin_at $name [expr {$position % 2 ? "M3" : "M5"}] [expr {$middle + $position * $east_step}]
}
puts [format "floorplan: %d pins west of clk_core at %.3f um, %d east at %.3f um" \
  [llength $west] $west_step [llength $east] $east_step]

write_db $out/2_floorplan.odb
