# Clock insertion and skew of prs_tx at one corner in one mode, run from the project root
source flow/settings.tcl

set corner $::env(CLOCK_TREE_CORNER)
set mode $::env(CLOCK_TREE_MODE)
set database $::env(CLOCK_TREE_ODB)
set spef $::env(CLOCK_TREE_SPEF)
set report_path $::env(CLOCK_TREE_REPORT)
set skew_limit 0.6
set insertion_limit 4.0

# views of this corner alone
# With two corners loaded, a clock's latency would mix them, so a session holds one.
set cell_view $kit_cells_dir/lib/sky130_fd_sc_hd__${corner}.lib
set views [list $cell_view]
foreach sram $kit_srams {
  lappend views build/kit/${sram}_${kit_sram_corner}.lib
}
foreach view $views {
  if {![file readable $view]} {
    error "missing view $view"
  }
  read_liberty $view
}
read_db $database

# constraints with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# parasitics
# The estimate follows the SDC, since only nets that it knows as clock nets take the
# clock wire values.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  foreach {layer resistance capacitance} $place_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $place_signal_rc 0] -capacitance [lindex $place_signal_rc 1]
  set_wire_rc -clock -resistance [lindex $place_clock_rc 0] -capacitance [lindex $place_clock_rc 1]
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
sta::worst_slack -max

# clock control outputs
# A sink counts as behind the clock control when its latest clock path passes one of these.
# The OCC controller flops sit ahead of them, on the raw clocks.
set control_pins {}
foreach name {u_occ_core.u_mux.u_cell/X u_occ_smp.u_mux.u_cell/X u_cfg_clkmux.u_cell/X} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "clock control output $name not found"
  }
  lappend control_pins $pin
}

# latest rising-edge arrival at every sink, per clock
# Clock gates are left out as sinks, but their CLK to GCLK arc lies on the paths below.
set arrivals {}
set falls {}
set sink_pins {}
set unparsed {}
set unclocked {}
set inverted 0
set network_pins {}
set started [clock milliseconds]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *dlclkp* [get_property $cell ref_name]]} {
    continue
  }
  set sink [get_full_name $pin]
  dict set sink_pins $sink $pin
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) \(clock prop\)} $tag -> clock edge]} {
        lappend unparsed "$sink: $tag"
        continue
      }
      # The falling source edge gives the high time that the sink sees.
      if {$edge ne "^"} {
        set fall [expr {([$path arrival] - [[sta::find_clock $clock] time fall]) * 1e9}]
        if {![dict exists $falls $clock $sink] || [dict get $falls $clock $sink] < $fall} {
          dict set falls $clock $sink $fall
        }
        continue
      }
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {[dict exists $latest $clock] && [lindex [dict get $latest $clock] 0] >= $latency} {
        continue
      }
      set behind 0
      set path_pins [$path pins]
      foreach path_pin $path_pins {
        dict set network_pins $path_pin 1
      }
      foreach control $control_pins {
        if {[lsearch -exact $path_pins $control] >= 0} {
          set behind 1
        }
      }
      dict set latest $clock [list $latency $behind [expr {$transition eq "fall"}]]
    }
    $paths finish
  }
  if {![dict size $latest]} {
    lappend unclocked $sink
  }
  dict for {clock figures} $latest {
    dict set arrivals $clock $sink $figures
    incr inverted [lindex $figures 2]
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# clock nets without extracted parasitics
# A net that the SPEF leaves out would be timed with no wire at all, so every driver on
# the clock paths must be annotated in full.
set unannotated {}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set missing [string map {\\ {}} $name] 1
    }
  }
  foreach pin [dict keys $network_pins] {
    set name [get_full_name $pin]
    if {[dict exists $missing $name]} {
      lappend unannotated $name
    }
  }
}

# figures over a set of sinks: count, min, mean, max, skew, earliest and latest names
proc summarize {sinks} {
  if {![dict size $sinks]} {
    return {}
  }
  set ranked [lsort -real -index 1 [lmap {name latency} $sinks {list $name $latency}]]
  set times [lmap entry $ranked {lindex $entry 1}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}] $ranked]
}

