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

# Legal sites for every cell but the locked ones, which are placed again after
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
