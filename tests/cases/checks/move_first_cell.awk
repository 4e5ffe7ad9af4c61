# Move the first cell on one port's net north
# Run as: awk -v port=NAME -v shift=UM -f move_first_cell.awk DEF DEF

# Find the first instance on the port's net, before its wiring
FNR == NR {
    if ($1 == "UNITS") units = $4
    if ($1 == "NETS") nets = 1
    if (nets && $1 == "-") wanted = ($2 == port)
    for (i = 1; nets && wanted && cell == "" && i < NF; i++) {
        if ($i == "+") wanted = 0
        else if ($i == "(" && $(i + 1) != "PIN") cell = $(i + 1)
    }
    next
}

FNR == 1 && cell == "" {
    print "move_first_cell: no cell on the net of " port > "/dev/stderr"
    failed = 1
    exit 1
}

# Shift its placement
$1 == "-" && $2 == cell && !moved && match($0, /\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/) {
    split(substr($0, RSTART, RLENGTH), place, " ")
    to = place[5] + shift * units
    $0 = substr($0, 1, RSTART - 1) "+ " place[2] " ( " place[4] " " to " )" substr($0, RSTART + RLENGTH)
    moved = 1
    print "move_first_cell: " cell " of " port " from y " place[5] " to " to > "/dev/stderr"
}

{
    print
}

END {
    if (failed) exit 1
    if (!moved) {
        print "move_first_cell: " cell " of " port " has no placement" > "/dev/stderr"
        exit 1
    }
}
