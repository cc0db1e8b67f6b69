# ------------------------------------------------------------------
# check_floorplan_selftest.tcl
# Placed copy with a bank turned and a pin moved
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $build_dir/placed.odb
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        incr turned
        break
    }
}
if {!$turned} { error "no mirrored history bank to turn" }

# scan_en moves onto the span of history bank 1's pin-edge keep-out
set block [ord::get_db_block]
set bank [$block findInst {g_engine\[0\].u_engine.g_bank\[1\].u_history.u_macro}]
set bterm [$block findBTerm scan_en]
if {$bank eq "NULL" || $bterm eq "NULL"} { error "no history bank 1 or no port scan_en" }
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set halo_x [expr {[[$bank getBBox] xMin] - [$layer getPitch]}]
set half [expr {([$box xMax] - [$box xMin]) / 2}]
set corners [list [expr {$halo_x - $half}] [$box yMin] [expr {$halo_x + $half}] [$box yMax]]
odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer {*}$corners
$moved setPlacementStatus FIRM
file mkdir $build_dir/selftest
write_db $build_dir/selftest/flipped.odb
