# ------------------------------------------------------------------
# views.tcl
# Hand-off views of one corner
# ------------------------------------------------------------------

# One corner a session, because with several corners loaded every timing
# view takes the slow clock-to-output. The Liberty view is written from
# the constraints without drivers, which would count into every arc.
set corner [expr {[info exists ::env(TFM_CORNER)] ? $::env(TFM_CORNER) : "typical"}]
set flow_corners [list $corner]
source [file join [file dirname [info script]] settings.tcl]
set open_db $build_dir/final.odb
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

# The timing model gives the cell area of the netlist and the supplies
# as signal inputs. The view takes the die area and supply pins, so that
# it matches the LEF and a netlist without supply ports.
set lib_file $view_dir/tfm_$corner.lib
set in [open $lib_file]
set liberty [read $in]
close $in
set die [[ord::get_db_block] getDieArea]
set die_um2 [expr {[$die dx] * [$die dy] / 1e6}]
set edits 0
incr edits [regsub {(\n\s*area\s*:\s*)[0-9.]+} $liberty "\\1[format %.3f $die_um2]" liberty]
regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> supply_voltage
incr edits [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $liberty \
    "\\1  voltage_map (VDD, $supply_voltage);\n  voltage_map (VSS, 0.0);\n" liberty]
foreach {supply kind} {VDD primary_power VSS primary_ground} {
    incr edits [regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $liberty \
        "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $kind;\n    }" liberty]
}
if {$edits != 4} {
    error "views: $edits of 4 edits made in $lib_file"
}
set out [open $lib_file w]
puts -nonewline $out $liberty
close $out

# The chip's view of the block is written once, from the typical session.
# lef_cutouts.py opens the pins in the cover abstract.
if {$corner eq "typical"} {
    set abstract_dir $build_dir/abstract
    file mkdir $abstract_dir
    write_abstract_lef -bloat_occupied_layers $abstract_dir/tfm_cover.lef
    write_abstract_lef $abstract_dir/tfm_detail.lef
}
