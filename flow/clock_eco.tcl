# ------------------------------------------------------------------
# clock_eco.tcl
# Delay stages removed from a late routed clock tree
# ------------------------------------------------------------------

# Sourced by eco.tcl once the routed SPEF is read. Delay matching sizes
# the tap chains and leaf trims at the placement estimate, and routing
# moves the taps apart again (in run wide-clock-signoff the prediction
# revision's tap north0 went from 352.0 ps to 362.6 ps), so the routed
# arrivals decide which stage is taken out.

# The insertion limit of the specification is 350 ps and its skew limit
# 80 ps; each bound keeps 10 ps for the reroute and for the estimate of
# the removal, which counts only the stage's own delay.
set clock_eco_ceiling_ps 340.0
set clock_eco_skew_ps    70.0
set clock_eco_max_stages 8

# Rising arrival of core_clk at a pin at the slow corner, in ps: the
# latest (max) or earliest (min) of its clock paths, or "" if none.
proc clock_eco_arrival {name side} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set best ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} continue
        if {$corner ne "slow"} continue
        set time [expr {1e12 * [$path arrival]}]
        if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} { set best $time }
    }
    $paths finish
    return $best
}

# Every clock pin below core_clk, with the buffers and gates on its way
proc clock_eco_sinks {} {
    global block
    set sinks {}
    set queue [list [list [[$block findBTerm core_clk] getNet] {}]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net above
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master]} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $above]
                continue
            }
            if {$output ne "NULL"} { lappend queue [list $output [concat $above [list [$inst getName]]]] }
        }
    }
    return $sinks
}

# A stage is a tap delay buffer or a leaf trim buffer of delay matching
proc clock_eco_stage {name} {
    regexp {^clock_(delay_.+|trim)_[0-9]+$} $name
}

# The first stage still in place of each chain on a sink's way, nearest
# the clock root first. A chain whose last stage drives clock pins keeps
# that stage.
proc clock_eco_candidates {above removed} {
    global block
    set candidates {}
    set chain {}
    foreach name [concat $above [list ""]] {
        if {$name ne "" && [clock_eco_stage $name]} {
            lappend chain $name
            continue
        }
        set kept {}
        foreach stage $chain {
            if {![dict exists $removed $stage]} { lappend kept $stage }
        }
        if {[llength $kept]} {
            set last [$block findInst [lindex $kept end]]
            set drives_pins 0
            foreach iterm [[[$last findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                    set drives_pins 1
                }
            }
            if {[llength $kept] > 1 || !$drives_pins} { lappend candidates [lindex $kept 0] }
        }
        set chain {}
    }
    return $candidates
}

proc clock_eco_spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc clock_eco {} {
    global block clock_eco_ceiling_ps clock_eco_skew_ps clock_eco_max_stages
    sta::worst_slack_cmd max
    # Late and mid arrival of each sink, as scripts/clock_report.tcl
    # counts them: the insertion is the latest late arrival, the skew
    # the spread of the mid arrivals.
    set late [dict create]
    set mid [dict create]
    set ways [dict create]
    set unread 0
    foreach entry [clock_eco_sinks] {
        lassign $entry pin above
        set max [clock_eco_arrival $pin max]
        set min [clock_eco_arrival $pin min]
        if {$max eq "" || $min eq ""} { incr unread; continue }
        dict set late $pin $max
        dict set mid $pin [expr {($max + $min) / 2}]
        dict set ways $pin $above
    }
    if {![dict size $late]} {
        puts "eco: clock: no clock pin has an arrival"
        exit 1
    }
    puts [format "eco: clock: %d pins (%d without core_clk), insertion %.1f ps, skew %.1f ps, ceiling %.1f ps" \
        [dict size $late] $unread [tcl::mathfunc::max {*}[dict values $late]] [clock_eco_spread [dict values $mid]] \
        $clock_eco_ceiling_ps]

    set removed [dict create]
    while {[dict size $removed] < $clock_eco_max_stages} {
        # The latest pin now
        set latest ""
        dict for {pin value} $late {
            if {$latest eq "" || $value > [dict get $late $latest]} { set latest $pin }
        }
        if {[dict get $late $latest] <= $clock_eco_ceiling_ps} break
        set taken ""
        foreach stage [clock_eco_candidates [dict get $ways $latest] $removed] {
            set a [clock_eco_arrival $stage/A max]
            set y [clock_eco_arrival $stage/Y max]
            if {$a eq "" || $y eq ""} continue
            set delay [expr {$y - $a}]
            set moved_mid $mid
            dict for {pin above} $ways {
                if {$stage in $above} { dict set moved_mid $pin [expr {[dict get $mid $pin] - $delay}] }
            }
            set skew [clock_eco_spread [dict values $moved_mid]]
            puts [format "eco: clock: latest %s at %.1f ps; %s gives %.1f ps, skew would be %.1f ps" \
                $latest [dict get $late $latest] $stage $delay $skew]
            if {$skew > $clock_eco_skew_ps} continue
            set taken $stage
            set mid $moved_mid
            dict for {pin above} $ways {
                if {$stage in $above} { dict set late $pin [expr {[dict get $late $pin] - $delay}] }
            }
            dict set removed $stage $delay
            break
        }
        if {$taken eq ""} {
            puts "eco: clock: no stage above $latest can go within the skew bound"
            break
        }
    }
    # The input net of a stage keeps its wires, and the output net goes
    # with its wires.
    foreach stage [dict keys $removed] { remove_stage [$block findInst $stage] }
    puts [format "eco: clock: %d stages taken out (%s); figured insertion %.1f ps, skew %.1f ps" \
        [dict size $removed] [join [dict keys $removed] ", "] \
        [tcl::mathfunc::max {*}[dict values $late]] [clock_eco_spread [dict values $mid]]]
    return [dict size $removed]
}
