source flow/settings.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $build_dir/final.def
write_db $build_dir/final.odb
