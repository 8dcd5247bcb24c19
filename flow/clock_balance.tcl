# Procedures of the clock balance on extracted trees, sourced by flow/clock_eco.tcl
# (see there). They expect the timer loaded and the tree cells free of dont_touch.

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

proc is_pad {inst} {
  global cts_balance_pad_cell
  expr {[[$inst getMaster] getName] eq $cts_balance_pad_cell && [regexp {_pad_\d+$} [$inst getName]]}
}

# A pad takes no place in front of a trunk inverter: a clkbuf_2 into its 41 fF input took
# 0.47 to 0.59 ns with a 0.35 ns edge in eco_11, where the pad model counts 0.28 ns. An
# early trunk branch is padded at its taps instead.
proc is_trunk_inverter {name} {
  string match *__clkinv_* [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# loads of a net other than antenna diodes
proc clock_loads {net} {
  global eco_diode_cell
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match $eco_diode_cell [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

proc pin_value {name property} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "clock eco: no pin $name"
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "clock eco: $name has no $property"
  }
  return $value
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The trees, walked down from each clock's root net. Every inverter, buffer or clock gate that the
# clock passes is a node, the pads in front of it are its chain, and the register and
# macro clock pins below it are its sinks.
proc walk_tree {clock net depth chain ancestors} {
  global tree_nodes node_chain node_depth node_sinks node_clock node_parent sink_parent
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[is_pad $inst]} {
      set next [[clock_output $inst] getNet]
      if {[llength [clock_loads $next]] != 1} {
        error "clock eco: pad $name drives [llength [clock_loads $next]] cells"
      }
      walk_tree $clock $next $depth [concat $chain [list $name]] $ancestors
    } elseif {[regexp {__(clkbuf|buf|clkinv|sdlclkp|dlclkp)_} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend tree_nodes $name
      dict set node_chain $name $chain
      dict set node_depth $name $depth
      dict set node_sinks $name {}
      dict set node_clock $name $clock
      dict set node_parent $name [lindex $ancestors end]
      set out [[clock_output $inst] getNet]
      if {$out ne "NULL"} {
        walk_tree $clock $out [expr {$depth + 1}] {} [concat $ancestors [list $name]]
      }
    } else {
      set sink [iterm_name $iterm]
      dict set sink_parent $sink [list [lindex $ancestors end] $chain]
      foreach ancestor $ancestors {
        dict lappend node_sinks $ancestor $sink
      }
    }
  }
}

proc read_trees {} {
  global block tree_nodes node_chain node_depth node_sinks node_clock cts_roots node_parent sink_parent
  set tree_nodes {}
  set node_parent [dict create]
  set sink_parent [dict create]
  set node_chain [dict create]
  set node_depth [dict create]
  set node_sinks [dict create]
  set node_clock [dict create]
  foreach {clock root} $cts_roots {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
      error "clock eco: no root cell $root for $clock"
    }
    walk_tree $clock [[clock_output $inst] getNet] 1 {} {}
  }
  # top level first
  set tree_nodes [lsort -command {apply {{a b} {
    global node_depth
    expr {[dict get $node_depth $a] - [dict get $node_depth $b]}
  }}} $tree_nodes]
}

# the input pin of the cell that a pad drives: the next pad or the node
proc chain_next_pin {node chain index} {
  if {$index + 1 < [llength $chain]} {
    return "[lindex $chain [expr {$index + 1}]]/A"
  }
  return [iterm_name [clock_input [[ord::get_db_block] findInst $node]]]
}

# delay of each pad of a node's chain, up to the next cell's input
proc chain_delays {node} {
  global node_chain
  set chain [dict get $node_chain $node]
  set delays {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set pad [lindex $chain $index]
    lappend delays [expr {[pin_value [chain_next_pin $node $chain $index] arrival_max_rise]
                          - [pin_value $pad/A arrival_max_rise]}]
  }
  return $delays
}

# what a node takes back when its whole chain goes: the pads' delay, less the slower edge
# that the node then sees
proc chain_gain {node} {
  global node_chain eco_clock_node_slew_factor
  set chain [dict get $node_chain $node]
  if {![llength $chain]} {
    return 0.0
  }
  set total [tcl::mathop::+ {*}[chain_delays $node]]
  set edge_in [pin_value [lindex $chain 0]/A slew_max_rise]
  set edge_out [pin_value [chain_next_pin $node $chain [expr {[llength $chain] - 1}]] slew_max_rise]
  expr {$total - $eco_clock_node_slew_factor * max(0.0, $edge_in - $edge_out)}
}

# the edge at the start of a node's chain, or at the node's input
proc chain_input_edge {node} {
  global node_chain block
  set chain [dict get $node_chain $node]
  if {[llength $chain]} {
    return [pin_value [lindex $chain 0]/A slew_max_rise]
  }
  pin_value [iterm_name [clock_input [$block findInst $node]]] slew_max_rise
}

# The target of each clock: the latest sink with every pad taken out
proc natural_targets {} {
  global tree_nodes node_sinks node_clock cts_balance_follow
  set natural [dict create]
  foreach node $tree_nodes {
    set gain [chain_gain $node]
    if {$gain == 0.0} continue
    foreach sink [dict get $node_sinks $node] {
      dict_incr_float natural $sink $gain
    }
  }
  set targets [dict create]
  foreach node $tree_nodes {
    set clock [dict get $node_clock $node]
    foreach sink [dict get $node_sinks $node] {
      set reduced [expr {[pin_value $sink arrival_max_rise] - ([dict exists $natural $sink] ? [dict get $natural $sink] : 0.0)}]
      if {![dict exists $targets $clock] || [dict get $targets $clock] < $reduced} {
        dict set targets $clock $reduced
      }
    }
  }
  dict for {clock followed} $cts_balance_follow {
    dict set targets $clock [expr {max([dict get $targets $clock], [dict get $targets $followed])}]
  }
  return $targets
}

proc dict_incr_float {name key value} {
  upvar 1 $name d
  if {[dict exists $d $key]} {
    dict set d $key [expr {[dict get $d $key] + $value}]
  } else {
    dict set d $key $value
  }
}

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

proc retime {} {
  load_mode func
  release_clock_network
  read_trees
}

# a new pad in front of a node, after its chain
proc add_pad {node} {
  global block db cts_balance_pad_cell pad_serial
  set inst [$block findInst $node]
  set input [clock_input $inst]
  set net [$input getNet]
  while {[$block findInst [set name "${node}_eco_pad_[incr pad_serial]"]] ne "NULL"} {}
  set pad [odb::dbInst_create $block [$db findMaster $cts_balance_pad_cell] $name]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  $input disconnect
  [$pad findITerm A] connect $net
  set out [odb::dbNet_create $block "${name}_clk"]
  [$pad findITerm X] connect $out
  $input connect $out
}

# a pad out of its chain: what it drove moves to its input net
proc remove_pad {name} {
  global block
  set pad [$block findInst $name]
  set in [[$pad findITerm A] getNet]
  set out [[$pad findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
}

# The balance itself, from the top level down. Each decision shifts every sink below the
# node, so later levels see the branches as they will be.
proc balance {label} {
  global tree_nodes node_chain node_sinks node_clock eco_clock_window eco_clock_tolerance \
    eco_clock_must_pad eco_clock_pad_delay eco_clock_pad_slew_factor eco_clock_chain_delay \
    eco_clock_node_slew_factor eco_clock_pad_edge
  set targets [natural_targets]
  set shift [dict create]
  set removed 0
  set added [dict create]
  set removals {}
  set additions {}
  foreach node $tree_nodes {
    set clock [dict get $node_clock $node]
    set target [dict get $targets $clock]
    set sinks [dict get $node_sinks $node]
    if {![llength $sinks]} continue
    set latest -1e9
    foreach sink $sinks {
      set latest [expr {max($latest, [pin_value $sink arrival_max_rise] + ([dict exists $shift $sink] ? [dict get $shift $sink] : 0.0))}]
    }
    set chain [dict get $node_chain $node]
    set change 0.0
    if {$latest > $target + $eco_clock_tolerance && [llength $chain]} {
      set delays [chain_delays $node]
      set first_gain [expr {[lindex $delays 0] - $eco_clock_node_slew_factor * max(0.0,
        [pin_value [lindex $chain 0]/A slew_max_rise] - [pin_value [chain_next_pin $node $chain 0] slew_max_rise])}]
      while {$latest + $change > $target + $eco_clock_tolerance && [llength $chain]} {
        if {[llength $chain] == 1} {
          set change [expr {$change - $first_gain}]
        } else {
          set change [expr {$change - [lindex $delays [expr {[llength $chain] - 1}]]}]
        }
        lappend removals [lindex $chain end]
        set chain [lrange $chain 0 end-1]
      }
      dict set node_chain $node $chain
      incr removed
    } elseif {$latest < $target - $eco_clock_window && ![is_trunk_inverter $node]} {
      set count 0
      set edge [chain_input_edge $node]
      while {1} {
        if {[llength $chain] || $count} {
          set next $eco_clock_chain_delay
        } else {
          set next [expr {$eco_clock_pad_delay + $eco_clock_pad_slew_factor * $edge
                          - $eco_clock_node_slew_factor * max(0.0, $edge - $eco_clock_pad_edge)}]
        }
        set arrival [expr {$latest + $change}]
        if {$arrival >= $target - $eco_clock_window / 2.0} break
        if {$arrival + $next > $target + $eco_clock_tolerance && $arrival >= $target - $eco_clock_must_pad} break
        set change [expr {$change + $next}]
        incr count
      }
      if {$count} {
        lappend additions $node $count
        dict incr added $clock $count
      }
    }
    if {$change != 0.0} {
      foreach sink $sinks {
        dict_incr_float shift $sink $change
      }
    }
  }
  dict for {clock target} $targets {
    set expected {}
    foreach node $tree_nodes {
      if {[dict get $node_clock $node] ne $clock || [dict get [set ::node_depth] $node] != 1} continue
      foreach sink [dict get $node_sinks $node] {
        lappend expected [expr {[pin_value $sink arrival_max_rise] + ([dict exists $shift $sink] ? [dict get $shift $sink] : 0.0)}]
      }
    }
    set expected [lsort -real $expected]
    set ranked {}
    foreach node $tree_nodes {
      if {[dict get $node_clock $node] ne $clock || [dict get [set ::node_depth] $node] != 1} continue
      foreach sink [dict get $node_sinks $node] {
        lappend ranked [list $sink [expr {[pin_value $sink arrival_max_rise] + ([dict exists $shift $sink] ? [dict get $shift $sink] : 0.0)}]]
      }
    }
    set ranked [lsort -real -index 1 $ranked]
    set addmap [dict create {*}$additions]
    foreach entry [concat [lrange $ranked 0 1] [lrange $ranked end-1 end]] {
      lassign $entry sink value
      lassign [dict get $::sink_parent $sink] node chain
      set path {}
      while {$node ne ""} {
        lappend path "$node/[llength [dict get $::node_chain $node]]+[expr {[dict exists $addmap $node] ? [dict get $addmap $node] : 0}]"
        set node [dict get $::node_parent $node]
      }
      puts [format "clock eco:   %s %.3f (now %.3f, %d pads in front) behind %s" $sink $value \
        [pin_value $sink arrival_max_rise] [llength $chain] [join $path " < "]]
    }
    puts [format "clock eco: %s %s target %.3f ns, %d pads added, sinks expected from %.3f to %.3f ns" \
      $label $clock $target [expr {[dict exists $added $clock] ? [dict get $added $clock] : 0}] \
      [lindex $expected 0] [lindex $expected end]]
  }
  foreach name $removals {
    remove_pad $name
  }
  foreach {node count} $additions {
    for {set index 0} {$index < $count} {incr index} {
      add_pad $node
    }
  }
  puts "clock eco: $label [llength $removals] pads removed from $removed branches"
}
