# Hand-off views of otfs_demod read back as the chip reads them
source [file join [file dirname [info script]] common.tcl]

set views_dir $build_dir/views
set part $::env(PART)
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 9.09}]
set corner $::env(CORNER)
set report [open $views_dir/read_${part}_$corner.txt w]

set suffixes {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_lef $views_dir/otfs_demod.lef

# Boundary timing used for both readings
# The same plain budgets go on the flat design and on the Liberty model, so
# that any difference at a port is the model's own.
proc boundary_constraints {} {
    global core_period
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set core_inputs [get_ports {s_axis_sample_* path_list_data* path_list_valid m_axis_llr_tready}]
    set core_outputs [get_ports {s_axis_sample_tready path_list_ready m_axis_llr_tdata* m_axis_llr_tvalid m_axis_llr_tlast}]
    set_input_delay 0.0 -clock core_clk [get_ports $core_inputs -filter "direction == input"]
    set_output_delay 0.0 -clock core_clk $core_outputs
    set_input_delay 0.0 -clock ring_clk [get_ports {ring_in_*}]
    set_output_delay 0.0 -clock ring_clk [get_ports {ring_out_*}]
    set_load 0.010 [all_outputs]
}

proc port_slacks {} {
    global report
    set groups {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[string match *clk $name]} continue
        set group [regsub {\[[0-9]+\]$} $name {}]
        foreach side {max min} {
            if {[get_property $port direction] eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $side]
            } else {
                set paths [find_timing_paths -to $port -path_delay $side]
            }
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack eq "INF" || $slack eq ""} continue
                set key "$group $side"
                if {![dict exists $groups $key] || $slack < [dict get $groups $key]} {
                    dict set groups $key $slack
                }
            }
        }
    }
    puts $report [format "%-28s %-4s %10s" port side slack_ns]
    foreach group [lsort -unique [lmap port [get_ports *] {regsub {\[[0-9]+\]$} [get_full_name $port] {}}]] {
        if {[string match *clk $group]} continue
        foreach side {max min} {
            if {[dict exists $groups "$group $side"]} {
                puts $report [format "%-28s %-4s %10.3f" $group $side [dict get $groups "$group $side"]]
            } else {
                puts $report [format "%-28s %-4s %10s" $group $side "no path"]
            }
        }
    }
}

if {$part eq "flat"} {

    # Abstract
    set master [[ord::get_db] findMaster otfs_demod]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts $report [format "LEF: macro otfs_demod, %.2f by %.2f um, %d pins" \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]
    set pin_layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr pin_layers "[$mterm getSigType] [[$box getTechLayer] getName]"
            }
        }
    }
    dict for {key count} $pin_layers {
        puts $report "LEF: pin shapes $key: $count"
    }
    set obstruction_layers {}
    foreach box [$master getObstructions] {
        dict incr obstruction_layers [[$box getTechLayer] getName]
    }
    puts $report "LEF: obstructions on [lsort [dict keys $obstruction_layers]]"

    # GDS
    set gds_check {import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()
box = top[0].dbbox()
print("GDS: %d top cell %s, %.2f by %.2f um at (%.2f, %.2f), %d cells, %d layers" % (len(top), top[0].name, box.width(), box.height(), box.left, box.bottom, layout.cells(), layout.layers()))}
    puts $report [exec $::env(PYTHON_EXE) -c $gds_check $views_dir/otfs_demod.gds]

    # Flat timing on the netlist and SPEF
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
    }
    read_verilog $views_dir/otfs_demod.v
    link_design otfs_demod
    read_spef $views_dir/otfs_demod_$corner.spef
    boundary_constraints
    set_propagated_clock [all_clocks]
    puts $report "Flat: netlist and SPEF, port slacks in ns"
    port_slacks

} else {

    # Liberty model in a wrapper of the block's own ports
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    read_liberty $views_dir/otfs_demod_$corner.lib
    set netlist [open $views_dir/otfs_demod.v]
    set text [read $netlist]
    close $netlist
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $text]
    set wrapper [open $views_dir/read_model_top.v w]
    set names {}
    set lines {}
    foreach {line direction range name} $declarations {
        lappend names $name
        lappend lines "    $direction $range$name;"
    }
    puts $wrapper "module read_model_top ([join $names {, }]);"
    puts $wrapper [join $lines \n]
    puts $wrapper "    otfs_demod u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $views_dir/read_model_top.v
    link_design read_model_top
    boundary_constraints
    set_propagated_clock [all_clocks]
    puts $report "Model: Liberty view, port slacks in ns"
    port_slacks
}

close $report
