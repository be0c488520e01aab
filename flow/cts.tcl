# Clock trees of otfs_demod
source [file join [file dirname [info script]] common.tcl]
open_stage stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock_net [[$block findBTerm core_clk] getNet]

# SRAM branches
# Each SRAM clock pin shares one buffer beside the macro with the flops that
# capture its read data. The read path, which has the least room of any, then
# sees only the skew below that buffer. A capture flop takes A_DOUT on D
# through at most three gates (the wrapper's hold mux).
proc capture_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach entry [capture_cone $iterm] {
            set sink [lindex $entry 1]
            set inst [$sink getInst]
            if {[$inst findITerm SCD] ne "NULL" && [[$sink getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        }
    }
    return [lsort -unique $flops]
}

set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set unit [lindex [split [$macro getName] /] 0]
    set loads [list [$macro findITerm A_CLK]]
    foreach flop [capture_flops $macro] {
        set clock_pin [$flop findITerm CLK]
        if {[$clock_pin getNet] eq $core_clock_net} {
            lappend loads $clock_pin
        }
    }
    set buffer [odb::dbInst_create $block $branch_master ${unit}_clock_branch]
    set branch [odb::dbNet_create $block ${unit}_clock]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $core_clock_net
    [$buffer findITerm X] connect $branch
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }

    # Beside the clock pin, just clear of the pin halo
    set box [[$macro findITerm A_CLK] getBBox]
    set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + 32 * $dbu : [$box yMin] - 32 * $dbu}]
    $buffer setLocation [$box xCenter] $y
    $buffer setPlacementStatus PLACED
    utl::report [format "%s: clock pin and %d capture flops on one branch" $unit [expr {[llength $loads] - 1}]]
}
detailed_placement

# Trees
# Liberty's fanout limit of 8 binds the clock nets too, so clusters take 8
# sinks at most. Non-default rules stay off because repair stops on them
# (ODB-0445).
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -apply_ndr none \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Tree clean-up
# The tree builder can leave a net over the fanout limit and hang sinks far
# from their buffer. We split such nets into groups of eight along x and give
# far loads a buffer of their own.
set far_limit [expr {300 * $dbu}]
set group_gap [expr {150 * $dbu}]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0

proc add_split_buffer {net loads} {
    global split_master split_count
    insert_clock_cell $net $loads $split_master clock_split_$split_count
    incr split_count
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
        lappend clock_nets $net
    }
}
foreach net $clock_nets {
    lassign [load_x [$net getFirstOutput]] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [load_x $iterm] x y
            lappend loads [list $x [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
        }
    }
    set loads [lsort -integer -index 0 $loads]

    # Groups of eight
    if {[llength $loads] > 8} {
        set size [expr {int(ceil([llength $loads] / double((([llength $loads] + 7) / 8))))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            add_split_buffer $net [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 2}]
        }
        continue
    }

    # Far registers, grouped where they lie close together along x. Far
    # buffers are the tree's own branches and stay.
    set group {}
    set last_x {}
    foreach load $loads {
        lassign $load x distance iterm
        if {$distance < $far_limit || [[$iterm getMTerm] getName] eq "A"} continue
        if {[llength $group] && ($x - $last_x > $group_gap || [llength $group] == 8)} {
            add_split_buffer $net $group
            set group {}
        }
        lappend group $iterm
        set last_x $x
    }
    if {[llength $group]} {
        add_split_buffer $net $group
    }
}
utl::report "Clock split buffers: $split_count"
repair_clock_nets

# Useful skew in the variable lanes
# The variance product (remaining) is the longest lane stage, and the stage
# after it has time to spare. Its capture flops, and those of
# variance_negated, are clocked later through a branch buffer and delay cells
# (about 0.2 ns each at slow). The stage stops if a branch moves its flops'
# mean arrival by less than the figure given.
set skew_plan {remaining {5 1.0} variance_negated {1 0.15}}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set skew_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set skew_count 0

set skew_groups {}
foreach lane {0 1} {
    dict for {register plan} $skew_plan {
        set groups [dict create]
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[$inst findITerm SCD] ne "NULL" && [string match "u_detect_engine/g_lane\\\[$lane\\\].u_var_lane/$register\\\[*" $name]} {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
            }
        }
        dict for {net_name flops} $groups {
            lappend skew_groups [list $lane $register $net_name $flops {*}$plan]
        }
    }
}

estimate_parasitics -placement
set skew_start {}
foreach group $skew_groups {
    lappend skew_start [mean_arrival [lindex $group 3] slow]
}

foreach group $skew_groups {
    lassign $group lane register net_name flops cells minimum
    set net [$block findNet $net_name]
    set head [insert_clock_cell $net [lmap flop $flops {$flop findITerm CLK}] $skew_buffer_master useful_skew_$skew_count]
    incr skew_count
    for {set cell 0} {$cell < $cells} {incr cell} {
        set head [insert_clock_cell $net [list [$head findITerm A]] $delay_master useful_skew_$skew_count]
        incr skew_count
    }
}

