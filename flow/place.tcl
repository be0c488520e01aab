# Global and detailed placement of otfs_demod
source [file join [file dirname [info script]] common.tcl]
open_stage pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tie cells
# Synthesis and scan replacement share one tie cell among many loads. Each
# load gets its own, placed next to it.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$cell/$pin] 0]
}

# Port buffers
buffer_ports -inputs -outputs

# Global placement
# The target density sits a little above the fill of the rows, which keeps
# each unit together in the band.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set density [expr {min(0.70, max(0.45, $cell_area / $row_area + 0.15))}]
utl::report [format "Row fill %.1f%%, target density %.2f" [expr {100.0 * $cell_area / $row_area}] $density]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# SRAM capture cells
# The placer spread each SRAM output's capture cone far from its pin, over
# the macro's 64 fF output rating. The cells from each pin to its flop are
# stacked at the pin's x, a row apart, just clear of the pin halo.
set capture_gap [expr {34 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set capture_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set outward [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
    set edge [expr {$outward > 0 ? [$box yMax] : [$box yMin] - $row_height}]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set x [[$iterm getBBox] xCenter]
        foreach entry [capture_cone $iterm] {
            lassign $entry depth sink
            [$sink getInst] setLocation $x [expr {$edge + $outward * ($capture_gap + $depth * $row_height)}]
            incr capture_count
        }
    }
}
utl::report "SRAM capture cells moved: $capture_count"

# Electrical repair
estimate_parasitics -placement
repair_design -verbose

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells by unit
set unit_counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    dict incr unit_counts $unit
}
utl::report "Instances: [llength [$block getInsts]]"
foreach unit [lsort [dict keys $unit_counts]] {
    utl::report [format "  %-24s %6d" $unit [dict get $unit_counts $unit]]
}

save_stage place
