# -----------------------------------------------------------------------------
# eco_a1.tcl : revision A1, overlay held off in zone 0
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/report.tcl
source $common_dir/backend_reports.tcl

set ::sdc_scan_en_free 1
set ::clock_tree_built 1

# The start is the routed and filled slice of the base. Every cell keeps its
# master and place, fill included: only wires and vias change.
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

proc extract_routed {name} {
    extract_parasitics -ext_model_file $::rules_file
    write_spef $::reports_dir/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::reports_dir/$name.spef
    }
}

proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

# =============================================================================
# Overlay select
# =============================================================================

# The color bits of the false-color word are S18 registers 0 to 23, bits 24
# to 26 carry the BT.709, P3 and BT.2020 flags. The select is the logic in
# the fan-in of the color bits.
set color_pins {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend color_pins [get_pins "u_pixel_path.u_false_color.s18_data\\\[$bit\\\]\$_DFF_P_/D"]
}
set select_cells [dict create]
foreach cell [get_fanin -to $color_pins -only_cells] {
    dict set select_cells [get_full_name $cell] 1
}
puts "overlay select: [dict size $select_cells] cells in the fan-in of the 24 color bits"

# A register's output and the buffer and inverter trees behind it, each net
# with its polarity (0 true, 1 inverted). Flops with QN alone start at 1.
proc literal_tree {inst} {
    set tree {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN"}]]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lappend tree $entry
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $load]} {
                set next [[output_iterm $load] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {[is_inverter $load] ? 1 - $polarity : $polarity}]]
                }
            }
        }
    }
    return $tree
}

# The register behind a pin, through buffers and inverters
proc source_register {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set net [$iterm getNet]
    while {1} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "no driver on [$net getName] behind $pin_name"
        }
        if {![is_buffer $driver]} {
            return $driver
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
}

# Flag registers, found from the flag bits of the word
set flags {}
foreach {name bit} {709 24 p3 25 2020 26} {
    set register [source_register "u_pixel_path.u_false_color.s18_data\[$bit\]\$_DFF_P_/D"]
    dict set flags $name $register
    puts "flag $name: [$register getName]"
}

# Zone registers: the start points of the select whose name holds the zone
set zone {}
foreach cell [get_fanin -to $color_pins -startpoints_only -only_cells] {
    if {[string match *.out_zone\\\[*\\\]* [get_full_name $cell]]} {
        regexp {out_zone\[([0-9])\]} [get_full_name $cell] -> bit
        dict set zone $bit [$block findInst [get_full_name $cell]]
    }
}
if {[lsort [dict keys $zone]] ne {0 1 2}} {
    error "zone registers found: [dict keys $zone]"
}
puts "zone: [lmap bit {0 1 2} {[dict get $zone $bit] getName}]"

# Pins of the select that read a flag: inputs of select cells other than
# buffers and inverters, on a net of the flag's tree
set consumers {}
foreach name [dict keys $flags] {
    foreach entry [literal_tree [dict get $flags $name]] {
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $select_cells [$load getName]] && ![is_buffer $load]} {
                dict lappend consumers $name [list $iterm $polarity]
            }
        }
    }
    if {![dict exists $consumers $name]} {
        error "the select reads no net of flag $name"
    }
    puts "flag $name read by [lmap entry [dict get $consumers $name] {
        format %s/%s:%d [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName] [lindex $entry 1]}]"
}

# =============================================================================
# Timing before the change
# =============================================================================

extract_routed eco_a1.base
set before_pins {}
dict for {name entries} $consumers {
    foreach entry $entries {
        set iterm [lindex $entry 0]
        lappend before_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set report $reports_dir/eco_a1.paths.rpt
set file [open $report w]
puts $file "=== before: worst paths through the overlay select's flag pins"
close $file
report_checks -through $before_pins -path_delay max -group_path_count 3 -format end -digits 1 >> $report
report_checks -through $before_pins -path_delay min -group_path_count 3 -format end -digits 1 >> $report
report_checks -through $before_pins -path_delay max -digits 1 -fields {slew capacitance fanout} >> $report
report_setup eco_a1.base

# =============================================================================
# Spares
# =============================================================================

set base_cells [cell_snapshot $block]

# Unused spares: cells of the spare clusters whose output is open
proc free_spares {block function} {
    set free {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [string match ${function}_* [[$inst getMaster] getName]]} {
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] eq "NULL"} {
                lappend free $inst
            }
        }
    }
    return $free
}

