# ------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew at the slow corner
# ------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/clock_report.tcl with TFM_DB
# naming a database after the tree (default build/flow/cts.odb). A
# routed database is extracted, an unrouted one estimated from placement.
# Every register and macro clock pin counts. A pin's arrival is taken
# midway between its early and late arrival, as the port budgets are.

set flow_corners {slow}
source [file join [file dirname [info script]] .. flow settings.tcl]
set open_db [expr {[info exists ::env(TFM_DB)] ? $::env(TFM_DB) : "$build_dir/cts.odb"}]
if {![file exists $open_db]} {
    puts "FAIL database $open_db is missing"
    exit 1
}
set ::clock_tree_built 1
set open_sdc $func_sdc
source $project_root/flow/open.tcl
set_propagated_clock [all_clocks]

set insertion_limit_ps 350.0
set skew_limit_ps      80.0

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $build_dir/reports/clock_report.spef
    write_spef $spef
    read_spef $spef
    set source "extracted"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# The register files' read clock has no timing check, so all_registers
# misses it. Macro pins are found by their database names, which carry
# the escapes that get_pins expects.
set sinks [get_pins -quiet [sta::all_registers -clock_pins]]
set expected_macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        incr expected_macro_pins
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne ""} { lappend sinks $pin }
    }
}
set sinks [lsort -unique $sinks]

# Clock arrivals of a rising edge at a pin: {clock seconds} at the
# earliest (min) or latest (max) of its clock paths.
proc clock_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [$path arrival]
        if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

sta::worst_slack_cmd max
set failures 0
set report [open $build_dir/reports/clock_arrivals.txt w]
foreach clock_name {core_clk reg_clk} {
    set arrivals {}
    set unreached 0
    set macros 0
    foreach pin $sinks {
        set late  [clock_arrival $pin max]
        set early [clock_arrival $pin min]
        if {![dict size $late]} { incr unreached; continue }
        if {![dict exists $late $clock_name] || ![dict exists $early $clock_name]} continue
        set late_ps  [expr {1e12 * [dict get $late $clock_name]}]
        set early_ps [expr {1e12 * [dict get $early $clock_name]}]
        lappend arrivals [list [expr {($late_ps + $early_ps) / 2}] $late_ps [get_full_name $pin]]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} { incr macros }
    }
    if {![llength $arrivals]} {
        puts "FAIL $clock_name reaches no sink"
        incr failures
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest   [lindex $arrivals end]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 1 }]]
    foreach item $arrivals { puts $report [format "%-8s %8.1f %8.1f %s" $clock_name {*}$item] }

    set checked [expr {$clock_name eq "core_clk"}]
    set insertion_ok [expr {!$checked || $insertion <= $insertion_limit_ps}]
    set skew_ok [expr {!$checked || $skew <= $skew_limit_ps}]
    puts [format "%-4s %-8s insertion %6.1f ps (limit %.0f)" [expr {$insertion_ok ? "ok" : "FAIL"}] \
        $clock_name $insertion $insertion_limit_ps]
    puts [format "%-4s %-8s skew      %6.1f ps (limit %.0f) over %d sinks, %d macro pins" \
        [expr {$skew_ok ? "ok" : "FAIL"}] $clock_name $skew $skew_limit_ps [llength $arrivals] $macros]
    puts [format "     earliest %6.1f ps at %s" [lindex $earliest 0] [lindex $earliest 2]]
    puts [format "     latest   %6.1f ps at %s" [lindex $latest 0] [lindex $latest 2]]
    if {!$insertion_ok || !$skew_ok} { incr failures }
    if {$clock_name eq "core_clk" && $macros != $expected_macro_pins} {
        puts "FAIL $macros of $expected_macro_pins macro clock pins reached"
        incr failures
    }
    if {$unreached && $clock_name eq "core_clk"} {
        puts "FAIL $unreached sinks have no clock arrival"
        incr failures
    }
}
close $report
puts "clock_report: $open_db, slow corner, $source"
exit [expr {$failures ? 1 : 0}]
