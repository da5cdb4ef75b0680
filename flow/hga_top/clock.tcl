# -----------------------------------------------------------------------------
# clock.tcl : top clock trunk, register taps and trees
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl
source $common_dir/backend_reports.tcl
source $common_dir/insertion_report.tcl

# Hold repair also covers the shift paths into the scan inputs
set ::sdc_scan_en_free 1

load_design placed
set block [ord::get_db_block]

# Steps that take the router's own commands
source $::env(LAYOUT_HOOKS)
layout_hook_setup

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

# =============================================================================
# Slice abstract
# =============================================================================

# The placed database carries the slice master that the floorplan read. Its
# pins must be those of the routed slice's abstract given to this stage, or
# the top would be routed to pins that have moved.
set dbu     [$block getDefUnits]
set master  [[ord::get_db] findMaster hga_slice]
set channel [open [lindex $::env(ADDITIONAL_LEFS) 0]]
set pin     ""
set moved   {}
set checked 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        set signal 0
    } elseif {[regexp {^\s*USE SIGNAL} $line]} {
        set signal 1
    } elseif {$pin ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)} $line -> x y]} {
        set mterm [$master findMTerm $pin]
        set box   [expr {$mterm eq "NULL" ? "" : [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]}]
        if {$box eq "" || [$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
            lappend moved $pin
        }
        incr checked
        set pin ""
    }
}
close $channel
if {$checked == 0} {
    error "no signal pin read from [lindex $::env(ADDITIONAL_LEFS) 0]"
}
if {[llength $moved]} {
    error "[llength $moved] slice pins differ from [lindex $::env(ADDITIONAL_LEFS) 0]\
        (first [lindex $moved 0]): place the top again with the routed slice's abstract"
}

# =============================================================================
# Port buffers
# =============================================================================

# Every input that meets logic, a synchronizer or a slice pin straight from
# its port gets a buffer at the port. The clocks have their own trunks. The
# buffers are kept from later repairs, which took them out of the reset
# inputs, whose paths have slack to spare.
set port_buffer  BUFx4_ASAP7_75t_R
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk}} {
        continue
    }
    set loads   [$net getITerms]
    set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
        continue
    }
    set box [$bterm getBBox]
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer \
        -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
        -buffer_name port_buffer -net_name port_net]
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"

# =============================================================================
# Trunk geometry
# =============================================================================

set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
set port_x     [microns [$port_box xCenter]]
set port_y     [microns [$port_box yMin]]

# Slice clock pins, west to east
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend slice_pins [list [$inst getName] {*}[pin_centre $iterm]]
    }
}
set slice_pins [lsort -real -index 1 $slice_pins]
if {[llength $slice_pins] != 8} {
    error "expected eight slice clock pins, found [llength $slice_pins]"
}

# The clock pins of both rows face the central channel, whose middle is the
# trunk's split point
set pin_ys    [lsort -real -unique [lmap pin $slice_pins {lindex $pin 2}]]
set channel_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys end]) / 2.0}]
set centre_x  [expr {([lindex $slice_pins 0 1] + [lindex $slice_pins end 1]) / 2.0}]

# =============================================================================
# Trunk cells
# =============================================================================

set trunk_buffer  BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer   BUFx6f_ASAP7_75t_L

proc driven_net {inst} {
    set iterm [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y]
    [$iterm getNet] getName
}

# A buffer put after a driver takes over the driver's loads, and the new net
# is the one between the two. The root therefore first drives every load,
# and the centre buffer then goes in behind it.
set root [insert_buffer -buffer_cell $trunk_buffer -net clk \
    -location [list $port_x [expr {$port_y - 4.0}]] \
    -buffer_name clk_root -net_name clk_centre]
set centre [insert_buffer -buffer_cell $trunk_buffer -net [driven_net $root] \
    -location [list $centre_x $channel_y] \
    -buffer_name clk_centre -net_name clk_trunk]
set trunk_cells [list $root $centre]

# West and east branches, each halfway between its two slice columns
set branch_xs {}
foreach side {west east} columns {{0 1} {2 3}} {
    set xs {}
    set loads {}
    foreach column $columns {
        lappend xs [lindex $slice_pins [expr {2 * $column}] 1]
        foreach pin [lrange $slice_pins [expr {2 * $column}] [expr {2 * $column + 1}]] {
            lappend loads "[lindex $pin 0]/clk"
        }
    }
    set branch_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
    dict set branch_xs $side $branch_x
    lappend trunk_cells [insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins $loads] \
        -location [list $branch_x $channel_y] \
        -buffer_name clk_branch_$side -net_name clk_branch_$side]
}

# A leaf at every slice pin, a row off the channel's middle on its slice's side
foreach pin $slice_pins {
    lassign $pin name x y
    set offset [expr {$y > $channel_y ? 1.0 : -1.0}]
    lappend trunk_cells [insert_buffer -buffer_cell $leaf_buffer -load_pins [get_pins $name/clk] \
        -location [list $x [expr {$channel_y + $offset}]] \
        -buffer_name clk_leaf_$name -net_name clk_leaf_$name]
}

