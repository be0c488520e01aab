# Hand-off views of otfs_demod, one corner a session
source [file join [file dirname [info script]] common.tcl]

# With several corners loaded, the fast view takes the slow clock-to-output
# and hides hold misses at the chip level, so each corner has its own run.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

set suffixes {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Scan shift constraints
# Written from a session of their own, since one session holds one mode
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
    read_sdc $project_root/constraints/otfs_demod_shift.sdc
    write_sdc $views_dir/otfs_demod_shift.sdc
    exit
}

# Functional mode, with the test pins held low
# write_timing_model counts the SDC's boundary driver into every arc, clock
# arcs too, and set_drive does not take a driving cell off. The SDC is read
# with set_driving_cell held back, and the driver returns for write_sdc. The
# input delays, derate and exceptions are kept as read, because the derate
# measurement below changes them and write_sdc needs them back.
set sdc_calls {}
set kept_commands {
    set_driving_cell  0
    set_input_delay   1
    set_timing_derate 1
    set_max_delay     1
    set_false_path    1
}

# OpenSTA reads the SDC line of an error from the text of each calling
# command, which must parse as a list, so these calls avoid {*}.
proc keep_sdc_call {command apply args} {
    set call [linsert $args 0 $command]
    lappend ::sdc_calls $call
    if {$apply} {
        uplevel 1 [lreplace $call 0 0 ::views_$command]
    }
}
proc replay_sdc_calls {commands} {
    foreach call $::sdc_calls {
        if {[lindex $call 0] in $commands} {
            uplevel #0 $call
        }
    }
}
dict for {command apply} $kept_commands {
    rename ::$command ::views_$command
    interp alias {} ::$command {} keep_sdc_call $command $apply
}
try {
    read_sdc $project_root/constraints/otfs_demod_func.sdc
} finally {
    foreach command [dict keys $kept_commands] {
        rename ::$command {}
        rename ::views_$command ::$command
    }
}
foreach command {set_driving_cell set_timing_derate} {
    if {[lsearch -index 0 $sdc_calls $command] < 0} {
        error "no $command in the functional SDC"
    }
}

# Parasitics of the final stage's extraction
file copy -force $build_dir/final_$corner.spef $views_dir/otfs_demod_$corner.spef
read_spef $views_dir/otfs_demod_$corner.spef

# Timing model
set lib_file $views_dir/otfs_demod_$corner.lib
write_timing_model -library_name otfs_demod_$corner $lib_file

# Derate on the input checks
# write_timing_model sets the SDC's derate aside, so its setup and hold
# values are nominal, and a reader derates only the delay arcs of a model.
# Each value gets the port's nominal slack less its derated slack, measured
# as the model measures it, from zero delay at the port against its clock
# and with no exception from the port.
set file [open $lib_file]
set lines [split [read $file] \n]
close $file
set check_sides {setup_rising max hold_rising min}
set checks {}
set checked {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*timing\(\) \{$} $line]} {
        set related ""
        set type ""
    }
    regexp {^\s*related_pin : "(.+)";$} $line -> related
    regexp {^\s*timing_type : (\w+);$} $line -> type
    if {![string match *_constraint* $line]} continue
    if {![regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> transition]
        || ![dict exists $check_sides $type] || $related eq ""} {
        error "$lib_file line [expr {$index + 1}]: $type table of $pin not handled"
    }
    incr index
    if {![regexp {^\s*values\("(-?[0-9]+\.[0-9]+)"\);$} [lindex $lines $index] -> value]} {
        error "$lib_file line [expr {$index + 1}]: check value of $pin not parsed"
    }
    set side [dict get $check_sides $type]
    lappend checks [list $pin $side $related $transition $index $value]
    dict set checked $pin $side $related
}

# Inputs timed by the SDC against the tables
# Each path search warns that the two clocks share no period. The crossings
# are bounded by set_max_delay, so the warning is off until the SDC is back.
suppress_message STA 1010
set input_ports {}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    dict set input_ports $name $port
    foreach side {max min} {
        set has_paths [expr {[llength [find_timing_paths -from $port -path_delay $side]] > 0}]
        set has_table [dict exists $checked $name $side]
        if {$has_paths && !$has_table} {
            error "$name has $side paths in the SDC and no $side table in $lib_file"
        }
        if {$has_table && !$has_paths} {
            error "$name has a $side table in $lib_file and no $side path in the SDC"
        }
    }
}

# Ports at zero delay from their clock
# The zero delay takes the place of the SDC's on the same clock edge. The
# SDC's helpers refuse to delete a delay given against a reference pin,
# since OpenSTA crashes some time after that, and stop the run if the
# clocks differ.
dict for {name sides} $checked {
    set clocks [lsort -unique [concat {*}[dict values $sides]]]
    if {[llength $clocks] != 1} {
        error "$name is checked against clocks $clocks"
    }
    set port [dict get $input_ports $name]
    unset_path_exceptions -from $port
    set_input_delay 0 -clock [lindex $clocks 0] $port
}

proc check_slack {port clock side transition} {
    set slack ""
    foreach path [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $side] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    if {$slack eq ""} {
        error "no $side path from [get_full_name $port] $transition to $clock"
    }
    return $slack
}

set derated_slacks [lmap check $checks {
    lassign $check name side clock transition
    check_slack [dict get $input_ports $name] $clock $side $transition
}]
unset_timing_derate
set nominal_slacks [lmap check $checks {
    lassign $check name side clock transition
    check_slack [dict get $input_ports $name] $clock $side $transition
}]

# Derated values into the model
# Each written value plus its nominal slack must give one figure per clock
# and side (the period less the setup uncertainty, or minus the hold
# uncertainty). A spread means the measurement missed the model's paths.
set sums {}
set largest 0.0
foreach check $checks derated $derated_slacks nominal $nominal_slacks {
    lassign $check name side clock transition index value
    dict lappend sums "$clock $side" [expr {$value + $nominal}]
    set addition [expr {$nominal - $derated}]
    set largest [expr {max($largest, $addition)}]
    lset lines $index [regsub {"[^"]+"} [lindex $lines $index] [format {"%.5f"} [expr {$value + $addition}]]]
}
dict for {key values} $sums {
    set values [lsort -real $values]
    if {[lindex $values end] - [lindex $values 0] > 0.001} {
        error "$key checks: written value plus nominal slack spreads from [lindex $values 0] to [lindex $values end]"
    }
}
set file [open $lib_file w]
puts -nonewline $file [join $lines \n]
close $file
puts [format "Derate: %d setup and hold values of %d inputs, raised by up to %.3f ns" \
    [llength $checks] [dict size $checked] $largest]

# SDC as read
# Replay puts back the SDC's own input delays. Only the ports without one
# in the SDC, the resets, have the measurement's delay unset.
set delayed_ports {}
foreach call $sdc_calls {
    if {[lindex $call 0] eq "set_input_delay"} {
        foreach port [lindex $call end] {
            dict set delayed_ports [get_full_name $port] 1
        }
    }
}
dict for {name sides} $checked {
    if {![dict exists $delayed_ports $name]} {
        unset_input_delay -clock [lindex [dict values $sides] 0] [dict get $input_ports $name]
    }
}
replay_sdc_calls {set_input_delay set_timing_derate set_max_delay set_false_path}
unsuppress_message STA 1010

# Views that do not depend on the corner
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/otfs_demod.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/otfs_demod.v
    replay_sdc_calls set_driving_cell
    write_sdc $views_dir/otfs_demod_func.sdc
}
