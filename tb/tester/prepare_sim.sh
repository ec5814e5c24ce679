#!/usr/bin/env bash
# ==============================================================================
# prepare_sim.sh : cell models and file list for the pattern player
# ==============================================================================
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: prepare_sim.sh NETLIST WORK [INSTANCE:PIN:BIT:VALUE]" >&2
    exit 2
fi
netlist=$(realpath "$1")
work=$2
tie=${3:-}
bench=$(realpath "$(dirname "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(realpath "$work")

# ---- Cell models --------------------------------------------------------------
# Functions from Liberty, so that every flip-flop updates by non-blocking
# assignment and no bit races through a clock tree of zero-delay buffers.
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
                                  write_verilog -noattr $work/cells.raw"
{ echo '`timescale 1ns / 1ps'; cat "$work/cells.raw"; } > "$work/cells.v"
rm "$work/cells.raw"

cat > "$work/sram.v" <<MODELS
\`timescale 1ns / 1ps
\`define FUNCTIONAL
\`include "RM_IHPSG13_1P_512x64_c2_bm_bist.v"
\`include "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
\`include "RM_IHPSG13_2P_512x32_c2_bm_bist.v"
\`include "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
MODELS

# ---- Netlist ------------------------------------------------------------------
if [ -n "$tie" ]; then
    python3 "$bench/../macro/tie_pin.py" "$netlist" "$work/netlist.raw" "$tie"
else
    cp "$netlist" "$work/netlist.raw"
fi
{ echo '`timescale 1ns / 1ps'; cat "$work/netlist.raw"; } > "$work/netlist.v"
rm "$work/netlist.raw"

# ---- File list ----------------------------------------------------------------
cat > "$work/files.f" <<LIST
+incdir+$kit/sg13g2_sram/verilog
$work/cells.v
$work/sram.v
$(realpath "$bench/../scan/sg13g2_slgcp_1.v")
$work/netlist.v
$bench/tester_tb.sv
LIST
