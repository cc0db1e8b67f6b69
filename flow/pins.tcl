# ------------------------------------------------------------------
# pins.tcl
# Port placement by interface
# ------------------------------------------------------------------

set port_group [dict create \
    bin      [get_ports {bin_valid bin_data[*] bin_channel[*] bin_last bin_ready}] \
    mask     [get_ports {mask_valid mask_data[*] mask_channel[*] mask_last mask_ready}] \
    register [get_ports {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] \
    test     [get_ports {core_rst_n test_mode scan_en scan_in[*] scan_out[*]}]]

# Every port but the clock must belong to one group.
set grouped [list core_clk]
dict for {group ports} $port_group {
    foreach port $ports { lappend grouped [get_full_name $port] }
}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $grouped} {
        error "port [get_full_name $port] belongs to no interface"
    }
}

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# core_clk enters at the south-west corner, just east of history bank 0,
# where the trunk starts up the channel of engine 0.
place_pin -pin_name core_clk -layer $pin_layer_v \
    -location [list [expr {$clock_pin_x + $core_margin}] 0.0] \
    -pin_size {0.064 0.384} -force_to_die_boundary

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

dict for {group ports} $port_group {
    lassign [dict get $pin_side $group] edge from to
    set from [expr {$from + $core_margin}]
    set to   [expr {$to + $core_margin}]
    set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 4 -min_distance_in_tracks
