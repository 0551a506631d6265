source flow/settings.tcl

foreach file $liberty_files {
    read_liberty $file
}
read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive (DFFLQN the SDFL), under the same name. The two
# have different pin lists, so the cell is made anew rather than swapped. Shift enable goes to
# scan_en now, and the scan inputs are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Flops that no scan twin covers would break the chains, so none may stay.
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
if {$plain > 0} {
    error "scan swap: $plain flops without a scan twin"
}
puts "scan swap: $swapped flops now scan flops"

global_connect
write_db $build_dir/scan_swap.odb
# The first database with the scan flops that the shift constraints name: sign-off's early check
# reads it as DEF.
write_def $build_dir/scan_swap.def
