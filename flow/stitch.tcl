# Scan chain stitching of otfs_demod
source [file join [file dirname [info script]] common.tcl]
open_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock domains
# Flops behind a clock gate belong to core_clk. Any other clock net is an
# error, because a chain must never mix domains.
set core_nets [list [[$block findBTerm core_clk] getNet]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend core_nets [[$inst findITerm GCLK] getNet]
    }
}
set ring_net [[$block findBTerm ring_clk] getNet]

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $ring_net} {
        lappend ring_flops $inst
    } elseif {$clock in $core_nets} {
        lappend core_flops $inst
    } else {
        utl::error FLW 20 "Scan flop [$inst getName] is clocked by [$clock getName]"
    }
}
utl::report "Scan flops: [llength $core_flops] on core_clk, [llength $ring_flops] on ring_clk"

# Order by location
# The core flops are cut into seven slices of equal count from west to east.
# Each slice is walked in columns of 25 um, alternately up and down.
set column_width 25.0

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc snake {flops} {
    global column_width
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set column [expr {int(floor($x / $column_width))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set core_chain_count 7
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $total / $core_chain_count}]
    set last [expr {($chain + 1) * $total / $core_chain_count - 1}]
    set slice {}
    foreach entry [lrange $by_x $first $last] {
        lappend slice [lindex $entry 1]
    }
    lappend chains [snake $slice]
}
lappend chains [snake $ring_flops]

# Synchronisers
# A first stage is followed straight by its second stage, so that its output
# reaches no other flop, and no chain ends on a synchroniser stage, because
# the chain's output would then load it.
set synchroniser_patterns {*_sync/stage1* *_reset/stages*}

proc is_synchroniser {inst} {
    global synchroniser_patterns
    foreach pattern $synchroniser_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc keep_stages_together {chain} {
    foreach inst $chain {
        if {![is_synchroniser $inst]} continue
        set next [next_stage $inst]
        set position [lsearch -exact $chain $next]
        if {$next eq "NULL" || $position < 0} continue
        set chain [lreplace $chain $position $position]
        set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $next]
    }
    return $chain
}

proc move_end_off_synchroniser {chain} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {![is_synchroniser [lindex $chain $position]]} break
    }
    if {$position < 0} {
        utl::error FLW 21 "A scan chain holds only synchroniser stages"
    }
    set last [lindex $chain $position]
    return [concat [lreplace $chain $position $position] [list $last]]
}

set ordered {}
foreach chain $chains {
    lappend ordered [move_end_off_synchroniser [keep_stages_together $chain]]
}
set chains $ordered

# Port buffers
# Each scan pin gets its own buffer beside it. The tie cell that held each
# scan output low since synthesis goes.
set port_buffer [$db findMaster sg13g2_buf_2]

proc place_at_pin {inst bterm} {
    global dbu
    set box [$bterm getBBox]
    $inst setLocation [expr {[$box xMax] + 12 * $dbu}] [$box yMin]
    $inst setPlacementStatus PLACED
}

proc scan_input {index first} {
    global block port_buffer
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm X] connect $net
    [$first findITerm SCD] connect $net
    place_at_pin $buffer $bterm
}

proc scan_output {index last} {
    global block port_buffer
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [flop_output $last]
    [$buffer findITerm X] connect $port_net
    place_at_pin $buffer $bterm
}

proc flop_output {inst} {
    global block
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    return [$iterm getNet]
}

# Stitching
set index 0
foreach chain $chains {
    scan_input $index [lindex $chain 0]
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [lindex $chain [expr {$position - 1}]]
        [[lindex $chain $position] findITerm SCD] connect [flop_output $previous]
    }
    scan_output $index [lindex $chain end]
    incr index
}

# Chain order for the shift simulation
# One header line a chain, then its flops from scan_in to scan_out, named as
# in the database.
set clock_names {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}
set file [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set length [llength $chain]
    puts $file "chain $index [lindex $clock_names $index] scan_in\[$index\] scan_out\[$index\] $length"
    foreach inst $chain {
        puts $file [$inst getName]
    }
    set head [location [lindex $chain 0]]
    set tail [location [lindex $chain end]]
    utl::report [format "Chain %d on %s: %d flops, from (%.0f, %.0f) to (%.0f, %.0f) um, ends on %s" \
        $index [lindex $clock_names $index] $length {*}$head {*}$tail [[lindex $chain end] getName]]
    incr index
}
close $file

# Legalise and buffer
# The scan pins sit at the west edge, so the ends of the eastern chains have
# long wires to them.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

save_stage stitch
