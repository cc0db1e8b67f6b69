# ------------------------------------------------------------------
# macro_find.tcl
# Find the SRAM macros by master and index
# ------------------------------------------------------------------

set block [ord::get_db_block]

# The channel or engine comes from the bracketed indices of the
# instance path: statistics g_bank[c], history g_engine[k] and g_bank[j]
# (channel k * banks_per_engine + j), row buffer and features g_engine[k].
# The counts follow engine_count, and any other count stops the flow.
proc macro_key {name master} {
    set indices [regexp -all -inline {\[([0-9]+)\\?\]} $name]
    set numbers {}
    foreach {whole number} $indices { lappend numbers $number }
    set role ""
    dict for {candidate role_master} $::macro_roles {
        if {$role_master eq $master} { set role $candidate }
    }
    switch -- $role {
        stats {
            if {[llength $numbers] != 1} { error "cannot read the channel of $name" }
            return stats/[lindex $numbers 0]
        }
        history {
            if {[llength $numbers] == 2} {
                return history/[expr {[lindex $numbers 0] * $::banks_per_engine + [lindex $numbers 1]}]
            }
            if {[llength $numbers] == 1} { return history/[lindex $numbers 0] }
            error "cannot read the channel of $name"
        }
        row_buffer {
            if {[llength $numbers] != 1} { error "cannot read the engine of $name" }
            return row_buffer/[lindex $numbers 0]
        }
        features {
            if {[llength $numbers] != 1} { error "cannot read the engine of $name" }
            return features/[lindex $numbers 0]
        }
    }
    error "unexpected macro master $master"
}

set expected_count [list \
    [dict get $macro_roles stats]      8 \
    [dict get $macro_roles history]    8 \
    [dict get $macro_roles row_buffer] $engine_count \
    [dict get $macro_roles features]   $engine_count]
set macro_inst [dict create]
set found_count [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $expected_count $master]} continue
    set key [macro_key [$inst getName] $master]
    if {[dict exists $macro_inst $key]} {
        error "two macros claim $key: [[dict get $macro_inst $key] getName] and [$inst getName]"
    }
    dict set macro_inst $key $inst
    dict incr found_count $master
}
dict for {master count} $expected_count {
    set found [expr {[dict exists $found_count $master] ? [dict get $found_count $master] : 0}]
    if {$found != $count} {
        error "expected $count instances of $master, found $found"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $expected_count [[$inst getMaster] getName]]} {
        error "unplanned macro [$inst getName] of [[$inst getMaster] getName]"
    }
}
