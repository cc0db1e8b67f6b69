# ------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock pins and post-tree repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set open_db $build_dir/placed.odb
source [file join [file dirname [info script]] open.tcl]
source $project_root/flow/settings_clock.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked
# well before the flops. Their clock pins are taken off before the tree
# is built and hung on the nearest leaf of their own clock afterwards.
# The pins are found by name, so each macro must give exactly the clock
# pins of its Liberty cell (the register file has two), all connected: a
# master whose clock pin is named otherwise would keep its own tree.
set macro_clock_pins {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set master [[$inst getMaster] getName]
    set liberty_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$liberty_cell eq ""} {
        puts "cts: FAIL macro [$inst getName] of $master has no Liberty cell"
        exit 1
    }
    set liberty_clocks [lsort [lmap pin [get_lib_pins -of_objects $liberty_cell -filter "is_clock == 1"] {get_name $pin}]]
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        lappend found [[$iterm getMTerm] getName]
        $iterm disconnect
    }
    if {![llength $found] || [lsort $found] ne $liberty_clocks} {
        puts "cts: FAIL macro [$inst getName] of $master: clock pins found {$found}, Liberty clock pins {$liberty_clocks}"
        exit 1
    }
}
if {!$macro_count} {
    puts "cts: FAIL no macro found"
    exit 1
}
puts "cts: [llength $macro_clock_pins] clock pins of $macro_count macros taken off the tree"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

repair_clock_inverters
set gates_before {}
set gate_cell [[ord::get_db] findMaster $gate_master]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates_before [$inst getName]
        if {[[$inst getMaster] getName] ne $gate_master && ![$inst swapMaster $gate_cell]} {
            puts "cts: FAIL [$inst getName] could not take $gate_master"
            exit 1
        }
    }
}
puts "cts: [llength $gates_before] clock gates on $gate_master"

# ------------------------------------------------------------------
# Clock gates split at the band boundary
# ------------------------------------------------------------------

# A gate with at least split_gate_sinks registers in each band gets a
# copy of the same cell, enable and test enable for its south-band
# registers, so that each half grows its own tree from the boundary. In
# run clock-eco-signoff the classifier's gate drove 1,675 registers, 613
# of them in the south band, and its tree read up to 384.5 ps at the
# placement estimate; the readout-map gates each had about 212 there.
set split_gate_sinks 200
set band_y_dbu [expr {round(($south_band_rows * $row_height + $core_margin) * [$block getDbUnitsPerMicron])}]
set split_gates 0
foreach name $gates_before {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set south {}
    set north 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {$y < $band_y_dbu} { lappend south $iterm } else { incr north }
    }
    if {[llength $south] < $split_gate_sinks || $north < $split_gate_sinks} continue
    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_south"]
    lassign [$gate getLocation] x y
    $copy setLocation $x [expr {$band_y_dbu - round(2 * $row_height * [$block getDbUnitsPerMicron])}]
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    set copy_net [odb::dbNet_create $block "[$gated getName]_south"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $south {
        $iterm disconnect
        $iterm connect $copy_net
    }
    lappend gates_before [$copy getName]
    puts "cts: [$copy getName] takes [llength $south] south-band registers of $name, $north stay"
    incr split_gates
}
puts "cts: $split_gates clock gates split at the band boundary"

source $project_root/flow/clock_trunk.tcl

# ------------------------------------------------------------------
# Clock gates cloned by the tree builder
# ------------------------------------------------------------------

