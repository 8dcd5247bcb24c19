# Synthesis of prs_tx to sky130_fd_sc_hd at the slow corner
yosys -import
source flow/settings.tcl
package require json

set out_dir build/synth
file mkdir $out_dir
set cell_lib $kit_cells_dir/lib/sky130_fd_sc_hd__${kit_slow_corner}.lib

# sources
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
  set rtl_defines {}
} elseif {[file exists design.json]} {
  set channel [open design.json]
  set design [json::json2dict [read $channel]]
  close $channel
  set rtl_files [dict get $design files]
  set rtl_defines {}
  if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    set rtl_defines [dict get $design defines]
  }
} else {
  set rtl_files [concat rtl/prs_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/prs_pkg.sv]]]
  set rtl_defines {}
}

# kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach sram $kit_srams {
  read_liberty -lib $kit_sram_dir/lib/${sram}_${kit_sram_corner}.lib
}

set define_args {-D SYNTHESIS}
foreach define $rtl_defines {
  lappend define_args -D $define
}
read_slang {*}$define_args --top $design_top {*}$rtl_files
hierarchy -check -top $design_top

# generic synthesis, flat
synth -top $design_top -flatten -booth -noabc
opt_clean -purge

# Flops take the names of the registers they hold, so that equivalence and ECO
# scripts find them by RTL name.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF* t:\$_*DLATCH*

# technology mapping
set dont_use_args {}
foreach pattern [concat $kit_dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load [expr {$synth_load_ff / 1000.0}]"
close $channel
abc -liberty $cell_lib -D $synth_delay_target_ps -constr $constraints {*}$dont_use_args
opt_clean -purge

# ties and ports
hilomap -hicell $kit_tie_cell HI -locell $kit_tie_cell LO
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert

tee -o $out_dir/stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_top.v
