# -----------------------------------------------------------------------------
# synth_hierarchy.tcl : gatesyn synthesis with the hierarchy kept
# -----------------------------------------------------------------------------

# =============================================================================
# Arguments
# =============================================================================

set top        ""
set out        ""
set sdc        ""
set libs       {}
set dont_use   {}
set parameters {}
set blackbox   {}
set threads    1
set sources    {}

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
            default   { error "synth_hierarchy.tcl: unexpected word '$word' after '$key'" }
        }
    }
}

foreach {name value} [list -top $top -out $out -sdc $sdc -lib $libs -- $sources] {
    if {$value eq ""} { error "synth_hierarchy.tcl: $name is missing" }
}

file mkdir $out
set_thread_count $threads

# =============================================================================
# Libraries and design
# =============================================================================

foreach lib $libs {
    read_liberty $lib
}
set_dont_use $dont_use

# Every module instance stays a unit of its own. Logic is still optimized
# over the borders and only then grouped back into the modules, so the units
# add up to the flat synthesis of synth.tcl.
set_keep_hierarchy -all -across
set_flatten_separator /

set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach module $blackbox {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options $sources

# Same register rules, derate and clock latency as synth.tcl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc
set_timing_derate -late -cell_delay 1.10
set_clock_latency 0 [all_clocks]

synthesize -effort high

# =============================================================================
# Results
# =============================================================================

write_netlist $out/synth_hierarchy.v
report_results    > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt

# =============================================================================
# Cells by unit
# =============================================================================

# Module of every instance, from the netlist just written
set netlist [open $out/synth_hierarchy.v r]
set lines [split [read $netlist] "\n"]
close $netlist

set modules {}
foreach line $lines {
    if {[regexp {^module ([^ (]+)} $line -> module]} {
        dict set modules $module {}
    }
}
set module ""
foreach line $lines {
    if {[regexp {^module ([^ (]+)} $line -> module]} {
        continue
    }
    # Escaped instance names (generate scopes) end in a space
    if {[regexp {^\s+(\S+) \\?(\S+)\s+\($} $line -> type instance] && [dict exists $modules $type]} {
        dict set modules $module $instance $type
    }
}

set unit_module [dict create $top $top]
proc walk {path module} {
    global modules unit_module
    dict for {instance type} [dict get $modules $module] {
        dict set unit_module "$path/$instance" $type
        walk "$path/$instance" $type
    }
}
walk $top $top

# Standard cells, registers and area of each unit with its children, and
# blocks (SRAMs, black boxes) apart
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
foreach unit [dict keys $unit_module] {
    foreach figure {cells own flops area blocks} {
        set ${figure}($unit) 0
    }
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set parts [lrange [split $name /] 0 end-1]
    set units [list $top]
    for {set depth 1} {$depth <= [llength $parts]} {incr depth} {
        lappend units [join [concat $top [lrange $parts 0 $depth-1]] /]
    }
    if {![dict exists $unit_module [lindex $units end]]} {
        error "synth_hierarchy.tcl: $name lies in no instance of the netlist"
    }

    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        foreach unit $units {
            incr blocks($unit)
        }
        continue
    }
    set flop [dict exists $registers $name]
    set cell_area [get_property $cell area]
    foreach unit $units {
        incr cells($unit)
        incr flops($unit) $flop
        set area($unit) [expr {$area($unit) + $cell_area}]
    }
    incr own([lindex $units end])
}

set report [open $out/cells_by_unit.rpt w]
puts $report "level $top, hierarchy kept, cells of each unit with its children"
puts $report ""
puts $report [format "%-44s %-24s %8s %8s %8s %9s %6s" unit module cells own flops area_um2 blocks]
foreach unit [lsort [dict keys $unit_module]] {
    set depth [expr {[llength [split $unit /]] - 1}]
    set label "[string repeat {  } $depth][lindex [split $unit /] end]"
    set module [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} [dict get $unit_module $unit] {}]
    puts $report [format "%-44s %-24s %8d %8d %8d %9.1f %6d" $label $module \
        $cells($unit) $own($unit) $flops($unit) $area($unit) $blocks($unit)]
}
close $report
