# -----------------------------------------------------------------------------
# clock.tcl : top clock trunk to the eight slices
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

detailed_placement

# Everything that is not a slice hangs from the centre buffer, so that the
# tree builder balances the top's own registers against the branches. The
# trunk itself is kept as built.
set centre_net  [driven_net $centre]
set trunk_nets  [concat clk [lmap cell [lreplace $trunk_cells 1 1] {driven_net $cell}]]
set_dont_touch $trunk_cells
set_dont_touch [get_nets $trunk_nets]

# =============================================================================
# Register trees
# =============================================================================

# Wires are estimated from the kit's extraction rules. With the platform's
# wire values the tree balanced on estimates reached the top's own
# registers 53 ps earlier once extracted, and the slice pins only 27 ps.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

# The tree builder takes the two branches as sinks that carry the delay of
# the leaves and the slices' own insertion from their views, and brings the
# top's registers to the same arrival. reg_clk gets a small tree of its own.
# The pixel and false-color registers at the west and east edges are the
# farthest sinks and set the arrival of all others, so the tree is built for
# speed: slews up to 60 ps at the slow corner (about 40 ps at the typical
# one), clusters of 24 and cells up to x24. With the builder's defaults the
# same tree took 120 ps more. A cluster spans 40 um at most, because one
# leaf that took registers 127 um apart in the east strip reached 91 ps of
# slew at the typical corner once routed.
set_max_transition 60 -clock_path [all_clocks]
clock_tree_synthesis \
    -clk_nets [list $centre_net reg_clk] \
    -buf_list [lmap size {4 6f 8 12f 16f 24} {string cat BUFx $size _ASAP7_75t_L}] \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr half \
    {*}[layout_hook_tree_options]
detailed_placement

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
