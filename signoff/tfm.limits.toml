# ------------------------------------------------------------------
# tfm.limits.toml
# Sign-off limits of the interference mapper
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 92000                  # ceiling, twice the 46,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.941           # crossings and asynchronous inputs

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "reg_clk"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name      = "bin_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "mask_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------
# Macro power for static drop
# ------------------------------------------------------------------

[power.macro_mw]
fakeram_256x128   = 1.5
fakeram_256x64    = 1.0
fakeram7_64x28    = 0.4
fakeregfile_64x64 = 0.4

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "refresh_cycles_per_symbol"
value  = "bench_refresh_cycles / bench_refresh_symbols"
max    = 22246

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 50% standard-cell utilization of the closed base revision, about 1.6:1
# (6,879 um2 of cells beside 17,497 um2 of macros)
[[goal]]
figure = "die_area_um2"
min    = 32550
max    = 33150

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.55
max    = 1.65
