# -----------------------------------------------------------------------------
# pdn.tcl : slice taps and power grid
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

# M1 rails, doubled on M2, reach M5 through stacked vias. The M6 straps are
# the slice's supply pins, where the top's M7 straps land. Straps every
# 10.8 um leave most of M5 and M6 to signals.
set strap_pitch   10.8
set strap_offset  2.7
set strap_width   0.120
set strap_spacing 0.072

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# Row ends beside the SRAMs
# =============================================================================

# The M5 straps stop at every SRAM's halo, so a row that ends there is fed
# from one side only, and its rails (about 28 ohm/um for M1 and M2 together)
# can run most of a pitch past their last strap. The clock leaf buffers that
# stand at such ends beside the histogram SRAMs gave the slice its worst drop.
# Wherever the nearest strap of either net lies more than a quarter pitch
# from a row end inside the core, a strap pair is added 1 um in from that end.
set core_box   [$block getCoreArea]
set core_left  [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set end_reach  [expr {$strap_pitch / 4}]
set end_inset  1.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# Centre of each net's n-th strap
proc strap_centre {index net} {
    expr {$::core_left + $::strap_offset + $index * $::strap_pitch
          + ($net eq "VDD" ? $::strap_width + $::strap_spacing : 0)}
}

# Offset of each added pair from the core edge, with the rows it feeds
set end_straps {}
foreach row [$block getRows] {
    set box   [$row getBBox]
    set start [expr {[$box xMin] / double($dbu)}]
    set end   [expr {[$box xMax] / double($dbu)}]
    foreach {edge side} [list $start 1 $end -1] {
        if {abs($edge - $core_left) < 0.01 || abs($edge - $core_right) < 0.01} {
            continue
        }

        set worst 0.0
        foreach net {VSS VDD} {
            set nearest $strap_pitch
            for {set index 0} {[strap_centre $index $net] < $core_right} {incr index} {
                set centre [strap_centre $index $net]
                set inside [expr {$side > 0 ? $centre - $strap_width / 2 >= $edge
                                            : $centre + $strap_width / 2 <= $edge}]
                if {$inside && $centre >= $start && $centre <= $end} {
                    set nearest [expr {min($nearest, abs($centre - $edge))}]
                }
            }
            set worst [expr {max($worst, $nearest)}]
        }
        if {$worst <= $end_reach} {
            continue
        }

        set first  [expr {$side > 0 ? $edge + $end_inset + $strap_width / 2
                                    : $edge - $end_inset - $pair_width + $strap_width / 2}]
        set offset [format %.3f [expr {$first - $core_left}]]
        dict lappend end_straps $offset [$box yMin] [$box yMax]
    }
}

foreach offset [lsort -real [dict keys $end_straps]] {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $offset -number_of_straps 1
}

# =============================================================================
# SRAM grids
# =============================================================================

# The SRAM supplies are M4 bars across the macro. M5 straps over each macro
# take them up to the core's M6 straps.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.6

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# =============================================================================
# Added pairs trimmed to their rows
# =============================================================================

# A core strap runs the whole height, but the added pairs are needed only
# beside their SRAMs. Each is cut back to its rows and half an M6 pitch
# beyond, which keeps an M6 crossing of each net, so that it takes no
# routing from the logic in the middle of the slice.
set reach [expr {round($strap_pitch / 2 * $dbu)}]
dict for {offset spans} $end_straps {
    set centre [expr {round(($core_left + $offset) * $dbu)}]
    set bottom [expr {[tcl::mathfunc::min {*}$spans] - $reach}]
    set top    [expr {[tcl::mathfunc::max {*}$spans] + $reach}]
    foreach net {VSS VDD} {
        set x [expr {$net eq "VSS" ? $centre : $centre + round(($strap_width + $strap_spacing) * $dbu)}]
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] shape_x shape_y
                } else {
                    set shape_x [$shape xCenter]
                    set shape_y [$shape yCenter]
                }
                if {$shape_x != $x} {
                    continue
                }

                # The strap itself is cut back, and the vias and fill of its
                # crossings beyond the ends are removed
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
                    set layer [$shape getTechLayer]
                    set box   [list [$shape xMin] [expr {max([$shape yMin], $bottom)}] \
                                    [$shape xMax] [expr {min([$shape yMax], $top)}]]
                    odb::dbSBox_destroy $shape
                    if {[lindex $box 3] > [lindex $box 1]} {
                        odb::dbSBox_create $swire $layer {*}$box STRIPE
                    }
                } elseif {$shape_y < $bottom || $shape_y > $top} {
                    odb::dbSBox_destroy $shape
                }
            }
        }
    }
    set low  [expr {max($bottom, [$core_box yMin]) / double($dbu)}]
    set high [expr {min($top, [$core_box yMax]) / double($dbu)}]
    puts [format "row-end straps at x = %.3f um, y = %.2f to %.2f um" [expr {$centre / double($dbu)}] $low $high]
}

check_supplies $block
write_stage pdn
report_floorplan pdn
