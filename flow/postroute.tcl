# Timing and electrical repair of the routed otfs_demod on extracted parasitics
source [file join [file dirname [info script]] common.tcl]

# Rounds
# Each round extracts, repairs on those parasitics and reroutes the changed
# nets, in a session of its own so that no incremental routing state carries
# over. The rounds go on until one finds nothing to repair. The first four
# repair timing and electrical limits. Rerouting can push a net over its
# capacitance or slew limit, so up to two more rounds repair only those, and
# the last round only extracts. Setup counts at the flow period, 8.70 ns, so
# that the 115 MHz revision starts closed.
set timing_rounds 4
set round_limit 7
set input route
for {set round 1} {$round <= $round_limit} {incr round} {
    set ::env(ROUND) $round
    set ::env(ROUND_INPUT) $input
    set ::env(TIMING_ROUNDS) $timing_rounds
    set ::env(ROUND_LIMIT) $round_limit
    exec openroad -exit -no_init -no_splash -threads $thread_count \
        $project_root/flow/postroute_round.tcl >@ stdout 2>@ stderr
    set file [open $build_dir/postroute_round$round.status]
    lassign [read $file] result counts
    close $file
    if {$result eq "done"} break
    set input postroute_round$round
}

if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
    utl::warn FLW 60 "Violations left after $round rounds: $counts"
}
file copy -force $build_dir/$input.odb $build_dir/postroute.odb.partial
file rename -force $build_dir/postroute.odb.partial $build_dir/postroute.odb
