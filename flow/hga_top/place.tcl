# -----------------------------------------------------------------------------
# place.tcl : top scan stitch and timing-driven global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl

load_design pdn
set block [ord::get_db_block]

# =============================================================================
# Scan chains
# =============================================================================

global_placement -skip_io -density $place_density
source $common_dir/scan_stitch.tcl

# Each slice's own chains leave on its scan_out pins, which drive the top's
# ports of the same numbers where the netlist does not join them already.
for {set index 0} {$index < 8} {incr index} {
    set slice [$block findInst u_slice_$index]
    for {set chain 0} {$chain < 4} {incr chain} {
        set net  [output_net [$slice findITerm "scan_out\[$chain\]"]]
        set port "scan_out\[[expr {4 * $index + $chain}]\]"
        if {[[$block findBTerm $port] getNet] ne $net} {
            hook_scan_output $net $port
        }
    }
}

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

# The top's own logic sits in the edge strips and the horizontal channel,
# which the slices bound. Clusters go to the west and east strips at a
# quarter and three quarters of the slices' height, to the north strip at a
# quarter, half and three quarters of the core's width, and to the middle
# of the horizontal channel. The south strip keeps its rows for the
# readout move.
set dbu  [$block getDefUnits]
set core [$block getCoreArea]
set die_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set slices_left   [$core xMax]
set slices_right  [$core xMin]
set slices_bottom [$core yMax]
set slices_top    [$core yMin]
set channel_low   [$core yMin]
set channel_high  [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set slices_left   [expr {min($slices_left, [$box xMin])}]
    set slices_right  [expr {max($slices_right, [$box xMax])}]
    set slices_bottom [expr {min($slices_bottom, [$box yMin])}]
    set slices_top    [expr {max($slices_top, [$box yMax])}]
    if {[$box yMax] <= $die_middle_y} {
        set channel_low [expr {max($channel_low, [$box yMax])}]
    } else {
        set channel_high [expr {min($channel_high, [$box yMin])}]
    }
}

set west_x    [expr {([$core xMin] + $slices_left) / 2.0 / $dbu}]
set east_x    [expr {($slices_right + [$core xMax]) / 2.0 / $dbu}]
set north_y   [expr {($slices_top + [$core yMax]) / 2.0 / $dbu}]
set channel_y [expr {($channel_low + $channel_high) / 2.0 / $dbu}]
set low_y     [expr {($slices_bottom + ($slices_top - $slices_bottom) / 4.0) / $dbu}]
set high_y    [expr {($slices_bottom + 3 * ($slices_top - $slices_bottom) / 4.0) / $dbu}]
set core_left [expr {[$core xMin] / double($dbu)}]
set width     [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

set spare_points [list \
    [list $west_x $low_y] [list $west_x $high_y] \
    [list $east_x $low_y] [list $east_x $high_y] \
    [list [expr {$core_left + $width / 4}] $north_y] \
    [list [expr {$core_left + $width / 2}] $north_y] \
    [list [expr {$core_left + 3 * $width / 4}] $north_y] \
    [list [expr {$core_left + $width / 2}] $channel_y]]

source $common_dir/spares.tcl
place_spare_clusters $block $spare_points $spare_radius $spare_fill_limit $reports_dir/spares.rpt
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
