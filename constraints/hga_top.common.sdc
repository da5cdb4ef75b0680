# -----------------------------------------------------------------------------
# hga_top.common.sdc : top constraints shared by both modes
# -----------------------------------------------------------------------------

# Times in ps, capacitances in fF. The mode file sets ::sdc_mode and
# ::sdc_grade first.

# =============================================================================
# Clocks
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
create_clock -name reg_clk  -period 10000.0      [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk reg_clk}]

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

# =============================================================================
# Port load
# =============================================================================

set_load 5.0 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# Functional budgets are the specification's. In scan shift every port takes
# the scan ports' quarter of the 10 ns period.
if {$::sdc_mode eq "func"} {
    set pixel_delay       330
    set false_color_delay 376
    set north_delay       425
    set register_delay    4000
} else {
    set pixel_delay       2500
    set false_color_delay 2500
    set north_delay       2500
    set register_delay    2500
}

source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival core_clk]
set register_edge [at_mean_arrival reg_clk]

# =============================================================================
# core_clk ports
# =============================================================================

# Pixel input, west edge
set_input_delay  {*}$core_edge -max $pixel_delay [get_ports {pix_valid pix_data}]
set_input_delay  {*}$core_edge -min 0            [get_ports {pix_valid pix_data}]

# False color, east edge
set_output_delay {*}$core_edge -max $false_color_delay [get_ports {fc_valid fc_data}]
set_output_delay {*}$core_edge -min 0                  [get_ports {fc_valid fc_data}]

# Readout stream, north edge
set_input_delay  {*}$core_edge -max $north_delay [get_ports ro_ready]
set_input_delay  {*}$core_edge -min 0            [get_ports ro_ready]
set_output_delay {*}$core_edge -max $north_delay [get_ports {ro_valid ro_data ro_last ro_slice}]
set_output_delay {*}$core_edge -min 0            [get_ports {ro_valid ro_data ro_last ro_slice}]

# Metadata, north edge
set_output_delay {*}$core_edge -max $north_delay [get_ports {meta_valid meta_maxcll meta_maxfall}]
set_output_delay {*}$core_edge -min 0            [get_ports {meta_valid meta_maxcll meta_maxfall}]

# =============================================================================
# reg_clk ports
# =============================================================================

# Register port, north edge
set_input_delay  {*}$register_edge -max $register_delay [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay  {*}$register_edge -min 0               [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$register_edge -max $register_delay [get_ports {cfg_ack cfg_err cfg_rdata}]
set_output_delay {*}$register_edge -min 0               [get_ports {cfg_ack cfg_err cfg_rdata}]

# =============================================================================
# Crossings and asynchronous resets
# =============================================================================

# One core period of either grade
if {$::sdc_grade eq "fast"} {
    set crossing_bound 840
} else {
    set crossing_bound 940
}

# Level request and acknowledge cross through two-flop synchronizers, with
# address and data held stable while they cross, so each crossing needs only a
# bound of one core period and no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# Both resets are asynchronous at the pins and enter two-flop synchronizers,
# so they take the same bound and no hold check. The input delays of 0 only
# start their paths at the pins, which the timer needs before it applies the
# bound.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk  [get_ports reg_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# =============================================================================
# Scan
# =============================================================================

# Scan ports have no functional budget in the specification. In functional
# mode they take 200 ps, which leaves the wiring from the south edge to each
# slice room inside the slice's own boundary budget.
if {$::sdc_mode eq "func"} {
    set scan_delay 200
} else {
    set scan_delay 2500
}

# Chains 0 to 34 shift on clk and chain 35 on reg_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_edge     -max $scan_delay [get_ports $core_scan_in]
set_input_delay  {*}$core_edge     -min 0           [get_ports $core_scan_in]
set_output_delay {*}$core_edge     -max $scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_edge     -min 0           [get_ports $core_scan_out]
set_input_delay  {*}$register_edge -max $scan_delay [get_ports {scan_in[35]}]
set_input_delay  {*}$register_edge -min 0           [get_ports {scan_in[35]}]
set_output_delay {*}$register_edge -max $scan_delay [get_ports {scan_out[35]}]
set_output_delay {*}$register_edge -min 0           [get_ports {scan_out[35]}]

# The specification's scan budget covers scan_en as well, so shift gives it
# that budget although case analysis holds it
if {$::sdc_mode eq "shift"} {
    set_input_delay {*}$core_edge -max $scan_delay [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0           [get_ports scan_en]
}
