#!/usr/bin/env bash
# Four-state simulation of the RTL in Icarus after reset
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
# Icarus cannot read variable indices into packed arrays of packed arrays, so
# yosys reads the RTL with slang and writes it back after proc. We skip
# optimisation so that every x source stays. The SRAMs and the clock gate stay
# black boxes here and simulate from the kit's models.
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

# Compilation with kit models
models=()
for sram in "${srams[@]}"; do
    models+=("$sram_dir/verilog/$sram.v")
done
models+=("$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$cell_dir/verilog/sg13g2_stdcell.v" "$cell_dir/verilog/sg13g2_udp.v")

# Drop Icarus's "sorry: ifnone" lines from the log shown. The kit's specify
# blocks raise one for each ifnone path, and those paths carry no function.
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
        "$project_root/tb/four_state_tb.sv" "$work/otfs_demod_rtl.v" "${models[@]}" \
        > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -n 20
    echo "four-state: FAIL, compilation"
    exit 1
fi

# Simulation
# Arguments left after --rtl, such as +run_ns=NS, go to the bench as plusargs.
status=0
vvp -n "$work/four_state.vvp" "$@" | tee "$work/simulation.log" || status=$?
if [[ $status -ne 0 ]] || ! grep -q "^four-state: PASS" "$work/simulation.log"; then
    exit 1
fi
