# Top clock trunk and local trees
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/4_place.odb
read_slow_fast_libraries
read_constraints $::env(SDC_FILE)
apply_dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_layers
set_clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
  return [ord::microns_to_dbu $value]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc clean_name {name} {
  return [string map {"\\" "" [ _ ] _ . _ / _} $name]
}

# Put a buffer on a net and return its output net
proc add_stage {net name master x y} {
  set buffer [new_buffer $name $master $x $y]
  [$buffer findITerm A] connect $net
  set output [new_clock_net ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}

# Lay repeaters along a path of points (um), evenly, at most step um
# apart, the last at the path's end, and return the last repeater's net.
# The nets join the trunk's wire rule unless rule is 0.
proc lay_trunk {net name master path step {rule 1}} {
  set lengths {}
  set total 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set count [expr {max(1, int(ceil($total / $step)))}]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set distance [expr {$total * $stage / $count}]
    set index 0
    while {$index < [llength $lengths] - 1 && $distance > [lindex $lengths $index]} {
      set distance [expr {$distance - [lindex $lengths $index]}]
      incr index
    }
    lassign [lindex $path $index] x0 y0
    lassign [lindex $path $index+1] x1 y1
    set share [expr {[lindex $lengths $index] > 0 ? $distance / [lindex $lengths $index] : 1.0}]
    set net [add_stage $net ${name}_[expr {$stage - 1}] $master \
      [um [expr {$x0 + $share * ($x1 - $x0)}]] [um [expr {$y0 + $share * ($y1 - $y0)}]]]
    if {$rule} {
      lappend ::trunk_nets $net
    }
  }
  return $net
}

# Floorplan landmarks: lane columns, the spine, the PLL and its keep-out
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "merge_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 6} {
  error "cts: [llength $lanes] merge_lane instances, 6 expected"
}
set south_top 0
set north_bottom 1e12
set columns {}
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$lane getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  dict lappend columns [$box xMin] $lane
}
set columns [lsort -integer -stride 2 -index 0 $columns]
set column_x0 [dict keys $columns]
set spine_y [microns [expr {($south_top + $north_bottom) / 2}]]
set lane_west [microns [lindex $column_x0 0]]
set north_row [microns $north_bottom]
set south_row [microns $south_top]
set cuts {}
foreach west [lrange $column_x0 0 end-1] east [lrange $column_x0 1 end] {
  set west_edge [[[lindex [dict get $columns $west] 0] getBBox] xMax]
  lappend cuts [microns [expr {($west_edge + $east) / 2}]]
}
set pll_box [[$block findInst u_pll] getBBox]
set keepout 8.0
set strip_x [expr {([microns [$pll_box xMax]] + $keepout + $lane_west) / 2}]
puts [format "cts: spine at y %.1f, column cuts at x %s, west strip trunk at x %.1f" \
  $spine_y [join [lmap x $cuts {format %.1f $x}] " "] $strip_x]

# Column of a point, by the cuts between lane columns
proc column_of {x} {
  set column 0
  foreach cut $::cuts {
    if {$x > $cut} {
      incr column
    }
  }
  return $column
}

# The lanes' own tree latency from their slow view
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

# Find the clock mux from the PLL output, and move it beside the PLL's
# clock pin, where the south test pins are also near
set pll_net [[[$block findInst u_pll] findITerm clk_out] getNet]
set mux ""
foreach iterm [$pll_net getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
  }
}
if {$mux eq ""} {
  error "cts: nothing loads the PLL's clk_out"
}
set core_root ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set core_root [$iterm getNet]
  }
}
set mux_x [expr {[microns [$pll_box xMax]] + $keepout + 1.0}]
set mux_y [expr {[microns [$pll_box yMax]] + 2.0}]
$mux setLocation [um $mux_x] [um $mux_y]
if {[regexp {^(AO21|AO22|MUX2|OA21)[^_]*_ASAP7_75t_[RLS]+$} [[$mux getMaster] getName] -> function]} {
  replace_cell [get_cells [$mux getName]] ${function}x2_ASAP7_75t_L
}
puts "cts: clock mux [$mux getName] ([[$mux getMaster] getName]) at $mux_x $mux_y, drives [$core_root getName]"

