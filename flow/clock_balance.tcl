# ------------------------------------------------------------------
# clock_balance.tcl
# Delay matching of the core_clk taps
# ------------------------------------------------------------------

# Sourced by cts.tcl once the leaf trees are built and the SRAM clock
# pins hang on them. Every tap whose registers and macros see the clock
# early gets buffers between the trunk and its tap buffer, until its mean
# arrival is within half a buffer of the latest tap's.

# Register and macro clock pins below a net, through tree buffers
proc clock_sinks {root} {
    set sinks {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Mean of the early and late rising arrivals of core_clk at a pin, in ps,
# at the slow corner alone. With both corners loaded, the late arrival
# came from the slow corner and the early one from the fast, and the
# taps were matched about 40 ps below what the clock report read.
set balance_corner slow
proc clock_mean_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
        set best ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} continue
            if {$corner ne $::balance_corner} continue
            set time [$path arrival]
            if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} { set best $time }
        }
        $paths finish
        if {$best eq ""} { return "" }
        lappend times $best
    }
    expr {1e12 * ([lindex $times 0] + [lindex $times 1]) / 2}
}

proc tap_arrivals {} {
    global leaf_roots
    sta::worst_slack_cmd max
    set result [dict create]
    foreach {tap root} $leaf_roots {
        set values {}
        foreach sink [clock_sinks $root] {
            set value [clock_mean_arrival $sink]
            if {$value ne ""} { lappend values $value }
        }
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set result $tap [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    return $result
}

proc report_taps {label arrivals} {
    puts "clock_balance: $label"
    foreach {tap figures} $arrivals {
        puts [format "  %-28s mean %6.1f  min %6.1f  max %6.1f  sinks %5d" $tap {*}$figures]
    }
}

# Trunk, tap, delay and macro buffers are created on top of other cells.
# They are legalized before each measurement, since the moves that
# legalization makes would otherwise undo the matching.
proc legal_estimate {} {
    detailed_placement -max_displacement $::legal_displacement
    estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
legal_estimate

# ------------------------------------------------------------------
# Delay matching
# ------------------------------------------------------------------

# The latest tap of the first count is the reference, and gets no delay.
# Its mean is read again each round: in run closure-signoff the
# prediction revision's reference, the classifier's gate, came 13 ps
# earlier once the early taps hung on small delay buffers and the
# trunk's load fell, and every tap matched to its first figure was that
# much late. The ceiling is the latest sink of the taps without delay.
# A tap more than half a step past the target loses a delay stage.
set delay_step_ps 24.0
set delay_count 0
set reference ""
set delay_chains [dict create]
proc reference_figures {arrivals} {
    global reference delay_chains
    if {$reference eq ""} {
        set best ""
        foreach {tap figures} $arrivals {
            if {$best eq "" || [lindex $figures 0] > $best} { set best [lindex $figures 0]; set reference $tap }
        }
    }
    set target [lindex [dict get $arrivals $reference] 0]
    set ceiling ""
    foreach {tap figures} $arrivals {
        if {[dict exists $delay_chains $tap] && [llength [dict get $delay_chains $tap]]} continue
        if {$ceiling eq "" || [lindex $figures 2] > $ceiling} { set ceiling [lindex $figures 2] }
    }
    list $target $ceiling
}

set removed_delays 0
set shortened [dict create]
# Eight rounds, so that a stage added in a late round is measured again
for {set round 0} {$round < 8} {incr round} {
    set arrivals [tap_arrivals]
    report_taps "round $round" $arrivals
    lassign [reference_figures $arrivals] target ceiling
    puts [format "clock_balance: reference %s, target %.1f ps, ceiling %.1f ps" $reference $target $ceiling]
    set changed 0
    foreach {tap figures} $arrivals {
        set chain [expr {[dict exists $delay_chains $tap] ? [dict get $delay_chains $tap] : {}}]
        # A tap also loses a stage when its latest sink passed the
        # ceiling: in run outline-trial the three stages ahead of engine
        # 0's gate added 80 ps where 72 ps was figured, and its latest
        # register came 9.4 ps past the ceiling.
        set late [expr {$balance_under_ceiling && [lindex $figures 2] > $ceiling}]
        if {[llength $chain] && ([lindex $figures 0] > $target + $delay_step_ps / 2 || $late)} {
            remove_stage [$block findInst [lindex $chain 0]]
            dict set delay_chains $tap [lrange $chain 1 end]
            dict set shortened $tap 1
            incr removed_delays
            set changed 1
            continue
        }
        set count [expr {int(($target - [lindex $figures 0]) / $delay_step_ps + 0.5)}]
        # No tap is delayed past the latest sink of the first count, so
        # that matching does not raise the insertion delay.
        if {$balance_under_ceiling} {
            set room [expr {int(($ceiling - [lindex $figures 2]) / $delay_step_ps)}]
            set count [expr {min($count, $room)}]
        }
        # A tap that lost a stage gets none again, since a stage at the
        # end of a long wire can add twice the step and the tap would
        # swing between the two counts.
        if {$count < 1 || [dict exists $shortened $tap]} continue
        set tap_inst [dict get $tap_buffers $tap]
        set input [$tap_inst findITerm [expr {[string match ICG* [[$tap_inst getMaster] getName]] ? "CLK" : "A"}]]
        lassign [$tap_inst getLocation] x y
        set x [expr {$x / double($dbu) - $core_margin}]
        set y [expr {$y / double($dbu) - $core_margin}]
        set previous [$input getNet]
        # A new chain starts beside the trunk buffer that drives it, with
        # a stronger first stage, and its stages are spread towards the
        # tap. In run clock-eco-signoff two chains beside their gates at
        # x = 87 um hung on the first east trunk net, and its wire to the
        # next trunk stage read 46.9 ps against 20.4 ps at base.
        set start_x $x
        set start_y $y
        set new_chain [expr {![dict exists $delay_chains $tap] || ![llength [dict get $delay_chains $tap]]}]
        if {$new_chain} {
            foreach iterm [$previous getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] start_x start_y
                    set start_x [expr {$start_x / double($dbu) - $core_margin}]
                    set start_y [expr {$start_y / double($dbu) - $core_margin}]
                }
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            set stage_x [expr {$start_x + ($x - $start_x) * $i / double($count)}]
            set stage_y [expr {$start_y + ($y - $start_y) * $i / double($count)}]
            set master [expr {$i == 0 && $new_chain ? "$trim_last_master" : $delay_master}]
            set previous [clock_stage clock_delay_${tap}_$delay_count $master $stage_x $stage_y $previous]
            dict lappend delay_chains $tap clock_delay_${tap}_$delay_count
            incr delay_count
        }
        $input disconnect
        $input connect $previous
        set changed 1
    }
    if {!$changed} break
    legal_estimate
}
set arrivals [tap_arrivals]
lassign [reference_figures $arrivals] target ceiling
puts [format "clock_balance: %d delay stages taken out again; reference %s, target %.1f ps, ceiling %.1f ps" \
    $removed_delays $reference $target $ceiling]
report_taps "taps matched" $arrivals

# ------------------------------------------------------------------
# Leaf trim
# ------------------------------------------------------------------

# The leaf trees keep up to 60 ps of spread between their leaves, which
# the taps cannot remove. Each leaf buffer whose sinks see the clock
# early gets the same delay buffers ahead of it, against the same target.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
                incr buffers
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $sinks]} { lappend leaves [list $net $sinks [expr {$buffers > 0}]] }
    }
    return $leaves
}

