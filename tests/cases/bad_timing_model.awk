# ==============================================================================
# bad_timing_model.awk : timing model with one setup arc 5% slow
# ==============================================================================

# Every value of the setup_rising group of me_prev_valid is scaled by 1.05, and the rest of the model is copied.
/^ *pin\("/ {
    inside = ($0 ~ /pin\("me_prev_valid"\)/)
    scaling = 0
}

inside && /timing\(\)/ {
    scaling = 0
}

inside && /timing_type : setup_rising;/ {
    scaling = 1
    found = 1
}

scaling && /^ *(values\()?"/ {
    line = $0
    result = ""
    while (match(line, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?/)) {
        result = result substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) * 1.05)
        line = substr(line, RSTART + RLENGTH)
    }
    print result line
    next
}

{ print }

END {
    if (!found) {
        print "bad_timing_model.awk: no setup arc of me_prev_valid" > "/dev/stderr"
        exit 1
    }
}
