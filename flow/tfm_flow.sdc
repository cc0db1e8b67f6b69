# ------------------------------------------------------------------
# tfm_flow.sdc
# Functional constraints as the flow repairs them
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. constraints tfm_func.sdc]

# Scan enable is left free in the flow, so that the shift paths into the
# scan inputs get hold repair. Shift setup is timed at 10 ns by the
# shift mode, so its setup paths at the functional period are dropped.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
