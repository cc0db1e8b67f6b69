# ------------------------------------------------------------------
# geometry.tcl
# Outline, bands, tiles and unit regions
# ------------------------------------------------------------------

# Every figure is in um, relative to the lower-left corner of the core.
# The caller must have a database open that holds the macro masters.

set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

# Width and height of the macro master of a role, from its LEF
proc macro_size {role} {
    set name [dict get $::macro_roles $role]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "geometry: macro master $name ($role) is not in the database"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
set history_size    [macro_size history]
set stats_size      [macro_size stats]
set row_buffer_size [macro_size row_buffer]
set features_size   [macro_size features]

proc snap_x {x} { expr {round($x / $::site_width) * $::site_width} }
proc snap_y {y} { expr {round($y / $::row_height) * $::row_height} }
proc ceil_x {x} { expr {ceil($x / $::site_width - 1e-9) * $::site_width} }
proc floor_y {y} { expr {floor($y / $::row_height + 1e-9) * $::row_height} }

# ------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------

set band_y       [expr {$south_band_rows * $row_height}]
set tile_count   4
set tile_width   [expr {$core_width / $tile_count}]
if {$engine_count ni {2 4}} { error "the floorplan has tiles for 2 or 4 engines, not $engine_count" }
set tiles_per_engine [expr {$tile_count / $engine_count}]
set banks_per_engine [expr {8 / $engine_count}]

# ------------------------------------------------------------------
# Macro targets: name {x y orientation}
# ------------------------------------------------------------------

# Tile t holds the history banks of channels 2t and 2t+1. Bank 2t stands
# mirrored at the west side with its pins east, bank 2t+1 at the east side
# with its pins west, so that the banks of neighbouring tiles meet on their
# back edges. Engine k owns tiles k * tiles_per_engine onwards.
set macro_target [dict create]
for {set t 0} {$t < $tile_count} {incr t} {
    set west [snap_x [expr {$t * $tile_width}]]
    set east [snap_x [expr {($t + 1) * $tile_width}]]
    if {$t == $tile_count - 1} { set east $core_width }
    set even_x $west
    set odd_x  [expr {$east - [lindex $history_size 0]}]
    dict set macro_target history/[expr {2 * $t}]     [list $even_x 0.0 MY]
    dict set macro_target history/[expr {2 * $t + 1}] [list $odd_x  0.0 R0]
    dict set tile_channel $t [list [expr {$even_x + [lindex $history_size 0]}] $odd_x]
}

# The feature table of an engine stands at the north end of the channel
# of its first tile, pins west, clear of the pins of the odd bank by its
# halo and a routing gap. The row buffer stands just north of the band
# boundary over the same channel.
for {set k 0} {$k < $engine_count} {incr k} {
    lassign [dict get $tile_channel [expr {$k * $tiles_per_engine}]] channel_west channel_east
    set feature_x [snap_x [expr {$channel_east - 4.0 - [lindex $features_size 0]}]]
    set feature_y [floor_y [expr {[lindex $history_size 1] - [lindex $features_size 1]}]]
    dict set macro_target features/$k [list $feature_x $feature_y R0]

    set middle [expr {($channel_west + $channel_east) / 2.0}]
    set buffer_x [snap_x [expr {$middle - [lindex $row_buffer_size 0] / 2.0}]]
    set buffer_y [expr {$band_y + 4 * $row_height}]
    dict set macro_target row_buffer/$k [list $buffer_x $buffer_y R0]
}

# Statistics banks in four facing pairs along the north edge. Channel 2p
# stands mirrored with its pins east, channel 2p+1 faces it across the
# pair channel, and the pairs meet on their back edges.
set stats_y [floor_y [expr {$core_height - [lindex $stats_size 1]}]]
set next_x $ingest_width
for {set p 0} {$p < 4} {incr p} {
    set left  [ceil_x $next_x]
    set right [ceil_x [expr {$left + [lindex $stats_size 0] + $bank_pair_gap}]]
    dict set macro_target stats/[expr {2 * $p}]     [list $left  $stats_y MY]
    dict set macro_target stats/[expr {2 * $p + 1}] [list $right $stats_y R0]
    set next_x [expr {$right + [lindex $stats_size 0]}]
}
set stats_west $ingest_width
set stats_east $next_x

# ------------------------------------------------------------------
# Unit regions: name {x1 y1 x2 y2} ...
# ------------------------------------------------------------------

# Regions are where each unit's density is measured. The strip between
# the statistics banks and the band boundary is split between the
# statistics pipeline (north half) and the history writer (south half).
set strip_middle [snap_y [expr {($band_y + $stats_y) / 2.0}]]
set regions [dict create]
for {set k 0} {$k < $engine_count} {incr k} {
    set boxes {}
    for {set t [expr {$k * $tiles_per_engine}]} {$t < ($k + 1) * $tiles_per_engine} {incr t} {
        lassign [dict get $tile_channel $t] west east
        lappend boxes [list $west 0.0 $east $band_y]
    }
    dict set regions engine$k $boxes
}
dict set regions ingest   [list [list 0.0 $band_y $ingest_width $core_height]]
dict set regions stats    [list [list $stats_west $strip_middle $stats_east $core_height]]
dict set regions writer   [list [list $stats_west $band_y $stats_east $strip_middle]]
set register_x [expr {$core_width - $register_width}]
set register_y [expr {$core_height - $register_height}]
dict set regions register [list [list $register_x $register_y $core_width $core_height]]
dict set regions classify [list \
    [list $stats_east $band_y $core_width $register_y] \
    [list $stats_east $register_y $register_x $core_height]]

# Density limits at the base revision
set region_limit [dict create \
    stats {0.0 0.65} classify {0.0 0.45} ingest {0.0 0.65} writer {0.0 0.65} \
    register {0.0 0.65}]
for {set k 0} {$k < $engine_count} {incr k} { dict set region_limit engine$k {0.0 0.65} }
# The prediction revision fills the classifier region up to the common limit.
if {[info exists ::env(TFM_REVISION)] && $::env(TFM_REVISION) eq "predict"} {
    dict set region_limit classify {0.0 0.65}
}
# The prediction revision's classifier cells measured 1,508 um2 (53.8%
# of 2,803 um2 on the ECO database of run split-clock-signoff). With 5%
# more for repair in a smaller outline, 65% needs 1,583 / 0.65 = 2,436
# um2: the floor is 2,450 um2.
set classify_min_area 2450.0

# ------------------------------------------------------------------
# Pin sides: group {edge from to} in um along the edge
# ------------------------------------------------------------------

# Test pins stand in tile 0's channel, clear of bank 1's pin-edge
# keep-out and of core_clk at the west end.
lassign [dict get $tile_channel 0] test_west test_east
set pin_side [dict create \
    bin      [list left   [expr {$band_y + 2.0}] [expr {$core_height - 2.0}]] \
    mask     [list right  [expr {$band_y + 2.0}] [expr {$core_height - 2.0}]] \
    register [list top    [expr {$register_x + 1.0}] [expr {$core_width - 2.0}]] \
    test     [list bottom [expr {$test_west + 3.0}] [expr {$test_east - $pin_halo - 1.0}]]]
set clock_pin_x [expr {[lindex $history_size 0] + 1.5}]
