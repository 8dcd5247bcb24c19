# Scan replacement, global and detailed placement of prs_tx
source flow/settings.tcl
read_db build/pdn/$design_top.odb
source flow/corners.tcl
read_sdc $::env(SDC)
set_dont_use $kit_dont_use

# constraints before placement
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or inconsistent timing"
}

# scan flops
scan_replace

# The tie cell beside some cells breaks a poly rule, so it keeps a site free on each side.
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# global placement
# scan_clk is no clock in func, so the placer's timing repair would buffer it toward the
# OCC muxes while they stand away from the pins. It is held until the muxes are back
# beside the pins, and the clock stage gives it its port buffer.
set_dont_touch [get_nets scan_clk]
global_placement -timing_driven -density $place_density

# clock control cells
# The placer pulls the OCCs and the clk_cfg mux toward their loads, up to a millimetre
# from the clock pins. They go back beside the pins, where the trunks start, and the
# legaliser spreads them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} $place_clock_cells {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
# The OCC controllers follow their gates, so that the clock pins see a short net.
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach occ {u_occ_core u_occ_smp} {
    if {[string match $occ.* $name] && [lsearch -exact $place_clock_cells $name] < 0} {
      set gate [[$block findInst $occ.u_gate.u_cell] getLocation]
      $inst setLocation [lindex $gate 0] [expr {[lindex $gate 1] + round(6.0 * $dbu)}]
      $inst setPlacementStatus PLACED
    }
  }
}

# scan chains
source flow/scan_stitch.tcl

# port buffers and electrical repair
# Inputs held by case analysis (scan_en and scan_mode in func) are constants to the
# timer, so buffer_ports and repair_design would pass over their nets. The case
# analysis is lifted for the repair and put back after it.
set held_ports {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held_ports $port $value
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
set_dont_use $place_repeater_dont_use
repair_design
unset_dont_use $place_repeater_dont_use
unset_dont_touch [get_nets scan_clk]
foreach {port value} $held_ports {
  set_case_analysis $value $port
}

# detailed placement
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
check_power_grid -net $pdn_power_net
check_power_grid -net $pdn_ground_net
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]

write_db build/place/$design_top.odb

# reports at the slow corner
estimate_parasitics -placement
puts "slow corner"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $name -corner slow -group_path_count 1]
  set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts [format "  %-10s WNS %s ns, TNS %.3f ns, %d failing endpoints" $name $slack $total [llength $paths]]
}
report_checks -corner slow -path_delay max -group_path_count 4 -format end
report_checks -corner fast -path_delay min -group_path_count 4 -format end
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
