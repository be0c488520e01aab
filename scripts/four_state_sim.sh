#!/usr/bin/env bash
# Four-state simulation of the otfs_demod RTL in Icarus after reset
#
# Usage: scripts/four_state_sim.sh [--rtl DIR] [+run_ns=NS]
set -euo pipefail

project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_dir=$project_root/rtl
if [[ ${1:-} == --rtl ]]; then
    rtl_dir=$(cd "$2" && pwd)
    shift 2
fi
work=${FOUR_STATE_BUILD:-$project_root/build/four_state}
mkdir -p "$work"

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=(RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
       RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist)

# Elaboration
# Icarus cannot read the RTL as written (variable indices into packed arrays
# of packed arrays), so yosys elaborates it with slang and writes it back as
# processes and expressions. Only proc runs: no optimisation, so every x
# source stays. The SRAMs and the clock-gate cell are left as black boxes and
# simulated from the kit's own models.
rtl_files=("$rtl_dir"/*.sv)
script=$work/elaborate.ys
{
    echo "read_liberty -lib $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    blackboxes="--blackboxed-module sg13g2_slgcp_1"
    for sram in "${srams[@]}"; do
        echo "read_liberty -lib $sram_dir/lib/${sram}_typ_1p20V_25C.lib"
        blackboxes+=" --blackboxed-module $sram"
    done
    echo "read_slang --top otfs_demod --keep-hierarchy $blackboxes ${rtl_files[*]}"
    echo "hierarchy -top otfs_demod"
    echo "proc"
    echo "bwmuxmap"
    echo "write_verilog -noattr $work/otfs_demod_rtl.v"
} > "$script"
yosys -q -l "$work/elaborate.log" "$script" > /dev/null

# Compilation with the kit's SRAM and cell models
models=()
for sram in "${srams[@]}"; do
    models+=("$sram_dir/verilog/$sram.v")
done
models+=("$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$cell_dir/verilog/sg13g2_stdcell.v" "$cell_dir/verilog/sg13g2_udp.v")

# The kit's cell models make Icarus print a "sorry" for each ifnone path in
# their specify blocks. Those paths carry no function, so the lines are
# dropped from the log shown.
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
        "$project_root/tb/four_state_tb.sv" "$work/otfs_demod_rtl.v" "${models[@]}" \
        > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -n 20
    echo "four-state: FAIL, compilation"
    exit 1
fi

# Simulation
status=0
vvp -n "$work/four_state.vvp" "$@" | tee "$work/simulation.log" || status=$?
if [[ $status -ne 0 ]] || ! grep -q "^four-state: PASS" "$work/simulation.log"; then
    exit 1
fi
