# ------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------

# Walk from the clock pin back through buffers, inverters and clock
# gates to the port that sources the clock.
proc clock_source {net} {
    global clock_of_net
    set start $net
    set seen 0
    while {1} {
        set name [$net getName]
        if {[info exists clock_of_net($name)]} { break }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set clock_of_net($name) [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "clock net [$start getName] has no source" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$start getName] is driven by $master [$inst getName]"
        }
        if {[incr seen] > 64} { error "clock net [$start getName] loops" }
    }
    set clock_of_net([$start getName]) $clock_of_net($name)
    return $clock_of_net($name)
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master} { lappend flops $inst }
}
foreach inst $flops {
    set clock($inst) [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock($inst) ni {core_clk reg_clk}} {
        error "scan flop [$inst getName] is clocked from $clock($inst)"
    }
}

# ------------------------------------------------------------------
# Flop pairs that must stay adjacent
# ------------------------------------------------------------------

# A flop whose output feeds the D pin of one other flop alone, directly
# or through one buffer or inverter, is followed by that flop in its
# chain. Synchronizer stages then feed only their next stage, and no
# chain ends on a first stage.
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} { return [lindex $loads 0] }
    return ""
}
foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set load [single_load $net]
    if {$load eq ""} continue
    set next [$load getInst]
    set master [[$next getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
        set net [[$next findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set load [single_load $net]
        if {$load eq ""} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
    }
    if {$master ne $scan_master || [[$load getMTerm] getName] ne "D"} continue
    if {$next eq $inst || $clock($next) ne $clock($inst)} continue
    set successor($inst) $next
    set predecessor($next) $inst
}

# Sequences of linked flops; a ring is opened at an arbitrary flop.
set sequences {}
set placed_in_sequence [dict create]
set heads [lmap inst $flops { if {[info exists predecessor($inst)]} continue; set inst }]
foreach inst [concat $heads $flops] {
    if {[dict exists $placed_in_sequence $inst]} continue
    set sequence {}
    set member $inst
    while {$member ne "" && ![dict exists $placed_in_sequence $member]} {
        lappend sequence $member
        dict set placed_in_sequence $member 1
        set member [expr {[info exists successor($member)] ? $successor($member) : ""}]
    }
    lappend sequences $sequence
}

# ------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------

# Core flops are cut into vertical stripes of equal flop count, one
# chain a stripe. A chain climbs the west half of its stripe and comes
# back down the east half, so both ends lie near the scan pins on the
# south edge. Chain 15 holds every reg_clk flop the same way.
proc head_xy {sequence} {
    lassign [[lindex $sequence 0] getLocation] x y
    return [list $x $y]
}
proc order_stripe {sequences} {
    set keyed {}
    foreach sequence $sequences { lappend keyed [list {*}[head_xy $sequence] $sequence] }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set west [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
    set order {}
    foreach item [concat $west $east] { lappend order {*}[lindex $item 2] }
    return $order
}

set core_sequences {}
set reg_sequences {}
set core_count 0
foreach sequence $sequences {
    if {$clock([lindex $sequence 0]) eq "core_clk"} {
        lappend core_sequences [list {*}[head_xy $sequence] $sequence]
        incr core_count [llength $sequence]
    } else {
        lappend reg_sequences $sequence
    }
}

set core_chains [expr {$scan_chains - 1}]
set core_sequences [lsort -integer -index 0 $core_sequences]
set chain_flops [dict create]
set index 0
set stripe {}
set filled 0
foreach item $core_sequences {
    lappend stripe [lindex $item 2]
    incr filled [llength [lindex $item 2]]
    if {$index < $core_chains - 1 && $filled >= ($index + 1) * $core_count / double($core_chains)} {
        dict set chain_flops $index [order_stripe $stripe]
        incr index
        set stripe {}
    }
}
dict set chain_flops $index [order_stripe $stripe]
dict set chain_flops $reg_chain [order_stripe $reg_sequences]

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# SDFH has only QN, so every stage inverts the shifted bit: a chain of
# N flops delivers scan_in inverted N times at scan_out.
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [dict get $chain_flops $chain]
    set in_net  [[$block findBTerm scan_in\[$chain\]] getNet]
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]

    # The placeholder AND gate that drives scan_out from scan_in.
    set gate ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq ""} { error "scan_out\[$chain\] has no driving gate" }
    set gate_input ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $in_net} { set gate_input $iterm }
    }
    if {$gate_input eq ""} { error "the gate driving scan_out\[$chain\] does not read scan_in\[$chain\]" }

    set previous $in_net
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
        }
        set previous [$output getNet]
    }
    $gate_input disconnect
    $gate_input connect $previous

    set clocks [lsort -unique [lmap inst $members { set clock($inst) }]]
    puts $chain_report "chain $chain clock $clocks length [llength $members]"
    foreach inst $members { puts $chain_report "  [$inst getName]" }
    puts [format "scan: chain %2d clock %-8s length %5d" $chain $clocks [llength $members]]
}
close $chain_report
