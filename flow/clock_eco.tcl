# Clock balance on the extracted trees, sourced by flow/eco.tcl in func mode
# The clock stage balances its trees on placement estimates, with clkbuf_2 pads in front
# of early branches. On the extraction some padded branches end up the latest, and the
# pads take more than they were counted at (runs/clock_02_tree.rst). Here every branch is
# timed on the sign-off extraction and balanced again from the top level down: a branch
# that ends after its clock's target loses pads, one that ends more than the window
# before it gains pads, and the rest are left alone. The target is the latest arrival
# that the tree gives with no pads at all. Each pad is counted at the delay that its
# input edge gives.
#
# The balance counts on the extraction of the nets that it leaves as they are: a pad sits
# where its node sat, so the parent net keeps its route. Timing again after the edits
# would put placement estimates on those parent nets, which read single tree nets from
# 0.6 to 2.5 times their extracted load, so each round balances once. The second round
# (ECO_ROUND 2) repeats it on the extraction of the first round's routed result.


source flow/clock_balance.tcl
set db [ord::get_db]

release_clock_network
set pad_serial 0

# tree buffers that the clock stage sized down go back to the tree's size where their
# edge is slow
read_trees
set restored 0
foreach node $tree_nodes {
  set inst [$block findInst $node]
  if {[[$inst getMaster] getName] ni $cts_balance_buffers || ![regexp {_tree_\d+_\d+$} $node]} continue
  if {[pin_value $node/X slew_max_rise] > $eco_clock_max_slew} {
    $inst swapMaster [$db findMaster $cts_tree_buffer]
    incr restored
  }
}
puts "clock eco: $restored tree buffers restored to $cts_tree_buffer"

if {$restored} {
  retime
}

balance "round $eco_round"

# legal sites for the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_eco_pad_* [$inst getName]]
      && [dict exists $original_cells [$inst getName]]
      && [lindex [dict get $original_cells [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    lappend locked $inst
  }
}
legalize $locked

# sinks as timed with the edits in place
# The nets that the edits touch are timed on placement estimates from here on, which read
# single tree nets from 0.6 to 2.5 times their extracted load, so these figures are
# rougher than the ones expected above. The sign-off extraction of the routed result is
# what counts.
retime
foreach {clock root} $cts_roots {
  set all {}
  foreach node $tree_nodes {
    if {[dict get $node_clock $node] eq $clock && [dict get $node_depth $node] == 1} {
      set all [concat $all [dict get $node_sinks $node]]
    }
  }
  set arrivals [lsort -real [lmap name $all {pin_value $name arrival_max_rise}]]
  puts [format "clock eco: %s sinks from %.3f to %.3f ns" $clock [lindex $arrivals 0] [lindex $arrivals end]]
}
