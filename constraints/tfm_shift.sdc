# ------------------------------------------------------------------
# tfm_shift.sdc
# Scan shift mode constraints
# ------------------------------------------------------------------

set tfm_mode           shift
set core_clock_period  10000

source [file join [file dirname [info script]] tfm_common.sdc]

