# Takes the DEF twice. The first scan flop on a scan_en net loses its SE there and takes it from the
# output of a functional inverter instead, so that scan_en high no longer deselects its D.
FNR == 1 {
    pass++
}
/^COMPONENTS / {
    section = "components"
}
/^NETS / {
    section = "nets"
}
/^END (COMPONENTS|NETS)/ {
    section = ""
}

pass == 1 && section == "components" && $1 == "-" {
    if ($3 ~ /^SDFH/) {
        flop_cells[$2] = 1
    } else if ($3 ~ /^INVx/) {
        inverters[$2] = 1
    }
}
pass == 1 && section == "nets" {
    if ($1 == "-") {
        net = $2
    }
    for (i = 1; i + 3 <= NF; i++) {
        if ($i != "(" || $(i + 3) != ")") {
            continue
        }
        if (flop == "" && $(i + 2) == "SE" && ($(i + 1) in flop_cells)) {
            flop = $(i + 1)
            flop_net = net
        }
        if (inverter_net == "" && $(i + 2) == "Y" && ($(i + 1) in inverters)) {
            inverter_net = net
        }
    }
}
pass == 1 {
    next
}

section == "nets" && $1 == "-" {
    net = $2
    if (net == inverter_net) {
        head = index($0, "- " net)
        $0 = substr($0, 1, head + length(net) + 1) " ( " flop " SE )" substr($0, head + length(net) + 2)
        added++
    }
}
section == "nets" && net == flop_net {
    entry = "( " flop " SE )"
    at = index($0, entry)
    if (at) {
        $0 = substr($0, 1, at - 1) substr($0, at + length(entry) + 1)
        removed++
    }
}
{
    print
}
END {
    if (flop == "" || inverter_net == "" || added != 1 || removed != 1) {
        print "inverted_enable.awk: no scan flop SE or inverter net to swap" > "/dev/stderr"
        exit 1
    }
}
