#!/bin/sh
# ==============================================================================
# equiv.sh : placed netlist against the RTL
# ==============================================================================

# Run from the repository root:
#   EQUIV_RTL="files" tools/equiv.sh [--fault] DATABASE STAGES FOLDER
# With --fault one gate is inverted, and the run passes only when eqcheck finds it.
set -u

fault=0
if [ "${1:-}" = "--fault" ]; then
    fault=1
    shift
fi
if [ $# -ne 3 ]; then
    echo "usage: EQUIV_RTL=\"files\" tools/equiv.sh [--fault] DATABASE STAGES FOLDER"
    exit 1
fi
database=$1
stages=$2
folder=$3
threads=${THREADS:-4}
top=myrtle_vfi

fail() {
    echo "equiv: FAIL ($*)"
    exit 1
}

# ---- Inputs -------------------------------------------------------------------
[ -n "${EQUIV_RTL:-}" ] || fail "EQUIV_RTL names no RTL files"
for file in $database $stages/hints.lec $EQUIV_RTL; do
    [ -f "$file" ] || fail "$file is missing"
done
for tool in gatesyn laypnr eqcheck; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder and reads everything from in/ below it.
mkdir -p "$folder" || fail "cannot make $folder"
run=$(realpath "$folder")
stages=$(realpath "$stages")
rm -rf "$run/in" "$run/job.yaml" "$run/eqcheck.log" "$run/eqcheck.out" "$run/report.json" "$run/difference.vcd"
mkdir -p "$run/in"

# ---- Libraries ----------------------------------------------------------------
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
view() {
    if [ -f "$platform/$1" ]; then echo "$platform/$1"; else echo "$kit/$2/lib/$1"; fi
}
cells=$(view sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell)
ram_1p=$(view RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib sg13g2_sram)
ram_2p=$(view RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib sg13g2_sram)

start=$(date +%s)

# ---- Reference ----------------------------------------------------------------
gatesyn ref --top $top --threads "$threads" \
    --lib "$cells" --lib "$ram_1p" --lib "$ram_2p" \
    --remove-port scan_out \
    --findings "$run/in/ref.findings" \
    -o "$run/in/ref.v" $EQUIV_RTL > "$run/ref.log" 2>&1 \
    || { tail -n 5 "$run/ref.log"; fail "the reference was not written, see $run/ref.log"; }

# ---- Netlist ------------------------------------------------------------------
candidate=$run/in/placed_no_scan_out.v
[ $fault -eq 1 ] && candidate=$run/in/placed_fault.v
EQUIV_DB=$database EQUIV_NETLIST=$run/placed.v EQUIV_CANDIDATE=$candidate EQUIV_FAULT=$fault \
    laypnr -exit -no_splash -threads "$threads" tools/equiv_netlist.tcl > "$run/netlist.log" 2>&1 \
    || { tail -n 5 "$run/netlist.log"; fail "the netlist was not written, see $run/netlist.log"; }
grep '^equiv_netlist:' "$run/netlist.log"

# ---- Job ----------------------------------------------------------------------
# With three clocks the rule against pulses on clocks, resets and crossings has
# to be off, and crossings are left to sign-off. scan_en at 0 takes the scan
# inputs of the flip-flops, and so the lockup latches, out of every cone.
cat > "$run/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(basename "$candidate")', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$ram_1p', '$ram_2p']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $threads
budget_wall_s: 300
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

# ---- Check --------------------------------------------------------------------
check_start=$(date +%s)
( cd "$run" && eqcheck --config job.yaml > eqcheck.out 2>&1 )
status=$?
end=$(date +%s)

grep -E 'Verdict:|diagnosis:' "$run/eqcheck.out" | sed 's/^.*\[eqcheck\] //' | cut -c1-300 | head -n 8
figures=$(grep -o '"compare_points_compared":[0-9]*\|"outputs_compared":[0-9]*\|"box_pins_compared":[0-9]*' \
    "$run/report.json" 2>/dev/null | tr -d '"' | tr '\n' ' ')
echo "equiv: eqcheck exit $status in $((end - check_start)) s, $((end - start)) s in all; $figures"

# ---- Result -------------------------------------------------------------------
if [ $fault -eq 1 ]; then
    [ $status -eq 1 ] || fail "eqcheck gave exit $status on the inverted gate, not 1"
    echo "equiv: PASS (the inverted gate was found)"
    exit 0
fi
case $status in
    0) grep -q '"verdict":"EQUIVALENT"' "$run/report.json" || fail "exit 0 without an EQUIVALENT report" ;;
    1) fail "not equivalent, see $run/eqcheck.log" ;;
    2) fail "no answer within the budget, see $run/eqcheck.log" ;;
    3) fail "the netlist was refused, see $run/eqcheck.log" ;;
    4) fail "the job, a library or the reference was refused, see $run/eqcheck.out" ;;
    *) fail "eqcheck could not run, see $run/eqcheck.out" ;;
esac
echo "equiv: PASS"
