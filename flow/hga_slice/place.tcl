# -----------------------------------------------------------------------------
# place.tcl : slice scan stitch and timing-driven global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl

load_design pdn
set block [ord::get_db_block]

# =============================================================================
# Scan chains
# =============================================================================

# A first placement by wire length alone gives the flop locations that the
# chains are ordered by.
global_placement -skip_io -density $place_density
source $common_dir/scan_stitch.tcl

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Long wires get their repeaters and the worst paths their sizes before the
# setup report, so that it prices buffered nets rather than bare wire. Each
# repair is legalized at once, because repair drops its buffers where the
# wire runs, over macros too. Pins keep their logic, which leaves the
# netlist close to synthesis.
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap
detailed_placement

# =============================================================================
# Spare cells
# =============================================================================

# Clusters on a grid over the core, each in sparse rows near its point, so
# that no logic is far from one. They go in once the logic has
# its places, and the legalizer then makes room for them.
source $common_dir/spares.tcl
place_spare_clusters $block [spare_grid $block $spare_columns $spare_rows] $spare_radius \
    $spare_fill_limit $reports_dir/spares.rpt
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
check_supplies $block
check_constrained
report_setup placed

# =============================================================================
# Congestion estimate
# =============================================================================

global_route -allow_congestion -verbose

# The netlist for the equivalence check leaves out the taps, which have no
# logic
write_verilog -remove_cells $tap_master $results_dir/placed.v
write_stage placed
report_settings placed
