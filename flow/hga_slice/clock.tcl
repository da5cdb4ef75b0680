# -----------------------------------------------------------------------------
# clock.tcl : slice clock tree from the south pin
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl
source $common_dir/backend_reports.tcl

# scan_en stays free, so that repair sees the paths of both modes in one
# session
set ::sdc_scan_en_free 1

load_design placed
set block [ord::get_db_block]

# =============================================================================
# Scan enable
# =============================================================================

# Placement buffers scan_en like any other net. A port that still drives
# hundreds of SE pins directly would miss the shift clock, so stop here.
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$scan_enable_loads > 32} {
    error "scan_en drives $scan_enable_loads pins without a buffer tree"
}

# =============================================================================
# Port buffers
# =============================================================================

# Placement left some ports on logic gates and inverters. A buffer of its
# own at every port gives the top the same load and drive whatever lies
# behind it. The clock port gets the root buffer of the tree. Outputs drive
# the top's wires to the far strips, which a BUFx2 took 48 ps into at SS, so
# they get a BUFx6f.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L
detailed_placement

# =============================================================================
# Tree
# =============================================================================

# The platform prices clock wires at 51 ohm/um, nearly three times M5, on
# which the trunks are routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# One tree from the south pin through the root gate and the three bank
# gates. The SRAM clock pins are sinks of their bank's register tree, each
# on a leaf of its own, so that they arrive with the flops around them.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Where the tree is dense the legalizer set up to seven of its buffers side
# by side in one row, which put their current on one rail between two
# straps. Each tree buffer keeps 18 sites (0.97 um) clear on both sides, so
# that its neighbours go to other rows and strap spans.
set_placement_padding -instances [get_cells clkbuf_*] -left 18 -right 18
detailed_placement

# =============================================================================
# Timing repair on the built tree
# =============================================================================

# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
}
estimate_parasitics -placement
report_clock_tree clocked.before_repair

# Hold is repaired at every loaded corner with a margin for the few
# picoseconds that flat timing across the hierarchy loses against the slice
# alone
set hold_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
check_supplies $block
report_setup clocked
report_hold_paths clocked
report_clock_tree clocked

write_stage clocked
