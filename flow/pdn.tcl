# ------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M9 supply pins
# ------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# M5 and M6 run over the macros as well, whose supplies are M4 stripes.
# M8 and M9 form the mesh, and the M9 straps are the block's pins. Each
# net has an M9 strap every 6 um, so every 16 um bump pad covers two or
# three. A 12 um pitch left 4.3% of drop on VSS (run route-first), and
# this pitch with the macro grid below gave 2.1% (run grid-estimate).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.4   -pitch 6.0  -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.4   -pitch 6.0  -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, which the default array breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays on wide straps break the stream-out wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# The row buffers and feature tables draw 3 to 6 mW each by their
# Liberty views, through thin M4 stripes, and the core's M5 straps cross
# them only every 5.4 um: the drop at the engine 0 row buffer was 6 to
# 12 mV above its neighbours (run route-first). Their own grid puts an
# M5 pair every 1.08 um over them.
define_pdn_grid -name small_macros -voltage_domains CORE -macro \
    -cells [list [dict get $macro_roles row_buffer] [dict get $macro_roles features]] \
    -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {0.0 0.0 0.0 0.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
