# ------------------------------------------------------------------
# final.tcl
# Fill, final database, DEF and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set open_db $build_dir/eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# Each flavour needs fill of its own implant, since the clock tree is SLVT.
set fill_masters {}
foreach cell $fill_cells {
    foreach vt $vt_flavours { lappend fill_masters [regsub {_L$} $cell _$vt] }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# A net named like an instance reads back from SPEF as that instance's
# pins (STA-1652), and loses its parasitics. Such nets of the clock tree
# take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "final: $renamed nets renamed apart from instances"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
