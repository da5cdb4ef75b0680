# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------

# =============================================================================
# Arguments
# =============================================================================

set top       ""
set out       ""
set sdc       ""
set libs      {}
set dont_use  {}
set parameters {}
set blackbox  {}
set threads   1
set clock_gate ""
set gate_bits  ""
set sources   {}

set key ""
foreach word $argv {
    if {$key eq "--"} {
        lappend sources $word
    } elseif {[string match -* $word]} {
        set key $word
    } else {
        switch -- $key {
            -top      { set top $word }
            -out      { set out $word }
            -sdc      { set sdc $word }
            -lib      { lappend libs $word }
            -dont_use { lappend dont_use $word }
            -param    { lappend parameters $word }
            -blackbox { lappend blackbox $word }
            -threads  { set threads $word }
            -clock_gate { set clock_gate $word }
            -gate_bits  { set gate_bits $word }
            default   { error "synth.tcl: unexpected word '$word' after '$key'" }
        }
    }
}

foreach {name value} [list -top $top -out $out -sdc $sdc -lib $libs -- $sources] {
    if {$value eq ""} { error "synth.tcl: $name is missing" }
}

file mkdir $out
set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# The first library sets the time unit (ps), so the SRAM, in ns, comes last
foreach lib $libs {
    read_liberty $lib
}
set_dont_use $dont_use

# =============================================================================
# Design
# =============================================================================

set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach module $blackbox {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options $sources

# Registers keep their names and polarity, so that sign-off's register
# tracing and the equivalence check can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# =============================================================================
# Constraints
# =============================================================================

read_sdc -read_dir /opt/signoff $sdc

# Synthesis takes 5% more late derate than sign-off, as room for placement
set_timing_derate -late -cell_delay 1.10

# Port budgets count from the mean clock arrival at the registers, so every
# register takes its clock at 0 here, as sign-off measures the ports. Left to
# its own tree estimate, synthesis would give inputs the tree's depth.
set_clock_latency 0 [all_clocks]

# =============================================================================
# Synthesis
# =============================================================================

# Register enables become clock gates of the named cell, in groups of the
# given least and most bits. The test enable of each gate is tied low here
# and taken to scan_en by the scan swap after the floorplan.
if {$clock_gate ne ""} {
    lassign [split $gate_bits :] least most
    set_clock_gating -cells $clock_gate -min_bits $least -max_bits $most
}

# High effort gave about 4% fewer slice cells than the default
synthesize -effort high -stages $out/stages

# =============================================================================
# Results
# =============================================================================

write_netlist $out/synth.v
if {$clock_gate ne ""} {
    write_hints $out/hints
}
write_register_record $out/registers.tsv

report_results                  > $out/results.rpt
report_cell_usage               > $out/cell_usage.rpt
report_estimate -path_count 4   > $out/estimate.rpt
report_checks -path_count 20    > $out/paths.rpt
report_checks -path_count 2000 -format end > $out/endpoints.rpt
report_check_types -violators   > $out/design_rules.rpt

# Cells by threshold voltage, macros and black boxes apart
set flavours {RVT 0 LVT 0 SLVT 0}
set macros {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R  { dict incr flavours RVT }
        *_ASAP7_75t_L  { dict incr flavours LVT }
        *_ASAP7_75t_SL { dict incr flavours SLVT }
        default        { dict lappend macros $master [get_full_name $cell] }
    }
}

set total 0
dict for {flavour count} $flavours {
    incr total $count
}
set report [open $out/cells.rpt w]
puts $report [format "%-24s %8s %7s" "level $top" cells share]
dict for {flavour count} $flavours {
    puts $report [format "%-24s %8d %6.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report [format "%-24s %8d" "standard cells" $total]
dict for {master instances} $macros {
    puts $report [format "%-24s %8d" $master [llength $instances]]
}
close $report