# Leaf buffers below a clock net, through tree buffers
proc leaf_buffers_below {root} {
    set found {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            if {[string match clkbuf_leaf_* [$inst getName]]} { lappend found $inst }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    return $found
}

# The tree builder clones a clock gate for registers far from the rest
# of its sinks, and builds no tree below the clone: in run final-signoff
# engine 0's last readout-map register hung alone on such a clone of its
# map gate, 98 ps ahead of the next register, and set the prediction
# revision's skew (171.2 ps against 80 ps). The clone has the gate's
# enable and test enable and is clocked from the same trunk, so its
# registers go back to the gate's own tree, to the nearest leaf buffer,
# or to a leaf buffer of their own beside them on that leaf's input net
# when farther than far_sink_um.
# The clone is then removed, and the netlist is the placed one again.
set far_sink_um 40.0
set far_sinks 0
set cloned_sinks 0
set clones 0
foreach clone [$block getInsts] {
    if {![string match ICG* [[$clone getMaster] getName]]} continue
    if {[$clone getName] in $gates_before} continue
    set enable [[$clone findITerm ENA] getNet]
    set test_enable [[$clone findITerm SE] getNet]
    # Any gate of the same enable and test enable can take the clone's
    # registers: the gates split at the band boundary share theirs, and
    # the nearest leaf of either tree is taken.
    set gate_names {}
    set leaves {}
    foreach name $gates_before {
        set candidate [$block findInst $name]
        if {[[$candidate findITerm ENA] getNet] eq $enable && [[$candidate findITerm SE] getNet] eq $test_enable} {
            lappend gate_names $name
            lappend leaves {*}[leaf_buffers_below [[$candidate findITerm GCLK] getNet]]
        }
    }
    if {![llength $gate_names]} {
        puts "cts: ERROR clock gate [$clone getName] appeared in the tree and matches no gate of the netlist"
        exit 1
    }
    if {![llength $leaves]} {
        puts "cts: ERROR clock gates [join $gate_names {, }] have no leaf buffer below them"
        exit 1
    }
    set clone_net [[$clone findITerm GCLK] getNet]
    foreach iterm [$clone_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] rx ry
        set best ""
        set best_distance 1e30
        foreach buffer $leaves {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $rx) + abs($by - $ry)}]
            if {$distance < $best_distance} { set best $buffer; set best_distance $distance }
        }
        $iterm disconnect
        if {$best_distance > $far_sink_um * $dbu} {
            set leaf [clock_stage clock_far_$far_sinks $trim_last_master \
                [expr {$rx / double($dbu) - $core_margin}] [expr {$ry / double($dbu) - $core_margin}] \
                [[$best findITerm A] getNet]]
            $iterm connect $leaf
            incr far_sinks
        } else {
            $iterm connect [[$best findITerm Y] getNet]
        }
        incr cloned_sinks
    }
    puts "cts: clone [$clone getName] of [join $gate_names {, }] removed"
    foreach iterm [$clone getITerms] { $iterm disconnect }
    odb::dbInst_destroy $clone
    if {[llength [$clone_net getITerms]] == 0} { odb::dbNet_destroy $clone_net }
    incr clones
}
puts "cts: $clones clock gate clones removed, their $cloned_sinks registers moved to the gates' trees"

# The tree builder can leave a register on a branch net that otherwise
# drives leaf buffers, far from any of them: one such clock pin had
# 84 ps of slew against 60 ps (run route-first). Each such register
# moves to the nearest leaf buffer on that branch. A register farther
# than far_sink_um from every leaf buffer of its branch gets a leaf
# buffer of its own beside it on the branch net instead: in run
# frozen-signoff, engine 0's last readout-map register was moved to a
# leaf 102 um away and read 72 ps of clock slew against 60 ps.
set moved_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf_buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master] && [string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaf_buffers $inst
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            lappend registers $iterm
        }
    }
    if {![llength $leaf_buffers] || ![llength $registers]} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] rx ry
        set best ""
        set best_distance 1e30
        foreach buffer $leaf_buffers {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $rx) + abs($by - $ry)}]
            if {$distance < $best_distance} { set best $buffer; set best_distance $distance }
        }
        $iterm disconnect
        if {$best_distance > $far_sink_um * $dbu} {
            set leaf [clock_stage clock_far_$far_sinks $trim_last_master \
                [expr {$rx / double($dbu) - $core_margin}] [expr {$ry / double($dbu) - $core_margin}] $net]
            $iterm connect $leaf
            incr far_sinks
        } else {
            $iterm connect [[$best findITerm Y] getNet]
            incr moved_sinks
        }
    }
}
puts "cts: $moved_sinks registers moved from branch nets to leaf nets, $far_sinks far ones given a leaf buffer of their own"

# ------------------------------------------------------------------
# Wide leaves split, leaf buffers at the middle of their sinks
# ------------------------------------------------------------------

# The tree builder can put a leaf buffer at one end of its cluster, and
# leaf nets route on M2 and M3, so a wide leaf gave clock-pin slew over
# 60 ps at TT (runs final-signoff and closure-signoff). A leaf whose
# sinks span a half-perimeter over leaf_split_um is therefore cut along
# its longer side until none is, at the widest gap between its sinks
# where that is at least a quarter of the side and otherwise at the
# median, and the far part gets a buffer of the same cell on the same
# branch net. Then every leaf buffer moves to the middle of its sinks
# where that brings its farthest sink leaf_centre_gain_um nearer.
set leaf_split_um 45.0
set leaf_centre_gain_um 5.0

