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

proc violations {} {
    return [list \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

# Extracted parasitics
read_extracted $build_dir/$input.odb $build_dir/$input
report_stage "ECO round $round, extracted"
set counts [violations]
utl::report "ECO round $round violations: $counts"
set status [open $build_dir/eco_round$round.status w]
if {[tcl::mathop::+ {*}[dict values $counts]] == 0 || $round == $::env(ROUND_LIMIT)} {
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

# Useful skew at capture
# A missing capture register moves onto a branch of its leaf clock net (a
# buffer and delay cells, about 0.15 ns plus 0.2 ns a delay cell at slow and
# half that at fast). One branch serves one leaf net. Every register on it
# must keep skew_keep_ns of setup slack in the stage after and skew_hold_ns
# of hold at both corners at the branch's shift, or it stays on its leaf. A
# register already behind an ECO branch is not moved again, and the next
# round's extraction gives the branch's real delay.
set skew_keep_ns 0.3
set skew_hold_ns 0.05
set skew_branch_ns 0.15
set skew_cell_ns 0.2
set skew_cells_max 3
set skew_fast_ratio 0.5

proc worst_slack_through {min_max corner args} {
    set paths [find_timing_paths -path_delay $min_max -corner $corner {*}$args]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc eco_branch_cell {net loads master name} {
    global block
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set cell [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $branch
    $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $cell setPlacementStatus PLACED
    return $cell
}

set misses {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set skew_groups {}
foreach miss $misses {
    lassign $miss endpoint slack
    set flop_name [file dirname $endpoint]
    if {[file tail $endpoint] ne "D"} continue
    set cell [sta::find_instance $flop_name]
    if {$cell eq "NULL" || $cell eq ""} continue
    set flop [sta::sta_to_db_inst $cell]
    if {[$flop findITerm SCD] eq "NULL"} continue
    set clock_net [[$flop findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [string match eco_skew_* [[$driver getInst] getName]]} continue
    set cells [expr {max(0, int(ceil((0.05 - $slack - $skew_branch_ns) / $skew_cell_ns)))}]
    if {$cells > $skew_cells_max} {
        utl::report [format "ECO skew: %s misses by %.3f ns, more than a branch gives" $flop_name $slack]
        continue
    }
    set shift [expr {$skew_branch_ns + $cells * $skew_cell_ns}]
    set after [worst_slack_through max slow -through [get_pins $flop_name/Q]]
    set inputs [get_pins "$flop_name/D $flop_name/SCD"]
    set hold_slow [worst_slack_through min slow -to $inputs]
    set hold_fast [worst_slack_through min fast -to $inputs]
    set allowed [expr {min($after - $skew_keep_ns, $hold_slow - $skew_hold_ns,
                           ($hold_fast - $skew_hold_ns) / $skew_fast_ratio)}]
    if {$allowed < $shift} {
        utl::report [format "ECO skew: %s left alone (miss %.3f, stage after %.3f, hold %.3f slow %.3f fast ns)" \
            $flop_name $slack $after $hold_slow $hold_fast]
        continue
    }
    set net_name [$clock_net getName]
    set group [expr {[dict exists $skew_groups $net_name] ? [dict get $skew_groups $net_name] : {0 {}}}]
    lassign $group group_cells flops
    dict set skew_groups $net_name [list [expr {max($group_cells, $cells)}] [concat $flops [list [list $flop $allowed]]]]
    utl::report [format "ECO skew: %s (miss %.3f, stage after %.3f, hold %.3f slow %.3f fast ns) on %s" \
        $flop_name $slack $after $hold_slow $hold_fast $net_name]
}
set skew_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set skew_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set skew_count 0
foreach existing [$block getInsts] {
    if {[regexp {^eco_skew_(\d+)$} [$existing getName] -> number]} {
        set skew_count [expr {max($skew_count, $number + 1)}]
    }
}
dict for {net_name group} $skew_groups {
    lassign $group cells candidates
    set shift [expr {$skew_branch_ns + $cells * $skew_cell_ns}]
    set flops {}
    foreach candidate $candidates {
        lassign $candidate flop allowed
        if {$allowed < $shift} {
            utl::report [format "ECO skew: %s left alone (allows %.3f ns, branch gives %.2f)" \
                [$flop getName] $allowed $shift]
            continue
        }
        lappend flops $flop
    }
    set net [$block findNet $net_name]
    set head [eco_branch_cell $net [lmap flop $flops {$flop findITerm CLK}] $skew_buffer_master eco_skew_$skew_count]
    incr skew_count
    for {set cell 0} {$cell < $cells} {incr cell} {
        set head [eco_branch_cell $net [list [$head findITerm A]] $skew_delay_master eco_skew_$skew_count]
        incr skew_count
    }
    utl::report [format "ECO skew branch on %s: %d registers, %d delay cells, about %.2f ns later" \
        $net_name [llength $flops] $cells $shift]
}
utl::report "ECO round $round: [dict size $skew_groups] useful-skew branches"

set removed 0
foreach name [data_path_buffers] {
    incr removed [remove_series_buffer $name]
}
utl::report "ECO round $round: $removed series buffers removed"
report_stage "ECO round $round, series buffers removed"

# Slew
# A buffer over its slew limit takes the four-times size in its place, so
# the net and its wires stay.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set resized 0
foreach line [split $slew_text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set load [sta::find_instance $inst_name]
    if {$load eq "NULL" || $load eq ""} continue
    set net [[[sta::sta_to_db_inst $load] findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![regexp {^sg13g2_buf_[12]$} [[$driver_inst getMaster] getName]]} continue
    $driver_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    utl::report "Slew on [$net getName]: [$driver_inst getName] now sg13g2_buf_4"
    incr resized
}
utl::report "ECO round $round: $resized drivers resized for slew"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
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
