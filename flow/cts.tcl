# Clock trees of prs_tx: leaf clusters, hand-placed trunks, the tree builder below them
source flow/settings.tcl
read_db build/place/$design_top.odb
source flow/corners.tcl
read_sdc $::env(SDC)
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_master [$db findMaster $cts_gate_cell]
set cluster_master [$db findMaster $cts_cluster_buffer]
set port_buffer_master [$db findMaster $cts_port_buffer]

proc sink_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] has no output"
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Leaf clusters by recursive bisection at the median of the longer side
proc split_sinks {entries limit span} {
  set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $entries] == 1 || ([llength $entries] <= $limit && $width + $height <= $span)} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]
}

# groups of sinks, each {center iterms}, every macro clock pin on its own
proc cluster_sinks {sinks limit span} {
  set registers {}
  set groups {}
  foreach iterm $sinks {
    set entry [concat [sink_location $iterm] [list $iterm]]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend groups [list $entry]
    } else {
      lappend registers $entry
    }
  }
  if {[llength $registers]} {
    set groups [concat $groups [split_sinks $registers $limit $span]]
  }
  set clusters {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach entry $group {
      incr sx [lindex $entry 0]
      incr sy [lindex $entry 1]
    }
    set count [llength $group]
    lappend clusters [list [list [expr {$sx / $count}] [expr {$sy / $count}]] [lmap entry $group {lindex $entry 2}]]
  }
  return $clusters
}

proc move_sinks {sinks net} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock port buffers
# Each clock pin gets a buffer beside it, which also keeps the OCC controllers off the
# bare port net.
foreach port $cts_buffered_ports {
  set net [[$block findBTerm $port] getNet]
  $net setSigType CLOCK
  set loads [clock_loads $net]
  set buffer [odb::dbInst_create $block $port_buffer_master "${port}_port_buffer"]
  lassign [sink_location [lindex $loads 0]] x y
  place_at $buffer [list $x $y]
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  $buffered setSigType CLOCK
  [$buffer findITerm X] connect $buffered
  foreach iterm $loads {
    $iterm connect $buffered
  }
}

# Leaf clusters
# Every register and macro clock pin hangs one cell below the tree: a clone of its
# clock gate, with the enables shared, or a clock buffer where it has no gate. A cluster
# holds a few registers close together or one macro, so the leaf nets need no tree of
# their own and every leaf has the same depth. The tree builder then balances only the
# cluster drivers.
set span [expr {round($cts_cluster_span * $dbu)}]
foreach {clock mux} $cts_roots {
  set root_net [output_net [$block findInst $mux]]
  set gates 0
  set buffers 0
  set direct {}
  foreach iterm [clock_loads $root_net] {
    set inst [$iterm getInst]
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend direct $iterm
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set clusters [cluster_sinks [clock_loads $gated_net] $cts_cluster_size $span]
    lassign [lindex $clusters 0] center
    place_at $inst $center
    incr gates
    set index 1
    foreach cluster [lrange $clusters 1 end] {
      lassign $cluster center sinks
      set name "[$inst getName]_$index"
      set clone [odb::dbInst_create $block $gate_master $name]
      place_at $clone $center
      [$clone findITerm CLK] connect $root_net
      [$clone findITerm GATE] connect [[$inst findITerm GATE] getNet]
      [$clone findITerm SCE] connect [[$inst findITerm SCE] getNet]
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$clone findITerm GCLK] connect $net
      move_sinks $sinks $net
      incr index
      incr gates
    }
  }
  set index 0
  foreach cluster [cluster_sinks $direct $cts_cluster_size $span] {
    lassign $cluster center sinks
    set name "${clock}_leaf_$index"
    set buffer [odb::dbInst_create $block $cluster_master $name]
    place_at $buffer $center
    [$buffer findITerm A] connect $root_net
    set net [odb::dbNet_create $block "${name}_clk"]
    [$buffer findITerm X] connect $net
    move_sinks $sinks $net
    incr index
    incr buffers
  }
  puts "cts: $clock drives $gates clock gates and $buffers leaf buffers"
}

