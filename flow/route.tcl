# ------------------------------------------------------------------
# route.tcl
# Global routing, repair and detailed routing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set open_db $build_dir/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The clock layers bind only clock nets without register pins, so leaf
# nets, most of the clock wire, go on M2 and M3 at about twice the
# resistance of M5. Resistance-aware layer assignment keeps the long ones
# higher (run closure-signoff: insertion 382.1 to 364.4 ps).
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 50 -verbose -resistance_aware \
    -congestion_report_file $build_dir/reports/congestion.rpt
write_db $build_dir/global_route.odb

# The port budgets count from the register nearest the mean clock
# arrival, which open.tcl chose without wire parasitics; the constraints
# are read again on the routed estimate (see eco.tcl).
estimate_parasitics -global_routing
read_sdc $open_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------

global_route -start_incremental
with_test_mode_free { repair_design -max_utilization 90 -slew_margin 10 -cap_margin 10 }
repair_timing -setup -hold -setup_margin $route_setup_margin_ps -hold_margin $route_hold_margin_ps \
    -max_utilization 90 -repair_tns 100
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build_dir/global_route_repaired.odb

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
write_db $build_dir/routed.odb
