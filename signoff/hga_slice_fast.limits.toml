# hga_slice_fast: the slice at the fast grade, 1.188 GHz, on the same die as the standard grade
kind = "block"
kit = "asap7"
cells = 54000                       # ceiling: twice the slice's planned 27,000 cells

[limits]
ir_drop_pct = 1.5                   # the slice's share of the 3% per rail; the top holds the other 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5   # each SRAM taken at 1.5 mW active
workload = "test=workload"          # the bench's workload run, whole, at the fast grade's period
mode = "func"
corner = "TT"

# Clocks by mode: the first entry that matches binds
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8417                  # fast grade: 1.188 GHz (twice 594 MHz) at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Drivers and loads: clock ports from the SoC clock tree, all other ports from a small buffer
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# One pixel per cycle at 1.188 GHz with every pixel in one bin
[[goal]]
figure = "bench_flat_field_gpix_per_s"
min = 1.18

# The same die as the standard grade: the outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 18312
max = 18313

# Power on the workload run at 1.188 GHz, each SRAM at 1.5 mW: the standard grade's goal of
# 23.9 mW with its logic share (11.9 mW) scaled by the clock ratio 1.188 / 1.0625
[[goal]]
figure = "power_mw"
max = 25.3
