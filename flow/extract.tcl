# Extraction of a routed otfs_demod database, one SPEF a corner
source [file join [file dirname [info script]] common.tcl]
read_db $::env(EXTRACT_ODB)

# Cut resistances
# The technology LEF gives the cuts no resistance. These are sign-off's
# values in ohms a cut.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_base $::env(EXTRACT_SPEF)
write_spef ${spef_base}_typical.spef

# Corner copies differ only in the capacitance unit
set file [open ${spef_base}_typical.spef]
set text [read $file]
close $file
dict for {corner scale} $capacitance_scale {
    set file [open ${spef_base}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
}
