# 115 MHz revision of otfs_demod: timing ECO rounds on the routed base
source [file join $::env(PROJECT_ROOT) flow common.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Start
# The base's fill comes out, so that new and resized cells can be
# legalised. The base's final stage fills again at the end.
read_db $build_dir/final.odb
remove_fillers
write_db $eco_dir/start.odb
file copy -force $build_dir/scan_chains.txt $eco_dir/scan_chains.txt

# Rounds
# Each round is a session of its own: extraction, sizing for setup and
# buffering for hold on the extracted parasitics, legalisation with every
# unchanged cell locked, and rerouting of the changed nets only. The clock
# tree, macros, pins and grid are left as they are. Five rounds repair
# timing, slew and capacitance, up to one more repairs only slew and
# capacitance that rerouting left, and the last round only extracts and
# reports.
if {$::env(CORE_PERIOD) != 8.70} {
    utl::error FLW 70 "The ECO revision runs at CORE_PERIOD 8.70, not $::env(CORE_PERIOD)"
}
set timing_rounds 5
set round_limit 7
set input start
set ::env(BUILD_DIR) $eco_dir
for {set round 1} {$round <= $round_limit} {incr round} {
    set ::env(ROUND) $round
    set ::env(ROUND_INPUT) $input
    set ::env(TIMING_ROUNDS) $timing_rounds
    set ::env(ROUND_LIMIT) $round_limit
    exec openroad -exit -no_init -no_splash -threads $thread_count \
        $project_root/eco/eco_round.tcl >@ stdout 2>@ stderr
    set file [open $eco_dir/eco_round$round.status]
    lassign [read $file] result counts
    close $file
    utl::report "ECO round $round: $result, violations before it $counts"
    if {$result eq "done"} break
    set input eco_round$round
}

if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
    utl::warn FLW 71 "Violations left after $round ECO rounds: $counts"
}
file copy -force $eco_dir/$input.odb $eco_dir/postroute.odb.partial
file rename -force $eco_dir/postroute.odb.partial $eco_dir/postroute.odb
