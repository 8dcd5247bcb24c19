# Final database and netlist of prs_tx
source flow/settings.tcl
read_db build/eco3/$design_top.odb
write_db build/final/$design_top.odb
write_def build/final/$design_top.def
write_verilog build/final/$design_top.v
