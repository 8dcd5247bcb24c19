# Detour check of the clock trunk nets, sourced by flow/trunk_route.tcl, flow/trunk_grt.tcl,
# flow/route.tcl and flow/eco_route.tcl
# Each trunk net's detailed route may be as long as its span (the half perimeter of its
# pins' box) times trunks_detour_ratio plus trunks_detour_allowance, with half as much
# again for a net of more than two pins. The report lists every trunk net; the procedure
# returns the number over their limit.
# The trunk nets are the nets of trunks_net_pattern and the clock tree nets of
# trunks_tree_pattern whose span is at least trunks_tree_span.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match $::trunks_net_pattern $name]} {
      lappend names $name
    } elseif {[string match $::trunks_tree_pattern $name]
              && [net_span $net] >= $::trunks_tree_span * [$block getDbUnitsPerMicron]} {
      lappend names $name
    }
  }
  lsort -dictionary $names
}

# half perimeter of the box of a net's pin centres, in database units
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {![llength $xs]} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc trunk_detours {stage report_file} {
  global trunks_detour_ratio trunks_detour_allowance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunks [trunk_nets]
  if {![llength $trunks]} {
    error "$stage: no net matches $::trunks_net_pattern"
  }
  sta::redirect_string_begin
  report_wire_length -net $trunks -detailed_route
  set lengths [sta::redirect_string_end]
  set report [open $report_file w]
  puts $report "net pins span_um routed_um limit_um"
  set over 0
  set nearest -1e9
  foreach name $trunks {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "$stage: trunk net $name has no wire"
    }
    if {![regexp "Net $name detailed route wire length: (\[0-9.\]+)um" $lengths -> routed]} {
      error "$stage: no wire length for trunk net $name"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set limit [expr {$span * ([llength $xs] > 2 ? 1.5 : 1.0) * $trunks_detour_ratio + $trunks_detour_allowance}]
    puts $report [format "%s %d %.1f %.1f %.1f" $name [llength $xs] $span $routed $limit]
    set nearest [expr {max($nearest, $routed - $limit)}]
    if {$routed > $limit} {
      puts [format "$stage: %s routed %.1f um, over its limit of %.1f um (span %.1f um)" $name $routed $limit $span]
      incr over
    }
  }
  close $report
  if {!$over} {
    puts [format "$stage: %d trunk nets within their detour limit, the nearest %.1f um under it" [llength $trunks] [expr {-$nearest}]]
  }
  return $over
}
