# -----------------------------------------------------------------------------
# eco.tcl : revision B, readout stream moved to the south edge
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl
source $common_dir/backend_reports.tcl
source $common_dir/insertion_report.tcl

set ::sdc_scan_en_free 1
set ::clock_tree_built 1

# The start is the base revision's routed database, which has no fillers.
# The constraints are revision B's.
read_db $::env(ECO_BASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# Steps that take the router's own commands
source $::env(LAYOUT_HOOKS)
layout_hook_setup
layout_hook_default_repair_options

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# =============================================================================
# Procedures
# =============================================================================

# Master and origin of every instance, by name
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Instances that are new, resized or moved since a snapshot
proc changed_cells {block snapshot} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name] ||
            [dict get $snapshot $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Only the changed cells are legalized. Every other instance is locked
# while the legalizer runs and gets its own status back after.
proc place_changed {block snapshot} {
    set changed [changed_cells $block $snapshot]
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ni $changed} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement
}

# Wires of the signal nets on the given cells and ports are taken out, so
# that the router draws them again from their new guides
proc destroy_wires {insts bterms} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
    }
    foreach bterm $bterms {
        lappend nets [$bterm getNet]
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [llength $nets]
}

# Parasitics of the routed wires, from the kit's extraction rules
proc extract_routed {} {
    extract_parasitics -ext_model_file $::rules_file
    write_spef $::reports_dir/eco.spef
    foreach corner $::corners {
        read_spef -corner $corner $::reports_dir/eco.spef
    }
}

# Cells of the readout stream: those between its ports and their
# registers, the registers included
proc stream_cells {} {
    set names {}
    foreach cell [concat \
            [get_fanout -from [get_ports ro_ready] -only_cells] \
            [get_fanin -to [get_ports {ro_valid ro_data* ro_last ro_slice*}] -only_cells]] {
        lappend names [get_full_name $cell]
    }
    lsort -unique [lsearch -all -inline -not -exact $names ""]
}

# One round of repair. Only the readout stream's own cells may change, and
# every other cell is held for the round. The clock tree and the cells that
# stay keep their places. Hold is repaired only where it fails, since the
# base's own margin stands everywhere the round does not reach. Unlike the
# base's repair, threshold voltages may change: the stream's few hundred
# cells take the top's SLVT share from 17% to 19% of its cells. Cells are
# not made smaller, which left long hops on x3 repeaters.
proc repair_round {block snapshot setup_margin hold_margin} {
    set stream [stream_cells]
    set held {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && [$inst getName] ni $stream} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "stream cells open to repair: [llength $stream]"

    set before [changed_cells $block $snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_size_down
    if {[worst_slack -min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    place_changed $block $snapshot
    set round [lmap inst [changed_cells $block $snapshot] {expr {$inst in $before ? [continue] : $inst}}]
    puts "cells changed in the round: [llength $round]"
    destroy_wires $round {}
    global_route -end_incremental
}

proc report_ports {stage} {
    set file $::reports_dir/$stage.ports.rpt
    report_checks -to [get_ports {ro_valid ro_data* ro_last ro_slice*}] -group_path_count 3 \
        -fields {capacitance slew fanout} -digits 1 > $file
    report_checks -from [get_ports ro_ready] -group_path_count 3 -fields {capacitance slew fanout} -digits 1 >> $file
    report_checks -to [get_ports {fc_valid* fc_data*}] -group_path_count 3 \
        -fields {capacitance slew fanout} -digits 1 >> $file
    report_checks -path_delay min -through [get_ports {ro_* fc_*}] -group_path_count 3 -format end -digits 1 >> $file
}

# =============================================================================
# Base under revision B's budgets
# =============================================================================

set base_cells [cell_snapshot $block]
extract_routed
report_setup eco.base
report_hold_paths eco.base
report_ports eco.base

# =============================================================================
# Band and channels
# =============================================================================

# The strap-free M7 band is the gap between the supply straps on either
# side of the die's middle
set die    [$block getDieArea]
set core   [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band_low  [$die xMin]
set band_high [$die xMax]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            if {[$box xMax] <= $middle} {
                set band_low [expr {max($band_low, [$box xMax])}]
            } elseif {[$box xMin] >= $middle} {
                set band_high [expr {min($band_high, [$box xMin])}]
            }
        }
    }
}

# The slice rows bound the horizontal channel, where the stream crosses
# between them
set channel_south [$die yMin]
set channel_north [$die yMax]
set die_middle_y  [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $die_middle_y} {
        set channel_south [expr {max($channel_south, [$box yMax])}]
    } elseif {[$box yMin] >= $die_middle_y} {
        set channel_north [expr {min($channel_north, [$box yMin])}]
    }
}
puts [format "M7 band %.3f to %.3f um, horizontal channel %.3f to %.3f um" \
    [microns $band_low] [microns $band_high] [microns $channel_south] [microns $channel_north]]
