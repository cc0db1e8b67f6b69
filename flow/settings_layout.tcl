# ------------------------------------------------------------------
# settings_layout.tcl
# Floorplan, placement, clock tree and scan settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core of 4,106 sites by 524 rows (221.724 x 141.480 um, die 226.044 x
# 145.800 um). The outline holds the closed base revision's 6,879 um2 of
# cells at 50% beside 17,497 um2 of macros (a core of 31,255 um2). At
# that area, 524 rows is the tallest core whose die keeps the aspect
# ratio at 1.55 or more, since the north band's height sets the writer
# strip under the statistics banks; 4,106 sites is the narrowest width
# at that height (1.5504:1, 31,370 um2, 49.6% at the closed base's
# cells). The specification's floorplan section derives it.
set site_width       0.054
set row_height       0.270
set core_sites       4106
set core_rows        524
set core_margin      2.160
set target_util      0.50
set utilization_band {0.48 0.52}

# Bands and tiles
set south_band_rows  312
set engine_count     2
set pin_halo         1.026
set bank_pair_gap    4.0
set ingest_width     18.0
set register_width   34.0
set register_height  18.0
set classify_max_density 55

# Routing
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set pin_layer_h      M4
set pin_layer_v      M5

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density    0.62
set pad_left         1
set pad_right        1
set setup_margin_ps  10
set hold_margin_ps   8

# Legalization may move a cell as far as it needs, since 2000 by 400 um
# is more than the die and the default reach is 500 sites by 100 rows
# (27 um each way). Within the default, 27 statistics cells in the
# narrow pair channels could not be legalized (DPL-0036, run place-two).
set legal_displacement {2000 400}

# Repair at global route keeps more margin, since sign-off read setup
# 24 ps and hold 7 ps worse than the global-route estimate (run
# route-first). The ECO repairs on extracted wires with less.
set route_setup_margin_ps 25
set route_hold_margin_ps  12
set eco_setup_margin_ps   10
set eco_hold_margin_ps    8

# The clock-tree settings are in settings_clock.tcl, which only the
# clock-tree stage reads.

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains      16
set reg_chain        15
