# hga_top: eight slices, register port, configuration broadcast, readout arbiter
kind = "block"
kit = "asap7"
cells = 24000                       # ceiling: twice the top's own planned 12,000 cells, slices excluded

[limits]
ir_drop_pct = 1.5                   # the top's share of the 3% per rail; each slice holds the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
workload = "test=workload"          # the bench's workload run, whole
mode = "func"
corner = "TT"

[timing]
max_delay_ns = 0.94                 # bound on a crossing or asynchronous input: one core clock period

# Clocks by mode: the first entry that matches binds
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412                  # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0                    # register port, 100 MHz, asynchronous to core_clk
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
name = "reg_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

# Port budgets in functional mode, against the mean clock arrival at the registers
[[timing.port]]
name = "pix_*"                      # pixel inputs, west edge
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "fc_*"                       # false-color outputs, east edge
modes = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "ro_*"                       # readout stream, north edge; ro_ready takes the same budget
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "meta_*"                     # per-slice metadata, north edge
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cfg_*"                      # register port on reg_clk, north edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in shift: a quarter of the 10 ns shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_flat_field_gpix_per_s"
min = 1.06                          # 1.06 Gpixel/s per slice with every pixel in one bin

[[goal]]
figure = "bench_max_pixel_latency_cycles"
max = 22                            # constant pixel-in to false-color-out latency

# Outline fixed at RTL freeze: 625.536 x 311.040 um die, two rows of four slices, channels of 10.39 and 8.64 um
[[goal]]
figure = "die_area_um2"
min = 194566
max = 194567

# Power of the whole block, eight slices and the top, on the workload run: at most 85% of release 1.1's 228.2 mW
[[goal]]
figure = "power_mw"
max = 194.0
