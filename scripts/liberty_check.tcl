# Flat timing of prs_tx at its ports in one mode at one corner, in the terms of a Liberty model
source flow/settings.tcl

set corner $::env(LIBERTY_CHECK_CORNER)
set mode $::env(LIBERTY_CHECK_MODE)
set output_path $::env(LIBERTY_CHECK_OUT)

# views of this corner alone
read_liberty $kit_cells_dir/lib/sky130_fd_sc_hd__${corner}.lib
foreach sram $kit_srams {
  read_liberty build/kit/${sram}_${kit_sram_corner}.lib
}
read_db $::env(LIBERTY_CHECK_ODB)
set ::clock_tree_built 1

# The hand-off session writes the model without drivers and port delays, so they are held
# back here too. The derates are recorded so that they can be taken off.
set held_back {set_driving_cell set_input_delay set_output_delay}
set ::commands {}
foreach command [concat $held_back set_timing_derate set_load] {
  rename $command sdc_$command
  set hold [expr {$command in $held_back}]
  proc $command {args} [format {
    lappend ::commands [list %s $args]
    if {!%d} {
      uplevel 1 [linsert $args 0 sdc_%s]
    }
  } $command $hold $command]
}
read_sdc constraints/$mode.sdc
foreach command [concat $held_back set_timing_derate set_load] {
  rename $command {}
  rename sdc_$command $command
}

# parasitics after the loads, since a load set later is not timed again
read_spef $::env(LIBERTY_CHECK_SPEF)

# ports of each interface and their clocks, from the SDC's port delays
set port_clock {}
foreach entry $::commands {
  lassign $entry command arguments
  if {$command ni {set_input_delay set_output_delay}} {
    continue
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  foreach port [lindex $arguments end] {
    set name [get_full_name $port]
    if {[regexp {^(s_axi_|ptp_|tx_|syn_|scan_)} $name]} {
      dict set port_clock $name $clock
    }
  }
}
if {![dict size $port_clock]} {
  error "constraints/$mode.sdc gives no port delay at the interfaces"
}
foreach {name clock} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# figures in ns, against the clock pin with an ideal edge
# setup: data arrival - capture clock insertion + setup time, the largest
# hold: capture clock insertion - data arrival + hold time, the largest
# clock to output: arrival at the port after the launching edge, largest and smallest
proc port_figures {label} {
  set lines {}
  dict for {name clock} $::port_clock {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach transition {rise fall} {
      foreach delay {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $delay \
            -group_path_count 20 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
        }
        set worst {}
        foreach end $ends {
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set arrival [expr {[$end data_arrival_time] * 1e9}]
          if {$direction eq "input"} {
            set insertion [expr {[$end target_clk_delay] * 1e9}]
            set margin [expr {[$end margin] * 1e9}]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set value [expr {$delay eq "max" ? $arrival - $insertion + $margin : $insertion - $arrival + $margin}]
            set key "$check $edge"
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
              dict set worst $key $value
            }
          } else {
            # Every port register launches on its clock's rising edge, at time 0.
            dict set worst "output_$delay rise" $arrival
          }
        }
        dict for {key value} $worst {
          lassign $key check edge
          lappend lines [format "%s %s %s %s %s %s %.5f" $label $check $name $clock $edge $transition $value]
        }
      }
    }
  }
  return $lines
}

# with the SDC's derates, then without any, as write_timing_model writes the model
set lines [port_figures ocv]
foreach entry $::commands {
  lassign $entry command arguments
  if {$command eq "set_timing_derate"} {
    set arguments [lmap argument $arguments {expr {[string is double -strict $argument] ? 1.0 : $argument}}]
    set_timing_derate {*}$arguments
  }
}
lappend lines {*}[port_figures model]

foreach entry $::commands {
  lassign $entry command arguments
  if {$command eq "set_load"} {
    foreach port [lindex $arguments end] {
      lappend lines [format "load %s %s" [get_full_name $port] [lindex $arguments end-1]]
    }
  }
}
set output [open $output_path w]
foreach line $lines {
  puts $output $line
}
close $output

puts "LIBERTY_CHECK_DONE $mode $corner [llength $lines] figures"
