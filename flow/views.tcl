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
# with set_driving_cell held back, and the driver returns for write_sdc.
set held_drivers {}
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} { lappend ::held_drivers $args }
try {
    read_sdc $project_root/constraints/otfs_demod_func.sdc
} finally {
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
}
if {[llength $held_drivers] == 0} {
    error "no set_driving_cell in the functional SDC"
}

# Parasitics of the final stage's extraction
file copy -force $build_dir/final_$corner.spef $views_dir/otfs_demod_$corner.spef
read_spef $views_dir/otfs_demod_$corner.spef

# Timing model
write_timing_model -library_name otfs_demod_$corner $views_dir/otfs_demod_$corner.lib

# Views that do not depend on the corner
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/otfs_demod.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/otfs_demod.v
    foreach driver $held_drivers {
        set_driving_cell {*}$driver
    }
    write_sdc $views_dir/otfs_demod_func.sdc
}
