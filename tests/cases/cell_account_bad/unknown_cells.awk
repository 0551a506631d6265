# The first hold buffer takes a name that no stage gives, and the first leaf buffer of the clock
# tree takes a hold buffer's master.
$1 == "COMPONENTS" {
    inside = 1
}
$1 == "END" && $2 == "COMPONENTS" {
    inside = 0
}
inside && $1 == "-" && !renamed && $2 ~ /^hold[0-9]+$/ {
    $2 = "spare_" $2
    renamed++
}
inside && $1 == "-" && !remastered && $2 ~ /^clkbuf_leaf_/ && $3 ~ /^BUF/ {
    $3 = "HB1xp67_ASAP7_75t_L"
    remastered++
}
{
    print
}
END {
    if (!renamed || !remastered) {
        print "unknown_cells.awk: no hold buffer or clock leaf buffer found" > "/dev/stderr"
        exit 1
    }
}
