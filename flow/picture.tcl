source flow/settings.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $build_dir/final.def

# PICTURE
# The supply mesh would hide the cells, so only the macros, cells and signal routing are drawn,
# without instance names.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $build_dir/layout.png
