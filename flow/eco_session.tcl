# Session set-up and procedures shared by the ECO rounds (flow/eco.tcl, flow/eco_touchup.tcl)

# Views and wire estimates at the slow, typical and fast corners
# Sign-off times hold at the typical corner too, where route_04 missed in shift mode, so
# the ECO loads all three where the earlier stages load two.
define_corners {*}[dict keys $eco_corners]
dict for {corner name} $eco_corners {
  read_liberty -corner $corner $kit_cells_dir/lib/sky130_fd_sc_hd__${name}.lib
  foreach sram $kit_srams {
    read_liberty -corner $corner build/kit/${sram}_${kit_sram_corner}.lib
  }
}
foreach {layer resistance capacitance} $place_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $place_signal_rc 0] -capacitance [lindex $place_signal_rc 1]
set_wire_rc -clock -resistance [lindex $place_clock_rc 0] -capacitance [lindex $place_clock_rc 1]
set ::clock_tree_built 1
set_dont_use $kit_dont_use
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]
set block [ord::get_db_block]
set eco_mode_hooks {}

# Modes
# OpenROAD times one mode at a time here: the modes' SDCs set input delays against
# reference pins, which its multi-mode scenes mistime or crash on. Each mode is therefore
# loaded on its own after clearing the timer, with the SPEF read again. Nets that the ECO
# has changed so far get their estimates back in place of the stale SPEF.
proc load_mode {mode} {
  global spef_dir eco_corners
  sta::clear_sta
  # The port budget helper refuses a second reference-pin input delay on a port, and it
  # remembers them across modes, so its record is emptied first.
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  uplevel #0 [list read_sdc constraints/$mode.sdc]
  sta::redirect_string_begin
  dict for {corner name} $eco_corners {
    read_spef -corner $corner $spef_dir/$name.spef
  }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  est::set_parasitics_src placement
  foreach name [changed_nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
  foreach hook $::eco_mode_hooks {
    uplevel #0 $hook
  }
  puts "eco: $mode mode"
  regexp -all -line {^\[WARNING STA} $messages
}

# Pins of every net, with the masters and places of their cells
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc changed_nets {} {
  global original_pins
  set changed {}
  dict for {name terms} [net_pins] {
    if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

proc cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $records
}

proc violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -scenes slow -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  lsort -unique [regexp -all -inline -line {^\S+(?=[ \t].*VIOLATED)} $text]
}

# Worst and total slack, and the electrical violators, with the count of misses
proc report_mode {label} {
  set misses 0
  foreach {corner delay} {slow max slow min typical min fast min} {
    set worst [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    set failing [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "eco: %-14s %s %s WNS %s ns, TNS %.3f ns, %d failing endpoints" \
      $label $corner $delay $wns $tns [llength $failing]]
    incr misses [expr {[llength $worst] ? [llength $failing] : 1}]
  }
  foreach kind {max_slew max_capacitance max_fanout} {
    set pins [violators $kind]
    puts "eco: [format %-14s $label] slow $kind [llength $pins] pins"
    incr misses [llength $pins]
  }
  return $misses
}

# Legal sites for every cell but the locked ones, which are placed again afterwards
proc legalize {locked} {
  global kit_tie_cell place_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters $kit_tie_cell -left 1 -right 1
  detailed_placement -max_displacement $place_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The tie cells' padding serves the legaliser only. Left in force, it fails the
  # placement check wherever the route stage's antenna repair has put a diode beside one
  # (four on route_04), as the route stage has no padding to check.
  set_placement_padding -masters $kit_tie_cell -left 0 -right 0
}

# End of the incremental global route
# Nets whose pins changed or moved are dirty in the incremental route, which destroys
# their wires and routes them again; the others keep their wires and guides. A changed
# net that still has its wire afterwards was missed by the router's bookkeeping and is
# an error, as is a routable signal net with neither wire nor guide.
proc route_changed_nets {changed reports label} {
  global grt_incremental_iterations
  set block [ord::get_db_block]
  global_route -end_incremental -allow_congestion -congestion_iterations $grt_incremental_iterations \
    -congestion_report_file $reports/congestion.rpt
  set kept {}
  foreach name $changed {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      lappend kept $name
    }
  }
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  puts "$label, [llength $kept] still with their wires, [llength $missing] nets with neither wire nor guide"
  if {[llength $kept] || [llength $missing]} {
    error "incremental global route left nets unrouted: [lrange [concat $kept $missing] 0 9]"
  }
}

# The free place nearest to (x, y) in um for a cell of a master, within a radius in um
# Each row near y has its cells' spans merged (a tie cell's with the legaliser's padding
# of one site each side); the gap nearest to x that holds the cell gives the place,
# returned as {x y orientation} in database units, or empty where none lies within the
# radius. The cell named by skip is left out, so that a cell can be moved to its own
# nearest place.
proc nearest_free_site {master x y radius {skip ""}} {
  global kit_tie_cell
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  set r [expr {round($radius * $micron)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set left [expr {$x - $r - $width}]
  set right [expr {$x + $r + $width}]
  set spans {}
  foreach inst [$block getInsts] {
    if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $y - $r - $height
        || [$box yMin] >= $y + $r + $height} continue
    set pad [expr {[[$inst getMaster] getName] eq $kit_tie_cell ? [$master getSite] ne "NULL"
      ? [[$master getSite] getWidth] : 0 : 0}]
    lappend spans [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  set best_distance [expr {2 * $r + 1}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {[$box yMax] - $row_y != $height || abs($row_y + $height / 2 - $y) > $r
        || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set taken {}
    foreach span $spans {
      lassign $span x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > $row_y} {
        lappend taken [list $x0 $x1]
      }
    }
    lappend taken [list [expr {$origin - $width}] $origin] [list [$box xMax] [expr {[$box xMax] + $width}]]
    set taken [lsort -integer -index 0 $taken]
    set end [lindex $taken 0 1]
    foreach span [lrange $taken 1 end] {
      lassign $span x0 x1
      if {$x0 - $end >= $width} {
        # the site in the gap [end, x0) nearest to a centre at x
        set first [expr {$origin + (($end - $origin + $site - 1) / $site) * $site}]
        set last [expr {$origin + (($x0 - $width - $origin) / $site) * $site}]
        if {$first <= $last} {
          set want [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
          set at [expr {$want < $first ? $first : $want > $last ? $last : $want}]
          set distance [expr {abs($at + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $at $row_y [$row getOrient]]
          }
        }
      }
      set end [expr {max($end, $x1)}]
    }
  }
  return $best
}

# A buffer on a net over a limit, sized to what drives it
# Without load pins the buffer goes at the net's driver and takes every load; with them it
# goes at (x, y) and takes those loads. Of eco_drive_buffers, the largest is kept whose
# input pin stays within the slew target on its estimate: on eco_42's extraction a buf_8
# put at an a222oi_1 left that cell's edge at 0.57 to 0.73 ns (runs/route_10.rst). The
# buffer's name is returned.
proc insert_drive_buffer {net x y buffer_name net_name {loads {}}} {
  global eco_drive_buffers eco_slew_margin eco_drive_radius
  set target [expr {[sta::max_slew_check_limit] * (1 - $eco_slew_margin / 100.0)}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "insert_drive_buffer: [$net getName] has no driving cell"
  }
  if {[llength $loads]} {
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -load_pins $pins -buffer_cell [lindex $eco_drive_buffers 0] -location [list $x $y] \
      -buffer_name $buffer_name -net_name $net_name
    set buffer ""
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
  } else {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $eco_drive_buffers 0] \
      -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
    set buffer ""
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$buffer eq "" || [lsearch -exact $eco_drive_buffers [[$buffer getMaster] getName]] < 0} {
    error "insert_drive_buffer: no new buffer found on [$net getName]"
  }
  set name [$buffer getName]
  set db [ord::get_db]
  foreach master $eco_drive_buffers {
    if {[[$buffer getMaster] getName] ne $master} {
      replace_cell $name $master
    }
    # The legaliser put the touch-up's buffers 4 to 39 um from their drivers on eco_42's
    # placement, which alone took an a222oi_1 over the limit: each size is tried at its
    # own nearest free place.
    set place [nearest_free_site [$db findMaster $master] $x $y $eco_drive_radius $buffer]
    if {[llength $place]} {
      lassign $place place_x place_y orient
      $buffer setOrient $orient
      $buffer setLocation $place_x $place_y
      $buffer setPlacementStatus PLACED
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
      }
    }
    set edge [get_property [get_pins $name/A] slew_max]
    if {$edge <= $target} {
      break
    }
  }
  puts [format "eco: %s gets %s (input edge %.3f ns on its estimate)%s" [$net getName] $master $edge \
    [expr {$edge > $target ? ", over the target of [format %.3f $target] ns with the smallest" : ""}]]
  return $name
}
