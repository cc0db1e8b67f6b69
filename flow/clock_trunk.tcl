# ------------------------------------------------------------------
# clock_trunk.tcl
# Designed core_clk trunk, taps and leaf trees
# ------------------------------------------------------------------

# Sourced by cts.tcl after the SRAM clock pins are taken off. Figures are
# in um from the lower-left corner of the core, as in geometry.tcl.

source $project_root/flow/geometry.tcl
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {name master x y} {
    global block dbu core_margin site_width row_height
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x_dbu [expr {round(($x + $core_margin) * $dbu / ($site_width * $dbu)) * round($site_width * $dbu) - $width / 2}]
    set y_dbu [expr {round(floor($y / $row_height) * $row_height * $dbu + $core_margin * $dbu)}]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# A buffer driving a new net from an existing one
proc clock_stage {name master x y input} {
    set inst [clock_buffer $name $master $x $y]
    set output [clock_net ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# The trunk rises in the channel of tile 0 from the pin to the band
# boundary and runs east along it, with a large buffer at the pin, one in
# the channel and one at each x of trunk_stage_x. Shorter stages cost
# more in buffer delay than they save in wire.
lassign [dict get $tile_channel 0] channel_west channel_east
set trunk_x [expr {($channel_west + $channel_east) / 2.0}]
set trunk_y [expr {$band_y + 0.6}]

set core_net [$block findNet core_clk]
set port_iterms {}
foreach iterm [$core_net getITerms] { lappend port_iterms $iterm }

set trunk_nets {}
set trunk_points [list [list $clock_pin_x 1.0] [list $trunk_x $trunk_y]]
foreach x $trunk_stage_x { lappend trunk_points [list $x $trunk_y] }
set previous $core_net
set index 0
foreach point $trunk_points {
    set previous [clock_stage clock_trunk_$index $trunk_master {*}$point $previous]
    lappend trunk_nets [list $previous {*}$point]
    incr index
}

# The nearest trunk net to a point, by its buffer's place
proc trunk_near {x y} {
    global trunk_nets
    set best ""
    set best_distance 1e30
    foreach entry [lrange $trunk_nets 1 end] {
        lassign $entry net tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}

# The earliest trunk net within reach of a point. A clock gate's input is
# a single pin, so a longer wire to an earlier stage costs less than a
# trunk stage (engine 0's gate on the third stage read 40 ps late).
proc trunk_early {x y} {
    global trunk_nets gate_trunk_reach
    foreach entry [lrange $trunk_nets 1 end] {
        lassign $entry net tx ty
        if {abs($tx - $x) + abs($ty - $y) <= $gate_trunk_reach} { return $net }
    }
    return [trunk_near $x $y]
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# One tap for each tile channel and for each of four north-band columns
# above the tiles; every free register joins the tap of its column and
# band. Each clock gate gets a tap of its own next to the trunk, below
# the centre of its registers, so that its tree grows from the boundary.
set taps {}
for {set t 0} {$t < $tile_count} {incr t} {
    lassign [dict get $tile_channel $t] west east
    set x [expr {($west + $east) / 2.0}]
    dict set taps south$t [list $x [expr {$band_y - 1.5}]]
    dict set taps north$t [list $x [expr {$band_y + 2.0}]]
}

proc iterm_point {iterm} {
    global dbu core_margin
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu) - $core_margin}] [expr {$y / double($dbu) - $core_margin}]
}

set tap_sinks [dict create]
set gates {}
foreach iterm $port_iterms {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $iterm
        continue
    }
    lassign [iterm_point $iterm] x y
    set column [expr {min($tile_count - 1, max(0, int($x / $tile_width)))}]
    set band [expr {$y < $band_y ? "south" : "north"}]
    dict lappend tap_sinks $band$column $iterm
}

set tap_nets {}
set leaf_roots [dict create]
set tap_buffers [dict create]
foreach {tap point} $taps {
    if {![dict exists $tap_sinks $tap]} continue
    lassign $point x y
    set net [clock_stage clock_tap_$tap $clock_tap_master $x $y [trunk_near $x $y]]
    foreach iterm [dict get $tap_sinks $tap] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets $net
    dict set leaf_roots $tap $net
    dict set tap_buffers $tap [$block findInst clock_tap_$tap]
}

foreach iterm $gates {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set count 0
    foreach sink [$gated getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [iterm_point $sink] x y
        set sum_x [expr {$sum_x + $x}]
        incr count
    }
    set x [expr {$count ? $sum_x / $count : $trunk_x}]
    set x [expr {min($core_width - 4.0, max(4.0, $x))}]
    # The gate itself is the tap, on the trunk below the centre of its
    # registers, so that its own tree grows from the band boundary.
    set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
    $iterm disconnect
    $iterm connect [trunk_early $x $band_y]
    $gate setLocation [expr {round(($x + $core_margin) / $site_width) * round($site_width * $dbu)}] \
        [expr {round(($band_y + 1.0 * $row_height + $core_margin) * $dbu)}]
    lappend tap_nets $gated
    dict set leaf_roots $name $gated
    dict set tap_buffers $name $gate
}
puts "clock_trunk: [llength $trunk_nets] trunk stages, [dict size $leaf_roots] leaf trees"

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

set clock_nets [lmap net $tap_nets { $net getName }]
lappend clock_nets reg_clk
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $clock_tap_master -buf_list $tree_buffers \
    -distance_between_buffers $cts_buffer_distance \
    -sink_clustering_enable -sink_clustering_size $cts_sink_cluster \
    -sink_clustering_max_diameter $cts_cluster_diam -balance_levels -repair_clock_nets
