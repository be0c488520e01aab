# Scan flop replacement of otfs_demod
source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

# Replacement
# This runs before the power grid, because scan_replace crashes on IHP once
# the grid is built. The chains are stitched by location after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Scan enable
# Every scan flop takes scan_en now, so that placement and repair see the
# real load of the net. The scan data pins stay open until stitching.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_cells [dict values $scan_masters]
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$master getName] ni $scan_cells} {
        if {[$inst findITerm SCE] eq "NULL"} {
            lappend plain [$inst getName]
        }
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
    incr flops
}
utl::report "Scan flops: $flops, flops without scan: [llength $plain]"
foreach name $plain {
    utl::warn FLW 10 "No scan equivalent for $name"
}

save_stage scan
