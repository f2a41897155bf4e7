set build_dir [file normalize $::env(FLOW_BUILD)/$::env(LEVEL)]

read_db $build_dir/3_placed.odb
save_image -width 2400 $build_dir/top_place.png
