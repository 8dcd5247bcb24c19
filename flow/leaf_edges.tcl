# Leaf clock nets of prs_tx with a sink edge at tt over the touch-up limit
# A session holds the typical corner alone, since a pin's slew in a session of several
# corners is the largest of them. Without LEAF_SPEF every net is estimated from placement.
# Each net over the limit is written to LEAF_OUT as: net, edge in ns, slowest pin,
# driver cell, sinks. LEAF_NETS limits the look to the nets named in a file, and with
# LEAF_FAIL set to 1 the session fails when it writes a net.
source flow/settings.tcl
foreach name {LEAF_ODB LEAF_OUT} {
  if {![info exists ::env($name)]} {
    error "leaf edges: set $name"
  }
}
read_liberty $kit_cells_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach sram $kit_srams {
  read_liberty build/kit/${sram}_${kit_sram_corner}.lib
}
read_db $::env(LEAF_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(LEAF_SPEF)]} {
  sta::redirect_string_begin
  read_spef $::env(LEAF_SPEF)
  set messages [sta::redirect_string_end]
  if {[regexp -line {^\[WARNING STA} $messages]} {
    puts -nonewline $messages
    error "leaf edges: $::env(LEAF_SPEF) does not match $::env(LEAF_ODB)"
  }
  set source "the extraction"
} else {
  foreach {layer resistance capacitance} $place_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $place_signal_rc 0] -capacitance [lindex $place_signal_rc 1]
  set_wire_rc -clock -resistance [lindex $place_clock_rc 0] -capacitance [lindex $place_clock_rc 1]
  estimate_parasitics -placement
  set source "placement estimates"
}
set block [ord::get_db_block]

set only {}
if {[info exists ::env(LEAF_NETS)]} {
  set file [open $::env(LEAF_NETS)]
  foreach line [split [read $file] \n] {
    if {[llength $line]} {
      set net [$block findNet [lindex $line 0]]
      if {$net eq "NULL"} {
        error "leaf edges: no net [lindex $line 0]"
      }
      lappend only $net
    }
  }
  close $file
  if {![llength $only]} {
    error "leaf edges: $::env(LEAF_NETS) names no net"
  }
}

# the slowest register or macro clock pin on each net
set worst {}
set pins 0
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || ([llength $only] && $net ni $only)} continue
  incr pins
  set edge [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {![dict exists $worst $net] || $edge > [lindex [dict get $worst $net] 0]} {
    dict set worst $net [list $edge [get_full_name $pin]]
  }
}
if {!$pins} {
  error "leaf edges: no register clock pin found"
}
if {[llength $only] && [dict size $worst] != [llength $only]} {
  error "leaf edges: [expr {[llength $only] - [dict size $worst]}] of the named nets have no register clock pin"
}

set over {}
dict for {net record} $worst {
  lassign $record edge pin
  if {[llength $only]} {
    puts [format "leaf edges: %s %.4f ns at %s" [$net getName] $edge $pin]
  }
  if {$edge <= $touchup_leaf_slew} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr sinks
    }
  }
  lappend over [list [$net getName] [format %.4f $edge] $pin $driver $sinks]
}
set file [open $::env(LEAF_OUT) w]
foreach row [lsort -real -decreasing -index 1 $over] {
  puts $file [join $row "  "]
  puts "leaf edges: [join $row {  }]"
}
close $file
puts "leaf edges: [llength $over] of [dict size $worst] leaf nets ($pins clock pins) over $touchup_leaf_slew ns at tt on $source"
if {[info exists ::env(LEAF_FAIL)] && $::env(LEAF_FAIL) && [llength $over]} {
  error "leaf edges: [llength $over] leaf nets over $touchup_leaf_slew ns at tt"
}
