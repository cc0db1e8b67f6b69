# ------------------------------------------------------------------
# check_floorplan_selftest.tcl
# Placed copy with one history bank turned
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
file mkdir $build_dir/selftest
write_db $build_dir/selftest/flipped.odb
