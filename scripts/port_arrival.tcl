# -----------------------------------------------------------------------------
# port_arrival.tcl : clock arrival at the top's registers, one corner
# -----------------------------------------------------------------------------

set corner $::env(CORNER)

# =============================================================================
# Design
# =============================================================================

# The top alone, with the slices timed by their views as sign-off times them
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design hga_top

# =============================================================================
# Constraints and parasitics
# =============================================================================

# A hand-off file is read with no helper, and any message of the timer
# fails the read, because a constraint that the timer drops is lost to the
# integrator
set ::clock_tree_built 1
set alone [expr {[info exists read_alone] && $read_alone}]
if {$alone} {
    utl::teeStringBegin
}
set status [catch {read_sdc $::env(SDC)} message]
if {$alone} {
    set log [utl::teeStringEnd]
    if {!$status && [regexp {\[(WARNING|ERROR) [^\]]+\][^\n]*} $log message]} {
        set status 1
    }
}
if {$status} {
    puts "FAIL $::env(SDC) at $corner: $message"
    exit 1
}
if {[info exists ::env(WRITE_SDC)] && $::env(WRITE_SDC) ne ""} {
    write_sdc $::env(WRITE_SDC)
}

# Read after the constraints, since a load set later is timed wrongly until
# the parasitics are read again
read_spef $::env(SPEF)

# =============================================================================
# Register arrivals
# =============================================================================

# Latency of the rising edge at every register clock pin outside the
# slices, midway between early and late as sign-off takes it. The spare
# flops have their clock pins tied low and no arrival.
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
            continue
        }
        dict set arrivals $name [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
}
if {![dict size $arrivals]} {
    puts "FAIL no register has a clock arrival at $corner"
    exit 1
}

# =============================================================================
# Slice registers
# =============================================================================

# The slices' registers are reached at the arrival at each slice's clock pin
# plus the slice's own insertion, which its view gives as the clock tree
# path at the pin's slew. Their mean is the top's planned arrival.
source [file join [file dirname [info script]] .. flow common insertion_report.tcl]
set slice_arrivals {}
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_macro]} {
        continue
    }
    set pin  [get_pins [get_full_name $inst]/clk]
    set view [block_view [get_property [get_property $inst liberty_cell] name] $corner]
    set slew [get_property $pin slew_max]
    set mid  [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set inside [expr {([interpolate [view_table $view min_clock_tree_path] $slew] \
        + [interpolate [view_table $view max_clock_tree_path] $slew]) / 2.0}]
    lappend slice_arrivals [list $mid [expr {$mid + $inside}]]
}

# =============================================================================
# Port registers
# =============================================================================

# Registers that capture from an input or launch to an output, as sign-off
# finds them for its port skew. The reset synchronizers, which take a
# maximum delay from their pins, are none.
set clock_pins {}
dict for {clock pins} $arrivals {
    dict for {pin arrival} $pins {
        dict set clock_pins [get_full_name [[get_pins $pin] instance]] $pin
    }
}
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
        continue
    }
    set inst [get_full_name [[get_property $end endpoint] instance]]
    if {[dict exists $clock_pins $inst]} {
        dict set port_registers [dict get $clock_pins $inst] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port] && [dict exists $clock_pins [get_full_name [$pin instance]]]} {
        dict set port_registers [dict get $clock_pins [get_full_name [$pin instance]]] 1
    }
}

# =============================================================================
# Report
# =============================================================================

if {[info exists ::env(ARRIVALS)] && $::env(ARRIVALS) ne ""} {
    set channel [open $::env(ARRIVALS) w]
    dict for {clock pins} $arrivals {
        dict for {pin arrival} $pins {
            puts $channel [format "%s\t%s\t%.3f\t%d" $clock $pin $arrival [dict exists $port_registers $pin]]
        }
    }
    close $channel
}

# The mean is over every register of the clock, which is what the port
# budgets count from. The port registers' own mean and their spread about
# the clock's mean are given beside it.
set failed 0
dict for {clock pins} $arrivals {
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set ports {}
    dict for {pin arrival} $pins {
        if {[dict exists $port_registers $pin]} {
            lappend ports $arrival
        }
    }
    if {[llength $ports]} {
        set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
        set port_text [format "ports %4d mean %7.1f  off the mean %+6.1f to %+6.1f ps" [llength $ports] $port_mean \
            [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
    } else {
        set port_text "no port registers"
    }
    puts [format "arrival %-8s %-2s registers %4d mean %7.1f  %7.1f to %7.1f  %s" $clock $corner \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $port_text]
    if {$clock eq "core_clk" && [llength $slice_arrivals]} {
        set pins    [lmap arrival $slice_arrivals {lindex $arrival 0}]
        set planned [expr {[tcl::mathop::+ {*}[lmap arrival $slice_arrivals {lindex $arrival 1}]] / [llength $pins]}]
        puts [format "arrival %-8s %-2s slices    %4d pins %7.1f  registers %7.1f  top's registers %+6.1f ps from them" \
            $clock $corner [llength $pins] [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}] $planned \
            [expr {$mean - $planned}]]
        if {[info exists ::env(TOLERANCE)] && abs($mean - $planned) > $::env(TOLERANCE)} {
            puts [format "FAIL the top's registers are %+.1f ps from the slices' registers at %s, over %s ps" \
                [expr {$mean - $planned}] $corner $::env(TOLERANCE)]
            set failed 1
        }
    }
}
if {$failed} {
    exit 1
}
