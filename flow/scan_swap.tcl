# ------------------------------------------------------------------
# scan_swap.tcl
# Replace flip-flops by their scan twins
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_twin [$db findMaster $scan_master]

# The reset synchronizers stay plain flip-flops, because their first
# stage samples the raw reset pin.
set reset_sync_patterns {u_core_reset.* u_reg_reset.*}

# odb cannot swap masters whose pin lists differ, so each flop is
# rebuilt under its own name with the twin's master and its old nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && $master ne $flop_master} {
        error "flip-flop [$inst getName] is a $master, which has no scan twin"
    }
    if {$master ne $flop_master} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set is_sync 0
    foreach pattern $reset_sync_patterns {
        if {[string match $pattern $plain]} { set is_sync 1 }
    }
    if {$is_sync} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_twin $name]
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    incr swapped
}

if {[llength $kept] != 4} {
    error "expected the 4 flip-flops of the two reset synchronizers, kept [llength $kept]: $kept"
}
puts "scan: $swapped flip-flops swapped to $scan_master, [llength $kept] reset synchronizer flip-flops kept"
