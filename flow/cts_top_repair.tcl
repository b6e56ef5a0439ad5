# Top clock tree: lane balance and repair
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/4_cts_tree.odb
read_slow_fast_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
apply_dont_use
set_layers
set_clock_wire_layer
set block [ord::get_db_block]
estimate_parasitics -placement

# The latency that a lane's view gives from its clock pin to its registers
proc lane_view_latency {pin} {
  foreach lib $::env(MACRO_LIBS_SS) {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      continue
    }
    set start [string first max_clock_tree_path $text $start]
    if {$start >= 0 && [regexp -start $start {values\("([0-9.]+)"\)} $text -> latency]} {
      return $latency
    }
  }
  error "cts: no max_clock_tree_path at $pin in $::env(MACRO_LIBS_SS)"
}

# Mean slow arrival at the top's registers and at the lanes' pins, in ps
proc mean_arrivals {clock lane_pins} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "cts: no register latencies of $clock"
  }
  set registers {}
  dict for {pin corners} [dict get $all $clock] {
    lappend registers [expr {[dict get $corners slow] * 1e12}]
  }
  set lanes {}
  foreach pin $lane_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} {
      error "cts: no slow $clock arrival at $pin"
    }
    lappend lanes [expr {[dict get $arrivals $clock slow] * 1e12}]
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes]}] \
    [expr {[tcl::mathfunc::max {*}$lanes] - [tcl::mathfunc::min {*}$lanes]}]]
}

# Put a chain of buffers ahead of one input pin
proc delay_ahead {iterm name count} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${stage}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
}

# Balance each lane clock against the top's registers: the lanes'
# registers see their pin's arrival plus the view's latency, and the
# early side gets buffers at the foot of its branch, about 20 ps each
foreach clock {clk_core clk_ring} {
  set internal [lane_view_latency $clock]
  set lane_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "merge_lane"} {
      lappend lane_pins [$inst getName]/$clock
    }
  }
  lassign [[odb::dbStringProperty_find $block register_root_$clock] getValue] name pin
  set register_root [[$block findInst $name] findITerm $pin]
  set lane_root [[$block findInst lane_${clock}_root] findITerm A]
  for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    lassign [mean_arrivals $clock $lane_pins] register_mean lane_mean lane_spread
    set offset [expr {$lane_mean + $internal - $register_mean}]
    puts [format "cts: %s registers at %.1f ps, lane pins at %.1f ps (spread %.1f), lane registers at %.1f ps, offset %.1f ps" \
      $clock $register_mean $lane_mean $lane_spread [expr {$lane_mean + $internal}] $offset]
    set count [expr {int(abs($offset) / 20.0)}]
    if {$count == 0} {
      break
    }
    if {$offset > 0} {
      delay_ahead $register_root ${clock}_register_delay_$round $count
    } else {
      delay_ahead $lane_root ${clock}_lane_delay_$round $count
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Read the constraints again, so that the port delays count from the
# balanced arrivals
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "cts: clock skew and latency at the $corner corner"
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}

# Repair setup with RVT and LVT, and SLVT only where that is not enough.
# SETUP_REPAIR = 0 leaves it out, for a first pass whose clock gate
# enables miss by far and whose repair ran for over an hour (run T7).
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  if {[sta::worst_slack -max] < 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    apply_dont_use
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  }
}
puts "cts: setup repaired"

# Repair hold at both corners, with the margin of the lane's. HOLD_REPAIR
# = 0 leaves it out, for a first pass whose tree spreads the registers
# over 266 ps and whose repair placed 3,127 buffers in 45 minutes with the
# worst miss unchanged (run T9).
set hold_margin 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
if {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts "cts: hold repaired with $hold_margin ps of margin"
}
apply_dont_use

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
fail_on "supplies" [supply_faults]
report_stage 4_cts

write_db $out/4_cts.odb
