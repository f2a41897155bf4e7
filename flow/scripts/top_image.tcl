set build_dir [file normalize $::env(FLOW_BUILD)/$::env(LEVEL)]

read_db $build_dir/3_placed.odb
# the supply grid hides the cells, so it is left out
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/top_place.png
