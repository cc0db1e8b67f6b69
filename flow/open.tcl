# ------------------------------------------------------------------
# open.tcl
# Corners, libraries and design for a stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_layout.tcl]
set_thread_count $thread_count
file mkdir $build_dir/reports $build_dir/logs

suppress_message STA 1212
suppress_message STA 1140

# Corners
if {![info exists flow_corners]} {
    set flow_corners {slow fast}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib [concat [stdcell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Design
if {[info exists open_db]} {
    read_db $open_db
} else {
    read_lef $tech_lef
    foreach lef [concat $stdcell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $build_dir/synth.v
    link_design tfm
}

# Parasitic estimates
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The platform estimates clock wires at 51 ohm/um. Every clock net is
# estimated here on M5, at about 19 ohm/um. The router keeps trunk and
# branch nets on M4 to M7, but takes most leaf wire on M2 and M3, at 36
# to 46 ohm/um (see route.tcl), so the estimate is fast for leaf nets.
set_wire_rc -clock -layer M5

set dont_use_lib_cells [get_lib_cells $dont_use_cells]
set_dont_use $dont_use_lib_cells

# Constraints
if {![info exists open_sdc]} {
    set open_sdc $flow_sdc
}
# Warnings of names that match nothing are kept for the placement checks.
utl::teeStringBegin
read_sdc $open_sdc
set sdc_unmatched [lsearch -all -inline -regexp [split [utl::teeStringEnd] "\n"] {not found}]

# The functional constraints hold test_mode at 0, and repair_design then
# leaves the nets behind it alone, whose slew sign-off still checks: a
# 312 um test-mode net read 433 ps against 320 ps in run route-second.
# Electrical repair and its count run with test_mode free.
proc with_test_mode_free {script} {
    unset_case_analysis [get_ports test_mode]
    set result [uplevel 1 $script]
    set_case_analysis 0 [get_ports test_mode]
    return $result
}

# Output ports driven straight by logic, as the scan outputs are by
# their test-mode gates
proc unbuffered_outputs {} {
    set unbuffered {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend unbuffered [$bterm getName]
            }
        }
    }
    return $unbuffered
}

# One buffer for each named output port, named after the port
proc buffer_outputs {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set base [string map {[ _ ] {}} $name]
        set port_net [[[$block findBTerm $name] getNet] getName]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $port_net] \
            -buffer_name ${base}_output -net_name ${base}_driven
    }
}

# A buffer stage taken out of a clock tree, its loads joined to its
# input net
proc remove_stage {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
