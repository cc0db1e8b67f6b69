# ------------------------------------------------------------------
# place_checks_selftest.tcl
# Placement checks on a broken copy
# ------------------------------------------------------------------

# One fault of each kind is made in a copy of the placed database and its
# constraints: a name that matches nothing, a clock deleted (its registers
# go untimed), a supply pin taken off its net and a macro moved onto another.
# Each must be reported, or the script fails.
set flow_corners {slow}
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $build_dir/selftest
set open_sdc $build_dir/selftest/broken.sdc
set sdc [open $open_sdc w]
puts $sdc "source $flow_sdc"
puts $sdc "delete_clock \[get_clocks reg_clk\]"
puts $sdc "set_false_path -to \[get_pins no_such_cell/D\]"
close $sdc
set open_db $build_dir/placed.odb
source $project_root/flow/open.tcl
set block [ord::get_db_block]
global_connect

set macros {}
set cell ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst; continue }
    if {$cell eq "" && [string match INV* [[$inst getMaster] getName]]} { set cell $inst }
}
[$cell findITerm VDD] disconnect
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation {*}[[lindex $macros 0] getLocation]

source $project_root/flow/place_checks.tcl
set missing {}
foreach kind {"constraint:" "unconstrained endpoint:" "supply pin" "overlaps"} {
    if {[lsearch -glob $place_failures "*$kind*"] < 0} { lappend missing $kind }
}
if {[llength $missing]} {
    puts "place_checks_selftest: not reported: $missing"
    exit 1
}
puts "place_checks_selftest: every fault reported"