# Take the forwarded clock's port buffer off the root while the trees
# are built. The builder counts the port as a sink and its balancer then
# delays the branch that feeds it by over a nanosecond.
set port_buffer [[[$block findBTerm clk_core_out] getNet] getFirstOutput]
if {$port_buffer eq "NULL"} {
  error "cts: clk_core_out has no driver"
}
set port_input [[$port_buffer getInst] findITerm A]
set port_net [$port_input getNet]
$port_input disconnect

# Sort the sinks of a clock's root net into groups: the lanes' pins of
# each column, and the top's registers and clock gates by region and
# by column of the spine
proc sink_groups {root clock_pin} {
  set groups {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$iterm getAvgXY] ok x y
    set x [microns $x]
    if {[$master getName] eq "merge_lane"} {
      if {[$iterm getMTerm] ne [$master findMTerm $clock_pin]} {
        error "cts: lane pin [$inst getName]/[[$iterm getMTerm] getName] on the $clock_pin root"
      }
      dict lappend groups lanes_[column_of $x] $iterm
      continue
    }
    if {![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      error "cts: [$inst getName] ([$master getName]) loads the $clock_pin root"
    }
    if {[microns $y] > $::north_row} {
      set group north
    } elseif {[microns $y] < $::south_row} {
      set group south
    } elseif {$x < $::lane_west} {
      set group west
    } else {
      set group column_[column_of $x]
    }
    dict lappend groups $group $iterm
  }
  return $groups
}

