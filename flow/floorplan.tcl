# Floorplan, macros and pins of otfs_demod
source [file join [file dirname [info script]] common.tcl]

# Netlist
read_physical_libraries
read_corners
read_verilog $build_dir/synth.v
link_design otfs_demod
read_constraints
set_dont_use $dont_use_cells

# Synthesis buffers
# ABC buffers about as many nets as it has logic cells. We remove them all
# and let repair_design buffer from placement.
remove_buffers

# Area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set scan_map [dict create {*}$scan_masters]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_map [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_map [$master getName]]]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    }
}
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
utl::report [format "Cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]

# Macro rows
# Rows run west to east. The gap in each row holds the logic and pins that
# serve that edge, and takes all width the macros leave.
set north_row {u_obs_bank0 u_belief_p0_h0 gap u_belief_p0_h1 u_obs_bank1}
set south_row {u_path_mem u_belief_p1_h0 u_frame_buf0 gap u_frame_buf1 u_belief_p1_h1}
set joint 6.0
set gap_keepout 10.0
set pin_halo 30.0
set minimum_gap 300.0

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] /] end-1]
    if {$unit ni [concat $north_row $south_row]} {
        utl::error FLW 1 "Macro [$inst getName] has no place in the macro rows"
    }
    dict set macros $unit $inst
}
foreach unit [concat $north_row $south_row] {
    if {$unit ne "gap" && ![dict exists $macros $unit]} {
        utl::error FLW 2 "No macro found for $unit"
    }
}

