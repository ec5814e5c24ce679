#!/bin/sh
# ==============================================================================
# four_state.sh : four-state reset check of the control outputs
# ==============================================================================

# Run from the repository root. The first argument is the build folder, the second the RTL file list.
out=${1:-build/four_state}
files=${2:-rtl/files.f}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# The SRAM models need FUNCTIONAL for their behavioural cores
poppy sim +define+FUNCTIONAL --timescale 1ns/10ps \
    -f "$files" tb/four_state_tb.sv \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    --top four_state_tb --seed 1 > "$out/four_state.log" 2>&1
status=$?

tail -n 5 "$out/four_state.log"
if [ $status -ne 0 ] || ! grep -q '^FOUR_STATE PASS' "$out/four_state.log"; then
    echo "four_state: FAIL (see $out/four_state.log)"
    exit 1
fi
echo "four_state: PASS"
