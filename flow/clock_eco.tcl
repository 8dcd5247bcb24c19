# Clock balance on the extracted trees, sourced by flow/eco.tcl in func mode
# The clock stage balances its trees on placement estimates. Here every tree node and
# leaf cell is timed on the sign-off extraction, and each branch that ends early gets
# buffers in front of it, from the top level down, until its latest sink lies within one
# buffer delay of its clock's latest. Tree buffers that drive a slow edge go back to the
# tree's own size first.

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock eco: [$inst getName] has no clock input"
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock eco: [$inst getName] has no output"
}

# register and macro clock pins below a cell, through buffers and clock gates
proc sinks_below {inst} {
  global eco_diode_cell
  set sinks {}
  set net [[clock_output $inst] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match $eco_diode_cell $master]} continue
    if {[regexp {__(clkbuf|buf|sdlclkp|dlclkp)_} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      set sinks [concat $sinks [sinks_below $load]]
    } else {
      lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc latest_arrival {sinks} {
  set latest 0.0
  foreach name $sinks {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "clock eco: no pin $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock eco: $name has no clock arrival"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

proc pad_in_front {inst count} {
  global block db cts_balance_pad_cell
  set input [clock_input $inst]
  set net [$input getNet]
  set location [$inst getLocation]
  $input disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set name "[$inst getName]_eco_pad_$index"
    set pad [odb::dbInst_create $block [$db findMaster $cts_balance_pad_cell] $name]
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_clk"]
    [$pad findITerm X] connect $net
  }
  $input connect $net
}

set db [ord::get_db]

# The repairs hold the clock network dont_touch, which would refuse these edits.
proc release_clock_network {} {
  global touched_nets touched_insts
  foreach net $touched_nets {
    $net setDoNotTouch 0
  }
  foreach inst $touched_insts {
    $inst setDoNotTouch 0
  }
  set touched_nets {}
  set touched_insts {}
}
release_clock_network

# tree nodes and leaf cells of each clock, by level
# Tree buffers are named CLOCK_tree_LEVEL_INDEX by the clock stage. Every cell that the
# last level drives is a leaf cell, one level further down.
set clock_nodes [dict create]
set clock_levels [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clk_\w+?)_tree_(\d+)_\d+$} [$inst getName] -> clock level]} {
    dict lappend clock_nodes "$clock $level" $inst
    if {![dict exists $clock_levels $clock] || [dict get $clock_levels $clock] < $level} {
      dict set clock_levels $clock $level
    }
  }
}
if {![dict size $clock_levels]} {
  error "clock eco: no tree buffers found"
}
dict for {clock levels} $clock_levels {
  set leaves {}
  foreach node [dict get $clock_nodes "$clock $levels"] {
    foreach iterm [[[clock_output $node] getNet] getITerms] {
      if {![$iterm isOutputSignal] && ![string match $eco_diode_cell [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  dict set clock_nodes "$clock [expr {$levels + 1}]" $leaves
}

# tree buffers back to full size where their edge is slow
set restored 0
dict for {key nodes} $clock_nodes {
  lassign $key clock level
  if {$level > [dict get $clock_levels $clock]} continue
  foreach inst $nodes {
    set master [[$inst getMaster] getName]
    if {$master ni $cts_balance_buffers} continue
    set slew [get_property [sta::find_pin "[$inst getName]/X"] slew_max_rise]
    if {$slew > $eco_clock_max_slew} {
      $inst swapMaster [$db findMaster $cts_tree_buffer]
      incr restored
    }
  }
}
puts "clock eco: $restored tree buffers restored to $cts_tree_buffer"

# Timing again after the swaps. The new nets are estimated and the others keep their
# extraction, which load_mode gives. Estimating single nets in place here crashed the
# estimator (signal 11 in computeAverageCutResistance).
if {$restored} {
  load_mode func
  release_clock_network
}

# padding from the top level down
# The pads are counted on the arrivals timed above, each counted at the pad step, so the
# design is timed only once more at the end. A pad delays every sink below it.
set targets [dict create]
foreach clock {clk_core clk_smp clk_cfg} {
  if {![dict exists $clock_levels $clock]} {
    error "clock eco: no tree for $clock"
  }
  set levels [dict get $clock_levels $clock]
  set arrival [dict create]
  set added [dict create]
  foreach node [dict get $clock_nodes "$clock 1"] {
    foreach name [sinks_below $node] {
      dict set arrival $name [latest_arrival [list $name]]
      dict set added $name 0.0
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $arrival]]
  if {[dict exists $cts_balance_follow $clock]} {
    set target [expr {max($target, [dict get $targets [dict get $cts_balance_follow $clock]])}]
  }
  dict set targets $clock $target
  set padded 0
  for {set level 2} {$level <= $levels + 1} {incr level} {
    foreach inst [dict get $clock_nodes "$clock $level"] {
      set sinks [sinks_below $inst]
      set latest 0.0
      foreach name $sinks {
        set latest [expr {max($latest, [dict get $arrival $name] + [dict get $added $name])}]
      }
      set gap [expr {$target - $latest}]
      if {$gap <= $eco_clock_window} continue
      set count [expr {int($gap / $cts_balance_pad_step)}]
      if {$count == 0} continue
      pad_in_front $inst $count
      incr padded $count
      foreach name $sinks {
        dict set added $name [expr {[dict get $added $name] + $count * $cts_balance_pad_step}]
      }
    }
  }
  set expected [lsort -real [lmap name [dict keys $arrival] {expr {[dict get $arrival $name] + [dict get $added $name]}}]]
  puts [format "clock eco: %s target %.3f ns, %d buffers added, sinks expected from %.3f to %.3f ns" \
    $clock $target $padded [lindex $expected 0] [lindex $expected end]]
}

# legal sites for the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_eco_pad_* [$inst getName]]
      && [dict exists $original_cells [$inst getName]]
      && [lindex [dict get $original_cells [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement -max_displacement $place_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $kit_tie_cell -left 0 -right 0

# sinks as timed with the pads in place
# The nets that the pads touch are timed on placement estimates from here on, which read
# the long tree nets up to a quarter light, so these figures are rougher than the ones
# expected above. The sign-off extraction of the routed result is what counts.
load_mode func
foreach clock {clk_core clk_smp clk_cfg} {
  set all {}
  foreach node [dict get $clock_nodes "$clock 1"] {
    set all [concat $all [sinks_below $node]]
  }
  set arrivals [lsort -real [lmap name $all {get_property [sta::find_pin $name] arrival_max_rise}]]
  puts [format "clock eco: %s sinks from %.3f to %.3f ns" $clock [lindex $arrivals 0] [lindex $arrivals end]]
}