# The tree builder's dummy loads are left out: they only add capacitance,
# and legalization had left one 37 um from the registers of its leaf.
proc leaf_sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clkload* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $iterm $x $y]
    }
    return $points
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The steps below find the tree builder's leaf buffers by name, and a
# builder that names them otherwise would turn them all off.
set split_leaves 0
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} { lappend leaves $inst }
}
if {![llength $leaves]} { error "cts: no leaf buffer named clkbuf_leaf_* after clock_tree_synthesis" }
set queue $leaves
while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set points [leaf_sink_points $net]
    if {[llength $points] < 4} continue
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span_x + $span_y <= $leaf_split_um * $dbu} continue
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set cut [expr {[llength $points] / 2}]
    set widest 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
        if {$gap > $widest} { set widest $gap; set gap_cut $i }
    }
    if {4 * $widest >= max($span_x, $span_y)} { set cut $gap_cut }
    set low [lrange $points 0 [expr {$cut - 1}]]
    set high [lrange $points $cut end]
    set here [lindex [inst_centre $inst] [expr {$axis - 1}]]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap point $low { lindex $point $axis }]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap point $high { lindex $point $axis }]] / double([llength $high])}]
    set moved [expr {abs($low_mean - $here) > abs($high_mean - $here) ? $low : $high}]
    set mx [expr {[tcl::mathop::+ {*}[lmap point $moved { lindex $point 1 }]] / double([llength $moved])}]
    set my [expr {[tcl::mathop::+ {*}[lmap point $moved { lindex $point 2 }]] / double([llength $moved])}]
    set split_net [clock_stage clock_split_$split_leaves [[$inst getMaster] getName] \
        [expr {$mx / double($dbu) - $core_margin}] [expr {$my / double($dbu) - $core_margin}] \
        [[$inst findITerm A] getNet]]
    foreach point $moved {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $split_net
    }
    set split_inst [$block findInst clock_split_$split_leaves]
    lappend leaves $split_inst
    lappend queue $inst $split_inst
    incr split_leaves
}

set centred_leaves 0
foreach inst $leaves {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set points [leaf_sink_points $net]
    if {![llength $points]} continue
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    lassign [inst_centre $inst] bx by
    set now 0.0
    set centred 0.0
    foreach point $points {
        lassign $point iterm x y
        set now [expr {max($now, abs($x - $bx) + abs($y - $by))}]
        set centred [expr {max($centred, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$now - $centred < $leaf_centre_gain_um * $dbu} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
    incr centred_leaves
}

puts "cts: $split_leaves wide leaves split, $centred_leaves leaf buffers moved to the middle of their sinks"

# ------------------------------------------------------------------
# SRAM clock pins onto the leaves
# ------------------------------------------------------------------

# Leaves of a clock net: the nets below it, through tree buffers, that
# drive register clock pins.
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            # A clock gate's input is no leaf: the SRAMs stay ungated.
            if {[string match ICG* $master]} continue
            # Nor is the buffer of an SRAM pin hung earlier: each SRAM
            # then hung on the net above the previous one's buffer, and
            # all of them ended on one tap's root net, 100 ps behind the
            # registers of their own taps.
            if {[string match clock_macro_* [$inst getName]]} continue
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside the pin, driven
# from the net above the nearest leaf buffer. The pin then sees the same
# number of stages as the registers of that leaf, without loading it.
# Only nets driven by the tree builder's leaf buffers count as leaves
# here: in run predict-first the nearest net with a register was a
# tap's own net, the net above it was the trunk, and the feature-table
# SRAM of engine 1 was clocked from the trunk, 185 ps of skew ahead of
# the registers.
set macro_index 0
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set best ""
    set best_distance 1e30
    lassign [$iterm getAvgXY] found px py
    if {!$found} { error "cts: SRAM clock pin [[$iterm getInst] getName] has no shape" }
    set leaves [clock_leaves $root]
    set leaf_level {}
    foreach leaf $leaves {
        foreach candidate [$leaf getITerms] {
            if {[$candidate isOutputSignal] && [string match clkbuf_leaf_* [[$candidate getInst] getName]]} {
                lappend leaf_level $leaf
            }
        }
    }
    if {[llength $leaf_level]} {
        set leaves $leaf_level
    } else {
        puts "cts: no leaf buffer below $root_name, [[$iterm getInst] getName] takes the nearest net with registers"
    }
    foreach leaf $leaves {
        set driver ""
        foreach candidate [$leaf getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance < $best_distance} {
            set best [[[$driver getInst] findITerm A] getNet]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "cts: no net with registers below $root_name, [[$iterm getInst] getName] hangs on the root"
        set best $root
    }
    set leaf [clock_stage clock_macro_$macro_index $macro_clock_master \
        [expr {$px / double($dbu) - $core_margin}] [expr {$py / double($dbu) - $core_margin}] $best]
    $iterm connect $leaf
    incr macro_index
}

source $project_root/flow/clock_balance.tcl

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again,
# after the wire estimate: their reference is the register nearest the
# mean clock arrival, which without wire parasitics is a different one.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $open_sdc
set_propagated_clock [all_clocks]

# Legalization runs without padding, as in the placement stage, so that
# the tree's buffers and the registers stay beside their leaves.
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
    -max_utilization 90 -repair_tns 100
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/reports/cts_hold_paths.txt

write_db $build_dir/cts.odb
