# Power grid of otfs_demod
source [file join [file dirname [info script]] common.tcl]
open_stage scan

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the rows, tied straight up to TopMetal1 straps that run
# north to south over the whole strip. The straps are the block's supply pins,
# where the chip's TopMetal2 rails land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Each macro has its supplies as Metal4 columns: VDD! over the periphery,
# VDDARRAY! over the array, VSS! over both. Metal5 stripes cross all of them.
# A pitch of 12 um puts a VDD stripe over the 19 um array band of the 64x64.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
