# ------------------------------------------------------------------
# eco.tcl
# Last timing repair on the routed database
# ------------------------------------------------------------------

set open_db [file join [expr {[info exists ::env(TFM_BUILD)] ? $::env(TFM_BUILD) : "build/flow"}] routed.odb]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin 2 -max_utilization 92 -repair_tns 100
detailed_placement -max_displacement {2000 400}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental

detailed_route -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

write_db $build_dir/eco.odb