# Trees
# Each clock gets a trunk of clkinv_16 repeaters from its mux to the taps of its sink
# regions (flow/clock_trunk.tcl), and below each tap one level of buffers from the tree
# builder to the leaf cells. A node splits its leaves into groups by bisection and places
# one buffer per group toward the group's centre. An inverter stage carries about a
# millimetre of trunk for what a buffer level took on its shorter, heavier nets.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [$inst getBBox]
  }
}
set halo [expr {round($cts_tree_macro_clearance * $dbu)}]

proc clear_of_macros {x y} {
  global macro_boxes halo
  foreach box $macro_boxes {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
        [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set best [lindex [lsort -integer -command {apply {{a b} {
        expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}
      }}} $moves] 0]
      return [clear_of_macros [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]]
    }
  }
  list $x $y
}

# count groups by bisection at the median of the longer side, sizes in proportion
proc split_groups {entries count} {
  if {$count <= 1 || [llength $entries] <= 1} {
    return [list $entries]
  }
  set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $entries]
  set first [expr {$count / 2}]
  set cut [expr {max(1, round(double([llength $sorted]) * $first / $count))}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc centre {entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    incr sx [lindex $entry 0]
    incr sy [lindex $entry 1]
  }
  list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]
}

# Level 1 stands beside the mux. A deeper level goes 1/(levels left) of the way from its
# parent to the centre of its leaves, so the last level lands on that centre.
proc node_location {parent_location entries level levels} {
  lassign $parent_location px py
  lassign [centre $entries] cx cy
  set fraction [expr {$level == 1 ? 0.0 : 1.0 / ($levels - $level + 1)}]
  clear_of_macros [expr {round($px + ($cx - $px) * $fraction)}] [expr {round($py + ($cy - $py) * $fraction)}]
}

proc child_groups {entries level levels} {
  global cts_tree_leaf_fanout cts_tree_max_fanout
  set count [expr {round(pow(double([llength $entries]) / $cts_tree_leaf_fanout, 1.0 / ($levels - $level)))}]
  split_groups $entries [expr {max(1, min($cts_tree_max_fanout, $count, [llength $entries]))}]
}

