# Reconnect one scan flop's SI to its predecessor's SI, so the chain skips the predecessor
# Run as: awk -f skip_flop.awk NETLIST NETLIST

function pin_net(line, pin,    start, rest) {
    start = index(line, "." pin "(")
    if (start == 0) return ""
    rest = substr(line, start + length(pin) + 2)
    if (substr(rest, 1, 1) == "\\") return substr(rest, 1, index(rest, " ") - 1)
    return substr(rest, 1, index(rest, ")") - 1)
}

# Collect each scan flop's SI and QN nets
FNR == NR {
    if ($1 ~ /^SDF[HL]/) { flop = $2; order[++flops] = flop }
    else if ($1 ~ /^[A-Za-z]/ && $1 !~ /^\./) flop = ""
    if (flop != "") {
        if (pin_net($0, "SI") != "") si[flop] = pin_net($0, "SI")
        if (pin_net($0, "QN") != "") owner[pin_net($0, "QN")] = flop
    }
    next
}

# Pick the first flop fed straight from another flop's QN
FNR == 1 {
    for (i = 1; i <= flops; i++) {
        if (si[order[i]] in owner) {
            target = order[i]
            skipped = owner[si[order[i]]]
            break
        }
    }
    if (target == "") { print "skip_flop: no flop fed straight from another" > "/dev/stderr"; exit 1 }
    print "skip_flop: " target " skips " skipped > "/dev/stderr"
}

{
    if ($1 ~ /^SDF[HL]/) inside = ($2 == target)
    else if ($1 ~ /^[A-Za-z]/ && $1 !~ /^\./) inside = 0
    if (inside && pin_net($0, "SI") != "") {
        old = ".SI(" si[target]
        at = index($0, old)
        $0 = substr($0, 1, at - 1) ".SI(" si[skipped] substr($0, at + length(old))
        inside = 0
    }
    print
}
