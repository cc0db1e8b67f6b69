# ------------------------------------------------------------------
# views.tcl
# Hand-off views of one corner
# ------------------------------------------------------------------

# One corner a session, because with several corners loaded every timing
# view takes the slow clock-to-output. The Liberty view is written from
# the constraints without drivers, which would count into every arc.
set corner [expr {[info exists ::env(TFM_CORNER)] ? $::env(TFM_CORNER) : "typical"}]
set flow_corners [list $corner]
set open_db [file join [expr {[info exists ::env(TFM_BUILD)] ? $::env(TFM_BUILD) : "build/flow"}] final.odb]
set ::clock_tree_built 1
set ::tfm_view_without_drivers 1
set open_sdc [file join [file dirname [info script]] .. constraints tfm_func.sdc]
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]
set view_dir $build_dir/views
file mkdir $view_dir

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/tfm_$corner.spef
read_spef $view_dir/tfm_$corner.spef

write_timing_model -library_name tfm_$corner $view_dir/tfm_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/tfm.lef
}
