# Run by openroad with QT_QPA_PLATFORM=offscreen: PICTURE_DEF is the routed DEF and PICTURE_PNG the image.
# The supply grid and fill are left out, which keeps the file small and the signal routing visible.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE_PNG)
