# Shared set-up of the otfs_demod stage scripts

set project_root $::env(PROJECT_ROOT)
set build_dir $::env(BUILD_DIR)
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $thread_count

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Signals stay on Metal2 to Metal5, TopMetal1 carries the supply straps and
# TopMetal2 belongs to the chip.
set signal_layers {Metal2 Metal5}

# Clock nets are routed on Metal4 and Metal5, at a quarter of the lower
# layers' resistance, and estimated on those layers.
set clock_layers {Metal4 Metal5}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Scan equivalents of the mapped flops
set scan_masters {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Corners
# Slow is the sign-off corner for setup; hold is repaired at fast as well.
proc read_corners {} {
    global platform_dir sram_dir sram_masters
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
}

proc read_physical_libraries {} {
    global platform_dir sram_dir sram_masters
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

# The flow reads the functional constraints with the scan pins left free,
# so that repair sees the shift paths too.
proc read_constraints {} {
    global project_root
    set ::flow_scan_free 1
    read_sdc $project_root/constraints/otfs_demod_func.sdc
}

# Parasitics
# Capacitance 12% up at slow and 12% down at fast, resistance unchanged, as
# sign-off extracts
set capacitance_scale {slow 1.12 fast 0.88}

proc set_parasitic_model {} {
    global platform_dir signal_layers clock_layers capacitance_scale
    set file [open $platform_dir/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    dict for {corner scale} $capacitance_scale {
        foreach line $lines {
            if {![regexp {^set_(layer|wire)_rc } $line]} continue
            if {[regexp {^(.*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
                set line "$head[expr {$value * $scale}]$tail"
            }
            {*}$line -corner $corner
        }
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    dict for {corner scale} $capacitance_scale {
        set_wire_rc -clock -layers $clock_layers -corner $corner
    }
}

# Extracted parasitics
# extract.tcl runs in a session of its own, because extraction drops the
# router's patches from the database that it runs on.
proc read_extracted {odb_file spef_base} {
    global project_root capacitance_scale thread_count
    set ::env(EXTRACT_ODB) $odb_file
    set ::env(EXTRACT_SPEF) $spef_base
    exec openroad -exit -no_init -no_splash -threads $thread_count \
        $project_root/flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner [dict keys $capacitance_scale] {
        read_spef -corner $corner ${spef_base}_$corner.spef
    }
}

# Input hold after extraction
# The flow reads the SDC with both corners loaded and before parasitics, so
# its reference register for the port budgets can clock up to 0.055 ns later
# than sign-off's (run record Hold at the sample inputs). Hold repair on
# extracted parasitics therefore sees each input's minimum delay 0.06 ns
# earlier than the SDC gives it.
set input_reference_spread 0.06

proc allow_input_reference_spread {} {
    global input_reference_spread
    set core_inputs [concat $::sample_inputs $::path_inputs [get_ports m_axis_llr_tready] $::scan_core_inputs]
    set ring_inputs [concat $::ring_inputs [get_ports {scan_in[7]}]]
    set_input_delay {*}$::core_clock -min [expr {-$input_reference_spread}] $core_inputs
    set_input_delay {*}$::ring_clock -min [expr {-$input_reference_spread}] $ring_inputs
}

# Open the database of an earlier stage with its timing set-up
proc open_stage {name} {
    global build_dir dont_use_cells
    read_corners
    read_db $build_dir/$name.odb
    read_constraints
    set_parasitic_model
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.partial
    file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

# Timing summary between steps
proc report_stage {label} {
    utl::report "Timing $label"
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
}

# SRAM capture cone
# The input pins from one SRAM output to the flops that capture it, each
# with its depth: the flop's load enable puts at most three gates between.
proc capture_cone {pin} {
    set cone {}
    set nets [list [$pin getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} continue
                lappend cone [list $depth $sink]
                if {[$inst findITerm SCD] ne "NULL"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return $cone
}

# Clock branches
proc load_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# One clock cell between a net and some of its loads, at their centre
proc insert_clock_cell {net loads master name} {
    global block
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [load_x $iterm] x y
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

# Mean clock arrival of some flops at one corner, in ns
proc mean_arrival {flops corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach flop $flops {
        set pin [[sta::find_instance [string map {\\ {}} [$flop getName]]] find_pin CLK]
        lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
    }
    return [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Antenna rounds after a detailed route
# Each round reruns the router's first passes, so there are at most three.
proc repair_routed_antennas {drc_report} {
    for {set round 0} {$round < 3} {incr round} {
        if {![check_antennas]} break
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_route -output_drc $drc_report -verbose 1
    }
    check_antennas
}

# Drivers over their slew or capacitance limit
# repair_design judges long nets by its global-route estimate, which can
# come out under the extracted figure, so it leaves such nets over the
# limit. A buffer, inverter or register driver that the extraction finds
# over either limit takes its stronger twin in place. Other drivers are
# reported and left to repair_design.
set drive_twins {
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_sdfrbp_1  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_dfrbpq_2
    sg13g2_buf_1     sg13g2_buf_4
    sg13g2_buf_2     sg13g2_buf_4
    sg13g2_buf_4     sg13g2_buf_8
    sg13g2_buf_8     sg13g2_buf_16
    sg13g2_inv_1     sg13g2_inv_4
    sg13g2_inv_2     sg13g2_inv_4
    sg13g2_inv_4     sg13g2_inv_8
    sg13g2_inv_8     sg13g2_inv_16
}

proc strengthen_drivers {check} {
    global drive_twins
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set swapped {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} continue
        set cell [sta::find_instance $inst_name]
        if {$cell eq "NULL" || $cell eq ""} continue
        set iterm [[sta::sta_to_db_inst $cell] findITerm $pin_name]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set driver_inst [$driver getInst]
        set driver_name [$driver_inst getName]
        if {[dict exists $swapped $driver_name]} continue
        set master [[$driver_inst getMaster] getName]
        if {![dict exists $drive_twins $master]} {
            utl::report "$check on [$net getName]: driver $driver_name ($master) has no twin here"
            continue
        }
        set twin [dict get $drive_twins $master]
        $driver_inst swapMaster [[ord::get_db] findMaster $twin]
        dict set swapped $driver_name $twin
        utl::report "$check on [$net getName] at $inst_name/$pin_name: $driver_name $master to $twin"
    }
    utl::report "Drivers given a stronger twin for $check: [dict size $swapped]"
}
