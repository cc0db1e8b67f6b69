# ------------------------------------------------------------------
# macros.tcl
# Place the 24 SRAM macros and their pin-edge halos
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $project_root/flow/macro_find.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

dict for {key target} $macro_target {
    lassign $target x y orientation
    set inst [dict get $macro_inst $key]
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$x + $core_margin}] [expr {$y + $core_margin}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro %-14s %-60s %8.3f %8.3f %s" $key [$inst getName] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
        [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [$inst getOrient]]
}

# ------------------------------------------------------------------
# Pin-edge halos
# ------------------------------------------------------------------

# Every fakeram has its pins on the west edge of its LEF, which is the
# east edge when mirrored. A hard blockage along that edge keeps cells off
# the pin escape tracks. Back edges abut and carry no halo.
dict for {key inst} $macro_inst {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set halo [list $x2 $y1 [expr {$x2 + $pin_halo}] $y2]
    } else {
        set halo [list [expr {$x1 - $pin_halo}] $y1 $x1 $y2]
    }
    create_blockage -region $halo
}