# Build one clock's trunk: up the west strip from the root's driver to the
# spine, east to the middle column, and a tap on each column at matched
# stages. Each tap drives its column's two lane pins and the root buffer
# of each register group in its stretch of the spine.
set trunk_nets {}
set group_roots {}
set gated_nets {}
set trunk_master BUFx16f_ASAP7_75t_L
set trunk_step 200.0
set tap_master BUFx12f_ASAP7_75t_L
set root_master BUFx8_ASAP7_75t_L
proc build_trunk {clock root clock_pin start strip_x spine_y rule} {
  set block [ord::get_db_block]
  set groups [sink_groups $root $clock_pin]
  foreach group [dict keys $groups] {
    foreach iterm [dict get $groups $group] {
      $iterm disconnect
    }
  }
  set lane_xs {}
  for {set column 0} {$column <= [llength $::cuts]} {incr column} {
    set pins [dict get $groups lanes_$column]
    lappend lane_xs [microns [lindex [[lindex $pins 0] getAvgXY] 1]]
  }
  set split_x [lindex $lane_xs 1]
  lassign $start start_x start_y

  # Trunk to the split, from a driver beside the root's own
  set root [add_stage $root ${clock}_trunk_root $::trunk_master [um $start_x] [um $start_y]]
  if {$rule} {
    lappend ::trunk_nets $root
  }
  set split_net [lay_trunk $root ${clock}_trunk $::trunk_master \
    [list $start [list $strip_x $start_y] [list $strip_x $spine_y] [list $split_x $spine_y]] $::trunk_step $rule]

  # Taps at matched wire and stages: every branch buffer stands half way
  # between the split and the outer taps, so that each tap sees the same
  # two wires and two buffers from the split, the middle one by turning back
  set half [expr {($split_x - [lindex $lane_xs 0]) / 2}]
  set taps {}
  for {set column 0} {$column < [llength $lane_xs]} {incr column} {
    set x [lindex $lane_xs $column]
    if {$x > $split_x} {
      set branch_x [expr {$split_x + $half}]
      set branch_y $spine_y
    } else {
      set branch_x [expr {$split_x - $half}]
      set branch_y [expr {$x < $split_x ? $spine_y : $spine_y + 2.0}]
    }
    set branch [add_stage $split_net ${clock}_branch_$column $::trunk_master [um $branch_x] [um $branch_y]]
    set tap [add_stage $branch ${clock}_tap_$column $::tap_master [um $x] [um $spine_y]]
    if {$rule} {
      lappend ::trunk_nets $branch $tap
    }
    foreach iterm [dict get $groups lanes_$column] {
      $iterm connect $tap
    }
    lappend taps $tap
  }

  # Register groups: a root buffer each, fed from its tap
  dict for {group iterms} $groups {
    if {[string match lanes_* $group]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[string match column_* $group]} {
      set column [lindex [split $group _] end]
    } elseif {$group in {west south}} {
      set column 0
    } else {
      set column [column_of [microns $mean_x]]
    }
    set tap_x [lindex $lane_xs $column]
    set feed [lindex $taps $column]
    set root_x [um $tap_x]
    set root_y [um $spine_y]

    # Take a group that lies away from its tap there on a branch of its
    # own. Where its path from the split is about as long as a column's
    # (two wires of half each), the branch leaves the split as a column's
    # does, with the same two buffers and the same wire, so that it keeps
    # the columns' mix of wire and cell delay at every corner. A feed from
    # a tap instead adds its wire to the column's, and wire delay does not
    # scale with the corner as the cells' does: in T16f the north
    # registers fed from tap 0 over 157 um stood 25 ps after the mean at
    # the slow corner and 38 ps at the fast one.
    set tap_distance [expr {abs([microns $mean_x] - $tap_x) + abs([microns $mean_y] - $spine_y)}]
    set split_distance [expr {abs([microns $mean_x] - $split_x) + abs([microns $mean_y] - $spine_y)}]
    if {$tap_distance > 40.0 && abs($split_distance - 2 * $half) < $tap_distance} {
      set along [expr {$split_distance / 2}]
      set leg [expr {abs([microns $mean_x] - $split_x)}]
      if {$along <= $leg} {
        set branch_x [expr {$split_x + ([microns $mean_x] > $split_x ? $along : -$along)}]
        set branch_y $spine_y
      } else {
        set branch_x [microns $mean_x]
        set branch_y [expr {$spine_y + ([microns $mean_y] > $spine_y ? 1 : -1) * ($along - $leg)}]
      }
      set branch [add_stage $split_net ${clock}_${group}_branch $::trunk_master [um $branch_x] [um $branch_y]]
      set feed [add_stage $branch ${clock}_${group}_tap $::tap_master $mean_x $mean_y]
      if {$rule} {
        lappend ::trunk_nets $branch $feed
      }
      set root_x $mean_x
      set root_y $mean_y
      puts [format "cts: %s group %s fed from the split over %.1f um, its tap %.1f um away" \
        $clock $group $split_distance $tap_distance]
    } elseif {$tap_distance > 40.0} {
      set feed [lay_trunk $feed ${clock}_${group}_feed $::tap_master \
        [list [list $tap_x $spine_y] [list [microns $mean_x] $spine_y] [list [microns $mean_x] [microns $mean_y]]] \
        $::trunk_step 0]
      set root_x $mean_x
      set root_y $mean_y
    }
    set group_net [add_stage $feed ${clock}_${group}_root $::root_master $root_x $root_y]
    foreach iterm $iterms {
      $iterm connect $group_net
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend ::gated_nets $gated
          odb::dbStringProperty_create $inst clock_group ${clock}_$group
        }
      } else {
        odb::dbStringProperty_create $inst clock_group ${clock}_$group
      }
    }
    lappend ::group_roots $group_net
    puts [format "cts: %s group %s, %d sinks, root at %.1f %.1f" $clock $group [llength $iterms] \
      [microns $root_x] [microns $root_y]]
  }
  puts "cts: $clock trunk of [llength $::trunk_nets] nets so far, taps at x [join [lmap x $lane_xs {format %.1f $x}] { }]"
}
build_trunk clk_core $core_root clk_core [list $mux_x $mux_y] $strip_x $spine_y 1

