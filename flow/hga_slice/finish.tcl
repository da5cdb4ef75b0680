# -----------------------------------------------------------------------------
# finish.tcl : slice fill, final database, parasitics and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl
source $common_dir/backend_reports.tcl

set ::clock_tree_built 1

load_design routed
set block [ord::get_db_block]

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only: the decap cells carry M1 that can break spacing to
# wires that the router has already drawn. The placer fills each gap with
# the threshold voltage of its neighbours, so every flavour is offered.
set filler_masters {}
foreach flavour {R L SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_masters
check_placement
global_connect
check_supplies $block

# =============================================================================
# Final database and netlist
# =============================================================================

# Written ahead of extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells [concat $tap_master $filler_masters] $results_dir/final.v

# =============================================================================
# Parasitics
# =============================================================================

# The kit has one set of extraction rules, so every corner reads the same
# file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $results_dir/final.spef
}

# =============================================================================
# Reports by mode
# =============================================================================

report_setup final.func
report_hold_paths final.func
report_corner_slack final.func
report_clock_tree final

# The hand-off constraints are written here, after the tree, so that they
# stand alone: the source files read a helper of the sign-off command
write_sdc $results_dir/final.func.sdc

read_sdc $::env(SHIFT_SDC_FILE)
report_setup final.shift
report_hold_paths final.shift
report_corner_slack final.shift
write_sdc $results_dir/final.shift.sdc
