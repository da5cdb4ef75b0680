# -----------------------------------------------------------------------------
# floorplan.tcl : top outline, slice array, keep-outs and pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $common_dir/floorplan.tcl
source $common_dir/report.tcl

load_design netlist
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Outline
# =============================================================================

# Two rows of four slices between edge strips. The west and east strips hold
# the pixel and false-color registers, the north strip the register port,
# broadcast root, arbiter and metadata, the south strip the scan ports and
# the room kept for the readout move. Strip and channel sizes are multiples
# of 0.432 um in x and of two rows in y.
set slice_master [[ord::get_db] findMaster hga_slice]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set strip_west    25.92
set strip_east    25.92
set strip_north   16.20
set strip_south   16.20
set channel_x     10.368
set channel_y     8.64
set margin        1.08

set die_width  [expr {$strip_west + 4 * $slice_width + 3 * $channel_x + $strip_east}]
set die_height [expr {$strip_south + 2 * $slice_height + $channel_y + $strip_north}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Slices
# =============================================================================

# Row 0 (north) faces its signal edge to the north strip and row 1 (south)
# to the south strip, so every clock pin faces the central channel. Columns
# alternate with their mirror image.
set row_y [list \
    [expr {$strip_south + $slice_height + $channel_y}] \
    $strip_south]
set row_orient {{R0 MY} {MX R180}}

for {set index 0} {$index < 8} {incr index} {
    set row    [expr {$index / 4}]
    set column [expr {$index % 4}]
    set x [expr {$strip_west + $column * ($slice_width + $channel_x)}]
    set y [lindex $row_y $row]
    set orient [lindex $row_orient $row [expr {$column % 2}]]
    place_macro -macro_name u_slice_$index -location [list $x $y] -orientation $orient
}

# =============================================================================
# Keep-outs
# =============================================================================

# Halos on the slices
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst \
            [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
            [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
    }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The channels between slice columns are too narrow for taps and carry
# wires alone.
block_short_rows $block 14.0

# Rows along the south edge under the middle slices stay empty for the port
# buffers that the readout move adds there. The blockage is soft, because
# those rows keep their taps for the buffers to come.
set reserve_left   [expr {$strip_west + $slice_width}]
set reserve_right  [expr {$die_width - $strip_east - $slice_width}]
set reserve_height 4.32
create_blockage -soft -region [list $reserve_left $margin $reserve_right [expr {$margin + $reserve_height}]]

# =============================================================================
# Pins
# =============================================================================

set edge_low_x  $strip_west
set edge_high_x [expr {$die_width - $strip_east}]
set edge_low_y  $strip_south
set edge_high_y [expr {$die_height - $strip_north}]

place_pin_groups {pix_*} left  $edge_low_y $edge_high_y
place_pin_groups {fc_*}  right $edge_low_y $edge_high_y

# South edge: each slice's four chains under its own column, so that a chain
# of the far row crosses the die once and not also half its width, and the
# top's own chains and scan_en just west of the M7 band that the readout
# stream takes in revision B. The middle columns keep clear of the band.
set band_low  [expr {$die_width / 2 - 18}]
set band_high [expr {$die_width / 2 + 18}]
for {set column 0} {$column < 4} {incr column} {
    set left  [expr {$strip_west + $column * ($slice_width + $channel_x)}]
    set right [expr {$left + $slice_width}]
    if {$column == 1} {
        set right [expr {$band_low - 34}]
    } elseif {$column == 2} {
        set left [expr {$band_high + 4}]
    }
    set names {}
    foreach index [list $column [expr {$column + 4}]] {
        for {set chain [expr {4 * $index}]} {$chain < 4 * ($index + 1)} {incr chain} {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left $right] -pin_names $names
}
set own_scan_pins [list scan_en]
for {set chain 32} {$chain < 36} {incr chain} {
    lappend own_scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$band_low - 30}] [expr {$band_low - 4}]] \
    -pin_names $own_scan_pins

# North edge: the register port above the west column, the record stream in
# the middle, and each column's metadata above that column.
set column_spans {}
for {set column 0} {$column < 4} {incr column} {
    set left [expr {$strip_west + $column * ($slice_width + $channel_x)}]
    lappend column_spans [format "top:%.3f-%.3f" $left [expr {$left + $slice_width}]]
}
set_io_pin_constraint -region [lindex $column_spans 0] \
    -pin_names [lmap port [get_ports {cfg_* reg_clk reg_rst_n rst_n}] {get_full_name $port}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$die_width / 2 - 60}] [expr {$die_width / 2 + 60}]] \
    -pin_names [lmap port [get_ports {ro_*}] {get_full_name $port}]
for {set column 0} {$column < 4} {incr column} {
    set names {}
    foreach index [list $column [expr {$column + 4}]] {
        lappend names "meta_valid\[$index\]"
        for {set bit [expr {16 * $index}]} {$bit < 16 * ($index + 1)} {incr bit} {
            lappend names "meta_maxcll\[$bit\]" "meta_maxfall\[$bit\]"
        }
    }
    set_io_pin_constraint -region [lindex $column_spans $column] -pin_names $names
}

# Clock in the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# =============================================================================
# Scan flops
# =============================================================================

source $common_dir/scan_swap.tcl

# =============================================================================
# Edge registers
# =============================================================================

# The pixel input and false-color output registers stay in their edge
# strips, so that the port side keeps a short path and the slices get a whole
# cycle to and from the edge.
set strip_bottom $strip_south
set strip_top    [expr {$die_height - $strip_north}]
keep_in_region $block pixel_inputs \
    [list $margin $strip_bottom [expr {$strip_west - $halo_x}] $strip_top] \
    {^u_pixel_io\.slice_pix_}
keep_in_region $block false_color_outputs \
    [list [expr {$die_width - $strip_east + $halo_x}] $strip_bottom [expr {$die_width - $margin}] $strip_top] \
    {^u_pixel_io\.fc_}

check_macros $block
write_stage floorplan
report_floorplan floorplan
