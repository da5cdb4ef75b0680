# -----------------------------------------------------------------------------
# hga_slice_a1.toml : sign-off configuration of revision A1's slice
# -----------------------------------------------------------------------------
include = "signoff/hga_slice.limits.toml"
design  = "designs/hga_slice_a1.json"

[files]
synth = "build/hga_slice_a1/synth.v"
def   = "build/hga_slice_a1/final.def"
gds   = "build/hga_slice_a1/final.gds"

# A metal-only fix on the routed and filled slice of the base: the cells
# and fill, the pins and the tree stay where they were, and only wires and
# vias change
[frozen]
start  = "build/hga_slice/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision A1 gates the overlay select with spare cells that were placed in the base, so only metal changes"

# The directed run of the overlay fix, beside the design's twelve runs
[[extra_bench]]
top      = "hga_tb"
files    = [
    "build/hga_slice_a1/src/rtl/hga_sync_2ff.sv",
    "build/hga_slice_a1/src/rtl/hga_reset_sync.sv",
    "build/hga_slice_a1/src/rtl/hga_reg_frontend.sv",
    "build/hga_slice_a1/src/rtl/hga_reg_responder.sv",
    "build/hga_slice_a1/src/rtl/hga_cfg_broadcast.sv",
    "build/hga_slice_a1/src/rtl/hga_readout_arbiter.sv",
    "build/hga_slice_a1/src/rtl/hga_metadata.sv",
    "build/hga_slice_a1/src/rtl/hga_pixel_io.sv",
    "build/hga_slice_a1/src/rtl/hga_top.sv",
    "build/hga_slice_a1/src/tb/hga_tb_pkg.sv",
    "build/hga_slice_a1/src/tb/hga_scoreboard.sv",
    "build/hga_slice_a1/src/tb/hga_tb.sv"
]
plusargs = ["+test=a1_overlay"]

[[mode]]
name = "func"
sdc  = ["constraints/hga_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hga_slice.shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/hga_slice_a1/src/rtl/models/fakeregfile_128x64.sv"]
lib   = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }

# Boundary budgets of the hardened slice, as its constraints derive them: the
# top's registers drive every input and capture every output over 600 ps of
# the cycle and hold inputs for 25 ps, and scan shifts through the top's
# wiring in 3 ns
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
input_ns  = [0.025, 0.6]
output_ns = [0.0, 0.6]

# Scan is swapped in after the floorplan and stitched after placement, so
# the RTL has its scan ports tied off
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after placement"

# MaxCLL is display light (24 bits in units of 2^-10 cd/m2) shifted right by
# 10, so it never exceeds 16,383 cd/m2 and the top two bits of its 16-bit
# field stay low
[[allow]]
what   = "constant_output"
names  = ["meta_maxcll[14]", "meta_maxcll[15]"]
reason = "MaxCLL never exceeds 16,383 cd/m2, so bits 14 and 15 of the 16-bit field are always 0"