proc macro_size {unit} {
    global macros dbu
    set master [[dict get $macros $unit] getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc row_length {row} {
    global joint gap_keepout minimum_gap
    set length [expr {2 * $gap_keepout + $minimum_gap}]
    set previous gap
    foreach unit $row {
        if {$unit ne "gap"} {
            set length [expr {$length + [lindex [macro_size $unit] 0]}]
            if {$previous ne "gap"} {
                set length [expr {$length + $joint}]
            }
        }
        set previous $unit
    }
    return $length
}

proc row_height {row} {
    set height 0.0
    foreach unit $row {
        if {$unit ne "gap"} {
            set height [expr {max($height, [lindex [macro_size $unit] 1])}]
        }
    }
    return $height
}

# Core size
# The outline was fixed at RTL freeze, so utilisation is measured here
# rather than set.
set core_width 3699.36
set core_height 926.10
set row_limit [expr {max([row_length $north_row], [row_length $south_row])}]
if {$core_width < $row_limit} {
    utl::error FLW 3 [format "Core width %.0f um is below the macro rows' %.0f um" $core_width $row_limit]
}

foreach lib [$db getLibs] {
    set found [$lib findSite CoreSite]
    if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set site_height [expr {double([$site getHeight]) / $dbu}]

set band_height [expr {$core_height - [row_height $north_row] - [row_height $south_row] - 2 * $pin_halo}]
if {$band_height < 100.0} {
    utl::error FLW 4 [format "Central band of %.0f um is too narrow for the lanes" $band_height]
}

# Pins sit on the die edge, outside the core
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $site_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

set utilisation [expr {100.0 * $placed_area / ($core_width * $core_height)}]
utl::report [format "Core %.2f x %.2f um, utilisation %.1f%% with scan flops" $core_width $core_height $utilisation]

# The sizing goes into the database, where the floorplan check reads it
odb::dbDoubleProperty_create $block floorplan_utilisation $utilisation
odb::dbDoubleProperty_create $block floorplan_row_limit $row_limit

# Tracks
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get the
# cell pitches of 0.48 um in x and 0.42 um in y. TopMetal1 carries only the
# grid and TopMetal2 stays with the chip, so neither gets signal tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Macro placement
# The north row keeps R0, so its pin edge (the bottom in the LEF) faces the
# band. The south row is mirrored (MX) for the same reason. Each row fills
# from both core ends towards its gap.
proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

set placements {}
proc place_row {row side} {
    global core_llx core_lly core_urx core_ury site_width site_height joint placements macros
    set split [lsearch $row gap]
    set west [lrange $row 0 [expr {$split - 1}]]
    set east [lreverse [lrange $row [expr {$split + 1}] end]]

    set orientation [expr {$side eq "north" ? "R0" : "MX"}]
    set x $core_llx
    foreach unit $west {
        lassign [macro_size $unit] width height
        lappend placements [list $unit $side west [snap $x $core_llx $site_width up] $width $height $orientation]
        set x [expr {[snap $x $core_llx $site_width up] + $width + $joint}]
    }
    set x $core_urx
    foreach unit $east {
        lassign [macro_size $unit] width height
        set left [snap [expr {$x - $width}] $core_llx $site_width down]
        lappend placements [list $unit $side east $left $width $height $orientation]
        set x [expr {$left - $joint}]
    }
}
place_row $north_row north
place_row $south_row south

foreach placement $placements {
    lassign $placement unit side group x width height orientation
    if {$side eq "north"} {
        set y [snap [expr {$core_ury - $height}] $core_lly $site_height down]
    } else {
        set y $core_lly
    }
    place_macro -macro_name [[dict get $macros $unit] getName] -location [list $x $y] -orientation $orientation -exact
    [dict get $macros $unit] setPlacementStatus FIRM
}

# Keep-outs
# Every macro gets a hard placement blockage over its pin halo and 10 um on
# each side that is not at the core edge, which also fills the joints.
proc add_blockage {x1 y1 x2 y2} {
    global block dbu
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

foreach placement $placements {
    lassign $placement unit side
    set box [[dict get $macros $unit] getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {$x1 > $core_llx + 0.01} { set x1 [expr {$x1 - $gap_keepout}] }
    if {$x2 < $core_urx - 0.01} { set x2 [expr {$x2 + $gap_keepout}] }
    if {$side eq "north"} {
        set y1 [expr {$y1 - $pin_halo}]
        set y2 $core_ury
    } else {
        set y1 $core_lly
        set y2 [expr {$y2 + $pin_halo}]
    }
    add_blockage $x1 $y1 $x2 $y2
}

# Rows go from the keep-outs too, so no short row is left in a joint where
# the Metal1 rails would reach no strap.
cut_rows -halo_width_x $gap_keepout -halo_width_y $pin_halo -row_min_width 20

# Pin regions
# Sample and path-list pins enter in the south gap, LLRs leave in the north
# gap, the ring uses the east end of the band and the clock, reset and scan
# pins the west end.
proc gap_span {side} {
    global placements core_llx core_urx gap_keepout
    set west_end $core_llx
    set east_end $core_urx
    foreach placement $placements {
        lassign $placement unit row group x width
        if {$row ne $side} continue
        if {$group eq "west"} {
            set west_end [expr {max($west_end, $x + $width)}]
        } else {
            set east_end [expr {min($east_end, $x)}]
        }
    }
    return [list [expr {$west_end + $gap_keepout}] [expr {$east_end - $gap_keepout}]]
}

set band_bottom [expr {$core_lly + [row_height $south_row] + $pin_halo}]
set band_top [expr {$core_ury - [row_height $north_row] - $pin_halo}]
lassign [gap_span south] south_west south_east
lassign [gap_span north] north_west north_east

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set_io_pin_constraint -region bottom:$south_west-$south_east \
    -pin_names [port_names {s_axis_sample_* path_list_*}]
set_io_pin_constraint -region top:$north_west-$north_east \
    -pin_names [port_names {m_axis_llr_*}]
set_io_pin_constraint -region right:$band_bottom-$band_top \
    -pin_names [port_names {ring_in_* ring_out_*}]
set_io_pin_constraint -region left:$band_bottom-$band_top \
    -pin_names [port_names {core_clk ring_clk core_rst_n ring_rst_n scan_*}]
place_pins -hor_layers Metal3 -ver_layers Metal4

utl::report [format "Gaps: south %.1f to %.1f um, north %.1f to %.1f um" $south_west $south_east $north_west $north_east]
save_stage floorplan
