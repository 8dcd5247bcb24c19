# Detailed routing, antennas and fill of the ECO's globally routed prs_tx
# The nets that the ECO touched have guides and no wires; every other net keeps its wires.
# The detailed router can stop with DRT-1231 where a kept wire leaves a pin without an
# access point beside a new or moved cell. The nets on the pins that it names are then
# written to a file and the session ends with an error; flow/eco_unroute.tcl destroys
# their wires in the globally routed database, keeping their guides, and the route runs
# again from there. After a failed detailed route the session's own database is not used
# again: on route_04 the second attempt inside one session routed every net afresh.
source flow/settings.tcl
set odb_in [expr {[info exists ::env(ECO_ODB_IN)] ? $::env(ECO_ODB_IN) : "build/eco/${design_top}_grt.odb"}]
set odb_out [expr {[info exists ::env(ECO_ODB_OUT)] ? $::env(ECO_ODB_OUT) : "build/eco/$design_top.odb"}]
set reports [file dirname $odb_out]
set no_access $reports/no_access.txt
read_db $odb_in
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $no_access

proc route_details {} {
  global reports no_access eco_route_end_iteration
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/drc.rpt -verbose 1 \
                       -droute_end_iter $eco_route_end_iteration} message]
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

# Violations that the detailed route leaves
# On eco_47 nine violations stayed through the iterations from the 39th to the 46th, each
# iteration taking up to six minutes. The route therefore ends at the
# eco_route_end_iteration-th iteration; the nets named in the markers left then lose their
# wires and are routed again, with every other net fixed, up to eco_route_repair_rounds
# times.
proc drc_nets {} {
  global reports
  set file [open $reports/drc.rpt]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]]
  if {!$markers && [string trim $text] ne ""} {
    error "eco: $reports/drc.rpt holds no violation that this stage reads"
  }
  if {$markers && ![llength $names]} {
    error "eco: $markers violations in $reports/drc.rpt name no net"
  }
  list $markers $names
}

proc repair_violations {label} {
  global eco_route_repair_rounds
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    lassign [drc_nets] markers names
    if {!$markers} {
      puts "eco: $label, 0 violations"
      return
    }
    if {$round > $eco_route_repair_rounds} {
      error "eco: $label, $markers violations left after $eco_route_repair_rounds repair rounds"
    }
    puts "eco: $label, $markers violations on [llength $names] nets, routed again (round $round): [lrange $names 0 9]"
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "eco: violation on $name, which is not a signal net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_details
  }
}

route_details
repair_violations "detailed route"

# Antennas
# A round after the first detailed route cannot start from a saved database, so a
# DRT-1231 there ends the stage.
for {set round 0} {$round < $route_antenna_rounds} {incr round} {
  if {![repair_antennas -ratio_margin $grt_antenna_margin]} {
    break
  }
  route_details
  repair_violations "antenna round [expr {$round + 1}]"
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
