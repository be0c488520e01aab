# Fill, final checks and GDS of otfs_demod
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage postroute
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set_propagated_clock [all_clocks]

# Fill
# Plain fill only, because the decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $reports/final_antennas.txt
if {![design_is_routed]} {
    utl::error FLW 50 "Nets are left unrouted"
}

# Databases
# Written before the extraction session reads them
write_db $build_dir/final.odb.partial
file rename -force $build_dir/final.odb.partial $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

# Extraction
read_extracted $build_dir/final.odb $build_dir/final

# Timing
utl::report "Timing with extracted parasitics"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written there. Without that it streams the signal wires with no
# vias and says so only in a warning.
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
    lappend lef_files $sram_dir/lef/$master.lef
    lappend gds_files $sram_dir/gds/$master.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt \
    --output $build_dir/final.lyt \
    --lef-files {*}$lef_files \
    --reference-dir $build_dir \
    --map-files $platform_dir/sg13g2.map
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=otfs_demod \
    -rd in_def=$build_dir/final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/final_partial.gds \
    -rd tech_file=$build_dir/final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/final_gds.log
file rename -force $build_dir/final_partial.gds $build_dir/final.gds
utl::report "GDS written: [file size $build_dir/final.gds] bytes"

# Layout pictures
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $die_area -width 2400 $reports/final_layout.png
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal5" visible true
save_image -area $die_area -width 2400 $reports/final_clock.png

# Placement view, cells and macros without the routing
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
save_image -area $die_area -width 1200 $reports/final_placement.png
