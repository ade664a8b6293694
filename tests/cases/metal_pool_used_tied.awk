# expect: changes
# The first spare input that the change record moved from its tie to a
# signal net goes back on that tie net, as if the change had never reached
# it. Reads the record, then the DEF.
FNR == NR {
    tie_net = "^spare_[a-z0-9]+_(lo|hi)[0-9]+$"
    if (pin == "" && $1 ~ /^spare_[a-z0-9]+_[a-z0-9]+\/[A-Z0-9]+$/ && $2 ~ tie_net && $3 == "->" && $4 != "-" && $4 !~ tie_net) {
        split($1, part, "/")
        connection = "( " part[1] " " part[2] " )"
        pin = $1
        tie = $2
        moved = $4
    }
    next
}

FNR == 1 && pin == "" {
    print "metal_pool_used_tied: the record moves no spare input off a tie" > "/dev/stderr"
    exit 1
}

/^NETS / {
    nets = 1
}

/^END NETS/ {
    nets = 0
}

nets && /^    - / {
    net = $2
    if (net == tie) {
        sub("^    - " tie " ", "    - " tie " " connection " ")
        added++
    }
}

nets && net == moved && index($0, " " connection) {
    at = index($0, " " connection)
    $0 = substr($0, 1, at - 1) substr($0, at + length(connection) + 1)
    removed++
}

{
    print
}

END {
    if (pin != "" && (added != 1 || removed != 1)) {
        print "metal_pool_used_tied: " pin " added to " tie " " added + 0 " times and taken off " moved " " removed + 0 " times" > "/dev/stderr"
        exit 1
    }
}
