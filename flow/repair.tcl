# Timing repair of otfs_demod after the clock tree
source [file join [file dirname [info script]] common.tcl]

# Constraints with the tree
# The port budgets count from the mean clock arrival, which exists only now.
# Read the SDC once, before any parasitics. Read a second time in one
# session, repair worked on stale clock latencies.
set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_stage "after the tree"

# Electrical repair
repair_design -slew_margin 10 -cap_margin 10

# Setup
# Repair sees both corners. The margin covers the loss from placement
# estimates to global routing.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 200
report_stage "after setup repair"

# Rebuffer chains
# repair_timing can string long chains of rebuffer cells on a side path and
# fail there. Chains longer than four go, and setup repair runs again.
proc is_rebuffer {inst} {
    return [regexp {(^|/)rebuffer[0-9]+$} [$inst getName]]
}

proc rebuffer_chains {} {
    global block
    set chains {}
    foreach inst [$block getInsts] {
        if {![is_rebuffer $inst]} continue
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [is_rebuffer [$driver getInst]]} continue
        set chain [list [$inst getName]]
        set output [[$inst findITerm X] getNet]
        while {[llength [$output getITerms]] == 2} {
            set next {}
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && [is_rebuffer [$iterm getInst]]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            lappend chain [$next getName]
            set output [[$next findITerm X] getNet]
        }
        if {[llength $chain] > 4} {
            lappend chains $chain
        }
    }
    return $chains
}

set chains [rebuffer_chains]
set names [concat {*}$chains]
utl::report "Rebuffer chains longer than four cells: [llength $chains], [llength $names] cells"
if {[llength $names]} {
    # remove_buffers matches names as patterns, which the escaped brackets
    # of the lane names defeat, and with nothing matched it strips every
    # buffer, the clock tree too. The instances are looked up one by one.
    set instances [lmap name $names {sta::find_instance $name}]
    if {"NULL" in $instances || [llength $instances] != [llength $names]} {
        utl::error FLW 30 "Rebuffer chain cells not found"
    }
    rsz::remove_buffers_cmd $instances

    # Without buffering, since a second pass strung the same chain again
    repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 200 -skip_buffering
    report_stage "after the rebuffer chains"
}

# Useful skew for the raise
# Setup repair leaves some lane stages short at the flow period, and the
# placement estimate hides part of the loss to routing, which came to 0.35
# to 0.6 ns on the lanes' metric stage in earlier builds. The metric
# registers of both lanes, and every other lane register group (one register
# of one lane) that still misses setup here, are clocked later through a
# branch of each of their leaf nets: an sg13g2_buf_4 behind
# sg13g2_dlygate4sd1_1 delay cells. A leaf whose registers keep less setup
# slack than that loss gets a branch, and its shift makes up the
# difference. It is bounded by the setup slack after them and
# by that of the scan path into them, which hold repair lengthens in the
# shift mode, and at each register the hold that it takes away must fit in
# the setup slack that it leaves, since a hold buffer at D delays the long
# paths too. A metric branch that gets a delay cell less than it needs stops
# the stage.
set skew_registers {metric_1 metric_2}
set skew_margin 0.6
set skew_keep 0.3
set skew_hold_keep 0.05
set skew_buffer_ns 0.15
set skew_cell_ns 0.2
set skew_fast_ratio 0.5
set skew_cells_max 6
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set skew_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set skew_count 0
foreach inst [$block getInsts] {
    if {[regexp {^useful_skew_(\d+)$} [$inst getName] -> number]} {
        set skew_count [expr {max($skew_count, $number + 1)}]
    }
}

proc worst_slack {min_max corner args} {
    set paths [find_timing_paths -path_delay $min_max -corner $corner {*}$args]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Lane register of an instance name, without its bit and cell suffix
proc lane_register {name} {
    set name [string map {\\ {}} $name]
    if {![regexp {^u_detect_engine/g_lane\[\d+\]\.u_\w+/} $name]} {
        return ""
    }
    regsub {(\[\d+\])?\$_\w+$} $name {} register
    return $register
}

proc is_required {register} {
    global skew_registers
    return [expr {[lindex [split $register /] end] in $skew_registers}]
}

# Hold that a shift takes away beyond the setup slack it leaves, worst flop
proc hold_excess {flop_slacks shift_slow shift_fast} {
    global skew_hold_keep
    set excess -1e9
    dict for {flop slacks} $flop_slacks {
        lassign $slacks setup hold_slow hold_fast
        set short [expr {max(0.0, $shift_slow - $hold_slow + $skew_hold_keep,
                             ($shift_fast - $hold_fast + $skew_hold_keep) / $::skew_fast_ratio)}]
        set excess [expr {max($excess, $short - max(0.0, $setup + $shift_slow))}]
    }
    return $excess
}

set lane_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set register [lane_register [$inst getName]]
    if {$register ne ""} {
        dict lappend lane_flops $register $inst
    }
}
set candidates {}
dict for {register flops} $lane_flops {
    if {[is_required $register]} {
        dict set candidates $register 1
    }
}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    set register [lane_register [get_full_name [$pin instance]]]
    if {$register ne "" && [dict exists $lane_flops $register]} {
        dict set candidates $register 1
    }
}