if {$band_high - $band_low < 20 * $dbu} {
    error "the M7 band is [microns [expr {$band_high - $band_low}]] um wide, too narrow for the readout stream"
}

# =============================================================================
# Tracks beside the clock tree
# =============================================================================

# The readout stream runs down the same strap-free band as the clock trunk.
# New wires on the M7 tracks beside a trunk couple onto it and slow the
# frozen tree: in release run R14 the ECO's repeater nets ran on the next
# track beside the north and south heads and the trunk for 145 um, and the
# top's registers arrived 15 to 55 ps later than on the base. While the ECO
# routes, the four tracks either side of every clock wire on M7 are held by
# obstructions wherever the base leaves them free, and the obstructions come
# out again before the database is written. With one track held, wires three
# to five tracks away still raised the trunk's extracted capacitance from
# 13.3 to 18.2 fF on a development layout; with four it read 13.4 fF, and
# the base's own wires two tracks beside the heads stay where they are.
# Each obstruction is shaped as a minimum-width wire on its track, since a
# wider one takes the wide-metal spacing and drives the router to move the
# trunk, and stops short of the segment's ends, where the vias' landings
# are. Nets with a non-default rule keep their neighbours off by its wider
# spacing, so only the trunk and the heads without one are held.
proc hold_clock_tracks {block} {
    set layer   [[[ord::get_db] getTech] findLayer M7]
    set pitch   [$layer getPitch]
    set half    [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set trim    [expr {[$block getDefUnits] / 2}]
    set margin  [expr {[$block getDefUnits] / 10}]

    # Tracks to hold: x, low end, high end
    set wanted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" ||
            [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set itr   [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                continue
            }
            # M7 runs vertically only
            set low  [expr {[$shape yMin] + $trim}]
            set high [expr {[$shape yMax] - $trim}]
            if {[$shape getDY] <= [$shape getDX] || $high <= $low} {
                continue
            }
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
            foreach offset {-4 -3 -2 -1 1 2 3 4} {
                lappend wanted [list [expr {$centre + $offset * $pitch}] $low $high]
            }
        }
    }

    # What the base already draws on M7 near those tracks, vias included
    set tracks [lsort -unique -integer [lmap entry $wanted {lindex $entry 0}]]
    set taken [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set itr   [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $layer} {
                continue
            }
            foreach track $tracks {
                if {[$shape xMin] < $track + $half + $spacing && [$shape xMax] > $track - $half - $spacing} {
                    dict lappend taken $track [list [expr {[$shape yMin] - $margin}] [expr {[$shape yMax] + $margin}]]
                }
            }
        }
    }

    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                foreach track $tracks {
                    if {[$box xMin] < $track + $half + $spacing && [$box xMax] > $track - $half - $spacing} {
                        dict lappend taken $track [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
                    }
                }
            }
        }
    }

    # Free stretches of each wanted track
    set held {}
    foreach entry $wanted {
        lassign $entry track low high
        set pieces [list [list $low $high]]
        if {[dict exists $taken $track]} {
            foreach span [dict get $taken $track] {
                lassign $span from to
                set next {}
                foreach piece $pieces {
                    lassign $piece a b
                    if {$to <= $a || $from >= $b} {
                        lappend next $piece
                        continue
                    }
                    if {$from > $a} { lappend next [list $a $from] }
                    if {$to < $b}   { lappend next [list $to $b] }
                }
                set pieces $next
            }
        }
        foreach piece $pieces {
            lassign $piece a b
            if {$b - $a >= 2 * $trim} {
                lappend held [odb::dbObstruction_create $block $layer \
                    [expr {$track - $half}] $a [expr {$track + $half}] $b]
            }
        }
    }
    puts "M7 tracks held beside the clock tree: [llength $held] obstructions on [llength $tracks] tracks"
    return $held
}
set clock_track_holds [hold_clock_tracks $block]

global_route -start_incremental

# =============================================================================
# Readout pins
# =============================================================================

set stream_bterms {}
foreach bterm [$block getBTerms] {
    if {[string match ro_* [$bterm getName]]} {
        lappend stream_bterms $bterm
    }
}

