# Timing and electrical ECO of the routed prs_tx on its sign-off parasitics
source flow/settings.tcl
set odb_in [expr {[info exists ::env(ECO_ODB_IN)] ? $::env(ECO_ODB_IN) : "build/route/$design_top.odb"}]
set odb_out [expr {[info exists ::env(ECO_ODB_OUT)] ? $::env(ECO_ODB_OUT) : "build/eco/${design_top}_grt.odb"}]
if {![info exists ::env(ECO_SPEF_DIR)]} {
  error "eco: set ECO_SPEF_DIR to the folder of sign-off's SPEF files for $odb_in"
}
set spef_dir $::env(ECO_SPEF_DIR)
# The first round works on the route stage's result, the second on the first round's
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round ni {1 2}} {
  error "eco: ECO_ROUND is 1 or 2, not $eco_round"
}
set reports [file dirname $odb_out]
file mkdir $reports

read_db $odb_in

source flow/eco_session.tcl

# Clock network
# Clock nets and the buffers that only pass them on are dont_touch, since the clock stage
# owns them. Clock gates and muxes stay free, so that their enable and select nets can be
# buffered, and the check after placement covers them.
set touched_nets {}
set touched_insts {}
set clock_cells {}
proc hold_clock_network {} {
  global touched_nets touched_insts clock_cells original_cells
  set clock_nets [sta::find_all_clk_nets]
  foreach net $clock_nets {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend touched_nets $net
    }
  }
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      dict set clock_cells $name [expr {[dict exists $original_cells $name] ? [dict get $original_cells $name] : "new"}]
      set passes 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isDoNotTouch]} {
          set passes 0
        }
      }
      if {$passes && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched_insts $inst
      }
    }
  }
}
set eco_mode_hooks {hold_clock_network}

# Routed nets that still break a limit run far from the straight line between their pins,
# which the repair's estimate does not see. Each gets a buffer at its driver. A net
# whose driver has a violating input is passed over, since its edge follows from that
# input's net.
proc buffer_at_drivers {label} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set violating [lsort -unique [concat [violators max_slew] [violators max_capacitance] [violators max_fanout]]]
  set buffered {}
  set inherited 0
  foreach name $violating {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [set iterm [sta::sta_to_db_pin $pin]] eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getName] in $buffered} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set follows 0
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && "[$driver getName]/[[$input getMTerm] getName]" in $violating} {
          set follows 1
        }
      }
      if {$follows} {
        incr inherited
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      insert_drive_buffer $net $x $y eco_drive eco_drive_net
      lappend buffered [$net getName]
    }
  }
  puts "eco: [llength $buffered] nets buffered at their drivers $label, $inherited passed over behind a violating input"
}
set original_pins [net_pins]
set original_cells [cell_records]
# A SPEF from another database leaves pins on the wrong nets.
set mismatches [load_mode shift]
if {$mismatches > 0} {
  error "eco: $spef_dir does not match $odb_in ($mismatches warnings from read_spef)"
}
report_mode "shift before"
remove_fillers

# Incremental global routing
# The global router counts every kept wire as used capacity. Started before the first
# edit, it then routes only the nets that the edits touch, and takes their old wires'
# usage back as it destroys them. A plain global route after the edits routed every
# net again on top of the kept wires: on route_04 that congested (GRT-0115) and gave
# the unchanged nets guides apart from their wires, and the detailed router stalled
# at 3,541 violations (runs/eco_01.rst).
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Shift mode hold
# Shift times the cross-domain paths that scan_clk clocks from one pin, so its hold misses
# are mended first, while every net still has its extracted parasitics. The estimator
# that later modes need for the changed nets also sets itself up in this repair: estimating
# single nets before any repair had run crashed it (signal 11 in computeAverageCutResistance).
repair_timing -hold -hold_margin $eco_hold_margin
report_mode "shift after"

# Clock trees
load_mode func
report_mode "clock before"
source flow/clock_eco.tcl
set original_cells [cell_records]
# the clock edits are the clock stage's from here on
set clock_cells {}

# The pads move every clock arrival, so shift mode hold is repaired again.
load_mode shift
report_mode "shift padded"
repair_timing -hold -hold_margin $eco_hold_margin
report_mode "shift after"

# Functional mode
# The setup repairs remove no buffers, since that move stopped the incremental global route
# of the grt stage (GRT-0228) on place_11's placement.
# The case analysis on scan_en and scan_mode is lifted for the electrical repair, so that
# their nets and the clock-gate enables behind them are buffered too.
load_mode func
report_mode "func before"
source flow/repair.tcl
# In the second round the violators are read on the extraction of routed wires, so they
# get their drive before the repair estimates anything.
if {$eco_round == 2} {
  buffer_at_drivers "on the extraction"
  report_mode "func buffered"
}
# The repair aims inside the limits by the margin that a new extraction has been seen to
# add to the nets it changes.
repair_design_all_nets -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Nets that the repair could not mend on its estimates get drive too.
buffer_at_drivers "after the repair"

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_mode "func after"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/electrical.rpt

# Capture mode
load_mode capture
report_mode "capture before"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_mode "capture after"

# Placement
# Only new and resized cells may move: the others are locked around the legaliser and
# placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original_cells $name]
      && [dict get $original_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend locked $inst
  }
}
legalize $locked
check_placement -verbose

# The clock stage owns the clock network: none of its cells may have changed.
dict for {name cell} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $cell} {
    error "eco: clock cell $name was removed, resized or moved"
  }
}

# Routing
set changed [changed_nets]
set clock_nets 0
foreach name $changed {
  if {[[$block findNet $name] isDoNotTouch]} {
    incr clock_nets
  }
}

# Antenna repair may put diodes on clock nets too, so their dont_touch ends here.
foreach net $touched_nets {
  $net setDoNotTouch 0
}
foreach inst $touched_insts {
  $inst setDoNotTouch 0
}

route_changed_nets $changed $reports "eco: [llength $changed] changed nets, $clock_nets in the clock network"

# The detailed route runs in a session of its own (flow/eco_route.tcl), so that a retry
# after DRT-1231 starts again from this database.
write_db $odb_out
