# ------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
# ------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/check_floorplan.tcl with
# TFM_DB naming the database (default build/flow/placed.odb).

set default_db placed.odb
set item_width 44
source [file join [file dirname [info script]] check_common.tcl]

# ------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------

set core [box_um [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set cells {}
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    lappend cells [box_um [$inst getBBox]]
}
item "every instance placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

set cell_area 0.0
foreach box $cells { set cell_area [expr {$cell_area + [overlap $box $box]}] }
set macro_area 0.0
foreach inst $macros {
    set box [box_um [$inst getBBox]]
    set macro_area [expr {$macro_area + [overlap $box $box]}]
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
item "utilization at most 56%" [expr {$utilization <= 0.56}] \
    [format "%.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
        [expr {100 * $utilization}] $cell_area $core_area $macro_area]

# ------------------------------------------------------------------
# Region densities
# ------------------------------------------------------------------

# Cell and macro areas are counted where they overlap each region box.
dict for {region boxes} $regions {
    set area 0.0
    set blocked 0.0
    set used 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set box [list [expr {$x1 + $core_x1}] [expr {$y1 + $core_y1}] [expr {$x2 + $core_x1}] [expr {$y2 + $core_y1}]]
        set area [expr {$area + [overlap $box $box]}]
        foreach inst $macros { set blocked [expr {$blocked + [overlap $box [box_um [$inst getBBox]]]}] }
        foreach cell $cells { set used [expr {$used + [overlap $box $cell]}] }
    }
    set density [expr {$used / ($area - $blocked)}]
    lassign [dict get $region_limit $region] low high
    item "density of $region at most [expr {round(100 * $high)}]%" \
        [expr {$density >= $low && $density <= $high}] \
        [format "%.1f%% (%.0f of %.0f um2 free)" [expr {100 * $density}] $used [expr {$area - $blocked}]]
    if {$region eq "classify"} {
        item "classifier region at least $classify_min_area um2" \
            [expr {$area >= $classify_min_area}] [format "%.0f um2" $area]
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

if {[catch {source $project_root/flow/macro_find.tcl} message]} {
    item "macros found by master and index" 0 $message
    set macro_inst [dict create]
} else {
    item "macros found by master and index" 1 "8 + 8 + $engine_count + $engine_count"
}

set row_boxes {}
foreach row [$block getRows] { lappend row_boxes [box_um [$row getBBox]] }
set halo_boxes {}
dict for {key target} $macro_target {
    if {![dict exists $macro_inst $key]} continue
    set inst [dict get $macro_inst $key]
    lassign $target x y orientation
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set moved [expr {max(abs($x1 - $core_x1 - $x), abs($y1 - $core_y1 - $y))}]
    item "macro $key orientation $orientation" [expr {[$inst getOrient] eq $orientation}] \
        "[$inst getOrient] at [format {%.3f %.3f} $x1 $y1]"
    item "macro $key at its planned place" [expr {$moved < 0.5}] [format "%.3f um off" $moved]
    item "macro $key fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

    # The pin edge is west in the LEF, east when mirrored.
    if {[$inst getOrient] eq "MY"} {
        set edge [list $x2 $y1 [expr {$x2 + $pin_halo}] $y2]
    } else {
        set edge [list [expr {$x1 - $pin_halo}] $y1 $x1 $y2]
    }
    lappend halo_boxes $edge
    set rowed 0.0
    foreach box $row_boxes { set rowed [expr {$rowed + [overlap $edge $box]}] }
    item "macro $key pin-edge keep-out" [expr {$rowed < 1e-6}] \
        [format "%.2f um halo, %.2f um2 of rows inside" $pin_halo $rowed]
}

set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set box [box_um [$inst getBBox]]
    foreach halo $halo_boxes {
        if {[overlap $box $halo] > 1e-6} { incr intruders; break }
    }
}
item "no cell inside a keep-out" [expr {$intruders == 0}] "$intruders cells"

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

set port_patterns {
    bin      {bin_*}
    mask     {mask_*}
    register {reg_*}
    test     {core_rst_n test_mode scan_en scan_in* scan_out*}
}
set die [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return "" }
    set box [box_um [lindex [[lindex $pins 0] getBoxes] 0]]
    lassign $box x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}
proc pin_edge {x y} {
    global die_x1 die_y1 die_x2 die_y2
    set tolerance 0.5
    if {abs($x - $die_x1) < $tolerance} { return left }
    if {abs($x - $die_x2) < $tolerance} { return right }
    if {abs($y - $die_y1) < $tolerance} { return bottom }
    if {abs($y - $die_y2) < $tolerance} { return top }
    return inside
}
dict for {group patterns} $port_patterns {
    lassign [dict get $pin_side $group] edge from to
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set member 1 } }
        if {!$member || $name eq "reg_clk" && $group ne "register"} continue
        incr count
        set place [pin_place $bterm]
        if {$place eq ""} { lappend wrong $name; continue }
        lassign $place x y
        set along [expr {$edge in {left right} ? $y - $core_y1 : $x - $core_x1}]
        if {[pin_edge $x $y] ne $edge || $along < $from - 0.5 || $along > $to + 0.5} {
            lappend wrong $name
        }
    }
    item "pins of $group on the $edge edge" [expr {$count > 0 && ![llength $wrong]}] \
        "$count pins, [llength $wrong] misplaced [lrange $wrong 0 3]"
}
# A pin on an edge that a keep-out reaches must stand outside its span,
# so that its wire does not start along the SRAM's pin edge.
set pins_in_halo {}
foreach bterm [$block getBTerms] {
    set place [pin_place $bterm]
    if {$place eq ""} continue
    lassign $place x y
    set edge [pin_edge $x $y]
    foreach halo $halo_boxes {
        lassign $halo hx1 hy1 hx2 hy2
        set inside 0
        switch $edge {
            bottom { set inside [expr {abs($hy1 - $core_y1) < 0.5 && $x > $hx1 - 0.1 && $x < $hx2 + 0.1}] }
            top    { set inside [expr {abs($hy2 - $core_y2) < 0.5 && $x > $hx1 - 0.1 && $x < $hx2 + 0.1}] }
            left   { set inside [expr {abs($hx1 - $core_x1) < 0.5 && $y > $hy1 - 0.1 && $y < $hy2 + 0.1}] }
            right  { set inside [expr {abs($hx2 - $core_x2) < 0.5 && $y > $hy1 - 0.1 && $y < $hy2 + 0.1}] }
        }
        if {$inside} { lappend pins_in_halo [$bterm getName]; break }
    }
}
item "no pin beside a keep-out" [expr {![llength $pins_in_halo]}] \
    "[llength $pins_in_halo] pins [lrange $pins_in_halo 0 3]"

