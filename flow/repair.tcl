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
