# ------------------------------------------------------------------
# check_utilization_selftest.tcl
# Routed copy below or above the utilization band
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_layout.tcl]
set db_file [expr {[info exists ::env(TFM_DB)] ? $::env(TFM_DB) : "$build_dir/eco.odb"}]
set side $::env(TFM_SELFTEST)
read_db $db_file
source $project_root/flow/geometry.tcl
set block [ord::get_db_block]
file mkdir $build_dir/selftest

if {$side eq "low"} {
    # Every buffer and inverter is removed, about a fifth of the cell area.
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        # The output-port buffers are marked dont_touch, which destroy refuses.
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
    if {!$removed} { error "no buffer or inverter to remove" }
    puts "check_utilization_selftest: $removed buffers and inverters removed"
} elseif {$side eq "high"} {
    # Flip-flops of about 1,450 um2 are added, a tenth of the free core.
    # They stand inside the classifier region, which they fill past its
    # density limit.
    set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lindex [dict get $regions classify] 0] region_x region_y
    set x [expr {[$core xMin] + round(($region_x + 1.0) * $dbu)}]
    set y [expr {[$core yMin] + round(($region_y + 1.0) * $dbu)}]
    for {set index 0} {$index < 5000} {incr index} {
        set inst [odb::dbInst_create $block $master selftest_extra_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "check_utilization_selftest: 5000 flip-flops added in the classifier region"
} else {
    error "TFM_SELFTEST is low or high, not $side"
}
write_db $build_dir/selftest/utilization_$side.odb