# Each pin keeps its layer and shape
set old_box    [lindex [[lindex [[lindex $stream_bterms 0] getBPins] 0] getBoxes] 0]
set pin_layer  [$old_box getTechLayer]
set pin_width  [expr {[$old_box xMax] - [$old_box xMin]}]
set pin_height [expr {[$old_box yMax] - [$old_box yMin]}]

# Free tracks of the pin layer on the south edge inside the band, two
# tracks apart, nearest the middle first. The scan pins keep their span.
set grid  [$block findTrackGrid $pin_layer]
set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set held_low  $band_high
set held_high $band_low
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {$bterm ni $stream_bterms && [$box yMin] == [$die yMin] && [$box xMax] > $band_low && [$box xMin] < $band_high} {
        set held_low  [expr {min($held_low, [$box xMin] - 2 * $pitch)}]
        set held_high [expr {max($held_high, [$box xMax] + 2 * $pitch)}]
    }
}
set edge_margin [expr {round(2.0 * $dbu)}]
set tracks {}
foreach x [$grid getGridX] {
    if {$x > $band_low + $edge_margin && $x < $band_high - $edge_margin && ($x < $held_low || $x > $held_high)} {
        lappend tracks [list $x [expr {abs($x - $middle)}]]
    }
}
set slots {}
foreach track [lsort -integer -index 1 $tracks] {
    set x [lindex $track 0]
    set free 1
    foreach slot $slots {
        if {abs($slot - $x) < 2 * $pitch} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend slots $x
    }
    if {[llength $slots] == [llength $stream_bterms]} {
        break
    }
}
if {[llength $slots] < [llength $stream_bterms]} {
    error "[llength $slots] free pin tracks in the band for [llength $stream_bterms] readout pins"
}
set slots [lsort -integer $slots]

# Pins follow their registers from west to east, so that the wires down the
# band do not cross
proc register_x {bterm} {
    lindex [[[lindex [[$bterm getNet] getITerms] 0] getInst] getLocation] 0
}
set ordered [lsort -integer -index 1 [lmap bterm $stream_bterms {list $bterm [register_x $bterm]}]]
set pin_y [microns [expr {[$die yMin] + $pin_height / 2}]]
foreach entry $ordered slot $slots {
    place_pin -pin_name [[lindex $entry 0] getName] -layer [$pin_layer getName] \
        -location [list [microns $slot] $pin_y] \
        -pin_size [list [microns $pin_width] [microns $pin_height]]
}
puts [format "readout pins on the south edge from %.3f to %.3f um" [microns [lindex $slots 0]] [microns [lindex $slots end]]]

# =============================================================================
# Repeaters down the band
# =============================================================================

# Each net runs about 150 um on M7 over a slice row on either side of the
# horizontal channel, where nothing can be placed. A repeater next to the
# register's driver and one in the channel under the band drive these two
# hops. A port buffer in the south rows kept free for it drives each
# output pin. ro_ready runs the other way, from its port buffer in the
# south rows to its old one at the north edge. The new cells are LVT,
# because with RVT repeaters sign-off left the outputs up to 36 ps short.
set repeater_cell BUFx12f_ASAP7_75t_L
set port_cell     BUFx4_ASAP7_75t_L
set row_height    [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set crossing_y    [microns [expr {($channel_south + $channel_north) / 2}]]
set south_row_y   [expr {[microns [$core yMin]] + $row_height}]

set added {}
set port_buffers {}
foreach bterm $stream_bterms {
    set name  [$bterm getName]
    set pin_x [microns [[$bterm getBBox] xCenter]]
    set net   [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
            }
        }
        set port [insert_buffer -buffer_cell $port_cell -load_pins [get_ports $name] \
            -location [list $pin_x $south_row_y] -buffer_name eco_port -net_name eco_port_net]
        set channel [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [get_full_name $port]/A] \
            -location [list $pin_x $crossing_y] -buffer_name eco_channel -net_name eco_channel_net]
        set north [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [get_full_name $channel]/A] \
            -location [list [microns $driver_x] [microns $driver_y]] -buffer_name eco_north -net_name eco_north_net]
        lappend added $port $channel $north
    } else {
        # The base's port and hold buffers of the input were sized for a pin
        # beside the arbiter. The new route adds two long hops, so hold needs
        # none of them, and they are taken out: with them in, sign-off left
        # the arbiter's data registers under 10 ps of setup slack.
        set chain {}
        set follow $net
        while {1} {
            set sinks [lmap iterm [$follow getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $sinks] != 1} {
                break
            }
            set sink [[lindex $sinks 0] getInst]
            if {![regexp {^(BUF|HB)} [[$sink getMaster] getName]]} {
                break
            }
            lappend chain $sink
            foreach iterm [$sink getITerms] {
                if {[$iterm isOutputSignal]} {
                    set follow [$iterm getNet]
                }
            }
        }
        if {[llength $chain] > 0} {
            set chain_names [lmap inst $chain {$inst getName}]
            puts "buffers taken out of $name: $chain_names"
            unset_dont_touch [get_cells $chain_names]
            remove_buffers {*}$chain_names
        }
        set net [$bterm getNet]
        set loads [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]]]]
        unset_dont_touch $loads
        set channel [insert_buffer -buffer_cell $repeater_cell \
            -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
            -location [list $pin_x $crossing_y] -buffer_name eco_channel -net_name eco_channel_net]
        set port [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [get_full_name $channel]/A] \
            -location [list $pin_x $south_row_y] -buffer_name eco_port -net_name eco_port_net]
        lappend added $port $channel
    }
    lappend port_buffers $port
}
set_dont_touch $port_buffers
puts "readout repeaters and port buffers: [llength $added]"

