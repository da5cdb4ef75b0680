# -----------------------------------------------------------------------------
# setup.tcl : slice settings shared by every stage
# -----------------------------------------------------------------------------

set design_name hga_slice

# =============================================================================
# Routing
# =============================================================================

# M1 carries the rails and cell pins. M6 is the slice's top layer, so that the
# top can cross it on M7.
set signal_layers M2-M6
set clock_layers  M4-M6

# =============================================================================
# Keep-outs
# =============================================================================

# Rows stop 2.16 um short of an SRAM's sides, which leaves its M4 pins room
# for their vias, and two rows short of its ends.
set halo_x 2.16
set halo_y 0.54

# =============================================================================
# Placement
# =============================================================================

set place_density 0.65

# =============================================================================
# Spare cells
# =============================================================================

# A 5 x 5 grid of clusters of 18 cells, about 1% of the placed cells. No
# point of the core is more than 19 um from a grid point. A cluster goes to
# the nearest rows within 12 um that are at most 40% full (the core is 54%
# full on average), or else to the emptiest. 12 um clears the middle pair
# of SRAMs.
set spare_columns    5
set spare_rows       5
set spare_radius     12.0
set spare_fill_limit 0.40

# =============================================================================
# Scan
# =============================================================================

# Clock root port and the scan port numbers of its chains
set scan_chains      {clk {0 1 2 3}}
set sync_first_stage {}

source [file join [file dirname [info script]] .. common setup.tcl]