# The new gates should sit between the zone registers, whose path is the
# longer, and the select pins that they drive: halfway between the two
# groups' centres
proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
set select_insts {}
dict for {name entries} $consumers {
    foreach entry $entries {
        lappend select_insts [[lindex $entry 0] getInst]
    }
}
lassign [centre $select_insts] select_x select_y
lassign [centre [dict values $zone]] zone_x zone_y
set target_x [expr {($select_x + $zone_x) / 2}]
set target_y [expr {($select_y + $zone_y) / 2}]
puts [format "select centre %.3f %.3f um, zone registers %.3f %.3f um" \
    [expr {$select_x / double($dbu)}] [expr {$select_y / double($dbu)}] \
    [expr {$zone_x / double($dbu)}] [expr {$zone_y / double($dbu)}]]

set used_spares {}
set new_nets {}
set touched_nets {}

# The nearest free spare of a function to the target point, its input pins
# wired to the given nets and its output driving a new net of the name
proc use_spare {function pins name} {
    global block target_x target_y used_spares new_nets touched_nets
    set best NULL
    set best_distance 0
    foreach inst [free_spares $block $function] {
        set box [$inst getBBox]
        set distance [expr {hypot([$box xCenter] - $target_x, [$box yCenter] - $target_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $function left"
    }

    # The spare and its tie net are dont_touch, which the rewiring lifts for
    # a moment
    $best setDoNotTouch 0
    dict for {pin net} $pins {
        set iterm [$best findITerm $pin]
        set tie [$iterm getNet]
        lappend touched_nets $tie $net
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $tie setDoNotTouch 1
    }
    set output [odb::dbNet_create $block a1_$name]
    $output setSigType SIGNAL
    [output_iterm $best] connect $output
    $best setDoNotTouch 1
    lappend new_nets $output
    lappend used_spares [list [$best getName] [[$best getMaster] getName] $name \
        [expr {$best_distance / double([$block getDefUnits])}]]
    return $output
}

# A net of a register's tree with the given polarity, or a spare inverter
# on the register's own output. An inverter of the tree that already drives
# three pins or more is passed by, because the added load slows every path
# through it.
proc literal_net {name register polarity} {
    set other {}
    foreach entry [literal_tree $register] {
        lassign $entry net net_polarity
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {$net_polarity == $polarity && ($other eq {} || $loads < 3)} {
            return $net
        }
        if {$other eq {}} {
            set other $net
        }
    }
    return [use_spare INVx1 [dict create A $other] ${name}_[expr {$polarity ? "low" : "high"}]]
}

# =============================================================================
# New logic
# =============================================================================

# With zone_low = NAND2(!z0, !z1) = z0 | z1, a flag that the select reads
# true becomes NOR2(!flag, zone_zero), where zone_zero = NOR2(zone_low, z2),
# and one that it reads inverted becomes OAI21(zone_low, z2, flag), which
# is !(flag & (z0 | z1 | z2)) in one gate.
set zone_low [use_spare NAND2x1 [dict create A [literal_net zone0 [dict get $zone 0] 1] \
                                             B [literal_net zone1 [dict get $zone 1] 1]] zone_low]
set zone_two [literal_net zone2 [dict get $zone 2] 0]

set rewired {}
dict for {name entries} $consumers {
    set gated {}
    foreach entry $entries {
        lassign $entry iterm polarity
        if {![dict exists $gated $polarity]} {
            if {$polarity == 0} {
                if {![info exists zone_zero]} {
                    set zone_zero [use_spare NOR2x1 [dict create A $zone_low B $zone_two] zone_zero]
                }
                dict set gated 0 [use_spare NOR2x1 [dict create A [literal_net flag$name [dict get $flags $name] 1] \
                    B $zone_zero] flag${name}_shown]
            } else {
                dict set gated 1 [use_spare OAI21x1 [dict create A1 $zone_low A2 $zone_two \
                    B [literal_net flag$name [dict get $flags $name] 0]] flag${name}_hidden]
            }
        }
        set net [dict get $gated $polarity]
        lappend touched_nets [$iterm getNet]
        lappend rewired [format "%s/%s %s -> %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [[$iterm getNet] getName] [$net getName]]
        $iterm disconnect
        $iterm connect $net
    }
}

# No cell may have been added, removed, resized or moved
set after_cells [cell_snapshot $block]
if {[dict size $after_cells] != [dict size $base_cells]} {
    error "cell count changed from [dict size $base_cells] to [dict size $after_cells]"
}
dict for {name state} $base_cells {
    if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $state} {
        error "cell $name changed"
    }
}

# =============================================================================
# Routing of the changed nets
# =============================================================================

set changed_nets [lsort -unique [concat $new_nets $touched_nets]]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets rerouted by the change: [llength $changed_nets]"

global_route -verbose
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M6 \
    -output_drc           $reports_dir/eco_a1.drc.rpt
if {[file size $reports_dir/eco_a1.drc.rpt] > 0} {
    error "detailed routing left violations, listed in eco_a1.drc.rpt"
}
set antenna_faults [check_antennas -report_file $reports_dir/eco_a1.antenna.rpt]
if {$antenna_faults} {
    error "$antenna_faults antenna faults after detailed routing"
}
check_placement

# =============================================================================
# Record
# =============================================================================

set file [open $reports_dir/eco_a1.rpt w]
puts $file "spares used"
puts $file [format "  %-14s %-22s %-20s %s" instance master drives distance_um]
foreach entry $used_spares {
    puts $file [format "  %-14s %-22s %-20s %.1f" {*}$entry]
}
puts $file "select pins rewired"
foreach line $rewired {
    puts $file "  $line"
}
puts $file "nets whose pins changed: [llength $changed_nets]"
foreach net $changed_nets {
    puts $file "  [$net getName]"
}
close $file

# =============================================================================
# Final database, netlist, parasitics and reports
# =============================================================================

write_db $results_dir/final.odb
write_def $results_dir/final.def
set filler_masters {}
foreach flavour {R L SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $tap_master $filler_masters] $results_dir/final.v

extract_parasitics -ext_model_file $rules_file
write_spef $results_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $results_dir/final.spef
}

set after_pins [lmap net $new_nets {get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"}]
set file [open $report a]
puts $file "\n=== after: worst paths through the spares of the change"
close $file
report_checks -through $after_pins -path_delay max -group_path_count 3 -format end -digits 1 >> $report
report_checks -through $after_pins -path_delay min -group_path_count 3 -format end -digits 1 >> $report
report_checks -through $after_pins -path_delay max -digits 1 -fields {slew capacitance fanout} >> $report

set setup_after [get_property [lindex [find_timing_paths -through $after_pins -path_delay max] 0] slack]
set hold_after  [get_property [lindex [find_timing_paths -through $after_pins -path_delay min] 0] slack]
puts [format "paths through the change: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
if {$setup_after < 0 || $hold_after < 0} {
    error "the change misses timing: setup $setup_after ps, hold $hold_after ps"
}

# The hand-off constraints hold scan_en as the base slice's do, so the
# functional ones are read again with scan_en under case analysis
set ::sdc_scan_en_free 0
foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
}
report_setup final.func
report_hold_paths final.func
report_corner_slack final.func
write_sdc $results_dir/final.func.sdc

read_sdc $::env(SHIFT_SDC_FILE)
report_setup final.shift
report_hold_paths final.shift
report_corner_slack final.shift
write_sdc $results_dir/final.shift.sdc
