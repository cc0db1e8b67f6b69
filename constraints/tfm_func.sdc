# ------------------------------------------------------------------
# tfm_func.sdc
# Functional mode constraints
# ------------------------------------------------------------------

set tfm_mode           func
set core_clock_period  941

source [file join [file dirname [info script]] tfm_common.sdc]
