# -----------------------------------------------------------------------------
# top_sdc_alone.tcl : a top hand-off SDC read alone, one corner
# -----------------------------------------------------------------------------

# The file is read with no helper and no other file, on the top's netlist
# and parasitics, and every message of the timer fails it
set read_alone 1
source [file join [file dirname [info script]] .. port_arrival.tcl]

set sdc       $::env(SDC)
set tolerance 1.0

proc fail {text} {
    puts "FAIL $::sdc at $::corner: $text"
    exit 1
}

# =============================================================================
# Mode, period and derates
# =============================================================================

set channel [open $sdc]
set text [read $channel]
close $channel

set case [expr {$::env(MODE) eq "shift" ? 1 : 0}]
foreach {pattern what} [list \
        "create_clock -name core_clk -period $::env(PERIOD)0* " "core_clk at $::env(PERIOD) ps" \
        "set_case_analysis $case \\\[get_ports \\{?scan_en\\}?\\\]" "scan_en held at $case" \
        {set_timing_derate -early 0\.950*} "the 5% early derate" \
        {set_timing_derate -late 1\.050*} "the 5% late derate"] {
    if {![regexp -line -- $pattern $text]} {
        fail "no line for $what"
    }
}

# =============================================================================
# Reference of the port budgets
# =============================================================================

# Each port delay with a reference pin, keyed by command, clock, side and
# port, from this file and from the budgets as written without correction
proc referenced_delays {file} {
    set channel [open $file]
    set delays {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) .*-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+?)\}\]$} \
                $line -> direction value clock side pin port]} {
            dict set delays [list $direction $clock $side $port] [list $value $pin]
        }
    }
    close $channel
    return $delays
}

set delays  [referenced_delays $sdc]
set budgets [referenced_delays $::env(BUDGETS)]
if {![dict size $delays]} {
    fail "no port delay with a reference pin"
}
if {[lsort [dict keys $delays]] ne [lsort [dict keys $budgets]]} {
    fail "its port delays are not those of $::env(BUDGETS)"
}

# Inputs take the correction off and outputs add it, so that every delay of
# a clock must show the same correction against its budget
set references {}
dict for {key entry} $delays {
    lassign $key direction clock
    lassign $entry value pin
    set budget [lindex [dict get $budgets $key] 0]
    set correction [expr {$direction eq "input" ? $budget - $value : $value - $budget}]
    dict lappend references $clock [list $pin $correction]
}

set failed 0
dict for {clock entries} $references {
    lassign [lindex $entries 0] pin correction
    foreach entry $entries {
        if {[lindex $entry 0] ne $pin || abs([lindex $entry 1] - $correction) > 0.005} {
            fail "the port delays of $clock name more than one reference or correction"
        }
    }
    if {![dict exists $arrivals $clock $pin]} {
        fail "reference $pin has no arrival on $clock"
    }
    set values [dict values [dict get $arrivals $clock]]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {[dict get $arrivals $clock $pin] - $mean}]
    set apart  [expr {$offset - $correction}]
    puts [format "reference %-8s %-2s mean %7.2f ps  register %+6.2f  correction %+5.1f  effective %+6.2f ps" \
        $clock $corner $mean $offset $correction $apart]
    if {abs($apart) > $tolerance} {
        puts "FAIL $sdc at $corner: the effective reference of $clock is [format %+.2f $apart] ps from the mean,\
            over $tolerance ps"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "PASS $sdc reads alone at $corner"
