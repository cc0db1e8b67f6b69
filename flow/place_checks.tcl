# ------------------------------------------------------------------
# place_checks.tcl
# Constraint, endpoint, macro and supply checks
# ------------------------------------------------------------------

# Sourced by place.tcl once the cells are legal, and by its self-test.
# Leaves the failures in place_failures.
set block [ord::get_db_block]
set place_failures {}
foreach line $sdc_unmatched { lappend place_failures "constraint: $line" }

# check_setup lists the first stage of each reset synchronizer, whose
# path from the reset pin is bounded by set_max_delay alone. An endpoint
# counts as unconstrained only where no timed path reaches it.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
foreach line [split $unconstrained "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin ne "NULL" && $pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend place_failures "unconstrained endpoint: $pin_name"
}

# Supplies and macros
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend place_failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] on no [string tolower [$iterm getSigType]] net"
        }
    }
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend place_failures "macro [$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend place_failures "macro [$inst getName] not fixed"
    }
    foreach other $macro_boxes {
        lassign $other name x1 y1 x2 y2
        if {min($x2, [$box xMax]) > max($x1, [$box xMin]) && min($y2, [$box yMax]) > max($y1, [$box yMin])} {
            lappend place_failures "macro [$inst getName] overlaps $name"
        }
    }
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach failure [lrange $place_failures 0 19] { puts "FAIL $failure" }
if {[llength $place_failures]} {
    puts "place: [llength $place_failures] check failures"
} else {
    puts "place: constraints, endpoints, macros and supplies checked"
}
