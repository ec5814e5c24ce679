#!/usr/bin/env bash
# ==============================================================================
# repeat_build.sh : two clean builds of one commit, compared
# ==============================================================================
set -uo pipefail

# repeat_build.sh build FIRST SECOND   build twice from clean, side by side, then compare
# repeat_build.sh compare FIRST SECOND compare two finished builds
usage="usage: repeat_build.sh build|compare FIRST SECOND"
[ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }
action=$1
first=$2
second=$3
files="synth/myrtle_vfi.v flow/final.def flow/final.v flow/final.gds"

# ---- Builds -------------------------------------------------------------------
if [ "$action" = build ]; then
    for folder in "$first" "$second"; do
        rm -rf "$folder"
        mkdir -p "$folder"
        make --no-print-directory gds SYNTH_DIR="$folder/synth" FLOW_DIR="$folder/flow" > "$folder/make.log" 2>&1 &
    done
    status=0
    for job in $(jobs -p); do wait "$job" || status=1; done
    if [ $status -ne 0 ]; then
        tail -n 20 "$first/make.log" "$second/make.log"
        echo "REPEAT FAIL a build failed"
        exit 1
    fi
elif [ "$action" != compare ]; then
    echo "$usage" >&2
    exit 2
fi

# ---- Checksums ----------------------------------------------------------------
failed=0
for file in $files; do
    for folder in "$first" "$second"; do
        [ -f "$folder/$file" ] || { echo "REPEAT FAIL $folder/$file not found"; exit 1; }
    done
    a=$(sha256sum < "$first/$file" | cut -d' ' -f1)
    b=$(sha256sum < "$second/$file" | cut -d' ' -f1)
    if [ "$a" = "$b" ]; then
        echo "PASS $file $a"
    else
        echo "FAIL $file $a against $b"
        failed=1
    fi
done
if [ $failed -eq 0 ]; then
    echo "REPEAT PASS $(echo $files | wc -w) files equal"
    exit 0
fi
echo "REPEAT FAIL the builds differ"
exit 1
