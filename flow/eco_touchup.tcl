# Third ECO round of prs_tx: touch-up on the extraction of the second round's result
# The second round repairs on placement estimates, so only the extraction of its routed
# result shows a net that it pushed over a limit (runs/signoff_07.rst). This round
# mends those nets alone, and repairs only the hold that its clock splits move.
source flow/settings.tcl
foreach name {ECO_ODB_IN ECO_ODB_OUT ECO_SPEF_DIR TOUCHUP_LEAVES} {
  if {![info exists ::env($name)]} {
    error "touch-up: set $name"
  }
}
set odb_in $::env(ECO_ODB_IN)
set odb_out $::env(ECO_ODB_OUT)
set spef_dir $::env(ECO_SPEF_DIR)
set reports [file dirname $odb_out]
file mkdir $reports

read_db $odb_in
source flow/eco_session.tcl
set micron [$block getDbUnitsPerMicron]
set original_pins [net_pins]
if {[load_mode func] > 0} {
  error "touch-up: $spef_dir does not match $odb_in"
}
report_mode "touch-up before"

remove_fillers
set original_cells [cell_records]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Room beside a driver
# Where the nearest free place leaves a weak driver's edge over the target, the buffer goes
# right beside the driver in its own row, or next to its output pin in the row above or
# below, and the cells from there to the nearest gap that holds the buffer shift along
# the row by its width. A fixed cell or a tap, the row's end or more than
# touchup_push_cells cells in the way close that side. A tie cell keeps the legaliser's
# padding of one site. Of the open sides, the one that puts the buffer's centre nearest to
# the output pin is applied. The moves are returned as {cell x y old_x old_y} for the
# buffer and each cell that shifted, the buffer first, or empty where no side has room.
proc push_plan {row at direction width skip} {
  global kit_tie_cell touchup_push_cells
  set block [ord::get_db_block]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set cells {}
  foreach other [$block getInsts] {
    if {$other in $skip || [$other getPlacementStatus] eq "NONE"} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$row_box yMax] || [$other_box yMax] <= [$row_box yMin]
        || [$other_box xMax] <= [$row_box xMin] || [$other_box xMin] >= [$row_box xMax]} continue
    set pad [expr {[[$other getMaster] getName] eq $kit_tie_cell ? $site : 0}]
    set fixed [expr {[$other getPlacementStatus] in {FIRM LOCKED COVER}
      || [[$other getMaster] getType] ni {CORE CORE_ANTENNACELL}
      || [$other_box yMax] - [$other_box yMin] != [$row_box yMax] - [$row_box yMin]}]
    lappend cells [list $other [$other_box xMin] [$other_box xMax] $pad $fixed]
  }
  set moves {}
  if {$direction eq "right"} {
    set end [expr {$at + $width}]
    foreach cell [lsort -integer -index 1 $cells] {
      lassign $cell other x0 x1 pad fixed
      if {$x1 <= $at} continue
      if {$x0 - $pad >= $end} break
      if {$x0 < $at || $fixed || [llength $moves] >= $touchup_push_cells} {
        return blocked
      }
      set x [expr {$end + $pad}]
      lassign [$other getLocation] old_x old_y
      lappend moves [list $other $x $old_y $old_x $old_y]
      set end [expr {$x + $x1 - $x0 + $pad}]
    }
    if {$end > [$row_box xMax]} {
      return blocked
    }
  } else {
    set end $at
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
      lassign $cell other x0 x1 pad fixed
      if {$x0 >= $at + $width} continue
      if {$x1 + $pad <= $end} break
      if {$x1 > $at + $width || $fixed || [llength $moves] >= $touchup_push_cells} {
        return blocked
      }
      set x [expr {$end - $pad - ($x1 - $x0)}]
      lassign [$other getLocation] old_x old_y
      lappend moves [list $other $x $old_y $old_x $old_y]
      set end [expr {$x - $pad}]
    }
    if {$end < [$row_box xMin]} {
      return blocked
    }
  }
  return $moves
}

