# Global and detailed routing, antennas and fill of the ECO's prs_tx
# The ECO session leaves every net that it touched with guides and no wires. The detailed
# route then works in one of two modes, the first that eco_route_first_mode gives for the
# stage, or full where a route of the changed nets left violations before:
# - changed: every other net keeps its wires, and the detailed route draws the changed nets
#   between them. Violations left at the end stop the session without a database and are
#   counted in violations.txt, so that the next session routes in full.
# - full: every signal net loses its wires and guides but the trunk nets
#   (flow/trunk_check.tcl) and the clock nets that still have their wires, and the other
#   nets are routed as in the trunks and route stages, in two sessions. The first routes
#   every net without wires globally around the kept wires and writes its database and
#   guide file (prs_tx_full.odb, prs_tx_full.guide); the second reads them back and routes
#   in detail. Violations left at the end are written to the log, and the stage writes its
#   database with them: sign-off's drc check judges the layout.
# The stage reports every trunk net's detour at its end.
# Each detailed route ends at its eco_route_end_iteration-th iteration at the latest in mode
# full, and at its eco_route_changed_end_iteration-th in mode changed.
# The detailed router can stop with DRT-1231 where a kept wire leaves a pin without an
# access point beside a new or moved cell. The nets on the pins that it names are then
# written to a file and the session ends with an error; flow/eco_unroute.tcl destroys
# their wires in the globally routed database, and the route runs again from there, in
# mode full from its global route. After a failed detailed route the session's own
# database is not used again.
source flow/settings.tcl
set odb_in [expr {[info exists ::env(ECO_ODB_IN)] ? $::env(ECO_ODB_IN) : "build/eco/${design_top}_grt.odb"}]
set odb_out [expr {[info exists ::env(ECO_ODB_OUT)] ? $::env(ECO_ODB_OUT) : "build/eco/$design_top.odb"}]
set reports [file dirname $odb_out]
set no_access $reports/no_access.txt
set violations_file $reports/violations.txt
set stage [file tail $reports]
if {![dict exists $eco_route_first_mode $stage]} {
  error "eco: eco_route_first_mode names no mode for $stage"
}
set mode [expr {[file exists $violations_file] ? "full" : [dict get $eco_route_first_mode $stage]}]
if {$mode ni {changed full}} {
  error "eco: route mode $mode for $stage is neither changed nor full"
}
set full_odb $reports/${design_top}_full.odb
set full_guides $reports/${design_top}_full.guide
set step [expr {$mode eq "full" && ![file exists $full_guides] ? "global" : "detail"}]
puts "eco: [expr {$step eq "global" ? "global" : "detailed"}] route of $stage in mode $mode"
if {$mode eq "full" && $step eq "detail"} {
  read_db $full_odb
  read_guides $full_guides
} else {
  read_db $odb_in
}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $no_access

source flow/trunk_check.tcl
proc routable {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getTermCount] >= 2}
}

# The global route of every net without wires, after the wires and guides of every signal
# net but the trunk and clock nets are taken off
proc route_globally {} {
  global reports grt_congestion_iterations
  set block [ord::get_db_block]
  set kept [dict create]
  foreach name [trunk_nets] {
    dict set kept $name 1
  }
  foreach net [sta::find_all_clk_nets] {
    dict set kept [$net getName] 1
  }
  set wired 0
  set cleared 0
  set unwired 0
  foreach net [$block getNets] {
    if {![routable $net]} continue
    if {[$net getWire] ne "NULL"} {
      if {[dict exists $kept [$net getName]]} {
        incr wired
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    } else {
      incr unwired
    }
    $net clearGuides
  }
  puts "eco: $cleared nets lose their wires and, with $unwired nets that the ECO changed, are routed globally; $wired trunk and clock nets keep their wires"
  global_route -verbose -congestion_iterations $grt_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/congestion.rpt
  set missing {}
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] nets with neither wire nor guide after the global route: [lrange $missing 0 9]"
  }
}
# The first session of mode full ends here.
if {$step eq "global"} {
  route_globally
  write_db $full_odb
  write_guides $full_guides
  puts "eco: the global route of mode full is written to $full_odb and $full_guides; the next session routes in detail"
  exit
}

proc route_details {} {
  global reports no_access mode eco_route_end_iteration eco_route_changed_end_iteration
  set last [expr {$mode eq "full" ? $eco_route_end_iteration : $eco_route_changed_end_iteration}]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/drc.rpt -verbose 1 \
                       -droute_end_iter $last} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    error $message
  }
  set block [ord::get_db_block]
  set names {}
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend names [$net getName]
    puts "eco: $pin without an access point, on [$net getName]"
  }
  set file [open $no_access w]
  puts $file [join [lsort -unique $names] \n]
  close $file
  error "eco: DRT-1231 on [llength [lsort -unique $names]] nets, listed in $no_access"
}

# The markers of drc.rpt, each as {type sources x0 y0 x1 y1 layer}; a report line that
# names a violation without a box that this reads stops the stage.
proc drc_markers {} {
  global reports
  set file [open $reports/drc.rpt]
  set text [read $file]
  close $file
  set markers {}
  set type ""
  set srcs ""
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set srcs ""
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        error "eco: a marker in $reports/drc.rpt without a violation type: $line"
      }
      lappend markers [list $type [string trim $srcs] $x0 $y0 $x1 $y1 $layer]
      set type ""
    }
  }
  set types [regexp -all -line {^\s*violation type:} $text]
  if {$types != [llength $markers]} {
    error "eco: $reports/drc.rpt holds $types violation types and [llength $markers] boxes that this stage reads"
  }
  if {![llength $markers] && [string trim $text] ne ""} {
    error "eco: $reports/drc.rpt holds no violation that this stage reads"
  }
  return $markers
}

# The violations left after a detailed route: their count and the first 20 markers in the log
proc report_violations {label} {
  set markers [drc_markers]
  foreach marker [lrange $markers 0 19] {
    lassign $marker type srcs x0 y0 x1 y1 layer
    puts "eco: $label, marker $type on $layer at ($x0, $y0) - ($x1, $y1): $srcs"
  }
  puts "eco: $label, [llength $markers] violations"
  return [llength $markers]
}

# In mode changed, violations left end the session (above).
proc settle {label} {
  global mode violations_file
  set left [report_violations $label]
  if {$left && $mode eq "changed"} {
    set file [open $violations_file w]
    puts $file $left
    close $file
    error "eco: $left violations left by the route of the changed nets; the next session routes in full"
  }
}

route_details
settle "detailed route"

# Antennas
# A round after the first detailed route cannot start from a saved database, so a
# DRT-1231 there ends the stage.
for {set round 0} {$round < $route_antenna_rounds} {incr round} {
  if {![repair_antennas -ratio_margin $grt_antenna_margin]} {
    break
  }
  route_details
  settle "antenna round [expr {$round + 1}]"
}
check_antennas -report_file $reports/antenna.rpt

# The trunk nets against their detour limit (flow/trunk_check.tcl), reported: a trunk net
# whose pins changed was routed again with the rest. flow/trunk_check.tcl reaches this
# stage's stamp through the route stage's.
source flow/trunk_check.tcl
puts "eco: [trunk_detours eco $reports/trunk_wires.rpt] trunk nets over their detour limit"

# fill, decap first
filler_placement $route_fill_cells
global_connect
check_placement -verbose

write_db $odb_out
