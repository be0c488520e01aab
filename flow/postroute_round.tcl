# One round of repair on the routed otfs_demod, on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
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

proc violations {} {
    return [list \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

# Drivers over their slew or capacitance limit
# repair_design judges long nets by its global-route estimate, which can
# come out under the extracted figure, so it leaves such nets over the
# limit. A buffer or register driver that the extraction finds over either
# limit takes its stronger twin in place. Other drivers are reported and
# left to repair_design.
set drive_twins {
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_sdfrbp_1  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_dfrbpq_2
    sg13g2_buf_1     sg13g2_buf_4
    sg13g2_buf_2     sg13g2_buf_4
    sg13g2_buf_4     sg13g2_buf_8
}

proc strengthen_drivers {check} {
    global drive_twins
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set swapped {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} continue
        set cell [sta::find_instance $inst_name]
        if {$cell eq "NULL" || $cell eq ""} continue
        set iterm [[sta::sta_to_db_inst $cell] findITerm $pin_name]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set driver_inst [$driver getInst]
        set driver_name [$driver_inst getName]
        if {[dict exists $swapped $driver_name]} continue
        set master [[$driver_inst getMaster] getName]
        if {![dict exists $drive_twins $master]} {
            utl::report "$check on [$net getName]: driver $driver_name ($master) has no twin here"
            continue
        }
        set twin [dict get $drive_twins $master]
        $driver_inst swapMaster [[ord::get_db] findMaster $twin]
        dict set swapped $driver_name $twin
        utl::report "$check on [$net getName] at $inst_name/$pin_name: $driver_name $master to $twin"
    }
    utl::report "Drivers given a stronger twin for $check: [dict size $swapped]"
}

# Extracted parasitics
read_extracted $build_dir/$input.odb $build_dir/$input
allow_input_reference_spread
report_stage "round $round, extracted"
set counts [violations]
utl::report "Round $round violations: $counts"
set status [open $build_dir/postroute_round$round.status w]
if {[tcl::mathop::+ {*}[dict values $counts]] == 0 || $round == $::env(ROUND_LIMIT)} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts $status [list done $counts]
    close $status
    exit
}

set pins_before [net_pins]
set places_before [cell_places]

# Repair
# The setup margin covers rerouted nets, which came out up to 0.2 ns slower
# than estimated.
global_route -start_incremental
strengthen_drivers -max_capacitance
strengthen_drivers -max_slew
repair_design -slew_margin 10 -cap_margin 10
# Buffering and buffer removal stop with RSZ-0074 where a global route
# misses a pin, so the pass then runs again with sizing and pin swaps only,
# as the ECO rounds do. Should that stop too, the round goes on to hold
# repair and the next extraction.
if {[catch {repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 100} message]} {
    utl::warn FLW 61 "Setup repair stopped: $message"
    if {[catch {repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 100 \
                    -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
        utl::warn FLW 62 "Setup repair by sizing stopped as well: $message"
    }
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
report_stage "round $round, repaired"

# Legalise
# Lock unchanged cells, so that only new, moved and resized cells move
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
utl::report "Round $round: $rerouted nets to reroute, [dict size $moved] cells new or moved"
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_postroute.rpt

# Detailed route of the changed nets
detailed_route \
    -output_drc $reports/postroute_drc.rpt \
    -verbose 1

# Antennas
repair_routed_antennas $reports/postroute_drc.rpt
global_connect
write_db $build_dir/postroute_round$round.odb
puts $status [list repaired $counts]
close $status
