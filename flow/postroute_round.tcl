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

# Extracted parasitics
read_extracted $build_dir/$input.odb $build_dir/$input
allow_input_reference_spread
report_stage "round $round, extracted"
set counts [violations]
utl::report "Round $round violations: $counts"
set status [open $build_dir/postroute_round$round.status w]

# After the timing rounds, a round repairs only slew and capacitance, and
# only while some are left
set electrical [expr {[dict get $counts slew] + [dict get $counts capacitance]}]
set timing_round [expr {$round <= $::env(TIMING_ROUNDS)}]
if {[tcl::mathop::+ {*}[dict values $counts]] == 0 || $round == $::env(ROUND_LIMIT)
    || (!$timing_round && $electrical == 0)} {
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
if {$timing_round} {
    if {[catch {repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 100} message]} {
        utl::warn FLW 61 "Setup repair stopped: $message"
        if {[catch {repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 100 \
                        -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
            utl::warn FLW 62 "Setup repair by sizing stopped as well: $message"
        }
    }
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
}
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
