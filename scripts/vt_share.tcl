# ------------------------------------------------------------------
# vt_share.tcl
# Threshold-voltage flavour count and SLVT share
# ------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/vt_share.tcl with TFM_DB naming
# the database (default build/flow/placed.odb). Fill, decap and taps
# are left out, since they carry no logic.

source [file join [file dirname [info script]] .. flow settings.tcl]
set db_file [expr {[info exists ::env(TFM_DB)] ? $::env(TFM_DB) : "$build_dir/placed.odb"}]
if {![file exists $db_file]} {
    puts "FAIL database $db_file is missing"
    exit 1
}
read_db $db_file

set count [dict create L 0 R 0 SL 0]
set total 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr count $flavour
    incr total
}
if {[llength $unknown] || $total == 0} {
    puts "FAIL cells of no known flavour: [lsort -unique $unknown]"
    exit 1
}

set limit 0.35
puts [format "%-8s %8s %7s" flavour cells share]
foreach {flavour label} {L LVT SL SLVT R RVT} {
    set cells [dict get $count $flavour]
    puts [format "%-8s %8d %6.1f%%" $label $cells [expr {100.0 * $cells / $total}]]
}
set share [expr {double([dict get $count SL]) / $total}]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    exit 1
}
puts [format "ok   SLVT share %.1f%% of %d cells" [expr {100 * $share}] $total]
exit 0