# The ring clock takes the same structure from its port, beside the core
# trunk and below it along the spine, without the wide rule at 100 MHz
set ring_root [[$block findBTerm clk_ring] getNet]
lassign [[$block findBTerm clk_ring] getFirstPinLocation] ok ring_x ring_y
build_trunk clk_ring $ring_root clk_ring [list [microns $ring_x] [expr {[microns $ring_y] + 2.0}]] \
  [expr {$strip_x + 3.0}] [expr {$spine_y - 6.0}] 0

# Mark the trunk for the later stages and give it its wire rule
odb::dbStringProperty_create $block clock_trunk_nets [lmap net $trunk_nets {$net getName}]

# Build the local trees below the group roots and the clock gates. The
# builder is given the nets, so the trunk stays as laid. The core clock
# starts on the PLL's clk_out, whose LEF use is CLOCK, and the builder
# takes no clock-use output as a net's driver (CTS-0122), so the pin is
# marked as a signal while the trees are built.
set pll_clock [[$db findMaster core_pll] findMTerm clk_out]
$pll_clock setSigType SIGNAL
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -clk_nets [join [lmap net [concat $group_roots $gated_nets] {$net getName}] " "] \
  -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
$pll_clock setSigType CLOCK
$port_input connect $port_net
puts "cts: local trees built below [llength $group_roots] group roots and [llength $gated_nets] clock gates"
detailed_placement

# Time the tree from here on
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Slow arrival (ps) at a pin
proc arrival {pin clock} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals $clock slow]} {
    error "cts: no slow $clock arrival at $pin"
  }
  return [expr {[dict get $arrivals $clock slow] * 1e12}]
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Put a chain of buffers ahead of input pins of one net
proc delay_ahead {iterms name count} {
  set net [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] ok x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [add_stage $net ${name}_$stage BUFx4_ASAP7_75t_L $x $y]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Report the taps' arrivals
foreach clock {clk_core clk_ring} {
  set times {}
  for {set column 0} {[$block findInst ${clock}_tap_$column] ne "NULL"} {incr column} {
    lappend times [format %.1f [arrival ${clock}_tap_$column/A $clock]]
  }
  puts "cts: $clock taps at [join $times { }] ps"
}

# Group of each register, by the property left on it or on its gate
proc register_group {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set group [odb::dbStringProperty_find $inst clock_group]
  if {$group ne "NULL"} {
    return [list [$group getValue] ""]
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set gate [$driver getInst]
    set group [odb::dbStringProperty_find $gate clock_group]
    if {$group ne "NULL"} {
      return [list [$group getValue] [$gate getName]]
    }
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return [list "" ""]
}

# Slow arrivals of the top's registers, by group and by gate
proc group_arrivals {} {
  set groups {}
  set leaves {}
  set ::leaf_loads {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      lassign [register_group $pin] group gate
      if {$group eq ""} {
        continue
      }
      set time [expr {[dict get $corners slow] * 1e12}]
      dict lappend groups $group $time
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set leaf [[$driver getInst] getName]
        dict lappend leaves $group [list $leaf $time]
        dict lappend ::leaf_loads $leaf $iterm
      }
    }
  }
  return [list $groups $leaves]
}

# Delay the registers of one leaf by a chain of buffers: ahead of the
# leaf where it drives registers alone, else at the registers' own pins.
# A group root, or a buffer of the builder that drives registers and
# further buffers, would otherwise move everything below it: T16's first
# trees padded such a buffer and its leaves both, and their registers came
# 180 ps late.
proc delay_leaf {leaf name count} {
  set loads [dict get $::leaf_loads $leaf]
  set inputs 0
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  set inst [[ord::get_db_block] findInst $leaf]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  if {[string match *_root $leaf] || $inputs > [llength $loads] || $input eq "NULL"} {
    delay_ahead $loads ${name}_loads $count
  } else {
    delay_ahead [list $input] $name $count
  }
  return $count
}

