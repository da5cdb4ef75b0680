# -----------------------------------------------------------------------------
# hga_top_a1_fast.toml : revision A1's top at the fast grade
# -----------------------------------------------------------------------------
include = "signoff/hga_top_fast.limits.toml"
design  = "designs/hga_top_a1_fast.json"

[files]
synth = "build/hga_top/synth.v"
def   = "build/hga_top/final.def"
gds   = "build/hga_top_a1/final.gds"

# Revision A1 changes the slice's metal alone, so its top is the base top's
# layout itself, named here as the base's DEF. There is no frozen table: the
# layout is plainly the same file, and only the GDS, with A1's slice cells,
# and the slice's views differ from the base top's.

# The directed run of the overlay fix, beside the design's twelve runs
[[extra_bench]]
top      = "hga_tb"
files    = [
    "build/hga_slice_a1/src/tb/hga_tb_pkg.sv",
    "build/hga_slice_a1/src/tb/hga_scoreboard.sv",
    "build/hga_slice_a1/src/tb/hga_tb.sv"
]
plusargs = ["+test=a1_overlay"]

[[mode]]
name = "func"
sdc  = ["constraints/hga_top_fast.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hga_top_fast.shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/hga_slice_a1/src/rtl/models/fakeregfile_128x64.sv"]
lib   = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }

# The slice counts at its own run of the same grade and revision
[[macro]]
name   = "hga_slice"
lef    = "build/hga_slice_a1/views/hga_slice.lef"
gds    = "build/hga_slice_a1/final.gds"
lib    = { slow = "build/hga_slice_a1/views/hga_slice_ss.lib", typical = "build/hga_slice_a1/views/hga_slice_tt.lib", fast = "build/hga_slice_a1/views/hga_slice_ff.lib" }
report = "build/signoff/hga_slice_a1_fast/report.json"

# Budgets that the specification leaves to the block: scan ports in
# functional mode, and every functional port while scan shifts
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan is swapped in after the floorplan and stitched after placement, so
# the RTL has its scan ports tied off
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after placement"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_core_sync.meta"]
modes  = ["func"]
reason = "the core reset pin is sampled by its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reset_sync.u_reg_sync.meta"]
modes  = ["func"]
reason = "the register-port reset pin is sampled by its own two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_frontend.req_level", "u_reg_responder.ack_level"]
reason = "four-phase handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_frontend.hold_we", "u_reg_frontend.hold_addr", "u_reg_frontend.hold_wdata"]
reason = "held stable while req_level is high; the core loads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_responder.result_err", "u_reg_responder.result_rdata"]
reason = "held stable while ack_level is high; the front end loads them only after its synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from   = ["u_slice_*.meta_maxcll[14]", "u_slice_*.meta_maxcll[15]"]
reason = "tied low inside each slice, because MaxCLL never exceeds 16,383 cd/m2"
