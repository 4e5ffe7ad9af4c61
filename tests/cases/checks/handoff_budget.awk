# Change one budget of a hand-off SDC
# Run as: awk -v command=set_output_delay -v side=-max -v from=PS -v to=PS -f handoff_budget.awk IN.sdc
# Only the first such command is changed. A file without one is an error, so that the bad input is
# never the good one unchanged.

$1 == command && !changed && index($0, " " side " " from " ") {
    at = index($0, " " side " " from " ")
    $0 = substr($0, 1, at) side " " to substr($0, at + length(side) + length(from) + 2)
    changed = 1
}

{ print }

END {
    if (!changed) {
        print "handoff_budget: no " command " " side " " from " found" > "/dev/stderr"
        exit 1
    }
}
