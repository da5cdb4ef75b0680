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

# Clusters of five cells in four mixes that take turns, so that any four
# consecutive clusters hold the slice's mix of logic cells. Clusters are added
# until every top logic cell lies within 52 um of a cluster point, counted
# along x and y as a wire runs. That leaves 5 um of the 57 um reach of the
# fast grade for the move to a free window and the spread of the cluster.
# The limit of 40 clusters (200 cells, 1.5% of the top) stops a placement
# that would need more. A cluster goes to the nearest rows within 8 um of
# its point that are at most 40% full, or else to the emptiest.
set spare_point_distance 52.0
set spare_cluster_limit  40
set spare_mixes {
    {INVx1 1 NAND2x1 1 NOR2x1 1 AOI21x1 1}
    {INVx1 1 NAND2x1 1 NOR2x1 1 OAI21x1 1}
    {INVx1 1 NAND2x1 1 NOR2x1 1 XOR2x1 1}
    {AO22x1 1 BUFx2 1 DFFHQNx1 1 TIEHIx1 1}
}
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
