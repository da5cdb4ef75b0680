# hga_top_fast: the top at the fast grade, 1.188 GHz, on the same die as the standard grade
kind = "block"
kit = "asap7"
cells = 24000                       # ceiling: twice the top's own planned 12,000 cells, slices excluded

[limits]
ir_drop_pct = 1.5                   # the top's share of the 3% per rail; each slice holds the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
workload = "test=workload"          # the bench's workload run, whole, at the fast grade's period
mode = "func"
corner = "TT"

[timing]
max_delay_ns = 0.84                 # bound on a crossing or asynchronous input: one fast-grade core clock period

# Clocks by mode: the first entry that matches binds
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8417                  # fast grade: 1.188 GHz (twice 594 MHz) at SS, 0.63 V, 100 C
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

# Port budgets in functional mode, against the mean clock arrival at the registers; the
# neighbours' budgets stay the standard grade's in picoseconds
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
min = 1.18                          # 1.188 Gpixel/s per slice with every pixel in one bin

[[goal]]
figure = "bench_max_pixel_latency_cycles"
max = 22                            # constant pixel-in to false-color-out latency, as the standard grade

# The same die as the standard grade: the outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 194566
max = 194567

# Power of the whole block at 1.188 GHz on the workload run: the standard grade's 194.0 mW with
# its logic share (98.0 mW beside the 64 SRAMs' 96.0 mW) scaled by the clock ratio 1.188 / 1.0625
[[goal]]
figure = "power_mw"
max = 205.5