place_changed $block $base_cells
puts "nets rewired: [destroy_wires [changed_cells $block $base_cells] $stream_bterms]"

global_route -end_incremental
estimate_parasitics -global_routing
report_setup eco.buffered
report_ports eco.buffered

# =============================================================================
# Timing repair on the global routes
# =============================================================================

# Hold keeps the margin of the base's last repair. Setup keeps a smaller
# one than the base, because the global routes already overstate the
# stream's long M7 runs.
set hold_margin  10
set setup_margin 20
repair_round $block $base_cells $setup_margin $hold_margin
estimate_parasitics -global_routing
report_setup eco.repaired
report_hold_paths eco.repaired

# =============================================================================
# Detailed route
# =============================================================================

# The router draws the rewired nets from their guides and leaves every
# other wire as it was
proc route_changes {} {
    set drc_report $::reports_dir/eco.drc.rpt
    file delete -force $drc_report
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -output_drc $drc_report -verbose 1
    if {![file exists $drc_report]} {
        error "the router wrote no report $drc_report"
    }
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations} {
        error "$violations router violations after the ECO's detailed routing"
    }
}
route_changes
extract_routed
report_setup eco.routed
report_ports eco.routed

# =============================================================================
# Repair on extracted wires
# =============================================================================

# Setup keeps 55 ps in hand on the extracted wires, because sign-off timed
# the readout outputs 33 to 52 ps later than the router's own extraction,
# most of it on the two long hops. At most two rounds, each routed and
# extracted again.
set routed_margin 55
for {set round 1} {$round <= 2 && ([worst_slack -max] < $routed_margin || [worst_slack -min] < 0)} {incr round} {
    repair_round $block $base_cells $routed_margin $hold_margin
    route_changes
    extract_routed
}
report_setup eco.final
report_hold_paths eco.final
report_ports eco.final

# =============================================================================
# Cell count against the base
# =============================================================================

set file [open $reports_dir/eco.cells.rpt w]
set counts [dict create added 0 resized 0 moved 0 removed 0]
set now [cell_snapshot $block]
dict for {name cell} $now {
    if {![dict exists $base_cells $name]} {
        dict incr counts added
        puts $file "added   $name [lindex $cell 0]"
        continue
    }
    set base [dict get $base_cells $name]
    if {[lindex $base 0] ne [lindex $cell 0]} {
        dict incr counts resized
        puts $file "resized $name [lindex $base 0] -> [lindex $cell 0]"
    }
    if {[lrange $base 1 2] ne [lrange $cell 1 2]} {
        dict incr counts moved
        puts $file "moved   $name [lmap value [lrange $base 1 2] {microns $value}] -> [lmap value [lrange $cell 1 2] {microns $value}]"
    }
}
dict for {name cell} $base_cells {
    if {![dict exists $now $name]} {
        dict incr counts removed
        puts $file "removed $name [lindex $cell 0]"
    }
}
puts $file "cells $counts"
close $file
puts "cells $counts"

# The tracks beside the clock tree are free again
foreach obstruction $clock_track_holds {
    odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]]} {
    error "[llength [$block getObstructions]] obstructions left in the routed database"
}

global_connect
check_supplies $block
write_stage routed