proc room_beside {driver buffer} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set box [$inst getBBox]
  set pin [$driver getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set best {}
  set best_distance ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set offset [expr {[$row_box yMin] - [$box yMin]}]
    if {$offset ni [list 0 $height -$height] || [$row_box xMax] <= $pin_x || [$row_box xMin] > $pin_x} continue
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    if {$offset == 0} {
      set sides [list right [$box xMax] left [expr {[$box xMin] - $width}]]
    } else {
      # the boundary of the cell under the pin, or the pin's own site in a gap
      set right [expr {$origin + (($pin_x - $origin) / $site) * $site}]
      set left [expr {$right - $width}]
      foreach other [$block getInsts] {
        if {$other eq $buffer || [$other getPlacementStatus] eq "NONE"} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]
            && [$other_box xMin] <= $pin_x && [$other_box xMax] > $pin_x} {
          set right [$other_box xMax]
          set left [expr {[$other_box xMin] - $width}]
        }
      }
      set sides [list right $right left $left]
    }
    foreach {direction at} $sides {
      set moves [push_plan $row $at $direction $width [list $buffer $inst]]
      if {$moves eq "blocked"} continue
      set distance [expr {abs($at + $width / 2 - $pin_x) + abs([$row_box yMin] + $height / 2 - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        lassign [$buffer getLocation] old_x old_y
        set best [list $row [linsert $moves 0 [list $buffer $at [$row_box yMin] $old_x $old_y]]]
      }
    }
  }
  if {![llength $best]} {
    return {}
  }
  lassign $best row moves
  $buffer setOrient [$row getOrient]
  foreach move $moves {
    lassign $move other x y
    $other setLocation $x $y
    $other setPlacementStatus PLACED
  }
  return $moves
}

# The narrowest core cell of a height at least as wide as a width, in database units: a
# probe for a gap that holds a driver and its buffer side by side
proc narrowest_master {width height} {
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] ne "CORE" || [$master getHeight] != $height || [$master getWidth] < $width} continue
      if {$best eq "" || [$master getWidth] < [$best getWidth]} {
        set best $master
      }
    }
  }
  if {$best eq ""} {
    error "touch-up: no core cell $width wide"
  }
  return $best
}

# Each size of eco_drive_buffers from the largest beside the driver, until one is within
# the target: its moves stay applied and are returned, with the sizes tried and their
# edges. Where none is within the target, every move is undone and no moves are returned.
proc beside_sizes {driver buffer target} {
  global eco_drive_buffers
  set tries {}
  foreach master $eco_drive_buffers {
    replace_cell [$buffer getName] $master
    set moves [room_beside $driver $buffer]
    if {![llength $moves]} continue
    set edge [buffer_edge $buffer]
    lappend tries [list $master $edge]
    if {$edge <= $target} {
      return [list $moves $tries]
    }
    foreach move [lreverse $moves] {
      lassign $move other x y old_x old_y
      $other setLocation $old_x $old_y
    }
  }
  return [list {} $tries]
}

# The input edge of a buffer on the estimates of its nets
proc buffer_edge {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    }
  }
  get_property [get_pins [$buffer getName]/A] slew_max
}

