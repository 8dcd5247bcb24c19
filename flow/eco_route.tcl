# Detailed routing, antennas and fill of the ECO's globally routed prs_tx
# The nets that the ECO touched have guides and no wires. Every other signal net but the
# trunk and long tree nets loses its wires here too and is routed afresh on its guides (below).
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

# A route afresh
# Routing only the changed nets between the kept wires of every other net left violations
# that no iteration removed where long nets crowd past a macro corner inside its ring
# (eco_47 and eco_48, runs/route_12.rst), while the route stage, which routes every net
# together on its guides, had routed the same corner clean. So every signal net keeps its
# guides and loses its wires, as before the route stage, except the trunk and long tree nets
# (flow/trunk_check.tcl), which the route stage too found routed and kept. The guides of the
# unchanged nets are those of the route stage's global route, and the changed nets' guides
# were routed around their wires.
source flow/trunk_check.tcl
proc route_afresh {} {
  set block [ord::get_db_block]
  set kept [trunk_nets]
  set destroyed 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[$net getName] in $kept} continue
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] routed nets without guides to route on afresh: [lrange $unguided 0 9]"
  }
  set trunks_routed 0
  foreach name $kept {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      incr trunks_routed
    }
  }
  puts "eco: wires taken off $destroyed nets to route them afresh; $trunks_routed of [llength $kept] trunk and tree nets keep theirs"
}
route_afresh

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
# On eco_47 nine violations stayed beside one macro corner through the iterations from the
# 21st to the 46th, each iteration taking up to six minutes, and routing only the nets
# that the markers name again, with every other net fixed, made them more (19 to 22).
# The route therefore ends at the eco_route_end_iteration-th iteration; then every net
# around the markers loses its wires, not only the nets that they name: each net with a
# pin on a cell, or a guide, within a margin of a marker, eco_route_repair_margin times the
# round's number. Those nets keep their guides and are routed again with the rest fixed,
# up to eco_route_repair_rounds times. The markers' sources are written to the log, so that
# a corner that stays unroutable shows what it is made of, and the database before the
# first repair round is saved beside the stage's result.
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

# The signal nets around the markers: named by a marker, with a pin on a cell that
# reaches within the margin of a marker box, or with a guide there
proc nets_around {markers margin_um} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $micron)}]
  set boxes {}
  set names {}
  foreach marker $markers {
    lassign $marker type srcs x0 y0 x1 y1 layer
    lappend boxes [list [expr {round($x0 * $micron) - $margin}] [expr {round($y0 * $micron) - $margin}] \
                        [expr {round($x1 * $micron) + $margin}] [expr {round($y1 * $micron) + $margin}]]
    foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
      lappend names $name
    }
  }
  set hits {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      if {[$box xMax] >= $bx0 && [$box xMin] <= $bx1 && [$box yMax] >= $by0 && [$box yMin] <= $by1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
          }
        }
        break
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set hit 0
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        if {[$box xMax] >= $bx0 && [$box xMin] <= $bx1 && [$box yMax] >= $by0 && [$box yMin] <= $by1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend names [$net getName]
        break
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: violation on $name, which is not a net of the database"
    }
    # a net of one pin, such as an unread macro output, has nothing to route
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} continue
    lappend nets $net
  }
  return $nets
}

proc repair_violations {label} {
  global eco_route_repair_rounds eco_route_repair_margin reports design_top
  for {set round 1} {1} {incr round} {
    set markers [drc_markers]
    if {![llength $markers]} {
      puts "eco: $label, 0 violations"
      return
    }
    foreach marker $markers {
      lassign $marker type srcs x0 y0 x1 y1 layer
      puts "eco: $label, marker $type on $layer at ($x0, $y0) - ($x1, $y1): $srcs"
    }
    if {$round > $eco_route_repair_rounds} {
      error "eco: $label, [llength $markers] violations left after $eco_route_repair_rounds repair rounds"
    }
    if {$round == 1} {
      write_db $reports/${design_top}_unrepaired.odb
    }
    set margin [expr {$eco_route_repair_margin * $round}]
    set nets [nets_around $markers $margin]
    set unguided {}
    foreach net $nets {
      if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
      }
    }
    if {[llength $unguided]} {
      error "eco: $label, nets around the markers without guides to route on: [lrange $unguided 0 9]"
    }
    puts "eco: $label, [llength $markers] violations, [llength $nets] nets within $margin um of them routed again (round $round)"
    foreach net $nets {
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
