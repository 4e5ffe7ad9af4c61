# Add capacitance to one model pin
# Run as: awk -v port=NAME -v add=FF -f add_pin_cap.awk MODEL.lib

index($0, "pin(\"" port "\")") {
    inside = 1
    print
    next
}

/^[ \t]*(pin|bus)\(/ || /timing\(\)/ {
    inside = 0
}

# Add to every value of the pin's capacitance attributes
inside && /^[ \t]*(rise_|fall_)?capacitance(_range)? *[:(]/ {
    rest = $0
    line = ""
    while (match(rest, /[0-9]+\.[0-9]+/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.6f", substr(rest, RSTART, RLENGTH) + add)
        rest = substr(rest, RSTART + RLENGTH)
        values++
    }
    $0 = line rest
}

{
    print
}

END {
    if (!values) {
        print "add_pin_cap: no capacitance for " port > "/dev/stderr"
        exit 1
    }
    print "add_pin_cap: " add " fF added to " values " capacitance values of " port > "/dev/stderr"
}
