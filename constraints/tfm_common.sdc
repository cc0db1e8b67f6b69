# ------------------------------------------------------------------
# tfm_common.sdc
# Clocks, ports and exceptions shared by both modes
# ------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period $core_clock_period [get_ports core_clk]
create_clock -name reg_clk  -period 10000              [get_ports reg_clk]

set_clock_uncertainty -setup 28 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk reg_clk}]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM and register-file views exist at the typical corner only, so
# they carry twice the derate of the kit cells.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

if {$tfm_mode eq "func"} {
    # Test mode is tied low on the board in mission mode.
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable is tied low on the board in mission mode.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift bypasses the reset synchronizers through test mode.
    set_case_analysis 1 [get_ports test_mode]
    # Shift holds scan enable high, which opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # The core reset is held released while the chains shift.
    set_case_analysis 1 [get_ports core_rst_n]
    # The register reset is held released while the chains shift.
    set_case_analysis 1 [get_ports reg_rst_n]
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# Timing views of the block are written without drivers, which the
# integration adds again.
if {![info exists ::tfm_view_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 4 [all_outputs]
set_load 5 [get_ports {mask_valid mask_data[*] mask_channel[*] mask_last}]
set_load 2 [get_ports bin_ready]

# ------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Bin link
set bin_inputs [get_ports {bin_valid bin_data[*] bin_channel[*] bin_last}]
set_input_delay  {*}$core_outside -max 420 $bin_inputs
set_input_delay  {*}$core_outside -min 0   $bin_inputs
set_output_delay {*}$core_outside -max 420 [get_ports bin_ready]
set_output_delay {*}$core_outside -min 0   [get_ports bin_ready]

# Mask link
set mask_outputs [get_ports {mask_valid mask_data[*] mask_channel[*] mask_last}]
set_input_delay  {*}$core_outside -max 470 [get_ports mask_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports mask_ready]
set_output_delay {*}$core_outside -max 470 $mask_outputs
set_output_delay {*}$core_outside -min 0   $mask_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 4500 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4500 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# Test and scan
if {$tfm_mode eq "func"} {
    set test_input_delay  420
    set test_output_delay 470
} else {
    set test_input_delay  4500
    set test_output_delay 4500
}
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs  [get_ports [concat {test_mode scan_en} $core_scan_in]]
set test_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max $test_input_delay  $test_inputs
set_input_delay  {*}$core_outside -min 0                  $test_inputs
set_output_delay {*}$core_outside -max $test_output_delay $test_outputs
set_output_delay {*}$core_outside -min 0                  $test_outputs

# Chain 15 holds the reg_clk flops, so its ports count from reg_clk.
set_input_delay  {*}$reg_outside -max $test_input_delay  [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside -min 0                  [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $test_output_delay [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0                  [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

if {$tfm_mode eq "func"} {
    set reset_ports [get_ports {core_rst_n reg_rst_n}]
    # Each reset pin changes at any time and reaches only the first stage
    # of its own reset synchronizer, so its delay is bounded instead.
    set_max_delay 941 -ignore_clock_latency -from $reset_ports
    # A reset pin has no launching clock, so a hold check means nothing.
    set_false_path -hold -from $reset_ports
}

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# Requests and acknowledges cross through two-stage synchronizers, and the
# held address and data are sampled only after the synchronized request.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The synchronizers stand in for the hold check of this crossing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Read data and the acknowledge level are held stable in core_clk until the
# register shell has sampled the synchronized acknowledge.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The synchronizers stand in for the hold check of this crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