# Plan, one branch a leaf net
set skew_branches {}
set skew_failures 0
foreach register [lsort [dict keys $candidates]] {
    set by_net [dict create]
    foreach flop [dict get $lane_flops $register] {
        dict lappend by_net [[[$flop findITerm CLK] getNet] getName] $flop
    }
    dict for {net_name flops} $by_net {
        set miss 1e9
        set after 1e9
        set scan_setup 1e9
        set flop_slacks [dict create]
        foreach flop $flops {
            set name [string map {\\ {}} [$flop getName]]
            set setup [worst_slack max slow -to [get_pins $name/D]]
            dict set flop_slacks $flop [list $setup [worst_slack min slow -to [get_pins $name/D]] \
                                            [worst_slack min fast -to [get_pins $name/D]]]
            set miss [expr {min($miss, $setup)}]
            set after [expr {min($after, [worst_slack max slow -through [get_pins $name/Q]])}]
            set scan_setup [expr {min($scan_setup, [worst_slack max slow -to [get_pins $name/SCD]])}]
        }
        set slack $miss
        set miss [expr {max(0.0, -$slack)}]
        set need [expr {$skew_margin - $slack}]
        set allowed [expr {min($after, $scan_setup) - $skew_keep}]
        if {$need <= 0.0} continue
        set cells [expr {max(0, int(ceil(($need - $skew_buffer_ns) / $skew_cell_ns - 1e-6)))}]
        set cells [expr {min($cells, $skew_cells_max)}]
        while {$cells >= 0} {
            set shift [expr {$skew_buffer_ns + $cells * $skew_cell_ns}]
            if {$shift <= $allowed && [hold_excess $flop_slacks $shift [expr {$shift * $skew_fast_ratio}]] <= 0.0} break
            incr cells -1
        }
        set text [format "%s on %s: %d flops, setup slack %.3f, need %.3f, allowed %.3f ns" \
            $register $net_name [llength $flops] $slack $need $allowed]
        if {$cells < 0} {
            utl::report "Useful skew none possible, $text"
            if {[is_required $register]} {
                incr skew_failures
            }
            continue
        }
        if {[is_required $register] && $shift < $need - $skew_cell_ns} {
            utl::warn FLW 31 "Useful skew of $shift ns falls short, $text"
            incr skew_failures
        }
        if {![is_required $register] && ($miss == 0.0 || $shift < $miss)} {
            utl::report "Useful skew left to repair, $text"
            continue
        }
        lappend skew_branches [list $register $net_name $flops $cells $miss $allowed $flop_slacks \
                                   [mean_arrival $flops slow] [mean_arrival $flops fast]]
    }
}

foreach branch $skew_branches {
    lassign $branch register net_name flops cells
    set net [$block findNet $net_name]
    set head [insert_clock_cell $net [lmap flop $flops {$flop findITerm CLK}] $skew_buffer_master useful_skew_$skew_count]
    incr skew_count
    for {set cell 0} {$cell < $cells} {incr cell} {
        set head [insert_clock_cell $net [list [$head findITerm A]] $delay_master useful_skew_$skew_count]
        incr skew_count
    }
}

# Each branch measured at both corners
estimate_parasitics -placement
foreach branch $skew_branches {
    lassign $branch register net_name flops cells miss allowed flop_slacks start_slow start_fast
    set shift_slow [expr {[mean_arrival $flops slow] - $start_slow}]
    set shift_fast [expr {[mean_arrival $flops fast] - $start_fast}]
    set excess [hold_excess $flop_slacks $shift_slow $shift_fast]
    utl::report [format "Useful skew %s: %d flops on %s, %d delay cells, %.3f ns later at slow, %.3f at fast (miss %.3f, allowed %.3f, hold excess %.3f)" \
        $register [llength $flops] $net_name $cells $shift_slow $shift_fast $miss $allowed $excess]
    if {$shift_slow > $allowed + 0.05 || $excess > 0.05} {
        utl::warn FLW 32 [format "Useful skew on %s moves %s past its bounds" $net_name $register]
        incr skew_failures
    }
}
if {$skew_failures} {
    utl::error FLW 33 "Useful skew: $skew_failures branches short of their need or past their bounds"
}
report_stage "after useful skew"

# Setup again, for the stages after the moved registers
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 200
report_stage "after setup repair with useful skew"

# Hold
# Hold repair may not take setup slack. Allowed to, it loaded the gated
# trees' skewed paths with buffers and lost 0.6 ns of setup.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
report_stage "after hold repair"

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_stage "after repair"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 2 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::report "Instances: [llength [$block getInsts]]"

save_stage repair