# =============================================================================
# Register taps
# =============================================================================

# The top's own registers are clocked from one tap in each strip, fed from
# the centre buffer by a head buffer and at most one repeater. The taps lie
# on the floorplan's strips and channel, not on the placement, so that the
# wires above each strip's tree are the same on every layout.
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
set slice_box {1e9 1e9 -1e9 -1e9}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lassign $slice_box x1 y1 x2 y2
        set slice_box [list [expr {min($x1, [microns [$box xMin]])}] [expr {min($y1, [microns [$box yMin]])}] \
            [expr {max($x2, [microns [$box xMax]])}] [expr {max($y2, [microns [$box yMax]])}]]
    }
}
lassign $die_box die_x1 die_y1 die_x2 die_y2
lassign $slice_box box_x1 box_y1 box_x2 box_y2

# Corners belong to the west and east strips, which run the full height
proc strip_of {x y} {
    lassign $::slice_box x1 y1 x2 y2
    if {$x < $x1} {
        return west
    } elseif {$x > $x2} {
        return east
    } elseif {$y < $y1} {
        return south
    } elseif {$y > $y2} {
        return north
    }
    return channel
}

set tap_points [dict create \
    north   [list $centre_x [expr {($box_y2 + $die_y2) / 2.0}]] \
    south   [list $centre_x [expr {($die_y1 + $box_y1) / 2.0}]] \
    west    [list [expr {($die_x1 + $box_x1) / 2.0}] $channel_y] \
    east    [list [expr {($box_x2 + $die_x2) / 2.0}] $channel_y] \
    channel [list $centre_x $channel_y]]
set repeater_points [dict create \
    west [list [dict get $branch_xs west] [expr {$channel_y + 2.0}]] \
    east [list [dict get $branch_xs east] [expr {$channel_y + 2.0}]]]

# Every register clock pin still on the centre net, by strip
set trunk_names [lmap cell $trunk_cells {get_full_name $cell}]
set strip_pins [dict create]
foreach iterm [[$block findNet [driven_net $centre]] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] in $trunk_names} {
        continue
    }
    dict lappend strip_pins [strip_of {*}[pin_centre $iterm]] "[$inst getName]/[[$iterm getMTerm] getName]"
}

set tap_buffer  BUFx12f_ASAP7_75t_L
set head_buffer BUFx12f_ASAP7_75t_L
set taps       {}
set heads      {}
set feed_cells {}
dict for {strip pins} $strip_pins {
    set tap [insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $pins] \
        -location [dict get $tap_points $strip] \
        -buffer_name clkbuf_tap_$strip -net_name clkbuf_tap_$strip]
    dict set taps $strip $tap
    set first $tap
    if {[dict exists $repeater_points $strip]} {
        set first [insert_buffer -buffer_cell $head_buffer -load_pins [get_pins [get_full_name $tap]/A] \
            -location [dict get $repeater_points $strip] \
            -buffer_name clkbuf_repeat_$strip -net_name clkbuf_repeat_$strip]
        lappend feed_cells $first
    }
    if {$strip ne "channel"} {
        set first [insert_buffer -buffer_cell $head_buffer -load_pins [get_pins [get_full_name $first]/A] \
            -location [list $centre_x $channel_y] \
            -buffer_name clkbuf_head_$strip -net_name clkbuf_head_$strip]
        lappend feed_cells $first
    }
    dict set heads $strip $first
}
puts "register taps: [join [lmap {strip pins} $strip_pins {string cat $strip " " [llength $pins]}] {, }]"

detailed_placement

# The trunk to the slices is kept as built. The heads, repeaters and taps
# are kept once the delays before them are set.
set_dont_touch $trunk_cells
set_dont_touch [get_nets [concat clk [lmap cell [lreplace $trunk_cells 1 1] {driven_net $cell}]]]

# =============================================================================
# Register trees
# =============================================================================

# Wires are estimated from the kit's extraction rules. With the platform's
# wire values the tree balanced on estimates reached the top's own
# registers 53 ps earlier once extracted, and the slice pins only 27 ps.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

# Each strip's tree is built below its tap, and reg_clk gets a small tree of
# its own, with slews up to 60 ps at the slow corner (about 40 ps at the
# typical one), clusters of 24 and cells up to x24. A cluster spans 40 um at
# most, because one leaf that took registers 127 um apart in the east strip
# reached 91 ps of slew at the typical corner once routed.
set tap_nets [lmap tap [dict values $taps] {driven_net $tap}]
set_max_transition 60 -clock_path [all_clocks]
clock_tree_synthesis \
    -clk_nets [concat $tap_nets reg_clk] \
    -buf_list [lmap size {4 6f 8 12f 16f 24} {string cat BUFx $size _ASAP7_75t_L}] \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr half \
    {*}[layout_hook_tree_options]
detailed_placement

# =============================================================================
# Planned arrival
# =============================================================================

