# The first NAND2 of the ECO's netlist becomes a NOR2 with the same pins.
!changed && $1 == "NAND2xp5_ASAP7_75t_L" {
    $1 = "NOR2xp33_ASAP7_75t_L"
    changed++
}
{
    print
}
END {
    if (!changed) {
        print "eco_netlist_changed.awk: no NAND2 found" > "/dev/stderr"
        exit 1
    }
}
