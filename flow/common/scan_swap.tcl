# -----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their scan twins
# -----------------------------------------------------------------------------

# Every flop becomes the scan flop of the same edge and drive, with SE on
# scan_en. SI stays open until the chains are stitched after placement.
set scan_twin {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:DFF|DHL|DLL)[A-Z]*x[0-9]+)(_ASAP7_.*)$} $master -> kind flavour]} {
        continue
    }
    if {![dict exists $scan_twin $kind]} {
        error "flop [$inst getName] is a $master, which has no scan twin"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    set name [$inst getName]
    set twin [[ord::get_db] findMaster [dict get $scan_twin $kind]$flavour]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops"

# =============================================================================
# Clock gates of synthesis
# =============================================================================

# Synthesis ties the test enable of the gates that it infers low. Each is
# moved to scan_en, so that shift clocks every flop behind it. A test pin on
# any other net is left as the RTL wired it.
set gates_tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set test_net [$test_pin getNet]
    if {$test_net eq "NULL" || $test_net eq $scan_enable} {
        continue
    }
    set tied_low 0
    foreach iterm [$test_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied_low 1
        }
    }
    if {!$tied_low} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates_tied
}

puts "scan swap: $gates_tied clock gates take scan_en"
