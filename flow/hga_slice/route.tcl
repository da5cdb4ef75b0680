# -----------------------------------------------------------------------------
# route.tcl : slice global and detailed routing on M2 to M6
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl
source $common_dir/backend_reports.tcl

# scan_en stays free as in the clock stage, so that repair sees the paths
# of both modes in one session
set ::sdc_scan_en_free 1
set ::clock_tree_built 1

load_design clocked
set block [ord::get_db_block]

# =============================================================================
# Global route
# =============================================================================

# No signal above M6, so that the top can cross the slice on M7. A route
# that ends with overflow stops the stage.
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_setup routed.global
report_hold_paths routed.global

# Repair on the global routes, then legalize and update the touched routes.
# Hold keeps the margin of the clock stage. Setup keeps 40 ps in hand: at the
# fast grade the worst path, most often from ro_ready into the readout,
# moved by up to 11 ps between layouts that differed only in a few supply
# straps, and 20 ps left it below the layout before them.
set hold_margin  10
set setup_margin 40
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_setup routed.repaired
report_hold_paths routed.repaired

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M6 \
    -output_drc           $reports_dir/routed.drc.rpt

# The router writes its report only for violations left at the end
if {[file size $reports_dir/routed.drc.rpt] > 0} {
    error "detailed routing left violations, listed in routed.drc.rpt"
}

# The kit's LEF has no antenna rules today, so this guards a change of kit
set antenna_faults [check_antennas -report_file $reports_dir/routed.antenna.rpt]
if {$antenna_faults} {
    error "$antenna_faults antenna faults after detailed routing"
}

global_connect
check_supplies $block
write_stage routed
