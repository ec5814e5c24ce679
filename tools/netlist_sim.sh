#!/bin/sh
# ==============================================================================
# netlist_sim.sh : reset and MBIST simulations of the routed netlist
# ==============================================================================

# Run from the repository root, because the bench reads its cases from tests/cases.
usage="usage: netlist_sim.sh four-state|mbist NETLIST OUT [--fault]"
if [ $# -lt 3 ]; then
    echo "$usage" >&2
    exit 2
fi
run=$1
netlist=$2
out=$3
fault=${4:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

if [ ! -f "$netlist" ]; then
    echo "netlist_sim: $netlist not found" >&2
    exit 2
fi

# ---- Faults -------------------------------------------------------------------
# four-state: the reset pin of the register behind out_valid is tied high.
# mbist: bit 63 of macro 3's BIST data input is tied low, so its March test must fail.
case "$run" in
    four-state)
        instance='\u_output_stage.word_valid[0]$_DFF_PP0_ '
        pin='.RESET_B('
        ;;
    mbist)
        instance='\u_pf_rmw_3.u_ram.u_macro '
        pin='.A_BIST_DIN({'
        ;;
    *)
        echo "$usage" >&2
        exit 2
        ;;
esac

if [ "$fault" = "--fault" ]; then
    # The names go in through the environment, because awk -v would take their backslashes as escapes.
    INSTANCE=$instance PIN=$pin awk '
        BEGIN { instance = ENVIRON["INSTANCE"]; pin = ENVIRON["PIN"] }
        index($0, " " instance) { inside = 1 }
        inside && index($0, pin) {
            if (pin ~ /\{$/) sub(/\{[^,]*,/, "{1'"'"'b0,")
            else sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)")
            edits++
            inside = 0
        }
        inside && /\);$/ { inside = 0 }
        { print }
        END { if (edits != 1) exit 3 }
    ' "$netlist" > "$out/netlist_fault.v" || {
        echo "netlist_sim: fault not placed on $instance" >&2
        exit 2
    }
    diff "$netlist" "$out/netlist_fault.v" | sed 's/^/fault: /'
    netlist=$out/netlist_fault.v
elif [ -n "$fault" ]; then
    echo "$usage" >&2
    exit 2
fi

# ---- Simulation ---------------------------------------------------------------
# Zero-delay cell models with the specify blocks off. The SRAM models need FUNCTIONAL
# for their behavioural cores.
cat > "$out/files.f" <<LIST
$netlist
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LIST

if [ "$run" = four-state ]; then
    set -- tb/four_state_tb.sv tb/netlist_four_state_tb.sv --top netlist_four_state_tb
else
    set -- tb/vfi_tb_pkg.sv tb/vfi_stream_source.sv tb/vfi_apb_master.sv tb/vfi_tap_master.sv tb/myrtle_vfi_tb.sv \
        --top myrtle_vfi_tb +test=mbist
fi

start=$(date +%s)
poppy sim --threads "${THREADS:-4}" +define+FUNCTIONAL --timescale 1ns/1ps -nospecify -f "$out/files.f" "$@" \
    --seed 1 > "$out/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# ---- Verdict ------------------------------------------------------------------
if [ "$run" = four-state ]; then
    grep -E '^(FOUR_STATE|SCAN_OUT) ' "$out/$run.log"
    grep -m 5 -iE 'error' "$out/$run.log"
    pass=0
    if [ $status -eq 0 ] && grep -q '^FOUR_STATE PASS' "$out/$run.log" && grep -q '^SCAN_OUT PASS' "$out/$run.log"; then
        pass=1
    fi
else
    grep -E '^MBIST |^test |^BENCH ' "$out/$run.log"
    grep -m 5 -E 'MBIST: |ERROR|Error' "$out/$run.log"
    ports=$(grep -cE '^MBIST macro [0-9]+ port [AB]: status 0x[0-9a-f]001 ' "$out/$run.log")
    echo "ports passing March C-: $ports of 20"
    pass=0
    if [ $status -eq 0 ] && [ "$ports" -eq 20 ] && grep -q '^BENCH PASS' "$out/$run.log"; then
        pass=1
    fi
fi

echo "netlist $run: run time $seconds s"
if [ $pass -eq 1 ]; then
    echo "netlist $run: PASS"
    exit 0
fi
echo "netlist $run: FAIL (see $out/$run.log)"
exit 1
