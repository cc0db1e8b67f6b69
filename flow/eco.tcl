# ------------------------------------------------------------------
# eco.tcl
# Last timing repair on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set open_db $build_dir/routed.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A net named like an instance reads back from SPEF as that instance's
# pins (STA-1652), and loses its parasitics. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "eco: $renamed nets renamed apart from instances"

# ------------------------------------------------------------------
# Parasitics and misses
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both
# corners, read once for each. Extraction runs in a session of its own
# (extract.tcl), because extract_parasitics drops the patches of the
# routed wires from the database in memory. The constraints are read
# again after the SPEF, because their port budgets count from the
# register nearest the mean clock arrival, which open.tcl chose without
# wire parasitics.
proc eco_parasitics {name} {
    global build_dir flow_corners open_sdc project_root
    write_db $build_dir/$name.odb
    if {[catch {exec env TFM_EXTRACT_DB=$build_dir/$name.odb TFM_EXTRACT_SPEF=$build_dir/$name.spef \
                    openroad -no_init -exit $project_root/flow/extract.tcl \
                    > $build_dir/logs/extract_$name.log 2>@1} message]} {
        puts "eco: extraction of $name failed: $message"
        exit 1
    }
    foreach corner $flow_corners {
        read_spef -corner $corner $build_dir/$name.spef
    }
    read_sdc $open_sdc
    set_propagated_clock [all_clocks]
}

# The misses that the ECO repairs, with the slacks of the view
proc eco_misses {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [with_test_mode_free { sta::max_slew_violation_count }]
    set cap [with_test_mode_free { sta::max_capacitance_violation_count }]
    set unbuffered [llength [unbuffered_outputs]]
    puts [format "eco: %s: setup %+.1f ps, hold %+.1f ps, %d slew and %d capacitance misses, %d unbuffered output ports" \
        $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $cap $unbuffered]
    report_tns -digits 1
    expr {($setup < 0) + ($hold < 0) + $slew + $cap + $unbuffered}
}

# Pins and places of a net
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    lsort $items
}
proc net_signatures {} {
    global block
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set found [$net getName] [net_signature $net]
    }
    return $found
}

# Loads past the slew limit on the routed wires are moved behind a buffer
# placed at their centroid, together with the loads of the same net that
# are within 10% of the limit. repair_design sees only wire-load
# estimates in a repair round (EST-0027). On the prediction revision's
# routed database of run wide-clock-signoff, after the clock ECO and a
# reroute, it left 14 loads of one BUFx24 net, 110 um long on M2 to M4,
# at up to 326 ps against 320 ps at the fast corner.
proc eco_slew_buffers {round} {
    global block build_dir
    set file $build_dir/reports/eco_slew_round$round.txt
    with_test_mode_free { report_check_types -max_slew -violators -digits 1 > $file }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set nets [dict create]
    foreach line $lines {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name limit]} {
            puts "eco: round $round: slew report line not understood: $line"
            exit 1
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst eq "NULL"} {
            puts "eco: round $round: slew violator $inst_name/$pin_name not found"
            exit 1
        }
        set net [[$inst findITerm $pin_name] getNet]
        dict set nets [$net getName] $limit
    }
    set inserted 0
    dict for {net_name limit} $nets {
        set net [$block findNet $net_name]
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco: round $round: clock net $net_name has slew violators, left to repair_design"
            continue
        }
        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [sta::find_pin $name] slew_max]
            if {$slew < 0.9 * $limit} continue
            lappend loads [sta::find_pin $name]
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $loads]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $loads \
            -location [list $x $y] -buffer_name eco_slew_${round}_$inserted -net_name eco_slew_${round}_${inserted}_net
        puts [format "eco: round %d: %d loads of %s behind a buffer at (%.1f, %.1f)" $round [llength $loads] $net_name $x $y]
        incr inserted
    }
    return $inserted
}

# ------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------

# A round repairs the misses with unchanged cells locked, so that only
# new and resized cells move, and routes again in detail. The first
# round routes the whole block again: routing only the changed nets over
# the kept wires did not converge there (run eco-first: the router took
# fresh guides for every net and routed them all over their old wires).
# A detailed reroute brings small misses of its own (run frozen-signoff,
# second pass: 10 clock pins, two hold endpoints and one slew), so later
# rounds repair those and route again only the nets that changed, whose
# wires are removed. The ECO stops when a round leaves nothing to repair
# or after eco_rounds rounds; what is left then is in the log.
set eco_rounds 3
set eco_setup_margins [list $eco_setup_margin_ps 5 5]
set eco_hold_margins  [list $eco_hold_margin_ps 4 4]

proc eco_repair {round} {
    global block eco_setup_margins eco_hold_margins
    set before [net_signatures]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    global_route -start_incremental
    set unbuffered [unbuffered_outputs]
    buffer_outputs $unbuffered
    puts "eco: round $round: [llength $unbuffered] output ports buffered"
    eco_slew_buffers $round
    with_test_mode_free { repair_design -max_utilization 92 -slew_margin 10 -cap_margin 10 }
    set index [expr {min($round, [llength $eco_setup_margins]) - 1}]
    repair_timing -setup -hold -setup_margin [lindex $eco_setup_margins $index] \
        -hold_margin [lindex $eco_hold_margins $index] -max_utilization 92 -repair_tns 100
    detailed_placement -max_displacement $::legal_displacement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    # Nets whose pins changed or moved
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
        lappend changed $net
    }
    puts "eco: round $round: [llength $changed] nets changed"
    global_route -end_incremental
    return $changed
}

eco_parasitics eco_routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set misses [eco_misses "routed database"]

# Delay stages of the clock tree that routing left late are taken out
# first (flow/clock_eco.tcl). Each counts as a miss, so that a repair
# round repairs the hold that they leave and routes the block again.
source [file join $project_root flow clock_eco.tcl]
incr misses [clock_eco]
set round 0
while {$misses && $round < $eco_rounds} {
    incr round
    set changed [eco_repair $round]
    set removed 0
    if {$round == 1} {
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
        }
    } else {
        foreach net $changed {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
        }
    }
    puts "eco: round $round: wires of $removed nets removed"
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    eco_parasitics eco_round$round
    set misses [eco_misses "round $round"]
}
if {!$round} {
    puts "eco: no miss, database unchanged"
} elseif {$misses} {
    puts "eco: $misses misses left after $round rounds"
}
# The database in memory was never extracted, so its wires keep their
# patches.
write_db $build_dir/eco.odb

# ------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/reports/eco_hold_paths.txt
