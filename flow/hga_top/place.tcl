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
# unevenly: the north strip holds half of it, the south strip carries the
# repeaters of the southern row's streams, and the east and west strips hold
# most of their cells near the corners. The clusters go where that logic is.
# The first stands at the cell nearest the centroid of the top's own cells.
# Each next one must cover the cell farthest from every cluster so far: every
# fourth cell within the set distance of it is tried, and the one that
# brings the most uncovered cells within that distance is taken. That needs
# about a tenth fewer clusters than a cluster at the farthest cell itself.
# Distances run along x and y, as a fix's wires do.
set logic_xs {}
set logic_ys {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    set box [$inst getBBox]
    lappend logic_xs [$box xCenter]
    lappend logic_ys [$box yCenter]
}
set centre_x [expr {[tcl::mathop::+ {*}$logic_xs] / [llength $logic_xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$logic_ys] / [llength $logic_ys]}]

set first {}
set first_distance {}
foreach x $logic_xs y $logic_ys {
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$first eq {} || $distance < $first_distance} {
        set first [list $x $y]
        set first_distance $distance
    }
}

# The port buffers that later stages put beside the top's pins are top
# logic too, so each signal pin counts as a cell to cover. Without them the
# routed top of release run R14 held 53 port buffers of the west strip up to
# 60.2 um from a cluster, beyond the reach of 57 um.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend logic_xs [$box xCenter]
        lappend logic_ys [$box yCenter]
    }
}

set dbu [$block getDefUnits]
set point_distance [expr {$spare_point_distance * $dbu}]
set chosen [list $first]
set nearest [lmap x $logic_xs y $logic_ys {
    expr {abs($x - [lindex $first 0]) + abs($y - [lindex $first 1])}
}]
while 1 {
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
    if {$far_distance <= $point_distance} {
        break
    }
    if {[llength $chosen] >= $spare_cluster_limit} {
        error "[llength $chosen] spare clusters leave a top cell\
            [format %.1f [expr {$far_distance / double($dbu)}]] um from the nearest, over $spare_point_distance um"
    }

    # Candidates within reach of the farthest cell, and the uncovered cells
    # that one of them could reach
    set far_x [lindex $logic_xs $far_index]
    set far_y [lindex $logic_ys $far_index]
    set candidates [list [list $far_x $far_y]]
    set open_xs {}
    set open_ys {}
    set count 0
    foreach x $logic_xs y $logic_ys distance $nearest {
        set from_far [expr {abs($x - $far_x) + abs($y - $far_y)}]
        if {$from_far <= $point_distance && [incr count] % 4 == 0} {
            lappend candidates [list $x $y]
        }
        if {$distance > $point_distance && $from_far <= 2 * $point_distance} {
            lappend open_xs $x
            lappend open_ys $y
        }
    }
    set best_gain -1
    foreach candidate $candidates {
        lassign $candidate candidate_x candidate_y
        set gain 0
        foreach x $open_xs y $open_ys {
            if {abs($x - $candidate_x) + abs($y - $candidate_y) <= $point_distance} {
                incr gain
            }
        }
        if {$gain > $best_gain} {
            set best_gain $gain
            set next $candidate
        }
    }
    lappend chosen $next
    lassign $next next_x next_y
    set nearest [lmap x $logic_xs y $logic_ys distance $nearest {
        expr {min($distance, abs($x - $next_x) + abs($y - $next_y))}
    }]
}
puts "spare clusters: [llength $chosen], every top cell within\
    [format %.1f [expr {$far_distance / double($dbu)}]] um of a point"
set spare_points [lmap point $chosen {list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]}]

source $common_dir/spares.tcl
place_spare_clusters $block $spare_points $spare_radius $spare_fill_limit $reports_dir/spares.rpt

# The west and east strips are regions of the edge registers' groups, and
# the legalizer keeps every other cell out of a region. A cluster placed in
# one joins its group, or the legalizer pushes it 40 um or more along the
# strip to the nearest free rows.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
}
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
