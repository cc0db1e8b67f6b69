# ------------------------------------------------------------------
# check_common.tcl
# Database, result lines and geometry of the layout checks
# ------------------------------------------------------------------

# Sourced by check_floorplan.tcl and check_utilization.tcl. The caller
# sets default_db, the database in the build folder that is read when
# TFM_DB is not set, and item_width, the width of the name column.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_layout.tcl]
set db_file [expr {[info exists ::env(TFM_DB)] ? $::env(TFM_DB) : [file join $build_dir $default_db]}]
if {![file exists $db_file]} {
    puts "FAIL database $db_file is missing"
    exit 1
}
read_db $db_file
source $project_root/flow/geometry.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# One result line; a failed item makes the check exit with 1.
proc item {name pass figure} {
    global failures item_width
    puts [format "%-4s %-${item_width}s %s" [expr {$pass ? "ok" : "FAIL"}] $name $figure]
    if {!$pass} { incr failures }
}
proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {($w > 0 && $h > 0) ? $w * $h : 0.0}
}