# load of a node: its pins, and a Steiner estimate of its wire as a share of the star
proc node_load {location entries level levels} {
  global dbu cts_tree_steiner_share tree_wire_cap tree_pin_cap leaf_pin_cap
  lassign $location x y
  set length 0
  if {$level == $levels} {
    set pins [expr {[llength $entries] * $leaf_pin_cap}]
    foreach entry $entries {
      incr length [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    }
  } else {
    set groups [child_groups $entries $level $levels]
    if {$level + 1 == $levels} {
      set groups [fit_groups $location $groups [expr {$level + 1}] $levels]
    }
    set pins [expr {[llength $groups] * $tree_pin_cap}]
    foreach group $groups {
      lassign [node_location $location $group [expr {$level + 1}] $levels] gx gy
      incr length [expr {abs($gx - $x) + abs($gy - $y)}]
    }
  }
  expr {$pins + $cts_tree_steiner_share * $length / $dbu * $tree_wire_cap}
}

# The heaviest group is halved while its buffer would carry more than the load limit, so
# the parent gets one more child rather than the tree another level. A split stops where
# the parent itself would pass its own limit, or at the fanout limit below the first level.
# The parents of the last level may carry more, since their long nets gain little from a
# further child close to the others while a loaded last level slows every leaf below it.
proc fit_groups {parent_location groups level levels} {
  global cts_tree_max_load cts_tree_max_fanout cts_tree_max_parent_load cts_tree_max_last_parent_load
  set parent_limit [expr {$level == $levels ? $cts_tree_max_last_parent_load : $cts_tree_max_parent_load}]
  set room [expr {$level == 2 ? $cts_tree_max_fanout : 1000000}]
  while {[llength $groups] < $room} {
    set heaviest -1
    set heaviest_load $cts_tree_max_load
    set index 0
    foreach group $groups {
      if {[llength $group] > 1} {
        set load [node_load [node_location $parent_location $group $level $levels] $group $level $levels]
        if {$load > $heaviest_load} {
          set heaviest $index
          set heaviest_load $load
        }
      }
      incr index
    }
    if {$heaviest < 0} {
      break
    }
    set split [concat [lreplace $groups $heaviest $heaviest] [split_groups [lindex $groups $heaviest] 2]]
    if {$level > 2 && [parent_load $parent_location $split $level $levels] > $parent_limit} {
      break
    }
    set groups $split
  }
  return $groups
}

# load of a parent at these child groups: their input pins and its share of the star
proc parent_load {parent_location groups level levels} {
  global dbu cts_tree_steiner_share tree_wire_cap tree_pin_cap
  lassign $parent_location x y
  set length 0
  foreach group $groups {
    lassign [node_location $parent_location $group $level $levels] gx gy
    incr length [expr {abs($gx - $x) + abs($gy - $y)}]
  }
  expr {[llength $groups] * $tree_pin_cap + $cts_tree_steiner_share * $length / $dbu * $tree_wire_cap}
}

# one tree node: a buffer on the parent net for these leaves, then its children
proc build_node {clock parent_net parent_location entries level} {
  global block tree_master tree_levels tree_nodes tree_nets tree_outputs leaf_names
  set levels [dict get $tree_levels $clock]
  lassign [node_location $parent_location $entries $level $levels] x y
  dict incr tree_nodes "$clock $level"
  set index [dict get $tree_nodes "$clock $level"]
  set name "${clock}_tree_${level}_$index"
  set buffer [odb::dbInst_create $block $tree_master $name]
  place_at $buffer [list $x $y]
  [$buffer findITerm A] connect $parent_net
  # Only the tree's own nets are clock nets, so that they route on met3 and met4 and are
  # estimated as such. The leaf nets reach register pins on met1 and stay signal nets.
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend tree_nets [$net getName]
  set outputs {}
  if {$level == $levels} {
    foreach entry $entries {
      set iterm [lindex $entry 2]
      $iterm connect $net
      set leaf [$iterm getInst]
      lappend outputs "[string map {\\ {}} [$leaf getName]]/[[[output_net_iterm $leaf] getMTerm] getName]"
      dict set leaf_names [lindex $outputs end] [$leaf getName]
    }
  } else {
    set next [expr {$level + 1}]
    set groups [child_groups $entries $level $levels]
    set groups [fit_groups [list $x $y] $groups $next $levels]
    foreach group $groups {
      set outputs [concat $outputs [build_node $clock $net [list $x $y] $group $next]]
    }
  }
  dict set tree_outputs $name [list $clock $level $outputs]
  return $outputs
}

set tree_master [$db findMaster $cts_tree_buffer]
set trunk_master [$db findMaster $cts_trunk_cell]
set trunk_pin_length [expr {[get_property [lindex [get_lib_pins */$cts_trunk_cell/A] 0] capacitance] / [lindex $place_clock_rc 1]}]
set tree_wire_cap [lindex $place_clock_rc 1]
set tree_pin_cap [get_property [lindex [get_lib_pins */$cts_tree_buffer/A] 0] capacitance]
set leaf_pin_cap [get_property [lindex [get_lib_pins */$cts_gate_cell/CLK] 0] capacitance]
set tree_levels $cts_tree_levels
set tree_nodes [dict create]
set tree_nets {}
set tree_outputs [dict create]
set leaf_names [dict create]
set trunk_count [dict create]
set trunk_nets {}
set trunk_taps {}
source flow/clock_trunk.tcl
trunk_grid_init
set region_span [expr {round($cts_region_span * $dbu)}]
foreach {clock mux} $cts_roots {
  set mux_inst [$block findInst $mux]
  set root_net [output_net $mux_inst]
  $root_net setSigType CLOCK
  set entries {}
  foreach iterm [clock_loads $root_net] {
    lappend entries [concat [sink_location $iterm] [list $iterm]]
    $iterm disconnect
  }

  # The first inverter stands at the mux output, so that the mux drives one short net.
  set mux_location [sink_location [$mux_inst findITerm X]]
  set net [trunk_inverter $clock $mux_location $root_net]
  set regions {}
  foreach group [split_sinks $entries [dict get $cts_region_size $clock] $region_span] {
    lappend regions [concat [centre $group] [list $group]]
  }
  trunk_tree $clock $net $mux_location $regions
  set counts {}
  for {set level 2} {$level <= [dict get $tree_levels $clock]} {incr level} {
    lappend counts [dict get $tree_nodes "$clock $level"]
  }
  puts "cts: $clock trunk of [dict get $trunk_count $clock] inverters to [llength $regions] taps,\
    [llength $entries] leaves, buffers per local level $counts"
}
foreach tap $trunk_taps {
  lassign $tap clock location inversions leaves length shortest
  lassign $location x y
  puts [format "cts: %s tap at %.0f %.0f um, %d leaves, %d inversions, trunk %.0f um, shortest %.0f um" \
    $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $leaves $inversions $length $shortest]
  if {$inversions % 2} {
    error "cts: $clock tap at $location has an odd number of inversions"
  }
}
# The trunk and tree nets keep the default width and spacing. With a non-default rule of double
# width and spacing, every detailed route after the first, which reads the drawn trees
# back from the database, counted thousands of spacing violations on them, and an ECO's
# route of route_04 left 21 tree nets open where it had redrawn them (runs/eco_02.rst).

# legal sites for the new cells, the OCCs and the clk_cfg mux held
foreach name $cts_fixed_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement -max_displacement $place_max_displacement
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]

