# ------------------------------------------------------------------
# settings_layout.tcl
# Floorplan, placement, clock tree and scan settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core of 4,389 sites by 548 rows (237.006 x 147.96 um). The derivation
# from the synthesized area is printed by the floorplan stage.
set site_width       0.054
set row_height       0.270
set core_sites       4389
set core_rows        548
set core_margin      2.160
set target_util      0.50

# Bands and tiles
set south_band_rows  312
set engine_count     2
set pin_halo         1.026
set bank_pair_gap    6.0
set ingest_width     22.0
set register_width   38.0
set register_height  20.0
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

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set cts_sink_cluster  12
set cts_cluster_diam  20
set cts_buffer_distance 60

# The clock tree is built from SLVT buffers, about 15% faster at the slow
# corner, which keeps insertion within its limit for a few hundred cells.
set trunk_master      BUFx24_ASAP7_75t_SL
set clock_tap_master  BUFx16f_ASAP7_75t_SL
set delay_master      BUFx4_ASAP7_75t_L
set tree_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains      16
set reg_chain        15
