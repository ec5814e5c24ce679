#!/usr/bin/env bash
# ==============================================================================
# prepare_sim.sh : cell models, chain tables and file list for the scan bench
# ==============================================================================
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: prepare_sim.sh NETLIST CHAINS WORK [CHAIN:FIRST:SECOND]" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$2
work=$3
swap=${4:-}
bench=$(realpath "$(dirname "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# ---- Cell models --------------------------------------------------------------
# Functions from Liberty, so that every flip-flop updates by non-blocking
# assignment and no bit races through a clock tree of zero-delay buffers.
# The memories are empty shells: shifting never reads them.
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
                                  write_verilog -noattr $work/cells.raw"
yosys -q -l "$work/models.log" -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                                                 $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
                                  write_verilog -noattr -blackboxes $work/macros.raw"
for part in cells macros; do
    { echo '`timescale 1ns / 1ps'; cat "$work/$part.raw"; } > "$work/$part.v"
    rm "$work/$part.raw"
done
{ echo '`timescale 1ns / 1ps'; cat "$netlist"; } > "$work/netlist.v"

# ---- Chain tables -------------------------------------------------------------
python3 "$bench/scan_probes.py" --chains "$chains" --out "$work/scan_chains.svh" ${swap:+--swap "$swap"}

# ---- File list ----------------------------------------------------------------
cat > "$work/files.f" <<LIST
+incdir+$(realpath "$work")
$(realpath "$work")/cells.v
$(realpath "$work")/macros.v
$bench/sg13g2_slgcp_1.v
$(realpath "$work")/netlist.v
$bench/scan_shift_tb.sv
LIST