# The top's registers share one edge with the slices' registers: the mean
# arrival at the slice clock pins plus the slice's own insertion, which its
# view gives as the clock tree path at the pin's slew. Each strip's mean is
# brought to that arrival at the slow corner by delay buffers between the
# centre net and its head, one at a time and each legalized at once, and
# the last is then sized to the nearest fit.
proc mid_arrival {pin corner} {
    lassign [clock_arrival $pin core_clk $corner] early late
    expr {($early + $late) / 2.0}
}

proc planned_arrival {corner} {
    set sum 0.0
    set count 0
    foreach slice $::slice_pins {
        set inst [get_cells [lindex $slice 0]]
        set pin  [get_pins [lindex $slice 0]/clk]
        set view [block_view [get_property [get_property $inst liberty_cell] name] $corner]
        set slew [get_property $pin slew_max]
        lassign [clock_arrival $pin core_clk $corner] early late
        set sum [expr {$sum + ($early + [interpolate [view_table $view min_clock_tree_path] $slew] \
            + $late + [interpolate [view_table $view max_clock_tree_path] $slew]) / 2.0}]
        incr count
    }
    expr {$sum / $count}
}

proc strip_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [mid_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# Each delay buffer also lightens the centre net a little, which moves the
# slice pins, so the planned arrival is taken again after every change.
proc residual {pins corner} {
    expr {[strip_arrival $pins $corner] - [planned_arrival $corner]}
}

# The sizes for the last delay buffer run from the RVT BUFx2, slower than
# any LVT buffer, to the LVT BUFx8, so that together they span one step of
# the chain.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_sizes  [concat BUFx2_ASAP7_75t_R [lmap size {2 3 4 5 6f 8} {string cat BUFx $size _ASAP7_75t_L}]]
set tune_corner  [lindex $corners 0]
set delay_cells  {}
set delay_counts {}
dict for {strip pins} $strip_pins {
    set pins  [get_pins $pins]
    set first [dict get $heads $strip]
    set late  [residual $pins $tune_corner]
    set step  0.0
    set last  ""
    while {-$late > $step / 2.0} {
        set last [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [get_full_name $first]/A] \
            -location [list $centre_x $channel_y] \
            -buffer_name clkbuf_delay_$strip -net_name clkbuf_delay_$strip]
        set first $last
        lappend delay_cells $last
        dict incr delay_counts $strip
        detailed_placement
        estimate_parasitics -placement
        set before $late
        set late [residual $pins $tune_corner]
        set step [expr {$late - $before}]
        if {$step <= 0.0} {
            error "a delay buffer before the $strip tap added [format %.1f $step] ps"
        }
    }

    # The last delay buffer takes the size that leaves the smallest residual,
    # or is taken out where the strip stood nearer without it
    if {$last ne ""} {
        set best [list [expr {abs($late)}] [get_property [get_property $last liberty_cell] name]]
        foreach size $delay_sizes {
            replace_cell $last $size
            detailed_placement
            estimate_parasitics -placement
            set late [residual $pins $tune_corner]
            if {abs($late) < [lindex $best 0]} {
                set best [list [expr {abs($late)}] $size]
            }
        }
        if {abs($before) < [lindex $best 0]} {
            remove_buffers [get_cells [get_full_name $last]]
            set delay_cells [lrange $delay_cells 0 end-1]
            dict incr delay_counts $strip -1
        } else {
            replace_cell $last [lindex $best 1]
        }
        detailed_placement
        estimate_parasitics -placement
    }
}
set feed_cells [concat $feed_cells $delay_cells]
set_dont_touch [concat $feed_cells [dict values $taps]]
set_dont_touch [get_nets [concat [driven_net $centre] [lmap cell $feed_cells {driven_net $cell}]]]
detailed_placement
estimate_parasitics -placement

# Each strip's mean against the planned arrival, once legalized
set channel [open $reports_dir/clock.planned.rpt w]
puts $channel [format "%-6s %-8s %6s %7s %9s %9s %9s" corner strip pins delays planned mean residual]
foreach corner $corners {
    set planned [planned_arrival $corner]
    dict for {strip pins} $strip_pins {
        set mean [strip_arrival [get_pins $pins] $corner]
        puts $channel [format "%-6s %-8s %6d %7d %9.1f %9.1f %9.1f" $corner $strip [llength $pins] \
            [expr {[dict exists $delay_counts $strip] ? [dict get $delay_counts $strip] : 0}] \
            $planned $mean [expr {$mean - $planned}]]
    }
}
close $channel

# =============================================================================
# Timing repair on the built tree
# =============================================================================

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
}
estimate_parasitics -placement

report_clock_insertion clock.before_repair

# Hold is repaired with a margin, because the views' clock-to-output and
# the extracted wires can still move by a few picoseconds. Sign-off read the
# top's worst hold 1.4 ps below the flow's final report in release 1.1, but
# a margin of 8 ps here and after global routing gave 1,210 hold buffers
# against 1,122 at 15 ps, since the repair then moved to the routed stage,
# where the buffers have less room. They sit on scan paths and draw no
# power in func mode, so 15 ps stays.
set hold_margin 15
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
check_supplies $block
report_setup clock
report_hold_paths clock
report_clock_insertion clock

write_stage clock
