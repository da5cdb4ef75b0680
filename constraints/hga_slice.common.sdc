# -----------------------------------------------------------------------------
# hga_slice.common.sdc : slice constraints shared by both modes
# -----------------------------------------------------------------------------

# Times in ps, capacitances in fF. The mode file sets ::sdc_mode and
# ::sdc_grade first.

# =============================================================================
# Clock
# =============================================================================

# Standard grade 1.0625 GHz, fast grade 1.188 GHz
if {![info exists ::sdc_grade]} {
    set ::sdc_grade standard
}

if {$::sdc_mode ne "func"} {
    set core_period 10000.0
} elseif {$::sdc_grade eq "fast"} {
    set core_period 841.7
} else {
    set core_period 941.2
}

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# scan_en is the test enable of every clock gate and scan flop: held at 0 for
# functional timing and at 1 for scan shift. Placement may set
# ::sdc_scan_en_free to leave it free, so that one session repairs the paths
# of both modes.
if {![info exists ::sdc_scan_en_free] || !$::sdc_scan_en_free} {
    set_case_analysis [expr {$::sdc_mode eq "func" ? 0 : 1}] [get_ports scan_en]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it takes a 10% derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Port load
# =============================================================================

set_load 5.0 [all_outputs]

# =============================================================================
# Boundary budgets
# =============================================================================

# The top balances its own registers to the slice registers (about 210 ps to
# the slice pin and 290 ps inside), so both ends of a boundary path take the
# same edge and share the period less 28 ps. The slice keeps 313 ps for a
# port buffer, a short wire and the flop at either grade, since its inputs
# are registered on entry and its outputs come from flops. The top's side
# crosses up to about 450 um of channel and M7 from the edge strips and the
# north units, and takes the rest: 600 ps of 941.2, 500 ps of 841.7.
if {$::sdc_grade eq "fast"} {
    set boundary_delay 500
} else {
    set boundary_delay 600
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Every input but scan comes from a top register, whose clock to output at FF
# is at least 26 ps, so the slice checks hold from 25 ps after the mean and
# leaves its inputs without hold buffers that would sit in its view's setup
# arcs. The top's own hold check through the view, and flat hold timing of
# both levels, judge the whole path.
set boundary_hold 25

# Pixels and false color
set_input_delay  {*}$core_edge -max $boundary_delay [get_ports {pix_valid pix_data}]
set_input_delay  {*}$core_edge -min $boundary_hold   [get_ports {pix_valid pix_data}]
set_output_delay {*}$core_edge -max $boundary_delay [get_ports {fc_valid fc_data}]
set_output_delay {*}$core_edge -min 0               [get_ports {fc_valid fc_data}]

# Record stream and metadata
set_input_delay  {*}$core_edge -max $boundary_delay [get_ports ro_ready]
set_input_delay  {*}$core_edge -min $boundary_hold   [get_ports ro_ready]
set_output_delay {*}$core_edge -max $boundary_delay [get_ports {ro_valid ro_data ro_last meta_valid meta_maxcll meta_maxfall}]
set_output_delay {*}$core_edge -min 0               [get_ports {ro_valid ro_data ro_last meta_valid meta_maxcll meta_maxfall}]

# Configuration broadcast and read return
set_input_delay  {*}$core_edge -max $boundary_delay [get_ports {cfg_valid cfg_sel cfg_we cfg_addr cfg_wdata}]
set_input_delay  {*}$core_edge -min $boundary_hold   [get_ports {cfg_valid cfg_sel cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$core_edge -max $boundary_delay [get_ports {cfg_rdata cfg_rerr}]
set_output_delay {*}$core_edge -min 0               [get_ports {cfg_rdata cfg_rerr}]

# Reset, enable and slice number
set_input_delay  {*}$core_edge -max $boundary_delay [get_ports {rst_n slice_en slice_id}]
set_input_delay  {*}$core_edge -min $boundary_hold   [get_ports {rst_n slice_en slice_id}]

# =============================================================================
# Scan
# =============================================================================

# Scan ports take the boundary budget in functional mode. In shift they take
# the top's 2500 ps at its own scan pins plus up to 500 ps of its wiring.
if {$::sdc_mode eq "func"} {
    set scan_delay $boundary_delay
} else {
    set scan_delay 3000
}

set_input_delay  {*}$core_edge -max $scan_delay [get_ports scan_in]
set_input_delay  {*}$core_edge -min 0           [get_ports scan_in]
set_output_delay {*}$core_edge -max $scan_delay [get_ports scan_out]
set_output_delay {*}$core_edge -min 0           [get_ports scan_out]
