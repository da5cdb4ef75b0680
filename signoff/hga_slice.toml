# -----------------------------------------------------------------------------
# hga_slice.toml : sign-off configuration of one slice
# -----------------------------------------------------------------------------
include = "signoff/hga_slice.limits.toml"
design  = "designs/hga_slice.json"

[files]
synth = "build/hga_slice/synth.v"
def   = "build/hga_slice/final.def"
gds   = "build/hga_slice/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hga_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hga_slice.shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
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
