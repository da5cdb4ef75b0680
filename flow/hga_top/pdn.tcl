# -----------------------------------------------------------------------------
# pdn.tcl : top taps and power grid
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl

load_design floorplan
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source $common_dir/tapcell.tcl

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The strips and channels carry the slice's own grid pattern up to M6. M7
# straps run over the whole die and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# Slice array
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend block_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set columns     [lsort -real -index 0 -unique $block_boxes]
set array_west  [lindex $columns 0 0]
set array_east  [lindex $columns end 1]
set core        [$block getCoreArea]
set core_west   [expr {[$core xMin] / double($dbu)}]
set die         [$block getDieArea]
set middle      [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# M5 pairs beside the outer slice halos. The rows of the west and east
# strips end at the halo, and without these their rails reach the nearest
# strap over 8 to 10 um of M1 and M2.
set m5_pair_half 0.096
set m5_inset     0.48
foreach centre [list [expr {$array_west - $halo_x - $m5_inset}] [expr {$array_east + $halo_x + $m5_inset}]] {
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 \
        -offset [expr {$centre - $m5_pair_half - $core_west}] -number_of_straps 1
}

# M7 straps in VSS and VDD pairs every 10.8 um, registered to each slice
# column so that one pair straddles the column's centre line. Sign-off loads
# a slice at the middle of each of its M6 pins, and a pattern symmetric
# about that line is the same for mirrored and unmirrored slices.
set m7_width   0.544
set m7_spacing 0.096
set m7_pitch   10.8
set pair_half  [expr {($m7_width + $m7_spacing) / 2}]
set pair_reach [expr {$pair_half + $m7_width / 2}]

set pairs {}
foreach column $columns {
    lassign $column west east
    set centre [expr {($west + $east) / 2}]
    set reach  [expr {int(floor(($centre - $west - $pair_reach) / $m7_pitch))}]
    for {set step [expr {-$reach}]} {$step <= $reach} {incr step} {
        lappend pairs [expr {$centre + $step * $m7_pitch}]
    }
}

# One pair in each channel between columns
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend pairs [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}

# The pattern carries on into the west and east strips
set west_centre [expr {([lindex $columns 0 0] + [lindex $columns 0 1]) / 2}]
set east_centre [expr {([lindex $columns end 0] + [lindex $columns end 1]) / 2}]
set step [expr {int(floor(($west_centre - $array_west - $pair_reach) / $m7_pitch)) + 1}]
while {$west_centre - $step * $m7_pitch - $pair_reach > $core_west} {
    lappend pairs [expr {$west_centre - $step * $m7_pitch}] [expr {$east_centre + $step * $m7_pitch}]
    incr step
}

# The band over the middle slices and the central channel stays free of
# supply wires for the readout stream's later route to the south edge,
# whose 134 wires take 8.6 um of M7 tracks. The late change places its pins
# across the whole gap between straps, and a pair flush with each edge of
# the band left it too few pin tracks.
set band 21.6
foreach centre [lsort -real $pairs] {
    if {abs($centre - $middle) < $band / 2 + $pair_reach} {
        continue
    }
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
        -offset [expr {$centre - $pair_half - $core_west}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts 80 nm apart both ways. The deck wants 45 nm between cuts, which
# pdngen's default arrays break, here and over the slices.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# =============================================================================
# Slice grids
# =============================================================================

# Each slice's M6 straps are its supply pins. The top's M7 straps cross
# them and drop onto them.
define_pdn_grid -name slice -macro -cells hga_slice -voltage_domains CORE \
    -grid_over_pg_pins -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}

# Without cells in the central channel, pdngen would bridge its short M5 and
# M6 pieces with an M7 strap right in the band. A temporary M7 obstruction
# over the band keeps it clear, and goes once the grid is built.
set band_obstruction [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M7] \
    [expr {round(($middle - $band / 2) * $dbu)}] [$die yMin] \
    [expr {round(($middle + $band / 2) * $dbu)}] [$die yMax]]

pdngen

odb::dbObstruction_destroy $band_obstruction

check_supplies $block
write_stage pdn
report_floorplan pdn
