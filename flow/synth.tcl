# ------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of tfm to ASAP7 cells
# ------------------------------------------------------------------

yosys -import
package require json
source [file join [file dirname [info script]] settings.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Synthesis maps to LVT alone. Timing repair later swaps cells on
# critical paths to SLVT, and its buffers, hold buffers most of all, come
# in RVT.
set map_libs [stdcell_libs $synth_corner L]
foreach lib $map_libs {
    read_liberty -lib $lib
}
foreach lib $macro_libs {
    read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

set design [json::json2dict [read [open $design_json]]]
set top [dict get $design top]
set sources {}
foreach name [dict get $design files] {
    lappend sources [file join $project_root $name]
}
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
if {[dict exists $design inc]} {
    foreach dir [dict get $design inc] {
        lappend slang_args -I [file join $project_root $dir]
    }
}
yosys read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# Flattening keeps each instance path in the cell names of registers and
# macros, which is what the floorplan and scan scripts query.
synth -flatten -top $top -run :fine
synth -top $top -run fine: -noabc

chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------

# Registers take the names of their outputs before mapping, so that the
# netlist and the RTL can be compared register by register.
dfflegalize -cell \$_DFF_P_ x
yosys rename -wire t:\$_DFF_P_
dfflibmap -liberty [lindex [stdcell_libs $synth_corner L] end] {*}$dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set abc_lib_args {}
foreach lib $map_libs {
    lappend abc_lib_args -liberty $lib
}
abc -script $abc_script -D $synth_period_ps \
    -constr $constraint_file {*}$abc_lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check
check -assert -mapped

set stat_args {}
foreach lib [concat $map_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

# Logic cells are counted as sign-off counts them, without buffers and
# ties. Areas come from the Liberty, since the table rounds large sums.
set unit_area [dict create]
foreach lib [concat $map_libs $macro_libs] {
    set handle [open "|gzip -dcf $lib"]
    set text [read $handle]
    close $handle
    foreach {whole cell area} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^\}]*?area\s*:\s*([0-9.]+)} $text] {
        dict set unit_area $cell $area
    }
}
set counts [dict create all 0 buffers 0 macros 0 flops 0]
set areas  [dict create cells 0.0 macros 0.0]
set handle [open $report_dir/synth_stat.txt]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s+([0-9]+)\s+\S+\s+(\S+)$} $line -> count cell]} continue
    if {![dict exists $unit_area $cell]} continue
    set area [expr {$count * [dict get $unit_area $cell]}]
    dict incr counts all $count
    if {[regexp {^(BUF|TIE)} $cell]} { dict incr counts buffers $count }
    if {[regexp {^DFF} $cell]} { dict incr counts flops $count }
    if {[lsearch -exact $macro_masters $cell] >= 0} {
        dict incr counts macros $count
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
}
close $handle
set logic_cells [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts macros]}]
set summary [format "synth: %d cells, %d logic cells, %d flip-flops, %d macros, standard-cell area %.0f um2, macro area %.0f um2" \
    [dict get $counts all] $logic_cells [dict get $counts flops] [dict get $counts macros] \
    [dict get $areas cells] [dict get $areas macros]]
puts $summary
set handle [open $report_dir/synth_summary.txt w]
puts $handle $summary
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
