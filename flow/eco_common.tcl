# ECO steps of the lane and the top

# Pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Note what each cell is and where it stands, and what each net joins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  return [list $cells_before $nets_before]
}

# Only new and resized cells move: the rest are locked while the rows are
# legalized
proc eco_legalize {cells_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Count what changed: the cells that are new, resized or moved, and the
# nets whose pins changed or that reach such a cell
proc eco_changed {cells_before nets_before} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      dict set changed $name 1
    }
  }
  puts "eco: [dict size $moved] cells new, resized or moved, [dict size $changed] nets changed"
  return $changed
}

# Give the registers at the far end of a long leaf net their own buffer.
# The tree builder clustered some port registers with registers 180 um
# away (123 ps of clock slew at u_fill_ready_copy on T16f). Far registers
# are grouped within 40 um, and each group gets a buffer at its centre.
proc eco_split_clock_leaves {clock_slew_limit} {
  set far {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      dict lappend far [[$iterm getNet] getName] $iterm
    }
  }
  set splits 0
  dict for {name iterms} $far {
    set groups {}
    foreach iterm [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}}}} $iterms] {
      lassign [[$iterm getInst] getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] gx gy
        if {abs($x - $gx) + abs($y - $gy) <= 40000} {
          lset groups $index 1 [concat [lindex $groups $index 1] [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list $iterm]]
      }
    }
    foreach group $groups {
      set members [lindex $group 1]
      set sx 0
      set sy 0
      set pins {}
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      set count [llength $members]
      set cell [expr {$count > 8 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$sx / $count / 1000.0}] [expr {$sy / $count / 1000.0}]] \
        -buffer_name clk_leaf_split_$splits -net_name clk_leaf_split_${splits}_net
      incr splits
    }
  }
  return [list $splits [dict size $far]]
}

# Save and restore a net's global route guides
proc save_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}
proc restore_guides {net guides} {
  $net clearGuides
  foreach record [lreverse $guides] {
    lassign $record layer via_layer x0 y0 x1 y1 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# Keep the global route of every net that the ECO did not change. A new
# global route of every net gave back what repair had gained: T17's repair
# took setup from -56.2 to +0.1 ps on the extracted wires, and after a new
# global and detailed route of every net it read -54.9 ps. The router's
# guides are kept in the database; those of unchanged nets are put back
# after the new global route, in their order.
proc eco_route {stage changed} {
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
      set guides [save_guides $net]
      if {[llength $guides] > 0} {
        dict set kept [$net getName] $guides
      }
    }
  }
  puts "eco: global route of [dict size $kept] unchanged nets kept"

  # Route every signal net in detail again, inside its guides. With only the
  # changed nets' wires removed, the lane's trial of this step, with a new
  # global route of every net, reported over a million markers in the
  # router's first pass, and was stopped. The wires are removed before
  # global route, which leaves a net with wires as it is: T16g's ECO removed
  # them after, and its global route took 333 new nets of 72,000.
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed signal nets removed"
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  pin_access
  global_route -congestion_report_file $::out/reports/${stage}_congestion.rpt -verbose
  dict for {name guides} $kept {
    restore_guides [$block findNet $name] $guides
  }
  puts "eco: guides of [dict size $kept] unchanged nets put back"
  check_placement -verbose
  global_connect
  fail_on "supplies" [supply_faults]

  # Route in detail. The router's own checker covers the whole block.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::out/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  set markers 0
  if {[file exists $::out/reports/${stage}_drc.rpt]} {
    set drc [open $::out/reports/${stage}_drc.rpt]
    while {[gets $drc line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
  }
  puts "report: $stage router markers $markers"
}
