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

# The top's own logic lies along the edge strips and the horizontal channel,
# unevenly: the south strip carries the repeaters of the southern row's
# streams, and the east and west strips hold most of their cells near the
# corners. The clusters go where that logic is, by a farthest-point choice
# over the top's own cells: the first at the cell nearest their centroid,
# each next one at the cell farthest from every cluster so far. That keeps
# the largest distance from any of the top's cells to a cluster near its
# least for the number of clusters.
set logic_points {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    set box [$inst getBBox]
    lappend logic_points [list [$box xCenter] [$box yCenter]]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
}
set centre_x [expr {$sum_x / [llength $logic_points]}]
set centre_y [expr {$sum_y / [llength $logic_points]}]

set first {}
set first_distance {}
foreach point $logic_points {
    set distance [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
    if {$first eq {} || $distance < $first_distance} {
        set first $point
        set first_distance $distance
    }
}
set chosen [list $first]
set nearest [lmap point $logic_points {expr {hypot([lindex $point 0] - [lindex $first 0], [lindex $point 1] - [lindex $first 1])}}]
while {[llength $chosen] < $spare_clusters} {
    set far_index 0
    set far_distance -1
    set index 0
    foreach distance $nearest {
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_index $index
        }
        incr index
    }
    set next [lindex $logic_points $far_index]
    lappend chosen $next
    set nearest [lmap point $logic_points distance $nearest {
        expr {min($distance, hypot([lindex $point 0] - [lindex $next 0], [lindex $point 1] - [lindex $next 1]))}
    }]
}
set dbu [$block getDefUnits]
set spare_points [lmap point $chosen {list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]}]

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
