# The first weight macro is moved 2 um east, and the second is mirrored in place.
$1 == "UNITS" && $2 == "DISTANCE" {
    units = $4
}
$1 == "-" && $2 == "u_precoder.g_macro\\[0\\].u_sram.u_macro" && $5 == "FIXED" {
    $7 += 2 * units
    moved++
}
$1 == "-" && $2 == "u_precoder.g_macro\\[1\\].u_sram.u_macro" && $5 == "FIXED" {
    $10 = ($10 == "N") ? "FN" : "N"
    mirrored++
}
{
    print
}
END {
    if (!moved || !mirrored) {
        print "macro_moved.awk: the weight macros were not found" > "/dev/stderr"
        exit 1
    }
}
