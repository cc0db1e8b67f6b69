# ------------------------------------------------------------------
# check_utilization.tcl
# Routed utilization, region densities and 50% outline
# ------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/check_utilization.tcl with
# TFM_DB naming the database (default build/flow/routed.odb).

set default_db routed.odb
set item_width 40
source [file join [file dirname [info script]] check_common.tcl]

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Taps, ties, clock and hold buffers count; fill and decap do not.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
item "database routed" $routed $db_file

set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [box_um [$inst getBBox]]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    lappend cells [box_um [$inst getBBox]]
}
set core [box_um [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set cell_area 0.0
foreach box $cells { set cell_area [expr {$cell_area + [overlap $box $box]}] }
set macro_area 0.0
foreach box $macros { set macro_area [expr {$macro_area + [overlap $box $box]}] }
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
item "cells and macros counted" [expr {[llength $cells] > 0 && [llength $macros] == 16 + 2 * $engine_count}] \
    "[llength $cells] cells, [llength $macros] macros"
# The band comes from the layout settings, or from TFM_UTIL_BAND for a
# revision with its own target.
set band $utilization_band
if {[info exists ::env(TFM_UTIL_BAND)]} { set band $::env(TFM_UTIL_BAND) }
lassign $band band_low band_high
item [format "utilization %.0f%% to %.0f%%" [expr {100 * $band_low}] [expr {100 * $band_high}]] \
    [expr {$utilization >= $band_low && $utilization <= $band_high}] \
    [format "%.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
        [expr {100 * $utilization}] $cell_area $core_area $macro_area]

# ------------------------------------------------------------------
# Region densities
# ------------------------------------------------------------------

dict for {region boxes} $regions {
    set area 0.0
    set blocked 0.0
    set used 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set box [list [expr {$x1 + $core_x1}] [expr {$y1 + $core_y1}] [expr {$x2 + $core_x1}] [expr {$y2 + $core_y1}]]
        set area [expr {$area + [overlap $box $box]}]
        foreach macro $macros { set blocked [expr {$blocked + [overlap $box $macro]}] }
        foreach cell $cells { set used [expr {$used + [overlap $box $cell]}] }
    }
    set density [expr {$used / ($area - $blocked)}]
    lassign [dict get $region_limit $region] low high
    item "density of $region at most [expr {round(100 * $high)}]%" \
        [expr {$density >= $low && $density <= $high}] \
        [format "%.1f%% (%.0f of %.0f um2 free)" [expr {100 * $density}] $used [expr {$area - $blocked}]]
}

# ------------------------------------------------------------------
# Outline at 50%
# ------------------------------------------------------------------

# The core that would hold these cells at 50% beside the same macros, at
# 1.6:1, rounded up to whole sites and rows, with the same margin.
set aspect 1.6
set core_50 [expr {$macro_area + $cell_area / $target_util}]
set width_50 [expr {ceil(sqrt($core_50 * $aspect) / $site_width) * $site_width}]
set height_50 [expr {ceil($width_50 / $aspect / $row_height) * $row_height}]
puts [format "     outline at %.0f%%: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um; now %.3f x %.3f um" \
    [expr {100 * $target_util}] $width_50 $height_50 [expr {$width_50 * $height_50}] \
    [expr {$width_50 + 2 * $core_margin}] [expr {$height_50 + 2 * $core_margin}] \
    [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]
item "outline at 50% derived" [expr {$width_50 > 0 && $height_50 > 0}] \
    [format "%.0f um2 against %.0f um2 now" [expr {$width_50 * $height_50}] $core_area]

puts "check_utilization: $db_file"
exit [expr {$failures ? 1 : 0}]