# judgement
set failures {}
foreach message $unparsed {
  lappend failures "unparsed clock path tag at $message"
}
foreach sink $unclocked {
  lappend failures "no clock reaches $sink"
}
foreach name $unannotated {
  lappend failures "clock net driven by $name has no parasitics in $spef"
}
set expected [dict get {func {clk_core clk_smp clk_cfg} shift {scan_clk clk_core clk_smp}} $mode]
set lines {}
set figures_by_clock {}
foreach clock [lsort -unique [concat $expected [dict keys $arrivals]]] {
  if {![dict exists $arrivals $clock]} {
    lappend failures "$clock reaches no sink"
    lappend lines [format "CLOCK_TREE %s %s %s no sinks FAIL" $corner $mode $clock]
    continue
  }
  set all {}
  set behind {}
  dict for {sink figures} [dict get $arrivals $clock] {
    dict set all $sink [lindex $figures 0]
    if {[lindex $figures 1]} {
      dict set behind $sink [lindex $figures 0]
    }
  }
  set figures_all [summarize $all]
  set figures_behind [summarize $behind]
  lassign $figures_all count low mean high skew_all ranked
  set skew_behind [expr {[llength $figures_behind] ? [lindex $figures_behind 4] : "none"}]

  # Skew is judged in func only, over the sinks behind the OCC.
  set verdict PASS
  if {$high > $insertion_limit} {
    set verdict FAIL
    lappend failures [format "%s insertion %.3f ns at %s, over %.1f ns" $clock $high [lindex $ranked end 0] $insertion_limit]
  }
  if {$mode eq "func" && $clock in {clk_core clk_smp}} {
    if {$skew_behind eq "none"} {
      set verdict FAIL
      lappend failures "$clock has no sink behind its OCC"
    } elseif {$skew_behind > $skew_limit} {
      set verdict FAIL
      lappend failures [format "%s skew %.3f ns behind the OCC, over %.1f ns" $clock $skew_behind $skew_limit]
    }
    set judged "skew and insertion judged"
  } else {
    set judged "insertion judged"
  }
  # change of the high time at the sinks behind the control, latest falling less latest
  # rising arrival, and their slowest edge, reported only
  set duty {}
  set edge 0.0
  dict for {sink latency} $behind {
    set pin [dict get $sink_pins $sink]
    set edge [expr {max($edge, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[dict exists $falls $clock $sink]} {
      lappend duty [expr {[dict get $falls $clock $sink] - $latency}]
    } else {
      lappend failures "$clock has no falling-edge arrival at $sink"
    }
  }
  set duty [lsort -real $duty]
  set duty_text [expr {[llength $duty] ? [format "high time %+.3f to %+.3f ns, sink edges up to %.3f ns" [lindex $duty 0] [lindex $duty end] $edge] : "high time none"}]
  set skew_text [expr {$skew_behind eq "none" ? "none" : [format "%.3f ns" $skew_behind]}]
  lappend lines [format "CLOCK_TREE %s %s %s sinks %d, %d behind the clock control, insertion min %.3f mean %.3f max %.3f ns, skew %s behind the control, %.3f ns over all sinks, %s, %s %s" \
    $corner $mode $clock $count [dict size $behind] $low $mean $high $skew_text $skew_all $duty_text $judged $verdict]
  dict set figures_by_clock $clock [list $figures_all $figures_behind]
}

# report of this corner and mode
set report [open $report_path w]
puts $report "prs_tx clock tree at $corner, mode $mode"
puts $report ""
puts $report "Database: $database"
puts $report "Parasitics: $parasitics"
puts $report "Views: [join $views {, }]"
puts $report "Arrivals: latest rising edge from the clock port, with the SDC's derates, propagated clocks"
puts $report [format "Limits: insertion %.1f ns for every sink, skew %.1f ns within clk_core and clk_smp behind the OCC (func)" $insertion_limit $skew_limit]
puts $report "Behind control: sinks whose latest clock path passes an OCC mux or the clk_cfg mux."
puts $report "The OCC controller flops run on the raw clocks ahead of them and count only under all."
puts $report [format "Sinks read in %.1f s, %d reached through an inverted path" $seconds $inverted]
puts $report ""
puts $report [format "%-9s %-16s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock [dict keys $figures_by_clock] {
  lassign [dict get $figures_by_clock $clock] figures_all figures_behind
  foreach {label figures} [list "behind control" $figures_behind "all" $figures_all] {
    if {![llength $figures]} {
      puts $report [format "%-9s %-16s %6d" $clock $label 0]
      continue
    }
    lassign $figures count low mean high skew
    puts $report [format "%-9s %-16s %6d %8.3f %8.3f %8.3f %8.3f" $clock $label $count $low $mean $high $skew]
  }
}
foreach clock [dict keys $figures_by_clock] {
  set ranked [lindex [dict get $figures_by_clock $clock] 0 5]
  puts $report ""
  puts $report "$clock latest sinks (ns)"
  foreach entry [lreverse [lrange $ranked end-4 end]] {
    puts $report [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $report "$clock earliest sink (ns)"
  puts $report [format "  %8.3f  %s" [lindex $ranked 0 1] [lindex $ranked 0 0]]
}
puts $report ""
foreach line $lines {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

foreach line $lines {
  puts $line
}
foreach failure $failures {
  puts "CLOCK_TREE_FAILURE $corner $mode $failure"
}
puts "CLOCK_TREE_DONE $corner $mode [expr {[llength $failures] ? "FAIL" : "PASS"}]"