# Level the leaves of each group to its 90th percentile register. Given
# the nets, the builder balances neither the gated branches against the
# ungated registers nor the gates against each other: T15's first tree
# spread the top's registers from 691 to 878 ps at the slow corner, and
# a gated branch 281 ps late on an ungated register cost 250.8 ps of
# setup. Each leaf buffer or clock gate whose registers come early gets
# buffers ahead of it.
set delayed 0
set added 0
for {set round 0} {$round < 2} {incr round} {
  lassign [group_arrivals] groups leaves
  set moved 0
  dict for {group arrivals} $groups {
    set sorted [lsort -real $arrivals]
    set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    set by_leaf {}
    foreach entry [dict get $leaves $group] {
      dict lappend by_leaf {*}$entry
    }
    dict for {leaf times} $by_leaf {
      set count [expr {int(round(($target - [mean $times]) / 25.0))}]
      if {$count <= 0} {
        continue
      }
      incr moved [delay_leaf $leaf [clean_name $leaf]_level_$round $count]
      incr delayed
    }
  }
  incr added $moved
  detailed_placement
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}
puts "cts: $delayed leaves delayed by $added buffers"
lassign [group_arrivals] groups leaves
foreach group [lsort [dict keys $groups]] {
  set sorted [lsort -real [dict get $groups $group]]
  puts [format "cts: %s registers from %.1f to %.1f ps, median %.1f" $group \
    [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# Bring the lanes' registers and each group's median register to one
# arrival: the lanes' pin arrival plus their view's latency, or the latest
# group where that is later. The early side gets buffers, about 25 ps
# each at the slow corner, ahead of its group root or lane pin.
set pad_delay 25.0
foreach clock {clk_core clk_ring} {
  set internal [lane_view_latency $clock]
  for {set round 0} {$round < 4} {incr round} {
    set lane_times {}
    foreach lane $lanes {
      dict set lane_times [$lane getName] [arrival [$lane getName]/$clock $clock]
    }
    lassign [group_arrivals] groups leaves
    set medians {}
    dict for {group arrivals} $groups {
      if {[string match ${clock}_* $group]} {
        dict set medians $group [median $arrivals]
      }
    }
    set lane_target [expr {[mean [dict values $lane_times]] + $internal}]
    if {$round == 0} {
      set target [expr {max($lane_target, [tcl::mathfunc::max {*}[dict values $medians]])}]
    }
    set line [format "cts: %s round %d, target %.1f ps, lane registers at %.1f (pins %.1f to %.1f)," \
      $clock $round $target $lane_target [tcl::mathfunc::min {*}[dict values $lane_times]] \
      [tcl::mathfunc::max {*}[dict values $lane_times]]]
    set moved 0
    dict for {lane time} $lane_times {
      set count [expr {int(round(($target - $time - $internal) / $pad_delay))}]
      if {$count > 0} {
        delay_ahead [list [[$block findInst $lane] findITerm $clock]] ${lane}_${clock}_delay_$round $count
        incr moved $count
      }
    }
    dict for {group time} $medians {
      append line [format " %s %.1f" [string range $group [string length $clock]+1 end] $time]
      set count [expr {int(round(($target - $time) / $pad_delay))}]
      if {$count > 0} {
        delay_ahead [[$block findInst ${group}_root] findITerm A] ${group}_delay_$round $count
        incr moved $count
      }
    }
    puts "$line, $moved buffers added"
    if {$moved == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Level every leaf to the common target. The group padding above moves
# each group by its median, so a leaf that the levelling inside its group
# left short stays early: on T15 a south register 48 ps ahead of the mean
# captured a lane-list path at -65.7 ps, and the rst_core_out_n register,
# alone on its group's root, stood 101 ps ahead. Registers on a group's
# root take their buffers at their own pins. A leaf that comes late, deep
# below a clock gate, moves up its local tree a level a round (T15's
# latest register, 883.4 ps, came to 836.3 ps on its placement).
set leaf_slack 20.0

# Move a late leaf buffer up one level of its local tree, onto the net
# that feeds its driver. Both that net's driver and the leaf's own must be
# the builder's buffers, and the net must have room: on T16's first tree,
# leaves moved onto a clock gate's own output (an ICGx1 then driving 17
# buffers) came 350 ps late.
proc is_tree_buffer {iterm} {
  if {$iterm eq "NULL"} {
    return 0
  }
  set inst [$iterm getInst]
  return [expr {[string match clkbuf_* [$inst getName]] && ![string match *_level_* [$inst getName]]
    && ![string match *_final_* [$inst getName]] && [regexp {^BUFx(8|12)} [[$inst getMaster] getName]]}]
}
proc pull_up {leaf} {
  set inst [[ord::get_db_block] findInst $leaf]
  if {![string match clkbuf_* $leaf]} {
    return 0
  }
  set input [$inst findITerm A]
  set parent [[$input getNet] getFirstOutput]
  if {![is_tree_buffer $parent]} {
    return 0
  }
  set upper [[[$parent getInst] findITerm A] getNet]
  if {![is_tree_buffer [$upper getFirstOutput]] || [llength [$upper getITerms]] > 9} {
    return 0
  }
  $input disconnect
  $input connect $upper
  return 1
}

foreach clock {clk_core clk_ring} {
  set late_leaves 0
  for {set round 0} {$round < 3} {incr round} {
    set lane_times {}
    foreach lane $lanes {
      lappend lane_times [arrival [$lane getName]/$clock $clock]
    }
    set target [expr {[mean $lane_times] + [lane_view_latency $clock]}]
    lassign [group_arrivals] groups leaves
    set moved 0
    set late_leaves 0
    dict for {group entries} $leaves {
      if {![string match ${clock}_* $group]} {
        continue
      }
      set by_leaf {}
      foreach entry $entries {
        dict lappend by_leaf {*}$entry
      }
      dict for {leaf times} $by_leaf {
        set gap [expr {$target - [mean $times]}]
        if {$gap < -$leaf_slack} {
          incr late_leaves
          incr moved [pull_up $leaf]
          continue
        }
        set count [expr {int(round($gap / $pad_delay))}]
        if {$gap < $leaf_slack || $count <= 0} {
          continue
        }
        incr moved [delay_leaf $leaf [clean_name $leaf]_final_$round $count]
      }
    }
    puts [format "cts: %s final levelling round %d, target %.1f ps, %d buffers added, %d leaves over %.0f ps late" \
      $clock $round $target $moved $late_leaves $leaf_slack]
    if {$moved == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
lassign [group_arrivals] groups leaves
foreach group [lsort [dict keys $groups]] {
  set sorted [lsort -real [dict get $groups $group]]
  puts [format "cts: %s registers from %.1f to %.1f ps, median %.1f, after levelling" $group \
    [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# Give the trunk its wire rule: the kit's next legal width on M6 and M7,
# 0.16 um, at the wide-wire spacing. Global route keeps it where it puts a
# net on those layers, and the detailed router was seen to move a short
# stretch down at the default width to free a pin, so the widths are read
# back from the routed database.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets given the clock_trunk rule"

# Buffer the long wires into the clock mux. Its test mode and scan clock
# inputs come from the south pins, and repair_design leaves nets that
# carry a clock alone (1.48 ns of slew at the mux on T12q).
set line_buffers 0
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || $net eq $pll_net} {
    continue
  }
  lassign [$driver getAvgXY] ok from_x from_y
  lassign [$iterm getAvgXY] ok to_x to_y
  set count [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / [um 60.0])}]
  set name [clean_name [$mux getName]_[[$iterm getMTerm] getName]]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set share [expr {double($stage) / ($count + 1)}]
    set net [add_stage $net ${name}_line_$stage BUFx4_ASAP7_75t_L \
      [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
    $net setSigType SIGNAL
    incr line_buffers
  }
  $iterm disconnect
  $iterm connect $net
}
puts "cts: clock mux inputs given $line_buffers line buffers"

# Legalize and report
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner
}
write_db $out/4_cts_tree.odb
