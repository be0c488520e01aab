# Global and detailed routing of otfs_demod
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set_propagated_clock [all_clocks]

# SRAM antenna diodes
# The SRAM abstracts carry no antenna values, so check_antennas passes nets
# that break the rule in the GDS. Each SRAM input and each gate that an SRAM
# output drives gets a diode beside it before routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diode_count
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set outward [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set edge [expr {$outward > 0 ? [$box yMax] : [$box yMin]}]
            add_diode $net [$pin xCenter] [expr {$edge + $outward * 32 * $dbu}]
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                lassign [[$sink getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
utl::report "SRAM antenna diodes: $diode_count"
detailed_placement
global_connect

# Routing resources
# Thinner resources on the lower layers keep the detailed router out of
# crowded Metal2 and Metal3, where its runs take longest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Global route
# An overflow stops the run here, with the congestion map written, rather
# than leave it to the detailed router.
pin_access
set overflow [catch {
    global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
} message]

set die [$block getDieArea]
set die_area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::fit
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $die_area -width 2400 $reports/congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

if {$overflow} {
    write_db $build_dir/global_route_overflow.odb
    utl::error FLW 40 "Global route overflows, see $reports/congestion.png: $message"
}

# Repair on global route parasitics
estimate_parasitics -global_routing
report_stage "at global route"

# Setup repair is bounded here, because each pass on global route
# parasitics costs as much as a whole pass after the tree.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 20 -max_passes 50
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "after repair at global route"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format end

# Antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
write_db $build_dir/global_route.odb

# Detailed route
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# Antennas after detailed routing
repair_routed_antennas $reports/route_drc.rpt
global_connect

save_stage route
