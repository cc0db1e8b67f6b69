# ------------------------------------------------------------------
# four_state.tcl
# Yosys elaboration of the RTL for Icarus
# ------------------------------------------------------------------

# Icarus cannot read the RTL's SystemVerilog directly, so Yosys writes the
# elaborated design as plain Verilog with the macros and the clock-gate
# cell left as instances of their behavioral models.

yosys -import
package require json

set project_root [file normalize [file join [file dirname [info script]] ..]]
set out_dir      [file normalize $::env(FOUR_STATE_DIR)]
set design       [json::json2dict [read [open $project_root/design.json]]]

set sources {}
foreach name [dict get $design files] {
    lappend sources $project_root/$name
}
set models [glob $project_root/macros/*.sv]
lappend models $project_root/tb/models/ICGx2_ASAP7_75t_L.v

set blackboxes {}
foreach model $models {
    lappend blackboxes --blackboxed-module [file rootname [file tail $model]]
}

yosys read_slang --top tfm --ignore-assertions {*}$sources {*}$models {*}$blackboxes
hierarchy -top tfm
yosys proc
flatten
bwmuxmap
opt_clean
write_verilog -noattr $out_dir/tfm_elaborated.v