estimate_parasitics -placement
foreach group $skew_groups start $skew_start {
    lassign $group lane register net_name flops cells minimum
    set shift [expr {[mean_arrival $flops slow] - $start}]
    utl::report [format "Useful skew lane %d %s: %d flops on %s, %d delay cells, %.3f ns later" \
        $lane $register [llength $flops] $net_name $cells $shift]
    if {$shift < $minimum} {
        utl::error FLW 22 [format "Useful skew on %s moved its flops by %.3f ns, less than %.2f" $net_name $shift $minimum]
    }
}

# Legalise
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Clock tree report
# Latency at each corner for each clock and each gated or SRAM branch
proc branch_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match *_clock_branch [$inst getName]]
            || [string match useful_skew_* [$inst getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc report_line {name corner values} {
    global report
    lassign [summary $values] count minimum mean maximum
    puts $report [format "%-40s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set by_name {}
set by_clock {}
set by_branch {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        dict for {corner time} $corners {
            set ns [expr {$time * 1e9}]
            dict set by_name $name $corner $ns
            dict lappend by_clock "$clock $corner" $ns
        }
    }
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/clock_tree.txt w]
puts $report "Clock latency at the register clock pins, placement parasitics, in ns"
puts $report [format "%-40s %-5s %6s %8s %8s %8s %8s" clock corner sinks minimum mean maximum skew]
dict for {key values} $by_clock {
    report_line {*}$key $values
}

# Branches
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set branch [branch_of $inst]
    set name [string map {\\ {}} [$inst getName]]/CLK
    if {![dict exists $by_name $name]} continue
    dict for {corner ns} [dict get $by_name $name] {
        dict lappend by_branch "$branch $corner" $ns
    }
}
puts $report "\nBy branch"
foreach key [lsort [dict keys $by_branch]] {
    report_line {*}$key [dict get $by_branch $key]
}

puts $report "\nSRAM clock pins"
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set pin [sta::find_pin [$macro getName]/A_CLK]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
            puts $report [format "%-40s %-5s %8.3f" [$macro getName] $corner [expr {$time * 1e9}]]
        }
    }
}
# Launch and capture on the worst paths
puts $report "\nWorst core_clk setup paths, slow corner: slack, launch, capture and their difference"
set capture_lead 0.0
foreach path_end [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} continue
    if {[get_property [get_property $path_end endpoint_clock] name] ne "core_clk"} continue
    set launch_pin [get_full_name [$start instance]]/CLK
    set capture_pin [get_full_name [$end instance]]/CLK
    if {![dict exists $by_name $launch_pin slow] || ![dict exists $by_name $capture_pin slow]} continue
    set launch [dict get $by_name $launch_pin slow]
    set capture [dict get $by_name $capture_pin slow]
    set capture_lead [expr {max($capture_lead, $launch - $capture)}]
    puts $report [format "%-64s %7.3f %7.3f %7.3f %7.3f" [get_full_name $end] [get_property $path_end slack] $launch $capture [expr {$capture - $launch}]]
}
puts $report [format "Largest lead of capture over launch: %.3f ns" $capture_lead]

# Registers on port paths
# Sign-off holds each of them within 0.5 ns of its clock's mean arrival
set port_names {s_axis_sample_* path_list_* m_axis_llr_* ring_in_* ring_out_* scan_in* scan_out*}
set port_flops {}
foreach path_end [find_timing_paths -from [get_ports $port_names -filter "direction == input"] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
        lappend port_flops [get_full_name [$pin instance]]
    }
}
foreach path_end [find_timing_paths -to [get_ports $port_names -filter "direction == output"] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {![$pin is_top_level_port]} {
        lappend port_flops [get_full_name [$pin instance]]
    }
}
set port_flops [lsort -unique $port_flops]
puts $report "\nRegisters on port paths: largest distance from the clock's mean arrival, ns"
puts $report [format "%-10s %-8s %6s %8s" clock corner count distance]
set distances {}
dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
        if {[get_full_name [$pin instance]] ni $port_flops} continue
        dict for {corner time} $corners {
            dict lappend by_corner $corner [expr {$time * 1e9}]
        }
    }
    dict for {corner values} $by_corner {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set distance [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
        puts $report [format "%-10s %-8s %6d %8.3f" $clock $corner [llength $values] $distance]
    }
}

# Clock-pin slew
# Only slow and fast are loaded here, so slow stands in for typical.
set slow_scene [sta::find_scene slow]
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [sta::all_registers -clock_pins] {
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [list $slow_scene] max 0 4]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
puts $report [format "\nLargest register clock-pin slew, slow corner: %.1f ps at %s" [expr {$worst_slew * 1000}] $worst_slew_pin]

# Longest clock nets
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    lappend spans [list $span [$net getName]]
}
puts $report "\nLongest clock nets (half perimeter, um)"
foreach entry [lrange [lsort -real -decreasing -index 0 $spans] 0 4] {
    puts $report [format "%-40s %8.0f" [lindex $entry 1] [lindex $entry 0]]
}
close $report
report_clock_skew
report_clock_latency

save_stage cts
