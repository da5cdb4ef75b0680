# -----------------------------------------------------------------------------
# read_sdc_alone.tcl : a hand-off SDC read alone in the timer
# -----------------------------------------------------------------------------

# Environment: LIBS, NETLIST, TOP, SDC. The SDC is read with no helper and
# no other file, and every message of the timer fails the read, since a
# constraint that the timer drops with a warning is lost to the integrator.

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

utl::teeStringBegin
set status [catch {read_sdc $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$status} {
    puts "FAIL $::env(SDC): $message"
    exit 1
}
if {[regexp {\[(WARNING|ERROR) [^\]]+\][^\n]*} $log finding]} {
    puts "FAIL $::env(SDC): $finding"
    exit 1
}

# Mode and derates as the specification asks
set text [read [open $::env(SDC)]]
set mode [expr {[string match *shift* [file tail $::env(SDC)]] ? 1 : 0}]
foreach {pattern what} [list \
        "set_case_analysis $mode \\\[get_ports \\{?scan_en\\}?\\\]" "scan_en held at $mode" \
        {set_timing_derate -cell_delay -late 1\.1000? \[get_lib_cells \{?fakeregfile_128x64} "the SRAM's 10% late derate" \
        {set_timing_derate -late 1\.050*} "the 5% late derate"] {
    if {![regexp -- $pattern $text]} {
        puts "FAIL $::env(SDC): no line for $what"
        exit 1
    }
}
puts "PASS $::env(SDC) reads alone"