# Balance
# The branches that reach their leaves early get smaller buffers, level by level from the
# top, one size a round, until their latest leaf output is within the balance window of
# the clock's latest. A size that passes the slew limit is taken back, and a branch that
# is still early gets a chain of small buffers in front. A swapped master
# drops its nets' estimated parasitics, so every round estimates again. clk_cfg is
# balanced to the latest clk_core leaf, since its paths to clk_core are timed as
# synchronous and scan_clk drives both trees in shift.
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc latest_output {pins} {
  set latest 0.0
  foreach name $pins {
    set latest [expr {max($latest, [get_property [sta::find_pin $name] arrival_max_rise])}]
  }
  return $latest
}

# one size a round until no node moves, every node measured before any is swapped
proc size_rounds {nodes target} {
  global block db sizes tree_outputs cts_balance_rounds cts_balance_max_slew cts_balance_window
  set held {}
  for {set round 0} {$round < $cts_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set moves {}
    foreach name $nodes {
      set size [lsearch $sizes [[[$block findInst $name] getMaster] getName]]
      set latest [latest_output [lindex [dict get $tree_outputs $name] 2]]
      set slew [get_property [sta::find_pin $name/X] slew_max_rise]
      if {$size > 0 && ($slew > $cts_balance_max_slew || $latest > $target)} {
        lappend moves $name [expr {$size - 1}]
        lappend held $name
      } elseif {$name ni $held && $size < [llength $sizes] - 1 && $target - $latest > $cts_balance_window} {
        lappend moves $name [expr {$size + 1}]
      }
    }
    foreach {name size} $moves {
      [$block findInst $name] swapMaster [$db findMaster [lindex $sizes $size]]
    }
    if {[llength $moves] == 0} {
      break
    }
  }
}

# A chain of small buffers in front of a node, for a branch that no size slows enough.
# Each edit drops the estimate of the nets it touches, so every count is taken first.
proc pad_node {name count} {
  global block db cts_balance_pad_cell
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set net [$input getNet]
  set location [$inst getLocation]
  $input disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set pad [odb::dbInst_create $block [$db findMaster $cts_balance_pad_cell] "${name}_pad_$index"]
    place_at $pad $location
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_pad_${index}_clk"]
    [$pad findITerm X] connect $net
  }
  $input connect $net
}

