# Stage-by-stage clock paths to the earliest and latest sink of each clock, one corner and mode
source flow/settings.tcl

set corner $::env(CLOCK_PATHS_CORNER)
set mode $::env(CLOCK_PATHS_MODE)
read_liberty $kit_cells_dir/lib/sky130_fd_sc_hd__${corner}.lib
foreach sram $kit_srams {
  read_liberty build/kit/${sram}_${kit_sram_corner}.lib
}
read_db $::env(CLOCK_PATHS_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$::env(CLOCK_PATHS_SPEF) ne ""} {
  read_spef $::env(CLOCK_PATHS_SPEF)
} else {
  foreach {layer resistance capacitance} $place_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $place_signal_rc 0] -capacitance [lindex $place_signal_rc 1]
  set_wire_rc -clock -resistance [lindex $place_clock_rc 0] -capacitance [lindex $place_clock_rc 1]
  estimate_parasitics -placement
}
sta::worst_slack -max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  set pin 0.0
  set wire 0.0
  regexp {Pin capacitance: (?:[0-9.e]+-)?([0-9.e]+)} $text -> pin
  regexp {Wire capacitance: (?:[0-9.e]+-)?([0-9.e]+)} $text -> wire
  list [expr {$pin * 1000.0}] [expr {$wire * 1000.0}]
}

# clock path of a sink, traced back through the latest input of each cell
proc trace_back {sink_name clock} {
  set pin [sta::find_pin $sink_name]
  set pins [list [list pin $pin]]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver {}
    foreach candidate [get_pins -quiet -of_objects $net -filter direction==output] {
      set driver $candidate
    }
    if {$driver eq ""} {
      set ports [get_ports -quiet -of_objects $net]
      if {$ports ne ""} {
        set pins [linsert $pins 0 [list port [lindex $ports 0]]]
      }
      break
    }
    set pins [linsert $pins 0 [list pin $driver]]
    set latest {}
    set latest_arrival -1e9
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter direction==input] {
      set arrival [get_property $input arrival_max_rise]
      if {$arrival ne "" && [string is double $arrival] && $arrival > $latest_arrival && [lsearch [lmap c [get_property $input clocks] {get_name $c}] $clock] >= 0} {
        set latest $input
        set latest_arrival $arrival
      }
    }
    if {$latest eq ""} {
      break
    }
    set pins [linsert $pins 0 [list pin $latest]]
    set pin $latest
  }
  return $pins
}

proc report_sink {clock label sink_name} {
  set pins [trace_back $sink_name $clock]
  puts [format "\n%s %s sink %s" $clock $label $sink_name]
  puts [format "  %-44s %-26s %7s %7s %7s %7s %7s  %s" pin cell arrival stage slew pin_ff wire_ff wire]
  set previous 0.0
  foreach entry $pins {
    lassign $entry kind pin
    set name [get_full_name $pin]
    set is_port [expr {$kind eq "port"}]
    if {$is_port} {
      set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
      set pin [sta::find_pin $name]
    } elseif {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
    }
    set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
    set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
    set cell [expr {$is_port ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set cell [string map {sky130_fd_sc_hd__ {}} $cell]
    set extra ""
    set pin_cap ""
    set wire_cap ""
    if {$is_port || [get_property $pin direction] eq "output"} {
      lassign [net_load $net] pin_cap wire_cap
      set extra "fanout [llength [get_pins -of_objects $net -filter direction==input]], net [get_full_name $net]"
      set pin_cap [format %.1f $pin_cap]
      set wire_cap [format %.1f $wire_cap]
    }
    puts [format "  %-44s %-26s %7.3f %7.3f %7.3f %7s %7s  %s" $name $cell $arrival [expr {$arrival - $previous}] $slew $pin_cap $wire_cap $extra]
    set previous $arrival
  }
}

# earliest and latest sinks behind the clock control
foreach clock [split $::env(CLOCK_PATHS_CLOCKS)] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[string match *dlclkp* [get_property $cell ref_name]] || [string match u_occ_* $name]} {
      continue
    }
    if {[lsearch [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
      continue
    }
    lappend arrivals [list $name [get_property $pin arrival_max_rise]]
  }
  set ranked [lsort -real -index 1 $arrivals]
  puts [format "\n%s: %d sinks, %.3f to %.3f ns" $clock [llength $ranked] [lindex $ranked 0 1] [lindex $ranked end 1]]
  report_sink $clock earliest [lindex $ranked 0 0]
  report_sink $clock latest [lindex $ranked end 0]
}
