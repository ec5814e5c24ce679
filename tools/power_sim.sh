#!/bin/sh
# ==============================================================================
# power_sim.sh : zero-delay workload run of a stage netlist
# ==============================================================================

# power_sim.sh LOG FILE... runs activity_top on the files and plusargs given, from the repository root. The cell
# models run without their specify blocks, so no glitch reaches the dump, as in sign-off's count.
if [ $# -lt 2 ]; then
    echo "usage: power_sim.sh LOG FILE..." >&2
    exit 2
fi
log=$1
shift

poppy sim --threads "${THREADS:-4}" +define+FUNCTIONAL --timescale 1ns/1ps -nospecify "$@" \
    --top activity_top --seed 1 > "$log" 2>&1
