# ------------------------------------------------------------------
# final.tcl
# Fill, final database, DEF and netlist
# ------------------------------------------------------------------

set open_db [file join [expr {[info exists ::env(TFM_BUILD)] ? $::env(TFM_BUILD) : "build/flow"}] eco.odb]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
