# ------------------------------------------------------------------
# place.tcl
# Global placement, scan, repair and legalization
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set open_db $build_dir/floorplan.odb
source [file join [file dirname [info script]] open.tcl]

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

source $project_root/flow/scan_swap.tcl

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# Placement is timing-driven at the frozen outline. Wire length alone
# spread the statistics update paths from the bank read data over the
# denser north band and read -231 ps after repair; timing-driven
# placement read +11.8 ps at the cost of about 3 minutes.
set_placement_padding -global -left $pad_left -right $pad_right
# Macros abut each other, so they carry no padding.
set_placement_padding -masters $macro_masters -left 0 -right 0
global_placement -routability_driven -timing_driven -density $place_density \
    -pad_left $pad_left -pad_right $pad_right

# The partial blockage over the classifier region has done its work in
# global placement, and the detailed placer need not see it.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source $project_root/flow/scan_stitch.tcl
write_db $build_dir/global.odb

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

estimate_parasitics -placement

# buffer_ports skips inputs under case analysis, so test_mode gets its
# buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net test_mode \
    -buffer_name test_mode_input -net_name test_mode_buffered

# buffer_ports also left the scan outputs, driven by their test-mode AND
# gates, without a buffer (run route-first). Every output port that
# logic drives directly gets one here.
set unbuffered [unbuffered_outputs]
buffer_outputs $unbuffered
puts "place: [llength $unbuffered] output ports buffered by hand"

# Output-port buffers are kept as they are: repair may otherwise remove
# one as a setup move and leave the port driven by logic. Input buffers
# stay free, since hold repair inserts its buffers behind them and fails
# on a port net whose only load it may not touch (RSZ-3009).
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
    }
}
# global_connect skips cells marked so (ODB-0383), so their supply pins
# are joined first.
global_connect
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] output-port buffers kept from repair"

repair_tie_fanout -separation 1 [lindex $tie_hi 0]/[lindex $tie_hi 1]
repair_tie_fanout -separation 1 [lindex $tie_lo 0]/[lindex $tie_lo 1]
with_test_mode_free { repair_design -max_utilization 90 }

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps -max_utilization 90 -repair_tns 100

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Padding spaces cells in global placement only. At the frozen outline
# the padded cells fill 70% of the free rows, and a padded legalization
# moved repaired cells up to 46 um and read -231 ps of slack.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $build_dir/reports/place_paths.txt
report_design_area

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

global_connect
source $project_root/flow/place_checks.tcl
if {[llength $place_failures]} {
    write_db $build_dir/placed_failed.odb
    exit 1
}
write_db $build_dir/placed.odb
