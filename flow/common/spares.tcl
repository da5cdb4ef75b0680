# -----------------------------------------------------------------------------
# spares.tcl : spare cell clusters for metal-only fixes
# -----------------------------------------------------------------------------

# =============================================================================
# Cluster contents
# =============================================================================

# Masters and counts of one cluster. The kit has no two-input mux, so an
# AO22 with one of the inverters stands in for it. The flop's clock pin is
# tied low like every other input, so it is no sink of the tree.
set spare_flavour L
set spare_mix {
    INVx1     3
    NAND2x1   3
    NOR2x1    3
    AOI21x1   1
    OAI21x1   1
    AO22x1    1
    XOR2x1    1
    BUFx2     1
    DFFHQNx1  1
    TIEHIx1   1
}

# A level may give its clusters other mixes in turn
if {![info exists spare_mixes]} {
    set spare_mixes [list $spare_mix]
}

# Tie-low cells hold the inputs of a cluster, one for each 16 pins or part
set spare_tie_master  TIELOx1
set spare_tie_pins    16

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_flavour]
    if {$master eq "NULL"} {
        error "no spare master $name"
    }
    return $master
}

# =============================================================================
# Free room
# =============================================================================

# Cell area and row area in square bins, so that each cluster can go to the
# emptiest rows near its grid point
proc spare_occupancy {block bin} {
    set dbu  [$block getDefUnits]
    set step [expr {round($bin * $dbu)}]
    set rows [dict create]
    set used [dict create]

    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            set key [list [expr {$x / $step}] [expr {[$box yMin] / $step}]]
            set width [expr {min($step, [$box xMax] - $x)}]
            dict incr rows $key [expr {$width * ([$box yMax] - [$box yMin])}]
        }
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::tap_master} {
            continue
        }
        lassign [$inst getLocation] x y
        set key [list [expr {$x / $step}] [expr {$y / $step}]]
        dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
    }

    # Bins under a placement blockage are no room for spares, because the
    # rows there are kept for other cells or for none
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        for {set column [expr {[$box xMin] / $step}]} {$column <= ([$box xMax] - 1) / $step} {incr column} {
            for {set row [expr {[$box yMin] / $step}]} {$row <= ([$box yMax] - 1) / $step} {incr row} {
                dict unset rows [list $column $row]
            }
        }
    }
    return [list $rows $used $step]
}

# The nearest window of three by three bins, within a radius, whose rows
# are filled to at most the given share; where none is, the emptiest one
proc spare_free_spot {occupancy x y radius fill_limit} {
    lassign $occupancy rows used step
    set centre_column [expr {$x / $step}]
    set centre_row    [expr {$y / $step}]
    set reach [expr {int(ceil($radius / double($step)))}]

    set nearest {}
    set nearest_distance {}
    set emptiest {}
    set emptiest_fill 2.0
    for {set column [expr {$centre_column - $reach}]} {$column <= $centre_column + $reach} {incr column} {
        for {set row [expr {$centre_row - $reach}]} {$row <= $centre_row + $reach} {incr row} {
            if {![dict exists $rows [list $column $row]]} {
                continue
            }
            set area 0
            set taken 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                    if {[dict exists $rows $key]} {
                        incr area [dict get $rows $key]
                        incr taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
                    }
                }
            }
            set fill [expr {double($taken) / $area}]
            set spot [list [expr {$column * $step + $step / 2}] [expr {$row * $step + $step / 2}]]
            set distance [expr {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y)}]
            if {$fill <= $fill_limit && ($nearest eq {} || $distance < $nearest_distance)} {
                set nearest $spot
                set nearest_distance $distance
            }
            if {$fill < $emptiest_fill} {
                set emptiest $spot
                set emptiest_fill $fill
            }
        }
    }
    if {$nearest ne {}} {
        return $nearest
    }
    if {$emptiest eq {}} {
        error "no rows within [expr {$radius / double([[ord::get_db_block] getDefUnits])}] um of a spare grid point"
    }
    return $emptiest
}

# =============================================================================
# Clusters
# =============================================================================

# One cluster at a point in database units: its cells are stacked at the
# point and the legalizer spreads them over the free sites around it. Every
# input pin goes to a tie-low net, outputs stay open, and cells and tie nets
# are dont_touch so that no repair reuses them.
proc add_spare_cluster {block index x y} {
    set mix [lindex $::spare_mixes [expr {$index % [llength $::spare_mixes]}]]
    set inputs 0
    foreach {name count} $mix {
        foreach mterm [[spare_master $name] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs $count
            }
        }
    }
    set tie_count [expr {($inputs + $::spare_tie_pins - 1) / $::spare_tie_pins}]

    set cells {}
    set ties {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block [spare_master $::spare_tie_master] spare_${index}_low$tie]
        set net  [odb::dbNet_create $block spare_${index}_tie$tie]
        $net setSigType SIGNAL
        [$inst findITerm L] connect $net
        lappend cells $inst
        lappend ties $net
    }

    set number 0
    set pin 0
    foreach {name count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [spare_master $name] [format spare_%d_%02d $index $number]]
            incr number
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                $iterm connect [lindex $ties [expr {$pin % $tie_count}]]
                incr pin
            }
            lappend cells $inst
        }
    }

    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    return [llength $cells]
}

# Clusters at the given points (um). Each goes to the nearest rows within
# the radius of its point that are no fuller than the limit. The report
# lists every cluster.
proc place_spare_clusters {block points radius fill_limit report} {
    set dbu [$block getDefUnits]
    set occupancy [spare_occupancy $block 2.16]
    set radius_dbu [expr {round($radius * $dbu)}]

    set file [open $report w]
    puts $file [format "%-8s %10s %10s %10s %10s %6s" cluster grid_x grid_y placed_x placed_y cells]
    set index 0
    set total 0
    foreach point $points {
        lassign $point x y
        lassign [spare_free_spot $occupancy [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
            $radius_dbu $fill_limit] spot_x spot_y
        set count [add_spare_cluster $block $index $spot_x $spot_y]

        # The cluster's window counts as full, so that no later cluster
        # lands on it
        lassign $occupancy rows used step
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$spot_x / $step + $dx}] [expr {$spot_y / $step + $dy}]]
                if {[dict exists $rows $key]} {
                    dict set used $key [dict get $rows $key]
                }
            }
        }
        set occupancy [list $rows $used $step]
        puts $file [format "%-8d %10.3f %10.3f %10.3f %10.3f %6d" $index $x $y \
            [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}] $count]
        incr index
        incr total $count
    }
    puts $file "spare cells: $total in $index clusters"
    close $file
    puts "spare cells: $total in $index clusters"
    return $total
}

# Grid points over the core, one in the middle of each of columns x rows
# equal tiles
proc spare_grid {block columns rows} {
    set dbu  [$block getDefUnits]
    set core [$block getCoreArea]
    set width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
    set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list \
                [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $width / $columns}] \
                [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $height / $rows}]]
        }
    }
    return $points
}
