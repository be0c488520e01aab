# One timing ECO round of otfs_demod at 8.70 ns, on extracted parasitics
source [file join $::env(PROJECT_ROOT) flow common.tcl]
set ::clock_tree_built 1
set round $::env(ROUND)
set input $::env(ROUND_INPUT)
open_stage $input
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set_propagated_clock [all_clocks]

proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_places {} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Sign-off's setup slack can differ from the flow's by a few picoseconds,
# so the rounds go on until the worst slack is 0.02 ns clear of zero.
set setup_guard_ns 0.02

proc violations {} {
    global setup_guard_ns
    return [list \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        setup_guard [expr {[sta::worst_slack -max] < $setup_guard_ns}]]
}

# Extracted parasitics
read_extracted $build_dir/$input.odb $build_dir/$input
allow_input_reference_spread
report_stage "ECO round $round, extracted"
set counts [violations]
utl::report "ECO round $round violations: $counts"
set status [open $build_dir/eco_round$round.status w]

# After the timing rounds, a round repairs only slew and capacitance, and
# only while some are left
set electrical [expr {[dict get $counts slew] + [dict get $counts capacitance]}]
set timing_round [expr {$round <= $::env(TIMING_ROUNDS)}]
if {[tcl::mathop::+ {*}[dict values $counts]] == 0 || $round == $::env(ROUND_LIMIT)
    || (!$timing_round && $electrical == 0)} {
    report_checks -path_delay max -corner slow -group_path_count 20 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts $status [list done $counts]
    close $status
    exit
}

set pins_before [net_pins]
set places_before [cell_places]

# Series buffers on the violating paths
# Setup repair left strings of single-load buffers on the lane paths. A
# buffer driven by another buffer on a short wire only adds delay, so its
# loads move to its input net and it goes. Repeaters on wires over 25 um of
# half perimeter, and clock, hold and port nets, stay.
set series_span_um 25
proc data_path_buffers {} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -slack_max 0 \
        -group_path_count 5000 -endpoint_path_count 50 \
        -unique_paths_to_endpoint -format full
    set text [sta::redirect_string_end]
    set names {}
    set on_data 0
    foreach line [split $text \n] {
        if {[string match "Startpoint:*" $line]} {
            set on_data 0
        } elseif {[string match "*data arrival time*" $line]} {
            set on_data -1
        } elseif {$on_data >= 0 && [regexp {\s[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> inst_name pin_name cell]} {
            if {$pin_name eq "CLK"} {
                set on_data 1
            } elseif {$on_data == 1 && [string match sg13g2_buf_* $cell]} {
                dict set names $inst_name 1
            }
        }
    }
    return [dict keys $names]
}

proc net_half_perimeter {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc remove_series_buffer {name} {
    global block series_span_um
    # The report prints names without the escapes that the database keeps
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
        return 0
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [string match hold* [$inst getName]]} {
        return 0
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
        return 0
    }
    if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} {
        return 0
    }
    if {[$in_net getSigType] ne "SIGNAL" || [$out_net getSigType] ne "SIGNAL"} {
        return 0
    }
    set in_iterms [$in_net getITerms]
    if {[llength $in_iterms] != 2} {
        return 0
    }
    foreach iterm $in_iterms {
        if {[$iterm getInst] ne $inst} {
            set driver [$iterm getInst]
        }
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return 0
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    # A repeater on a long wire stays: the merged net must be short
    set span [net_half_perimeter [concat [$driver findITerm X] $loads]]
    if {$span > $series_span_um * [$block getDbUnitsPerMicron]} {
        return 0
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    utl::report "Series buffer $name removed: [llength $loads] loads move to [$in_net getName] of [$driver getName]"
    return 1
}

# Repair
# Sizing and pin swaps only, so that every unchanged net keeps its extracted
# parasitics. Buffering stops on the routed base (RSZ-0074), and the
# resizer's own buffer removal crashed.
global_route -start_incremental

if {$timing_round} {
    set removed 0
    foreach name [data_path_buffers] {
        incr removed [remove_series_buffer $name]
    }
    utl::report "ECO round $round: $removed series buffers removed"
    report_stage "ECO round $round, series buffers removed"
}

# Slew and capacitance
# A driver over either limit takes its stronger twin in place, so the net
# and its wires stay.
strengthen_drivers -max_capacitance
strengthen_drivers -max_slew

if {$timing_round} {
    # Repeaters at weak drivers
    # A one-input-size gate (nand3_1, nand4_1, xor2_1 and the like) on a long
    # single-load wire of a path inside the guard has no larger size to take, and the
    # resizer's buffering stops on the routed base (RSZ-0074). We put a buf_4
    # beside the driver, so the gate sees one short input and the buffer drives
    # the wire.
    set repeater_cap_pf 0.015
    set repeater_slew_ns 0.3
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -slack_max $setup_guard_ns -group_path_count 50 \
        -endpoint_path_count 1 -fields {fanout cap slew} -digits 4 -format full
    set path_text [sta::redirect_string_end]
    set weak_drivers {}
    set on_data 0
    foreach line [split $path_text \n] {
        if {[string match "Startpoint:*" $line]} {
            set on_data 0
        } elseif {[string match "*data arrival time*" $line]} {
            set on_data -1
        } elseif {$on_data >= 0 && [regexp {^\s*(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> fanout cap slew inst_name pin_name cell]} {
            if {$pin_name eq "Q"} {
                set on_data 1
            } elseif {$on_data == 1 && $fanout == 1 && $cap > $repeater_cap_pf && $slew > $repeater_slew_ns
                      && ![string match sg13g2_buf_* $cell] && ![string match sg13g2_dly* $cell]} {
                dict set weak_drivers "$inst_name/$pin_name" 1
            }
        }
    }
    set repeaters 0
    set repeater_master [[ord::get_db] findMaster sg13g2_buf_4]
    foreach driver_pin [dict keys $weak_drivers] {
        regexp {^(.*)/([^/]+)$} $driver_pin -> inst_name pin_name
        set cell [sta::find_instance $inst_name]
        if {$cell eq "NULL" || $cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        set output [$inst findITerm $pin_name]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set name "eco_repeater_${round}_$repeaters"
        set repeater [odb::dbInst_create $block $repeater_master $name]
        set repeater_net [odb::dbNet_create $block "${name}_net"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $repeater_net
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $repeater_net
        set box [$inst getBBox]
        $repeater setLocation [$box xMin] [$box yMin]
        $repeater setPlacementStatus PLACED
        utl::report "Repeater $name after $driver_pin ([[$inst getMaster] getName]) to [[[lindex $loads 0] getInst] getName]"
        incr repeaters
    }
    utl::report "ECO round $round: $repeaters repeaters at weak drivers"
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
}
report_stage "ECO round $round, repaired"

# Legalise
# Lock unchanged cells, so that only resized and new cells move
set locked {}
set places_now [cell_places]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
    if {[dict get $places_before $name] eq [dict get $places_now $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
set moved {}
dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]}]
    set names {}
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        lappend names $inst_name/[[$iterm getMTerm] getName]
        if {[dict exists $moved $inst_name]} {
            set changed 1
        }
    }
    if {!$changed && [lsort $names] ne [dict get $pins_before $name]} {
        set changed 1
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::report "ECO round $round: $rerouted nets to reroute, [dict size $moved] cells new, resized or moved"
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Detailed route of the changed nets
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1

# Antennas
repair_routed_antennas $reports/eco_drc.rpt
global_connect
write_db $build_dir/eco_round$round.odb
puts $status [list repaired $counts]
close $status
