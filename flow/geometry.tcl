# ------------------------------------------------------------------
# geometry.tcl
# Outline, bands, tiles and unit regions
# ------------------------------------------------------------------

# Every figure is in um, relative to the lower-left corner of the core.
# The history and statistics bank sizes come from their LEF.

set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

set history_size {16.720 84.000}
set stats_size   {16.720 42.000}
set row_buffer_size {14.630 6.000}
set features_size   {8.360 28.000}

proc snap_x {x} { expr {round($x / $::site_width) * $::site_width} }
proc snap_y {y} { expr {round($y / $::row_height) * $::row_height} }
proc floor_y {y} { expr {floor($y / $::row_height + 1e-9) * $::row_height} }

# ------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------

set band_y       [expr {$south_band_rows * $row_height}]
set north_height [expr {$core_height - $band_y}]
set tile_width   [expr {$core_width / $engine_count}]
set banks_per_engine [expr {8 / $engine_count}]

# ------------------------------------------------------------------
# Macro targets: name {x y orientation}
# ------------------------------------------------------------------

# History bank 2k stands mirrored at the west side of tile k with its pins
# east, and bank 2k+1 at the east side with its pins west, so that the
# banks of neighbouring tiles meet on their back edges.
set macro_target [dict create]
for {set k 0} {$k < $engine_count} {incr k} {
    set west [snap_x [expr {$k * $tile_width}]]
    set east [snap_x [expr {($k + 1) * $tile_width}]]
    if {$k == $engine_count - 1} { set east $core_width }
    set even_x $west
    set odd_x  [expr {$east - [lindex $history_size 0]}]
    dict set macro_target history/[expr {2 * $k}]     [list $even_x 0.0 MY]
    dict set macro_target history/[expr {2 * $k + 1}] [list $odd_x  0.0 R0]

    set channel_west [expr {$even_x + [lindex $history_size 0]}]
    set channel_east $odd_x
    dict set engine_channel $k [list $channel_west $channel_east]

    # Feature table at the north end of the channel, pins west, clear of
    # the pins of the odd bank by its halo and a routing gap.
    set feature_x [snap_x [expr {$channel_east - 4.0 - [lindex $features_size 0]}]]
    set feature_y [floor_y [expr {[lindex $history_size 1] - [lindex $features_size 1]}]]
    dict set macro_target features/$k [list $feature_x $feature_y R0]

    # Row buffer just north of the band boundary, over the channel.
    set middle [expr {($channel_west + $channel_east) / 2.0}]
    set buffer_x [snap_x [expr {$middle - [lindex $row_buffer_size 0] / 2.0}]]
    set buffer_y [expr {$band_y + 4 * $row_height}]
    dict set macro_target row_buffer/$k [list $buffer_x $buffer_y R0]
}

# Statistics banks in four facing pairs along the north edge. Channel 2p
# stands mirrored with its pins east, channel 2p+1 faces it across the
# pair channel, and the pairs meet on their back edges.
set pair_width [expr {2 * [lindex $stats_size 0] + $bank_pair_gap}]
set stats_y [floor_y [expr {$core_height - [lindex $stats_size 1]}]]
for {set p 0} {$p < 4} {incr p} {
    set left  [snap_x [expr {$ingest_width + $p * $pair_width}]]
    set right [snap_x [expr {$left + [lindex $stats_size 0] + $bank_pair_gap}]]
    dict set macro_target stats/[expr {2 * $p}]     [list $left  $stats_y MY]
    dict set macro_target stats/[expr {2 * $p + 1}] [list $right $stats_y R0]
}
set stats_west $ingest_width
set stats_east [expr {[snap_x [expr {$ingest_width + 3 * $pair_width}]] + $pair_width}]

# ------------------------------------------------------------------
# Unit regions: name {x1 y1 x2 y2} ...
# ------------------------------------------------------------------

# Regions are where each unit's density is measured. The strip between
# the statistics banks and the band boundary is split between the
# statistics pipeline (north half) and the history writer (south half).
set strip_middle [snap_y [expr {($band_y + $stats_y) / 2.0}]]
set regions [dict create]
for {set k 0} {$k < $engine_count} {incr k} {
    lassign [dict get $engine_channel $k] west east
    dict set regions engine$k [list [list $west 0.0 $east $band_y]]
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
    engine0 {0.0 0.65} engine1 {0.0 0.65} engine2 {0.0 0.65} engine3 {0.0 0.65} \
    stats {0.0 0.65} classify {0.0 0.45} ingest {0.0 0.65} writer {0.0 0.65} \
    register {0.0 0.65}]
set classify_min_area 2750.0

# ------------------------------------------------------------------
# Pin sides: group {edge from to} in um along the edge
# ------------------------------------------------------------------

set pin_side [dict create \
    bin      [list left   [expr {$band_y + 2.0}] [expr {$core_height - 2.0}]] \
    mask     [list right  [expr {$band_y + 2.0}] [expr {$core_height - 2.0}]] \
    register [list top    [expr {$register_x + 1.0}] [expr {$core_width - 2.0}]] \
    test     [list bottom [expr {[lindex $history_size 0] + 3.0}] [expr {[lindex $history_size 0] + 22.0}]]]
set clock_pin_x [expr {[lindex $history_size 0] + 1.5}]
