#!/usr/bin/env bash
# Formal check of the crossing senders and the clock-gate scan enables
set -u -o pipefail

project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
mutant=""
if (( $# == 2 )) && [[ $1 == --mutant && ($2 == double-publish || $2 == early-flag || $2 == 12) ]]; then
    mutant=$2
elif (( $# != 0 )); then
    echo "usage: $0 [--mutant double-publish|early-flag|12]" >&2
    exit 2
fi

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "property check: FAIL, $tool not found"
        exit 1
    fi
done

# Scratch copy of the sources
work=$(mktemp -d /tmp/property_check.XXXXXX)
mkdir -p "$work/rtl"
if ! cp "$project_root"/rtl/*.sv "$work/rtl/" \
    || ! cp "$project_root/tb/sg13g2_slgcp_1.sv" "$project_root/tests/formal/crossing_props.sv" \
            "$project_root/tests/formal/gate_props.sv" "$work/"; then
    echo "property check: FAIL, sources missing"
    exit 1
fi

# Mutants
# Stop when an edit leaves its file unchanged, so that a stale pattern cannot
# quietly check the clean RTL instead.
apply_edit() {
    local file=$1 expression=$2
    cp "$file" "$file.orig"
    sed -i "$expression" "$file"
    if cmp -s "$file" "$file.orig"; then
        echo "property check: FAIL, mutant $mutant did not apply to $(basename "$file")"
        exit 1
    fi
    rm "$file.orig"
}

case $mutant in
    double-publish)
        # The configuration sender may publish again in the cycle after a
        # publish, so a word would stand for one cycle only.
        apply_edit "$work/rtl/ring_node.sv" \
            's/^\(\s*assign config_publish = config_wanted & \)config_ready;/\1(config_ready | config_loaded);/'
        ;;
    early-flag)
        # The configuration flag rises on the edge that loads the word, so a
        # reset on that edge would announce a torn word.
        apply_edit "$work/rtl/ring_node.sv" \
            's/^\(\s*\)if (config_loaded) begin$/\1if (config_publish) begin/'
        ;;
    12)
        # Give u_obs_gate its own copy of clock_gate with SCE tied high, since
        # the stuck pin sits in one instance of a shared module.
        sed -e 's/^module clock_gate (/module clock_gate_sce_stuck (/' \
            -e 's/\.SCE  (test_enable)/.SCE  (1'"'"'b1)/' \
            "$work/rtl/clock_gate.sv" > "$work/rtl/clock_gate_sce_stuck.sv"
        if ! grep -q "SCE  (1'b1)" "$work/rtl/clock_gate_sce_stuck.sv"; then
            echo "property check: FAIL, mutant 12 did not apply to clock_gate.sv"
            exit 1
        fi
        apply_edit "$work/rtl/detect_engine.sv" \
            's/^\(\s*\)clock_gate u_obs_gate (/\1clock_gate_sce_stuck u_obs_gate (/'
        ;;
esac

# Models
# The gate checks elaborate only otfs_demod, detect_engine and the gates. The
# other units are cut to black boxes with free outputs, so a test enable routed
# through any of them fails the check instead of passing unseen.
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
srams=(RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
       RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist)
units=(frame_writer doppler_transform path_table llr_output ring_node
       detect_sequencer edge_coefficient bank_switch obs_lane var_lane)
gate_libs=""
gate_blackboxes=""
for sram in "${srams[@]}"; do
    if [[ ! -f $sram_dir/lib/${sram}_typ_1p20V_25C.lib ]]; then
        echo "property check: FAIL, no liberty for $sram under $sram_dir"
        exit 1
    fi
    gate_libs+="read_liberty -lib $sram_dir/lib/${sram}_typ_1p20V_25C.lib"$'\n'
done
for unit in "${units[@]}"; do
    gate_blackboxes+=" --blackboxed-module $unit"
done

# Proof setup
# We leave both clocks and both resets free under multiclock, which covers every
# phase and frequency ratio of ring_clk and core_clk and a reset of either side
# at any time. Only a PASS of both the base case and the induction counts.
# The publish checks close in one induction step, because the sender's loaded
# flag and the check's past-publish flag take the same value on the same edge.
# Depth 40 leaves room for the sender mutants, whose counterexamples need the
# ring startup and a publish and show by step 14.
write_job() {
    local name=$1 define=$2 top=$3 sources=$4 libs=${5:-} blackboxes=${6:-}
    cat > "$work/$name.sby" <<EOF
[options]
mode prove
depth 40
multiclock on
timeout 100

[engines]
smtbmc yices

[script]
${libs}read_slang -D $define --top $top$blackboxes $sources
prep -flatten -top $top
cutpoint -blackbox
select -assert-count 1 t:\$check r:FLAVOR=assert %i
select -assert-count 1 t:\$check r:FLAVOR=assert %i n:*$name %i

EOF
}

crossing_sources="$work/rtl/ring_node.sv $work/rtl/sync_cell.sv $work/crossing_props.sv"
gate_sources="$work/rtl/*.sv $work/sg13g2_slgcp_1.sv $work/gate_props.sv"

write_job config_hold CHECK_CONFIG_HOLD ring_node "$crossing_sources"
write_job status_hold CHECK_STATUS_HOLD ring_node "$crossing_sources"
write_job config_reset_steady CHECK_CONFIG_RESET_STEADY ring_node "$crossing_sources"
write_job config_rise_clean CHECK_CONFIG_RISE_CLEAN ring_node "$crossing_sources"
write_job status_reset_steady CHECK_STATUS_RESET_STEADY ring_node "$crossing_sources"
write_job status_rise_clean CHECK_STATUS_RISE_CLEAN ring_node "$crossing_sources"
write_job transform_gate_sce CHECK_TRANSFORM_GATE otfs_demod "$gate_sources" "$gate_libs" "$gate_blackboxes"
write_job output_gate_sce CHECK_OUTPUT_GATE otfs_demod "$gate_sources" "$gate_libs" "$gate_blackboxes"
write_job obs_gate_sce CHECK_OBS_GATE otfs_demod "$gate_sources" "$gate_libs" "$gate_blackboxes"
write_job var_gate_sce CHECK_VAR_GATE otfs_demod "$gate_sources" "$gate_libs" "$gate_blackboxes"

declare -A summary=(
    [config_hold]="ring_node config word held two ring_clk cycles after a publish"
    [status_hold]="ring_node status word held two core_clk cycles after a publish"
    [config_reset_steady]="ring_node config flag steady when a reset falls on a word load"
    [config_rise_clean]="ring_node config flag rises only after a load with no reset since"
    [status_reset_steady]="ring_node status flag steady when a reset falls on a word load"
    [status_rise_clean]="ring_node status flag rises only after a load with no reset since"
    [transform_gate_sce]="u_transform_gate SCE equals scan_en"
    [output_gate_sce]="u_output_gate SCE equals scan_en"
    [obs_gate_sce]="u_detect_engine.u_obs_gate SCE equals scan_en"
    [var_gate_sce]="u_detect_engine.u_var_gate SCE equals scan_en"
)

# Proofs
# Run the jobs one after another to stay within two threads, since sby runs
# the base case and the induction as two solver processes.
echo "property check on ${mutant:+mutant $mutant, }$work"
failures=0
deadline=$((SECONDS + 110))
for name in config_hold status_hold config_reset_steady config_rise_clean \
            status_reset_steady status_rise_clean transform_gate_sce output_gate_sce obs_gate_sce var_gate_sce; do
    started=$SECONDS
    left=$((deadline - SECONDS))
    if (( left <= 0 )); then
        printf 'FAIL %-19s %s (not run, time budget spent)\n' "$name" "${summary[$name]}"
        failures=$((failures + 1))
        continue
    fi
    timeout "$left" sby -f -j 2 "$work/$name.sby" > "$work/$name.log" 2>&1
    status=$?
    elapsed=$((SECONDS - started))
    if (( status == 0 )) && grep -q "DONE (PASS, rc=0)" "$work/$name.log"; then
        printf 'PASS %-19s %s (%d s)\n' "$name" "${summary[$name]}" "$elapsed"
        continue
    fi
    failures=$((failures + 1))
    if (( status == 124 )); then
        reason="time-out"
    elif grep -q "Assert failed" "$work/$name.log"; then
        reason=$(grep -m1 -o "failed assertion .* step [0-9]*" "$work/$name.log" | grep -o "step [0-9]*$")
        reason="counterexample${reason:+ at $reason}, trace in $work/$name/engine_0"
    else
        reason=$(grep -m1 -o "DONE (.*)" "$work/$name.log" || echo "sby exit $status")
    fi
    printf 'FAIL %-19s %s (%s, %d s)\n' "$name" "${summary[$name]}" "$reason" "$elapsed"
done

if (( failures > 0 )); then
    echo "property check: FAIL, $failures of 10 properties, logs in $work"
    exit 1
fi
echo "property check: PASS, logs in $work"
