# ------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, taps and power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source $project_root/flow/geometry.tcl

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# An estimate from the synthesized cells at the target utilization, with
# about 12% more for taps, hold and clock buffers, is printed beside the
# core of the layout settings. It is not the outline, which holds the
# closed base revision's routed cells at 50%.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set derived_area [expr {$macro_area + 1.12 * $cell_area / $target_util}]
set derived_height [expr {sqrt($derived_area / 1.6)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, estimated core %.0f um2 (%.1f x %.1f um at 1.6:1)" \
    $cell_area $macro_area $derived_area [expr {1.6 * $derived_height}] $derived_height]
puts [format "outline: core %.3f x %.3f um = %.0f um2" $core_width $core_height \
    [expr {$core_width * $core_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------

source $project_root/flow/macros.tcl
source $project_root/flow/pins.tcl

# The classifier region is sized for the prediction revision. A partial
# blockage keeps the placer from filling it with other units at base.
foreach box [dict get $regions classify] {
    lassign $box x1 y1 x2 y2
    create_blockage -max_density $classify_max_density -region [list \
        [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}] \
        [expr {$x2 + $core_margin}] [expr {$y2 + $core_margin}]]
}

# ------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0 -halo_width_y 0
source $project_root/flow/pdn.tcl

write_db $build_dir/floorplan.odb
