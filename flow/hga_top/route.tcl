# -----------------------------------------------------------------------------
# route.tcl : top global and detailed routing on M2 to M7
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl
source $common_dir/backend_reports.tcl
source $common_dir/insertion_report.tcl

set ::sdc_scan_en_free 1
set ::clock_tree_built 1

load_design clock
set block [ord::get_db_block]
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# Steps that take the router's own commands
source $::env(LAYOUT_HOOKS)
layout_hook_setup
layout_hook_top_repair_options

# =============================================================================
# Global route
# =============================================================================

# Nothing above M7. Over the slices only M7 is free, so every wire between a
# slice and the edge strips crosses there. A route that ends with overflow
# stops the stage.
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_setup routed.global
report_hold_paths routed.global
report_clock_insertion routed.global

# Repair on the global routes, then legalize and update the touched routes.
# Hold keeps the margin of the clock stage. Setup keeps 60 ps in hand,
# because sign-off's extraction put the slice-to-arbiter paths up to 49 ps
# later than the router's own. Threshold voltages stay, since with swaps
# that margin took the top's SLVT share from 17% to 38%, over the
# specification's 32%. Slew is left to the repair on extracted wires,
# because the global routes overstate it: they gave 60 slews over the limit
# where sign-off found one after detailed routing.
set hold_margin  15
set setup_margin 60
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_vt_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Worst setup slack of the paths through a cell, at its output pins; empty
# where no timed path passes
proc cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack eq "" || $slack eq "INF" || [string is double -strict $slack] == 0} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Long hops: repeaters of x4 and less that drive a load over 100 um away
# become x6.
# Sign-off read the slew at the end of such a wire far above the router's
# own reading: 385 ps against a limit of 320 at the end of 139 um driven by
# a BUFx2, where the router had read less than 240 ps.
# Weak repeaters on timed paths: a repeater of x3 and less that drives a
# load 40 um away or more, on a path with less than the setup margin, takes
# the next drive (inverters x4, buffers x4f), and inverters over 100 um take
# x6. At the fast grade the top's worst paths across the pins of slices 4
# and 7 were chains of INVx1 and INVx2 over 45 to 92 um and an INVx2 over
# 140 um, at 65 to 111 ps a stage with slews up to 176 ps, which sign-off
# read 24 ps later than the router's extraction. Each keeps its threshold
# voltage, so the SLVT share is unchanged. On the layout of the slice
# boundary measures this took the fast top's sign-off slack from +14.6 to
# +23.2 ps.
set dbu       [$block getDefUnits]
set long_hop  100
set weak_hop  40
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)x([1234])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind size flavour]} {
        continue
    }
    set from  [$driver getBBox]
    set reach 0
    foreach iterm [$net getITerms] {
        set box   [$iterm getBBox]
        set reach [expr {max($reach, abs([$box xCenter] - [$from xCenter]) + abs([$box yCenter] - [$from yCenter]))}]
    }
    set new_master ""
    if {$kind eq "BUF" && $size >= 2 && $reach > $long_hop * $dbu} {
        set new_master BUFx6f_$flavour
    } elseif {$reach >= $weak_hop * $dbu} {
        set slack [cell_slack $inst]
        if {$slack ne "" && $slack < $setup_margin} {
            if {$kind eq "INV" && $reach > $long_hop * $dbu} {
                set new_master INVx6_$flavour
            } elseif {$kind eq "INV" && $size <= 3} {
                set new_master INVx4_$flavour
            } elseif {$kind eq "BUF" && $size <= 3} {
                set new_master BUFx4f_$flavour
            }
        }
    }
    if {$new_master ne ""} {
        lappend candidates [list [$inst getName] $new_master]
    }
}
set upsized 0
foreach candidate $candidates {
    lassign $candidate name new_master
    replace_cell [get_cells $name] $new_master
    incr upsized
}
puts "repeaters upsized for long and weak hops: $upsized"

# Threshold voltages back where slack allows. The repairs of placement and
# of the tree choose SLVT cells on estimates, and the later repairs leave
# many of their paths with slack: without this step the routed top held
# 33.3% SLVT cells, over the specification's 32%. A combinational SLVT cell
# whose worst path keeps more than the setup margin and 80 ps in hand
# becomes its LVT twin, the cells with most slack first, each read again
# after the swaps before it. Sizes and registers stay; the swaps only slow
# paths, so hold gains. With 40 ps in hand the fast grade's sign-off slack
# fell from +34.5 to +20.3 ps at 12.4% SLVT; with 80 it kept +35.0 ps at
# 18.5%, and with 150 +34.1 ps at 27.4%.
set vt_floor [expr {$setup_margin + 80}]
set vt_candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isSequential] || ![$master isCore] \
            || ![regexp {^(\w+)_ASAP7_75t_SL$} [$master getName] -> base]} {
        continue
    }
    set twin ${base}_ASAP7_75t_L
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
    }
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack > $vt_floor} {
        lappend vt_candidates [list [$inst getName] $slack $twin]
    }
}
set swapped 0
foreach candidate [lsort -real -decreasing -index 1 $vt_candidates] {
    lassign $candidate name slack twin
    set inst [$block findInst $name]
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack > $vt_floor} {
        replace_cell [get_cells $name] $twin
        incr swapped
    }
}
puts "SLVT cells made LVT where slack allows: $swapped of [llength $vt_candidates] candidates"

detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_setup routed.repaired
report_hold_paths routed.repaired
report_clock_insertion routed.repaired

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology LEF has no antenna rules, so this check can only
# confirm that nothing needs a diode
set antenna_faults [check_antennas -report_file $reports_dir/routed.global.antenna.rpt]
if {$antenna_faults} {
    error "$antenna_faults antenna faults on the global routes"
}

# =============================================================================
# Detailed route
# =============================================================================

set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1}
set drc_report $reports_dir/routed.drc.rpt
file delete -force $drc_report
detailed_route {*}$route_args -output_drc $drc_report -verbose 1

# Markers that the router leaves, from its report of the last iteration
if {![file exists $drc_report]} {
    error "the router wrote no report $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations} {
    error "$violations router violations after detailed routing"
}

# =============================================================================
# Repair on extracted wires
# =============================================================================

# Setup keeps the margin of the global routes. Slew keeps a quarter of its
# limit in hand, because sign-off read the slew at the end of a long M7
# wire up to 25% above the router's extraction: 328 ps against a limit of
# 320 at the end of a wire from a slice output, read under 272 ps here.
set violations [layout_hook_routed_repair $setup_margin 10 25 $rules_file $route_args]
if {$violations} {
    error "$violations router violations after the repair on extracted wires"
}

set antenna_faults [check_antennas -report_file $reports_dir/routed.antenna.rpt]
if {$antenna_faults} {
    error "$antenna_faults antenna faults after detailed routing"
}

global_connect
check_supplies $block
write_stage routed
