# -----------------------------------------------------------------------------
# setup.tcl : top settings shared by every stage
# -----------------------------------------------------------------------------

set design_name hga_top

# =============================================================================
# Routing
# =============================================================================

# M7 is the top's own layer over the slices, which block M1 to M6
set signal_layers M2-M7
set clock_layers  M4-M7

# =============================================================================
# Keep-outs
# =============================================================================

# Four rows (1.08 um) around each slice, for the vias to its edge pins
set halo_x 1.08
set halo_y 1.08

# =============================================================================
# Placement
# =============================================================================

set place_density 0.55

# =============================================================================
# Spare cells
# =============================================================================

# Eight clusters of 18 cells, about 1% of the top's own placed cells. A
# cluster goes to the nearest rows within 8 um of its point that are at
# most 40% full, or else to the emptiest.
set spare_radius     8.0
set spare_fill_limit 0.40

# =============================================================================
# Scan
# =============================================================================

# Clock root port and the scan port numbers of the top's own chains. The
# slices' chains pass through on scan ports 31 to 0.
set scan_chains      {clk {32 33 34} reg_clk {35}}
set sync_first_stage {sync[^.]*\.meta\$}

source [file join [file dirname [info script]] .. common setup.tcl]