set sizes [concat [list $cts_tree_buffer] $cts_balance_buffers]
set balanced [dict create]
foreach {clock mux} $cts_roots {
  set resized 0
  set padded 0
  set all {}
  dict for {name record} $tree_outputs {
    if {[lindex $record 0] eq $clock} {
      set all [concat $all [lindex $record 2]]
    }
  }
  estimate_parasitics -placement
  set target [latest_output [lsort -unique $all]]
  if {[dict exists $cts_balance_follow $clock]} {
    set target [expr {max($target, [dict get $balanced [dict get $cts_balance_follow $clock]])}]
  }
  for {set level 2} {$level <= [dict get $tree_levels $clock]} {incr level} {
    set nodes {}
    dict for {name record} $tree_outputs {
      lassign $record node_clock node_level
      if {$node_clock eq $clock && $node_level == $level} {
        lappend nodes $name
      }
    }
    size_rounds $nodes $target
    estimate_parasitics -placement
    set counts {}
    foreach name $nodes {
      lappend counts [expr {int(($target - [latest_output [lindex [dict get $tree_outputs $name] 2]]) / $cts_balance_pad_step)}]
    }
    set short {}
    foreach name $nodes count $counts {
      if {$count > 0} {
        pad_node $name $count
        lappend short $name
        incr padded $count
      }
    }
    if {[llength $short]} {
      size_rounds $short $target
    }
  }

  # Leaf cells differ in delay by type and load, a clock gate taking about 0.15 ns more
  # than a buffer, so each leaf that ends early gets its own padding too.
  estimate_parasitics -placement
  set leaf_pads {}
  dict for {name record} $tree_outputs {
    lassign $record node_clock node_level outputs
    if {$node_clock eq $clock && $node_level == [dict get $tree_levels $clock]} {
      foreach output $outputs {
        set count [expr {int(($target - [latest_output [list $output]]) / $cts_balance_pad_step)}]
        if {$count > 0} {
          lappend leaf_pads [dict get $leaf_names $output] $count
        }
      }
    }
  }
  foreach {name count} $leaf_pads {
    pad_node $name $count
    incr padded $count
  }

  estimate_parasitics -placement
  set outputs {}
  dict for {name record} $tree_outputs {
    if {[lindex $record 0] eq $clock} {
      set outputs [concat $outputs [lindex $record 2]]
      if {[[[$block findInst $name] getMaster] getName] ne $cts_tree_buffer} {
        incr resized
      }
    }
  }
  set arrivals [lsort -real [lmap name [lsort -unique $outputs] {get_property [sta::find_pin $name] arrival_max_rise}]]
  dict set balanced $clock [lindex $arrivals end]
  puts [format "cts: %s balanced, %d buffers resized, %d added, leaf outputs from %.3f to %.3f ns" $clock $resized $padded [lindex $arrivals 0] [lindex $arrivals end]]
}
detailed_placement -max_displacement $place_max_displacement

write_db build/cts/${design_top}_tree.odb

# timing with the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_latency -clock {clk_core clk_smp clk_cfg}

# repair after the tree
source flow/repair.tcl
repair_design_all_nets
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net $pdn_power_net
check_power_grid -net $pdn_ground_net

write_db build/cts/$design_top.odb

# reports
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "$corner corner"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set worst [find_timing_paths -path_group $name -corner $corner -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set failing [find_timing_paths -path_group $name -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    puts [format "  %-10s %s WNS %s ns, %d failing endpoints" $name $delay $slack [llength $failing]]
  }
}
report_checks -corner slow -path_delay max -group_path_count 4 -format end
report_checks -corner fast -path_delay min -group_path_count 4 -format end
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# front end and first trunk inverter per clock, at the slow corner
foreach {clock mux} $cts_roots {
  set first [$block findInst "${clock}_trunk_1"]
  lassign [$first getLocation] fx fy
  lassign [[$block findInst $mux] getLocation] mx my
  puts [format "front end %s: mux output %.3f ns, first inverter input %.3f ns with a %.3f ns edge, %.1f um from the mux" \
    $clock [get_property [sta::find_pin $mux/X] arrival_max_rise] \
    [get_property [sta::find_pin ${clock}_trunk_1/A] arrival_max_rise] \
    [get_property [sta::find_pin ${clock}_trunk_1/A] slew_max_rise] \
    [expr {(abs($fx - $mx) + abs($fy - $my)) / double($dbu)}]]
}

# slowest edges on the trunks and tree nets
foreach pattern {*_trunk_* *_tree_*} {
  set worst 0.0
  set where ""
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set where [$inst getName]
      }
    }
  }
  puts [format "slowest edge on %s: %.3f ns at %s" $pattern $worst $where]
}