sta::worst_slack_cmd max
set trimmed 0
set trim_chains {}
foreach {tap root} $leaf_roots {
    foreach leaf [leaf_nets $root] {
        lassign $leaf net sinks mixed
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set values {}
        foreach sink $sinks {
            set value [clock_mean_arrival $sink]
            if {$value ne ""} { lappend values $value }
        }
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set count [expr {int(($target - $mean) / $delay_step_ps + 0.5)}]
        # Nor is a leaf delayed past the ceiling: its latest sink moves
        # with it.
        if {$balance_under_ceiling} {
            set room [expr {int(($ceiling - [tcl::mathfunc::max {*}$values]) / $delay_step_ps)}]
            set count [expr {min($count, $room)}]
        }
        if {$count < 1} continue
        lassign [$driver getLocation] x y
        set x [expr {$x / double($dbu) - $core_margin}]
        set y [expr {$y / double($dbu) - $core_margin}]
        # A leaf buffer is delayed at its input. Sinks that hang on a net
        # beside further buffers move behind a chain of their own instead.
        if {$mixed} {
            set previous $net
        } else {
            set input [$driver findITerm A]
            set previous [$input getNet]
        }
        # A chain that takes the sinks over ends in a stronger buffer:
        # a BUFx4 driving 23 registers gave 44 ps and 58 ps of slew.
        set chain {}
        for {set i 0} {$i < $count} {incr i} {
            set master [expr {$mixed && $i == $count - 1 ? $trim_last_master : $delay_master}]
            set previous [clock_stage clock_trim_$delay_count $master $x $y $previous]
            lappend chain clock_trim_$delay_count
            incr delay_count
        }
        lappend trim_chains [list $sinks $chain]
        if {$mixed} {
            foreach sink $sinks {
                regexp {^(.*)/([^/]+)$} $sink -> inst_name pin_name
                set iterm [[$block findInst $inst_name] findITerm $pin_name]
                $iterm disconnect
                $iterm connect $previous
            }
        } else {
            $input disconnect
            $input connect $previous
        }
        incr trimmed
    }
}
legal_estimate

# A trim stage at the far end of a long wire sees a slow edge and adds
# more than a step: in run closure-signoff one read 50.9 ps behind an
# edge of 115.8 ps, and on that run's placement the latest sink after
# trimming read 11 ps past the ceiling at the estimate. A leaf whose latest sink is past the ceiling
# loses the first stage of its trim, and is measured again; the stage
# that drives registers stays as long as there is another.
set untrimmed 0
for {set pass 0} {$pass < 2 && $balance_under_ceiling} {incr pass} {
    sta::worst_slack_cmd max
    set kept {}
    set changed 0
    foreach entry $trim_chains {
        lassign $entry sinks chain
        set values {}
        foreach sink $sinks {
            set value [clock_mean_arrival $sink]
            if {$value ne ""} { lappend values $value }
        }
        if {[llength $chain] && [llength $values] && [tcl::mathfunc::max {*}$values] > $ceiling} {
            remove_stage [$block findInst [lindex $chain 0]]
            set chain [lrange $chain 1 end]
            incr untrimmed
            set changed 1
        }
        lappend kept [list $sinks $chain]
    }
    set trim_chains $kept
    if {!$changed} break
    legal_estimate
}
puts "clock_balance: $untrimmed trim stages removed past the ceiling"
report_taps "leaves trimmed" [tap_arrivals]
puts [format "clock_balance: %d delay buffers, %d leaves trimmed, target %.1f ps, ceiling %.1f ps" \
    $delay_count $trimmed $target $ceiling]
