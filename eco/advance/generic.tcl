# Generic netlists of the release's RTL and of the patched copy, for the register comparison
# Both go through the release's synthesis up to the register renaming, before any mapping.
yosys -import
source flow/settings.tcl
set cell_lib $kit_cells_dir/lib/sky130_fd_sc_hd__${kit_slow_corner}.lib
set files [split $::env(RTL_FILES)]
set out_dir $::env(GENERIC_OUT)

foreach {side root} [list release . patched $::env(PATCHED_ROOT)] {
  design -reset
  read_liberty -lib $cell_lib
  foreach sram $kit_srams {
    read_liberty -lib $kit_sram_dir/lib/${sram}_${kit_sram_corner}.lib
  }
  read_slang -D SYNTHESIS --top $design_top {*}[lmap name $files {file join $root $name}]
  hierarchy -check -top $design_top
  synth -top $design_top -flatten -booth -noabc
  opt_clean -purge
  splitnets
  yosys rename -wire -move-to-cell t:\$_*DFF* t:\$_*DLATCH*
  write_json $out_dir/$side.json
}
