# Shift the setup tables of one model pin
# Run as: awk -v port=NAME -v shift=PS -f shift_setup.awk MODEL.lib

index($0, "pin(\"" port "\")") {
    inside = 1
    setup = 0
    print
    next
}

/^[ \t]*(pin|bus)\(/ {
    inside = 0
}

inside && /timing\(\)/ {
    setup = 0
}

inside && /timing_type : setup_/ {
    setup = 1
}

# Add the shift to every entry of the table
inside && setup && /^[ \t]*(values\()?"[-0-9.e,]+"/ {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + shift)
        rest = substr(rest, RSTART + RLENGTH)
        entries++
    }
    $0 = line rest
}

{
    print
}

END {
    if (!entries) {
        print "shift_setup: no setup table for " port > "/dev/stderr"
        exit 1
    }
    print "shift_setup: " entries " entries of " port " shifted by " shift " ps" > "/dev/stderr"
}
