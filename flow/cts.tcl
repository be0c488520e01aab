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
# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters
# take 8 sinks at most. Both roots enter at the west end of the band. A fixed
# buffer distance (100 or 200 um) and a 60 um cluster diameter gave the same
# long leaf wires as the tool's own choice, with 0.5 ns more insertion delay,
# so both are left to the tool. Non-default rules are left off, because
# repair stops on them (ODB-0445).
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -apply_ndr none \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Tree clean-up
# The tree builder left one SRAM branch root with 16 loads against the
# fanout limit of 8, and hung some sinks 300 um or more from their buffer
# (the ring reset synchroniser sat 1,200 um from its leaf, at 273 ps of
# clock slew). A clock net with more than eight loads is split into groups
# of eight along x, and far loads get a buffer of their own beside them.
set far_limit [expr {300 * $dbu}]
set group_gap [expr {150 * $dbu}]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0

proc load_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc add_split_buffer {net loads} {
    global block split_master split_count
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [load_x $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
    set branch [odb::dbNet_create $block clock_split_net_$split_count]
    $branch setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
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

# Legalise
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Clock tree report
# Latency of every register clock pin at each corner, from the sign-off
# helper that the SDC sources, for each clock and for each branch below a
# clock gate or an SRAM branch buffer.
proc branch_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match *_clock_branch [$inst getName]]} {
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
