# -----------------------------------------------------------------------------
# flat_endpoints.tcl : setup endpoints and chosen paths, one timing session
# -----------------------------------------------------------------------------

set level $::env(LEVEL)

# =============================================================================
# Design
# =============================================================================

# Both levels flat, as the project's flat timing reads them, or one level
# (hga_slice or hga_top) alone on its own netlist, parasitics and constraints
if {$level eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} else {
    foreach liberty $::env(LIBERTY_FILES) {
        read_liberty $liberty
    }
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $level

    # Parasitics go in before the constraints as well, because the port
    # budgets take their reference pin from the mean clock arrival, which
    # moves by some 40 ps at the top without the wires
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF)
}

# =============================================================================
# Every setup endpoint
# =============================================================================

proc full_name {object} {
    if {$object eq "" || $object eq "NULL"} {
        return "-"
    }
    return [get_full_name $object]
}

proc in_ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

# One line for each endpoint with its worst path, which gives the start point
# and both clocks. The last line tells a reader that the dump is whole.
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    set channel [open $::env(ENDPOINTS) w]
    set grade standard
    if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
        set grade $::env(GRADE)
    }
    puts $channel [join [list session $level $::env(MODE) $::env(CORNER) $grade] \t]
    set count 0
    foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 100000000 \
            -endpoint_path_count 1] {
        puts $channel [join [list endpoint [$path_end check_role] [in_ns [$path_end slack]] \
            [full_name [$path_end pin]] [full_name [get_property $path_end startpoint]] \
            [full_name [get_property $path_end startpoint_clock]] \
            [full_name [get_property $path_end endpoint_clock]]] \t]
        incr count
    }
    puts $channel [join [list worst max [in_ns [sta::worst_slack_cmd max]]] \t]
    puts $channel [join [list end $count] \t]
    close $channel
    puts [format "endpoints %s: %d, worst setup slack %.1f ps" $level $count \
        [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# =============================================================================
# Chosen paths in full
# =============================================================================

# Each line of PATHS names a class, an endpoint and a start point. The worst
# path from that start point to that endpoint is reported with its clock
# paths and input pins, so that cell, wire and clock delays can be told apart.
if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
    set digits 4
    set input [open $::env(PATHS) r]
    set output [open $::env(PATH_REPORT) w]
    close $output
    while {[gets $input line] >= 0} {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] class endpoint start
        set end_pin [get_pins -quiet $endpoint]
        if {$end_pin eq ""} {
            set end_pin [get_ports $endpoint]
        }
        set start_pin [get_pins -quiet $start]
        if {$start_pin eq ""} {
            set from [list -from [get_ports $start]]
        } else {
            set from [list -through $start_pin]
        }
        set output [open $::env(PATH_REPORT) a]
        puts $output "class $class"
        close $output
        report_checks -path_delay max {*}$from -to $end_pin -format full_clock_expanded \
            -fields {input_pins slew capacitance fanout} -digits $digits >> $::env(PATH_REPORT)
    }
    close $input
}