set clock_place [pin_place [$block findBTerm core_clk]]
if {$clock_place eq ""} {
    item "core_clk at the south-west corner" 0 "not placed"
} else {
    lassign $clock_place x y
    item "core_clk at the south-west corner" \
        [expr {[pin_edge $x $y] eq "bottom" && $x - $core_x1 < 0.1 * ($core_x2 - $core_x1)}] \
        [format "bottom edge at x %.2f um" $x]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc clock_source {net} {
    for {set step 0} {$step < 64} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "none" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "$master"
        }
    }
    return loop
}

# Loads of a net reached through buffers and inverters alone.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

set stitched [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in [$block findBTerm scan_in\[$chain\]]
    set out [$block findBTerm scan_out\[$chain\]]
    if {$in eq "NULL" || $out eq "NULL"} {
        item "scan chain $chain" 0 "port missing"
        continue
    }
    # The gate that drives scan_out, behind the port's own buffers
    set out_driver ""
    set out_net [$out getNet]
    while {$out_net ne "NULL"} {
        set out_driver ""
        foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] } }
        if {$out_driver eq "" || ![regexp {^(BUF|HB)} [[$out_driver getMaster] getName]]} break
        set out_net [[$out_driver findITerm A] getNet]
    }
    set net [$in getNet]
    set members {}
    set problem ""
    while {1} {
        set next ""
        set reaches_out 0
        foreach iterm [scan_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
            if {[$iterm getInst] eq $out_driver} { set reaches_out 1 }
        }
        if {[llength $next] > 1} { set problem "fans out to [llength $next] scan inputs"; break }
        if {[llength $next] == 0} {
            if {!$reaches_out} { set problem "ends without reaching scan_out" }
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $stitched $inst]} { set problem "loops at [$inst getName]"; break }
        dict set stitched $inst $chain
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    set clocks [lsort -unique [lmap inst $members { clock_source [[$inst findITerm CLK] getNet] }]]
    set want [expr {$chain == $reg_chain ? "reg_clk" : "core_clk"}]
    if {$problem eq "" && [llength $members] && $clocks ne $want} { set problem "clocks $clocks" }
    if {$problem eq "" && ![llength $members]} { set problem "empty" }

    # The last flop must not be a synchronizer stage, whose output feeds
    # the D pin of one flop alone.
    if {$problem eq "" } {
        set last [lindex $members end]
        set functional {}
        foreach iterm [scan_loads [[$last findITerm QN] getNet]] {
            if {[$iterm getInst] ne $out_driver && [[$iterm getMTerm] getName] ne "SI"} { lappend functional $iterm }
        }
        if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
            set problem "ends on a synchronizer stage [$last getName]"
        }
    }
    item "scan chain $chain ($want)" [expr {$problem eq ""}] "[llength $members] flops $problem"
    if {$chain != $reg_chain} { lappend lengths [llength $members] }
}
set scan_total 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $scan_master} {
        incr scan_total
    } elseif {[string match DFF* $master]} {
        incr plain
    }
}
item "every scan flop in one chain" [expr {[dict size $stitched] == $scan_total}] \
    "[dict size $stitched] of $scan_total"
item "only the reset synchronizers unscanned" [expr {$plain == 4}] "$plain plain flops"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    item "core chains balanced within 2%" [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] \
        "$shortest to $longest flops"
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_allowed [[$tech findLayer M7] getRoutingLevel]
item "signal layers of the flow end at M7" [expr {[lindex $signal_layers 1] eq "M7"}] $signal_layers
item "clock layers of the flow end at M7" [expr {[lindex $clock_layers 1] eq "M7"}] $clock_layers
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_allowed} { incr high_pins }
        }
    }
}
item "no signal pin above M7" [expr {$high_pins == 0}] "$high_pins pins"
set high_wires 0
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_allowed} { incr high_wires; break }
        }
    }
}
item "no signal wire above M7" [expr {$high_wires == 0}] "$high_wires of $wired routed nets"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures items missed"
    exit 1
}
puts "check_floorplan: every item met"
exit 0