# Data nets over a limit at ss
# A net whose driver pin breaks the limit gets a buffer at its driver, sized to what the
# driver can drive (insert_drive_buffer). Where the driver is already one of the strong
# cells of eco_strong_drivers, the edge comes from the wire's resistance, which a buffer
# beside it does not shorten: a repeater then goes halfway between the driver and the
# pins over the limit (every load, where only the driver pin is over), and takes those
# pins. On eco_42's extraction six nets with a buf_8 at their driver and up to eleven
# antenna diodes broke the limit at their far end (runs/route_10.rst). Clock nets are left
# to the split below.
set violating [lsort -unique [concat [violators max_slew] [violators max_capacitance] [violators max_fanout]]]
set clock_nets [sta::find_all_clk_nets]
set nets {}
foreach name $violating {
  set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  if {$net ni $clock_nets && $net ni $nets} {
    lappend nets $net
  }
}
set repeaters 0
set pushed {}
set db [ord::get_db]
set target [expr {[sta::max_slew_check_limit] * (1 - $eco_slew_margin / 100.0)}]
foreach net $nets {
  set driver ""
  set far {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $violating} {
        lappend far $iterm
      }
    }
  }
  if {$driver eq ""} {
    error "touch-up: [$net getName] is over a limit and has no driving cell"
  }
  # A buffer behind a slow input mends nothing, unless the input's own net gets its buffer
  # in this round too: a chain is mended from its first net on.
  set inst [$driver getInst]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && "[$inst getName]/[[$input getMTerm] getName]" in $violating
        && [$input getNet] ni $nets} {
      error "touch-up: [$net getName] follows from a violating input of [$inst getName], whose net gets no buffer"
    }
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set strong 0
  foreach pattern $eco_strong_drivers {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set strong 1
    }
  }
  if {$strong} {
    if {![llength $far]} {
      set far $loads
    }
    set far_x 0.0
    set far_y 0.0
    foreach iterm $far {
      set box [$iterm getBBox]
      set far_x [expr {$far_x + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set far_y [expr {$far_y + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
    set x [expr {($x + $far_x / [llength $far]) / 2}]
    set y [expr {($y + $far_y / [llength $far]) / 2}]
    puts [format "touch-up: %s (driver %s, %s) gets a repeater at %.1f, %.1f um for %d of %d loads" \
      [$net getName] [$inst getName] [[$inst getMaster] getName] $x $y [llength $far] [llength $loads]]
    insert_drive_buffer $net $x $y eco_touchup eco_touchup_net $far
    incr repeaters
  } else {
    puts "touch-up: [$net getName] gets a buffer at [$inst getName] ([[$inst getMaster] getName])"
    set buffer [$block findInst [insert_drive_buffer $net $x $y eco_touchup eco_touchup_net]]
    set free [list [[$buffer getMaster] getName] [buffer_edge $buffer]]
    set free_orient [$buffer getOrient]
    if {[lindex $free 1] > $target} {
      lassign [beside_sizes $driver $buffer $target] moves tries
      set beside_tries $tries
      if {![llength $moves]} {
        # The driver's rows have no room: the driver moves to the nearest gap that holds
        # it, and the buffer goes beside it there.
        lassign [$inst getLocation] home_x home_y
        set home_orient [$inst getOrient]
        set place [nearest_free_site [$inst getMaster] $x $y $eco_drive_radius]
        if {[llength $place]} {
          lassign $place place_x place_y place_orient
          $inst setOrient $place_orient
          $inst setLocation $place_x $place_y
          lassign [beside_sizes $driver $buffer $target] moves
          if {[llength $moves]} {
            dict set pushed [$inst getName] [list $place_x $place_y]
            puts [format "touch-up: %s moved %.1f um to %.1f, %.1f um" [$inst getName] \
              [expr {(abs($place_x - $home_x) + abs($place_y - $home_y)) / double($micron)}] \
              [expr {$place_x / double($micron)}] [expr {$place_y / double($micron)}]]
          } else {
            $inst setOrient $home_orient
            $inst setLocation $home_x $home_y
          }
        }
      }
      if {![llength $moves]} {
        # Nor has the row of that gap: the driver and the buffer move together to the
        # nearest gap that holds both, each size from the largest.
        lassign [$inst getLocation] home_x home_y
        set home_orient [$inst getOrient]
        lassign [$buffer getLocation] buffer_x buffer_y
        set buffer_orient [$buffer getOrient]
        foreach master $eco_drive_buffers {
          set probe [narrowest_master [expr {[[$inst getMaster] getWidth] + [[$db findMaster $master] getWidth]}] \
            [[$inst getMaster] getHeight]]
          set place [nearest_free_site $probe $x $y $eco_drive_radius]
          if {![llength $place]} continue
          lassign $place place_x place_y place_orient
          replace_cell [$buffer getName] $master
          $inst setOrient $place_orient
          $inst setLocation $place_x $place_y
          $buffer setOrient $place_orient
          $buffer setLocation [expr {$place_x + [[$inst getMaster] getWidth]}] $place_y
          set edge [buffer_edge $buffer]
          lappend tries [list $master $edge]
          if {$edge <= $target} {
            set moves [list [list $buffer [expr {$place_x + [[$inst getMaster] getWidth]}] $place_y $buffer_x $buffer_y]]
            dict set pushed [$inst getName] [list $place_x $place_y]
            puts [format "touch-up: %s moved %.1f um to %.1f, %.1f um with its buffer" [$inst getName] \
              [expr {(abs($place_x - $home_x) + abs($place_y - $home_y)) / double($micron)}] \
              [expr {$place_x / double($micron)}] [expr {$place_y / double($micron)}]]
            break
          }
          $inst setOrient $home_orient
          $inst setLocation $home_x $home_y
          $buffer setOrient $buffer_orient
          $buffer setLocation $buffer_x $buffer_y
        }
      }
      if {![llength $moves]} {
        # the size with the fastest edge, where none is within the target
        set kept [lindex [lsort -real -index 1 [concat [list $free] $beside_tries]] 0]
        replace_cell [$buffer getName] [lindex $kept 0]
        if {$kept ne $free} {
          set moves [room_beside $driver $buffer]
        } else {
          $buffer setOrient $free_orient
        }
        buffer_edge $buffer
      }
      foreach move [lrange $moves 1 end] {
        lassign $move other x y
        dict set pushed [$other getName] [list $x $y]
      }
      puts [format "touch-up: %s beside %s, %s of %d cells shifted, input edge %.3f ns on its estimate" \
        [$buffer getName] [$inst getName] [[$buffer getMaster] getName] [expr {max(0, [llength $moves] - 1)}] \
        [get_property [get_pins [$buffer getName]/A] slew_max]]
    }
  }
}

# Leaf clock nets over the edge limit at tt, and clock nets over a limit at ss
# flow/leaf_edges.tcl lists the leaf nets from the same extraction. The driver is cloned
# with its inputs, and the clone takes the half of the sinks at the far end of the longer
# axis. A leaf net's clone stands among the sinks that it takes. Any other clock net over
# a limit at ss is a trunk or tree net, such as a trunk hub that drives eight inverters:
# its clone stands at the nearest free place to the driver, so that the net ahead of
# them keeps its length.
set file [open $::env(TOUCHUP_LEAVES)]
set split [lmap line [split [string trim [read $file]] \n] {lindex $line 0}]
close $file
set hubs {}
foreach name $violating {
  set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  if {$net in $clock_nets && [$net getName] ni $split && [$net getName] ni $hubs} {
    lappend hubs [$net getName]
  }
}
# A hub's clone takes a pin on the net ahead of the hub. The incremental global route laid
# that net again from scratch: on route_11 it gave clk_smp_trunk_29_clk 959 um of met2
# guides where the route had 947 um on met4, its resistance at ss rose from 296 to
# 1,636 ohm, and its loads' edges from 0.32 to 0.72 ns. Such a net keeps the guides of
# its route, with a bridge on each layer of touchup_bridge_layers over the box of the
# hub's and the clone's input pins, widened by touchup_bridge_margin.
set kept_guides {}
proc save_guides {iterm} {
  global kept_guides
  set net [$iterm getNet]
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                     [$guide isConnectedToTerm]]
  }
  dict set kept_guides [$net getName] [list $saved $iterm [[$iterm getMTerm] getName]]
}

proc restore_guides {} {
  global kept_guides touchup_bridge_layers touchup_bridge_margin
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin [expr {round($touchup_bridge_margin * [$block getDbUnitsPerMicron])}]
  dict for {name kept} $kept_guides {
    lassign $kept saved hub_iterm mterm
    set net [$block findNet $name]
    set replaced [llength [$net getGuides]]
    foreach guide [lrange [$net getGuides] 0 end] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $saved {
      lassign $guide layer via x0 y0 x1 y1 term
      [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0] setIsConnectedToTerm $term
    }
    set clone [$block findInst "[[$hub_iterm getInst] getName]_touchup"]
    set hub_box [$hub_iterm getBBox]
    set clone_box [[$clone findITerm $mterm] getBBox]
    set x0 [expr {min([$hub_box xCenter], [$clone_box xCenter]) - $margin}]
    set y0 [expr {min([$hub_box yCenter], [$clone_box yCenter]) - $margin}]
    set x1 [expr {max([$hub_box xCenter], [$clone_box xCenter]) + $margin}]
    set y1 [expr {max([$hub_box yCenter], [$clone_box yCenter]) + $margin}]
    foreach layer_name $touchup_bridge_layers {
      # A guide on a routing layer names that layer as its via layer; NULL stops the router.
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    puts "touch-up: $name keeps its [llength $saved] guides, with a bridge to the clone's pin, in place of $replaced new ones"
  }
}

set split_file [open $reports/split_nets.txt w]
foreach net_name [concat $split $hubs] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "touch-up: no net $net_name"
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    error "touch-up: $net_name has [llength $sinks] sinks and cannot be split"
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set box [$driver getBBox]
  set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set moved [expr {abs([lindex $high end $axis] - $driver_at) >= abs([lindex $low 0 $axis] - $driver_at) ? $high : $low}]

  set inst [$driver getInst]
  if {$net_name in $hubs} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        save_guides $iterm
      }
    }
  }
  set name "[$inst getName]_touchup"
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set clone_net [odb::dbNet_create $block "${name}_clk"]
  $clone_net setSigType CLOCK
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  set x 0
  set y 0
  foreach sink $moved {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $clone_net
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $moved]}]
  set y [expr {$y / [llength $moved]}]
  $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
  $clone setPlacementStatus PLACED
  if {$net_name in $hubs} {
    set box [$inst getBBox]
    set place [nearest_free_site [$clone getMaster] [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] $eco_drive_radius $clone]
    if {![llength $place]} {
      error "touch-up: no free place for $name within $eco_drive_radius um"
    }
    lassign $place x y orient
    $clone setOrient $orient
    $clone setLocation $x $y
  } else {
    puts $split_file "$net_name\n${name}_clk"
  }
  puts [format "touch-up: %s (%s, %d sinks) split, %s takes %d at %.1f, %.1f um" $net_name \
    [[$inst getMaster] getName] [llength $sinks] $name [llength $moved] [expr {$x / double($micron)}] \
    [expr {$y / double($micron)}]]
}
close $split_file
puts "touch-up: [llength $nets] data nets buffered, $repeaters of them by a repeater, [llength $split] leaf clock nets and [llength $hubs] other clock nets split"

# Hold after the edits
# The loads of a split clock net see the clock earlier: on eco_45's extraction a scan path
# from the split tree net clk_smp_tree_2_19_clk missed hold at ff by 14 ps on the round's
# estimates. Hold is therefore repaired in each mode, as in the ECO rounds.
foreach mode {shift func capture} {
  load_mode $mode
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Placement
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original_cells [$inst getName]]} {
    lappend locked $inst
  }
}
legalize $locked
check_placement -verbose
dict for {name cell} $original_cells {
  set inst [$block findInst $name]
  if {[dict exists $pushed $name]} {
    lset cell 1 [dict get $pushed $name]
  }
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $cell} {
    error "touch-up: $name was removed, resized or moved"
  }
}
puts "touch-up: [dict size $pushed] cells shifted along their rows to make room beside a driver"

# Every mode on estimates for the changed nets
set misses 0
foreach mode {func shift capture} {
  load_mode $mode
  incr misses [report_mode "touch-up $mode"]
}
if {$misses} {
  error "touch-up: $misses misses after the touch-up"
}

# Routing
set changed [changed_nets]
route_changed_nets $changed $reports "touch-up: [llength $changed] changed nets"
restore_guides
write_db $odb_out
