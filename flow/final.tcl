source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_route.odb

# FINAL VIEWS
# The routed database and DEF go to sign-off as they are; the GDS merges the cells' and SRAMs' layouts.
save_stage 6_final
write_gds -tech $platform_dir/sky130hd.lyt \
    -cells [list $platform_dir/gds/sky130_fd_sc_hd.gds $sram_dir/gds/$sram_master.gds] \
    $build_dir/6_final.gds
