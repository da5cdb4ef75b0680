# -----------------------------------------------------------------------------
# flat_design.tcl : both levels linked flat for one corner and mode
# -----------------------------------------------------------------------------

set corner $::env(CORNER)
set mode   $::env(MODE)

# =============================================================================
# Libraries and netlists
# =============================================================================

foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# The slice netlist defines the module that the top instantiates eight times
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hga_top

# =============================================================================
# Constraints
# =============================================================================

# Routed levels have their clock trees, so the clocks are propagated. Placed
# levels have none and are timed with ideal clocks.
set parasitics [expr {$::env(TOP_SPEF) ne "" && $::env(SLICE_SPEF) ne ""}]
if {!$parasitics && ($::env(TOP_SPEF) ne "" || $::env(SLICE_SPEF) ne "")} {
    error "parasitics of one level alone: top '$::env(TOP_SPEF)', slice '$::env(SLICE_SPEF)'"
}
set ::clock_tree_built $parasitics
set ::sdc_mode $mode
set sdc_dir constraints
if {[info exists ::env(TOP_SDC_DIR)] && $::env(TOP_SDC_DIR) ne ""} {
    set sdc_dir $::env(TOP_SDC_DIR)
}
# The fast grade has constraints of its own in both modes: its period in
# func, and its crossing bound in shift as well
set sdc_file $sdc_dir/hga_top.$mode.sdc
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "fast"} {
    set sdc_file $sdc_dir/hga_top_fast.$mode.sdc
}

# Parasitics are read on both sides of the constraints, as sign-off reads
# them. The port budgets' reference register is chosen by its clock arrival
# when the constraints are read, and without wires the choice fell 42 ps
# from sign-off's at the top.
proc read_parasitics {corner} {
    read_spef [string map [list @CORNER@ $corner] $::env(TOP_SPEF)]
    for {set index 0} {$index < 8} {incr index} {
        read_spef -path u_slice_$index [string map [list @CORNER@ $corner] $::env(SLICE_SPEF)]
    }
}

if {$parasitics} {
    read_parasitics $corner
}
read_sdc $sdc_file

# The SRAMs sit inside the slices, whose own constraints give their typical
# view its 10% derate. The top's constraints have no SRAM, so the derate is
# applied here as well.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# A bad case for the checks' own tests adds its constraints here
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}

# =============================================================================
# Parasitics
# =============================================================================

# Read after the constraints, since a load set later is timed wrongly until
# the parasitics are read again
if {$parasitics} {
    read_parasitics $corner
    set wires "extracted parasitics"
} else {
    set wires "no wire parasitics"
}
