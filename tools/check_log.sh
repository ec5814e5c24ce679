#!/bin/sh
# ==============================================================================
# check_log.sh : fail a stage log on constraints that match nothing
# ==============================================================================

# laypnr reports an SDC object that was not found (STA-0366 and its kin) and an exception whose list came out empty
# (STA-0471) as warnings only. gatesyn reports both, and any SDC line that it could not run, as SDC-002.
status=0
for log in "$@"; do
    [ -f "$log" ] || { echo "check_log: $log is missing"; status=1; continue; }
    if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[SDC-002\]' "$log"; then
        echo "check_log: $log names constraints that match nothing"
        status=1
    fi
done
exit $status
